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

  output logic [46:0] wb_select,
  output logic [30:0] wb_data,
  output logic [3:0]  wb_tag
);

  localparam logic [30:0] MODULUS = 31'h7800_0001;
  localparam logic [1:0] ADDEND_ZERO = 2'd0;
  localparam logic [1:0] ADDEND_ACC = 2'd1;
  localparam int WRITABLE = 47;  // entry 47 is the constant, never selected

  // Stage registers, indexed by the stage they feed.
  localparam int M1 = 0;
  localparam int A1 = 4;
  localparam int A2 = 5;
  localparam int STAGES = 6;

  typedef struct packed {
    logic [1:0] addend;
    logic       sub;
    logic       x11;
  } operation_t;

  typedef struct packed {
    logic       wb;
    logic [5:0] addr;
    logic [3:0] tag;
  } writeback_t;

  logic [STAGES-1:0] valid;
  operation_t        operation [A2];
  writeback_t        writeback [STAGES];
  operation_t        operation_a1;
  writeback_t        writeback_a2;
  logic [30:0]       addend_b [A2];
  logic              lane_clk;
  logic              active;
  logic              wb_en;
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
    operation[M1] <= {iss_addend, iss_sub, iss_x11};
    writeback[M1] <= {iss_wb, iss_wb_addr, iss_tag};
    for (int stage = M1 + 1; stage < A2; stage++) begin
      operation[stage] <= operation[stage-1];
    end
    for (int stage = M1 + 1; stage < STAGES; stage++) begin
      writeback[stage] <= writeback[stage-1];
    end
  end

  // ADDEND B
  // Only an operation whose addend is B reads addend_b at A1 (14% of the
  // workload's operations), so each stage's copy has its own clock gate and
  // loads only for such an operation. The others hold the last value, which
  // nothing reads: a2_base is used only when the addend is B.
  function automatic logic uses_b(logic [1:0] code);
    return code != ADDEND_ZERO && code != ADDEND_ACC;
  endfunction

  for (genvar stage = M1; stage < A2; stage++) begin : g_addend_b
    logic        load;
    logic        stage_clk;
    logic [30:0] source;
    logic [30:0] held;

    if (stage == M1) begin : g_issue
      assign load = iss_valid & uses_b(iss_addend);
      assign source = rd_b;
    end else begin : g_shift
      // Only the addend field is read here.
      /* verilator lint_off UNUSEDSIGNAL */
      operation_t previous;
      /* verilator lint_on UNUSEDSIGNAL */

      assign previous = operation[stage-1];
      assign load = valid[stage-1] & uses_b(previous.addend);
      assign source = addend_b[stage-1];
    end

    mcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= source;
    end

    assign addend_b[stage] = held;
  end

  // Icarus cannot select a field of an array element, so the stages that
  // read fields get their own copies.
  assign operation_a1 = operation[A1];
  assign writeback_a2 = writeback[A2];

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
  // so V = 32 * (T_hi - floor(m * p / 2^32)) = T[61:27] + m - 16m - m[31:27] exactly.
  // The two missing ones of the negations enter at the free carry LSBs.
  logic [4:0]  top_partial;
  logic [4:0]  top_inner;
  logic [4:0]  quotient_top;
  logic [31:0] quotient;
  logic [36:0] fold [4];
  logic [36:0] fold_partial;
  logic [36:0] fold_inner;
  logic [36:0] fold_sum;
  logic [36:0] fold_carry;
  logic        fold_low_carry;
  logic [31:0] folded;
  logic [31:0] m4_value;

  assign top_partial = m3_product[31:27] ^ m3_product[4:0] ^ {m3_product[0], 4'b0000};
  assign top_inner = {m3_product[30:27] & m3_product[3:0], 1'b0};

  mcc_prefix_adder #(.WIDTH(5)) u_top_adder (
    .a        (top_partial),
    .b        (top_inner),
    .carry_in (1'b0),
    .sum      (quotient_top)
  );

  assign quotient = {quotient_top, m3_product[26:0]};
  assign fold[0] = 37'(m3_product[61:27]);
  assign fold[1] = 37'(quotient);
  assign fold[2] = ~{1'b0, quotient, 4'b0000};
  assign fold[3] = ~37'(quotient_top);
  assign fold_partial = fold[0] ^ fold[1] ^ fold[2];
  assign fold_inner = {((fold[0][35:0] & fold[1][35:0]) | (fold[0][35:0] & fold[2][35:0])
                        | (fold[1][35:0] & fold[2][35:0])), 1'b1};
  assign fold_sum = fold_partial ^ (fold[3] ^ fold_inner);
  assign fold_carry = {((fold_partial[35:0] & fold[3][35:0]) | (fold_partial[35:0] & fold_inner[35:0])
                        | (fold[3][35:0] & fold_inner[35:0])), 1'b1};

  // V is a multiple of 32, so the low five bits of the two rows add to 0 or
  // 32 and only their carry into bit 5 is needed.
  assign fold_low_carry = |{fold_sum[4:0], fold_carry[4:0]};

  mcc_prefix_adder #(.WIDTH(32)) u_fold_adder (
    .a        (fold_sum[36:5]),
    .b        (fold_carry[36:5]),
    .carry_in (fold_low_carry),
    .sum      (folded)
  );

  always_ff @(posedge lane_clk) begin
    m4_value <= folded;
  end

  // M4: CORRECTION AND THE FIRST TIMES 11 ROWS
  // V / 32 lies in (-p, 2^30), so one add of p on a negative value is enough.
  // The times 11 quotient is estimated from x[30:27]. It is low by at most
  // one, so A1 forms 11x - q*p and 11x - (q+1)*p side by side.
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

  logic [30:0] corrected;
  logic [30:0] reduced;
  logic [31:0] x1;
  logic [31:0] x2;
  logic [31:0] x8;
  logic [30:0] a1_value;
  logic [31:0] a1_times_sum;
  logic [31:0] a1_times_carry;
  logic [30:0] a1_offset_low;
  logic [31:0] a1_offset_high;

  mcc_prefix_adder #(.WIDTH(31)) u_correct_adder (
    .a        (m4_value[30:0]),
    .b        (MODULUS),
    .carry_in (1'b0),
    .sum      (corrected)
  );

  assign reduced = m4_value[31] ? corrected : m4_value[30:0];
  assign x1 = 32'(reduced);
  assign x2 = 32'(reduced) << 1;
  assign x8 = 32'(reduced) << 3;

  always_ff @(posedge lane_clk) begin
    a1_value <= reduced;
  end

  // Only an operation with x11 set uses the times 11 rows (21% of the
  // workload's operations), so they load only for one, and the A1 adders
  // keep their last inputs for the others.
  // Only the x11 field is read here.
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t operation_m4;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       times11_load;
  logic       times11_clk;

  assign operation_m4 = operation[A1-1];
  assign times11_load = valid[A1-1] & operation_m4.x11;

  mcc_clock_gate u_times11_gate (
    .clk         (clk),
    .enable      (times11_load),
    .test_enable (scan_en),
    .gated_clk   (times11_clk)
  );

  always_ff @(posedge times11_clk) begin
    a1_times_sum <= x1 ^ x2 ^ x8;
    a1_times_carry <= ((x1 & x2) | (x1 & x8) | (x2 & x8)) << 1;
    a1_offset_low <= low_offset[reduced[30:27]];
    a1_offset_high <= high_offset[reduced[30:27]];
  end

  // A1: TIMES 11 MOD P
  logic [30:0] low_partial;
  logic [30:0] low_inner;
  logic [31:0] high_partial;
  logic [31:0] high_inner;
  logic [30:0] times11_low;
  logic [31:0] times11_high;
  logic [30:0] product_a1;
  logic        subtract_a1;
  logic [31:0] a2_product;
  logic [30:0] a2_base;
  logic        a2_use_acc;
  logic        a2_subtract;

  assign low_partial = a1_times_sum[30:0] ^ a1_times_carry[30:0] ^ a1_offset_low;
  assign low_inner = {(a1_times_sum[29:0] & a1_times_carry[29:0]) | (a1_times_sum[29:0] & a1_offset_low[29:0])
                      | (a1_times_carry[29:0] & a1_offset_low[29:0]), 1'b0};
  assign high_partial = a1_times_sum ^ a1_times_carry ^ a1_offset_high;
  assign high_inner = ((a1_times_sum & a1_times_carry) | (a1_times_sum & a1_offset_high) | (a1_times_carry & a1_offset_high)) << 1;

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

  always_comb begin
    if (!operation_a1.x11) begin
      product_a1 = a1_value;
    end else if (times11_high[31]) begin
      product_a1 = times11_low;
    end else begin
      product_a1 = times11_high[30:0];
    end
  end

  // Everything that does not depend on the accumulator is settled here, so
  // the A2 loop is a 2:1 select, one carry-save row and the adder.
  assign subtract_a1 = operation_a1.sub;

  always_ff @(posedge lane_clk) begin
    a2_product <= {subtract_a1, product_a1 ^ {31{subtract_a1}}};
    a2_base <= (operation_a1.addend == ADDEND_ZERO) ? '0 : addend_b[A1];
    a2_use_acc <= operation_a1.addend == ADDEND_ACC;
    a2_subtract <= subtract_a1;
  end

  // A2: ACCUMULATE MOD P
  // Both candidates are below 2^31 in magnitude, so bit 31 is their sign.
  logic [30:0] accumulator;
  logic [31:0] addend;
  logic [31:0] wrap;
  logic [31:0] wrap_partial;
  logic [31:0] wrap_inner;
  logic [31:0] direct;
  logic [31:0] wrapped;
  logic        take_wrapped;
  logic [30:0] result;

  assign addend = 32'(a2_use_acc ? accumulator : a2_base);
  assign wrap = a2_subtract ? 32'(MODULUS) : -32'(MODULUS);
  assign wrap_partial = addend ^ a2_product ^ wrap;
  assign wrap_inner = ((addend & a2_product) | (addend & wrap) | (a2_product & wrap)) << 1;

  mcc_prefix_adder #(.WIDTH(32)) u_direct_adder (
    .a        (addend),
    .b        (a2_product),
    .carry_in (a2_subtract),
    .sum      (direct)
  );

  mcc_prefix_adder #(.WIDTH(32)) u_wrapped_adder (
    .a        (wrap_partial),
    .b        (wrap_inner),
    .carry_in (a2_subtract),
    .sum      (wrapped)
  );

  assign take_wrapped = a2_subtract ? direct[31] : !wrapped[31];

  assign result = take_wrapped ? wrapped[30:0] : direct[30:0];

  always_ff @(posedge lane_clk) begin
    if (valid[A2]) begin
      accumulator <= result;
    end
  end

  // W: WRITE-BACK
  // The entry select is decoded here, a cycle ahead, so that the copies only
  // OR the lanes' select bits into each entry's clock gate enable.
  logic                wb_next;
  logic [WRITABLE-1:0] select_next;

  assign wb_next = valid[A2] & writeback_a2.wb;

  always_comb begin
    for (int entry = 0; entry < WRITABLE; entry++) begin
      select_next[entry] = wb_next && writeback_a2.addr == 6'(entry);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!core_rst_n) begin
      wb_en <= 1'b0;
      wb_select <= '0;
      capture <= 1'b0;
    end else begin
      wb_en <= wb_next;
      wb_select <= select_next;
      capture <= valid[A2] & writeback_a2.tag[3];
    end
  end

  always_ff @(posedge lane_clk) begin
    capture_index <= writeback_a2.tag[2:0];
  end

  // The value leaves the lane in a register of its own, loaded only when it
  // is written back or captured (a quarter of the workload's cycles), so the
  // write data fan-out into every entry of the three copies holds otherwise.
  // It loads on the same edge as wb_select and capture, with the same value
  // as the accumulator.
  logic        result_load;
  logic        result_clk;
  logic [30:0] result_value;

  assign result_load = valid[A2] & (writeback_a2.wb | writeback_a2.tag[3]);

  mcc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_value <= result;
  end

  assign wb_tag = {capture, capture_index};
  assign wb_data = result_value;

endmodule
