// Four-state check that no control output of tbs_top is unknown after reset.
`timescale 1ns/1ps
module tbs_reset_check;

  logic        clk_servo = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_servo_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic [7:0]  servo_sample0 = 8'd0;
  logic [7:0]  servo_sample1 = 8'd0;
  logic [7:0]  servo_sample2 = 8'd0;
  logic [7:0]  servo_sample3 = 8'd0;
  logic [3:0]  servo_valid = 4'd0;
  logic [63:0] fab_in_data = 64'd0;
  logic        fab_in_valid = 1'b0;
  logic        fab_in_ready;
  logic [63:0] fab_out_data;
  logic        fab_out_valid;
  logic        fab_out_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_enable = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  tbs_top dut (.*);

  always #3.57 clk_servo = ~clk_servo;
  initial #1.3 forever #5 clk_fabric = ~clk_fabric;

  // CHECKS AFTER RESET
  // A reduction XOR is unknown when any bit is, which avoids $isunknown on
  // concatenations in Icarus.
  integer failures = 0;
  logic   checking = 1'b0;

  always @(posedge clk_fabric) begin
    if (checking) begin
      if ((^{fab_in_ready, fab_out_valid, scan_out}) === 1'bx) begin
        $display("FOURSTATE FAIL %0t unknown control output: fab_in_ready=%b fab_out_valid=%b scan_out=%b",
                 $time, fab_in_ready, fab_out_valid, scan_out);
        failures = failures + 1;
      end
      if (fab_out_valid === 1'b1 && (^fab_out_data) === 1'bx) begin
        $display("FOURSTATE FAIL %0t unknown fab_out_data while valid", $time);
        failures = failures + 1;
      end
    end
  end

  // SEQUENCE
  integer wait_cycles;
  logic   answered;

  initial begin
    repeat (20) @(posedge clk_fabric);
    @(negedge clk_servo) rst_servo_n = 1'b1;
    @(negedge clk_fabric) rst_fabric_n = 1'b1;
    repeat (4) @(posedge clk_fabric);
    checking = 1'b1;

    // read ID in the first cycles after reset
    @(negedge clk_fabric);
    fab_in_data = {2'b10, 6'h02, 8'h00, 16'h0000, 32'h0};
    fab_in_valid = 1'b1;
    wait_cycles = 0;
    while (fab_in_ready !== 1'b1 && wait_cycles < 200) begin
      @(negedge clk_fabric);
      wait_cycles = wait_cycles + 1;
    end
    @(negedge clk_fabric);
    fab_in_valid = 1'b0;

    answered = 1'b0;
    wait_cycles = 0;
    while (!answered && wait_cycles < 400) begin
      @(posedge clk_fabric);
      if (fab_out_valid === 1'b1) begin
        answered = 1'b1;
        if (fab_out_data !== 64'h0000_0000_5442_5331) begin
          $display("FOURSTATE FAIL ID response %h", fab_out_data);
          failures = failures + 1;
        end
      end
      wait_cycles = wait_cycles + 1;
    end
    if (!answered) begin
      $display("FOURSTATE FAIL no response to the ID read");
      failures = failures + 1;
    end

    repeat (200) @(posedge clk_fabric);
    if (failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL %0d failures", failures);
    $finish;
  end

endmodule
