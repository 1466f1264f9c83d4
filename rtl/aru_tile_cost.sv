// ============================================================================
// aru_tile_cost.sv : cost and weighted values of one candidate
// ============================================================================

module aru_tile_cost
  import aru_pkg::*;
#(
  parameter int COST_W   = 10,
  parameter int VALUE_W  = 13,
  parameter int OWN_W    = 3,
  parameter int K_VALUES = LANES_PER_TILE + 1
) (
  input  logic [DEPTH_W-1:0]               depth,
  input  logic [HINT_W-1:0]                hint,
  input  logic [INFLIGHT_W-1:0]            inflight,
  input  logic [OWN_W-1:0]                 own_count,
  input  logic [WEIGHT_W-1:0]              hint_weight,
  input  logic [WEIGHT_W:0]                weight,
  input  logic [K_VALUES-1:0][VALUE_W-1:0] bias,
  output logic [COST_W-1:0]                cost,
  output logic [K_VALUES-1:0][VALUE_W-1:0] value
);

  logic [HINT_W+WEIGHT_W-1:0] hint_cost;
  logic [VALUE_W-1:0]         weighted;

  // load of the port
  assign hint_cost = (HINT_W + WEIGHT_W)'(hint) * (HINT_W + WEIGHT_W)'(hint_weight);
  assign cost      = COST_W'(depth) + COST_W'(inflight) + COST_W'(hint_cost) + COST_W'(own_count);

  // one value for each count of last-cycle decisions on the port
  assign weighted = VALUE_W'(cost) * VALUE_W'(weight);

  for (genvar k = 0; k < K_VALUES; k++) begin : g_value
    assign value[k] = weighted + bias[k];
  end

endmodule
