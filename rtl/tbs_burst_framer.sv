// Groups the peaks into bursts and frames, and keeps the frame sums and metrics.
module tbs_burst_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,       // s0
  input  logic        peak_found,         // s2
  input  logic [23:0] early_stamp,        // s5
  input  logic [5:0]  early_fraction,     // s5, fraction bits 7 to 2
  input  logic [15:0] gap,                // in force for the s5 peak
  input  logic        peak_valid,         // s6
  input  logic [31:0] peak_time,
  input  logic [10:0] peak_amplitude,
  output logic        record_valid,       // s7
  output logic [47:0] record,
  output logic        frame_done,         // s7
  output logic [31:0] frame_ac,           // AC
  output logic [31:0] frame_difference,   // 2 AB - AC
  output logic [31:0] metric_a,
  output logic [31:0] metric_b,
  output logic        error_valid,
  output logic [1:0]  error_cause,
  output logic [2:0]  error_state
);

  localparam logic [2:0] STATE_A = 3'd0;
  localparam logic [2:0] STATE_B = 3'd1;
  localparam logic [2:0] STATE_C = 3'd2;
  localparam logic [2:0] STATE_D = 3'd3;
  localparam logic [2:0] HUNT = 3'd4;

  // FRAMER STATE
  logic [2:0]  framer_state;
  logic [2:0]  stripe_count;          // peaks in the open burst, saturated at 7, zero when none is open
  logic        previous_four;         // the burst closed before the open one had 4 stripes
  logic [31:0] s7_time;               // T of the last peak
  logic [10:0] s7_amplitude;
  logic [4:0]  s7_stripe_index;
  logic [31:0] s7_first_sum;          // SA, then SC - SA from stripe C0 on
  logic [31:0] s7_second_sum;         // 2 SB - SA, then 2 SB - SA - SC from stripe C0 on
  logic [31:0] s7_metric_a;
  logic [31:0] s7_metric_b;

  // IDLE COUNTER
  // The counter runs two edges behind the input register, in step with the
  // peak test of the same sample, so a confirming sample restarts it exactly
  // in its own place and the timeout pulse leaves at edge 3.
  logic        s1_sample_valid;
  logic        s2_sample_valid;
  logic [15:0] idle_count;
  logic        idle_running;
  logic        idle_timeout;

  assign idle_timeout = idle_running & s2_sample_valid & ~peak_found & (idle_count == 16'hFFFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_sample_valid <= 1'b0;
      s2_sample_valid <= 1'b0;
      idle_count <= '0;
      idle_running <= 1'b0;
    end else begin
      s1_sample_valid <= sample_valid;
      s2_sample_valid <= s1_sample_valid;
      if (peak_found) begin
        idle_count <= '0;
        idle_running <= 1'b1;
      end else if (idle_running && s2_sample_valid) begin
        idle_count <= idle_count + 16'd1;
        if (idle_count == 16'hFFFF) begin
          idle_running <= 1'b0;
        end
      end
    end
  end

  // GAP TEST
  // Stamps and the upper fraction bits are compared one stage early. The
  // elapsed time is the stamp distance, less one when the fraction falls
  // below the last peak's.
  logic [23:0] stamp_distance;
  logic        s6_gap_reached;        // distance >= gap
  logic        s6_gap_passed;         // distance - 1 >= gap
  logic        s6_fraction_below;     // upper fraction bits below the last peak's
  logic        s6_fraction_level;     // upper fraction bits equal

  assign stamp_distance = early_stamp - s7_time[31:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_gap_reached <= 1'b0;
      s6_gap_passed <= 1'b0;
      s6_fraction_below <= 1'b0;
      s6_fraction_level <= 1'b0;
    end else begin
      s6_fraction_below <= early_fraction < s7_time[7:2];
      s6_fraction_level <= early_fraction == s7_time[7:2];
      s6_gap_reached <= stamp_distance >= {8'd0, gap};
      s6_gap_passed <= (stamp_distance > {8'd0, gap}) | (stamp_distance == 24'd0);
    end
  end

  // BURST CLOSE
  logic       borrow;
  logic       new_burst;
  logic [2:0] close_state;
  logic       close_error;

  assign borrow = s6_fraction_below | s6_fraction_level & (peak_time[1:0] < s7_time[1:0]);
  assign new_burst = (stripe_count == 3'd0) | (borrow ? s6_gap_passed : s6_gap_reached);

  always_comb begin
    close_state = HUNT;
    close_error = 1'b0;
    case (framer_state)
      STATE_A: begin
        if (stripe_count == 3'd5) begin
          close_state = STATE_B;
        end else begin
          close_error = 1'b1;
        end
      end
      STATE_B: begin
        if (stripe_count == 3'd5) begin
          close_state = STATE_C;
        end else begin
          close_error = 1'b1;
        end
      end
      STATE_C: begin
        if (stripe_count == 3'd4) begin
          close_state = STATE_D;
        end else begin
          close_error = 1'b1;
        end
      end
      STATE_D: begin
        if (stripe_count == 3'd4) begin
          close_state = STATE_A;
        end else begin
          close_error = 1'b1;
        end
      end
      default: begin
        if (stripe_count == 3'd4 && previous_four) begin
          close_state = STATE_A;
        end
      end
    endcase
  end

  // STRIPE
  logic [2:0] burst_state;
  logic [2:0] stripe;
  logic       in_a;
  logic       in_b;
  logic       in_c;
  logic       summed;                 // stripes 0 to 3
  logic       shifted;                // stripes 0 to 4

  assign burst_state = new_burst ? close_state : framer_state;
  assign stripe = new_burst ? 3'd0 : (stripe_count == 3'd7 ? 3'd6 : stripe_count);
  assign in_a = burst_state == STATE_A;
  assign in_b = burst_state == STATE_B;
  assign in_c = burst_state == STATE_C;
  assign summed = stripe <= 3'd3;
  assign shifted = stripe <= 3'd4;

  // SUMS
  // Both outcomes of the burst test are summed side by side from registered
  // selects, and new_burst, which settles late, only picks one at the end.
  logic [31:0] doubled_time;
  logic [31:0] first_continued;
  logic [31:0] first_started;
  logic [31:0] second_continued;
  logic [31:0] second_started;
  logic [31:0] first_next;
  logic [31:0] second_next;

  assign doubled_time = {peak_time[30:0], 1'b0};

  // A0 takes T, C0 takes T - SA, and the other summed stripes add T.
  assign first_continued = s7_first_sum + peak_time;
  assign first_started = close_state == STATE_C ? peak_time - s7_first_sum : peak_time;

  // B0 takes 2T - SA, B1 to B3 add 2T, and the C stripes subtract T.
  assign second_continued = framer_state == STATE_C ? s7_second_sum - peak_time
                                                    : s7_second_sum + doubled_time;
  assign second_started = close_state == STATE_B ? doubled_time - s7_first_sum
                                                 : s7_second_sum - peak_time;
  assign first_next = new_burst ? first_started : first_continued;
  assign second_next = new_burst ? second_started : second_continued;

  // METRICS
  // Weights -1, 2, -2, 2, -1 over stripes 0 to 4. A continued burst has
  // stripe_count as its new stripe number.
  logic        metric_negative;
  logic [31:0] metric_time;
  logic [31:0] metric_continued;
  logic [31:0] metric_next;

  assign metric_negative = stripe_count == 3'd2 || stripe_count == 3'd4;
  assign metric_time = stripe_count == 3'd4 ? peak_time : doubled_time;
  assign metric_continued = (framer_state == STATE_A ? s7_metric_a : s7_metric_b)
                          + (metric_negative ? ~metric_time : metric_time)
                          + 32'(metric_negative);
  assign metric_next = new_burst ? 32'd0 - peak_time : metric_continued;

  // FRAME STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framer_state <= HUNT;
      stripe_count <= '0;
      previous_four <= 1'b0;
      s7_time <= '0;
      s7_amplitude <= '0;
      s7_stripe_index <= '0;
      s7_first_sum <= '0;
      s7_second_sum <= '0;
      s7_metric_a <= '0;
      s7_metric_b <= '0;
    end else if (peak_valid) begin
      framer_state <= burst_state;
      stripe_count <= new_burst ? 3'd1 : (stripe_count == 3'd7 ? 3'd7 : stripe_count + 3'd1);
      if (new_burst) begin
        previous_four <= stripe_count == 3'd4;
      end
      s7_time <= peak_time;
      s7_amplitude <= peak_amplitude;
      s7_stripe_index <= burst_state == HUNT ? 5'd31 : {burst_state[1:0], stripe};
      if ((in_a || in_c) && summed) begin
        s7_first_sum <= first_next;
      end
      if ((in_b || in_c) && summed) begin
        s7_second_sum <= second_next;
      end
      if (in_a && shifted) begin
        s7_metric_a <= metric_next;
      end
      if (in_b && shifted) begin
        s7_metric_b <= metric_next;
      end
    end else if (idle_timeout) begin
      framer_state <= HUNT;
      stripe_count <= '0;
      previous_four <= 1'b0;
    end
  end

  // PULSES
  logic       s7_record_valid;
  logic       s7_frame_done;
  logic       s7_error;
  logic [1:0] s7_error_cause;
  logic [2:0] s7_error_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_record_valid <= 1'b0;
      s7_frame_done <= 1'b0;
      s7_error <= 1'b0;
      s7_error_cause <= '0;
      s7_error_state <= '0;
    end else begin
      s7_record_valid <= peak_valid;
      s7_frame_done <= peak_valid & in_c & (stripe == 3'd3);
      s7_error <= peak_valid ? new_burst & close_error : idle_timeout & (framer_state != HUNT);
      if (peak_valid || idle_timeout) begin
        s7_error_cause <= peak_valid ? 2'b01 : 2'b10;
        s7_error_state <= framer_state;
      end
    end
  end

  assign record_valid = s7_record_valid;
  assign record = {s7_time, s7_amplitude, s7_stripe_index};
  assign frame_done = s7_frame_done;
  assign frame_ac = s7_first_sum;
  assign frame_difference = s7_second_sum;
  assign metric_a = s7_metric_a;
  assign metric_b = s7_metric_b;
  assign error_valid = s7_error;
  assign error_cause = s7_error_cause;
  assign error_state = s7_error_state;

endmodule
