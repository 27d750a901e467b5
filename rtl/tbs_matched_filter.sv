// Transposed matched filter of one channel, with its active coefficients.
module tbs_matched_filter #(
  parameter int TAPS = tbs_pkg::TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic signed [7:0]  sample,            // s0 sample
  input  logic               taken,             // s0 sample is valid and the channel enabled
  input  logic [23:0]        sample_index,      // index of the s0 sample plus one
  input  logic               coeff_load,        // load the next coefficients at this edge
  input  logic [TAPS*6-1:0]  coeff_next,
  output logic               y_valid,           // a new output at this edge
  output logic signed [17:0] y_newest,          // y[n+1]
  output logic signed [17:0] y_last,            // y[n]
  output logic signed [17:0] y_before,          // y[n-1]
  output logic [23:0]        index_last         // index of the y[n] sample plus one
);

  // Tail partial sums hold fewer products, so they are kept narrower. One
  // product lies in -4064 to 4096.
  function automatic int partial_width(int products);
    return $clog2(4096 * products + 1) + 1;
  endfunction

  // Radix-4 Booth digits of a coefficient, {negative, two, one} for digits
  // 2, 1 and 0. The digit from bits 111 is taken as negative zero, which the
  // inverted row and its correction bit still sum to zero.
  function automatic logic [8:0] booth_digits(logic [5:0] coeff);
    logic [6:0] bits;
    logic [8:0] digits;
    bits = {coeff, 1'b0};
    for (int digit = 0; digit < 3; digit++) begin
      digits[3*digit + 2] = bits[2*digit + 2];
      digits[3*digit + 1] = bits[2*digit + 2] ? ~bits[2*digit + 1] & ~bits[2*digit] : bits[2*digit + 1] & bits[2*digit];
      digits[3*digit] = bits[2*digit + 1] ^ bits[2*digit];
    end
    return digits;
  endfunction

  // One tap, partial + coefficient * x. A negative digit selects the
  // inverted multiple, and the one that it lacks goes into a free low slot of
  // the row above (digits 0 and 1) or into the partial sum (digit 2, whose
  // weight has no free slot). Both are coefficient bits, known early. The
  // sign bits take the usual Booth extension, whose constants add up to 2^18
  // and vanish. The three rows meet in one carry-save level, the partial sum
  // joins at the second, and one carry-propagate add closes the sum.
  function automatic logic [17:0] tap_sum(logic [17:0] partial, logic [7:0] x,
                                          logic [2:0] one, logic [2:0] two, logic [2:0] negative);
    logic [9:0]  single;
    logic [9:0]  double;
    logic [9:0]  low_digit;
    logic [9:0]  middle_digit;
    logic [9:0]  top_digit;
    logic [17:0] low_row;
    logic [17:0] middle_row;
    logic [17:0] top_row;
    logic [17:0] partial_plus;
    logic [17:0] row_sum;
    logic [17:0] row_carry;
    logic [17:0] sum;
    logic [17:0] carry;

    single = 10'($signed(x));
    double = {single[8:0], 1'b0};
    low_digit = (single & {10{one[0]}} | double & {10{two[0]}}) ^ {10{negative[0]}};
    middle_digit = (single & {10{one[1]}} | double & {10{two[1]}}) ^ {10{negative[1]}};
    top_digit = (single & {10{one[2]}} | double & {10{two[2]}}) ^ {10{negative[2]}};

    low_row = {6'd0, ~low_digit[9], low_digit[9], low_digit[9], low_digit[8:0]};
    middle_row = {5'd0, 1'b1, ~middle_digit[9], middle_digit[8:0], 1'b0, negative[0]};
    top_row = {4'b1111, ~top_digit[9], top_digit[8:0], 1'b0, negative[1], 2'b00};
    partial_plus = partial + {13'd0, negative[2], 4'd0};

    row_sum = low_row ^ middle_row ^ top_row;
    row_carry = {low_row[16:0] & middle_row[16:0] | low_row[16:0] & top_row[16:0] | middle_row[16:0] & top_row[16:0], 1'b0};
    sum = row_sum ^ row_carry ^ partial_plus;
    carry = {row_sum[16:0] & row_carry[16:0] | row_sum[16:0] & partial_plus[16:0] | row_carry[16:0] & partial_plus[16:0], 1'b0};
    return sum + carry;
  endfunction

  // CLOCK GATES
  // The partial sums and the coefficients load on their own gated clocks,
  // so no enable mux sits in front of them and the enables each drive one
  // gate cell instead of a buffer tree.
  logic filter_clk;
  logic coeff_clk;

  tbs_clock_gate u_gate (
    .clk         (clk),
    .enable      (taken),
    .scan_enable (scan_enable),
    .gclk        (filter_clk)
  );

  tbs_clock_gate u_gate_coeff (
    .clk         (clk),
    .enable      (coeff_load),
    .scan_enable (scan_enable),
    .gclk        (coeff_clk)
  );

  // TAPS
  logic signed [17:0] s1_sum_chain [TAPS+1];  // registered partial sums, sign-extended

  assign s1_sum_chain[TAPS] = '0;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    localparam int WIDTH = partial_width(TAPS - tap);

    logic [2:0]              one;
    logic [2:0]              two;
    logic [2:0]              negative;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0]             sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [WIDTH-1:0] s1_partial;

    always_ff @(posedge coeff_clk or negedge rst_n) begin
      if (!rst_n) begin
        one <= '0;
        two <= '0;
        negative <= '0;
      end else begin
        {negative[2], two[2], one[2], negative[1], two[1], one[1], negative[0], two[0], one[0]}
          <= booth_digits(coeff_next[tap*6 +: 6]);
      end
    end

    assign sum = tap_sum(s1_sum_chain[tap+1], sample, one, two, negative);

    always_ff @(posedge filter_clk or negedge rst_n) begin
      if (!rst_n) begin
        s1_partial <= '0;
      end else begin
        s1_partial <= WIDTH'(sum);
      end
    end

    assign s1_sum_chain[tap] = 18'(s1_partial);
  end

  // OUTPUT HISTORY
  logic signed [17:0] s1_last;
  logic signed [17:0] s1_before;
  logic [23:0]        s1_index;
  logic [23:0]        s1_index_last;

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_last <= '0;
      s1_before <= '0;
      s1_index <= '0;
      s1_index_last <= '0;
    end else begin
      s1_last <= s1_sum_chain[0];
      s1_before <= s1_last;
      s1_index <= sample_index;
      s1_index_last <= s1_index;
    end
  end

  logic s1_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_taken <= 1'b0;
    end else begin
      s1_taken <= taken;
    end
  end

  assign y_valid = s1_taken;
  assign y_newest = s1_sum_chain[0];
  assign y_last = s1_last;
  assign y_before = s1_before;
  assign index_last = s1_index_last;

endmodule
