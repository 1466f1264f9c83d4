// ============================================================================
// aru_tile_weights.sv : configuration pin register and weights of T3
// ============================================================================

module aru_tile_weights
  import aru_pkg::*;
#(
  parameter int VALUE_W   = 13,
  parameter int MULTIPLES = 3 * LANES_PER_TILE + 1
) (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [CFG_W-1:0]                  cfg,

  output logic [WEIGHT_W-1:0]               hint_weight,
  output logic [WEIGHT_W-1:0]               field_min,
  output logic [WEIGHT_W-1:0]               field_nonmin,
  output logic [OFFSET_W-1:0]               offset,
  output logic [MULTIPLES-1:0][VALUE_W-1:0] multiple_min,
  output logic [MULTIPLES-1:0][VALUE_W-1:0] multiple_nonmin
);

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------

  logic [CFG_W-1:0] cfg_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_q <= '0;
    end else begin
      cfg_q <= cfg;
    end
  end

  assign hint_weight = cfg_q[CFG_HINTW_LSB +: WEIGHT_W];

  // --------------------------------------------------------------------------
  // Weights of T3
  // --------------------------------------------------------------------------

  // T3 takes its weights from this copy, which loads the cycle after the pin
  // register, exactly when T3 takes the headers that T2 costed with the new
  // hint weight, so that every decision sees one configuration.
  logic                weights_clk;
  logic                stale;
  logic [WEIGHT_W-1:0] held_min;
  logic [WEIGHT_W-1:0] held_nonmin;
  logic [OFFSET_W-1:0] held_offset;

  assign stale = held_min != cfg_q[CFG_WMIN_LSB +: WEIGHT_W]
              || held_nonmin != cfg_q[CFG_WNONMIN_LSB +: WEIGHT_W]
              || held_offset != cfg_q[CFG_OFFSET_LSB +: OFFSET_W];

  aru_clock_gate u_weights_gate (
    .clk         (core_clk),
    .enable      (stale || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    if (!rst_n) begin
      held_min    <= '0;
      held_nonmin <= '0;
      held_offset <= '0;
    end else begin
      held_min    <= cfg_q[CFG_WMIN_LSB +: WEIGHT_W];
      held_nonmin <= cfg_q[CFG_WNONMIN_LSB +: WEIGHT_W];
      held_offset <= cfg_q[CFG_OFFSET_LSB +: OFFSET_W];
    end
  end

  assign field_min    = held_min;
  assign field_nonmin = held_nonmin;
  assign offset       = held_offset;

  // weight times each count of own hits
  for (genvar j = 0; j < MULTIPLES; j++) begin : g_multiple
    assign multiple_min[j]    = VALUE_W'(j) * (VALUE_W'(held_min) + 1'b1);
    assign multiple_nonmin[j] = VALUE_W'(j) * (VALUE_W'(held_nonmin) + 1'b1);
  end

endmodule
