// ============================================================================
// aru_tile_port_cost.sv : load cost of each of the 64 ports
// ============================================================================

module aru_tile_port_cost
  import aru_pkg::*;
#(
  parameter int COST_W = 10
) (
  input  logic [PORTS-1:0][DEPTH_W-1:0]    port_depth,
  input  logic [PORTS-1:0][HINT_W-1:0]     port_hint,
  input  logic [PORTS-1:0][INFLIGHT_W-1:0] port_inflight,
  input  logic [WEIGHT_W-1:0]              hint_weight,
  output logic [PORTS-1:0][COST_W-1:0]     port_cost
);

  // The sum is formed ahead of the gather, while the lanes pick their
  // candidates, so that the gather moves one word a port.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [HINT_W+WEIGHT_W-1:0] hint_cost;

    assign hint_cost    = (HINT_W + WEIGHT_W)'(port_hint[p]) * (HINT_W + WEIGHT_W)'(hint_weight);
    assign port_cost[p] = COST_W'(port_depth[p]) + COST_W'(port_inflight[p]) + COST_W'(hint_cost);
  end

endmodule
