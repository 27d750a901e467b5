// Top level of the four-channel timing-based servo demodulator.
module tbs_top #(
  parameter int TAPS = tbs_pkg::TAPS
) (
  // SERVO SIDE
  input  logic        clk_servo,
  input  logic        rst_servo_n,
  input  logic [7:0]  servo_sample0,
  input  logic [7:0]  servo_sample1,
  input  logic [7:0]  servo_sample2,
  input  logic [7:0]  servo_sample3,
  input  logic [3:0]  servo_valid,

  // FABRIC LINK
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic [63:0] fab_in_data,
  input  logic        fab_in_valid,
  output logic        fab_in_ready,
  output logic [63:0] fab_out_data,
  output logic        fab_out_valid,
  input  logic        fab_out_ready,

  // TEST
  input  logic        test_mode,
  input  logic        scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,            // wired at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int CHANNELS = tbs_pkg::CHANNELS;
  localparam int COEFF_BITS = TAPS * tbs_pkg::COEFF_WIDTH;

  assign scan_out = '0;

  // RESETS
  logic servo_rst_n;
  logic fabric_rst_n;

  tbs_reset_sync u_reset_servo (
    .clk       (clk_servo),
    .rst_pin_n (rst_servo_n),
    .test_mode (test_mode),
    .rst_n     (servo_rst_n)
  );

  tbs_reset_sync u_reset_fabric (
    .clk       (clk_fabric),
    .rst_pin_n (rst_fabric_n),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_n)
  );

  // TIME COUNTER
  logic [23:0] time_counter;

  always_ff @(posedge clk_servo or negedge servo_rst_n) begin
    if (!servo_rst_n) begin
      time_counter <= 24'd0;
    end else begin
      time_counter <= time_counter + 24'd1;
    end
  end

  // CROSSING CONTROL
  logic servo_halt;
  logic servo_clear;
  logic fabric_reset_seen;
  logic fabric_halt;
  logic fabric_clear;
  logic fabric_resume;
  logic inbound_write_clear;
  logic inbound_read_clear;

  tbs_crossing_ctrl u_crossing_ctrl (
    .clk_servo         (clk_servo),
    .rst_servo_n       (servo_rst_n),
    .servo_halt        (servo_halt),
    .servo_clear       (servo_clear),
    .fabric_reset_seen (fabric_reset_seen),
    .clk_fabric        (clk_fabric),
    .rst_fabric_n      (fabric_rst_n),
    .fabric_halt       (fabric_halt),
    .fabric_clear      (fabric_clear),
    .fabric_resume     (fabric_resume),
    .inbound_write_clear (inbound_write_clear),
    .inbound_read_clear  (inbound_read_clear)
  );

  // INBOUND
  logic        inbound_push;
  logic        inbound_full;
  logic        inbound_valid;
  logic        inbound_ready;
  logic [63:0] inbound_data;

  assign inbound_push = fab_in_valid & fab_in_ready;

  // Ready is a register and the full flag shows a push only after its edge,
  // so ready drops for one edge after every accepted word.
  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fab_in_ready <= 1'b0;
    end else begin
      fab_in_ready <= fabric_resume & ~inbound_full & ~inbound_push;
    end
  end

  tbs_async_fifo u_inbound (
    .clk_write   (clk_fabric),
    .rst_write_n (fabric_rst_n),
    .write_halt  (fabric_halt),
    .write_clear (inbound_write_clear),
    .write_valid (inbound_push),
    .write_data  (fab_in_data),
    .write_full  (inbound_full),
    .clk_read    (clk_servo),
    .rst_read_n  (servo_rst_n),
    .read_halt   (servo_halt),
    .read_clear  (inbound_read_clear),
    .read_ready  (inbound_ready),
    .read_data   (inbound_data),
    .read_valid  (inbound_valid)
  );

  // CHANNEL STATE
  logic [CHANNELS-1:0]                  commit_pending;
  logic [CHANNELS-1:0]                  late_event;
  logic [CHANNELS-1:0]                  overflow_event;
  logic [CHANNELS-1:0]                  frame_error_event;
  logic [CHANNELS-1:0][23:0]            sample_count;
  logic [CHANNELS-1:0][15:0]            drop_count;
  logic [CHANNELS-1:0][15:0]            frame_count;
  logic [CHANNELS-1:0][15:0]            frame_error_count;
  logic [CHANNELS-1:0][15:0]            peak_count;
  logic [CHANNELS-1:0][8:0]             history_fill;
  logic [CHANNELS-1:0]                  active_enable;
  logic [CHANNELS-1:0][15:0]            active_threshold;
  logic [CHANNELS-1:0][15:0]            active_gap;
  logic [CHANNELS-1:0][31:0]            active_k;
  logic [CHANNELS-1:0][23:0]            commit_index_out;
  logic [CHANNELS-1:0]                  shadow_enable;
  logic [CHANNELS-1:0][15:0]            shadow_threshold;
  logic [CHANNELS-1:0][15:0]            shadow_gap;
  logic [CHANNELS-1:0][31:0]            shadow_k;
  logic [CHANNELS-1:0][COEFF_BITS-1:0]  shadow_coeff;

  // PACKET DECODER
  logic                              response_valid;
  logic [63:0]                       response_data;
  logic                              response_full;
  logic                              reg_write_valid;
  logic [15:0]                       reg_write_address;
  logic [31:0]                       reg_write_data;
  logic                              reg_read_request;
  logic [15:0]                       reg_read_address;
  logic                              reg_read_valid;
  logic [31:0]                       reg_read_data;
  logic                              unknown_event;
  logic                              truncated_event;
  logic                              reject_valid;
  logic [1:0]                        reject_channel;
  logic                              shape_load_low;
  logic                              shape_write_request;
  logic                              shape_read_request;
  logic [7:0]                        shape_select;
  logic [1:0]                        shape_channel;
  logic [47:0]                       shape_payload;
  logic                              broadcast_valid;
  logic [1:0]                        broadcast_channel;
  logic [COEFF_BITS-1:0]             broadcast_coeff;
  logic [CHANNELS-1:0]               commit_request;
  logic [23:0]                       commit_index;
  logic [CHANNELS-1:0]               history_read_request;
  logic [7:0]                        history_read_slot;
  logic [CHANNELS-1:0]               history_read_grant;
  logic [CHANNELS-1:0]               history_read_valid;
  logic [CHANNELS-1:0][47:0]         history_read_record;
  logic [CHANNELS-1:0]               history_read_empty;

  tbs_packet_decoder u_decoder (
    .clk                  (clk_servo),
    .rst_n                (servo_rst_n),
    .fabric_reset         (fabric_reset_seen),
    .inbound_valid        (inbound_valid),
    .inbound_data         (inbound_data),
    .inbound_ready        (inbound_ready),
    .response_halt        (servo_halt),
    .response_full        (response_full),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .reg_write_valid      (reg_write_valid),
    .reg_write_address    (reg_write_address),
    .reg_write_data       (reg_write_data),
    .reg_read_request     (reg_read_request),
    .reg_read_address     (reg_read_address),
    .reg_read_valid       (reg_read_valid),
    .reg_read_data        (reg_read_data),
    .unknown_event        (unknown_event),
    .truncated_event      (truncated_event),
    .reject_valid         (reject_valid),
    .reject_channel       (reject_channel),
    .shape_load_low       (shape_load_low),
    .shape_write_request  (shape_write_request),
    .shape_read_request   (shape_read_request),
    .shape_select         (shape_select),
    .shape_channel        (shape_channel),
    .shape_payload        (shape_payload),
    .broadcast_valid      (broadcast_valid),
    .channel_pending      (commit_pending),
    .commit_request       (commit_request),
    .commit_index         (commit_index),
    .history_read_request (history_read_request),
    .history_read_slot    (history_read_slot),
    .history_read_grant   (history_read_grant),
    .history_read_valid   (history_read_valid),
    .history_read_record  (history_read_record),
    .history_read_empty   (history_read_empty)
  );

  // REGISTERS
  tbs_config_regs #(
    .TAPS (TAPS)
  ) u_registers (
    .clk               (clk_servo),
    .rst_n             (servo_rst_n),
    .write_valid       (reg_write_valid),
    .write_address     (reg_write_address),
    .write_data        (reg_write_data),
    .read_request      (reg_read_request),
    .read_address      (reg_read_address),
    .read_valid        (reg_read_valid),
    .read_data         (reg_read_data),
    .unknown_event     (unknown_event),
    .truncated_event   (truncated_event),
    .reject_valid      (reject_valid),
    .reject_channel    (reject_channel),
    .broadcast_valid   (broadcast_valid),
    .broadcast_channel (broadcast_channel),
    .broadcast_coeff   (broadcast_coeff),
    .channel_pending   (commit_pending),
    .late_event        (late_event),
    .overflow_event    (overflow_event),
    .frame_error_event (frame_error_event),
    .sample_count      (sample_count),
    .drop_count        (drop_count),
    .frame_count       (frame_count),
    .frame_error_count (frame_error_count),
    .peak_count        (peak_count),
    .history_fill      (history_fill),
    .active_enable     (active_enable),
    .active_threshold  (active_threshold),
    .active_gap        (active_gap),
    .active_k          (active_k),
    .commit_index      (commit_index_out),
    .shadow_enable     (shadow_enable),
    .shadow_threshold  (shadow_threshold),
    .shadow_gap        (shadow_gap),
    .shadow_k          (shadow_k),
    .shadow_coeff      (shadow_coeff)
  );

  // SHAPE LIBRARY
  tbs_shape_library #(
    .TAPS (TAPS)
  ) u_shape_lib (
    .clk               (clk_servo),
    .rst_n             (servo_rst_n),
    .load_low          (shape_load_low),
    .write_request     (shape_write_request),
    .read_request      (shape_read_request),
    .shape             (shape_select),
    .channel           (shape_channel),
    .payload           (shape_payload),
    .broadcast_valid   (broadcast_valid),
    .broadcast_channel (broadcast_channel),
    .broadcast_coeff   (broadcast_coeff)
  );

  // CHANNELS
  // Lanes 0 to 3 are the report lanes, lane 4 the response lane.
  logic [CHANNELS:0]       lane_valid;
  logic [CHANNELS:0][63:0] lane_data;
  logic [CHANNELS:0]       lane_pop;

  tbs_channel #(
    .TAPS    (TAPS),
    .CHANNEL (2'd0)
  ) u_channel0 (
    .clk_servo           (clk_servo),
    .rst_servo_n         (servo_rst_n),
    .scan_enable         (scan_enable),
    .sample_in           (servo_sample0),
    .valid_in            (servo_valid[0]),
    .time_counter        (time_counter),
    .shadow_enable       (shadow_enable[0]),
    .shadow_threshold    (shadow_threshold[0]),
    .shadow_gap          (shadow_gap[0]),
    .shadow_k            (shadow_k[0]),
    .shadow_coeff        (shadow_coeff[0]),
    .commit_request      (commit_request[0]),
    .commit_index        (commit_index),
    .commit_pending      (commit_pending[0]),
    .late_event          (late_event[0]),
    .overflow_event      (overflow_event[0]),
    .frame_error_event   (frame_error_event[0]),
    .sample_count        (sample_count[0]),
    .drop_count          (drop_count[0]),
    .frame_count         (frame_count[0]),
    .frame_error_count   (frame_error_count[0]),
    .peak_count          (peak_count[0]),
    .history_fill        (history_fill[0]),
    .active_enable       (active_enable[0]),
    .active_threshold    (active_threshold[0]),
    .active_gap          (active_gap[0]),
    .active_k            (active_k[0]),
    .commit_index_out    (commit_index_out[0]),
    .history_read_request(history_read_request[0]),
    .history_read_slot   (history_read_slot),
    .history_read_grant  (history_read_grant[0]),
    .history_read_valid  (history_read_valid[0]),
    .history_read_record (history_read_record[0]),
    .history_read_empty  (history_read_empty[0]),
    .lane_halt           (servo_halt),
    .lane_clear          (servo_clear),
    .lane_read_clk       (clk_fabric),
    .lane_read_rst_n     (fabric_rst_n),
    .lane_read_halt      (fabric_halt),
    .lane_read_clear     (fabric_clear),
    .lane_read_ready     (lane_pop[0]),
    .lane_read_data      (lane_data[0]),
    .lane_read_valid     (lane_valid[0])
  );

  tbs_channel #(
    .TAPS    (TAPS),
    .CHANNEL (2'd1)
  ) u_channel1 (
    .clk_servo           (clk_servo),
    .rst_servo_n         (servo_rst_n),
    .scan_enable         (scan_enable),
    .sample_in           (servo_sample1),
    .valid_in            (servo_valid[1]),
    .time_counter        (time_counter),
    .shadow_enable       (shadow_enable[1]),
    .shadow_threshold    (shadow_threshold[1]),
    .shadow_gap          (shadow_gap[1]),
    .shadow_k            (shadow_k[1]),
    .shadow_coeff        (shadow_coeff[1]),
    .commit_request      (commit_request[1]),
    .commit_index        (commit_index),
    .commit_pending      (commit_pending[1]),
    .late_event          (late_event[1]),
    .overflow_event      (overflow_event[1]),
    .frame_error_event   (frame_error_event[1]),
    .sample_count        (sample_count[1]),
    .drop_count          (drop_count[1]),
    .frame_count         (frame_count[1]),
    .frame_error_count   (frame_error_count[1]),
    .peak_count          (peak_count[1]),
    .history_fill        (history_fill[1]),
    .active_enable       (active_enable[1]),
    .active_threshold    (active_threshold[1]),
    .active_gap          (active_gap[1]),
    .active_k            (active_k[1]),
    .commit_index_out    (commit_index_out[1]),
    .history_read_request(history_read_request[1]),
    .history_read_slot   (history_read_slot),
    .history_read_grant  (history_read_grant[1]),
    .history_read_valid  (history_read_valid[1]),
    .history_read_record (history_read_record[1]),
    .history_read_empty  (history_read_empty[1]),
    .lane_halt           (servo_halt),
    .lane_clear          (servo_clear),
    .lane_read_clk       (clk_fabric),
    .lane_read_rst_n     (fabric_rst_n),
    .lane_read_halt      (fabric_halt),
    .lane_read_clear     (fabric_clear),
    .lane_read_ready     (lane_pop[1]),
    .lane_read_data      (lane_data[1]),
    .lane_read_valid     (lane_valid[1])
  );

  tbs_channel #(
    .TAPS    (TAPS),
    .CHANNEL (2'd2)
  ) u_channel2 (
    .clk_servo           (clk_servo),
    .rst_servo_n         (servo_rst_n),
    .scan_enable         (scan_enable),
    .sample_in           (servo_sample2),
    .valid_in            (servo_valid[2]),
    .time_counter        (time_counter),
    .shadow_enable       (shadow_enable[2]),
    .shadow_threshold    (shadow_threshold[2]),
    .shadow_gap          (shadow_gap[2]),
    .shadow_k            (shadow_k[2]),
    .shadow_coeff        (shadow_coeff[2]),
    .commit_request      (commit_request[2]),
    .commit_index        (commit_index),
    .commit_pending      (commit_pending[2]),
    .late_event          (late_event[2]),
    .overflow_event      (overflow_event[2]),
    .frame_error_event   (frame_error_event[2]),
    .sample_count        (sample_count[2]),
    .drop_count          (drop_count[2]),
    .frame_count         (frame_count[2]),
    .frame_error_count   (frame_error_count[2]),
    .peak_count          (peak_count[2]),
    .history_fill        (history_fill[2]),
    .active_enable       (active_enable[2]),
    .active_threshold    (active_threshold[2]),
    .active_gap          (active_gap[2]),
    .active_k            (active_k[2]),
    .commit_index_out    (commit_index_out[2]),
    .history_read_request(history_read_request[2]),
    .history_read_slot   (history_read_slot),
    .history_read_grant  (history_read_grant[2]),
    .history_read_valid  (history_read_valid[2]),
    .history_read_record (history_read_record[2]),
    .history_read_empty  (history_read_empty[2]),
    .lane_halt           (servo_halt),
    .lane_clear          (servo_clear),
    .lane_read_clk       (clk_fabric),
    .lane_read_rst_n     (fabric_rst_n),
    .lane_read_halt      (fabric_halt),
    .lane_read_clear     (fabric_clear),
    .lane_read_ready     (lane_pop[2]),
    .lane_read_data      (lane_data[2]),
    .lane_read_valid     (lane_valid[2])
  );

  tbs_channel #(
    .TAPS    (TAPS),
    .CHANNEL (2'd3)
  ) u_channel3 (
    .clk_servo           (clk_servo),
    .rst_servo_n         (servo_rst_n),
    .scan_enable         (scan_enable),
    .sample_in           (servo_sample3),
    .valid_in            (servo_valid[3]),
    .time_counter        (time_counter),
    .shadow_enable       (shadow_enable[3]),
    .shadow_threshold    (shadow_threshold[3]),
    .shadow_gap          (shadow_gap[3]),
    .shadow_k            (shadow_k[3]),
    .shadow_coeff        (shadow_coeff[3]),
    .commit_request      (commit_request[3]),
    .commit_index        (commit_index),
    .commit_pending      (commit_pending[3]),
    .late_event          (late_event[3]),
    .overflow_event      (overflow_event[3]),
    .frame_error_event   (frame_error_event[3]),
    .sample_count        (sample_count[3]),
    .drop_count          (drop_count[3]),
    .frame_count         (frame_count[3]),
    .frame_error_count   (frame_error_count[3]),
    .peak_count          (peak_count[3]),
    .history_fill        (history_fill[3]),
    .active_enable       (active_enable[3]),
    .active_threshold    (active_threshold[3]),
    .active_gap          (active_gap[3]),
    .active_k            (active_k[3]),
    .commit_index_out    (commit_index_out[3]),
    .history_read_request(history_read_request[3]),
    .history_read_slot   (history_read_slot),
    .history_read_grant  (history_read_grant[3]),
    .history_read_valid  (history_read_valid[3]),
    .history_read_record (history_read_record[3]),
    .history_read_empty  (history_read_empty[3]),
    .lane_halt           (servo_halt),
    .lane_clear          (servo_clear),
    .lane_read_clk       (clk_fabric),
    .lane_read_rst_n     (fabric_rst_n),
    .lane_read_halt      (fabric_halt),
    .lane_read_clear     (fabric_clear),
    .lane_read_ready     (lane_pop[3]),
    .lane_read_data      (lane_data[3]),
    .lane_read_valid     (lane_valid[3])
  );

  // RESPONSE LANE
  tbs_async_fifo u_response_lane (
    .clk_write   (clk_servo),
    .rst_write_n (servo_rst_n),
    .write_halt  (servo_halt),
    .write_clear (servo_clear),
    .write_valid (response_valid),
    .write_data  (response_data),
    .write_full  (response_full),
    .clk_read    (clk_fabric),
    .rst_read_n  (fabric_rst_n),
    .read_halt   (fabric_halt),
    .read_clear  (fabric_clear),
    .read_ready  (lane_pop[CHANNELS]),
    .read_data   (lane_data[CHANNELS]),
    .read_valid  (lane_valid[CHANNELS])
  );

  // OUTBOUND ARBITER
  tbs_out_arbiter u_arbiter (
    .clk        (clk_fabric),
    .rst_n      (fabric_rst_n),
    .halt       (fabric_halt),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_pop   (lane_pop),
    .out_valid  (fab_out_valid),
    .out_data   (fab_out_data),
    .out_ready  (fab_out_ready)
  );

endmodule
