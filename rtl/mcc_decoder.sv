// Record input buffer, opcode decode, field checks and the CFG coefficient register.
module mcc_decoder (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // RECORD PORT
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,

  // HEAD RECORD
  input  logic         record_hold,       // no records from the next cycle on
  output logic         record_valid,
  input  logic         record_pop,
  output logic         record_access,
  output logic         record_open,
  output logic         record_close,
  output logic         record_beta,
  output logic         record_gamma,
  output logic         record_reserved,
  output logic         record_field_error,
  output logic [29:0]  record_address,
  output logic [15:0]  record_low,
  output logic [15:0]  record_high,
  output logic [29:0]  record_time,

  // CFG COEFFICIENTS
  input  logic         cfg_load,
  output logic [123:0] cfg_coef
);

  localparam logic [3:0]  OPCODE_ACCESS = 4'h1;
  localparam logic [3:0]  OPCODE_OPEN   = 4'h2;
  localparam logic [3:0]  OPCODE_CLOSE  = 4'h3;
  localparam logic [3:0]  OPCODE_BETA   = 4'h4;
  localparam logic [3:0]  OPCODE_GAMMA  = 4'h5;
  localparam logic [30:0] MODULUS       = 31'h7800_0001;

  logic [127:0] head;
  logic         barrier_push;
  logic         barrier_pop;
  logic         barrier;
  logic         barrier_next;
  logic [3:0]   opcode;
  logic [3:0]   coefficient_high;
  logic         config_clock;

  // RECORD BARRIER
  // Ready falls on the edge that takes an OPEN or CLOSE. The next record must stay outside until the command has acted.
  assign barrier_push = rec_valid & rec_ready & ((rec_data[127:124] == OPCODE_OPEN) | (rec_data[127:124] == OPCODE_CLOSE));
  assign barrier_pop  = record_pop & (record_open | record_close);
  assign barrier_next = barrier_push | (barrier & !barrier_pop);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      barrier <= 1'b0;
    end else begin
      barrier <= barrier_next;
    end
  end

  // INPUT BUFFER
  mcc_input_buffer #(
    .WIDTH (128)
  ) u_buffer (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .enable     (!barrier_next & !record_hold),
    .store      (1'b1),
    .in_valid   (rec_valid),
    .in_ready   (rec_ready),
    .in_data    (rec_data),
    .out_valid  (record_valid),
    .out_ready  (record_pop),
    .out_data   (head)
  );

  // OPCODE DECODE
  assign opcode          = head[127:124];
  assign record_access   = opcode == OPCODE_ACCESS;
  assign record_open     = opcode == OPCODE_OPEN;
  assign record_close    = opcode == OPCODE_CLOSE;
  assign record_beta     = opcode == OPCODE_BETA;
  assign record_gamma    = opcode == OPCODE_GAMMA;
  assign record_reserved = !(record_access | record_open | record_close | record_beta | record_gamma);

  // FIELDS
  assign record_address = head[29:0];
  assign record_low     = head[45:30];
  assign record_high    = head[61:46];
  assign record_time    = head[91:62];

  // FIELD CHECKS
  assign coefficient_high[0] = head[30:0] >= MODULUS;
  assign coefficient_high[1] = head[61:31] >= MODULUS;
  assign coefficient_high[2] = head[92:62] >= MODULUS;
  assign coefficient_high[3] = head[123:93] >= MODULUS;
  assign record_field_error  = |coefficient_high;

  // CFG COEFFICIENT REGISTER
  mcc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    cfg_coef <= head[123:0];
  end

endmodule
