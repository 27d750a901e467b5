// Shifts a pseudo-random stream through all eight scan chains of the netlist at once.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 40;

  logic       test_clock = 1'b0;
  logic       reset_n = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // DESIGN
  // Both clock ports take the tester's clock, as in shift mode. Functional
  // inputs are held at zero.
  tbs_top u_dut (
    .clk_servo      (test_clock),
    .rst_servo_n    (reset_n),
    .servo_sample0  (8'd0),
    .servo_sample1  (8'd0),
    .servo_sample2  (8'd0),
    .servo_sample3  (8'd0),
    .servo_valid    (4'd0),
    .clk_fabric     (test_clock),
    .rst_fabric_n   (reset_n),
    .fab_in_data    (64'd0),
    .fab_in_valid   (1'b0),
    .fab_in_ready   (),
    .fab_out_data   (),
    .fab_out_valid  (),
    .fab_out_ready  (1'b0),
    .test_mode      (1'b1),
    .scan_enable    (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) test_clock = ~test_clock;

  // STIMULUS AND CHECK
  // Bit n enters scan_in before rising edge n, so before edge n + L the
  // chain's scan_out must show bit n.
  localparam int CYCLES = `CYCLES;

  int lengths [CHAINS];
  logic [CYCLES-1:0] stream [CHAINS];
  logic [15:0] lfsr [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int failed;
  int total;
  logic expected;

  initial begin
    lengths = '{`LENGTH0, `LENGTH1, `LENGTH2, `LENGTH3, `LENGTH4, `LENGTH5, `LENGTH6, `LENGTH7};
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) << 4);
      stream[chain] = '0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end

    // Reset with test_mode high reaches every flop straight from the pins.
    reset_n = 1'b0;
    repeat (2) @(negedge test_clock);
    reset_n = 1'b1;
    @(negedge test_clock);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 500 == 0) begin
        $display("cycle %0d of %0d", cycle, CYCLES);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          compared[chain] = compared[chain] + 1;
          expected = stream[chain][cycle - lengths[chain]];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain] = unknown[chain] + 1;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        stream[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(negedge test_clock);
    end

    // REPORT
    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown",
               chain, lengths[chain], compared[chain], mismatches[chain], unknown[chain]);
      total = total + mismatches[chain] + unknown[chain];
      if (mismatches[chain] + unknown[chain] > 0 || compared[chain] < lengths[chain]) begin
        failed = failed + 1;
      end
    end
    $display("FIGURE scan_shift_errors %0d", total);
    if (failed > 0) begin
      $display("FAIL scan_shift: %0d chains do not shift", failed);
    end else begin
      $display("PASS scan_shift: every chain shifts its stream with a latency of its length");
    end
    $finish;
  end

endmodule
