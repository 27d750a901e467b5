// Round-robin arbiter from the outbound lanes into the fab_out register.
module tbs_out_arbiter #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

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
  logic                   load;
  logic                   found;
  logic [INDEX_WIDTH-1:0] pick;
  logic [INDEX_WIDTH-1:0] last;

  assign load = ~out_valid | out_ready;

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

  always_comb begin
    lane_pop = '0;
    if (load && found) begin
      lane_pop[pick] = 1'b1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 64'd0;
      last <= INDEX_WIDTH'(LANES - 1);
    end else if (load) begin
      out_valid <= found;
      if (found) begin
        out_data <= lane_data[pick];
        last <= pick;
      end
    end
  end

endmodule
