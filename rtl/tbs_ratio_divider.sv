// Position and speed divider, P then S through one radix-4 restoring pipeline.
module tbs_ratio_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_done,          // s7
  input  logic [31:0] frame_ac,            // AC, below 2^30
  input  logic [31:0] frame_difference,    // D = 2 AB - AC, |D| below AC
  input  logic [31:0] speed_constant,      // K in force for the frame, read one edge after s8
  output logic        position_valid,      // edge 15
  output logic [15:0] position,
  output logic        position_saturated,
  output logic        speed_valid,         // edge 25
  output logic [15:0] speed,
  output logic        speed_saturated
);

  // The dividend's high part is the first partial remainder, and its low
  // 16 bits shift out two a stage while the quotient bits shift in.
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
  // so one division pair is in flight at a time.
  logic [4:0] edge_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_number <= '0;
    end else if (frame_done) begin
      edge_number <= 5'd8;
    end else if (edge_number != 5'd0) begin
      edge_number <= edge_number == 5'd25 ? 5'd0 : edge_number + 5'd1;
    end
  end

  // POSITION OPERANDS
  // For D >= 0 the dividend is W = 2^16 D + AC and q = floor(W / 2AC). For
  // D < 0 the dividend is -W, one divisor less, which gives q - 1, so the
  // bit-inverted quotient is -q. A negative -W means q = 0.
  logic        s7_negative;
  logic        ac_low_zero;
  logic [16:0] ac_high_negated;       // (AC[15:0] == 0) - AC[31:16]
  logic [32:0] difference_wide;
  logic [32:0] ac_high_wide;
  logic [32:0] high_positive;
  logic [32:0] high_negative;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] operand_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] operand_low;

  assign s7_negative = frame_difference[31];
  assign ac_low_zero = frame_ac[15:0] == 16'd0;
  assign ac_high_negated = 17'(ac_low_zero) - {1'b0, frame_ac[31:16]};
  assign difference_wide = {frame_difference[31], frame_difference};
  assign ac_high_wide = {17'd0, frame_ac[31:16]};
  assign high_positive = difference_wide + ac_high_wide;
  assign high_negative = ~difference_wide + 33'(signed'(ac_high_negated));
  assign operand_high = s7_negative ? high_negative : high_positive;
  assign operand_low = s7_negative ? 16'(~frame_ac[15:0] + 16'd1) : frame_ac[15:0];

  // S8
  // After P leaves s8, s8 takes K, and S starts from there at edge 18.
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
        s8_negative <= s7_negative;
        s8_zero <= s7_negative & operand_high[32];
      end else if (edge_number == 5'd8) begin
        s8_state <= {15'd0, speed_constant};
      end
      if (edge_number == 5'd16) begin
        s8_divisor <= {1'b0, s8_divisor[30:1]};
        s8_triple <= {1'b0, s8_triple[32:1]};
      end
      if (edge_number == 5'd17) begin
        speed_overflow <= s8_state.remainder >= s8_divisor;
      end
    end
  end

  // S9 TO S15
  // The stages run every cycle. P passes them at edges 9 to 15, S at 19 to 25.
  divide_t s9_state;
  divide_t s10_state;
  divide_t s11_state;
  divide_t s12_state;
  divide_t s13_state;
  divide_t s14_state;
  divide_t s15_state;
  logic    s15_position_valid;
  logic    s15_speed_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_state <= '0;
      s10_state <= '0;
      s11_state <= '0;
      s12_state <= '0;
      s13_state <= '0;
      s14_state <= '0;
      s15_state <= '0;
      s15_position_valid <= 1'b0;
      s15_speed_valid <= 1'b0;
    end else begin
      s9_state <= divide_pair(s8_state, s8_divisor, s8_triple);
      s10_state <= divide_pair(s9_state, s8_divisor, s8_triple);
      s11_state <= divide_pair(s10_state, s8_divisor, s8_triple);
      s12_state <= divide_pair(s11_state, s8_divisor, s8_triple);
      s13_state <= divide_pair(s12_state, s8_divisor, s8_triple);
      s14_state <= divide_pair(s13_state, s8_divisor, s8_triple);
      s15_state <= divide_pair(s14_state, s8_divisor, s8_triple);
      s15_position_valid <= edge_number == 5'd14;
      s15_speed_valid <= edge_number == 5'd24;
    end
  end

  // LAST STEP
  // The last two quotient bits go straight into the report word.
  /* verilator lint_off UNUSEDSIGNAL */
  divide_t     last_state;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] quotient;

  assign last_state = divide_pair(s15_state, s8_divisor, s8_triple);
  assign quotient = last_state.bits;

  // RESULTS
  always_comb begin
    if (s8_zero) begin
      position = 16'd0;
    end else if (quotient[15]) begin
      position = s8_negative ? 16'h8000 : 16'h7FFF;
    end else begin
      position = s8_negative ? ~quotient : quotient;
    end
  end

  assign position_valid = s15_position_valid;
  assign position_saturated = ~s8_zero & quotient[15];
  assign speed_valid = s15_speed_valid;
  assign speed = speed_overflow ? 16'hFFFF : quotient;
  assign speed_saturated = speed_overflow;

endmodule
