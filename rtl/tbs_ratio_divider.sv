// Position and speed divider, P then S through one radix-4 restoring step.
module tbs_ratio_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_done,          // s7
  input  logic [31:0] frame_ac,            // AC, below 2^30
  input  logic [31:0] frame_difference,    // D = 2 AB - AC, |D| below AC
  input  logic [31:0] speed_constant,      // K in force for the frame, read one edge after s8
  output logic        position_valid,      // edge 16
  output logic [15:0] position,
  output logic        position_saturated,
  output logic        speed_valid,         // edge 26
  output logic [15:0] speed,
  output logic        speed_saturated
);

  // The dividend's high part is the first partial remainder, and its low
  // 16 bits shift out two a step while the quotient bits shift in.
  typedef struct packed {
    logic [30:0] remainder;
    logic [15:0] bits;
  } divide_t;

  // One radix-4 step: the three trial differences are formed side by side
  // and the largest non-negative one is kept.
  function automatic divide_t divide_pair(divide_t state, logic [30:0] divisor_value,
                                          logic [32:0] triple_value);
    logic [32:0] widened;
    logic [32:0] single;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] minus_one;
    logic [33:0] minus_two;
    logic [33:0] minus_three;
    /* verilator lint_on UNUSEDSIGNAL */
    divide_t     result;
    widened = {state.remainder, state.bits[15:14]};
    single = {2'b00, divisor_value};
    minus_one = {1'b0, widened} - {1'b0, single};
    minus_two = {1'b0, widened} - {1'b0, divisor_value, 1'b0};
    minus_three = {1'b0, widened} - {1'b0, triple_value};
    result.bits = {state.bits[13:0], 2'b00};
    result.remainder = widened[30:0];
    if (!minus_three[33]) begin
      result.bits[1:0] = 2'd3;
      result.remainder = minus_three[30:0];
    end else if (!minus_two[33]) begin
      result.bits[1:0] = 2'd2;
      result.remainder = minus_two[30:0];
    end else if (!minus_one[33]) begin
      result.bits[1:0] = 2'd1;
      result.remainder = minus_one[30:0];
    end
    return result;
  endfunction

  // SEQUENCE
  // Edge numbers count from the edge that loads the confirming sample of
  // stripe C3 into the input register. Frames are at least 36 edges apart,
  // so one division pair is in flight at a time. P steps at edges 9 to 16
  // and S at edges 19 to 26, and each quotient is read from s9_state in the
  // cycle after its last step.
  logic [4:0] edge_number;
  logic       first_step;             // the step reads s8_state
  logic       next_step;              // the step reads s9_state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_number <= '0;
      first_step <= 1'b0;
      next_step <= 1'b0;
    end else begin
      if (frame_done) begin
        edge_number <= 5'd8;
      end else if (edge_number != 5'd0) begin
        edge_number <= edge_number == 5'd25 ? 5'd0 : edge_number + 5'd1;
      end
      first_step <= frame_done | (edge_number == 5'd17);
      next_step <= (edge_number >= 5'd8 && edge_number <= 5'd14) || (edge_number >= 5'd18 && edge_number <= 5'd24);
    end
  end

  // POSITION OPERANDS
  // For D >= 0 the dividend is W = 2^16 D + AC and q = floor(W / 2AC). For
  // D < 0 the dividend is -W, one divisor less, which gives q - 1, so the
  // bit-inverted quotient is -q. A negative -W means q = 0.
  logic        difference_negative;
  logic        ac_low_zero;
  logic [32:0] difference_wide;
  logic [32:0] ac_high_wide;
  logic [32:0] high_sum;              // D + AC[31:16]
  logic [32:0] high_sum_less_one;     // D + AC[31:16] - 1
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] operand_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] operand_low;

  assign difference_negative = frame_difference[31];
  assign ac_low_zero = frame_ac[15:0] == 16'd0;
  assign difference_wide = {frame_difference[31], frame_difference};
  assign ac_high_wide = {17'd0, frame_ac[31:16]};
  assign high_sum = difference_wide + ac_high_wide;

  // The high part of -W is -(D + AC[31:16]) when AC[15:0] is zero and one
  // less otherwise. Both are inversions of a sum formed beside high_sum
  // (adding all ones in a carry-save row), so no increment follows an adder.
  assign high_sum_less_one = (difference_wide ~^ ac_high_wide) + {difference_wide[31:0] | ac_high_wide[31:0], 1'b0};

  always_comb begin
    if (!difference_negative) begin
      operand_high = high_sum;
    end else if (ac_low_zero) begin
      operand_high = ~high_sum_less_one;
    end else begin
      operand_high = ~high_sum;
    end
  end

  assign operand_low = difference_negative ? 16'(~frame_ac[15:0] + 16'd1) : frame_ac[15:0];

  // S8
  // K replaces the operands once the first P step has read them. The
  // divisor halves to AC at edge 16, after the last P step.
  divide_t     s8_state;
  logic [30:0] s8_divisor;
  logic [32:0] s8_triple;              // three divisors
  logic        s8_negative;
  logic        s8_zero;
  logic        speed_overflow;        // K / AC reaches 2^16

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_state <= '0;
      s8_divisor <= '0;
      s8_triple <= '0;
      s8_negative <= 1'b0;
      s8_zero <= 1'b0;
      speed_overflow <= 1'b0;
    end else begin
      if (frame_done) begin
        s8_state <= {operand_high[30:0], operand_low};
        s8_divisor <= {frame_ac[29:0], 1'b0};
        s8_triple <= 33'({frame_ac[29:0], 2'b00}) + 33'({frame_ac[29:0], 1'b0});
        s8_negative <= difference_negative;
        s8_zero <= difference_negative & operand_high[32];
      end else if (edge_number == 5'd8) begin
        s8_state <= {15'd0, speed_constant};
      end
      if (edge_number == 5'd16) begin
        s8_divisor <= {1'b0, s8_divisor[30:1]};
        s8_triple <= {1'b0, s8_triple[32:1]};
      end
      if (edge_number == 5'd17) begin
        speed_overflow <= s8_divisor[30:16] == 15'd0 && s8_state.remainder[15:0] >= s8_divisor[15:0];
      end
    end
  end

  // S9
  // One step serves all sixteen steps. Between divisions the step input is
  // forced to zero, so the registers settle at zero and stop toggling, and
  // no hold enable sits in the step's path.
  divide_t step_input;
  divide_t step_next;
  divide_t s9_state;
  logic    s16_position_valid;
  logic    s16_speed_valid;

  assign step_input = ({47{first_step}} & s8_state) | ({47{next_step}} & s9_state);
  assign step_next = divide_pair(step_input, s8_divisor, s8_triple);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_state <= '0;
      s16_position_valid <= 1'b0;
      s16_speed_valid <= 1'b0;
    end else begin
      s9_state <= step_next;
      s16_position_valid <= edge_number == 5'd15;
      s16_speed_valid <= edge_number == 5'd25;
    end
  end

  // RESULTS
  logic [15:0] quotient;

  assign quotient = s9_state.bits;

  always_comb begin
    if (s8_zero) begin
      position = 16'd0;
    end else if (quotient[15]) begin
      position = s8_negative ? 16'h8000 : 16'h7FFF;
    end else begin
      position = s8_negative ? ~quotient : quotient;
    end
  end

  assign position_valid = s16_position_valid;
  assign position_saturated = ~s8_zero & quotient[15];
  assign speed_valid = s16_speed_valid;
  assign speed = speed_overflow ? 16'hFFFF : quotient;
  assign speed_saturated = speed_overflow;

endmodule
