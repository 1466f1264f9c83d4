// ============================================================================
// aru_tile_value.sv : weighted values of one candidate
// ============================================================================

module aru_tile_value
  import aru_pkg::*;
#(
  parameter int COST_W    = 10,
  parameter int VALUE_W   = 13,
  parameter int OWN_W     = 3,
  parameter int K_VALUES  = LANES_PER_TILE + 1,
  parameter int MULTIPLES = 3 * LANES_PER_TILE + 1
) (
  input  logic [COST_W-1:0]                 cost,
  input  logic [OWN_W-1:0]                  own_hits,
  input  logic [WEIGHT_W-1:0]               weight_field,
  input  logic [OFFSET_W-1:0]               offset,
  input  logic [MULTIPLES-1:0][VALUE_W-1:0] multiple,
  output logic [K_VALUES-1:0][VALUE_W-1:0]  value
);

  logic [VALUE_W-1:0] weighted;

  // The weight is the field plus one, so the cost is added once more.
  assign weighted = VALUE_W'(cost) * VALUE_W'(weight_field) + VALUE_W'(cost) + VALUE_W'(offset);

  // Own decisions that the gathered count lacks only pick the multiple
  // (hits + k) x weight that is added for each k, because their hits settle
  // late in the cycle.
  for (genvar k = 0; k < K_VALUES; k++) begin : g_value
    logic [VALUE_W-1:0] picked;

    always_comb begin
      picked = '0;
      for (int hits = 0; hits + K_VALUES <= MULTIPLES; hits++) begin
        if (own_hits == OWN_W'(hits)) begin
          picked = multiple[hits + k];
        end
      end
    end

    assign value[k] = weighted + picked;
  end

endmodule
