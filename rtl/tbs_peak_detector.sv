// Finds the peaks of the filter output and times them to 1/256 sample.
module tbs_peak_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               y_valid,          // s1
  input  logic signed [17:0] y_newest,
  input  logic signed [17:0] y_last,
  input  logic signed [17:0] y_before,
  input  logic [23:0]        index_last,       // sample index of y_last plus one
  input  logic [15:0]        threshold,        // in force at the confirming sample
  output logic               s2_peak_found,
  output logic               s3_early_peak,
  output logic [23:0]        s3_early_stamp,
  output logic               s5_late_peak,
  output logic [7:0]         time_low_next,    // s5, bits 7:0 of T ahead of their register
  output logic               s6_peak_valid,
  output logic [31:0]        s6_peak_time,
  output logic [10:0]        s6_peak_amplitude
);

  // SUMS
  // Carry-save row, x + y + z + carry_in = sum + carry
  function automatic logic [39:0] carry_save(logic [19:0] x, logic [19:0] y, logic [19:0] z,
                                             logic carry_in);
    logic [19:0] sum;
    logic [19:0] carry;
    sum = x ^ y ^ z;
    carry = {x[18:0] & y[18:0] | x[18:0] & z[18:0] | y[18:0] & z[18:0], carry_in};
    return {sum, carry};
  endfunction

  // A 20-bit sum x + y + carry_in with only its low 11 bits resolved: the
  // carry out of bit 10, the low part, and the two high parts still to be
  // added. The low part forms its upper five bits for both carries and
  // picks one, because the mapper folds a plain adder of this width back
  // into a ripple chain.
  function automatic logic [29:0] split_sum(logic [19:0] x, logic [19:0] y, logic carry_in);
    logic [6:0] low;
    logic [5:0] high_plain;
    logic [5:0] high_carried;
    low = {1'b0, x[5:0]} + {1'b0, y[5:0]} + {6'd0, carry_in};
    high_plain = {1'b0, x[10:6]} + {1'b0, y[10:6]};
    high_carried = {1'b0, x[10:6]} + {1'b0, y[10:6]} + 6'd1;
    return {low[6] ? high_carried : high_plain, low[5:0], x[19:11], y[19:11]};
  endfunction

  // PEAK TEST
  logic above;
  logic is_peak;
  logic rising;                         // y[n+1] >= y[n-1], fraction bit 7

  assign above = !y_last[17] && (y_last[16:0] > {1'b0, threshold});
  assign is_peak = y_valid && above && (y_last >= y_before) && (y_last > y_newest);
  assign rising = ($signed(y_newest[17:9]) > $signed(y_before[17:9]))
                | (y_newest[17:9] == y_before[17:9]) & (y_newest[8:0] >= y_before[8:0]);

  // FIRST DIVISION STEPS
  // With a = yl - yb and b = yl - yn the fraction is floor(256 a / s) for
  // s = a + b. The first bit compares 2a with s, which is yn against yb.
  // The remainder after it and the trial of the second bit are formed
  // straight from the filter outputs for both values of that bit:
  //   remainder  yn - yb            or 2yl - 2yb
  //   trial      3yn - yb - 2yl     or 2yl - 3yb + yn
  // Only the low parts are resolved here. Every inverted operand adds its
  // one through a free carry bit or a carry in. Both candidates go on, and
  // the first bit, whose comparison fills this stage, picks at s3.
  logic [19:0] before_wide;
  logic [19:0] last_wide;
  logic [19:0] newest_wide;
  logic [19:0] span_sum;
  logic [19:0] span_carry;
  logic [19:0] rising_sum;
  logic [19:0] rising_carry;
  logic [19:0] rising_trial_sum;
  logic [19:0] rising_trial_carry;
  logic [19:0] falling_sum;
  logic [19:0] falling_carry;
  logic [19:0] falling_trial_sum;
  logic [19:0] falling_trial_carry;
  logic [29:0] span_split;
  logic [29:0] rising_remainder;
  logic [29:0] falling_remainder;
  logic [29:0] rising_trial;
  logic [29:0] falling_trial;

  assign before_wide = 20'(y_before);
  assign last_wide = 20'(y_last);
  assign newest_wide = 20'(y_newest);

  assign {span_sum, span_carry} = carry_save(last_wide << 1, ~before_wide, ~newest_wide, 1'b1);
  assign span_split = split_sum(span_sum, span_carry, 1'b1);

  assign rising_remainder = split_sum(newest_wide, ~before_wide, 1'b1);
  assign falling_remainder = split_sum(last_wide << 1, ~(before_wide << 1), 1'b1);

  assign {rising_sum, rising_carry} = carry_save(newest_wide, newest_wide << 1, ~before_wide, 1'b1);
  assign {rising_trial_sum, rising_trial_carry} = carry_save(rising_sum, rising_carry, ~(last_wide << 1), 1'b1);
  assign rising_trial = split_sum(rising_trial_sum, rising_trial_carry, 1'b0);

  assign {falling_sum, falling_carry} = carry_save(last_wide << 1, newest_wide, ~before_wide, 1'b1);
  assign {falling_trial_sum, falling_trial_carry} = carry_save(falling_sum, falling_carry, ~(before_wide << 1), 1'b1);
  assign falling_trial = split_sum(falling_trial_sum, falling_trial_carry, 1'b0);

  // S2
  logic        s2_peak;
  logic        s2_rising;
  logic [29:0] s2_span;
  logic [29:0] s2_rising_remainder;
  logic [29:0] s2_falling_remainder;
  logic [29:0] s2_rising_trial;
  logic [29:0] s2_falling_trial;
  logic [11:0] s2_index_low;
  logic [11:0] s2_index_high;
  logic [11:0] s2_index_high_less;    // s2_index_high - 1
  logic [10:0] s2_amplitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_peak <= 1'b0;
      s2_rising <= 1'b0;
      s2_span <= '0;
      s2_rising_remainder <= '0;
      s2_falling_remainder <= '0;
      s2_rising_trial <= '0;
      s2_falling_trial <= '0;
      s2_index_low <= '0;
      s2_index_high <= '0;
      s2_index_high_less <= '0;
      s2_amplitude <= '0;
    end else begin
      s2_peak <= is_peak;
      s2_rising <= rising;
      s2_span <= span_split;
      s2_rising_remainder <= rising_remainder;
      s2_falling_remainder <= falling_remainder;
      s2_rising_trial <= rising_trial;
      s2_falling_trial <= falling_trial;
      s2_index_low <= index_last[11:0];
      s2_index_high <= index_last[23:12];
      s2_index_high_less <= index_last[23:12] - 12'd1;
      s2_amplitude <= y_last[16:6];
    end
  end

  // INTERPOLATION
  logic [7:0] fraction_quotient;
  logic [7:0] s6_fraction_quotient;

  tbs_interp_divider u_interp (
    .clk               (clk),
    .rst_n             (rst_n),
    .quotient_high     (s2_rising),
    .span              (s2_span),
    .rising_remainder  (s2_rising_remainder),
    .falling_remainder (s2_falling_remainder),
    .rising_trial      (s2_rising_trial),
    .falling_trial     (s2_falling_trial),
    .quotient_next     (fraction_quotient),
    .s6_quotient       (s6_fraction_quotient)
  );

  // STAMP
  // T = 256 i + r - 128, so the stamp is i - 1 + r[7] and the fraction is
  // r with bit 7 inverted. The index arrives one high from the sample
  // counter, so two is taken off. The high half is decremented a stage
  // ahead, and the borrow of the low half picks it.
  logic [12:0] stamp_low;
  logic        s3_peak;
  logic [23:0] s3_stamp;
  logic [10:0] s3_amplitude;
  logic        s4_peak;
  logic [23:0] s4_stamp;
  logic [10:0] s4_amplitude;
  logic        s5_peak;
  logic [23:0] s5_stamp;
  logic [10:0] s5_amplitude;
  logic        s6_peak;
  logic [23:0] s6_stamp;
  logic [10:0] s6_amplitude;

  assign stamp_low = {1'b0, s2_index_low} - (s2_rising ? 13'd1 : 13'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_peak <= 1'b0;
      s3_stamp <= '0;
      s3_amplitude <= '0;
      s4_peak <= 1'b0;
      s4_stamp <= '0;
      s4_amplitude <= '0;
      s5_peak <= 1'b0;
      s5_stamp <= '0;
      s5_amplitude <= '0;
      s6_peak <= 1'b0;
      s6_stamp <= '0;
      s6_amplitude <= '0;
    end else begin
      s3_peak <= s2_peak;
      s3_stamp <= {stamp_low[12] ? s2_index_high_less : s2_index_high, stamp_low[11:0]};
      s3_amplitude <= s2_amplitude;
      s4_peak <= s3_peak;
      s4_stamp <= s3_stamp;
      s4_amplitude <= s3_amplitude;
      s5_peak <= s4_peak;
      s5_stamp <= s4_stamp;
      s5_amplitude <= s4_amplitude;
      s6_peak <= s5_peak;
      s6_stamp <= s5_stamp;
      s6_amplitude <= s5_amplitude;
    end
  end

  assign s2_peak_found = s2_peak;
  assign s3_early_peak = s3_peak;
  assign s3_early_stamp = s3_stamp;
  assign s5_late_peak = s5_peak;
  assign time_low_next = {~fraction_quotient[7], fraction_quotient[6:0]};
  assign s6_peak_valid = s6_peak;
  assign s6_peak_time = {s6_stamp, ~s6_fraction_quotient[7], s6_fraction_quotient[6:0]};
  assign s6_peak_amplitude = s6_amplitude;

endmodule
