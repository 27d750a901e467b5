// Reset synchronizer that asserts and releases a domain reset on its own clock.
module tbs_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage0;
  logic stage1;
  logic stage2;

  // PULSE CATCHER
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage0 <= 1'b0;
    end else begin
      stage0 <= 1'b1;
    end
  end

  // SYNCHRONIZING STAGES
  // Neither stage has an asynchronous clear, so the domain reset both asserts
  // and releases just after an edge of clk.
  always_ff @(posedge clk) begin
    stage1 <= stage0;
    stage2 <= stage1;
  end

  // TEST BYPASS
  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
