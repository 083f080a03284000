// Unsigned 31 x 31 partial products reduced to four rows by 4:2 compressors.
module mcc_multiplier_tree (
  input  logic [30:0]      a,
  input  logic [30:0]      b,
  output logic [3:0][61:0] rows_out
);

  localparam int WIDTH = 62;
  localparam int LEVELS = 3;

  typedef logic [WIDTH-1:0] row_t;

  function automatic int rows_at(int level);
    int rows;
    rows = 31;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 4) + ((rows % 4 == 3) ? 2 : rows % 4);
    end
    return rows;
  endfunction

  function automatic row_t majority(row_t x, row_t y, row_t z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // Rows 31 -> 16 -> 8 -> 4. Each level writes its outputs below the rows
  // that later groups of the same level still read.
  always_comb begin
    row_t        rows [31];
    logic [30:0] selected;
    row_t        partial;
    row_t        inner;
    int          count;
    int          groups;

    // PARTIAL PRODUCTS
    for (int i = 0; i < 31; i++) begin
      selected = {31{b[i]}} & a;
      rows[i] = row_t'(selected) << i;
    end

    // COMPRESSOR LEVELS
    for (int level = 0; level < LEVELS; level++) begin
      count = rows_at(level);
      groups = count / 4;
      for (int group = 0; group < groups; group++) begin
        // The inner carry meets the fourth row first, so the sum is three XORs deep.
        partial = rows[4*group] ^ rows[4*group+1] ^ rows[4*group+2];
        inner = majority(rows[4*group], rows[4*group+1], rows[4*group+2]) << 1;
        rows[2*group] = partial ^ (rows[4*group+3] ^ inner);
        rows[2*group+1] = majority(partial, rows[4*group+3], inner) << 1;
      end
      if (count % 4 == 3) begin
        partial = rows[4*groups] ^ rows[4*groups+1] ^ rows[4*groups+2];
        rows[2*groups+1] = majority(rows[4*groups], rows[4*groups+1], rows[4*groups+2]) << 1;
        rows[2*groups] = partial;
      end else begin
        for (int extra = 0; extra < count % 4; extra++) begin
          rows[2*groups+extra] = rows[4*groups+extra];
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      rows_out[i] = rows[i];
    end
  end

endmodule
