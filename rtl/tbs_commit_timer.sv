// Times a settings commit against the channel's sample counter.
module tbs_commit_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,   // a valid sample is loaded at the coming edge
  input  logic [23:0] sample_index,   // index of the next valid sample
  input  logic        commit_request,
  input  logic [23:0] commit_index,
  output logic        land,
  output logic        late_event,
  output logic        pending
);

  // COMMIT STATE
  logic [23:0] target_index;
  logic        armed;                 // waiting for the landing sample
  logic        fresh;                 // first cycle after the request
  logic        late;
  logic [3:0]  settle_count;          // edges still pending after the landing edge

  // WRAP COMPARISON
  // The request is registered first, so in the fresh cycle sample_index is
  // already the next index after any sample taken with the request.
  // (N - C) mod 2^24 at or above 2^23 means that index N has passed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        passed;
  logic        reached;

  assign distance = target_index - sample_index;
  assign passed = distance[23];
  assign reached = target_index == sample_index;

  // LANDING
  assign land = armed & sample_valid & (reached | late | fresh & passed);

  assign pending = armed | (settle_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_index <= 24'd0;
      armed <= 1'b0;
      fresh <= 1'b0;
      late <= 1'b0;
      late_event <= 1'b0;
      settle_count <= 4'd0;
    end else begin
      fresh <= 1'b0;
      late_event <= fresh & passed;

      if (fresh) begin
        late <= passed;
      end

      if (commit_request && !pending) begin
        target_index <= commit_index;
        armed <= 1'b1;
        fresh <= 1'b1;
        late <= 1'b0;
      end else if (land) begin
        armed <= 1'b0;
        settle_count <= 4'd8;
      end else if (settle_count != 4'd0) begin
        settle_count <= settle_count - 4'd1;
      end
    end
  end

endmodule
