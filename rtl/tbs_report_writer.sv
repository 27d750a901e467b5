// Builds the channel's report words and writes one per edge into its lane.
module tbs_report_writer #(
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] time_counter,
  input  logic        position_valid,
  input  logic [15:0] position,
  input  logic        position_saturated,
  input  logic        speed_valid,
  input  logic [15:0] speed,
  input  logic        speed_saturated,
  input  logic        lpos_valid,
  input  logic [35:0] lpos_word,
  input  logic        error_valid,
  input  logic [1:0]  error_cause,
  input  logic [2:0]  error_state,
  input  logic        lane_halt,
  input  logic        lane_full,
  output logic        lane_write_valid,
  output logic [63:0] lane_write_data,
  output logic        drop_event
);

  // HOLDING REGISTERS
  logic        speed_held;
  logic [16:0] speed_hold;            // saturated, S
  logic        lpos_held;
  logic        error_held;
  logic [4:0]  error_hold;            // state, cause

  // CANDIDATES
  logic        speed_ready;
  logic [16:0] speed_value;
  logic        lpos_ready;
  logic        error_ready;
  logic [4:0]  error_value;

  assign speed_ready = speed_held | speed_valid;
  assign speed_value = speed_held ? speed_hold : {speed_saturated, speed};
  assign lpos_ready = lpos_held | lpos_valid;
  assign error_ready = error_held | error_valid;
  assign error_value = error_held ? error_hold : {error_state, error_cause};

  // WORD BODIES (bits 60:24)
  logic [36:0] position_body;
  logic [36:0] speed_body;
  logic [36:0] lpos_body;
  logic [36:0] error_body;
  logic [36:0] waiting_body;
  logic [36:0] body;

  assign position_body = {4'b0000, 16'd0, position_saturated, position};
  assign speed_body = {4'b0001, 16'd0, speed_value};
  assign lpos_body = {1'b1, lpos_word};
  assign error_body = {4'b0010, 28'd0, error_value};

  // LANE WRITE
  // Position words never wait, so they take the last mux in front of the lane.
  assign waiting_body = speed_ready ? speed_body : (lpos_ready ? lpos_body : error_body);
  assign body = position_valid ? position_body : waiting_body;

  assign lane_write_valid = position_valid | speed_ready | lpos_ready | error_ready;
  assign lane_write_data = {1'b1, CHANNEL, body, time_counter + 24'd1};

  // DROPS
  logic lane_drop;
  logic hold_drop;

  assign lane_drop = lane_write_valid & (lane_full | lane_halt);
  assign hold_drop = speed_valid & speed_held | lpos_valid & lpos_held | error_valid & error_held;

  // WAITING WORDS
  // Only the flag of a waiting LPOS word is held. The detector keeps
  // lpos_word unchanged until its next frame, at least 36 edges later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      speed_held <= 1'b0;
      speed_hold <= 17'd0;
      lpos_held <= 1'b0;
      error_held <= 1'b0;
      error_hold <= 5'd0;
      drop_event <= 1'b0;
    end else begin
      speed_held <= speed_ready & position_valid;
      lpos_held <= lpos_ready & (position_valid | speed_ready);
      error_held <= error_ready & (position_valid | speed_ready | lpos_ready);
      drop_event <= lane_drop | hold_drop;

      if (speed_valid && !speed_held) begin
        speed_hold <= {speed_saturated, speed};
      end

      if (error_valid && !error_held) begin
        error_hold <= {error_state, error_cause};
      end
    end
  end

endmodule
