// Top-level testbench that replays one case of tests/cases and checks every outbound word.
`timescale 1ns/1ps

module tbs_tb;

  // SIZES AND LIMITS
  localparam int SERVO_DEPTH = 1 << 21;
  localparam int FABRIC_DEPTH = 1 << 16;
  localparam int REPORT_DEPTH = 1 << 16;
  localparam int RESPONSE_DEPTH = 1 << 16;
  localparam int DEFAULT_DRAIN = 4000;
  localparam int READY_RISE_LIMIT = 16;
  localparam int STALL_LIMIT = 50000;
  localparam realtime FABRIC_HALF = 5.0;
  localparam logic [31:0] LFSR_TAPS = 32'h80200003;

  // The fabric clock starts at an odd number of picoseconds, so with the
  // even-picosecond servo half period no fabric edge ever meets a servo edge.
  localparam realtime FABRIC_PHASE = 2.713;

  // DUT PORTS
  logic        clk_servo = 1'b0;
  logic        rst_servo_n = 1'b0;
  logic [7:0]  servo_sample0 = '0;
  logic [7:0]  servo_sample1 = '0;
  logic [7:0]  servo_sample2 = '0;
  logic [7:0]  servo_sample3 = '0;
  logic [3:0]  servo_valid = '0;
  logic        clk_fabric = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic [63:0] fab_in_data = '0;
  logic        fab_in_valid = 1'b0;
  wire         fab_in_ready;
  wire  [63:0] fab_out_data;
  wire         fab_out_valid;
  logic        fab_out_ready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_enable = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  tbs_top dut (
    .clk_servo     (clk_servo),
    .rst_servo_n   (rst_servo_n),
    .servo_sample0 (servo_sample0),
    .servo_sample1 (servo_sample1),
    .servo_sample2 (servo_sample2),
    .servo_sample3 (servo_sample3),
    .servo_valid   (servo_valid),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .fab_in_data   (fab_in_data),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE DATA
  logic [31:0]  meta [16];
  logic [39:0]  servo_lines [SERVO_DEPTH];
  logic [103:0] fabric_lines [FABRIC_DEPTH];
  logic [99:0]  report_lines [4 * REPORT_DEPTH];   // channel c from c * REPORT_DEPTH
  logic [131:0] response_lines [RESPONSE_DEPTH];
  int           n_servo = 0;
  int           n_fabric = 0;
  int           n_report [4];
  int           n_response = 0;
  int           drain_limit = 0;
  int           stall_limit = 0;

  // TIMELINE
  string   test_name;
  string   case_dir;
  realtime servo_period = 7.14;
  bit      finished = 0;
  bit      timeline_started = 0;
  int      servo_count = 0;          // clk_servo rising edges since time zero
  int      edge0_count = 0;
  int      servo_edge = -1;          // global edge number, edge 0 is the first release edge
  int      fabric_edge = 0;          // clk_fabric rising edges since time zero

  // RESET TRACKING
  int servo_fall_count = 0;
  int servo_rise_count = -1;
  bit servo_entered = 0;
  bit servo_released = 0;
  int servo_entry_fabric_edge = 0;
  int servo_release_fabric_edge = 0;
  int fabric_fall_edge = 0;
  int fabric_rise_edge = -1;
  bit released_once = 0;
  bit ready_rise_pending = 0;
  int ready_rise_count = 0;          // pulses after which fab_in_ready came back
  int ready_rise_worst = 0;          // most cycles it took
  int fabric_held_cycles = 0;        // cycles checked under each reset rule
  int servo_held_cycles = 0;

  // FABRIC DRIVER
  int          fabric_op = 0;
  bit          offering = 0;
  bit          accepted = 0;
  int          stall_cycles = 0;
  int          responses_owed = 0;
  logic [31:0] lfsr = 0;
  bit          stimulus_done = 0;
  int          drain_cycles = 0;

  // OUTBOUND CHECKING
  bit          prev_out_valid = 0;
  bit          prev_out_ready = 0;
  logic [63:0] prev_out_data = 0;
  logic [63:0] kept_out_data = 0;     // last word presented, zero after a fabric reset
  int          report_ptr [4];
  int          response_ptr = 0;
  int          words_received = 0;
  int          optional_skipped = 0;   // optional lines passed over
  int          inbound_accepted = 0;
  int          position_count = 0;
  int          latency_min = 0;
  int          latency_max = 0;
  logic [31:0] sample_count [4];
  bit          sample_count_seen [4];

  // DIRECTED CHECKS
  // Once the replayed words are matched, the replay drivers stand down and the
  // run's own checks drive the ports. Words taken then are queued here.
  bit          directed = 0;
  bit          directed_accepted = 0;
  logic [63:0] directed_words [$];
  realtime     fabric_rise_time = 0;

  // ENDING

  task automatic fail(input string reason);
    if (finished) return;
    finished = 1'b1;
    $display("BENCH FAIL %s: %s (servo edge %0d, fabric edge %0d, %0.1f ns)",
             test_name, reason, servo_edge, fabric_edge, $realtime);
    $finish;
  endtask

  task automatic finish_run();
    logic [99:0]  report;
    logic [131:0] response;
    real          samples_per_cycle;
    logic [63:0]  total;

    for (int c = 0; c < 4; c++) begin
      for (int i = report_ptr[c]; i < n_report[c]; i++) begin
        report = report_lines[c * REPORT_DEPTH + i];
        if (report[99:96] == 4'd0) begin
          fail($sformatf("report %0d of channel %0d never arrived (%016h)", i, c, report[63:0]));
          return;
        end
      end
    end
    for (int i = response_ptr; i < n_response; i++) begin
      response = response_lines[i];
      if (response[131:128] != 4'd3) begin
        fail($sformatf("response %0d never arrived (flag %0d, %016h)", i, response[131:128],
                       response[127:64]));
        return;
      end
    end

    $display("run %s: %0d servo edges, %0d words in, %0d words out, reports %0d/%0d/%0d/%0d, responses %0d, %0d optional lines skipped",
             test_name, servo_edge, inbound_accepted, words_received,
             report_ptr[0], report_ptr[1], report_ptr[2], report_ptr[3], response_ptr,
             optional_skipped);
    $display("run %s: %0d cycles under the fabric reset rule, %0d under the servo reset rule, ready back after %0d releases (at most %0d cycles)",
             test_name, fabric_held_cycles, servo_held_cycles, ready_rise_count, ready_rise_worst);

    if (position_count > 0) begin
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
    end

    if (meta[10] == 32'd1) begin
      total = '0;
      for (int c = 0; c < 4; c++) begin
        if (!sample_count_seen[c]) begin
          fail($sformatf("no SAMPLE_COUNT response of channel %0d for the throughput figure", c));
          return;
        end
        total += 64'(sample_count[c]);
      end
      if (meta[11] == 32'd0) begin
        fail("meta entry 11 (driven cycles) is zero");
        return;
      end
      samples_per_cycle = real'(total) / real'(meta[11]);
      $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
    end

    directed = 1'b1;
  endtask

  task automatic pass_run();
    if (finished) return;
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // CASE FILES

  function automatic bit is_hex(input byte ch);
    return (ch >= "0" && ch <= "9") || (ch >= "a" && ch <= "f") || (ch >= "A" && ch <= "F");
  endfunction

  // Every line must hold between min_digits and max_digits hex digits and
  // nothing else, and the count must match the meta entry.
  task automatic check_file(input string name, input int min_digits, input int max_digits,
                            input int expected_lines, output bit ok);
    int    fd;
    int    lines;
    int    length;
    string text;

    ok = 1'b0;
    fd = $fopen({case_dir, name}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s%s", case_dir, name));
      return;
    end
    lines = 0;
    while ($fgets(text, fd) != 0) begin
      length = text.len();
      if (length > 0 && text[length - 1] == "\n") length--;
      if (length > 0 && text[length - 1] == "\r") length--;
      if (length < min_digits || length > max_digits) begin
        $fclose(fd);
        fail($sformatf("%s line %0d has %0d characters, expected %0d to %0d hex digits",
                       name, lines + 1, length, min_digits, max_digits));
        return;
      end
      for (int i = 0; i < length; i++) begin
        if (!is_hex(text[i])) begin
          $fclose(fd);
          fail($sformatf("%s line %0d is not plain hex", name, lines + 1));
          return;
        end
      end
      lines++;
    end
    $fclose(fd);
    if (lines != expected_lines) begin
      fail($sformatf("%s has %0d lines, meta.hex says %0d", name, lines, expected_lines));
      return;
    end
    ok = 1'b1;
  endtask

  task automatic load_case();
    bit          ok;
    logic [7:0]  op;
    int          last_at;
    int          window;

    case_dir = {"tests/cases-1.1/", test_name, "/"};

    check_file("meta.hex", 1, 8, 16, ok);
    if (!ok) return;
    $readmemh({case_dir, "meta.hex"}, meta);
    n_servo = int'(meta[0]);
    n_fabric = int'(meta[1]);
    for (int c = 0; c < 4; c++) n_report[c] = int'(meta[2 + c]);
    n_response = int'(meta[6]);

    // sizes
    if (n_servo < 0 || n_servo > SERVO_DEPTH || n_fabric < 0 || n_fabric > FABRIC_DEPTH ||
        n_response < 0 || n_response > RESPONSE_DEPTH) begin
      fail("a line count in meta.hex exceeds the bench arrays");
      return;
    end
    for (int c = 0; c < 4; c++) begin
      if (n_report[c] < 0 || n_report[c] > REPORT_DEPTH) begin
        fail($sformatf("reports%0d.hex count exceeds the bench array", c));
        return;
      end
    end
    if (meta[7] > 32'd2) begin
      fail($sformatf("unknown fab_out_ready mode %0d", meta[7]));
      return;
    end

    // files
    check_file("servo.hex", 10, 10, n_servo, ok);
    if (!ok) return;
    check_file("fabric.hex", 26, 26, n_fabric, ok);
    if (!ok) return;
    for (int c = 0; c < 4; c++) begin
      check_file($sformatf("reports%0d.hex", c), 25, 25, n_report[c], ok);
      if (!ok) return;
    end
    check_file("responses.hex", 33, 33, n_response, ok);
    if (!ok) return;

    if (n_servo > 0) $readmemh({case_dir, "servo.hex"}, servo_lines, 0, n_servo - 1);
    if (n_fabric > 0) $readmemh({case_dir, "fabric.hex"}, fabric_lines, 0, n_fabric - 1);
    for (int c = 0; c < 4; c++) begin
      if (n_report[c] > 0)
        $readmemh({case_dir, $sformatf("reports%0d.hex", c)}, report_lines,
                  c * REPORT_DEPTH, c * REPORT_DEPTH + n_report[c] - 1);
    end
    if (n_response > 0) $readmemh({case_dir, "responses.hex"}, response_lines, 0, n_response - 1);

    // field values
    last_at = 0;
    for (int i = 0; i < n_fabric; i++) begin
      op = fabric_lines[i][103:96];
      if (op < 8'h01 || op > 8'h03) begin
        fail($sformatf("fabric.hex line %0d has unknown op %02h", i + 1, op));
        return;
      end
      if (int'(fabric_lines[i][95:64]) > last_at) last_at = int'(fabric_lines[i][95:64]);
    end
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < n_report[c]; i++) begin
        if (report_lines[c * REPORT_DEPTH + i][99:96] > 4'd1) begin
          fail($sformatf("reports%0d.hex line %0d has unknown flag", c, i + 1));
          return;
        end
      end
    end
    for (int i = 0; i < n_response; i++) begin
      if (response_lines[i][131:128] > 4'd4) begin
        fail($sformatf("responses.hex line %0d has unknown flag", i + 1));
        return;
      end
    end

    // run limits
    drain_limit = (meta[12] == 32'd0) ? DEFAULT_DRAIN : int'(meta[12]);
    stall_limit = STALL_LIMIT;
    if (meta[7] == 32'd1) begin
      if (meta[9] == 32'd0) begin
        fail("fab_out_ready mode 1 with threshold 0 never takes a word");
        return;
      end
      if (meta[9] < 32'd256) stall_limit = STALL_LIMIT * 256 / int'(meta[9]);
    end
    if (meta[7] == 32'd2 && meta[9] > meta[8]) begin
      window = int'(meta[9] - meta[8]);
      stall_limit = stall_limit + window;
    end
    lfsr = meta[8];

    $display("run %s: %0d servo lines, %0d fabric ops, reports %0d/%0d/%0d/%0d, %0d responses, ready mode %0d",
             test_name, n_servo, n_fabric, n_report[0], n_report[1], n_report[2], n_report[3],
             n_response, meta[7]);

    // Whole-run watchdog, a backstop behind the per-op stall limit.
    fork
      begin
        realtime limit;
        limit = realtime'((n_servo > last_at ? n_servo : last_at) + 20000) * servo_period
                + realtime'(drain_limit + 4 * stall_limit) * 2.0 * FABRIC_HALF;
        #(limit);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", limit));
      end
    join_none
  endtask

  // CLOCKS

  initial begin : servo_clock
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text)) servo_period = period_text.atoreal();
    forever #(servo_period / 2.0) clk_servo = ~clk_servo;
  end

  initial begin : fabric_clock
    #(FABRIC_PHASE);
    forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  end

  // START AND INITIAL RESET

  initial begin : main
    for (int i = 0; i < 16; i++) meta[i] = '0;
    for (int c = 0; c < 4; c++) begin
      n_report[c] = 0;
      report_ptr[c] = 0;
      sample_count[c] = '0;
      sample_count_seen[c] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "?";
      fail("no +test=NAME plusarg");
    end
    else begin
      load_case();
    end

    // both pins low for nine fabric cycles with valid low
    repeat (9) @(negedge clk_fabric);
    @(negedge clk_servo);
    rst_servo_n = 1'b1;
    edge0_count = servo_count + 3;
    timeline_started = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  end

  // SERVO SIDE

  always @(posedge clk_servo) begin
    servo_count = servo_count + 1;
    if (timeline_started) servo_edge = servo_count - edge0_count;
    track_servo_reset();
  end

  always @(negedge clk_servo) begin
    if (timeline_started && !finished && !directed) drive_servo();
  end

  // Line k is driven between edges k and k + 1, reset pins included.
  task automatic drive_servo();
    logic [39:0] line;
    if (servo_edge < 0) return;
    if (servo_edge < n_servo) begin
      line = servo_lines[servo_edge];
      rst_servo_n = !line[36];
      rst_fabric_n = !line[37];
      if (!rst_fabric_n) fab_in_valid = 1'b0;
      servo_valid = line[35:32];
      servo_sample3 = line[31:24];
      servo_sample2 = line[23:16];
      servo_sample1 = line[15:8];
      servo_sample0 = line[7:0];
    end
    else begin
      rst_servo_n = 1'b1;
      rst_fabric_n = 1'b1;
      servo_valid = '0;
      servo_sample3 = '0;
      servo_sample2 = '0;
      servo_sample1 = '0;
      servo_sample0 = '0;
    end
  endtask

  // The servo domain is taken to enter reset at the third edge after the pin
  // falls (the latest the synchronizer allows) and to leave at the third edge
  // after it rises.
  task automatic track_servo_reset();
    if (!servo_entered && servo_count == servo_fall_count + 3) begin
      servo_entered = 1'b1;
      servo_entry_fabric_edge = fabric_edge;
    end
    if (rst_servo_n && servo_entered && !servo_released && servo_count == servo_rise_count + 3) begin
      servo_released = 1'b1;
      servo_release_fabric_edge = fabric_edge;
    end
  endtask

  // RESET PINS

  always @(negedge rst_servo_n) begin
    servo_fall_count = servo_count;
    servo_entered = 1'b0;
    servo_released = 1'b0;
  end

  always @(posedge rst_servo_n) begin
    servo_rise_count = servo_count;
    ready_rise_pending = 1'b1;
    responses_owed = 0;
  end

  always @(negedge rst_fabric_n) fabric_fall_edge = fabric_edge;

  always @(posedge rst_fabric_n) begin
    fabric_rise_edge = fabric_edge;
    ready_rise_pending = 1'b1;
    responses_owed = 0;
  end

  // FABRIC SIDE

  always @(negedge clk_fabric) begin
    if (timeline_started && !finished && !directed) begin
      drive_ready();
      drive_fabric();
      watch_run();
    end
  end

  task automatic drive_ready();
    case (meta[7])
      32'd1: begin
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? LFSR_TAPS : 32'd0);
        fab_out_ready = {24'd0, lfsr[7:0]} < meta[9];
      end
      32'd2: fab_out_ready = !(servo_edge >= int'(meta[8]) && servo_edge < int'(meta[9]));
      default: fab_out_ready = 1'b1;
    endcase
  endtask

  task automatic offer(input logic [63:0] word);
    fab_in_data = word;
    fab_in_valid = 1'b1;
    offering = 1'b1;
    accepted = 1'b0;
  endtask

  task automatic drive_fabric();
    logic [103:0] line;

    // held off while the fabric pin is low, then the same word again
    if (!rst_fabric_n) begin
      fab_in_valid = 1'b0;
      return;
    end

    if (offering && accepted) begin
      offering = 1'b0;
      accepted = 1'b0;
      fab_in_valid = 1'b0;
      fabric_op++;
      stall_cycles = 0;
      if (fabric_op < n_fabric) begin
        line = fabric_lines[fabric_op];
        if (line[103:96] == 8'h01 && servo_edge >= int'(line[95:64])) offer(line[63:0]);
      end
      return;
    end

    if (offering) begin
      fab_in_valid = 1'b1;
      return;
    end

    while (fabric_op < n_fabric) begin
      line = fabric_lines[fabric_op];
      if (line[103:96] == 8'h01) begin
        if (servo_edge >= int'(line[95:64])) offer(line[63:0]);
        break;
      end
      else if (line[103:96] == 8'h02) begin
        if (servo_edge < int'(line[95:64])) break;
        fabric_op++;
      end
      else begin
        if (responses_owed > 0) break;
        fabric_op++;
        stall_cycles = 0;
      end
    end
  endtask

  // Count cycles spent waiting on the DUT, then let the drain run out.
  task automatic watch_run();
    bit blocked;
    blocked = offering || (fabric_op < n_fabric && fabric_lines[fabric_op][103:96] == 8'h03);
    if (blocked) begin
      stall_cycles++;
      if (stall_cycles > stall_limit) begin
        fail($sformatf("watchdog: fabric.hex line %0d waited %0d cycles (%0d responses owed)",
                       fabric_op + 1, stall_cycles, responses_owed));
        return;
      end
    end

    if (!stimulus_done && servo_edge >= n_servo && fabric_op >= n_fabric && !offering)
      stimulus_done = 1'b1;
    if (stimulus_done) begin
      drain_cycles++;
      if (drain_cycles >= drain_limit) finish_run();
    end
  endtask

  // Responses that the accepted requests will produce, for the drain points.
  task automatic note_request(input logic [63:0] word);
    inbound_accepted++;
    if (word[63:62] == 2'b10) begin
      if (word[61:56] == 6'h02) responses_owed += 1;
      else if (word[61:56] == 6'h04 && word[24:16] != 9'd0 && word[24:16] <= 9'd256)
        responses_owed += int'(word[24:16]);
    end
  endtask

  // PROTOCOL RULES

  // The fabric domain is surely in reset over the cycle that ends at edge e.
  function automatic bit fabric_held(input int e);
    if (e - 1 < fabric_fall_edge + 3) return 1'b0;
    if (!rst_fabric_n) return 1'b1;
    return e <= fabric_rise_edge + 3;
  endfunction

  // The crossings are surely stopped by a servo reset over that cycle. They
  // restart through a two-flop synchronizer, so fab_in_ready stays low for two
  // fabric edges after the servo release edge at least.
  function automatic bit servo_held(input int e);
    if (!servo_entered) return 1'b0;
    if (e - 1 < servo_entry_fabric_edge + 3) return 1'b0;
    if (!servo_released) return 1'b1;
    return e <= servo_release_fabric_edge + 2;
  endfunction

  // The fabric pin fell near edge e, so the fab_out register may be cleared.
  function automatic bit fabric_near_reset(input int e);
    if (e - 1 < fabric_fall_edge + 1) return 1'b0;
    if (!rst_fabric_n) return 1'b1;
    return e - 1 <= fabric_rise_edge + 3;
  endfunction

  task automatic check_rules(input int e);
    int base;

    // no X after the first release
    if (!released_once && servo_released && rst_fabric_n && e > fabric_rise_edge + 3)
      released_once = 1'b1;
    if (released_once) begin
      if ($isunknown(fab_in_ready) || $isunknown(fab_out_valid) || $isunknown(scan_out) ||
          (fab_out_valid === 1'b1 && $isunknown(fab_out_data))) begin
        fail("unknown value on fab_in_ready, fab_out_valid, fab_out_data or scan_out");
        return;
      end
    end

    // ready low in reset
    if (fabric_held(e)) fabric_held_cycles++;
    if (servo_held(e)) servo_held_cycles++;
    if (fabric_held(e) && fab_in_ready) begin
      fail("fab_in_ready high while the fabric domain is in reset");
      return;
    end
    if (servo_held(e) && fab_in_ready) begin
      fail("fab_in_ready high while the servo domain is in reset");
      return;
    end
    if (fabric_held(e) && fab_out_valid) begin
      fail("fab_out_valid high while the fabric domain is in reset");
      return;
    end

    // ready back after the later release edge
    if (ready_rise_pending && rst_servo_n && rst_fabric_n && servo_released &&
        fabric_rise_edge >= 0) begin
      base = fabric_rise_edge + 3;
      if (servo_release_fabric_edge > base) base = servo_release_fabric_edge;
      if (e > base) begin
        if (fab_in_ready) begin
          ready_rise_pending = 1'b0;
          ready_rise_count++;
          if (e - base > ready_rise_worst) ready_rise_worst = e - base;
        end
        else if (e - base > READY_RISE_LIMIT + 1) begin
          fail($sformatf("fab_in_ready still low %0d cycles after the later release edge",
                         READY_RISE_LIMIT));
          return;
        end
      end
    end

    // outbound word held until taken
    if (prev_out_valid && !prev_out_ready && !fabric_near_reset(e)) begin
      if (!fab_out_valid || fab_out_data !== prev_out_data) begin
        fail($sformatf("fab_out word %016h changed before it was taken (now valid %0d, %016h)",
                       prev_out_data, fab_out_valid, fab_out_data));
        return;
      end
    end

    // last word kept between words
    // Inside the reset window the register may or may not be cleared yet, so
    // the bench only records what it sees there and checks from the window's end.
    if (fabric_near_reset(e)) begin
      kept_out_data = fab_out_valid ? fab_out_data : '0;
    end else if (fab_out_valid) begin
      kept_out_data = fab_out_data;
    end else if (released_once && fab_out_data !== kept_out_data) begin
      fail($sformatf("fab_out_data changed between words (kept %016h, now %016h)",
                     kept_out_data, fab_out_data));
      return;
    end
  endtask

  always @(posedge clk_fabric) begin
    fabric_edge = fabric_edge + 1;
    fabric_rise_time = $realtime;
    if (timeline_started && !finished) begin
      check_rules(fabric_edge);
      if (directed) begin
        if (fab_in_valid && fab_in_ready) directed_accepted = 1'b1;
        if (fab_out_valid && fab_out_ready) directed_words.push_back(fab_out_data);
      end
      else begin
        if (!finished && fab_in_valid && fab_in_ready) begin
          accepted = 1'b1;
          note_request(fab_in_data);
        end
        if (!finished && fab_out_valid && fab_out_ready) take_word(fab_out_data);
      end
    end
    prev_out_valid = fab_out_valid;
    prev_out_ready = fab_out_ready;
    prev_out_data = fab_out_data;
  end

  // MATCHING

  task automatic take_word(input logic [63:0] word);
    words_received++;
    if (word[63]) take_report(word);
    else take_response(word);
  endtask

  task automatic take_report(input logic [63:0] word);
    int          channel;
    int          i;
    int          latency;
    logic [23:0] delay;
    logic [99:0] line;

    channel = int'(word[62:61]);
    i = report_ptr[channel];
    forever begin
      if (i >= n_report[channel]) begin
        fail($sformatf("channel %0d report %016h after the last expected one", channel, word));
        return;
      end
      line = report_lines[channel * REPORT_DEPTH + i];
      if (line[63:0] == word) break;
      if (line[99:96] != 4'd1) begin
        fail($sformatf("channel %0d report %0d: got %016h, expected %016h", channel, i, word,
                       line[63:0]));
        return;
      end
      i++;
      optional_skipped++;
    end
    report_ptr[channel] = i + 1;

    // latency of position words
    if (word[60] == 1'b0 && word[59:57] == 3'b000) begin
      delay = word[23:0] - line[87:64];
      latency = int'(delay);
      if (position_count == 0 || latency < latency_min) latency_min = latency;
      if (position_count == 0 || latency > latency_max) latency_max = latency;
      position_count++;
    end
  endtask

  function automatic bit response_matches(input logic [131:0] line, input logic [63:0] word);
    logic [63:0] value;
    logic [63:0] aux;
    value = line[127:64];
    aux = line[63:0];
    case (line[131:128])
      4'd0, 4'd3: return word == value;
      4'd1: return word[63:32] == value[63:32] && word[31:0] >= value[31:0] && word[31:0] <= aux[31:0];
      4'd2: return word == value || word == aux;
      4'd4: return (word & aux) == (value & aux);
      default: return 1'b0;
    endcase
  endfunction

  task automatic take_response(input logic [63:0] word);
    int           i;
    int           channel;
    logic [131:0] line;

    i = response_ptr;
    forever begin
      if (i >= n_response) begin
        fail($sformatf("response %016h after the last expected one", word));
        return;
      end
      line = response_lines[i];
      if (response_matches(line, word)) break;
      if (line[131:128] != 4'd3) begin
        fail($sformatf("response %0d: got %016h, expected flag %0d value %016h aux %016h", i, word,
                       line[131:128], line[127:64], line[63:0]));
        return;
      end
      i++;
      optional_skipped++;
    end
    response_ptr = i + 1;
    if (responses_owed > 0) responses_owed--;

    // SAMPLE_COUNT of each channel, last one wins
    if (word[62:60] == 3'b000 && word[39:32] == 8'h21 && word[47:40] >= 8'h01 && word[47:40] <= 8'h04) begin
      channel = int'(word[47:40]) - 1;
      sample_count[channel] = word[31:0];
      sample_count_seen[channel] = 1'b1;
    end
  endtask

  // DIRECTED SEQUENCES

  localparam int ANSWER_LIMIT = 2000;             // fabric cycles to wait for a word
  localparam int QUIET_CYCLES = 100;
  localparam realtime PULSE_WIDTH = 2.4;
  localparam realtime FALL_TO_FABRIC = 6.8;
  localparam logic [31:0] ID_VALUE = 32'h54425331;
  localparam logic [15:0] STATUS0 = 16'h0120;      // STATUS of channel 0

  initial begin : run_checks
    wait (directed);
    if (test_name == "reset_servo") begin
      held_words_over_servo_reset();
      read_around_servo_pulse(1'b0);
      read_around_servo_pulse(1'b1);
    end
    else if (test_name == "registers") begin
      reject_then_clear_checks();
    end
    pass_run();
  end

  // PACKETS

  function automatic logic [63:0] write_packet(input logic [15:0] address, input logic [31:0] data);
    return {8'h81, 8'h00, address, data};
  endfunction

  function automatic logic [63:0] read_packet(input logic [15:0] address);
    return {8'h82, 8'h00, address, 32'd0};
  endfunction

  function automatic logic [63:0] history_packet(input logic [1:0] channel, input logic [7:0] start,
                                                 input logic [8:0] count);
    return {8'h84, 8'h00, 6'd0, channel, start, 7'd0, count, 16'd0};
  endfunction

  function automatic logic [63:0] apply_packet(input logic [1:0] channel, input logic [7:0] shape);
    return {8'h85, 8'h00, 6'd0, channel, shape, 32'd0};
  endfunction

  function automatic logic [63:0] commit_packet(input logic [1:0] channel, input logic [23:0] index);
    return {8'h86, 8'h00, 6'd0, channel, 16'd0, index};
  endfunction

  // PORT ACCESS
  // Inputs change at falling clk_fabric edges, and the rising-edge block above
  // records what was accepted and taken.

  task automatic present_word(input logic [63:0] word);
    fab_in_data = word;
    fab_in_valid = 1'b1;
    directed_accepted = 1'b0;
  endtask

  task automatic await_accept(input string what);
    int cycles;
    cycles = 0;
    while (!directed_accepted) begin
      @(negedge clk_fabric);
      cycles++;
      if (cycles > ANSWER_LIMIT) begin
        fail($sformatf("%s: word not accepted in %0d fabric cycles", what, ANSWER_LIMIT));
        return;
      end
    end
    fab_in_valid = 1'b0;
  endtask

  task automatic send_word(input logic [63:0] word, input string what);
    @(negedge clk_fabric);
    present_word(word);
    await_accept(what);
  endtask

  task automatic await_word(output logic [63:0] word, input string what);
    int cycles;
    cycles = 0;
    word = '0;
    while (directed_words.size() == 0) begin
      @(negedge clk_fabric);
      cycles++;
      if (cycles > ANSWER_LIMIT) begin
        fail($sformatf("%s: no word in %0d fabric cycles", what, ANSWER_LIMIT));
        return;
      end
    end
    word = directed_words.pop_front();
  endtask

  task automatic expect_word(input logic [63:0] expected, input string what);
    logic [63:0] word;
    await_word(word, what);
    if (!finished && word !== expected)
      fail($sformatf("%s: got %016h, expected %016h", what, word, expected));
  endtask

  task automatic expect_records(input logic [1:0] channel, input int count, input string what);
    logic [63:0] word;
    for (int slot = 0; slot < count && !finished; slot++) begin
      await_word(word, what);
      if (!finished && word[63:50] !== {4'b0001, channel, 8'(slot)})
        fail($sformatf("%s: got %016h, expected the record of channel %0d slot %0d", what, word,
                       channel, slot));
    end
  endtask

  task automatic expect_quiet(input string what);
    repeat (QUIET_CYCLES) @(negedge clk_fabric);
    if (!finished && directed_words.size() != 0)
      fail($sformatf("%s: unexpected word %016h", what, directed_words[0]));
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] expected,
                               input string what);
    send_word(read_packet(address), what);
    expect_word({16'd0, address, expected}, what);
  endtask

  // READ AROUND A SERVO PULSE
  // The pin falls a third of a servo period after a servo edge, at the phase
  // where the next fabric edge comes 6.8 ns after the fall, and rises 2.4 ns
  // later. The servo domain then enters reset at its second edge after the
  // fall and leaves it at the third, and fab_in_ready is still high at the
  // first two fabric edges after the entry. Other servo periods may never
  // meet that phase, so the search takes the next edge after 1000 tries.
  task automatic read_around_servo_pulse(input bit after_release);
    string   what;
    realtime edge_time;
    realtime phase;
    realtime target;
    realtime entry_time;
    realtime release_time;
    int      searched;

    what = after_release ? "ID read offered just after a servo pulse"
                         : "ID read taken inside a servo pulse";
    @(negedge clk_fabric);
    fab_out_ready = 1'b1;

    // servo edge at the phase, which moves in 20 ps steps at 7.14 ns
    target = 2.0 * FABRIC_HALF - servo_period / 3.0 - FALL_TO_FABRIC;
    searched = 0;
    forever begin
      @(posedge clk_servo);
      edge_time = $realtime;
      phase = edge_time - fabric_rise_time;
      if (searched == 1000 || (phase > target - 0.011 && phase < target + 0.011)) break;
      searched++;
    end

    // pulse
    #(servo_period / 3.0);
    rst_servo_n = 1'b0;
    #(PULSE_WIDTH);
    rst_servo_n = 1'b1;
    entry_time = edge_time + 2.0 * servo_period;
    release_time = edge_time + 3.0 * servo_period;

    // read for the first fabric edge after the entry, or in the first cycle after the release edge
    forever begin
      @(negedge clk_fabric);
      if (after_release ? $realtime - FABRIC_HALF > release_time
                        : $realtime + FABRIC_HALF > entry_time) break;
    end
    present_word(read_packet(16'h0000));
    await_accept(what);
    expect_word({32'd0, ID_VALUE}, what);
    expect_quiet(what);
  endtask

  // WORDS HELD OVER A SERVO RESET
  // A 256-record history read under a stall fills fab_out, the skid register
  // and the response lane. After the reset only the word in fab_out may leave.
  task automatic held_words_over_servo_reset();
    string       what;
    logic [63:0] held;

    what = "words held over a servo reset";
    @(negedge clk_fabric);
    fab_out_ready = 1'b0;
    send_word(history_packet(2'd0, 8'd0, 9'd256), what);
    repeat (100) @(negedge clk_fabric);
    held = fab_out_data;
    if (!fab_out_valid || held[63:50] !== {4'b0001, 2'd0, 8'd0}) begin
      fail($sformatf("%s: fab_out holds %016h (valid %0d), not the first record", what, held,
                     fab_out_valid));
      return;
    end

    // reset for 20 servo cycles, ready after the release edge
    @(negedge clk_servo);
    rst_servo_n = 1'b0;
    repeat (20) @(negedge clk_servo);
    rst_servo_n = 1'b1;
    repeat (3) @(posedge clk_servo);
    @(negedge clk_fabric);
    fab_out_ready = 1'b1;
    expect_word(held, what);
    expect_quiet(what);

    // traffic after it
    read_register(16'h0000, ID_VALUE, "ID read after a servo reset");
    send_word(history_packet(2'd1, 8'd0, 9'd4), "history read after a servo reset");
    for (int slot = 0; slot < 4 && !finished; slot++)
      expect_word({4'b0001, 2'd1, 8'(slot), 1'b1, 1'b0, 48'd0}, "history read after a servo reset");
    expect_quiet("traffic after a servo reset");
  endtask

  // REJECT CLEARED BY THE NEXT PACKET
  // Channel 0 has a commit pending for a sample 4,000 ahead, and no samples
  // come, so every apply-shape and commit for it is rejected. A 64-record
  // history read under a stall holds the decoder while the rejected packet
  // and a write of 0x4 to STATUS queue behind it, so the decoder handles the
  // two in consecutive cycles once the stall ends.
  task automatic reject_then_clear(input logic [63:0] packet, input string what);
    // packet alone
    send_word(packet, what);
    read_register(STATUS0, 32'h5, {what, ", STATUS"});
    send_word(write_packet(STATUS0, 32'h4), what);
    read_register(STATUS0, 32'h1, {what, ", STATUS after the clear"});

    // packet and clear back to back
    @(negedge clk_fabric);
    fab_out_ready = 1'b0;
    send_word(history_packet(2'd0, 8'd0, 9'd64), what);
    send_word(packet, what);
    send_word(write_packet(STATUS0, 32'h4), what);
    repeat (20) @(negedge clk_fabric);
    fab_out_ready = 1'b1;
    expect_records(2'd0, 64, what);
    read_register(STATUS0, 32'h1, {what, " cleared by the next packet, STATUS"});
  endtask

  task automatic reject_then_clear_checks();
    logic [63:0] word;
    logic [23:0] next_index;

    @(negedge clk_fabric);
    fab_out_ready = 1'b1;
    send_word(read_packet(16'h0121), "SAMPLE_COUNT of channel 0");
    await_word(word, "SAMPLE_COUNT of channel 0");
    if (!finished && word[63:32] !== 32'h0000_0121)
      fail($sformatf("SAMPLE_COUNT of channel 0: got %016h", word));
    next_index = word[23:0];

    // commit pending
    send_word(write_packet(16'h0100, 32'h1), "enable of channel 0");
    send_word(commit_packet(2'd0, next_index + 24'd4000), "commit of channel 0");
    send_word(write_packet(STATUS0, 32'h1e), "STATUS clear");
    read_register(STATUS0, 32'h1, "STATUS with a commit pending");

    reject_then_clear(apply_packet(2'd0, 8'd0), "rejected apply-shape");
    reject_then_clear(commit_packet(2'd0, next_index), "rejected commit");
    expect_quiet("reject checks");
  endtask

endmodule
