// ============================================================================
// aru_tile.sv : decision tile with two lanes, load copy and in-flight counts
// ============================================================================

module aru_tile
  import aru_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic [2:0]                          tile_id,

  input  logic [BCAST_W-1:0]                  bcast,
  input  logic [CFG_W-1:0]                    cfg,

  input  logic [LANES_PER_TILE-1:0]           lane_valid,
  input  logic [LANES_PER_TILE*ENTRY_W-1:0]   lane_entry,
  input  logic [LANES_PER_TILE*SIDE_W-1:0]    lane_side,

  output logic [LANES_PER_TILE-1:0]           dec_valid,
  output logic [LANES_PER_TILE*DEC_W-1:0]     dec_data,

  input  logic                                scan_en,
  input  logic [TILE_CHAINS-1:0]              scan_in,
  output logic [TILE_CHAINS-1:0]              scan_out
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // A port costs 127 + 511 + 3 x 7 = 659 at most. With the own hits of three
  // cycles (6 at two lanes) the largest cost is 665, and the largest value
  // 8 x 665 + 255 = 5575. Both widths also hold three lanes.
  localparam int COST_W    = 10;
  localparam int VALUE_W   = 13;
  localparam int MULTIPLES = 3 * LANES_PER_TILE + 1;

  // --------------------------------------------------------------------------
  // Reset and strap pins
  // --------------------------------------------------------------------------

  logic       rst_n;
  logic [2:0] tile_id_q;

  // last stage of the core reset tree
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    tile_id_q <= tile_id;
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [WEIGHT_W-1:0]               hint_weight;
  logic [WEIGHT_W-1:0]               field_min;
  logic [WEIGHT_W-1:0]               field_nonmin;
  logic [OFFSET_W-1:0]               offset;
  logic [MULTIPLES-1:0][VALUE_W-1:0] multiple_min;
  logic [MULTIPLES-1:0][VALUE_W-1:0] multiple_nonmin;

  aru_tile_weights #(
    .VALUE_W   (VALUE_W),
    .MULTIPLES (MULTIPLES)
  ) u_weights (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .hint_weight     (hint_weight),
    .field_min       (field_min),
    .field_nonmin    (field_nonmin),
    .offset          (offset),
    .multiple_min    (multiple_min),
    .multiple_nonmin (multiple_nonmin)
  );

  // --------------------------------------------------------------------------
  // Load copy
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][DEPTH_W-1:0] port_depth;
  logic [PORTS-1:0][HINT_W-1:0]  port_hint;
  logic [LANES-1:0]              new_valid;
  logic [LANES-1:0][PORT_W-1:0]  new_port;
  logic [LANES-1:0]              retire_valid;
  logic [LANES-1:0][PORT_W-1:0]  retire_port;

  aru_tile_load_copy u_load_copy (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tile_id      (tile_id_q),
    .bcast        (bcast),
    .port_depth   (port_depth),
    .port_hint    (port_hint),
    .new_valid    (new_valid),
    .new_port     (new_port),
    .retire_valid (retire_valid),
    .retire_port  (retire_port)
  );

  // --------------------------------------------------------------------------
  // In-flight counts
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][INFLIGHT_W-1:0]      port_inflight;
  logic [LANES_PER_TILE-1:0]             own_routed;
  logic [LANES_PER_TILE-1:0][PORT_W-1:0] own_port;

  aru_tile_inflight u_inflight (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .own_routed   (own_routed),
    .own_port     (own_port),
    .new_valid    (new_valid),
    .new_port     (new_port),
    .retire_valid (retire_valid),
    .retire_port  (retire_port),
    .count        (port_inflight)
  );

  // --------------------------------------------------------------------------
  // Port costs
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][COST_W-1:0] port_cost;

  aru_tile_port_cost #(
    .COST_W (COST_W)
  ) u_port_cost (
    .port_depth    (port_depth),
    .port_hint     (port_hint),
    .port_inflight (port_inflight),
    .hint_weight   (hint_weight),
    .port_cost     (port_cost)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_lane
    aru_tile_lane #(
      .COST_W    (COST_W),
      .VALUE_W   (VALUE_W),
      .MULTIPLES (MULTIPLES)
    ) u_lane (
      .core_clk        (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .field_min       (field_min),
      .field_nonmin    (field_nonmin),
      .offset          (offset),
      .multiple_min    (multiple_min),
      .multiple_nonmin (multiple_nonmin),
      .lane_valid      (lane_valid[lane]),
      .lane_entry      (lane_entry[ENTRY_W * lane +: ENTRY_W]),
      .lane_side       (lane_side[SIDE_W * lane +: SIDE_W]),
      .port_cost       (port_cost),
      .own_routed      (own_routed),
      .own_port        (own_port),
      .dec_valid       (dec_valid[lane]),
      .dec_data        (dec_data[DEC_W * lane +: DEC_W]),
      .dec_routed      (own_routed[lane])
    );

    assign own_port[lane] = dec_data[DEC_W * lane + DEC_PORT_LSB +: PORT_W];
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule
