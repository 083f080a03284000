// Two-entry input buffer whose ready is a flip-flop at the pin.
module mcc_input_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             port_rst_n,
  input  logic             enable,      // port may take beats in the next cycle
  input  logic             store,       // taken beats enter the buffer
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             head_load;
  logic             head_valid_next;
  logic             tail_valid_next;

  assign push      = in_valid & in_ready & store;
  assign head_load = !head_valid | out_ready;

  // OCCUPANCY
  always_comb begin
    if (head_load) begin
      head_valid_next = tail_valid | push;
      tail_valid_next = tail_valid & push;
    end else begin
      head_valid_next = 1'b1;
      tail_valid_next = tail_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // Ready is computed from the occupancy after this edge.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable & !tail_valid_next;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      tail_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= tail_valid ? tail_data : in_data;
    end
  end

  assign out_valid = head_valid;
  assign out_data  = head_data;

endmodule
