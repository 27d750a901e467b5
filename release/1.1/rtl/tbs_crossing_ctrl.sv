// Halt and clear sequencing of every crossing FIFO after a reset of either domain.
module tbs_crossing_ctrl (
  // SERVO DOMAIN
  input  logic clk_servo,
  input  logic rst_servo_n,
  output logic servo_halt,
  output logic servo_clear,
  output logic fabric_reset_seen,     // fabric reset, synchronized to clk_servo

  // FABRIC DOMAIN
  input  logic clk_fabric,
  input  logic rst_fabric_n,
  output logic fabric_halt,
  output logic fabric_clear,
  output logic fabric_resume,         // the fabric halves run after this edge

  // INBOUND FIFO
  output logic inbound_write_clear,   // clk_fabric
  output logic inbound_read_clear     // clk_servo
);

  // The fabric side leads every restart and the servo side follows. Four
  // flags cross: fabric_halt and fabric_discard one way, servo_halt and
  // servo_clean the other.
  // A domain reset halts its own side at once. A running servo side halts
  // when it sees fabric_halt, and a running fabric side halts when it sees the
  // servo side halted but not clean, which follows every servo reset.
  //
  // A side clears its pointers only while it is halted and sees the other
  // side halted, so a pointer never moves under a side that can push or pop.
  // The clean servo side runs when fabric_halt falls, and the fabric side runs
  // when both sides are clean. A synchronizer still cleared to zero after a
  // restart is only late, because pointers restart from zero.
  //
  // After it halts, the fabric side ignores the servo flags for SETTLE edges,
  // so that any flag it then acts on was sent after the servo side had seen
  // the halt: three servo edges to see and answer, three fabric edges to bring
  // the answer back, 3 x 7.14 ns + 3 x 10 ns = 51.4 ns, so seven edges.
  localparam logic [2:0] SETTLE = 3'd7;

  // FABRIC SIDE
  logic       servo_halt_seen;
  logic       servo_clean_seen;
  logic       servo_clean;
  logic       fabric_clean;
  logic       fabric_halt_next;
  logic       settled;
  logic [2:0] settle_count;

  tbs_sync2 #(.WIDTH(2)) u_sync_servo_state (
    .clk      (clk_fabric),
    .rst_n    (rst_fabric_n),
    .clear    (1'b0),
    .data_in  ({servo_halt, servo_clean}),
    .data_out ({servo_halt_seen, servo_clean_seen})
  );

  assign settled = settle_count == 3'd0;

  always_comb begin
    if (!fabric_halt) begin
      fabric_halt_next = servo_halt_seen & ~servo_clean_seen;
    end else begin
      fabric_halt_next = ~(settled & fabric_clean & servo_halt_seen & servo_clean_seen);
    end
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      fabric_halt <= 1'b1;
      fabric_clear <= 1'b0;
      fabric_clean <= 1'b0;
      settle_count <= SETTLE;
    end else begin
      fabric_halt <= fabric_halt_next;
      fabric_clear <= fabric_halt & fabric_halt_next & settled & servo_halt_seen;
      fabric_clean <= fabric_halt_next & (fabric_clean | fabric_clear);
      if (!fabric_halt) begin
        settle_count <= SETTLE;
      end else if (!settled) begin
        settle_count <= settle_count - 3'd1;
      end
    end
  end

  assign fabric_resume = ~fabric_halt_next;

  // INBOUND DISCARD
  // Inbound words are the fabric side's, so only a restart that follows a
  // fabric reset discards them. After a servo reset alone the inbound FIFO
  // keeps every word that it has accepted, and the decoder takes them up
  // when the servo side runs again. fabric_discard is held from the fabric
  // reset until the restart ends, so the servo side sees it all through its
  // own clearing, which lasts as long as it sees fabric_halt.
  logic fabric_discard;
  logic fabric_discard_seen;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      fabric_discard <= 1'b1;
    end else begin
      fabric_discard <= fabric_discard & fabric_halt_next;
    end
  end

  assign inbound_write_clear = fabric_clear & fabric_discard;

  // SERVO SIDE
  logic fabric_halt_seen;
  logic servo_halt_next;

  tbs_sync2 #(.WIDTH(2)) u_sync_fabric_halt (
    .clk      (clk_servo),
    .rst_n    (rst_servo_n),
    .clear    (1'b0),
    .data_in  ({fabric_discard, fabric_halt}),
    .data_out ({fabric_discard_seen, fabric_halt_seen})
  );

  always_comb begin
    if (!servo_halt) begin
      servo_halt_next = fabric_halt_seen;
    end else begin
      servo_halt_next = ~(servo_clean & ~fabric_halt_seen);
    end
  end

  assign inbound_read_clear = servo_clear & fabric_discard_seen;

  // servo_clean stays up for one edge after the restart, so the two servo
  // flags never change together and the fabric side never sees a request.
  always_ff @(posedge clk_servo or negedge rst_servo_n) begin
    if (!rst_servo_n) begin
      servo_halt <= 1'b1;
      servo_clear <= 1'b0;
      servo_clean <= 1'b0;
    end else begin
      servo_halt <= servo_halt_next;
      servo_clear <= servo_halt & servo_halt_next & fabric_halt_seen;
      servo_clean <= servo_halt & (servo_clean | servo_clear);
    end
  end

  // FABRIC RESET COPY
  logic fabric_reset_synced;

  tbs_sync2 u_sync_fabric_reset (
    .clk      (clk_servo),
    .rst_n    (rst_servo_n),
    .clear    (1'b0),
    .data_in  (~rst_fabric_n),
    .data_out (fabric_reset_synced)
  );

  // The copy is registered once more so that the synchronizer's last stage
  // keeps a single load and placement may clone the register that fans out.
  always_ff @(posedge clk_servo or negedge rst_servo_n) begin
    if (!rst_servo_n) begin
      fabric_reset_seen <= 1'b0;
    end else begin
      fabric_reset_seen <= fabric_reset_synced;
    end
  end

endmodule
