// Kogge-Stone adder with carry-in, so that no wide add is left to a ripple chain.
module mcc_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  always_comb begin
    logic [WIDTH-1:0] propagate;
    logic [WIDTH-1:0] generate_span;
    logic [WIDTH-1:0] propagate_span;
    logic [WIDTH-1:0] carry;

    // The carry-in joins bit 0 as a generate, so the tree needs no extra column.
    propagate = a ^ b;
    generate_span = a & b;
    generate_span[0] = generate_span[0] | (propagate[0] & carry_in);
    propagate_span = propagate;

    // PREFIX LEVELS
    for (int distance = 1; distance < WIDTH; distance = 2 * distance) begin
      for (int i = WIDTH - 1; i >= distance; i--) begin
        generate_span[i] = generate_span[i] | (propagate_span[i] & generate_span[i-distance]);
        propagate_span[i] = propagate_span[i] & propagate_span[i-distance];
      end
    end

    carry = {generate_span[WIDTH-2:0], carry_in};
    sum = propagate ^ carry;
  end

endmodule
