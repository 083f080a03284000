// Two-entry output buffer whose enables come from the partner's ready.
module mcc_output_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             port_rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             out_load;

  assign in_ready = !skid_valid;
  assign push     = in_valid & in_ready;

  // The partner's ready drives these enables directly. A registered ready would arrive one cycle after the transfer.
  assign out_load = !out_valid | out_ready;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= in_data;
    end
  end

endmodule
