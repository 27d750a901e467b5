// Round-robin arbiter from the outbound lanes into the fab_out register.
module tbs_out_arbiter #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   halt,       // the crossings are stopped for a restart

  // LANE READ SIDES
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][63:0] lane_data,
  output logic [LANES-1:0]       lane_pop,

  // FABRIC PORT
  output logic                   out_valid,
  output logic [63:0]            out_data,
  input  logic                   out_ready
);

  localparam int INDEX_WIDTH = $clog2(LANES);

  // ROUND-ROBIN PICK
  logic                   found;
  logic [INDEX_WIDTH-1:0] pick;
  logic [INDEX_WIDTH-1:0] last;

  // Lanes after the last one served come first, then the rest from lane 0.
  always_comb begin
    found = 1'b0;
    pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_valid[lane]) begin
        found = 1'b1;
        pick = INDEX_WIDTH'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_valid[lane] && INDEX_WIDTH'(lane) > last) begin
        pick = INDEX_WIDTH'(lane);
      end
    end
  end

  // LANE POP
  // A lane is popped only while the skid register is empty, a registered
  // condition, so fab_out_ready reaches no further than the two output
  // registers by the west edge. The lanes sit by their channels across the die.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        incoming;
  logic [63:0] incoming_data;

  assign incoming = ~skid_valid & found;
  assign incoming_data = lane_data[pick];

  always_comb begin
    lane_pop = '0;
    if (incoming) begin
      lane_pop[pick] = 1'b1;
    end
  end

  // OUTPUT AND SKID REGISTERS
  // A word in the skid register has left its lane, so a restart of the
  // crossings discards it with the lanes. A word already in the output
  // register stays until it is taken.
  logic out_free;

  assign out_free = ~out_valid | out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 64'd0;
      skid_valid <= 1'b0;
      skid_data <= 64'd0;
      last <= INDEX_WIDTH'(LANES - 1);
    end else begin
      if (incoming) begin
        last <= pick;
      end

      if (halt) begin
        skid_valid <= 1'b0;
        if (out_ready) begin
          out_valid <= 1'b0;
        end
      end else if (skid_valid) begin
        if (out_ready) begin
          out_data <= skid_data;
          skid_valid <= 1'b0;
        end
      end else if (out_free) begin
        out_valid <= incoming;
        if (incoming) begin
          out_data <= incoming_data;
        end
      end else if (incoming) begin
        skid_valid <= 1'b1;
        skid_data <= incoming_data;
      end
    end
  end

endmodule
