// Checks the commit timer's landing rule against the sample counter, across the 24-bit wrap.
module commit_timer_check (
  input logic        clk,
  input logic        sample_valid,
  input logic        commit_request,
  input logic [23:0] commit_index,
  input logic [23:0] start_index
);

  // RESET AND SAMPLE COUNTER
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
    .land           (land),
    .late_event     (late_event),
    .pending        (pending)
  );

  // REFERENCE
  // A sample loaded in the request cycle already counts as passed, so the
  // reference measures the distance from the index after it.
  logic        expect_armed = 1'b0;
  logic        expect_late = 1'b0;
  logic [23:0] expect_index = 24'd0;
  logic [23:0] request_from = 24'd0;     // next index when the commit was accepted
  logic [23:0] request_next;
  logic [23:0] distance;

  assign request_next = sample_valid ? next_index + 24'd1 : next_index;
  assign distance = commit_index - request_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_armed <= 1'b0;
    end else if (commit_request && !pending) begin
      expect_armed <= 1'b1;
      expect_late <= distance[23];
      expect_index <= commit_index;
      request_from <= request_next;
    end else if (land) begin
      expect_armed <= 1'b0;
    end
  end

  // RULES
  always_comb begin
    if (rst_n) begin
      assert (!land || sample_valid);
      assert (!land || expect_armed);
      assert (!land || expect_late || next_index == expect_index);
      if (expect_armed && !expect_late && sample_valid && next_index == expect_index) begin
        assert (land);
      end
      if (expect_armed && expect_late && sample_valid) begin
        assert (land);
      end
      if (expect_armed) begin
        assert (pending);
      end
    end
  end

  // REACHED CASES
  always_comb begin
    if (rst_n) begin
      cover (land && expect_late);
      cover (land && !expect_late && request_from > 24'hFFFFF0 && expect_index > 24'h000008 && expect_index < 24'h000010);
    end
  end

endmodule
