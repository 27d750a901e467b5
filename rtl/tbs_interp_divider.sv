// Pipelined restoring divider for the peak fraction, two quotient bits a stage.
module tbs_interp_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] dividend,        // s2, below the divisor
  input  logic [18:0] divisor,         // s2
  input  logic [21:0] trial_three,     // s2, 4 dividend - 3 divisor
  output logic        quotient_high,   // s3, quotient bit 7
  output logic [5:0]  quotient_early,  // s5, quotient bits 7 to 2
  output logic [7:0]  quotient         // s6, floor(256 dividend / divisor)
);

  // One radix-4 step with zeros shifted in. The remainder stays below the
  // divisor, so 19 bits hold it.
  typedef struct packed {
    logic [18:0] remainder;
    logic [1:0]  bits;
  } step_t;

  // The three-divisor trial is passed in, because the first step takes it
  // ready-made from s2.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic step_t divide_pair(logic [18:0] remainder, logic [18:0] divisor_value,
                                        logic [21:0] minus_three);
    logic [20:0] widened;
    logic [21:0] minus_one;
    logic [21:0] minus_two;
    step_t       result;
    widened = {remainder, 2'b00};
    minus_one = {1'b0, widened} - {3'b000, divisor_value};
    minus_two = {1'b0, widened} - {2'b00, divisor_value, 1'b0};
    result.bits = 2'd0;
    result.remainder = widened[18:0];
    if (!minus_three[21]) begin
      result.bits = 2'd3;
      result.remainder = minus_three[18:0];
    end else if (!minus_two[21]) begin
      result.bits = 2'd2;
      result.remainder = minus_two[18:0];
    end else if (!minus_one[21]) begin
      result.bits = 2'd1;
      result.remainder = minus_one[18:0];
    end
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // STAGES
  step_t       s3_next;
  step_t       s4_next;
  step_t       s5_next;
  /* verilator lint_off UNUSEDSIGNAL */
  step_t       s6_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0] s3_remainder;
  logic [18:0] s3_divisor;
  logic [20:0] s3_triple;
  logic [1:0]  s3_quotient;
  logic [18:0] s4_remainder;
  logic [18:0] s4_divisor;
  logic [20:0] s4_triple;
  logic [3:0]  s4_quotient;
  logic [18:0] s5_remainder;
  logic [18:0] s5_divisor;
  logic [20:0] s5_triple;
  logic [5:0]  s5_quotient;
  logic [7:0]  s6_quotient;

  assign s3_next = divide_pair({1'b0, dividend}, divisor, trial_three);
  assign s4_next = divide_pair(s3_remainder, s3_divisor, {1'b0, s3_remainder, 2'b00} - {1'b0, s3_triple});
  assign s5_next = divide_pair(s4_remainder, s4_divisor, {1'b0, s4_remainder, 2'b00} - {1'b0, s4_triple});
  assign s6_next = divide_pair(s5_remainder, s5_divisor, {1'b0, s5_remainder, 2'b00} - {1'b0, s5_triple});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_remainder <= '0;
      s3_divisor <= '0;
      s3_triple <= '0;
      s3_quotient <= '0;
      s4_remainder <= '0;
      s4_divisor <= '0;
      s4_triple <= '0;
      s4_quotient <= '0;
      s5_remainder <= '0;
      s5_divisor <= '0;
      s5_triple <= '0;
      s5_quotient <= '0;
      s6_quotient <= '0;
    end else begin
      s3_remainder <= s3_next.remainder;
      s3_divisor <= divisor;
      s3_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      s3_quotient <= s3_next.bits;
      s4_remainder <= s4_next.remainder;
      s4_divisor <= s3_divisor;
      s4_triple <= s3_triple;
      s4_quotient <= {s3_quotient, s4_next.bits};
      s5_remainder <= s5_next.remainder;
      s5_divisor <= s4_divisor;
      s5_triple <= s4_triple;
      s5_quotient <= {s4_quotient, s5_next.bits};
      s6_quotient <= {s5_quotient, s6_next.bits};
    end
  end

  assign quotient_high = s3_quotient[1];
  assign quotient_early = s5_quotient;
  assign quotient = s6_quotient;

endmodule
