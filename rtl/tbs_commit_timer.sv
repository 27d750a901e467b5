// Times a settings commit against the channel's registered sample count.
module tbs_commit_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,   // s0 holds a valid sample
  input  logic [23:0] sample_index,   // index of the s0 sample, or of the next one if s0 is empty
  input  logic        commit_request,
  input  logic [23:0] commit_index,
  output logic        load,           // the next valid sample after this edge is the landing sample
  output logic        land,           // the landing sample is in s0
  output logic        late_event,
  output logic        pending
);

  // COMMIT STATE
  logic [23:0] target_index;
  logic        armed;                 // waiting for the load edge
  logic        loaded;                // waiting for the landing sample to reach s0
  logic        fresh;                 // first cycle after the request
  logic [2:0]  settle_count;          // edges still pending after the landing edge

  // LANDING TEST
  // Both tests use the count after this cycle's s0 sample, so a sample that
  // reached s0 with the request already counts as passed. The index plus one
  // matches the target when bit 0 differs and each higher bit differs exactly
  // where the bit below is one in the index and zero in the target, which
  // needs no carry chain. In the fresh cycle a difference at or above 2^23
  // means the index has passed, and the commit loads for the next sample.
  logic        accept;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        index_match;
  logic        next_match;
  logic        reached;
  logic        passed;

  assign accept = commit_request & ~pending;
  assign difference = target_index + ~sample_index + 24'(!sample_valid);
  assign index_match = (sample_index == target_index);
  assign next_match = ((sample_index ^ target_index) == {sample_index[22:0] & ~target_index[22:0], 1'b1});
  assign reached = sample_valid ? next_match : index_match;
  assign passed = difference[23];

  assign load = armed & (reached | (fresh & passed));
  assign land = loaded & sample_valid;
  assign pending = armed | loaded | (settle_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_index <= 24'd0;
      armed <= 1'b0;
      loaded <= 1'b0;
      fresh <= 1'b0;
      late_event <= 1'b0;
      settle_count <= 3'd0;
    end else begin
      fresh <= accept;
      late_event <= fresh & passed;

      if (accept) begin
        target_index <= commit_index;
        armed <= 1'b1;
      end else if (load) begin
        armed <= 1'b0;
        loaded <= 1'b1;
      end else if (land) begin
        loaded <= 1'b0;
        settle_count <= 3'd7;
      end else if (settle_count != 3'd0) begin
        settle_count <= settle_count - 3'd1;
      end
    end
  end

endmodule
