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

    logic signed [5:0]       coeff;
    logic signed [13:0]      product;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [17:0]      sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [WIDTH-1:0] s1_partial;

    assign product = coeff * sample;
    assign sum = s1_sum_chain[tap+1] + 18'(product);

    always_ff @(posedge coeff_clk or negedge rst_n) begin
      if (!rst_n) begin
        coeff <= '0;
      end else begin
        coeff <= coeff_next[tap*6 +: 6];
      end
    end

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
