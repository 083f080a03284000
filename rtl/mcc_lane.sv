// Montgomery multiply-accumulate lane, register file read to write-back in eight stages.
module mcc_lane (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        iss_valid,
  input  logic        iss_b_stage,
  input  logic [30:0] iss_value,
  input  logic [1:0]  iss_addend,
  input  logic        iss_sub,
  input  logic        iss_x11,
  input  logic        iss_wb,
  input  logic [5:0]  iss_wb_addr,
  input  logic [3:0]  iss_tag,
  input  logic [30:0] rd_a,
  input  logic [30:0] rd_b,

  output logic        wb_en,
  output logic [5:0]  wb_addr,
  output logic [30:0] wb_data,
  output logic [3:0]  wb_tag
);

  localparam logic [30:0] MODULUS = 31'h7800_0001;
  localparam logic [1:0] ADDEND_ZERO = 2'd0;
  localparam logic [1:0] ADDEND_ACC = 2'd1;

  // Stage registers, indexed by the stage they feed.
  localparam int M1 = 0;
  localparam int A1 = 4;
  localparam int A2 = 5;
  localparam int STAGES = 6;

  typedef struct packed {
    logic [1:0] addend;
    logic       sub;
    logic       x11;
    logic       wb;
    logic [5:0] addr;
    logic [3:0] tag;
  } control_t;

  logic [STAGES-1:0] valid;
  control_t          control [STAGES];
  logic [30:0]       addend_b [STAGES];
  logic              lane_clk;
  logic              active;
  logic              capture;
  logic [2:0]        capture_index;

  // CLOCK GATE
  // The gate stays open while core_rst_n is low so that the valid bits clear.
  assign active = iss_valid | (|valid) | wb_en | capture | !core_rst_n;

  mcc_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // CONTROL PIPELINE
  always_ff @(posedge lane_clk) begin
    if (!core_rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], iss_valid};
    end
  end

  always_ff @(posedge lane_clk) begin
    control[M1] <= '{addend: iss_addend, sub: iss_sub, x11: iss_x11, wb: iss_wb,
                     addr: iss_wb_addr, tag: iss_tag};
    addend_b[M1] <= rd_b;
    for (int stage = M1 + 1; stage < STAGES; stage++) begin
      control[stage] <= control[stage-1];
      addend_b[stage] <= addend_b[stage-1];
    end
  end

  // R: OPERANDS
  logic [30:0] m1_a;
  logic [30:0] m1_b;

  always_ff @(posedge lane_clk) begin
    m1_a <= rd_a;
    m1_b <= iss_b_stage ? iss_value : rd_b;
  end

  // M1: PARTIAL PRODUCTS AND COMPRESSION
  logic [3:0][61:0] tree_rows;
  logic [3:0][61:0] m2_rows;

  mcc_multiplier_tree u_tree (
    .a        (m1_a),
    .b        (m1_b),
    .rows_out (tree_rows)
  );

  always_ff @(posedge lane_clk) begin
    m2_rows <= tree_rows;
  end

  // M2: LAST COMPRESSION AND FINAL ADD
  logic [61:0] last_partial;
  logic [61:0] last_inner;
  logic [61:0] product_sum;
  logic [61:0] product_carry;
  logic [61:0] product;
  logic [61:0] m3_product;

  assign last_partial = m2_rows[0] ^ m2_rows[1] ^ m2_rows[2];
  assign last_inner = ((m2_rows[0] & m2_rows[1]) | (m2_rows[0] & m2_rows[2]) | (m2_rows[1] & m2_rows[2])) << 1;
  assign product_sum = last_partial ^ (m2_rows[3] ^ last_inner);
  assign product_carry = ((last_partial & m2_rows[3]) | (last_partial & last_inner) | (m2_rows[3] & last_inner)) << 1;

  mcc_prefix_adder #(.WIDTH(62)) u_product_adder (
    .a        (product_sum),
    .b        (product_carry),
    .carry_in (1'b0),
    .sum      (product)
  );

  always_ff @(posedge lane_clk) begin
    m3_product <= product;
  end

  // M3: MONTGOMERY QUOTIENT AND FOLD
  // With m = T * p^-1 mod 2^32 the low word of m * p equals the low word of T,
  // so V = 32 * (T_hi - m * p / 2^32) = T[61:27] + m - 16m - m[31:27] exactly.
  logic [4:0]  quotient_top;
  logic [31:0] quotient;
  logic [36:0] fold [4];
  logic [36:0] fold_partial;
  logic [36:0] fold_inner;
  logic [36:0] fold_sum;
  logic [36:0] fold_carry;
  logic [36:5] m4_sum;
  logic [36:5] m4_carry;
  logic        m4_carry_in;

  assign quotient_top = m3_product[31:27] + m3_product[4:0] + {m3_product[0], 4'b0000};
  assign quotient = {quotient_top, m3_product[26:0]};
  assign fold[0] = 37'(m3_product[61:27]);
  assign fold[1] = 37'(quotient);
  assign fold[2] = ~{1'b0, quotient, 4'b0000};
  assign fold[3] = ~37'(quotient_top) + 37'd2;
  assign fold_partial = fold[0] ^ fold[1] ^ fold[2];
  assign fold_inner = ((fold[0] & fold[1]) | (fold[0] & fold[2]) | (fold[1] & fold[2])) << 1;
  assign fold_sum = fold_partial ^ (fold[3] ^ fold_inner);
  assign fold_carry = ((fold_partial & fold[3]) | (fold_partial & fold_inner) | (fold[3] & fold_inner)) << 1;

  // V is a multiple of 32, so the two low halves add to 0 or 32 and only
  // the carry into bit 5 is kept.
  always_ff @(posedge lane_clk) begin
    m4_sum <= fold_sum[36:5];
    m4_carry <= fold_carry[36:5];
    m4_carry_in <= |{fold_sum[4:0], fold_carry[4:0]};
  end

  // M4: FINAL ADD AND CORRECTION
  logic [31:0] folded;
  logic [30:0] folded_corrected;
  logic [30:0] correct_partial;
  logic [30:0] correct_inner;
  logic [30:0] a1_value;

  assign correct_partial = m4_sum[35:5] ^ m4_carry[35:5] ^ MODULUS;
  assign correct_inner = ((m4_sum[35:5] & m4_carry[35:5]) | (m4_sum[35:5] & MODULUS) | (m4_carry[35:5] & MODULUS)) << 1;

  mcc_prefix_adder #(.WIDTH(32)) u_fold_adder (
    .a        (m4_sum),
    .b        (m4_carry),
    .carry_in (m4_carry_in),
    .sum      (folded)
  );

  mcc_prefix_adder #(.WIDTH(31)) u_correct_adder (
    .a        (correct_partial),
    .b        (correct_inner),
    .carry_in (m4_carry_in),
    .sum      (folded_corrected)
  );

  always_ff @(posedge lane_clk) begin
    a1_value <= folded[31] ? folded_corrected : folded[30:0];
  end

  // A1: TIMES 11 MOD P
  // The quotient of 11x / p is taken from x[30:27]. It is low by at most one,
  // so 11x - q*p and 11x - (q+1)*p are formed side by side and the sign picks.
  function automatic logic [31:0] times11_offset(int top, int extra);
    longint quotient_estimate;
    quotient_estimate = (64'd11 * 64'(top) << 27) / 64'(MODULUS);
    return 32'(-((quotient_estimate + 64'(extra)) * 64'(MODULUS)));
  endfunction

  logic [30:0] low_offset [16];
  logic [31:0] high_offset [16];

  for (genvar top = 0; top < 16; top++) begin : g_offset
    assign low_offset[top] = 31'(times11_offset(top, 0));
    assign high_offset[top] = times11_offset(top, 1);
  end

  logic [31:0] x1;
  logic [31:0] x2;
  logic [31:0] x8;
  logic [30:0] offset_low;
  logic [31:0] offset_high;
  logic [31:0] times_partial;
  logic [31:0] times_inner;
  logic [30:0] low_partial;
  logic [30:0] low_inner;
  logic [31:0] high_partial;
  logic [31:0] high_inner;
  logic [30:0] times11_low;
  logic [31:0] times11_high;
  logic [30:0] a2_product;

  assign x1 = 32'(a1_value);
  assign x2 = 32'(a1_value) << 1;
  assign x8 = 32'(a1_value) << 3;
  assign offset_low = low_offset[a1_value[30:27]];
  assign offset_high = high_offset[a1_value[30:27]];
  assign times_partial = x1 ^ x2 ^ x8;
  assign times_inner = ((x1 & x2) | (x1 & x8) | (x2 & x8)) << 1;
  assign low_partial = times_partial[30:0] ^ times_inner[30:0] ^ offset_low;
  assign low_inner = ((times_partial[30:0] & times_inner[30:0]) | (times_partial[30:0] & offset_low) | (times_inner[30:0] & offset_low)) << 1;
  assign high_partial = times_partial ^ times_inner ^ offset_high;
  assign high_inner = ((times_partial & times_inner) | (times_partial & offset_high) | (times_inner & offset_high)) << 1;

  mcc_prefix_adder #(.WIDTH(31)) u_low_adder (
    .a        (low_partial),
    .b        (low_inner),
    .carry_in (1'b0),
    .sum      (times11_low)
  );

  mcc_prefix_adder #(.WIDTH(32)) u_high_adder (
    .a        (high_partial),
    .b        (high_inner),
    .carry_in (1'b0),
    .sum      (times11_high)
  );

  always_ff @(posedge lane_clk) begin
    if (!control[A1].x11) begin
      a2_product <= a1_value;
    end else if (times11_high[31]) begin
      a2_product <= times11_low;
    end else begin
      a2_product <= times11_high[30:0];
    end
  end

  // A2: ACCUMULATE MOD P
  // Both candidates are below 2^31 in magnitude, so bit 31 is their sign.
  logic [30:0] accumulator;
  logic [30:0] addend;
  logic        subtract;
  logic [31:0] product_signed;
  logic [31:0] wrap;
  logic [31:0] wrap_partial;
  logic [31:0] wrap_inner;
  logic [31:0] direct;
  logic [31:0] wrapped;
  logic        take_wrapped;

  assign subtract = control[A2].sub;

  always_comb begin
    case (control[A2].addend)
      ADDEND_ZERO: addend = '0;
      ADDEND_ACC:  addend = accumulator;
      default:     addend = addend_b[A2];
    endcase
  end

  // Ones' complement plus carry-in gives the negated product for a subtract.
  assign product_signed = {subtract, a2_product ^ {31{subtract}}};
  assign wrap = subtract ? 32'(MODULUS) : -32'(MODULUS);
  assign wrap_partial = 32'(addend) ^ product_signed ^ wrap;
  assign wrap_inner = ((32'(addend) & product_signed) | (32'(addend) & wrap) | (product_signed & wrap)) << 1;

  mcc_prefix_adder #(.WIDTH(32)) u_direct_adder (
    .a        (32'(addend)),
    .b        (product_signed),
    .carry_in (subtract),
    .sum      (direct)
  );

  mcc_prefix_adder #(.WIDTH(32)) u_wrapped_adder (
    .a        (wrap_partial),
    .b        (wrap_inner),
    .carry_in (subtract),
    .sum      (wrapped)
  );
  assign take_wrapped = subtract ? direct[31] : !wrapped[31];

  always_ff @(posedge lane_clk) begin
    if (valid[A2]) begin
      accumulator <= take_wrapped ? wrapped[30:0] : direct[30:0];
    end
  end

  // W: WRITE-BACK
  always_ff @(posedge lane_clk) begin
    if (!core_rst_n) begin
      wb_en <= 1'b0;
      capture <= 1'b0;
    end else begin
      wb_en <= valid[A2] & control[A2].wb;
      capture <= valid[A2] & control[A2].tag[3];
    end
  end

  always_ff @(posedge lane_clk) begin
    wb_addr <= control[A2].addr;
    capture_index <= control[A2].tag[2:0];
  end

  assign wb_tag = {capture, capture_index};
  assign wb_data = accumulator;

endmodule
