// Shape library in two SRAMs with the capture and broadcast pipeline.
module tbs_shape_library
  import tbs_pkg::COEFF_WIDTH;
#(
  parameter int TAPS = tbs_pkg::TAPS
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // DECODER
  input  logic                          load_low,        // first payload word
  input  logic                          write_request,   // second payload word
  input  logic                          read_request,
  input  logic [7:0]                    shape,
  input  logic [1:0]                    channel,
  input  logic [47:0]                   payload,

  // BROADCAST
  output logic                          broadcast_valid,
  output logic [1:0]                    broadcast_channel,
  output logic [TAPS*COEFF_WIDTH-1:0]   broadcast_coeff
);

  localparam int COEFF_BITS = TAPS * COEFF_WIDTH;

  // SRAM PINS
  // Every register here drives an SRAM pin, so each takes the domain reset
  // and the SRAMs are disabled at the same edge as their address clears. The
  // address loads at every edge and matters only when the enable is set.
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [47:0] low_write_data;
  logic [47:0] high_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 8'd0;
      low_write_data <= 48'd0;
      high_write_data <= 48'd0;
    end else begin
      sram_enable <= write_request | read_request;
      sram_write <= write_request;
      sram_address <= shape;
      if (load_low) begin
        low_write_data <= payload;
      end
      if (write_request) begin
        high_write_data <= payload;
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] read_word;             // taps 15 to 0
  /* verilator lint_on UNUSEDSIGNAL */

  tbs_sram_256x48 u_shape_lo (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (low_write_data),
    .read_data    (read_word[47:0])
  );

  tbs_sram_256x48 u_shape_hi (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (high_write_data),
    .read_data    (read_word[95:48])
  );

  // READ TAGS
  // The SRAM reads at the edge after the request is registered, and the
  // capture register takes its output one edge later.
  logic       read_issued;
  logic       read_returned;
  logic       read_captured;
  logic [1:0] issued_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      read_captured <= 1'b0;
      issued_channel <= 2'd0;
    end else begin
      read_issued <= read_request;
      read_returned <= read_issued;
      read_captured <= read_returned;
      if (read_request) begin
        issued_channel <= channel;
      end
    end
  end

  // CAPTURE
  // Loaded at every edge with nothing in front, because the SRAM output
  // arrives about 5.3 ns after the clock at the slow corner.
  logic [COEFF_BITS-1:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= read_word[COEFF_BITS-1:0];
    end
  end

  // BROADCAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      broadcast_channel <= 2'd0;
      broadcast_coeff <= '0;
    end else begin
      broadcast_valid <= read_captured;
      if (read_captured) begin
        broadcast_channel <= issued_channel;
        broadcast_coeff <= capture;
      end
    end
  end

endmodule
