// Keeps the channel's peak history as a 256-slot ring in its SRAM.
module tbs_history_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        record_valid,
  input  logic [47:0] record,
  input  logic        read_request,
  input  logic [7:0]  read_slot,
  output logic        read_grant,
  output logic        read_valid,
  output logic [47:0] read_record,
  output logic        read_empty,
  output logic [8:0]  fill_count
);

  // RECORD REGISTERS
  logic        record_clk;
  logic [47:0] write_data;
  logic [7:0]  write_slot;
  logic        ring_full;             // all 256 slots written

  tbs_clock_gate u_gate (
    .clk         (clk),
    .enable      (record_valid),
    .scan_enable (scan_enable),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 48'd0;
      write_slot <= 8'd0;
      ring_full <= 1'b0;
    end else begin
      write_data <= record;
      write_slot <= write_slot + 8'd1;
      if (write_slot == 8'd255) begin
        ring_full <= 1'b1;
      end
    end
  end

  assign fill_count = ring_full ? 9'd256 : {1'b0, write_slot};

  // READ REQUEST
  // A request that meets a record write waits one cycle here, because
  // record writes are at least two cycles apart.
  logic       read_waiting;
  logic [7:0] waiting_slot;
  logic [7:0] request_slot;
  logic       request_empty;

  assign request_slot = read_waiting ? waiting_slot : read_slot;
  assign request_empty = !ring_full && request_slot >= write_slot;
  assign read_grant = (read_waiting | read_request) & ~record_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      waiting_slot <= 8'd0;
    end else begin
      if (read_waiting) begin
        read_waiting <= record_valid;
      end else if (read_request && record_valid) begin
        read_waiting <= 1'b1;
        waiting_slot <= read_slot;
      end
    end
  end

  // SRAM PORT
  // Empty slots are not read. Their zero record is made at the output.
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [47:0] sram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 8'd0;
    end else begin
      sram_enable <= record_valid | read_grant & ~request_empty;
      sram_write <= record_valid;
      if (record_valid) begin
        sram_address <= write_slot;
      end else if (read_grant) begin
        sram_address <= request_slot;
      end
    end
  end

  tbs_sram_256x48 u_ram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (sram_read_data)
  );

  // READ CAPTURE
  // The capture register loads the SRAM output at every edge, with no logic
  // in front of it, so its record is valid only while read_valid is high.
  logic        read_issued;
  logic        read_returned;
  logic        issued_empty;
  logic        returned_empty;
  logic [47:0] read_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      read_valid <= 1'b0;
      issued_empty <= 1'b0;
      returned_empty <= 1'b0;
      read_empty <= 1'b0;
      read_capture <= 48'd0;
    end else begin
      read_issued <= read_grant;
      read_returned <= read_issued;
      read_valid <= read_returned;
      issued_empty <= read_grant & request_empty;
      returned_empty <= issued_empty;
      read_empty <= returned_empty;
      read_capture <= sram_read_data;
    end
  end

  assign read_record = read_empty ? 48'd0 : read_capture;

endmodule
