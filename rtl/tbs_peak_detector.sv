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
  output logic               peak_found,       // s2
  output logic [23:0]        early_stamp,      // s5
  output logic [5:0]         early_fraction,   // s5, fraction bits 7 to 2
  output logic               peak_valid,       // s6
  output logic [31:0]        peak_time,        // s6
  output logic [10:0]        peak_amplitude    // s6
);

  // Carry-save row, x + y + z = sum + carry with carry[0] clear
  function automatic logic [43:0] carry_save(logic [21:0] x, logic [21:0] y, logic [21:0] z);
    logic [21:0] sum;
    logic [21:0] carry;
    sum = x ^ y ^ z;
    carry = {x[20:0] & y[20:0] | x[20:0] & z[20:0] | y[20:0] & z[20:0], 1'b0};
    return {sum, carry};
  endfunction

  // PEAK TEST
  logic               above;
  logic               is_peak;
  logic [17:0]        rise;             // a

  assign above = !y_last[17] && (y_last[16:0] > {1'b0, threshold});
  assign is_peak = y_valid && above && (y_last >= y_before) && (y_last > y_newest);
  assign rise = 18'(y_last - y_before);

  // SPAN AND FIRST TRIAL
  // The first divider step needs 4a - 3 (a + b) = 3yn - 2yl - yb, which is
  // formed here straight from the filter outputs, and the interpolation's
  // first stage forms 3 (a + b) beside its step. The span is the inverse of
  // its negation, so ~(2yl) supplies the minus sign without an extra
  // carry-in: a + b = ~(yb + yn + ~2yl).
  logic [21:0] last_wide;
  logic [21:0] before_wide;
  logic [21:0] newest_wide;
  logic [21:0] span_sum;
  logic [21:0] span_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] span_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0] span;                    // a + b
  logic [21:0] trial_three;             // 4a - 3 (a + b)

  assign last_wide = 22'(y_last);
  assign before_wide = 22'(y_before);
  assign newest_wide = 22'(y_newest);

  assign {span_sum, span_carry} = carry_save(before_wide, newest_wide, ~(last_wide << 1));
  assign span_full = ~(span_sum + span_carry);
  assign span = span_full[18:0];

  assign trial_three = newest_wide + (newest_wide << 1) - (last_wide << 1) - before_wide;

  // S2
  // A peak has 0 <= a < 2^18 and 0 < a + b < 2^19.
  logic        s2_peak;
  logic [17:0] s2_rise;
  logic [18:0] s2_span;
  logic [21:0] s2_trial_three;
  logic [23:0] s2_index;
  logic [10:0] s2_amplitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_peak <= 1'b0;
      s2_rise <= '0;
      s2_span <= '0;
      s2_trial_three <= '0;
      s2_index <= '0;
      s2_amplitude <= '0;
    end else begin
      s2_peak <= is_peak;
      s2_rise <= rise;
      s2_span <= span;
      s2_trial_three <= trial_three;
      s2_index <= index_last;
      s2_amplitude <= y_last[16:6];
    end
  end

  // INTERPOLATION
  logic       s3_quotient_high;
  logic [5:0] s5_quotient_early;
  logic [7:0] s6_fraction_quotient;

  tbs_interp_divider u_interp (
    .clk           (clk),
    .rst_n         (rst_n),
    .dividend      (s2_rise),
    .divisor       (s2_span),
    .trial_three   (s2_trial_three),
    .quotient_high  (s3_quotient_high),
    .quotient_early (s5_quotient_early),
    .quotient      (s6_fraction_quotient)
  );

  // STAMP
  // T = 256 i + r - 128, so the stamp is i - 1 + r[7] and the fraction is
  // r with bit 7 inverted. r[7] is known at s3. The index arrives one high
  // from the sample counter, so two is taken off.
  logic        s3_peak;
  logic [23:0] s3_index;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_peak <= 1'b0;
      s3_index <= '0;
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
      s3_index <= s2_index;
      s3_amplitude <= s2_amplitude;
      s4_peak <= s3_peak;
      s4_stamp <= s3_index - 24'd2 + 24'(s3_quotient_high);
      s4_amplitude <= s3_amplitude;
      s5_peak <= s4_peak;
      s5_stamp <= s4_stamp;
      s5_amplitude <= s4_amplitude;
      s6_peak <= s5_peak;
      s6_stamp <= s5_stamp;
      s6_amplitude <= s5_amplitude;
    end
  end

  assign peak_found = s2_peak;
  assign early_stamp = s5_stamp;
  assign early_fraction = {~s5_quotient_early[5], s5_quotient_early[4:0]};
  assign peak_valid = s6_peak;
  assign peak_time = {s6_stamp, ~s6_fraction_quotient[7], s6_fraction_quotient[6:0]};
  assign peak_amplitude = s6_amplitude;

endmodule
