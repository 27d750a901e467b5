// Global and per-channel registers of the packet link.
module tbs_config_regs
  import tbs_pkg::CHANNELS, tbs_pkg::COEFF_WIDTH;
#(
  parameter int TAPS = tbs_pkg::TAPS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // REGISTER ACCESS
  input  logic                                  write_valid,
  input  logic [15:0]                           write_address,
  input  logic [31:0]                           write_data,
  input  logic                                  read_request,
  input  logic [15:0]                           read_address,
  output logic                                  read_valid,
  output logic [31:0]                           read_data,

  // DECODER EVENTS
  input  logic                                  unknown_event,
  input  logic                                  truncated_event,
  input  logic                                  reject_valid,
  input  logic [1:0]                            reject_channel,
  input  logic                                  broadcast_valid,
  input  logic [1:0]                            broadcast_channel,
  input  logic [TAPS*COEFF_WIDTH-1:0]           broadcast_coeff,

  // CHANNEL STATE
  input  logic [CHANNELS-1:0]                   channel_pending,
  input  logic [CHANNELS-1:0]                   late_event,
  input  logic [CHANNELS-1:0]                   overflow_event,
  input  logic [CHANNELS-1:0]                   frame_error_event,
  input  logic [CHANNELS-1:0][23:0]             sample_count,
  input  logic [CHANNELS-1:0][15:0]             drop_count,
  input  logic [CHANNELS-1:0][15:0]             frame_count,
  input  logic [CHANNELS-1:0][15:0]             frame_error_count,
  input  logic [CHANNELS-1:0][15:0]             peak_count,
  input  logic [CHANNELS-1:0][8:0]              history_fill,
  input  logic [CHANNELS-1:0]                   active_enable,
  input  logic [CHANNELS-1:0][15:0]             active_threshold,
  input  logic [CHANNELS-1:0][15:0]             active_gap,
  input  logic [CHANNELS-1:0][31:0]             active_k,
  input  logic [CHANNELS-1:0][23:0]             commit_index,

  // SHADOW SETTINGS
  output logic [CHANNELS-1:0]                   shadow_enable,
  output logic [CHANNELS-1:0][15:0]             shadow_threshold,
  output logic [CHANNELS-1:0][15:0]             shadow_gap,
  output logic [CHANNELS-1:0][31:0]             shadow_k,
  output logic [CHANNELS-1:0][TAPS*COEFF_WIDTH-1:0] shadow_coeff
);

  localparam logic [31:0] BLOCK_ID = 32'h5442_5331;

  // GLOBAL REGISTERS
  logic [15:0] unknown_count;
  logic [15:0] truncated_count;
  logic [31:0] scratch;

  // STICKY STATUS
  logic [CHANNELS-1:0] late_flag;
  logic [CHANNELS-1:0] reject_flag;
  logic [CHANNELS-1:0] overflow_flag;
  logic [CHANNELS-1:0] frame_error_flag;

  // WRITE DECODE
  logic       write_global;
  logic       write_channel_hit;
  logic [1:0] write_channel;
  logic [7:0] write_offset;
  logic       write_shadow;
  logic       write_coeff;
  logic       write_rejected;

  assign write_global = write_valid & (write_address[15:8] == 8'h00);
  assign write_channel_hit = write_valid & (write_address[15:8] >= 8'h01) & (write_address[15:8] <= 8'h04);
  assign write_channel = 2'(write_address[9:8] - 2'd1);
  assign write_offset = write_address[7:0];
  assign write_coeff = (write_offset[7:4] == 4'h1) & (32'(write_offset[3:0]) < TAPS);
  assign write_shadow = write_channel_hit & ((write_offset <= 8'h03) | write_coeff);
  assign write_rejected = write_shadow & channel_pending[write_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unknown_count <= 16'd0;
      truncated_count <= 16'd0;
      scratch <= 32'd0;
    end else begin
      if (unknown_event && unknown_count != 16'hffff) begin
        unknown_count <= unknown_count + 16'd1;
      end
      if (truncated_event && truncated_count != 16'hffff) begin
        truncated_count <= truncated_count + 16'd1;
      end
      if (write_global && write_offset == 8'h04) begin
        scratch <= write_data;
      end
    end
  end

  // CHANNEL REGISTERS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic write_here;
    logic write_accepted;

    assign write_here = write_channel_hit & (write_channel == 2'(c));
    assign write_accepted = write_here & ~channel_pending[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_enable[c] <= 1'b0;
        shadow_threshold[c] <= 16'd0;
        shadow_gap[c] <= 16'd0;
        shadow_k[c] <= 32'd0;
      end else if (write_accepted) begin
        case (write_offset)
          8'h00: shadow_enable[c] <= write_data[0];
          8'h01: shadow_threshold[c] <= write_data[15:0];
          8'h02: shadow_gap[c] <= write_data[15:0];
          8'h03: shadow_k[c] <= write_data;
          default: ;
        endcase
      end
    end

    // Apply-shape was checked against the pending bit when its packet was
    // handled, so the broadcast loads without a second check.
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          shadow_coeff[c][t*COEFF_WIDTH +: COEFF_WIDTH] <= '0;
        end else if (broadcast_valid && broadcast_channel == 2'(c)) begin
          shadow_coeff[c][t*COEFF_WIDTH +: COEFF_WIDTH] <= broadcast_coeff[t*COEFF_WIDTH +: COEFF_WIDTH];
        end else if (write_accepted && write_offset == 8'(8'h10 + t)) begin
          shadow_coeff[c][t*COEFF_WIDTH +: COEFF_WIDTH] <= write_data[COEFF_WIDTH-1:0];
        end
      end
    end

    // Status flags are sticky. A new event wins over a write-1-to-clear in
    // the same cycle.
    logic status_write;

    assign status_write = write_here & (write_offset == 8'h20);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late_flag[c] <= 1'b0;
        reject_flag[c] <= 1'b0;
        overflow_flag[c] <= 1'b0;
        frame_error_flag[c] <= 1'b0;
      end else begin
        late_flag[c] <= late_event[c] | late_flag[c] & ~(status_write & write_data[1]);
        reject_flag[c] <= (reject_valid & (reject_channel == 2'(c))) | (write_rejected & (write_channel == 2'(c))) | reject_flag[c] & ~(status_write & write_data[2]);
        overflow_flag[c] <= overflow_event[c] | overflow_flag[c] & ~(status_write & write_data[3]);
        frame_error_flag[c] <= frame_error_event[c] | frame_error_flag[c] & ~(status_write & write_data[4]);
      end
    end
  end

  // READ MUX
  // A read takes two edges. Each channel's word is picked at the first, and
  // the page at the second, because the live counters sit with their channels
  // across the die. The decoder holds the address until the data returns.
  logic [7:0]  read_offset;
  logic [31:0] global_data;
  logic [31:0] channel_data [CHANNELS];

  assign read_offset = read_address[7:0];

  always_comb begin
    case (read_offset)
      8'h00: global_data = BLOCK_ID;
      8'h01: global_data = 32'(TAPS);
      8'h02: global_data = {16'd0, unknown_count};
      8'h03: global_data = {16'd0, truncated_count};
      8'h04: global_data = scratch;
      default: global_data = 32'd0;
    endcase
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_read
    logic [TAPS*COEFF_WIDTH-1:0] coeff_row;
    logic [31:0]                 coeff_data;

    assign coeff_row = shadow_coeff[c];

    always_comb begin
      coeff_data = 32'd0;
      for (int t = 0; t < TAPS; t++) begin
        if (32'(read_offset[3:0]) == t) begin
          coeff_data = {{(32-COEFF_WIDTH){1'b0}}, coeff_row[t*COEFF_WIDTH +: COEFF_WIDTH]};
        end
      end
    end

    always_comb begin
      case (read_offset)
        8'h00: channel_data[c] = {31'd0, shadow_enable[c]};
        8'h01: channel_data[c] = {16'd0, shadow_threshold[c]};
        8'h02: channel_data[c] = {16'd0, shadow_gap[c]};
        8'h03: channel_data[c] = shadow_k[c];
        8'h20: channel_data[c] = {27'd0, frame_error_flag[c], overflow_flag[c], reject_flag[c], late_flag[c], channel_pending[c]};
        8'h21: channel_data[c] = {8'd0, sample_count[c]};
        8'h22: channel_data[c] = {16'd0, drop_count[c]};
        8'h23: channel_data[c] = {16'd0, frame_count[c]};
        8'h24: channel_data[c] = {16'd0, frame_error_count[c]};
        8'h25: channel_data[c] = {16'd0, peak_count[c]};
        8'h26: channel_data[c] = {23'd0, history_fill[c]};
        8'h28: channel_data[c] = {31'd0, active_enable[c]};
        8'h29: channel_data[c] = {16'd0, active_threshold[c]};
        8'h2a: channel_data[c] = {16'd0, active_gap[c]};
        8'h2b: channel_data[c] = active_k[c];
        8'h2c: channel_data[c] = {8'd0, commit_index[c]};
        default: channel_data[c] = (read_offset[7:4] == 4'h1) ? coeff_data : 32'd0;
      endcase
    end
  end

  // FIRST EDGE
  logic        read_picked;
  logic [7:0]  page_pick;
  logic [31:0] global_pick;
  logic [31:0] channel_pick [CHANNELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_picked <= 1'b0;
      page_pick <= 8'd0;
      global_pick <= 32'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        channel_pick[c] <= 32'd0;
      end
    end else begin
      read_picked <= read_request;
      if (read_request) begin
        page_pick <= read_address[15:8];
        global_pick <= global_data;
        for (int c = 0; c < CHANNELS; c++) begin
          channel_pick[c] <= channel_data[c];
        end
      end
    end
  end

  // SECOND EDGE
  logic [31:0] read_next;

  always_comb begin
    if (page_pick == 8'h00) begin
      read_next = global_pick;
    end else if (page_pick <= 8'h04) begin
      read_next = channel_pick[2'(page_pick - 8'd1)];
    end else begin
      read_next = 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= 32'd0;
    end else begin
      read_valid <= read_picked;
      if (read_picked) begin
        read_data <= read_next;
      end
    end
  end

endmodule
