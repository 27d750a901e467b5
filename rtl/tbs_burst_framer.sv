// Groups the peaks into bursts and frames, and keeps the frame sums and metrics.
module tbs_burst_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,          // s0
  input  logic        peak_found,            // s2
  input  logic        early_peak,            // s3
  input  logic [23:0] early_stamp,           // s3
  input  logic [15:0] gap,                   // in force for the s5 peak
  input  logic [7:0]  time_low_next,         // s5, bits 7:0 of the peak's T ahead of their register
  input  logic        peak_valid,            // s6
  input  logic [31:0] peak_time,
  input  logic [10:0] peak_amplitude,
  output logic        s7_record_valid,
  output logic [47:0] s7_record,
  output logic        s7_frame_done,
  output logic        frame_closing,         // a peak that continues the open burst completes a frame
  output logic [12:0] s7_ac_low,             // AC, bits 12:0
  output logic [8:0]  s8_ac_middle,          // bits 21:13
  output logic [7:0]  s8_ac_top,             // bits 29:22
  output logic [4:0]  s8_ac_shift,           // leading zeros of AC, at most 7 within its leading byte
  output logic [12:0] s7_difference_low,     // D = 2 AB - AC, signed
  output logic [8:0]  s8_difference_middle,
  output logic [8:0]  s8_difference_top,
  output logic [12:0] s7_metric_a_low,       // signed
  output logic [8:0]  s8_metric_a_middle,
  output logic [8:0]  s8_metric_a_top,
  output logic [12:0] s7_metric_b_low,
  output logic [8:0]  s8_metric_b_middle,
  output logic [8:0]  s8_metric_b_top,
  output logic        s7_error_valid,
  output logic [1:0]  s7_error_cause,
  output logic [2:0]  s7_error_state
);

  localparam logic [2:0] STATE_A = 3'd0;
  localparam logic [2:0] STATE_B = 3'd1;
  localparam logic [2:0] STATE_C = 3'd2;
  localparam logic [2:0] STATE_D = 3'd3;
  localparam logic [2:0] HUNT = 3'd4;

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
  // The stamp distance to the last peak is taken from the early stamp in two
  // halves. At s6 it is compared with the gap and the peak's fraction with
  // the last peak's, and the burst test at s7 takes the elapsed time as the
  // stamp distance, less one when the fraction falls below the last peak's.
  // The last stamp is kept in halves, each replaced just after its own half
  // of the distance has read it. Peaks are at least two edges apart, so the
  // next peak reads the new value.
  logic [11:0] last_stamp_low;
  logic [11:0] last_stamp_high;
  logic [12:0] distance_low;
  logic        s4_peak;
  logic [12:0] s4_distance_low;      // with the borrow in bit 12
  logic [11:0] s4_stamp_high;
  logic [23:0] s5_distance;

  assign distance_low = {1'b0, early_stamp[11:0]} - {1'b0, last_stamp_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_stamp_low <= '0;
      last_stamp_high <= '0;
      s4_peak <= 1'b0;
      s4_distance_low <= '0;
      s4_stamp_high <= '0;
      s5_distance <= '0;
    end else begin
      if (early_peak) begin
        last_stamp_low <= early_stamp[11:0];
      end
      if (s4_peak) begin
        last_stamp_high <= s4_stamp_high;
      end
      s4_peak <= early_peak;
      s4_distance_low <= distance_low;
      s4_stamp_high <= early_stamp[23:12];
      s5_distance <= {s4_stamp_high - last_stamp_high - {11'd0, s4_distance_low[12]}, s4_distance_low[11:0]};
    end
  end

  // FRAMER STATE
  logic [2:0]  framer_state;
  logic [2:0]  stripe_count;          // peaks in the open burst, saturated at 7, zero when none is open
  logic        previous_four;         // the burst closed before the open one had 4 stripes
  logic [31:0] s7_time;               // T of the last peak
  logic [10:0] s7_amplitude;
  logic [4:0]  s7_stripe_index;

  // BURST CLOSE
  logic [2:0] close_state;
  logic       close_error;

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

  // SUM OPERATIONS
  // Each peak adds one operand to each sum it feeds, x + y + carry in:
  //   first   A0 takes T, C0 takes T - SA, the other summed stripes add T
  //   second  B0 takes 2T - SA, B1 to B3 add 2T, the C stripes subtract T
  //   metric  weights -1, 2, -2, 2, -1 over stripes 0 to 4 of A and B
  typedef struct packed {
    logic first_update;
    logic first_clear;          // x = 0
    logic first_invert;         // x = ~first, carry in 1
    logic second_update;
    logic second_from_first;    // x = ~first instead of second
    logic second_double;        // y = 2T instead of ~T, carry in 0
    logic metric_update_a;
    logic metric_update_b;
    logic metric_clear;         // x = 0
    logic metric_from_b;        // x = metric_b instead of metric_a
    logic metric_double;        // y = 2T instead of T
    logic metric_negate;        // y inverted, carry in 1
  } operation_t;

  localparam operation_t CONTINUED_AT_RESET = 12'b0000_0100_0110;
  localparam operation_t STARTED_AT_RESET = 12'b0100_0000_1001;

  operation_t continued;
  operation_t started;
  logic [2:0] continued_stripe;

  assign continued_stripe = stripe_count == 3'd7 ? 3'd6 : stripe_count;

  always_comb begin
    continued.first_update = (framer_state == STATE_A || framer_state == STATE_C) && continued_stripe <= 3'd3;
    continued.first_clear = 1'b0;
    continued.first_invert = 1'b0;
    continued.second_update = (framer_state == STATE_B || framer_state == STATE_C) && continued_stripe <= 3'd3;
    continued.second_from_first = 1'b0;
    continued.second_double = framer_state != STATE_C;
    continued.metric_update_a = framer_state == STATE_A && continued_stripe <= 3'd4;
    continued.metric_update_b = framer_state == STATE_B && continued_stripe <= 3'd4;
    continued.metric_clear = 1'b0;
    continued.metric_from_b = framer_state != STATE_A;
    continued.metric_double = stripe_count != 3'd4;
    continued.metric_negate = stripe_count == 3'd2 || stripe_count == 3'd4;

    started.first_update = close_state == STATE_A || close_state == STATE_C;
    started.first_clear = close_state != STATE_C;
    started.first_invert = close_state == STATE_C;
    started.second_update = close_state == STATE_B || close_state == STATE_C;
    started.second_from_first = close_state == STATE_B;
    started.second_double = close_state == STATE_B;
    started.metric_update_a = close_state == STATE_A;
    started.metric_update_b = close_state == STATE_B;
    started.metric_clear = 1'b1;
    started.metric_from_b = 1'b0;
    started.metric_double = 1'b0;
    started.metric_negate = 1'b1;
  end

  // S6
  // The gap and the fraction are compared, and the state is decoded for both
  // outcomes of the burst test. Peaks are at least two edges apart and no
  // idle timeout falls while one is on its way, so the state does not change
  // between this edge and the peak's own. The decodes reset to their value
  // in the reset state, so that their constant fields need no flop, which
  // synthesis would otherwise share between the channels.
  operation_t s6_continued;
  operation_t s6_started;
  logic [2:0] s6_close_state;
  logic       s6_close_error;
  logic [2:0] s6_continued_stripe;
  logic       s6_frame_closing;       // state C with three stripes
  logic       s6_gap_reached;         // distance >= gap
  logic       s6_gap_passed;          // distance - 1 >= gap
  logic       s6_fraction_below;      // bits 7:0 of T below the last peak's

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_continued <= CONTINUED_AT_RESET;
      s6_started <= STARTED_AT_RESET;
      s6_close_state <= HUNT;
      s6_close_error <= 1'b0;
      s6_continued_stripe <= '0;
      s6_frame_closing <= 1'b0;
      s6_gap_reached <= 1'b0;
      s6_gap_passed <= 1'b0;
      s6_fraction_below <= 1'b0;
    end else begin
      s6_continued <= continued;
      s6_started <= started;
      s6_close_state <= close_state;
      s6_close_error <= close_error;
      s6_continued_stripe <= continued_stripe;
      s6_frame_closing <= framer_state == STATE_C && stripe_count == 3'd3;
      s6_gap_reached <= s5_distance >= {8'd0, gap};
      s6_gap_passed <= (s5_distance > {8'd0, gap}) | (s5_distance == 24'd0);
      s6_fraction_below <= time_low_next < s7_time[7:0];
    end
  end

  // BURST TEST
  logic       new_burst;
  logic [2:0] burst_state;
  logic [2:0] stripe;
  operation_t operation;

  assign new_burst = (stripe_count == 3'd0) | (s6_fraction_below ? s6_gap_passed : s6_gap_reached);
  assign burst_state = new_burst ? s6_close_state : framer_state;
  assign stripe = new_burst ? 3'd0 : s6_continued_stripe;
  assign operation = new_burst ? s6_started : s6_continued;

  // SUMS
  // The sums are 31 bits, which holds D and the metrics as signed values
  // and AC, because every one of them stays below 2^30 in magnitude. Bits
  // 12:0 advance at s7 with the burst test, and bits 30:13 at s8, where bits
  // 30:22 are formed for both carries out of bits 21:13. The operands of s8
  // are selected at s7, when the sum registers that they read are already
  // final. Each sum register is read by the next peak only after this peak
  // has written it.
  //   first   SA, then SC - SA from stripe C0 on
  //   second  2 SB - SA, then 2 SB - SA - SC from stripe C0 on
  logic [30:0] doubled_time;          // 2T, bits 30:0

  // Operands of a part of up to 13 bits, {x, y}
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [25:0] first_operands(operation_t op, logic [12:0] first_value,
                                                 logic [12:0] time_value);
    logic [12:0] x;
    x = op.first_clear ? 13'd0 : (op.first_invert ? ~first_value : first_value);
    return {x, time_value};
  endfunction

  function automatic logic [25:0] second_operands(operation_t op, logic [12:0] first_value,
                                                  logic [12:0] second_value, logic [12:0] time_value,
                                                  logic [12:0] doubled_value);
    logic [12:0] x;
    logic [12:0] y;
    x = op.second_from_first ? ~first_value : second_value;
    y = op.second_double ? doubled_value : ~time_value;
    return {x, y};
  endfunction

  function automatic logic [25:0] metric_operands(operation_t op, logic [12:0] a_value,
                                                  logic [12:0] b_value, logic [12:0] time_value,
                                                  logic [12:0] doubled_value);
    logic [12:0] x;
    logic [12:0] y;
    x = op.metric_clear ? 13'd0 : (op.metric_from_b ? b_value : a_value);
    y = (op.metric_double ? doubled_value : time_value) ^ {13{op.metric_negate}};
    return {x, y};
  endfunction

  // Sums with the carry out on top
  function automatic logic [13:0] low_sum(logic [25:0] operands, logic carry_in);
    return {1'b0, operands[25:13]} + {1'b0, operands[12:0]} + {13'd0, carry_in};
  endfunction

  function automatic logic [9:0] part_sum(logic [25:0] operands, logic carry_in);
    return {1'b0, operands[21:13]} + {1'b0, operands[8:0]} + {9'd0, carry_in};
  endfunction

  // Bits 30:13 as {top, middle}, the top picked by the middle's carry out
  function automatic logic [17:0] upper_sum(logic [25:0] middle_operands, logic [25:0] top_operands,
                                            logic carry_in);
    logic [9:0] middle;
    logic [9:0] top_plain;
    logic [9:0] top_carried;
    middle = part_sum(middle_operands, carry_in);
    top_plain = part_sum(top_operands, 1'b0);
    top_carried = part_sum(top_operands, 1'b1);
    return {middle[9] ? top_carried[8:0] : top_plain[8:0], middle[8:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [12:0] s7_first_low;
  logic [12:0] s7_second_low;
  logic [8:0]  s8_first_middle;
  logic [8:0]  s8_second_middle;
  logic [8:0]  s8_first_top;
  logic [8:0]  s8_second_top;

  assign doubled_time = {peak_time[29:0], 1'b0};

  // Bits 12:0 for both outcomes, new_burst picks one at the end
  logic [13:0] first_continued;
  logic [13:0] first_started;
  logic [13:0] second_continued;
  logic [13:0] second_started;
  logic [13:0] metric_continued;
  logic [13:0] metric_started;
  logic [13:0] first_low;
  logic [13:0] second_low;
  logic [13:0] metric_low;

  assign first_continued = low_sum(first_operands(s6_continued, s7_first_low, peak_time[12:0]), 1'b0);
  assign first_started = low_sum(first_operands(s6_started, s7_first_low, peak_time[12:0]),
                                 s6_started.first_invert);
  assign second_continued = low_sum(second_operands(s6_continued, s7_first_low, s7_second_low, peak_time[12:0],
                                                    doubled_time[12:0]),
                                    ~s6_continued.second_double);
  assign second_started = low_sum(second_operands(s6_started, s7_first_low, s7_second_low, peak_time[12:0],
                                                  doubled_time[12:0]),
                                  1'b1);
  assign metric_continued = low_sum(metric_operands(s6_continued, s7_metric_a_low, s7_metric_b_low,
                                                    peak_time[12:0], doubled_time[12:0]),
                                    s6_continued.metric_negate);
  assign metric_started = low_sum(metric_operands(s6_started, s7_metric_a_low, s7_metric_b_low, peak_time[12:0],
                                                  doubled_time[12:0]),
                                  1'b1);

  assign first_low = new_burst ? first_started : first_continued;
  assign second_low = new_burst ? second_started : second_continued;
  assign metric_low = new_burst ? metric_started : metric_continued;

  // Bits 30:13
  logic        s7_peak;
  logic [3:0]  s7_update;             // first, second, metric A, metric B
  logic [25:0] s7_first_middle_operands;
  logic [25:0] s7_second_middle_operands;
  logic [25:0] s7_metric_middle_operands;
  logic [25:0] s7_first_top_operands;
  logic [25:0] s7_second_top_operands;
  logic [25:0] s7_metric_top_operands;
  logic        s7_first_carry;
  logic        s7_second_carry;
  logic        s7_metric_carry;
  logic [17:0] first_upper;
  logic [17:0] second_upper;
  logic [17:0] metric_upper;

  assign first_upper = upper_sum(s7_first_middle_operands, s7_first_top_operands, s7_first_carry);
  assign second_upper = upper_sum(s7_second_middle_operands, s7_second_top_operands, s7_second_carry);
  assign metric_upper = upper_sum(s7_metric_middle_operands, s7_metric_top_operands, s7_metric_carry);

  // FRAME STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framer_state <= HUNT;
      stripe_count <= '0;
      previous_four <= 1'b0;
      s7_time <= '0;
      s7_amplitude <= '0;
      s7_stripe_index <= '0;
      s7_first_low <= '0;
      s7_second_low <= '0;
      s7_metric_a_low <= '0;
      s7_metric_b_low <= '0;
    end else if (peak_valid) begin
      framer_state <= burst_state;
      stripe_count <= new_burst ? 3'd1 : (stripe_count == 3'd7 ? 3'd7 : stripe_count + 3'd1);
      if (new_burst) begin
        previous_four <= stripe_count == 3'd4;
      end
      s7_time <= peak_time;
      s7_amplitude <= peak_amplitude;
      s7_stripe_index <= burst_state == HUNT ? 5'd31 : {burst_state[1:0], stripe};
      if (operation.first_update) begin
        s7_first_low <= first_low[12:0];
      end
      if (operation.second_update) begin
        s7_second_low <= second_low[12:0];
      end
      if (operation.metric_update_a) begin
        s7_metric_a_low <= metric_low[12:0];
      end
      if (operation.metric_update_b) begin
        s7_metric_b_low <= metric_low[12:0];
      end
    end else if (idle_timeout) begin
      framer_state <= HUNT;
      stripe_count <= '0;
      previous_four <= 1'b0;
    end
  end

  // The operands, the updates and the carries of s8 are read only in the
  // cycle after they load, so they load at every edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_update <= '0;
      s7_first_middle_operands <= '0;
      s7_second_middle_operands <= '0;
      s7_metric_middle_operands <= '0;
      s7_first_top_operands <= '0;
      s7_second_top_operands <= '0;
      s7_metric_top_operands <= '0;
      s7_first_carry <= 1'b0;
      s7_second_carry <= 1'b0;
      s7_metric_carry <= 1'b0;
    end else begin
      s7_update <= {operation.first_update, operation.second_update, operation.metric_update_a,
                    operation.metric_update_b};
      s7_first_middle_operands <= first_operands(operation, {4'd0, s8_first_middle}, {4'd0, peak_time[21:13]});
      s7_second_middle_operands <= second_operands(operation, {4'd0, s8_first_middle}, {4'd0, s8_second_middle},
                                                   {4'd0, peak_time[21:13]}, {4'd0, doubled_time[21:13]});
      s7_metric_middle_operands <= metric_operands(operation, {4'd0, s8_metric_a_middle},
                                                   {4'd0, s8_metric_b_middle}, {4'd0, peak_time[21:13]},
                                                   {4'd0, doubled_time[21:13]});
      s7_first_top_operands <= first_operands(operation, {4'd0, s8_first_top}, {4'd0, peak_time[30:22]});
      s7_second_top_operands <= second_operands(operation, {4'd0, s8_first_top}, {4'd0, s8_second_top},
                                                {4'd0, peak_time[30:22]}, {4'd0, doubled_time[30:22]});
      s7_metric_top_operands <= metric_operands(operation, {4'd0, s8_metric_a_top}, {4'd0, s8_metric_b_top},
                                                {4'd0, peak_time[30:22]}, {4'd0, doubled_time[30:22]});
      s7_first_carry <= first_low[13];
      s7_second_carry <= second_low[13];
      s7_metric_carry <= metric_low[13];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_first_middle <= '0;
      s8_second_middle <= '0;
      s8_metric_a_middle <= '0;
      s8_metric_b_middle <= '0;
      s8_first_top <= '0;
      s8_second_top <= '0;
      s8_metric_a_top <= '0;
      s8_metric_b_top <= '0;
    end else if (s7_peak) begin
      if (s7_update[3]) begin
        {s8_first_top, s8_first_middle} <= first_upper;
      end
      if (s7_update[2]) begin
        {s8_second_top, s8_second_middle} <= second_upper;
      end
      if (s7_update[1]) begin
        {s8_metric_a_top, s8_metric_a_middle} <= metric_upper;
      end
      if (s7_update[0]) begin
        {s8_metric_b_top, s8_metric_b_middle} <= metric_upper;
      end
    end
  end

  // AC SHIFT
  // The leading zeros of AC are counted from the sum as it is formed, a
  // whole byte at a time and then within the leading byte, at most 7 there.
  // Only the edge that completes the frame matters, and its peak always
  // updates AC.
  logic [29:0] ac_next;
  logic [1:0]  coarse;
  logic [7:0]  leading_byte;
  logic [2:0]  fine;

  assign ac_next = {first_upper[16:9], first_upper[8:0], s7_first_low};

  always_comb begin
    if (ac_next[29:22] != 8'd0) begin
      coarse = 2'd0;
      leading_byte = ac_next[29:22];
    end else if (ac_next[21:14] != 8'd0) begin
      coarse = 2'd1;
      leading_byte = ac_next[21:14];
    end else if (ac_next[13:6] != 8'd0) begin
      coarse = 2'd2;
      leading_byte = ac_next[13:6];
    end else begin
      coarse = 2'd3;
      leading_byte = {ac_next[5:0], 2'b00};
    end
    fine = 3'd7;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (leading_byte[bit_index]) begin
        fine = 3'(7 - bit_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_ac_shift <= '0;
    end else begin
      s8_ac_shift <= {coarse, fine};
    end
  end

  // PULSES
  logic s7_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_peak <= 1'b0;
      s7_frame_done <= 1'b0;
      s7_error <= 1'b0;
      s7_error_cause <= '0;
      s7_error_state <= '0;
    end else begin
      s7_peak <= peak_valid;
      s7_frame_done <= peak_valid & ~new_burst & s6_frame_closing;
      s7_error <= peak_valid ? new_burst & s6_close_error : idle_timeout & (framer_state != HUNT);
      if (peak_valid || idle_timeout) begin
        s7_error_cause <= peak_valid ? 2'b01 : 2'b10;
        s7_error_state <= framer_state;
      end
    end
  end

  assign s7_record_valid = s7_peak;
  assign s7_record = {s7_time, s7_amplitude, s7_stripe_index};
  assign frame_closing = framer_state == STATE_C && stripe_count == 3'd3;
  assign s7_ac_low = s7_first_low;
  assign s8_ac_middle = s8_first_middle;
  assign s8_ac_top = s8_first_top[7:0];
  assign s7_difference_low = s7_second_low;
  assign s8_difference_middle = s8_second_middle;
  assign s8_difference_top = s8_second_top;
  assign s7_error_valid = s7_error;

endmodule
