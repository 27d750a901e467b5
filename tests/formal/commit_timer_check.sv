// Checks the commit timer's landing rule against the sample counter, across the 24-bit wrap.
module commit_timer_check (
  input logic        clk,
  input logic        sample_valid,
  input logic        commit_request,
  input logic [23:0] commit_index,
  input logic [23:0] start_index
);

  // RESET AND SAMPLE COUNTER
  // sample_valid stands for s0_valid, and next_index counts the samples that
  // have left s0, as the channel's counter does.
  logic        rst_n = 1'b0;
  logic [23:0] next_index;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= start_index;
    end else if (sample_valid) begin
      next_index <= next_index + 24'd1;
    end
  end

  logic load;
  logic land;
  logic late_event;
  logic pending;

  tbs_commit_timer u_timer (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_index   (next_index),
    .commit_request (commit_request),
    .commit_index   (commit_index),
    .load           (load),
    .land           (land),
    .late_event     (late_event),
    .pending        (pending)
  );

  // REFERENCE
  // The request is judged in the cycle after it is accepted, against the
  // count once the sample then in s0 has passed.
  logic        expect_fresh = 1'b0;
  logic        expect_armed = 1'b0;
  logic        expect_loaded = 1'b0;
  logic        expect_late = 1'b0;
  logic [2:0]  expect_settle = 3'd0;
  logic [23:0] expect_index = 24'd0;
  logic [23:0] landing_index = 24'd0;
  logic [23:0] request_from = 24'd0;     // first index not yet passed, in the fresh cycle
  logic [23:0] count_after;
  logic [23:0] distance;
  logic [23:0] landing_now;

  assign count_after = sample_valid ? next_index + 24'd1 : next_index;
  assign distance = expect_index - count_after;
  assign landing_now = expect_fresh ? (distance[23] ? count_after : expect_index) : landing_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_fresh <= 1'b0;
      expect_armed <= 1'b0;
      expect_loaded <= 1'b0;
      expect_settle <= 3'd0;
    end else begin
      expect_fresh <= 1'b0;
      if (expect_settle != 3'd0) begin
        expect_settle <= expect_settle - 3'd1;
      end
      if (commit_request && !pending) begin
        expect_fresh <= 1'b1;
        expect_armed <= 1'b1;
        expect_index <= commit_index;
      end else if (expect_armed && count_after == landing_now) begin
        expect_armed <= 1'b0;
        expect_loaded <= 1'b1;
      end else if (expect_loaded && sample_valid) begin
        expect_loaded <= 1'b0;
        expect_settle <= 3'd7;
      end
      if (expect_fresh) begin
        expect_late <= distance[23];
        landing_index <= landing_now;
        request_from <= count_after;
      end
    end
  end

  // RULES
  always_comb begin
    if (rst_n) begin
      assert (load == (expect_armed && count_after == landing_now));
      assert (land == (expect_loaded && sample_valid));
      assert (!expect_loaded || next_index == landing_index);
      assert (!expect_armed || expect_fresh || landing_index == expect_index);
      assert (pending == (expect_armed || expect_loaded || expect_settle != 3'd0));
    end
  end

  logic past_late = 1'b0;

  always_ff @(posedge clk) begin
    past_late <= rst_n && expect_fresh && distance[23];
  end

  always_comb begin
    if (rst_n) begin
      assert (late_event == past_late);
    end
  end

  // REACHED CASES
  always_comb begin
    if (rst_n) begin
      cover (land && expect_late);
      cover (land && !expect_late && request_from > 24'hFFFFF0 && landing_index > 24'h000008 && landing_index < 24'h000010);
    end
  end

endmodule
