// Runs the peak detector's interpolation against floor(256 a / (a + b)).
module tbs_interp_check;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               y_valid = 1'b0;
  logic signed [17:0] y_newest = '0;
  logic signed [17:0] y_last = '0;
  logic signed [17:0] y_before = '0;
  logic [23:0]        index_last = '0;
  logic               s2_peak_found;
  logic               s3_early_peak;
  logic [23:0]        s3_early_stamp;
  logic               s5_late_peak;
  logic [7:0]         time_low_next;
  logic               s6_peak_valid;
  logic [31:0]        s6_peak_time;
  logic [10:0]        s6_peak_amplitude;

  tbs_peak_detector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .y_valid        (y_valid),
    .y_newest       (y_newest),
    .y_last         (y_last),
    .y_before       (y_before),
    .index_last     (index_last),
    .threshold      (16'd0),
    .s2_peak_found  (s2_peak_found),
    .s3_early_peak  (s3_early_peak),
    .s3_early_stamp (s3_early_stamp),
    .s5_late_peak   (s5_late_peak),
    .time_low_next  (time_low_next),
    .s6_peak_valid  (s6_peak_valid),
    .s6_peak_time   (s6_peak_time),
    .s6_peak_amplitude (s6_peak_amplitude)
  );

  always #1 clk = ~clk;

  // EXPECTED TIMES
  // T = 256 (i - 2) + r + 128 with the index i as it arrives, r = floor(256 a / s).
  logic [31:0] expected [$];
  logic [7:0]  early [$];
  int          checked = 0;
  int          failures = 0;

  function automatic logic [31:0] peak_time(int last, int previous, int newest, logic [23:0] index);
    longint a;
    longint s;
    longint fraction;
    a = longint'(last) - longint'(previous);
    s = a + longint'(last) - longint'(newest);
    fraction = (256 * a) / s;
    return ({8'd0, index} - 32'd2) * 32'd256 + 32'(fraction) + 32'd128;
  endfunction

  // The low byte of T leaves at s5 with its peak and the whole time at s6.
  always @(posedge clk) begin
    if (s5_late_peak) begin
      early.push_back(time_low_next);
    end
    if (s6_peak_valid) begin
      if (expected.size() == 0) begin
        $display("INTERP FAIL a peak with nothing expected");
        failures++;
      end else begin
        logic [31:0] want;
        want = expected.pop_front();
        if (s6_peak_time !== want) begin
          if (failures < 10) begin
            $display("INTERP FAIL got %08h, expected %08h", s6_peak_time, want);
          end
          failures++;
        end
        if (early.size() == 0 || early.pop_front() !== want[7:0]) begin
          if (failures < 10) begin
            $display("INTERP FAIL early low byte of %08h", want);
          end
          failures++;
        end
        checked++;
      end
    end
  end

  // STIMULUS
  task automatic offer(int last, int previous, int newest);
    @(negedge clk);
    y_valid = 1'b1;
    y_last = 18'(last);
    y_before = 18'(previous);
    y_newest = 18'(newest);
    index_last = 24'($urandom);
    expected.push_back(peak_time(last, previous, newest, index_last));
  endtask

  // A value of up to `bits` bits, spread over every magnitude
  function automatic int spread(int bits);
    int magnitude;
    magnitude = 1 + int'($urandom_range(bits - 1));
    return int'($urandom & ((32'd1 << magnitude) - 1));
  endfunction

  int last;
  int a;
  int b;
  int s;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Limits: a = 0, b = 1 with the widest a, a = b, the widest span
    offer(1, 1, 0);
    offer(131071, 131071, 131070);
    offer(131071, -131072, 131070);
    offer(131071, 131070, -131072);
    offer(131071, -131072, -131072);
    offer(1000, 0, 0);
    offer(1, -131072, 0);

    // Every quotient boundary 256 a = k s, and one below it, for spans of
    // every magnitude
    for (int magnitude = 1; magnitude <= 18; magnitude++) begin
      for (int k = 0; k < 256; k++) begin
        s = int'((32'd1 << magnitude) + ($urandom & ((32'd1 << magnitude) - 1)));
        if (s > 262142) s = 262142;
        if (s < 2) s = 2;
        a = (k * s + 255) / 256;
        b = s - a;
        if (b < 1) begin
          a = s - 1;
          b = 1;
        end
        if (a <= 131071 + 131072 && b <= 131071 + 131072) begin
          last = 131071;
          if (last - a >= -131072 && last - b >= -131072) begin
            offer(last, last - a, last - b);
            if (a > 0) offer(last, last - (a - 1), last - (b + 1));
          end
        end
      end
    end

    // Random peaks over every magnitude
    for (int count = 0; count < 400000; count++) begin
      last = 1 + spread(17);
      if (last > 131071) last = 131071;
      a = spread(18);
      b = 1 + spread(18);
      if (last - a < -131072) a = last + 131072;
      if (last - b < -131072) b = last + 131072;
      if (b < 1) b = 1;
      offer(last, last - a, last - b);
    end

    @(negedge clk);
    y_valid = 1'b0;
    repeat (10) @(negedge clk);

    if (failures == 0 && expected.size() == 0) begin
      $display("INTERP PASS %0d peaks", checked);
    end else begin
      $display("INTERP FAIL %0d of %0d peaks, %0d still expected", failures, checked, expected.size());
    end
    $finish;
  end

endmodule
