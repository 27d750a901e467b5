// Inbound packet decoder and response sequencer on the servo clock.
module tbs_packet_decoder
  import tbs_pkg::CHANNELS;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        fabric_reset,        // servo-side copy of the fabric reset

  // INBOUND FIFO
  input  logic                        inbound_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                 inbound_data,        // bits 55:48 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        inbound_ready,

  // RESPONSE LANE
  input  logic                        response_halt,
  input  logic                        response_full,
  output logic                        response_valid,
  output logic [63:0]                 response_data,

  // REGISTERS
  output logic                        reg_write_valid,
  output logic [15:0]                 reg_write_address,
  output logic [31:0]                 reg_write_data,
  output logic                        reg_read_request,
  output logic [15:0]                 reg_read_address,
  input  logic                        reg_read_valid,
  input  logic [31:0]                 reg_read_data,
  output logic                        unknown_event,
  output logic                        truncated_event,
  output logic                        reject_valid,
  output logic [1:0]                  reject_channel,

  // SHAPE LIBRARY
  output logic                        shape_load_low,
  output logic                        shape_write_request,
  output logic                        shape_read_request,
  output logic [7:0]                  shape_select,
  output logic [1:0]                  shape_channel,
  output logic [47:0]                 shape_payload,
  input  logic                        broadcast_valid,

  // CHANNELS
  input  logic [CHANNELS-1:0]         channel_pending,
  output logic [CHANNELS-1:0]         commit_request,
  output logic [23:0]                 commit_index,
  output logic [CHANNELS-1:0]         history_read_request,
  output logic [7:0]                  history_read_slot,
  input  logic [CHANNELS-1:0]         history_read_grant,
  input  logic [CHANNELS-1:0]         history_read_valid,
  input  logic [CHANNELS-1:0][47:0]   history_read_record,
  input  logic [CHANNELS-1:0]         history_read_empty
);

  // PACKET CODES
  localparam logic [1:0] KIND_HEADER = 2'b10;
  localparam logic [1:0] KIND_PAYLOAD = 2'b01;

  localparam logic [5:0] OPCODE_WRITE = 6'h01;
  localparam logic [5:0] OPCODE_READ = 6'h02;
  localparam logic [5:0] OPCODE_SHAPE_LOAD = 6'h03;
  localparam logic [5:0] OPCODE_HISTORY_READ = 6'h04;
  localparam logic [5:0] OPCODE_APPLY_SHAPE = 6'h05;
  localparam logic [5:0] OPCODE_COMMIT = 6'h06;

  // Edges to wait after a commit request, so that the channel's pending bit
  // is visible before the next packet is handled.
  localparam logic [2:0] COMMIT_SETTLE = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    READ_CREDIT,
    READ_DATA,
    HISTORY_CREDIT,
    HISTORY_GRANT,
    HISTORY_DATA,
    APPLY,
    COMMIT
  } state_t;

  typedef enum logic [1:0] {
    LOAD_NONE,
    LOAD_FIRST,
    LOAD_SECOND
  } load_t;

  // WORD REGISTER
  // Inbound words are registered before any decoding, so the crossing path
  // from the FIFO storage ends at a plain register.
  logic        word_valid;
  logic [7:0]  word_code;             // kind and opcode, bits 63:56
  logic [47:0] word_body;             // bits 47:0
  logic        consume;

  assign inbound_ready = ~word_valid | consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_code <= 8'd0;
      word_body <= 48'd0;
    end else if (fabric_reset) begin
      word_valid <= 1'b0;
    end else if (inbound_ready) begin
      word_valid <= inbound_valid;
      if (inbound_valid) begin
        word_code <= inbound_data[63:56];
        word_body <= inbound_data[47:0];
      end
    end
  end

  // FIELDS
  logic [1:0]  kind;
  logic [5:0]  opcode;
  logic [1:0]  field_channel;
  logic [7:0]  field_shape;
  logic [8:0]  field_count;
  logic        header;
  logic        payload;
  logic        count_bad;

  assign kind = word_code[7:6];
  assign opcode = word_code[5:0];
  assign field_channel = word_body[41:40];
  assign field_shape = word_body[39:32];
  assign field_count = word_body[24:16];
  assign header = kind == KIND_HEADER;
  assign payload = kind == KIND_PAYLOAD;
  assign count_bad = (field_count == 9'd0) | (field_count > 9'd256);

  // SEQUENCER
  state_t      state;
  load_t       load_stage;
  logic [1:0]  active_channel;
  logic [15:0] read_address;
  logic [8:0]  remaining;
  logic [2:0]  settle_count;
  logic [7:0]  shape_index;
  logic        credit;
  logic        granted;
  logic        returned;

  assign consume = word_valid & (state == IDLE);

  // One response at a time, issued only while the lane is running and has a
  // free slot, and nothing else is on its way to the lane.
  assign credit = ~response_halt & ~response_full & ~response_valid;
  assign granted = history_read_grant[active_channel];
  assign returned = history_read_valid[active_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      load_stage <= LOAD_NONE;
      active_channel <= 2'd0;
      read_address <= 16'd0;
      remaining <= 9'd0;
      settle_count <= 3'd0;
      shape_index <= 8'd0;
      history_read_slot <= 8'd0;
    end else if (fabric_reset) begin
      state <= IDLE;
      load_stage <= LOAD_NONE;
    end else begin
      case (state)
        IDLE: begin
          if (word_valid && header) begin
            active_channel <= field_channel;
            case (opcode)
              OPCODE_READ: begin
                read_address <= word_body[47:32];
                state <= READ_CREDIT;
              end
              OPCODE_SHAPE_LOAD: begin
                shape_index <= field_shape;
              end
              OPCODE_HISTORY_READ: begin
                history_read_slot <= field_shape;
                remaining <= field_count;
                if (!count_bad) begin
                  state <= HISTORY_CREDIT;
                end
              end
              OPCODE_APPLY_SHAPE: begin
                if (!channel_pending[field_channel]) begin
                  state <= APPLY;
                end
              end
              OPCODE_COMMIT: begin
                if (!channel_pending[field_channel]) begin
                  settle_count <= COMMIT_SETTLE;
                  state <= COMMIT;
                end
              end
              default: ;
            endcase
          end
          if (word_valid) begin
            if (header) begin
              if (opcode == OPCODE_SHAPE_LOAD) begin
                load_stage <= LOAD_FIRST;
              end else begin
                load_stage <= LOAD_NONE;
              end
            end else if (payload && load_stage == LOAD_FIRST) begin
              load_stage <= LOAD_SECOND;
            end else if (payload && load_stage == LOAD_SECOND) begin
              load_stage <= LOAD_NONE;
            end
          end
        end
        READ_CREDIT: begin
          if (credit) begin
            state <= READ_DATA;
          end
        end
        READ_DATA: begin
          if (reg_read_valid) begin
            state <= IDLE;
          end
        end
        HISTORY_CREDIT: begin
          if (credit) begin
            state <= HISTORY_GRANT;
          end
        end
        HISTORY_GRANT: begin
          if (granted) begin
            state <= HISTORY_DATA;
          end
        end
        HISTORY_DATA: begin
          if (returned) begin
            history_read_slot <= history_read_slot + 8'd1;
            remaining <= remaining - 9'd1;
            if (remaining == 9'd1) begin
              state <= IDLE;
            end else begin
              state <= HISTORY_CREDIT;
            end
          end
        end
        APPLY: begin
          if (broadcast_valid) begin
            state <= IDLE;
          end
        end
        COMMIT: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd1) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // REQUESTS
  // Writes, shape accesses and commits are driven straight from the word
  // register in the cycle the word is handled, which saves a second copy of
  // the word. Only the register read waits for its credit.
  logic handled;
  logic [CHANNELS-1:0] channel_select;

  assign handled = consume & ~fabric_reset;
  assign channel_select = CHANNELS'(1) << field_channel;

  assign reg_write_valid = handled & header & (opcode == OPCODE_WRITE);
  assign reg_write_address = word_body[47:32];
  assign reg_write_data = word_body[31:0];

  assign shape_load_low = handled & payload & (load_stage == LOAD_FIRST);
  assign shape_write_request = handled & payload & (load_stage == LOAD_SECOND);
  assign shape_read_request = handled & header & (opcode == OPCODE_APPLY_SHAPE) & ~channel_pending[field_channel];
  assign shape_payload = word_body;
  assign shape_channel = field_channel;
  // The shape address follows any apply-shape header, accepted or not, so the
  // far channels' pending bits stay out of the SRAM address path. Only the
  // read request waits for them.
  assign shape_select = (handled & header & (opcode == OPCODE_APPLY_SHAPE)) ? field_shape : shape_index;

  assign commit_request = (handled & header & (opcode == OPCODE_COMMIT) & ~channel_pending[field_channel]) ? channel_select : '0;
  assign commit_index = word_body[23:0];

  // A rejected apply-shape or commit sets the sticky flag in the cycle the
  // packet is handled, like a register write, so that a write-1-to-clear in
  // the next packet lands after it.
  assign reject_valid = handled & header & ((opcode == OPCODE_APPLY_SHAPE) | (opcode == OPCODE_COMMIT))
                        & channel_pending[field_channel];
  assign reject_channel = field_channel;

  assign reg_read_address = read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_request <= 1'b0;
      history_read_request <= '0;
    end else begin
      reg_read_request <= (state == READ_CREDIT) & credit & ~fabric_reset;
      if (fabric_reset) begin
        history_read_request <= '0;
      end else if (state == HISTORY_CREDIT && credit) begin
        history_read_request <= CHANNELS'(1) << active_channel;
      end else if (state == HISTORY_GRANT && granted) begin
        history_read_request <= '0;
      end
    end
  end

  // EVENTS
  // The counters of unknown and truncated packets have no clear, and a read
  // of them is answered at the earliest three edges after its packet is
  // handled, so these events may land one edge late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unknown_event <= 1'b0;
      truncated_event <= 1'b0;
    end else begin
      unknown_event <= 1'b0;
      truncated_event <= 1'b0;
      if (consume && !fabric_reset) begin
        if (header) begin
          truncated_event <= load_stage != LOAD_NONE;
          unknown_event <= (opcode == 6'h00) | (opcode > OPCODE_COMMIT) | (opcode == OPCODE_HISTORY_READ) & count_bad;
        end else begin
          unknown_event <= ~payload | (load_stage == LOAD_NONE);
        end
      end
    end
  end

  // RESPONSES
  logic [47:0] history_record;
  logic        history_empty;

  assign history_record = history_read_record[active_channel];
  assign history_empty = history_read_empty[active_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data <= 64'd0;
    end else if (fabric_reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      if (state == READ_DATA && reg_read_valid) begin
        response_valid <= 1'b1;
        response_data <= {16'd0, read_address, reg_read_data};
      end else if (state == HISTORY_DATA && returned) begin
        response_valid <= 1'b1;
        response_data <= {1'b0, 3'b001, active_channel, history_read_slot, history_empty, 1'b0, history_record};
      end
    end
  end

endmodule
