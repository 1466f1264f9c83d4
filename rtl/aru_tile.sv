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

endmodule
