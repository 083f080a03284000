// Reset synchronizer with the core and port reset stages.
module mcc_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic port_rst_n
);

  logic stage2;
  logic stage3;
  logic stage4;

  mcc_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (stage2)
  );

  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // The port reset is asserted one edge before the core's and released one edge after it.
  assign core_rst_n = test_mode ? rst_n : stage3;
  assign port_rst_n = test_mode ? rst_n : (stage2 & stage4);

endmodule
