// Position and speed divider, P then S through one carry-save SRT step.
module tbs_ratio_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_done,          // s7, AC and D complete at the next edge
  input  logic [29:0] frame_ac,            // AC
  input  logic [30:0] frame_difference,    // D = 2 AB - AC, signed, |D| below AC
  input  logic [4:0]  ac_shift,            // leading zeros of AC, at most 7 within its leading byte
  input  logic [31:0] speed_constant,      // K
  input  logic        speed_capture,       // K is the frame's own if the frame completes
  output logic        position_valid,      // P is written into the lane at the coming edge, 18
  output logic        speed_valid,         // S is written into the lane at the coming edge, 27
  output logic        result_speed,        // the result is S
  output logic        result_less,         // take the result from Q - 1
  output logic [16:0] result_high,         // {saturated, word} from Q
  output logic [16:0] result_low           // {saturated, word} from Q - 1
);

  // SEQUENCE
  // Edge numbers count from the edge that loads the confirming sample of
  // stripe C3 into the input register. Frames are at least 36 edges apart,
  // so one division pair is in flight at a time. The operands are scaled
  // and loaded at edge 9, P steps at edges 10 to 17 and is corrected on its
  // way into the report lane at 18, where S is loaded, and S steps at 19 to
  // 26 and is corrected into the lane at 27.
  // The controls are decoded from the count, not registered, so that no
  // single flop drives a whole residual.
  logic [5:0] edge_number;
  logic       load_position;          // the residual takes P's dividend at the coming edge
  logic       load_speed;             // the residual takes S's dividend at the coming edge
  logic       stepping;               // the residual takes two steps at the coming edge
  logic       speed_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_number <= '0;
    end else if (frame_done) begin
      edge_number <= 6'd8;
    end else if (edge_number != 6'd0) begin
      edge_number <= edge_number == 6'd26 ? 6'd0 : edge_number + 6'd1;
    end
  end

  assign load_position = edge_number == 6'd8;
  assign load_speed = edge_number == 6'd17;
  assign stepping = (edge_number >= 6'd9 && edge_number <= 6'd16) || (edge_number >= 6'd18 && edge_number <= 6'd25);
  assign speed_phase = edge_number >= 6'd18;

  // SCALING
  // Both divisors are normalized to [2^30, 2^31) and the dividends shifted
  // with them, which leaves the quotients unchanged. The framer counts the
  // leading zeros of AC as it completes the sum, and the shift puts the
  // leading one at bit 29 as the residual is loaded. P divides by 2 AC and
  // S by AC, so both share the normalized divisor 2^(shift + 1) AC. The
  // sign of D is held for the correction.
  logic [29:0] scaled_ac;
  logic [30:0] scaled_difference;
  logic        position_negative;

  assign scaled_ac = frame_ac << ac_shift;
  assign scaled_difference = frame_difference << ac_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_negative <= 1'b0;
    end else if (load_position) begin
      position_negative <= frame_difference[30];
    end
  end

  // K is taken while the C3 peak is at s5, the edge at which the frame's K
  // is in force, and scaled in place as the position residual is loaded.
  logic [46:0] speed_dividend;
  logic        speed_overflow;         // K / AC reaches 2^16

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      speed_dividend <= '0;
      speed_overflow <= 1'b0;
    end else begin
      if (speed_capture) begin
        speed_dividend <= {15'd0, speed_constant};
      end else if (load_position) begin
        speed_dividend <= speed_dividend << ac_shift;
      end
      if (load_position) begin
        speed_overflow <= {14'd0, speed_dividend[31:16]} >= frame_ac;
      end
    end
  end

  // DIVIDENDS
  // P's dividend is 2^16 D + AC for D >= 0. For D < 0 it is 2^16 |D| - AC,
  // one divisor less, which gives q - 1, so the inverted quotient is -q.
  // The dividend is loaded as a carry-save pair with 16 fraction bits.
  // Inverting D and AC leaves two ones to add (2^16 and 1), which a
  // carry-save row takes with the two vectors.
  logic [48:0] position_x;
  logic [48:0] position_y;
  logic [48:0] position_z;
  logic [48:0] position_sum;
  logic [48:0] position_carry;
  logic [48:0] initial_sum;
  logic [48:0] initial_carry;

  assign position_x = {{2{scaled_difference[30] ^ frame_difference[30]}}, scaled_difference ^ {31{frame_difference[30]}},
                       16'd0};
  assign position_y = {19'd0, scaled_ac} ^ {49{frame_difference[30]}};
  assign position_z = frame_difference[30] ? 49'h10001 : 49'd0;
  assign position_sum = position_x ^ position_y ^ position_z;
  assign position_carry = {position_x[47:0] & position_y[47:0] | position_x[47:0] & position_z[47:0]
                           | position_y[47:0] & position_z[47:0], 1'b0};

  always_comb begin
    if (load_position) begin
      initial_sum = position_sum;
      initial_carry = position_carry;
    end else if (load_speed) begin
      initial_sum = {1'b0, speed_dividend, 1'b0};
      initial_carry = '0;
    end else begin
      initial_sum = '0;
      initial_carry = '0;
    end
  end

  // SRT STEPS
  // Radix 2 with digits -1, 0 and 1 on a carry-save residual w, |w| <= d.
  // The digit comes from the top four bits of each vector of 2w, which
  // give 2w to within 1/2 of d's scale:
  //   estimate >= 0        digit  1
  //   estimate = -1/2      digit  0
  //   estimate <= -1       digit -1
  // Two steps are taken an edge. The second estimate is formed for all
  // three first digits beside the first, from the top bits alone, and the
  // first digit picks one. The quotient is kept as Q and Q - 1, so no digit
  // needs a carry. The dividend's fraction bits enter one a step below the
  // residual.
  typedef struct packed {
    logic [32:0] residual_sum;
    logic [32:0] residual_carry;
    logic [16:0] quotient;
    logic [16:0] quotient_less;         // quotient - 1
  } divide_t;

  // {plus, minus} of an estimate
  function automatic logic [1:0] digit(logic [3:0] estimate);
    return {~estimate[3], estimate[3] & (estimate != 4'b1111)};
  endfunction

  // The multiple of d that a digit subtracts, in 34 bits
  function automatic logic [33:0] multiple(logic [1:0] digit_value, logic [30:0] divisor);
    return ({3'b000, divisor} ^ {34{digit_value[1]}}) & {34{digit_value[1] | digit_value[0]}};
  endfunction

  // {Q, Q - 1} after one more digit
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [33:0] append_digit(logic [16:0] quotient_value, logic [16:0] quotient_less_value,
                                               logic [1:0] digit_value);
    if (digit_value[1]) begin
      return {quotient_value[15:0], 1'b1, quotient_value[15:0], 1'b0};
    end
    if (digit_value[0]) begin
      return {quotient_less_value[15:0], 1'b1, quotient_less_value[15:0], 1'b0};
    end
    return {quotient_value[15:0], 1'b0, quotient_less_value[15:0], 1'b1};
  endfunction

  // The second estimate after a first step with the given multiple, from
  // bits 33:28 of the doubled vectors
  function automatic logic [3:0] next_estimate(logic [5:0] sum_top, logic [5:0] carry_top,
                                               logic [5:0] multiple_top);
    logic [5:0] partial_sum;
    logic [5:0] partial_carry;
    partial_sum = sum_top ^ carry_top ^ multiple_top;
    partial_carry = sum_top & carry_top | sum_top & multiple_top | carry_top & multiple_top;
    return partial_sum[4:1] + partial_carry[3:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic divide_t divide_pair(divide_t state, logic [1:0] sum_in, logic [1:0] carry_in,
                                          logic [30:0] divisor);
    logic [33:0] sum_doubled;
    logic [33:0] carry_doubled;
    logic [1:0]  first_digit;
    logic [1:0]  second_digit;
    logic [1:0]  plus_next;
    logic [1:0]  zero_next;
    logic [1:0]  minus_next;
    logic [33:0] first_multiple;
    logic [33:0] second_multiple;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] subtracted;
    logic [33:0] added;
    logic [33:0] middle_sum;
    logic [33:0] middle_carry;
    logic [33:0] next_sum;
    logic [33:0] next_carry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [33:0] middle_sum_doubled;
    logic [33:0] middle_carry_doubled;
    logic [33:0] middle_quotient;
    divide_t     next;
    sum_doubled = {state.residual_sum, sum_in[1]};
    carry_doubled = {state.residual_carry, carry_in[1]};
    subtracted = multiple(2'b10, divisor);
    added = multiple(2'b01, divisor);
    first_digit = digit(sum_doubled[33:30] + carry_doubled[33:30]);
    plus_next = digit(next_estimate(sum_doubled[33:28], carry_doubled[33:28], subtracted[33:28]));
    zero_next = digit(next_estimate(sum_doubled[33:28], carry_doubled[33:28], 6'd0));
    minus_next = digit(next_estimate(sum_doubled[33:28], carry_doubled[33:28], added[33:28]));
    if (first_digit[1]) begin
      second_digit = plus_next;
    end else if (first_digit[0]) begin
      second_digit = minus_next;
    end else begin
      second_digit = zero_next;
    end
    first_multiple = multiple(first_digit, divisor);
    middle_sum = sum_doubled ^ carry_doubled ^ first_multiple;
    middle_carry = {sum_doubled[32:0] & carry_doubled[32:0] | sum_doubled[32:0] & first_multiple[32:0]
                    | carry_doubled[32:0] & first_multiple[32:0], first_digit[1]};
    middle_sum_doubled = {middle_sum[32:0], sum_in[0]};
    middle_carry_doubled = {middle_carry[32:0], carry_in[0]};
    second_multiple = multiple(second_digit, divisor);
    next_sum = middle_sum_doubled ^ middle_carry_doubled ^ second_multiple;
    next_carry = {middle_sum_doubled[32:0] & middle_carry_doubled[32:0]
                  | middle_sum_doubled[32:0] & second_multiple[32:0]
                  | middle_carry_doubled[32:0] & second_multiple[32:0], second_digit[1]};
    next.residual_sum = next_sum[32:0];
    next.residual_carry = next_carry[32:0];
    middle_quotient = append_digit(state.quotient, state.quotient_less, first_digit);
    {next.quotient, next.quotient_less} = append_digit(middle_quotient[33:17], middle_quotient[16:0],
                                                       second_digit);
    return next;
  endfunction

  // S9
  // The residual registers take two steps an edge, or the next dividend.
  // Between divisions they load zero and stay still.
  divide_t     s9_state;
  logic [15:0] s9_fraction_sum;
  logic [15:0] s9_fraction_carry;
  logic [30:0] s9_divisor;
  divide_t     step_pair;

  assign step_pair = divide_pair(s9_state, s9_fraction_sum[15:14], s9_fraction_carry[15:14], s9_divisor);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_state <= '0;
      s9_fraction_sum <= '0;
      s9_fraction_carry <= '0;
      s9_divisor <= '0;
    end else begin
      if (stepping) begin
        s9_state <= step_pair;
        s9_fraction_sum <= {s9_fraction_sum[13:0], 2'b00};
        s9_fraction_carry <= {s9_fraction_carry[13:0], 2'b00};
      end else begin
        s9_state.residual_sum <= initial_sum[48:16];
        s9_state.residual_carry <= initial_carry[48:16];
        s9_state.quotient <= '0;
        s9_state.quotient_less <= '1;
        s9_fraction_sum <= initial_sum[15:0];
        s9_fraction_carry <= initial_carry[15:0];
      end
      if (load_position) begin
        s9_divisor <= {scaled_ac, 1'b0};
      end
    end
  end

  // CORRECTION
  // The last residual lies in [-d, d). A negative one means the quotient
  // is one too high, so Q - 1 is taken. Both results are formed ahead, and
  // the report writer picks one by the sign of the residual in its last
  // multiplexer, so the carry of the residual is the only deep path into the
  // lane.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] residual;
  /* verilator lint_on UNUSEDSIGNAL */

  // {saturated, word} of a quotient
  function automatic logic [16:0] result_word(logic [16:0] quotient_value, logic speed_word,
                                              logic negative, logic overflow);
    logic [16:0] signed_value;
    logic        saturated;
    signed_value = negative ? ~quotient_value : quotient_value;
    saturated = signed_value[16] ^ signed_value[15];
    if (speed_word) begin
      return overflow ? 17'h1FFFF : {1'b0, quotient_value[15:0]};
    end
    if (saturated) begin
      return {1'b1, signed_value[16] ? 16'h8000 : 16'h7FFF};
    end
    return {1'b0, signed_value[15:0]};
  endfunction

  assign residual = s9_state.residual_sum + s9_state.residual_carry;
  assign result_less = residual[32];
  assign result_high = result_word(s9_state.quotient, speed_phase, position_negative, speed_overflow);
  assign result_low = result_word(s9_state.quotient_less, speed_phase, position_negative, speed_overflow);
  assign result_speed = speed_phase;

  // RESULTS
  assign position_valid = edge_number == 6'd17;
  assign speed_valid = edge_number == 6'd26;

endmodule
