// Four-state simulation top that looks for unknown control outputs after reset.
module reset_xcheck_top;

  localparam int RUN_EDGES = 50;  // edges after the release
  localparam int MAX_REPORTS = 20;

  // CLOCK
  logic clk = 1'b0;

  always #1 clk = ~clk;

  // DESIGN
  logic         rst_n = 1'b0;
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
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

  // RUN STATE
  int reset_edges = 8;  // rising edges that sample rst_n low, from the first one
  int seed = 1;
  int edge_count = 0;
  int checked = 0;
  int unknown = 0;
  int last_edge;

  initial begin
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("seed=%d", seed));
    last_edge = (reset_edges > 8 ? reset_edges : 8) + RUN_EDGES;
    rst_n = reset_edges > 0 ? 1'b0 : 1'b1;
    $display("reset for %0d edges, %0d edges after it, seed %0d", reset_edges, RUN_EDGES, seed);
  end

  // INPUTS
  // Valid inputs stay low. Readys and data are random but never unknown.
  always @(negedge clk) begin
    swp_ready = 1'($random(seed));
    prd_ready = 1'($random(seed));
    rec_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
    pld_data = {$random(seed), $random(seed)};
    if (edge_count >= reset_edges)
      rst_n = 1'b1;
  end

  // CHECK
  // Read in the active region of the rising edge, so each output is seen as it was before the edge.
  // Edge k is e_k of the reset, and the check starts at e4, the first edge to see the port flops cleared at e3.
  function automatic void check_output(string name, logic [7:0] value);
    if (!$isunknown(value))
      return;
    unknown++;
    if (unknown <= MAX_REPORTS)
      $display("unknown %s = %0b at edge %0d", name, value, edge_count);
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (edge_count >= 4) begin
      check_output("rec_ready", 8'(rec_ready));
      check_output("pld_ready", 8'(pld_ready));
      check_output("swp_valid", 8'(swp_valid));
      check_output("prd_valid", 8'(prd_valid));
      check_output("scan_out", scan_out);
      checked++;
    end
    if (edge_count == last_edge) begin
      $display("checked %0d edges, %0d unknown outputs", checked, unknown);
      if (unknown == 0 && checked == last_edge - 3)
        $display("XCHECK PASS");
      else
        $display("XCHECK FAIL");
      $finish;
    end
  end

endmodule
