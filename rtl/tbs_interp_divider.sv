// Pipelined restoring divider for the peak fraction, one quotient bit a stage.
module tbs_interp_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quotient_high,       // s2, quotient bit 7
  input  logic [29:0] span,                // s2, divisor s as a split sum
  input  logic [29:0] rising_remainder,    // s2, remainder after bit 7 if it is one, split
  input  logic [29:0] falling_remainder,   // s2, remainder after bit 7 if it is zero, split
  input  logic [29:0] rising_trial,        // s2, trial difference of bit 6 if bit 7 is one, split
  input  logic [29:0] falling_trial,       // s2, trial difference of bit 6 if bit 7 is zero, split
  output logic [6:0]  quotient_early,      // s8, quotient bits 7 to 1
  output logic [7:0]  quotient             // s9, floor(256 a / s)
);

  // SUMS
  // A split sum holds the low 11 bits of a 20-bit sum, the carry out of
  // them, and the two high parts of 9 bits that are still to be added.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [8:0] high_part(logic [29:0] value);
    return value[17:9] + value[8:0] + {8'd0, value[29]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A 10-bit sum that forms its upper five bits for both carries and picks
  // one, because the mapper folds a plain adder of this width back into a
  // ripple chain.
  function automatic logic [9:0] select_sum(logic [9:0] x, logic [9:0] y, logic carry_in);
    logic [5:0] low;
    logic [4:0] high_plain;
    logic [4:0] high_carried;
    low = {1'b0, x[4:0]} + {1'b0, y[4:0]} + {5'd0, carry_in};
    high_plain = x[9:5] + y[9:5];
    high_carried = x[9:5] + y[9:5] + 5'd1;
    return {low[5] ? high_carried : high_plain, low[4:0]};
  endfunction

  // The low half of the next row's trial difference, from the low bits of
  // 2T or 4R
  function automatic logic [10:0] next_low(logic [9:0] doubled_value, logic [9:0] span_low);
    return {1'b0, doubled_value} + {1'b0, ~span_low} + 11'd1;
  endfunction

  // ROW
  // One restoring row. The trial difference T = 2R - s is 20 bits, and its
  // low half is formed a stage ahead for both outcomes of the row before,
  // so a stage holds one 10-bit carry chain. The remainder stays below s,
  // so 19 bits hold it, and 2R below 2^19 when the bit is zero.
  typedef struct packed {
    logic [18:0] remainder;
    logic [10:0] trial;                    // low half of the next T with its carry
    logic        bit_value;
  } row_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic row_t divide_row(logic [18:0] remainder_value, logic [10:0] trial_value,
                                      logic [18:0] span_value);
    logic [9:0] trial_high;
    row_t       result;
    trial_high = select_sum(remainder_value[18:9], ~{1'b0, span_value[18:10]}, trial_value[10]);
    result.bit_value = ~trial_high[9];
    if (result.bit_value) begin
      result.remainder = {trial_high[8:0], trial_value[9:0]};
      result.trial = next_low({trial_value[8:0], 1'b0}, span_value[9:0]);
    end else begin
      result.remainder = {remainder_value[17:0], 1'b0};
      result.trial = next_low({remainder_value[7:0], 2'b00}, span_value[9:0]);
    end
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // S3
  // Bit 6. The divisor and the remainder after bit 7 are resolved beside
  // the trial. Both candidates of the remainder and of the trial go through
  // their chains, and bit 7 picks after them. Both low halves of the next
  // trial are registered, and bit 6 picks at s4, so that it drives fewer
  // loads here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  span_high;
  logic [8:0]  rising_remainder_high;
  logic [8:0]  falling_remainder_high;
  logic [18:0] first_remainder;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  rising_trial_high;
  logic [8:0]  falling_trial_high;
  logic [10:0] rising_kept_low;
  logic [10:0] falling_kept_low;
  logic [10:0] rising_taken_low;
  logic [10:0] falling_taken_low;
  logic [10:0] first_trial_low;
  logic [8:0]  first_trial_high;
  logic        first_bit;
  logic [18:0] s3_remainder;
  logic [10:0] s3_taken_trial;           // next trial low half if bit 6 is one
  logic [10:0] s3_kept_trial;            // and if it is zero
  logic [18:0] s3_span;
  logic [1:0]  s3_quotient;

  assign span_high = high_part(span);
  assign rising_remainder_high = high_part(rising_remainder);
  assign falling_remainder_high = high_part(falling_remainder);
  assign rising_trial_high = high_part(rising_trial);
  assign falling_trial_high = high_part(falling_trial);
  assign rising_kept_low = next_low({rising_remainder[25:18], 2'b00}, span[27:18]);
  assign falling_kept_low = next_low({falling_remainder[25:18], 2'b00}, span[27:18]);
  assign rising_taken_low = next_low({rising_trial[26:18], 1'b0}, span[27:18]);
  assign falling_taken_low = next_low({falling_trial[26:18], 1'b0}, span[27:18]);

  assign first_remainder = quotient_high ? {rising_remainder_high[7:0], rising_remainder[28:18]}
                                         : {falling_remainder_high[7:0], falling_remainder[28:18]};
  assign first_trial_low = quotient_high ? rising_trial[28:18] : falling_trial[28:18];
  assign first_trial_high = quotient_high ? rising_trial_high : falling_trial_high;
  assign first_bit = ~first_trial_high[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_remainder <= '0;
      s3_taken_trial <= '0;
      s3_kept_trial <= '0;
      s3_span <= '0;
      s3_quotient <= '0;
    end else begin
      s3_remainder <= first_bit ? {first_trial_high[7:0], first_trial_low} : {first_remainder[17:0], 1'b0};
      s3_taken_trial <= quotient_high ? rising_taken_low : falling_taken_low;
      s3_kept_trial <= quotient_high ? rising_kept_low : falling_kept_low;
      s3_span <= {span_high[7:0], span[28:18]};
      s3_quotient <= {quotient_high, first_bit};
    end
  end

  // S4 TO S9
  // Bits 5 to 0, one a stage. The last row needs only the high half of its
  // trial difference.
  row_t        s4_next;
  row_t        s5_next;
  row_t        s6_next;
  row_t        s7_next;
  row_t        s8_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  last_trial_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0] s4_remainder;
  logic [10:0] s4_trial;
  logic [18:0] s4_span;
  logic [2:0]  s4_quotient;
  logic [18:0] s5_remainder;
  logic [10:0] s5_trial;
  logic [18:0] s5_span;
  logic [3:0]  s5_quotient;
  logic [18:0] s6_remainder;
  logic [10:0] s6_trial;
  logic [18:0] s6_span;
  logic [4:0]  s6_quotient;
  logic [18:0] s7_remainder;
  logic [10:0] s7_trial;
  logic [18:0] s7_span;
  logic [5:0]  s7_quotient;
  logic [18:9] s8_remainder;
  logic        s8_trial_carry;
  logic [8:0]  s8_span;                  // bits 18:10
  logic [6:0]  s8_quotient;
  logic [7:0]  s9_quotient;

  assign s4_next = divide_row(s3_remainder, s3_quotient[0] ? s3_taken_trial : s3_kept_trial, s3_span);
  assign s5_next = divide_row(s4_remainder, s4_trial, s4_span);
  assign s6_next = divide_row(s5_remainder, s5_trial, s5_span);
  assign s7_next = divide_row(s6_remainder, s6_trial, s6_span);
  assign s8_next = divide_row(s7_remainder, s7_trial, s7_span);
  assign last_trial_high = select_sum(s8_remainder, ~{1'b0, s8_span}, s8_trial_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_remainder <= '0;
      s4_trial <= '0;
      s4_span <= '0;
      s4_quotient <= '0;
      s5_remainder <= '0;
      s5_trial <= '0;
      s5_span <= '0;
      s5_quotient <= '0;
      s6_remainder <= '0;
      s6_trial <= '0;
      s6_span <= '0;
      s6_quotient <= '0;
      s7_remainder <= '0;
      s7_trial <= '0;
      s7_span <= '0;
      s7_quotient <= '0;
      s8_remainder <= '0;
      s8_trial_carry <= 1'b0;
      s8_span <= '0;
      s8_quotient <= '0;
      s9_quotient <= '0;
    end else begin
      s4_remainder <= s4_next.remainder;
      s4_trial <= s4_next.trial;
      s4_span <= s3_span;
      s4_quotient <= {s3_quotient, s4_next.bit_value};
      s5_remainder <= s5_next.remainder;
      s5_trial <= s5_next.trial;
      s5_span <= s4_span;
      s5_quotient <= {s4_quotient, s5_next.bit_value};
      s6_remainder <= s6_next.remainder;
      s6_trial <= s6_next.trial;
      s6_span <= s5_span;
      s6_quotient <= {s5_quotient, s6_next.bit_value};
      s7_remainder <= s7_next.remainder;
      s7_trial <= s7_next.trial;
      s7_span <= s6_span;
      s7_quotient <= {s6_quotient, s7_next.bit_value};
      s8_remainder <= s8_next.remainder[18:9];
      s8_trial_carry <= s8_next.trial[10];
      s8_span <= s7_span[18:10];
      s8_quotient <= {s7_quotient, s8_next.bit_value};
      s9_quotient <= {s8_quotient, ~last_trial_high[9]};
    end
  end

  assign quotient_early = s8_quotient;
  assign quotient = s9_quotient;

endmodule
