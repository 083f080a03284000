// Load, sweep and product streams with the status counts.
module mcc_stream #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  // LOAD PORT
  input  logic                   pld_valid,
  output logic                   pld_ready,
  input  logic [63:0]            pld_data,

  // SWEEP PORT
  output logic                   swp_valid,
  input  logic                   swp_ready,
  output logic [63:0]            swp_data,

  // PRODUCT PORT
  output logic                   prd_valid,
  input  logic                   prd_ready,
  output logic [63:0]            prd_data,

  // LOAD WORDS
  input  logic                   load_start,
  input  logic [18:0]            page,
  output logic                   load_valid,
  input  logic                   load_ready,
  output logic [61:0]            load_word,
  output logic [10:0]            load_index,

  // SWEEP BEATS
  input  logic                   sweep_valid,
  output logic                   sweep_ready,
  input  logic [63:0]            sweep_data,

  // PRODUCT CAPTURE
  input  logic [LANES-1:0][3:0]  wb_tag,
  input  logic [LANES-1:0][30:0] wb_data,
  input  logic                   capture_arm,
  output logic                   capture_done,
  input  logic                   products_start,
  output logic                   stream_quiet,

  // STATUS EVENTS
  input  logic                   event_violation,
  input  logic [10:0]            violation_index,
  input  logic                   event_order,
  input  logic                   event_idle,
  input  logic                   event_page,
  input  logic                   event_opcode,
  input  logic                   event_field,
  input  logic                   event_no_challenge
);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_HEADER,
    LOAD_WORDS
  } load_state_t;

  load_state_t      load_state;
  load_state_t      load_state_next;
  logic             load_beat;
  logic             header_match;
  logic [10:0]      pin_count;
  logic             load_pop;
  logic [63:0]      load_head;
  logic             drop_pulse;
  logic             first_error;
  logic             last_error;
  logic [7:0][30:0] capture;
  logic [7:0]       captured;
  logic [7:0]       capture_hit;
  logic             product_active;
  logic [2:0]       product_beat;
  logic             product_push;
  logic             product_ready;
  logic [63:0]      product_data;
  logic             status_clear;
  logic [15:0]      violation_count;
  logic [10:0]      first_violation;
  logic [11:0]      reject_count;
  logic [11:0]      drop_count;
  logic             flag_order;
  logic             flag_idle;
  logic             flag_page;
  logic             flag_opcode;
  logic             flag_field;
  logic             flag_load_last;
  logic             flag_load_first;
  logic             flag_no_challenge;
  logic [61:0]      status;

  // LOAD PORT STATE
  assign load_beat    = pld_valid & pld_ready;
  assign header_match = pld_data[62] & !pld_data[63] & (pld_data[18:0] == page);

  always_comb begin
    load_state_next = load_state;
    case (load_state)
      LOAD_IDLE: begin
        if (load_start) begin
          load_state_next = LOAD_HEADER;
        end
      end
      LOAD_HEADER: begin
        if (load_beat & header_match) begin
          load_state_next = LOAD_WORDS;
        end
      end
      default: begin
        if (load_beat & (pin_count == 11'd2047)) begin
          load_state_next = LOAD_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load_state <= LOAD_IDLE;
    end else begin
      load_state <= load_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_state != LOAD_WORDS) begin
      pin_count <= 11'd0;
    end else if (load_beat) begin
      pin_count <= pin_count + 11'd1;
    end
  end

  // DROPPED BEATS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= load_beat & (load_state == LOAD_HEADER) & !header_match;
    end
  end

  // LOAD BUFFER
  mcc_input_buffer #(
    .WIDTH (64)
  ) u_load_buffer (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .enable     (load_state_next != LOAD_IDLE),
    .store      (load_state == LOAD_WORDS),
    .in_valid   (pld_valid),
    .in_ready   (pld_ready),
    .in_data    (pld_data),
    .out_valid  (load_valid),
    .out_ready  (load_ready),
    .out_data   (load_head)
  );

  assign load_word = load_head[61:0];
  assign load_pop  = load_valid & load_ready;

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_index <= 11'd0;
    end else if (load_pop) begin
      load_index <= load_index + 11'd1;
    end
  end

  // MARK CHECKS
  assign first_error = load_pop & load_head[62];
  assign last_error  = load_pop & (load_head[63] != (load_index == 11'd2047));

  // SWEEP BUFFER
  mcc_output_buffer #(
    .WIDTH (64)
  ) u_sweep_buffer (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .in_valid   (sweep_valid),
    .in_ready   (sweep_ready),
    .in_data    (sweep_data),
    .out_valid  (swp_valid),
    .out_ready  (swp_ready),
    .out_data   (swp_data)
  );

  // PRODUCT CAPTURE
  // Tags 0 to 3 carry R and 4 to 7 carry W, coefficient 0 first.
  for (genvar k = 0; k < 8; k++) begin : captures
    logic [LANES-1:0] lane_hit;
    logic [30:0]      hit_data;
    logic             capture_clock;
    logic [30:0]      captured_value;

    always_comb begin
      hit_data = 31'd0;
      for (int l = 0; l < LANES; l++) begin
        lane_hit[l] = wb_tag[l] == {1'b1, 3'(k)};
        if (lane_hit[l]) begin
          hit_data = hit_data | wb_data[l];
        end
      end
    end

    assign capture_hit[k] = |lane_hit;

    mcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_hit[k]),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured_value <= hit_data;
    end

    assign capture[k] = captured_value;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      captured <= 8'b0;
    end else if (capture_arm) begin
      captured <= 8'b0;
    end else begin
      captured <= captured | capture_hit;
    end
  end

  assign capture_done = &captured;

  // PRODUCT BEATS
  assign product_push = product_active & product_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      product_active <= 1'b0;
      product_beat   <= 3'd0;
    end else if (products_start) begin
      product_active <= 1'b1;
      product_beat   <= 3'd0;
    end else if (product_push) begin
      product_active <= product_beat != 3'd5;
      product_beat   <= product_beat + 3'd1;
    end
  end

  // NO_CHALLENGE products leave as zeros.
  always_comb begin
    case (product_beat)
      3'd0: product_data = {2'b01, 43'd0, page};
      3'd1: product_data = {2'b00, capture[1], capture[0]};
      3'd2: product_data = {2'b00, capture[3], capture[2]};
      3'd3: product_data = {2'b00, capture[5], capture[4]};
      3'd4: product_data = {2'b00, capture[7], capture[6]};
      default: product_data = {2'b10, status};
    endcase
    if (flag_no_challenge & (product_beat != 3'd0) & (product_beat != 3'd5)) begin
      product_data = 64'd0;
    end
  end

  mcc_output_buffer #(
    .WIDTH (64)
  ) u_product_buffer (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .in_valid   (product_active),
    .in_ready   (product_ready),
    .in_data    (product_data),
    .out_valid  (prd_valid),
    .out_ready  (prd_ready),
    .out_data   (prd_data)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stream_quiet <= 1'b0;
    end else begin
      stream_quiet <= !product_active & !products_start & !prd_valid & product_ready;
    end
  end

  // STATUS
  assign status_clear = product_push & (product_beat == 3'd5);

  always_ff @(posedge clk) begin
    if (!core_rst_n | status_clear) begin
      violation_count <= 16'd0;
      first_violation <= 11'd0;
    end else if (event_violation) begin
      if (violation_count == 16'd0) begin
        first_violation <= violation_index;
      end
      if (violation_count != 16'hffff) begin
        violation_count <= violation_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n | status_clear) begin
      reject_count <= 12'd0;
    end else if (event_order | event_idle | event_page | event_opcode | event_field) begin
      if (reject_count != 12'hfff) begin
        reject_count <= reject_count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n | status_clear) begin
      drop_count <= 12'd0;
    end else if (drop_pulse) begin
      if (drop_count != 12'hfff) begin
        drop_count <= drop_count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n | status_clear) begin
      flag_order        <= 1'b0;
      flag_idle         <= 1'b0;
      flag_page         <= 1'b0;
      flag_opcode       <= 1'b0;
      flag_field        <= 1'b0;
      flag_load_last    <= 1'b0;
      flag_load_first   <= 1'b0;
      flag_no_challenge <= 1'b0;
    end else begin
      flag_order        <= flag_order | event_order;
      flag_idle         <= flag_idle | event_idle;
      flag_page         <= flag_page | event_page;
      flag_opcode       <= flag_opcode | event_opcode;
      flag_field        <= flag_field | event_field;
      flag_load_last    <= flag_load_last | last_error;
      flag_load_first   <= flag_load_first | first_error;
      flag_no_challenge <= flag_no_challenge | event_no_challenge;
    end
  end

  assign status = {
    3'(LANES),
    flag_no_challenge,
    flag_load_first,
    flag_load_last,
    flag_field,
    flag_opcode,
    flag_page,
    flag_idle,
    flag_order,
    drop_count,
    reject_count,
    first_violation,
    violation_count
  };

endmodule
