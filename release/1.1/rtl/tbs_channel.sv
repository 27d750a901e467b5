// One servo channel, from the input register to its report lane.
module tbs_channel #(
  parameter int         TAPS = tbs_pkg::TAPS,
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic              clk_servo,
  input  logic              rst_servo_n,
  input  logic              scan_enable,

  // SAMPLES
  input  logic [7:0]        sample_in,
  input  logic              valid_in,
  input  logic [23:0]       time_counter,

  // SETTINGS
  input  logic              shadow_enable,
  input  logic [15:0]       shadow_threshold,
  input  logic [15:0]       shadow_gap,
  input  logic [31:0]       shadow_k,
  input  logic [TAPS*6-1:0] shadow_coeff,
  input  logic              commit_request,
  input  logic [23:0]       commit_index,
  output logic              commit_pending,
  output logic              active_enable,
  output logic [15:0]       active_threshold,
  output logic [15:0]       active_gap,
  output logic [31:0]       active_k,
  output logic [23:0]       commit_index_out,

  // EVENTS AND COUNTERS
  output logic              late_event,
  output logic              overflow_event,
  output logic              frame_error_event,
  output logic [23:0]       sample_count,
  output logic [15:0]       drop_count,
  output logic [15:0]       frame_count,
  output logic [15:0]       frame_error_count,
  output logic [15:0]       peak_count,
  output logic [8:0]        history_fill,

  // HISTORY READ
  input  logic              history_read_request,
  input  logic [7:0]        history_read_slot,
  output logic              history_read_grant,
  output logic              history_read_valid,
  output logic [47:0]       history_read_record,
  output logic              history_read_empty,

  // REPORT LANE
  input  logic              lane_halt,
  input  logic              lane_clear,
  input  logic              lane_read_clk,
  input  logic              lane_read_rst_n,
  input  logic              lane_read_halt,
  input  logic              lane_read_clear,
  input  logic              lane_read_ready,
  output logic [63:0]       lane_read_data,
  output logic              lane_read_valid
);

  // INPUT REGISTER
  logic signed [7:0] s0_sample;
  logic              s0_valid;

  always_ff @(posedge clk_servo or negedge rst_servo_n) begin
    if (!rst_servo_n) begin
      s0_sample <= '0;
      s0_valid <= 1'b0;
    end else begin
      s0_sample <= sample_in;
      s0_valid <= valid_in;
    end
  end

  // SAMPLE COUNTER
  // The count is the index of the s0 sample, or of the next valid sample
  // while s0 is empty, so it advances on the registered valid bit alone. The
  // upper half steps on a flag kept one sample ahead, so no carry runs
  // through all 24 bits.
  logic [23:0] sample_next;
  logic        low_full;                // sample_count[11:0] is all ones

  assign sample_next = {sample_count[23:12] + 12'(low_full), sample_count[11:0] + 12'd1};

  always_ff @(posedge clk_servo or negedge rst_servo_n) begin
    if (!rst_servo_n) begin
      sample_count <= '0;
      low_full <= 1'b0;
    end else if (s0_valid) begin
      sample_count <= sample_next;
      low_full <= (sample_count[11:0] == 12'hFFE);
    end
  end

  // COMMIT
  logic load;
  logic land;

  tbs_commit_timer u_commit (
    .clk            (clk_servo),
    .rst_n          (rst_servo_n),
    .sample_valid   (s0_valid),
    .sample_index   (sample_count),
    .commit_request (commit_request),
    .commit_index   (commit_index),
    .load           (load),
    .land           (land),
    .late_event     (late_event),
    .pending        (commit_pending)
  );

  always_ff @(posedge clk_servo or negedge rst_servo_n) begin
    if (!rst_servo_n) begin
      commit_index_out <= '0;
    end else if (commit_request && !commit_pending) begin
      commit_index_out <= commit_index;
    end
  end

  // ACTIVE SETTINGS
  // The coefficients load on the edge before the landing sample can reach
  // s0, and the landing sample is taken by the shadow enable. Every other copy
  // switches once that sample is in s0: enable and threshold at the next edge,
  // the gap and K four edges later (gap test and speed operands), well inside
  // the pending window.
  logic [3:0] land_delay;
  logic       taken;

  assign taken = land ? shadow_enable : (s0_valid & active_enable);

  always_ff @(posedge clk_servo or negedge rst_servo_n) begin
    if (!rst_servo_n) begin
      land_delay <= '0;
      active_enable <= 1'b0;
      active_threshold <= '0;
      active_gap <= '0;
      active_k <= '0;
    end else begin
      land_delay <= {land_delay[2:0], land};
      if (land) begin
        active_enable <= shadow_enable;
        active_threshold <= shadow_threshold;
      end
      if (land_delay[3]) begin
        active_gap <= shadow_gap;
        active_k <= shadow_k;
      end
    end
  end

  // MATCHED FILTER
  logic               s1_y_valid;
  logic signed [17:0] s1_y_newest;
  logic signed [17:0] s1_y_last;
  logic signed [17:0] s1_y_before;
  logic [23:0]        s1_index_last;

  tbs_matched_filter #(.TAPS(TAPS)) u_filter (
    .clk             (clk_servo),
    .rst_n           (rst_servo_n),
    .scan_enable     (scan_enable),
    .sample          (s0_sample),
    .taken           (taken),
    .sample_index    (sample_next),
    .coeff_load      (load),
    .coeff_next      (shadow_coeff),
    .y_valid         (s1_y_valid),
    .y_newest        (s1_y_newest),
    .y_last          (s1_y_last),
    .y_before        (s1_y_before),
    .index_last      (s1_index_last)
  );

  // PEAK DETECTOR
  logic        s2_peak_found;
  logic        s3_early_peak;
  logic [23:0] s3_early_stamp;
  logic        s5_late_peak;
  logic [7:0]  time_low_next;
  logic        s6_peak_valid;
  logic [31:0] s6_peak_time;
  logic [10:0] s6_peak_amplitude;

  tbs_peak_detector u_peak (
    .clk             (clk_servo),
    .rst_n           (rst_servo_n),
    .y_valid         (s1_y_valid),
    .y_newest        (s1_y_newest),
    .y_last          (s1_y_last),
    .y_before        (s1_y_before),
    .index_last      (s1_index_last),
    .threshold       (active_threshold),
    .s2_peak_found   (s2_peak_found),
    .s3_early_peak   (s3_early_peak),
    .s3_early_stamp  (s3_early_stamp),
    .s5_late_peak    (s5_late_peak),
    .time_low_next   (time_low_next),
    .s6_peak_valid   (s6_peak_valid),
    .s6_peak_time    (s6_peak_time),
    .s6_peak_amplitude (s6_peak_amplitude)
  );

  // BURST FRAMER
  logic        s7_record_valid;
  logic [47:0] s7_record;
  logic        s7_frame_done;
  logic        frame_closing;
  logic [12:0] s7_ac_low;
  logic [8:0]  s8_ac_middle;
  logic [7:0]  s8_ac_top;
  logic [4:0]  s8_ac_shift;
  logic [12:0] s7_difference_low;
  logic [8:0]  s8_difference_middle;
  logic [8:0]  s8_difference_top;
  logic [12:0] s7_metric_a_low;
  logic [8:0]  s8_metric_a_middle;
  logic [8:0]  s8_metric_a_top;
  logic [12:0] s7_metric_b_low;
  logic [8:0]  s8_metric_b_middle;
  logic [8:0]  s8_metric_b_top;
  logic        s7_error_valid;
  logic [1:0]  s7_error_cause;
  logic [2:0]  s7_error_state;

  tbs_burst_framer u_framer (
    .clk               (clk_servo),
    .rst_n             (rst_servo_n),
    .sample_valid      (s0_valid),
    .peak_found        (s2_peak_found),
    .early_peak        (s3_early_peak),
    .early_stamp       (s3_early_stamp),
    .gap               (active_gap),
    .time_low_next     (time_low_next),
    .peak_valid        (s6_peak_valid),
    .peak_time         (s6_peak_time),
    .peak_amplitude    (s6_peak_amplitude),
    .s7_record_valid   (s7_record_valid),
    .s7_record         (s7_record),
    .s7_frame_done     (s7_frame_done),
    .frame_closing     (frame_closing),
    .s7_ac_low         (s7_ac_low),
    .s8_ac_middle      (s8_ac_middle),
    .s8_ac_top         (s8_ac_top),
    .s8_ac_shift       (s8_ac_shift),
    .s7_difference_low (s7_difference_low),
    .s8_difference_middle (s8_difference_middle),
    .s8_difference_top (s8_difference_top),
    .s7_metric_a_low   (s7_metric_a_low),
    .s8_metric_a_middle (s8_metric_a_middle),
    .s8_metric_a_top   (s8_metric_a_top),
    .s7_metric_b_low   (s7_metric_b_low),
    .s8_metric_b_middle (s8_metric_b_middle),
    .s8_metric_b_top   (s8_metric_b_top),
    .s7_error_valid    (s7_error_valid),
    .s7_error_cause    (s7_error_cause),
    .s7_error_state    (s7_error_state)
  );

  // RATIO DIVIDER
  // K is taken while the C3 peak is at s5, when the framer already knows
  // whether that peak can complete the frame.
  logic        position_valid;
  logic        speed_valid;
  logic        result_speed;
  logic        result_less;
  logic [16:0] result_high;
  logic [16:0] result_low;

  tbs_ratio_divider u_ratio (
    .clk              (clk_servo),
    .rst_n            (rst_servo_n),
    .frame_done       (s7_frame_done),
    .frame_ac         ({s8_ac_top, s8_ac_middle, s7_ac_low}),
    .frame_difference ({s8_difference_top, s8_difference_middle, s7_difference_low}),
    .ac_shift         (s8_ac_shift),
    .speed_constant   (active_k),
    .speed_capture    (s5_late_peak & frame_closing),
    .position_valid   (position_valid),
    .speed_valid      (speed_valid),
    .result_speed     (result_speed),
    .result_less      (result_less),
    .result_high      (result_high),
    .result_low       (result_low)
  );

  // LPOS DETECTOR
  logic        lpos_valid;
  logic [35:0] lpos_word;

  tbs_lpos_viterbi u_lpos (
    .clk         (clk_servo),
    .rst_n       (rst_servo_n),
    .frame_done  (s7_frame_done),
    .frame_error (s7_error_valid),
    .metric_a    ({s8_metric_a_top, s8_metric_a_middle, s7_metric_a_low}),
    .metric_b    ({s8_metric_b_top, s8_metric_b_middle, s7_metric_b_low}),
    .lpos_valid  (lpos_valid),
    .lpos_word   (lpos_word)
  );

  // HISTORY
  tbs_history_writer u_history (
    .clk          (clk_servo),
    .rst_n        (rst_servo_n),
    .scan_enable  (scan_enable),
    .record_valid (s7_record_valid),
    .record       (s7_record),
    .read_request (history_read_request),
    .read_slot    (history_read_slot),
    .read_grant   (history_read_grant),
    .read_valid   (history_read_valid),
    .read_record  (history_read_record),
    .read_empty   (history_read_empty),
    .fill_count   (history_fill)
  );

  // REPORTS
  logic        lane_full;
  logic        lane_write_valid;
  logic [63:0] lane_write_data;
  logic        drop_event;

  tbs_report_writer #(.CHANNEL(CHANNEL)) u_report (
    .clk                (clk_servo),
    .rst_n              (rst_servo_n),
    .time_counter       (time_counter),
    .position_valid     (position_valid),
    .speed_valid        (speed_valid),
    .result_speed       (result_speed),
    .result_less        (result_less),
    .result_high        (result_high),
    .result_low         (result_low),
    .lpos_valid         (lpos_valid),
    .lpos_word          (lpos_word),
    .error_valid        (s7_error_valid),
    .error_cause        (s7_error_cause),
    .error_state        (s7_error_state),
    .lane_halt          (lane_halt),
    .lane_full          (lane_full),
    .lane_write_valid   (lane_write_valid),
    .lane_write_data    (lane_write_data),
    .drop_event         (drop_event)
  );

  tbs_async_fifo #(.WIDTH(64), .DEPTH(4)) u_lane (
    .clk_write   (clk_servo),
    .rst_write_n (rst_servo_n),
    .write_halt  (lane_halt),
    .write_clear (lane_clear),
    .write_valid (lane_write_valid),
    .write_data  (lane_write_data),
    .write_full  (lane_full),
    .clk_read    (lane_read_clk),
    .rst_read_n  (lane_read_rst_n),
    .read_halt   (lane_read_halt),
    .read_clear  (lane_read_clear),
    .read_ready  (lane_read_ready),
    .read_data   (lane_read_data),
    .read_valid  (lane_read_valid)
  );

  // COUNTERS
  always_ff @(posedge clk_servo or negedge rst_servo_n) begin
    if (!rst_servo_n) begin
      drop_count <= '0;
      frame_count <= '0;
      frame_error_count <= '0;
      peak_count <= '0;
    end else begin
      if (drop_event && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      if (s7_frame_done && frame_count != 16'hFFFF) begin
        frame_count <= frame_count + 16'd1;
      end
      if (s7_error_valid && frame_error_count != 16'hFFFF) begin
        frame_error_count <= frame_error_count + 16'd1;
      end
      if (s7_record_valid) begin
        peak_count <= peak_count + 16'd1;
      end
    end
  end

  assign overflow_event = drop_event;
  assign frame_error_event = s7_error_valid;

endmodule
