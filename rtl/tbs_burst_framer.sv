// Groups the peaks into bursts and frames, and keeps the frame sums and metrics.
module tbs_burst_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,       // s0
  input  logic        peak_found,         // s2
  input  logic        early_peak,         // s3
  input  logic [23:0] early_stamp,        // s3
  input  logic [15:0] gap,                // in force for the s5 peak
  input  logic [6:0]  early_fraction,     // s8, fraction bits 7 to 1
  input  logic        peak_valid,         // s9
  input  logic [31:0] peak_time,
  input  logic [10:0] peak_amplitude,
  output logic        record_valid,       // s10
  output logic [47:0] record,
  output logic        frame_done,         // s10
  output logic        frame_closing,      // a peak that continues the open burst completes a frame
  output logic        frame_ready,        // s12, AC and D complete
  output logic [8:0]  ac_low,             // AC, bits 8:0 at s10
  output logic [10:0] ac_middle,          // bits 19:9 at s11
  output logic [9:0]  ac_top,             // bits 29:20 at s12
  output logic [8:0]  difference_low,     // D = 2 AB - AC, signed
  output logic [10:0] difference_middle,
  output logic [10:0] difference_top,
  output logic [8:0]  metric_a_low,       // signed
  output logic [10:0] metric_a_middle,
  output logic [10:0] metric_a_top,
  output logic [8:0]  metric_b_low,
  output logic [10:0] metric_b_middle,
  output logic [10:0] metric_b_top,
  output logic        error_valid,
  output logic [1:0]  error_cause,
  output logic [2:0]  error_state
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
  // halves and compared with the gap at s6. The flags then wait for the
  // fraction at s10, where the elapsed time is the stamp distance, less one
  // when the fraction falls below the last peak's. The last stamp is kept in
  // halves, each replaced just after its own half of the distance has read
  // it. Peaks are at least two edges apart, so the next peak reads the new
  // value.
  logic [11:0] last_stamp_low;
  logic [11:0] last_stamp_high;
  logic [12:0] distance_low;
  logic        s4_peak;
  logic [12:0] s4_distance_low;      // with the borrow in bit 12
  logic [11:0] s4_stamp_high;
  logic [23:0] s5_distance;
  logic        s6_gap_reached;        // distance >= gap
  logic        s6_gap_passed;         // distance - 1 >= gap
  logic        s7_gap_reached;
  logic        s7_gap_passed;
  logic        s8_gap_reached;
  logic        s8_gap_passed;
  logic        s9_gap_reached;
  logic        s9_gap_passed;

  assign distance_low = {1'b0, early_stamp[11:0]} - {1'b0, last_stamp_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_stamp_low <= '0;
      last_stamp_high <= '0;
      s4_peak <= 1'b0;
      s4_distance_low <= '0;
      s4_stamp_high <= '0;
      s5_distance <= '0;
      s6_gap_reached <= 1'b0;
      s6_gap_passed <= 1'b0;
      s7_gap_reached <= 1'b0;
      s7_gap_passed <= 1'b0;
      s8_gap_reached <= 1'b0;
      s8_gap_passed <= 1'b0;
      s9_gap_reached <= 1'b0;
      s9_gap_passed <= 1'b0;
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
      s6_gap_reached <= s5_distance >= {8'd0, gap};
      s6_gap_passed <= (s5_distance > {8'd0, gap}) | (s5_distance == 24'd0);
      s7_gap_reached <= s6_gap_reached;
      s7_gap_passed <= s6_gap_passed;
      s8_gap_reached <= s7_gap_reached;
      s8_gap_passed <= s7_gap_passed;
      s9_gap_reached <= s8_gap_reached;
      s9_gap_passed <= s8_gap_passed;
    end
  end

  // FRAMER STATE
  logic [2:0]  framer_state;
  logic [2:0]  stripe_count;          // peaks in the open burst, saturated at 7, zero when none is open
  logic        previous_four;         // the burst closed before the open one had 4 stripes
  logic [31:0] s10_time;              // T of the last peak
  logic [10:0] s10_amplitude;
  logic [4:0]  s10_stripe_index;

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

  // S9
  // The state is decoded a stage ahead for both outcomes of the burst test,
  // and the upper fraction bits are compared with the last peak's.
  // Peaks are at least two edges apart and no idle timeout falls while one
  // is on its way, so the state does not change between this edge and the
  // peak's own.
  operation_t s9_continued;
  operation_t s9_started;
  logic [2:0] s9_close_state;
  logic       s9_close_error;
  logic [2:0] s9_continued_stripe;
  logic       s9_frame_closing;       // state C with three stripes
  logic       s9_fraction_below;      // fraction bits 7 to 1 below the last peak's
  logic       s9_fraction_level;      // fraction bits 7 to 1 equal

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_continued <= '0;
      s9_started <= '0;
      s9_close_state <= HUNT;
      s9_close_error <= 1'b0;
      s9_continued_stripe <= '0;
      s9_frame_closing <= 1'b0;
      s9_fraction_below <= 1'b0;
      s9_fraction_level <= 1'b0;
    end else begin
      s9_continued <= continued;
      s9_started <= started;
      s9_close_state <= close_state;
      s9_close_error <= close_error;
      s9_continued_stripe <= continued_stripe;
      s9_frame_closing <= framer_state == STATE_C && stripe_count == 3'd3;
      s9_fraction_below <= early_fraction < s10_time[7:1];
      s9_fraction_level <= early_fraction == s10_time[7:1];
    end
  end

  // BURST TEST
  logic       borrow;
  logic       new_burst;
  logic [2:0] burst_state;
  logic [2:0] stripe;
  operation_t operation;

  assign borrow = s9_fraction_below | s9_fraction_level & ~peak_time[0] & s10_time[0];
  assign new_burst = (stripe_count == 3'd0) | (borrow ? s9_gap_passed : s9_gap_reached);
  assign burst_state = new_burst ? s9_close_state : framer_state;
  assign stripe = new_burst ? 3'd0 : s9_continued_stripe;
  assign operation = new_burst ? s9_started : s9_continued;

  // SUMS
  // The sums are 31 bits, which holds D and the metrics as signed values
  // and AC, because every one of them stays below 2^30 in magnitude. They
  // advance in three chunks a stage apart, bits 8:0 at s10 with the burst
  // test, 19:9 at s11 and 30:20 at s12, so no stage holds more than an
  // 11-bit carry chain. The operands of chunks 1 and 2 are selected a stage
  // ahead of their add, when the chunk of the sum that they read is already
  // final. Each chunk register is read by the next peak only after this
  // peak has written it.
  //   first   SA, then SC - SA from stripe C0 on
  //   second  2 SB - SA, then 2 SB - SA - SC from stripe C0 on
  logic [19:0] doubled_time;          // 2T, bits 19:0
  logic [10:0] doubled_top;           // 2T, bits 30:20

  // Operands of a chunk of up to 11 bits, {x, y}
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [21:0] first_operands(operation_t op, logic [10:0] first_value,
                                                 logic [10:0] time_value);
    logic [10:0] x;
    x = op.first_clear ? 11'd0 : (op.first_invert ? ~first_value : first_value);
    return {x, time_value};
  endfunction

  function automatic logic [21:0] second_operands(operation_t op, logic [10:0] first_value,
                                                  logic [10:0] second_value, logic [10:0] time_value,
                                                  logic [10:0] doubled_value);
    logic [10:0] x;
    logic [10:0] y;
    x = op.second_from_first ? ~first_value : second_value;
    y = op.second_double ? doubled_value : ~time_value;
    return {x, y};
  endfunction

  function automatic logic [21:0] metric_operands(operation_t op, logic [10:0] a_value,
                                                  logic [10:0] b_value, logic [10:0] time_value,
                                                  logic [10:0] doubled_value);
    logic [10:0] x;
    logic [10:0] y;
    x = op.metric_clear ? 11'd0 : (op.metric_from_b ? b_value : a_value);
    y = (op.metric_double ? doubled_value : time_value) ^ {11{op.metric_negate}};
    return {x, y};
  endfunction

  // Sums with the carry out on top
  function automatic logic [9:0] low_sum(logic [21:0] operands, logic carry_in);
    return {1'b0, operands[19:11]} + {1'b0, operands[8:0]} + {9'd0, carry_in};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [11:0] chunk_sum(logic [21:0] operands, logic carry_in);
    return {1'b0, operands[21:11]} + {1'b0, operands[10:0]} + {11'd0, carry_in};
  endfunction

  logic [8:0]  s10_first_low;
  logic [8:0]  s10_second_low;
  logic [8:0]  s10_metric_a_low;
  logic [8:0]  s10_metric_b_low;
  logic [10:0] s11_first_middle;
  logic [10:0] s11_second_middle;
  logic [10:0] s11_metric_a_middle;
  logic [10:0] s11_metric_b_middle;
  logic [10:0] s12_first_top;
  logic [10:0] s12_second_top;
  logic [10:0] s12_metric_a_top;
  logic [10:0] s12_metric_b_top;

  assign doubled_time = {peak_time[18:0], 1'b0};
  assign doubled_top = s10_time[29:19];

  // Chunk 0 for both outcomes, new_burst picks one at the end
  logic [9:0] first_continued;
  logic [9:0] first_started;
  logic [9:0] second_continued;
  logic [9:0] second_started;
  logic [9:0] metric_continued;
  logic [9:0] metric_started;
  logic [9:0] first_low;
  logic [9:0] second_low;
  logic [9:0] metric_low;

  assign first_continued = low_sum(first_operands(s9_continued, {2'd0, s10_first_low}, {2'd0, peak_time[8:0]}),
                                   1'b0);
  assign first_started = low_sum(first_operands(s9_started, {2'd0, s10_first_low}, {2'd0, peak_time[8:0]}),
                                 s9_started.first_invert);
  assign second_continued = low_sum(second_operands(s9_continued, {2'd0, s10_first_low}, {2'd0, s10_second_low},
                                                    {2'd0, peak_time[8:0]}, {2'd0, doubled_time[8:0]}),
                                    ~s9_continued.second_double);
  assign second_started = low_sum(second_operands(s9_started, {2'd0, s10_first_low}, {2'd0, s10_second_low},
                                                  {2'd0, peak_time[8:0]}, {2'd0, doubled_time[8:0]}),
                                  1'b1);
  assign metric_continued = low_sum(metric_operands(s9_continued, {2'd0, s10_metric_a_low},
                                                    {2'd0, s10_metric_b_low}, {2'd0, peak_time[8:0]},
                                                    {2'd0, doubled_time[8:0]}),
                                    s9_continued.metric_negate);
  assign metric_started = low_sum(metric_operands(s9_started, {2'd0, s10_metric_a_low}, {2'd0, s10_metric_b_low},
                                                  {2'd0, peak_time[8:0]}, {2'd0, doubled_time[8:0]}),
                                  1'b1);

  assign first_low = new_burst ? first_started : first_continued;
  assign second_low = new_burst ? second_started : second_continued;
  assign metric_low = new_burst ? metric_started : metric_continued;

  // Chunks 1 and 2
  logic        s10_peak;
  operation_t  s10_operation;
  logic [21:0] s10_first_operands;
  logic [21:0] s10_second_operands;
  logic [21:0] s10_metric_operands;
  logic        s10_first_carry;
  logic        s10_second_carry;
  logic        s10_metric_carry;
  logic        s11_peak;
  logic [3:0]  s11_update;            // first, second, metric A, metric B
  logic [21:0] s11_first_operands;
  logic [21:0] s11_second_operands;
  logic [21:0] s11_metric_operands;
  logic        s11_first_carry;
  logic        s11_second_carry;
  logic        s11_metric_carry;
  logic [11:0] first_middle;
  logic [11:0] second_middle;
  logic [11:0] metric_middle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] first_top;
  logic [11:0] second_top;
  logic [11:0] metric_top;
  /* verilator lint_on UNUSEDSIGNAL */

  assign first_middle = chunk_sum(s10_first_operands, s10_first_carry);
  assign second_middle = chunk_sum(s10_second_operands, s10_second_carry);
  assign metric_middle = chunk_sum(s10_metric_operands, s10_metric_carry);
  assign first_top = chunk_sum(s11_first_operands, s11_first_carry);
  assign second_top = chunk_sum(s11_second_operands, s11_second_carry);
  assign metric_top = chunk_sum(s11_metric_operands, s11_metric_carry);

  // FRAME STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framer_state <= HUNT;
      stripe_count <= '0;
      previous_four <= 1'b0;
      s10_time <= '0;
      s10_amplitude <= '0;
      s10_stripe_index <= '0;
      s10_first_low <= '0;
      s10_second_low <= '0;
      s10_metric_a_low <= '0;
      s10_metric_b_low <= '0;
    end else if (peak_valid) begin
      framer_state <= burst_state;
      stripe_count <= new_burst ? 3'd1 : (stripe_count == 3'd7 ? 3'd7 : stripe_count + 3'd1);
      if (new_burst) begin
        previous_four <= stripe_count == 3'd4;
      end
      s10_time <= peak_time;
      s10_amplitude <= peak_amplitude;
      s10_stripe_index <= burst_state == HUNT ? 5'd31 : {burst_state[1:0], stripe};
      if (operation.first_update) begin
        s10_first_low <= first_low[8:0];
      end
      if (operation.second_update) begin
        s10_second_low <= second_low[8:0];
      end
      if (operation.metric_update_a) begin
        s10_metric_a_low <= metric_low[8:0];
      end
      if (operation.metric_update_b) begin
        s10_metric_b_low <= metric_low[8:0];
      end
    end else if (idle_timeout) begin
      framer_state <= HUNT;
      stripe_count <= '0;
      previous_four <= 1'b0;
    end
  end

  // The operands, the operation and the carries of a chunk are read only in
  // the cycle after they load, so they load at every edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_operation <= '0;
      s10_first_operands <= '0;
      s10_second_operands <= '0;
      s10_metric_operands <= '0;
      s10_first_carry <= 1'b0;
      s10_second_carry <= 1'b0;
      s10_metric_carry <= 1'b0;
      s11_update <= '0;
      s11_first_operands <= '0;
      s11_second_operands <= '0;
      s11_metric_operands <= '0;
      s11_first_carry <= 1'b0;
      s11_second_carry <= 1'b0;
      s11_metric_carry <= 1'b0;
    end else begin
      s10_operation <= operation;
      s10_first_operands <= first_operands(operation, s11_first_middle, peak_time[19:9]);
      s10_second_operands <= second_operands(operation, s11_first_middle, s11_second_middle, peak_time[19:9],
                                             doubled_time[19:9]);
      s10_metric_operands <= metric_operands(operation, s11_metric_a_middle, s11_metric_b_middle,
                                             peak_time[19:9], doubled_time[19:9]);
      s10_first_carry <= first_low[9];
      s10_second_carry <= second_low[9];
      s10_metric_carry <= metric_low[9];
      s11_update <= {s10_operation.first_update, s10_operation.second_update,
                     s10_operation.metric_update_a, s10_operation.metric_update_b};
      s11_first_operands <= first_operands(s10_operation, s12_first_top, s10_time[30:20]);
      s11_second_operands <= second_operands(s10_operation, s12_first_top, s12_second_top, s10_time[30:20],
                                             doubled_top);
      s11_metric_operands <= metric_operands(s10_operation, s12_metric_a_top, s12_metric_b_top,
                                             s10_time[30:20], doubled_top);
      s11_first_carry <= first_middle[11];
      s11_second_carry <= second_middle[11];
      s11_metric_carry <= metric_middle[11];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s11_peak <= 1'b0;
      s11_first_middle <= '0;
      s11_second_middle <= '0;
      s11_metric_a_middle <= '0;
      s11_metric_b_middle <= '0;
      s12_first_top <= '0;
      s12_second_top <= '0;
      s12_metric_a_top <= '0;
      s12_metric_b_top <= '0;
    end else begin
      s11_peak <= s10_peak;
      if (s10_peak) begin
        if (s10_operation.first_update) begin
          s11_first_middle <= first_middle[10:0];
        end
        if (s10_operation.second_update) begin
          s11_second_middle <= second_middle[10:0];
        end
        if (s10_operation.metric_update_a) begin
          s11_metric_a_middle <= metric_middle[10:0];
        end
        if (s10_operation.metric_update_b) begin
          s11_metric_b_middle <= metric_middle[10:0];
        end
      end
      if (s11_peak) begin
        if (s11_update[3]) begin
          s12_first_top <= first_top[10:0];
        end
        if (s11_update[2]) begin
          s12_second_top <= second_top[10:0];
        end
        if (s11_update[1]) begin
          s12_metric_a_top <= metric_top[10:0];
        end
        if (s11_update[0]) begin
          s12_metric_b_top <= metric_top[10:0];
        end
      end
    end
  end

  // PULSES
  logic       s10_frame_done;
  logic       s10_error;
  logic [1:0] s10_error_cause;
  logic [2:0] s10_error_state;
  logic       s11_frame_done;
  logic       s12_frame_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_peak <= 1'b0;
      s10_frame_done <= 1'b0;
      s10_error <= 1'b0;
      s10_error_cause <= '0;
      s10_error_state <= '0;
      s11_frame_done <= 1'b0;
      s12_frame_done <= 1'b0;
    end else begin
      s10_peak <= peak_valid;
      s10_frame_done <= peak_valid & ~new_burst & s9_frame_closing;
      s10_error <= peak_valid ? new_burst & s9_close_error : idle_timeout & (framer_state != HUNT);
      if (peak_valid || idle_timeout) begin
        s10_error_cause <= peak_valid ? 2'b01 : 2'b10;
        s10_error_state <= framer_state;
      end
      s11_frame_done <= s10_frame_done;
      s12_frame_done <= s11_frame_done;
    end
  end

  assign record_valid = s10_peak;
  assign record = {s10_time, s10_amplitude, s10_stripe_index};
  assign frame_done = s10_frame_done;
  assign frame_closing = framer_state == STATE_C && stripe_count == 3'd3;
  assign frame_ready = s12_frame_done;
  assign ac_low = s10_first_low;
  assign ac_middle = s11_first_middle;
  assign ac_top = s12_first_top[9:0];
  assign difference_low = s10_second_low;
  assign difference_middle = s11_second_middle;
  assign difference_top = s12_second_top;
  assign metric_a_low = s10_metric_a_low;
  assign metric_a_middle = s11_metric_a_middle;
  assign metric_a_top = s12_metric_a_top;
  assign metric_b_low = s10_metric_b_low;
  assign metric_b_middle = s11_metric_b_middle;
  assign metric_b_top = s12_metric_b_top;
  assign error_valid = s10_error;
  assign error_cause = s10_error_cause;
  assign error_state = s10_error_state;

endmodule
