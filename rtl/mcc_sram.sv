// One page bank, the kit SRAM behind its own clock gate.
module mcc_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clock;

  // The gate stops the macro clock between accesses, because the macro draws clock energy on every edge, enabled or not.
  mcc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clock)
  );

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (row),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clock),
    .ce_in   (enable)
  );

endmodule
