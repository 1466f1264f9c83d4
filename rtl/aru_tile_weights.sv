// ============================================================================
// aru_tile_weights.sv : configuration pin register and derived weights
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
  output logic [MULTIPLES-1:0][VALUE_W-1:0] multiple_min,
  output logic [MULTIPLES-1:0][VALUE_W-1:0] multiple_nonmin
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  function automatic int bits_for(input int largest);
    bits_for = 1;
    while ((1 << bits_for) <= largest) begin
      bits_for = bits_for + 1;
    end
  endfunction

  localparam int MAX_WEIGHT = 1 << WEIGHT_W;
  localparam int MIN_W      = bits_for((MULTIPLES - 1) * MAX_WEIGHT);
  localparam int NONMIN_W   = bits_for((MULTIPLES - 1) * MAX_WEIGHT + (1 << OFFSET_W) - 1);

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
  // Derived weights
  // --------------------------------------------------------------------------

  // The multiples j x (field + 1) + offset are registered, so that T3 adds
  // them without a carry chain of their own. They load the cycle after the
  // pin register, exactly when T3 takes the headers that T2 costed with the
  // new hint weight, so that every decision sees one configuration.
  logic                               weights_clk;
  logic                               stale;
  logic [WEIGHT_W-1:0]                held_min;
  logic [WEIGHT_W-1:0]                held_nonmin;
  logic [MULTIPLES-1:1][MIN_W-1:0]    held_multiple_min;
  logic [MULTIPLES-1:0][NONMIN_W-1:0] held_multiple_nonmin;

  // The multiple for no hits is the offset itself.
  assign stale = held_min != cfg_q[CFG_WMIN_LSB +: WEIGHT_W]
              || held_nonmin != cfg_q[CFG_WNONMIN_LSB +: WEIGHT_W]
              || held_multiple_nonmin[0] != NONMIN_W'(cfg_q[CFG_OFFSET_LSB +: OFFSET_W]);

  aru_clock_gate u_weights_gate (
    .clk         (core_clk),
    .enable      (stale || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (weights_clk)
  );

  // reset values are those of an all-zero configuration
  always_ff @(posedge weights_clk) begin
    if (!rst_n) begin
      held_min    <= '0;
      held_nonmin <= '0;
      for (int j = 1; j < MULTIPLES; j++) begin
        held_multiple_min[j] <= MIN_W'(j);
      end
      for (int j = 0; j < MULTIPLES; j++) begin
        held_multiple_nonmin[j] <= NONMIN_W'(j);
      end
    end else begin
      held_min    <= cfg_q[CFG_WMIN_LSB +: WEIGHT_W];
      held_nonmin <= cfg_q[CFG_WNONMIN_LSB +: WEIGHT_W];
      for (int j = 1; j < MULTIPLES; j++) begin
        held_multiple_min[j] <= MIN_W'(j) * (MIN_W'(cfg_q[CFG_WMIN_LSB +: WEIGHT_W]) + 1'b1);
      end
      for (int j = 0; j < MULTIPLES; j++) begin
        held_multiple_nonmin[j] <= NONMIN_W'(j) * (NONMIN_W'(cfg_q[CFG_WNONMIN_LSB +: WEIGHT_W]) + 1'b1)
                                 + NONMIN_W'(cfg_q[CFG_OFFSET_LSB +: OFFSET_W]);
      end
    end
  end

  assign field_min       = held_min;
  assign field_nonmin    = held_nonmin;
  assign multiple_min[0] = '0;

  for (genvar j = 0; j < MULTIPLES; j++) begin : g_multiple
    if (j > 0) begin : g_min
      assign multiple_min[j] = VALUE_W'(held_multiple_min[j]);
    end
    assign multiple_nonmin[j] = VALUE_W'(held_multiple_nonmin[j]);
  end

endmodule
