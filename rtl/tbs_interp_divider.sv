// Pipelined restoring divider for the peak fraction, bits 7 and 6 singly, then two a stage.
module tbs_interp_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quotient_high,       // s2, quotient bit 7
  input  logic [29:0] span,                // s2, divisor s as a split sum
  input  logic [29:0] rising_remainder,    // s2, remainder after bit 7 if it is one, split
  input  logic [29:0] falling_remainder,   // s2, remainder after bit 7 if it is zero, split
  input  logic [29:0] rising_trial,        // s2, trial difference of bit 6 if bit 7 is one, split
  input  logic [29:0] falling_trial,       // s2, trial difference of bit 6 if bit 7 is zero, split
  output logic [7:0]  quotient_next,       // s5, floor(256 a / s) ahead of its register
  output logic [7:0]  s6_quotient
);

  // SUMS
  // A split sum holds the low 11 bits of a 20-bit sum, the carry out of
  // them, and the two high parts of 9 bits that are still to be added.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [8:0] high_part(logic [29:0] value);
    return value[17:9] + value[8:0] + {8'd0, value[29]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A 22-bit sum whose upper 11 bits are formed for both carries and picked
  // by the carry out of the lower 11, because the mapper folds a plain adder
  // of this width back into a ripple chain.
  function automatic logic [21:0] select_sum(logic [21:0] x, logic [21:0] y, logic carry_in);
    logic [11:0] low;
    logic [10:0] high_plain;
    logic [10:0] high_carried;
    low = {1'b0, x[10:0]} + {1'b0, y[10:0]} + {11'd0, carry_in};
    high_plain = x[21:11] + y[21:11];
    high_carried = x[21:11] + y[21:11] + 11'd1;
    return {low[11] ? high_carried : high_plain, low[10:0]};
  endfunction

  // RADIX-4 ROW
  // Two restoring rows at once. The differences 4R - s, 4R - 2s and 4R - 3s
  // are formed side by side, and the largest multiple that leaves no borrow
  // gives the two bits. 3s is formed once, at s3. The next remainder is
  // 4R - 3s or 4R - 2s when the second bit of the pair is one, else 4R - s or
  // 4R, so the row hands on both halves of that choice and the bit. It stays
  // below s, so 19 bits hold it.
  typedef struct packed {
    logic [18:0] upper;
    logic [18:0] lower;
    logic [1:0]  bits;
  } row_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic row_t divide_pair(logic [18:0] remainder_value, logic [18:0] span_value,
                                      logic [20:0] triple_value);
    logic [21:0] four;
    logic [21:0] single;
    logic [21:0] double;
    logic [21:0] triple;
    logic [21:0] less_single;
    logic [21:0] less_double;
    logic [21:0] less_triple;
    logic        take_single;
    logic        take_double;
    logic        take_triple;
    row_t        result;
    four = {1'b0, remainder_value, 2'b00};
    single = ~{3'b000, span_value};
    double = ~{2'b00, span_value, 1'b0};
    triple = ~{1'b0, triple_value};
    less_single = select_sum(four, single, 1'b1);
    less_double = select_sum(four, double, 1'b1);
    less_triple = select_sum(four, triple, 1'b1);
    take_single = ~less_single[21];
    take_double = ~less_double[21];
    take_triple = ~less_triple[21];
    result.bits = {take_double, take_triple | take_single & ~take_double};
    result.upper = take_triple ? less_triple[18:0] : less_double[18:0];
    result.lower = take_single ? less_single[18:0] : four[18:0];
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // S3
  // Bit 6. The divisor and the remainder after bit 7 are resolved beside
  // the trial. Both candidates of the remainder and of the trial go through
  // their chains, and bit 7 picks after them. 3s is formed from the
  // resolved divisor, its low 11 bits straight from the registered low part.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  span_high;
  logic [8:0]  rising_remainder_high;
  logic [8:0]  falling_remainder_high;
  logic [18:0] first_remainder;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  rising_trial_high;
  logic [8:0]  falling_trial_high;
  logic [10:0] first_trial_low;
  logic [8:0]  first_trial_high;
  logic        first_bit;
  logic [12:0] triple_low;
  logic [9:0]  triple_high;
  logic [18:0] s3_remainder;
  logic [18:0] s3_span;
  logic [20:0] s3_triple;
  logic [1:0]  s3_quotient;

  assign span_high = high_part(span);
  assign rising_remainder_high = high_part(rising_remainder);
  assign falling_remainder_high = high_part(falling_remainder);
  assign rising_trial_high = high_part(rising_trial);
  assign falling_trial_high = high_part(falling_trial);

  assign first_remainder = quotient_high ? {rising_remainder_high[7:0], rising_remainder[28:18]}
                                         : {falling_remainder_high[7:0], falling_remainder[28:18]};
  assign first_trial_low = quotient_high ? rising_trial[28:18] : falling_trial[28:18];
  assign first_trial_high = quotient_high ? rising_trial_high : falling_trial_high;
  assign first_bit = ~first_trial_high[8];

  assign triple_low = {2'b00, span[28:18]} + {1'b0, span[28:18], 1'b0};
  assign triple_high = {1'b0, span_high[7:0], triple_low[11]} + {2'b00, span_high[7:0]} + {8'd0, triple_low[12], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_remainder <= '0;
      s3_span <= '0;
      s3_triple <= '0;
      s3_quotient <= '0;
    end else begin
      s3_remainder <= first_bit ? {first_trial_high[7:0], first_trial_low} : {first_remainder[17:0], 1'b0};
      s3_span <= {span_high[7:0], span[28:18]};
      s3_triple <= {triple_high, triple_low[10:0]};
      s3_quotient <= {quotient_high, first_bit};
    end
  end

  // S4 TO S6
  // Bits 5 and 4, 3 and 2, then 1 and 0. Each remainder is picked at the
  // start of the next stage, which leaves the last pair, whose remainder is
  // not needed, as deep as the others.
  row_t        s4_next;
  row_t        s5_next;
  /* verilator lint_off UNUSEDSIGNAL */
  row_t        s6_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0] s4_upper;
  logic [18:0] s4_lower;
  logic [18:0] s4_span;
  logic [20:0] s4_triple;
  logic [3:0]  s4_quotient;
  logic [18:0] s5_upper;
  logic [18:0] s5_lower;
  logic [18:0] s5_span;
  logic [20:0] s5_triple;
  logic [5:0]  s5_quotient;

  assign s4_next = divide_pair(s3_remainder, s3_span, s3_triple);
  assign s5_next = divide_pair(s4_quotient[1] ? s4_upper : s4_lower, s4_span, s4_triple);
  assign s6_next = divide_pair(s5_quotient[1] ? s5_upper : s5_lower, s5_span, s5_triple);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_upper <= '0;
      s4_lower <= '0;
      s4_span <= '0;
      s4_triple <= '0;
      s4_quotient <= '0;
      s5_upper <= '0;
      s5_lower <= '0;
      s5_span <= '0;
      s5_triple <= '0;
      s5_quotient <= '0;
      s6_quotient <= '0;
    end else begin
      s4_upper <= s4_next.upper;
      s4_lower <= s4_next.lower;
      s4_span <= s3_span;
      s4_triple <= s3_triple;
      s4_quotient <= {s3_quotient, s4_next.bits};
      s5_upper <= s5_next.upper;
      s5_lower <= s5_next.lower;
      s5_span <= s4_span;
      s5_triple <= s4_triple;
      s5_quotient <= {s4_quotient, s5_next.bits};
      s6_quotient <= quotient_next;
    end
  end

  assign quotient_next = {s5_quotient, s6_next.bits};

endmodule
