// Shift-mode testbench that flushes a pseudo-random sequence through every scan chain of the netlist.
module scan_shift_top;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;     // sent beyond the longest chain
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_REPORTS = 10;

  // CLOCK
  logic clk = 1'b0;

  always #50 clk = ~clk;

  // DESIGN
  // rst_n stays high, so that only scan_en opens the clock gates. A gate in front of flops with a
  // reset is also opened by the core reset, which would hide a gate whose test enable is missing.
  logic         rst_n = 1'b1;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [127:0] rec_data = '0;
  logic         pld_valid = 1'b0;
  logic         pld_ready;
  logic [63:0]  pld_data = '0;
  logic         swp_valid;
  logic         swp_ready = 1'b0;
  logic [63:0]  swp_data;
  logic         prd_valid;
  logic         prd_ready = 1'b0;
  logic [63:0]  prd_data;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  jambolan_mcc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .pld_valid (pld_valid),
    .pld_ready (pld_ready),
    .pld_data  (pld_data),
    .swp_valid (swp_valid),
    .swp_ready (swp_ready),
    .swp_data  (swp_data),
    .prd_valid (prd_valid),
    .prd_ready (prd_ready),
    .prd_data  (prd_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAINS
  int   length [CHAINS];
  int   inverts [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic [30:0] prbs [CHAINS];
  int   compared [CHAINS];
  int   errors [CHAINS];
  int   value_length;
  int   value_inverts;
  int   longest;
  int   cycles;
  int   failures;
  logic expected;

  initial begin
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value_length) ||
          !$value$plusargs($sformatf("inverts%0d=%%d", chain), value_inverts) ||
          value_length < 1) begin
        $display("FAIL  chain %0d has no traced length", chain);
        $fatal(1);
      end
      length[chain] = value_length;
      inverts[chain] = value_inverts;
      longest = length[chain] > longest ? length[chain] : longest;
      prbs[chain] = 31'h1234567 * (chain + 1);
      compared[chain] = 0;
      errors[chain] = 0;
    end
    cycles = 2 * longest + EXTRA_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL  chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end

    // SHIFT
    // Inputs change and outputs are sampled half a period away from the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] < length[chain] + EXTRA_BITS) begin
          expected = sent[chain][cycle - length[chain]] ^ inverts[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= MAX_REPORTS)
              $display("mismatch  chain %0d cycle %0d: scan_out %b for bit %0d, expected %b", chain, cycle,
                       scan_out[chain], cycle - length[chain], expected);
          end
        end
        prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
        sent[chain][cycle] = prbs[chain][0];
        scan_in[chain] = prbs[chain][0];
      end
      @(posedge clk);
      @(negedge clk);
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong", chain, length[chain],
               inverts[chain] ? "inverting" : "not inverting", compared[chain], errors[chain]);
      if (errors[chain] || compared[chain] != length[chain] + EXTRA_BITS)
        failures++;
    end
    if (failures) begin
      $display("scan shift failed: %0d of %0d chains wrong", failures, CHAINS);
      $fatal(1);
    end
    $display("scan shift passed");
    $finish;
  end

endmodule
