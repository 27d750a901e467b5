// Builds the channel's report words and writes one per edge into its lane.
module tbs_report_writer #(
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] time_counter,
  input  logic        position_valid,
  input  logic        speed_valid,
  input  logic        result_speed,
  input  logic        result_less,
  input  logic [16:0] result_high,        // saturated, word
  input  logic [16:0] result_low,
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
  // Position and speed words never wait, because the divider gives them at
  // different edges and they come first. LPOS and frame error words wait
  // for them.
  logic        lpos_held;
  logic        error_held;
  logic [4:0]  error_hold;            // state, cause

  // CANDIDATES
  logic        result_valid;
  logic        lpos_ready;
  logic        error_ready;
  logic [4:0]  error_value;

  assign result_valid = position_valid | speed_valid;
  assign lpos_ready = lpos_held | lpos_valid;
  assign error_ready = error_held | error_valid;
  assign error_value = error_held ? error_hold : {error_state, error_cause};

  // WORD BODIES (bits 60:24)
  logic [36:0] lpos_body;
  logic [36:0] error_body;
  logic [36:0] waiting_body;
  logic [36:0] body_high;
  logic [36:0] body_low;
  logic [36:0] body;

  assign lpos_body = {1'b1, lpos_word};
  assign error_body = {4'b0010, 28'd0, error_value};

  // LANE WRITE
  // The divider's correction is the sign of its last residual, which comes
  // last, so it picks between two finished words in the final multiplexer.
  assign waiting_body = lpos_ready ? lpos_body : error_body;
  assign body_high = result_valid ? {3'b000, result_speed, 16'd0, result_high} : waiting_body;
  assign body_low = result_valid ? {3'b000, result_speed, 16'd0, result_low} : waiting_body;
  assign body = (result_valid & result_less) ? body_low : body_high;

  assign lane_write_valid = result_valid | lpos_ready | error_ready;
  assign lane_write_data = {1'b1, CHANNEL, body, time_counter + 24'd1};

  // DROPS
  logic lane_drop;
  logic hold_drop;

  assign lane_drop = lane_write_valid & (lane_full | lane_halt);
  assign hold_drop = lpos_valid & lpos_held | error_valid & error_held;

  // WAITING WORDS
  // Only the flag of a waiting LPOS word is held. The detector keeps
  // lpos_word unchanged until its next frame, at least 36 edges later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lpos_held <= 1'b0;
      error_held <= 1'b0;
      error_hold <= 5'd0;
      drop_event <= 1'b0;
    end else begin
      lpos_held <= lpos_ready & result_valid;
      error_held <= error_ready & (result_valid | lpos_ready);
      drop_event <= lane_drop | hold_drop;

      if (error_valid && !error_held) begin
        error_hold <= {error_state, error_cause};
      end
    end
  end

endmodule
