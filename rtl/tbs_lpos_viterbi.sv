// Decodes the LPOS bits from the frame metrics with a four-state Viterbi detector.
module tbs_lpos_viterbi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_done,
  input  logic        frame_error,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [30:0] metric_a,       // signed, bits 5:0 are shifted out
  input  logic [30:0] metric_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        lpos_valid,
  output logic [35:0] lpos_word
);

  // SOFT BITS
  logic signed [24:0] shifted_a;
  logic signed [24:0] shifted_b;
  logic signed [7:0]  clipped_a;
  logic signed [7:0]  clipped_b;
  logic               above_a;
  logic               below_a;
  logic               above_b;
  logic               below_b;

  assign shifted_a = metric_a[30:6];
  assign shifted_b = metric_b[30:6];

  assign above_a = shifted_a > 25'sd127;
  assign below_a = shifted_a < -25'sd127;
  assign clipped_a = above_a ? 8'sd127 : (below_a ? -8'sd127 : shifted_a[7:0]);

  assign above_b = shifted_b > 25'sd127;
  assign below_b = shifted_b < -25'sd127;
  assign clipped_b = above_b ? 8'sd127 : (below_b ? -8'sd127 : shifted_b[7:0]);

  // SEQUENCE
  // The soft bits are registered at the frame_done edge. Step 1 forms the
  // branch terms, steps 2 and 3 run the first butterfly (add, then compare
  // and select), steps 4 and 5 the second, and steps 6 and 7 take the
  // decision. The word is flagged at step 20, 21 edges after the frame_done
  // edge, one edge behind the frame's speed word.
  logic [4:0] step;
  logic       acs_busy;

  assign acs_busy = frame_done | (step != 5'd0 && step <= 5'd6);

  // BRANCH TERMS
  // Every branch metric is 254 plus or minus the term of its butterfly. The
  // common 254 is left out, because only differences of path metrics reach
  // a decision. First butterfly (a = 0): QA + QB. Second (a = 1): QB - QA.
  logic signed [7:0] soft_a;
  logic signed [7:0] soft_b;
  logic signed [8:0] branch;
  logic signed [8:0] branch_next;

  // PATH METRICS AND SURVIVORS
  // Entries rotate through the two butterflies: old states 0 and 1 are read
  // first, then old 2 and 3, and the new states 0 to 3 end in entries 0 to 3.
  logic [3:0][11:0] path_metric;
  logic [3:0][15:0] survivor;

  // BUTTERFLY
  // Predecessors 2a (b = 0) and 2a + 1 (b = 1) feed next states a (u = 0)
  // and 2 + a (u = 1). Ties keep b = 0. The four path sums are registered
  // before they are compared.
  logic [11:0] branch_wide;
  logic [11:0] stay_from_even;
  logic [11:0] stay_from_odd;
  logic [11:0] move_from_even;
  logic [11:0] move_from_odd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] stay_difference;
  logic [11:0] move_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        stay_odd;
  logic        move_odd;
  logic [11:0] stay_metric;
  logic [11:0] move_metric;
  logic [15:0] stay_survivor;
  logic [15:0] move_survivor;

  assign branch_wide = {{3{branch[8]}}, branch};

  // x is smaller than y when (x - y) mod 4096 is 2048 or more
  assign stay_difference = stay_from_odd - stay_from_even;
  assign move_difference = move_from_odd - move_from_even;
  assign stay_odd = stay_difference[11];
  assign move_odd = move_difference[11];

  assign stay_metric = stay_odd ? stay_from_odd : stay_from_even;
  assign move_metric = move_odd ? move_from_odd : move_from_even;
  assign stay_survivor = {stay_odd ? survivor[1][14:0] : survivor[0][14:0], 1'b0};
  assign move_survivor = {move_odd ? survivor[1][14:0] : survivor[0][14:0], 1'b1};

  // BEST STATE
  // Lowest state number on a tie. Metrics stay within 1016 of each other,
  // so the modular compare orders them consistently. The pairs are reduced
  // at step 6 and the final compare is taken at step 7.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] low_difference;
  logic [11:0] high_difference;
  logic [11:0] final_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        low_odd;
  logic        high_odd;
  logic [11:0] low_best;
  logic [11:0] high_best;
  logic        low_bit;
  logic        high_bit;
  logic        best_high;
  logic        decided_bit;

  assign low_difference = path_metric[1] - path_metric[0];
  assign high_difference = path_metric[3] - path_metric[2];
  assign low_odd = low_difference[11];
  assign high_odd = high_difference[11];
  assign final_difference = high_best - low_best;
  assign best_high = final_difference[11];
  assign decided_bit = best_high ? high_bit : low_bit;

  // LPOS WINDOW
  logic [4:0]  frame_count;           // frames since restart, up to 16
  logic [5:0]  decided_count;         // bits since restart or report, up to 36
  logic [35:0] window;
  logic        deciding;
  logic        sync_found;
  logic        report_pending;
  logic        restart_pending;

  assign deciding = step == 5'd7 && frame_count >= 5'd15;
  assign sync_found = decided_count >= 6'd35 && window[34:27] == 8'b1000_0000;

  assign lpos_word = window;

  // DETECTOR
  // A frame error during the butterflies is held until the decision, so the
  // frame before it is still reported. A restart clears the path metrics and
  // counts only. Survivors and window need no clearing, because no bit from
  // before the restart is used until 16 frames and 36 bits have passed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_a <= 8'sd0;
      soft_b <= 8'sd0;
      branch <= 9'sd0;
      branch_next <= 9'sd0;
      step <= 5'd0;
      stay_from_even <= '0;
      stay_from_odd <= '0;
      move_from_even <= '0;
      move_from_odd <= '0;
      path_metric <= '0;
      survivor <= '0;
      low_best <= '0;
      high_best <= '0;
      low_bit <= 1'b0;
      high_bit <= 1'b0;
      frame_count <= 5'd0;
      decided_count <= 6'd0;
      window <= 36'd0;
      report_pending <= 1'b0;
      restart_pending <= 1'b0;
      lpos_valid <= 1'b0;
    end else begin
      lpos_valid <= report_pending & step == 5'd20;

      if (frame_done) begin
        soft_a <= clipped_a;
        soft_b <= clipped_b;
      end

      if (step == 5'd1) begin
        branch <= 9'(soft_a) + 9'(soft_b);
        branch_next <= 9'(soft_b) - 9'(soft_a);
      end else if (step == 5'd3) begin
        branch <= branch_next;
      end

      if (frame_done) begin
        step <= 5'd1;
      end else if (step == 5'd20) begin
        step <= 5'd0;
      end else if (step != 5'd0) begin
        step <= step + 5'd1;
      end

      if (step == 5'd2 || step == 5'd4) begin
        stay_from_even <= path_metric[0] + branch_wide;
        stay_from_odd <= path_metric[1] - branch_wide;
        move_from_even <= path_metric[0] - branch_wide;
        move_from_odd <= path_metric[1] + branch_wide;
      end

      if (step == 5'd3 || step == 5'd5) begin
        path_metric[0] <= path_metric[2];
        survivor[0] <= survivor[2];
        path_metric[3] <= move_metric;
        survivor[3] <= move_survivor;
      end

      if (step == 5'd3) begin
        path_metric[1] <= path_metric[3];
        survivor[1] <= survivor[3];
        path_metric[2] <= stay_metric;
        survivor[2] <= stay_survivor;
      end

      if (step == 5'd5) begin
        path_metric[1] <= stay_metric;
        survivor[1] <= stay_survivor;
        path_metric[2] <= path_metric[3];
        survivor[2] <= survivor[3];
      end

      if (step == 5'd6) begin
        low_best <= low_odd ? path_metric[1] : path_metric[0];
        high_best <= high_odd ? path_metric[3] : path_metric[2];
        low_bit <= low_odd ? survivor[1][15] : survivor[0][15];
        high_bit <= high_odd ? survivor[3][15] : survivor[2][15];
      end

      if (step == 5'd7 && frame_count != 5'd16) begin
        frame_count <= frame_count + 5'd1;
      end

      if (step == 5'd7) begin
        report_pending <= deciding & sync_found;
      end else if (step == 5'd20) begin
        report_pending <= 1'b0;
      end

      if (deciding) begin
        window <= {window[34:0], decided_bit};
        if (sync_found) begin
          decided_count <= 6'd0;
        end else if (decided_count != 6'd36) begin
          decided_count <= decided_count + 6'd1;
        end
      end

      // RESTART
      if ((frame_error || restart_pending) && !acs_busy) begin
        path_metric <= '0;
        frame_count <= 5'd0;
        decided_count <= 6'd0;
        restart_pending <= 1'b0;
      end else if (frame_error) begin
        restart_pending <= 1'b1;
      end
    end
  end

endmodule
