// Eight page banks on one registered address, data and enable bus.
module mcc_banks (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // REQUEST
  input  logic        request,
  input  logic        request_write,
  input  logic [10:0] request_index,
  input  logic [61:0] request_word,

  // READ REGISTER
  output logic [61:0] read_word
);

  logic [7:0]       bank_enable;
  logic             bus_clock;
  logic             bus_write;
  logic [2:0]       bus_bank;
  logic [7:0]       bus_row;
  logic [63:0]      bus_data;
  logic             read_pending;
  logic [2:0]       read_bank;
  logic             read_clock;
  logic [63:0]      ram_data [8];

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_enable <= 8'b0;
    end else if (request) begin
      bank_enable <= 8'b1 << request_index[10:8];
    end else begin
      bank_enable <= 8'b0;
    end
  end

  mcc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_write <= request_write;
    bus_bank  <= request_index[10:8];
    bus_row   <= request_index[7:0];
    bus_data  <= {2'b00, request_word};
  end

  // BANKS
  mcc_sram u_bank_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bus_write),
    .row        (bus_row),
    .write_data (bus_data),
    .read_data  (ram_data[0])
  );

  mcc_sram u_bank_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bus_write),
    .row        (bus_row),
    .write_data (bus_data),
    .read_data  (ram_data[1])
  );

  mcc_sram u_bank_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bus_write),
    .row        (bus_row),
    .write_data (bus_data),
    .read_data  (ram_data[2])
  );

  mcc_sram u_bank_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bus_write),
    .row        (bus_row),
    .write_data (bus_data),
    .read_data  (ram_data[3])
  );

  mcc_sram u_bank_4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[4]),
    .write      (bus_write),
    .row        (bus_row),
    .write_data (bus_data),
    .read_data  (ram_data[4])
  );

  mcc_sram u_bank_5 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[5]),
    .write      (bus_write),
    .row        (bus_row),
    .write_data (bus_data),
    .read_data  (ram_data[5])
  );

  mcc_sram u_bank_6 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[6]),
    .write      (bus_write),
    .row        (bus_row),
    .write_data (bus_data),
    .read_data  (ram_data[6])
  );

  mcc_sram u_bank_7 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[7]),
    .write      (bus_write),
    .row        (bus_row),
    .write_data (bus_data),
    .read_data  (ram_data[7])
  );

  // READ REGISTER
  // The register loads only in the cycle after a read, because the macro output is unknown after a cycle without chip enable.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= |bank_enable & !bus_write;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= bus_bank;
  end

  mcc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= ram_data[read_bank][61:0];
  end

endmodule
