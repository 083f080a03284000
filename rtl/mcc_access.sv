// Page state, read-modify-write of the banks and the staging queue of pairs.
module mcc_access (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // HEAD RECORD
  output logic         record_hold,
  input  logic         record_valid,
  output logic         record_pop,
  input  logic         record_access,
  input  logic         record_open,
  input  logic         record_close,
  input  logic         record_beta,
  input  logic         record_gamma,
  input  logic         record_reserved,
  input  logic         record_field_error,
  input  logic [29:0]  record_address,
  input  logic [15:0]  record_low,
  input  logic [15:0]  record_high,
  input  logic [29:0]  record_time,
  output logic         cfg_load,

  // BANK BUS
  output logic         bank_request,
  output logic         bank_write,
  output logic [10:0]  bank_index,
  output logic [61:0]  bank_word,
  input  logic [61:0]  read_word,

  // LOAD WORDS
  output logic         load_start,
  output logic [18:0]  page,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [61:0]  load_word,
  input  logic [10:0]  load_index,

  // SWEEP BEATS
  output logic         sweep_valid,
  input  logic         sweep_ready,
  output logic [63:0]  sweep_data,

  // PRODUCTS
  output logic         capture_arm,
  input  logic         capture_done,
  output logic         products_start,
  input  logic         stream_quiet,

  // STATUS EVENTS
  output logic         event_violation,
  output logic [10:0]  violation_index,
  output logic         event_order,
  output logic         event_idle,
  output logic         event_page,
  output logic         event_opcode,
  output logic         event_field,
  output logic         event_no_challenge,

  // SEQUENCER
  output logic         cmd_valid,
  output logic [2:0]   cmd_kind,
  input  logic         cmd_ready,
  output logic [1:0]   pair_mode,
  output logic         pair_valid,
  output logic [153:0] pair_data,
  input  logic         pair_ready,
  input  logic         idle
);

  localparam logic [2:0] KIND_BETA      = 3'd0;
  localparam logic [2:0] KIND_GAMMA     = 3'd1;
  localparam logic [2:0] KIND_OPEN      = 3'd2;
  localparam logic [2:0] KIND_LOAD_END  = 3'd3;
  localparam logic [2:0] KIND_CLOSE_END = 3'd4;

  localparam logic [1:0] MODE_NONE   = 2'd0;
  localparam logic [1:0] MODE_LOAD   = 2'd1;
  localparam logic [1:0] MODE_ACCESS = 2'd2;
  localparam logic [1:0] MODE_SWEEP  = 2'd3;

  typedef enum logic [4:0] {
    PHASE_IDLE,
    PHASE_CONFIG,
    PHASE_CONFIG_WAIT,
    PHASE_OPEN_COMMAND,
    PHASE_OPEN_WAIT,
    PHASE_LOAD,
    PHASE_LOAD_DRAIN,
    PHASE_LOAD_END,
    PHASE_LOAD_END_WAIT,
    PHASE_OPEN,
    PHASE_CLOSE_DRAIN,
    PHASE_SWEEP_HEADER,
    PHASE_SWEEP,
    PHASE_SWEEP_DRAIN,
    PHASE_CLOSE_END,
    PHASE_CLOSE_END_WAIT,
    PHASE_PRODUCTS
  } phase_t;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_READ,
    STEP_WAIT,
    STEP_DATA
  } step_t;

  phase_t       phase;
  step_t        rmw_step;
  step_t        sweep_step;
  logic         beta_set;
  logic         gamma_set;
  logic         config_gamma;
  logic         loading;
  logic         holding;
  logic         handoff;
  logic         sequencer_quiet;
  logic         same_page;
  logic         take_idle;
  logic         take_open;
  logic         access_start;
  logic         access_finish;
  logic         violation;
  logic [61:0]  new_word;
  logic         load_take;
  logic         sweep_request;
  logic         sweep_send;
  logic [10:0]  sweep_index;
  logic [10:0]  sweep_next;
  logic [61:0]  even_word;
  logic         pair_push;
  logic [153:0] push_data;
  logic         pair_pop;
  logic [3:0]   [153:0] queue;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   queue_count;
  logic         queue_room;
  logic         queue_empty;

  // SEQUENCER HANDOFF
  // Idle is ignored for one cycle after a command or pair is taken, because it is a registered flag.
  assign pair_pop = pair_valid & pair_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      handoff <= 1'b0;
    end else begin
      handoff <= (cmd_valid & cmd_ready) | pair_pop;
    end
  end

  assign sequencer_quiet = idle & !handoff;

  always_comb begin
    cmd_valid = 1'b0;
    cmd_kind  = KIND_OPEN;
    case (phase)
      PHASE_CONFIG: begin
        cmd_valid = 1'b1;
        cmd_kind  = config_gamma ? KIND_GAMMA : KIND_BETA;
      end
      PHASE_OPEN_COMMAND: begin
        cmd_valid = 1'b1;
        cmd_kind  = KIND_OPEN;
      end
      PHASE_LOAD_END: begin
        cmd_valid = 1'b1;
        cmd_kind  = KIND_LOAD_END;
      end
      PHASE_CLOSE_END: begin
        cmd_valid = 1'b1;
        cmd_kind  = KIND_CLOSE_END;
      end
      default: begin
      end
    endcase
  end

  assign capture_arm = (phase == PHASE_CLOSE_END) & cmd_ready;

  // RECORD DECISIONS
  assign same_page = record_address[29:11] == page;
  assign take_idle = record_valid & (phase == PHASE_IDLE);
  assign take_open = record_valid & (phase == PHASE_OPEN) & (rmw_step == STEP_IDLE);

  // An access is popped from the decoder at its write, and its fields are read from the head until then.
  assign access_start  = take_open & record_access & same_page & queue_room;
  assign access_finish = rmw_step == STEP_DATA;
  assign record_pop    = (take_idle | (take_open & !(record_access & same_page)) | access_finish);
  assign cfg_load      = take_idle & (record_beta | record_gamma) & !record_field_error;
  assign load_start    = take_idle & record_open;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_order        <= 1'b0;
      event_idle         <= 1'b0;
      event_page         <= 1'b0;
      event_opcode       <= 1'b0;
      event_field        <= 1'b0;
      event_no_challenge <= 1'b0;
    end else begin
      event_order        <= take_open & (record_beta | record_gamma | record_open);
      event_idle         <= take_idle & (record_access | record_close);
      event_page         <= take_open & record_access & !same_page;
      event_opcode       <= (take_idle | take_open) & record_reserved;
      event_field        <= take_idle & (record_beta | record_gamma) & record_field_error;
      event_no_challenge <= load_start & !(beta_set & gamma_set);
    end
  end

  // The record port stays closed from an OPEN until the load is folded, and from a CLOSE until the status beat is taken.
  always_comb begin
    record_hold = holding;
    if (load_start | (take_open & record_close)) begin
      record_hold = 1'b1;
    end else if ((phase == PHASE_LOAD_END_WAIT) & sequencer_quiet) begin
      record_hold = 1'b0;
    end else if ((phase == PHASE_PRODUCTS) & stream_quiet) begin
      record_hold = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      holding <= 1'b0;
    end else begin
      holding <= record_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      page <= record_address[29:11];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_load) begin
      config_gamma <= record_gamma;
    end
  end

  // PAGE PHASE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase     <= PHASE_IDLE;
      pair_mode <= MODE_NONE;
      beta_set  <= 1'b0;
      gamma_set <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (cfg_load) begin
            phase <= PHASE_CONFIG;
          end else if (load_start) begin
            phase <= PHASE_OPEN_COMMAND;
          end
        end
        PHASE_CONFIG: begin
          if (cmd_ready) begin
            phase <= PHASE_CONFIG_WAIT;
          end
        end
        PHASE_CONFIG_WAIT: begin
          if (sequencer_quiet) begin
            beta_set  <= beta_set | !config_gamma;
            gamma_set <= gamma_set | config_gamma;
            phase     <= PHASE_IDLE;
          end
        end
        PHASE_OPEN_COMMAND: begin
          if (cmd_ready) begin
            phase <= PHASE_OPEN_WAIT;
          end
        end
        PHASE_OPEN_WAIT: begin
          if (sequencer_quiet) begin
            pair_mode <= MODE_LOAD;
            phase     <= PHASE_LOAD;
          end
        end
        PHASE_LOAD: begin
          if (!loading) begin
            phase <= PHASE_LOAD_DRAIN;
          end
        end
        PHASE_LOAD_DRAIN: begin
          if (queue_empty & sequencer_quiet) begin
            pair_mode <= MODE_NONE;
            phase     <= PHASE_LOAD_END;
          end
        end
        PHASE_LOAD_END: begin
          if (cmd_ready) begin
            phase <= PHASE_LOAD_END_WAIT;
          end
        end
        PHASE_LOAD_END_WAIT: begin
          if (sequencer_quiet) begin
            pair_mode <= MODE_ACCESS;
            phase     <= PHASE_OPEN;
          end
        end
        PHASE_OPEN: begin
          if (take_open & record_close) begin
            phase <= PHASE_CLOSE_DRAIN;
          end
        end
        PHASE_CLOSE_DRAIN: begin
          if (queue_empty & sequencer_quiet) begin
            pair_mode <= MODE_SWEEP;
            phase     <= PHASE_SWEEP_HEADER;
          end
        end
        PHASE_SWEEP_HEADER: begin
          if (sweep_ready) begin
            phase <= PHASE_SWEEP;
          end
        end
        PHASE_SWEEP: begin
          if (sweep_send & (sweep_index == 11'd2047)) begin
            phase <= PHASE_SWEEP_DRAIN;
          end
        end
        PHASE_SWEEP_DRAIN: begin
          if (queue_empty & sequencer_quiet) begin
            pair_mode <= MODE_NONE;
            phase     <= PHASE_CLOSE_END;
          end
        end
        PHASE_CLOSE_END: begin
          if (cmd_ready) begin
            phase <= PHASE_CLOSE_END_WAIT;
          end
        end
        PHASE_CLOSE_END_WAIT: begin
          if (sequencer_quiet & capture_done) begin
            phase <= PHASE_PRODUCTS;
          end
        end
        PHASE_PRODUCTS: begin
          if (stream_quiet) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign products_start = (phase == PHASE_CLOSE_END_WAIT) & sequencer_quiet & capture_done;

  // ACCESS READ-MODIFY-WRITE
  // A read is issued only after the previous write is on the bus. A later access to the same word therefore reads what the earlier one wrote.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rmw_step <= STEP_IDLE;
    end else begin
      case (rmw_step)
        STEP_IDLE: begin
          if (access_start) begin
            rmw_step <= STEP_READ;
          end
        end
        STEP_READ: begin
          rmw_step <= STEP_WAIT;
        end
        STEP_WAIT: begin
          rmw_step <= STEP_DATA;
        end
        default: begin
          rmw_step <= STEP_IDLE;
        end
      endcase
    end
  end

  assign new_word  = {record_time, record_high, record_low};
  assign violation = read_word[61:32] >= record_time;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_violation <= 1'b0;
    end else begin
      event_violation <= access_finish & violation;
    end
  end

  always_ff @(posedge clk) begin
    violation_index <= record_address[10:0];
  end

  // LOAD WORDS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      loading <= 1'b0;
    end else if (load_start) begin
      loading <= 1'b1;
    end else if (load_take & (load_index == 11'd2047)) begin
      loading <= 1'b0;
    end
  end

  assign load_ready = loading & (!load_index[0] | queue_room);
  assign load_take  = load_valid & load_ready;

  // SWEEP WORDS
  // A sweep read is requested on the edge that enters STEP_READ, as an access read is, and its word is in the read register at STEP_DATA.
  assign sweep_request = ((phase == PHASE_SWEEP_HEADER) & sweep_ready) | (sweep_send & (sweep_index != 11'd2047));
  assign sweep_next    = (phase == PHASE_SWEEP_HEADER) ? 11'd0 : sweep_index + 11'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_step <= STEP_IDLE;
    end else begin
      case (sweep_step)
        STEP_IDLE: begin
          if (sweep_request) begin
            sweep_step <= STEP_READ;
          end
        end
        STEP_READ: begin
          sweep_step <= STEP_WAIT;
        end
        STEP_WAIT: begin
          sweep_step <= STEP_DATA;
        end
        default: begin
          if (sweep_request) begin
            sweep_step <= STEP_READ;
          end else if (sweep_send) begin
            sweep_step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_request) begin
      sweep_index <= sweep_next;
    end
  end

  assign sweep_send = (sweep_step == STEP_DATA) & sweep_ready & (!sweep_index[0] | queue_room);

  always_comb begin
    if (phase == PHASE_SWEEP_HEADER) begin
      sweep_valid = 1'b1;
      sweep_data  = {2'b01, 43'd0, page};
    end else begin
      sweep_valid = sweep_send;
      sweep_data  = {sweep_index == 11'd2047, 1'b0, read_word};
    end
  end

  // BANK BUS
  always_comb begin
    bank_request = 1'b0;
    bank_write   = 1'b0;
    bank_index   = record_address[10:0];
    bank_word    = new_word;
    if (access_start) begin
      bank_request = 1'b1;
    end else if (access_finish) begin
      bank_request = 1'b1;
      bank_write   = 1'b1;
    end else if (load_take) begin
      bank_request = 1'b1;
      bank_write   = 1'b1;
      bank_index   = load_index;
      bank_word    = load_word;
    end else if (sweep_request) begin
      bank_request = 1'b1;
      bank_index   = sweep_next;
    end
  end

  // PAIRS
  always_ff @(posedge clk) begin
    if ((load_take & !load_index[0]) | (sweep_send & !sweep_index[0])) begin
      even_word <= load_take ? load_word : read_word;
    end
  end

  always_comb begin
    if (access_finish) begin
      pair_push = 1'b1;
      push_data = {new_word, read_word, record_address};
    end else if (load_take) begin
      pair_push = load_index[0];
      push_data = {load_word, even_word, page, load_index[10:1], 1'b0};
    end else begin
      pair_push = sweep_send & sweep_index[0];
      push_data = {read_word, even_word, page, sweep_index[10:1], 1'b0};
    end
  end

  // STAGING QUEUE
  for (genvar e = 0; e < 4; e++) begin : entries
    logic         entry_clock;
    logic [153:0] entry;

    mcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_push & (write_pointer == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      queue_count   <= 3'd0;
    end else begin
      if (pair_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pair_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'b00, pair_push} - {2'b00, pair_pop};
    end
  end

  assign queue_room  = queue_count != 3'd4;
  assign queue_empty = queue_count == 3'd0;
  assign pair_valid  = !queue_empty & (pair_mode != MODE_NONE);
  assign pair_data   = queue[read_pointer];

endmodule
