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
  logic        due;                   // armed, and a valid sample now lands
  logic [3:0]  settle_count;          // edges still pending after the landing edge

  // WRAP COMPARISON
  // The request is registered first, so in the fresh cycle sample_index is
  // already the next index after any sample taken with the request.
  // (N - C) mod 2^24 at or above 2^23 means that index N has passed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        passed;

  assign distance = target_index - sample_index;
  assign passed = distance[23];

  // LANDING
  // The landing test is registered a cycle ahead for both outcomes of the
  // coming valid bit, so only one gate lies between the valid pin and the
  // coefficient load.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] request_distance;
  logic [23:0] request_distance_taken;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        accept;
  logic        late_next;
  logic        request_due;
  logic        request_due_taken;
  logic        armed_due;
  logic        armed_due_taken;

  assign accept = commit_request & ~pending;
  assign late_next = fresh ? passed : late;

  assign request_distance = commit_index - sample_index;
  assign request_distance_taken = commit_index + ~sample_index;
  assign request_due = request_distance[23] | (request_distance == 24'd0);
  assign request_due_taken = request_distance_taken[23] | (request_distance_taken == 24'd0);
  assign armed_due = late_next | (distance == 24'd0);
  assign armed_due_taken = late_next | (distance == 24'd1);

  assign land = sample_valid & due;

  assign pending = armed | (settle_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_index <= 24'd0;
      armed <= 1'b0;
      fresh <= 1'b0;
      late <= 1'b0;
      due <= 1'b0;
      late_event <= 1'b0;
      settle_count <= 4'd0;
    end else begin
      fresh <= 1'b0;
      late_event <= fresh & passed;

      if (fresh) begin
        late <= passed;
      end

      if (accept) begin
        due <= sample_valid ? request_due_taken : request_due;
      end else if (armed && !land) begin
        due <= sample_valid ? armed_due_taken : armed_due;
      end else begin
        due <= 1'b0;
      end

      if (accept) begin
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
