// ============================================================================
// aru_pkg.sv : sizes, field layouts and codes of the routing unit
// ============================================================================

package aru_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int LANES_PER_TILE = 2;
  localparam int TILES          = 8;
  localparam int LANES          = TILES * LANES_PER_TILE;
  localparam int PORTS          = 64;
  localparam int GROUPS         = 256;
  localparam int RETIRE_DELAY   = 16;
  localparam int SLOTS          = 8;

  localparam int PORT_W         = 6;
  localparam int GROUP_W        = 8;
  localparam int DEPTH_W        = 7;
  localparam int DEPTH_IN_W     = 8;
  localparam int HINT_W         = 2;
  localparam int INFLIGHT_W     = 9;
  localparam int TAG_W          = 6;
  localparam int VC_W           = 2;
  localparam int HASH_W         = 4;

  // --------------------------------------------------------------------------
  // Header (hdr_data, 32 bits a lane)
  // --------------------------------------------------------------------------
  localparam int HDR_W          = 32;
  localparam int HDR_GROUP_LSB  = 0;
  localparam int HDR_DETOUR_BIT = 8;
  localparam int HDR_VC_LSB     = 9;
  localparam int HDR_TAG_LSB    = 11;
  localparam int HDR_FLOW_LSB   = 24;
  localparam int FLOW_W         = 8;

  // --------------------------------------------------------------------------
  // Table entry (64 bits): slot s is entry[8s+7:8s] = {valid, spare, port}
  // --------------------------------------------------------------------------
  localparam int ENTRY_W        = 64;
  localparam int SLOT_W         = 8;
  localparam int SLOT_VALID_BIT = 7;

  // --------------------------------------------------------------------------
  // Side fields beside the table: {hash, tag, vc, detour}
  // --------------------------------------------------------------------------
  localparam int SIDE_W         = HASH_W + TAG_W + VC_W + 1;
  localparam int SIDE_DETOUR    = 0;
  localparam int SIDE_VC_LSB    = 1;
  localparam int SIDE_TAG_LSB   = 3;
  localparam int SIDE_HASH_LSB  = 9;

  // --------------------------------------------------------------------------
  // Decision (dec_data, 16 bits a lane): {tag, no_route, vc, class, port}
  // --------------------------------------------------------------------------
  localparam int DEC_W          = 16;
  localparam int DEC_PORT_LSB   = 0;
  localparam int DEC_CLASS_BIT  = 6;
  localparam int DEC_VC_LSB     = 7;
  localparam int DEC_NOROUTE_BIT = 9;
  localparam int DEC_TAG_LSB    = 10;

  // --------------------------------------------------------------------------
  // Load broadcast
  // --------------------------------------------------------------------------
  localparam int PSTATE_W       = DEPTH_W + HINT_W + 1;
  localparam int BSLOT_W        = 8;
  localparam int BCAST_STATE_W  = PORTS * PSTATE_W;
  localparam int BCAST_NEW_LSB  = BCAST_STATE_W;
  localparam int BCAST_RET_LSB  = BCAST_STATE_W + LANES * BSLOT_W;
  localparam int BCAST_W        = BCAST_STATE_W + 2 * LANES * BSLOT_W;

  // port state p is bcast[10p+9:10p] = {update, hint, depth}
  localparam int PSTATE_HINT_LSB = DEPTH_W;
  localparam int PSTATE_UPDATE_BIT = DEPTH_W + HINT_W;

  // broadcast slot = {valid, class, port}
  localparam int BSLOT_CLASS_BIT = 6;
  localparam int BSLOT_VALID_BIT = 7;

  // --------------------------------------------------------------------------
  // Choice configuration to the tiles: {offset, hint weight, wnonmin, wmin}
  // --------------------------------------------------------------------------
  localparam int WEIGHT_W       = 3;
  localparam int OFFSET_W       = 8;
  localparam int CFG_W          = 3 * WEIGHT_W + OFFSET_W;
  localparam int CFG_WMIN_LSB   = 0;
  localparam int CFG_WNONMIN_LSB = 3;
  localparam int CFG_HINTW_LSB  = 6;
  localparam int CFG_OFFSET_LSB = 9;

  // --------------------------------------------------------------------------
  // Input channels and scan
  // --------------------------------------------------------------------------
  localparam int DEP_CHANNELS   = 8;
  localparam int HINT_CHANNELS  = 2;
  localparam int TILE_CHAINS    = 4;
  localparam int TOP_CORE_CHAINS = 7;
  localparam int TOP_FAB_CHAINS = 1;
  localparam int SCAN_CHAINS    = TILES * TILE_CHAINS + TOP_CORE_CHAINS + TOP_FAB_CHAINS;

  // --------------------------------------------------------------------------
  // Identification
  // --------------------------------------------------------------------------
  localparam logic [31:0] BLOCK_ID = 32'h4152_0102;
  localparam logic [31:0] JTAG_IDCODE = 32'h1A4B_1001;

endpackage
