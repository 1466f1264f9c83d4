// ============================================================================
// aru_top.sv : adaptive routing unit, eight tiles and 16 table SRAMs
// ============================================================================

module aru_top
  import aru_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // west edge: headers and decisions
  input  logic [LANES-1:0]            hdr_valid,
  input  logic [LANES*HDR_W-1:0]      hdr_data,
  output logic [LANES-1:0]            hdr_ready,
  output logic [LANES-1:0]            dec_valid,
  output logic [LANES*DEC_W-1:0]      dec_data,

  // south edge: depth updates and hints
  input  logic [DEP_CHANNELS-1:0]     dep_valid,
  input  logic [DEP_CHANNELS*PORT_W-1:0] dep_port,
  input  logic [DEP_CHANNELS*DEPTH_IN_W-1:0] dep_depth,
  input  logic [HINT_CHANNELS-1:0]    hint_valid,
  input  logic [HINT_CHANNELS*PORT_W-1:0] hint_port,
  input  logic [HINT_CHANNELS*HINT_W-1:0] hint_level,

  // east edge: AHB-Lite on the fabric clock
  input  logic                        fab_clk,
  input  logic                        fab_rst_n,
  input  logic                        ahb_hsel,
  input  logic [15:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,

  // east edge: test access port
  input  logic                        tap_tck,
  input  logic                        tap_tms,
  input  logic                        tap_tdi,
  input  logic                        tap_trst_n,
  output logic                        tap_tdo,

  // east edge: scan
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // ==========================================================================
  // Core reset tree
  // ==========================================================================
  logic tile_rst_n;
  logic top_rst_n;

  aru_reset_tree u_reset_tree (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tile_rst_n (tile_rst_n),
    .top_rst_n  (top_rst_n)
  );

  // ==========================================================================
  // Control: AHB-Lite slave, registers, counters, MBIST and TAP
  // ==========================================================================
  logic [CFG_W-1:0]         cfg;
  logic [LANES-1:0]         lane_allow;
  logic [LANES-1:0]         table_ce;
  logic                     table_we;
  logic [GROUP_W-1:0]       table_addr;
  logic [ENTRY_W-1:0]       table_wdata;
  logic                     mbist_active;
  logic                     mbist_ce;
  logic                     mbist_we;
  logic [GROUP_W-1:0]       mbist_addr;
  logic [ENTRY_W-1:0]       mbist_wdata;
  logic [LANES*ENTRY_W-1:0] ram_rdata;

  aru_control u_control (
    .core_clk      (core_clk),
    .core_rst_n    (top_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_trst_n    (tap_trst_n),
    .tap_tdo       (tap_tdo),
    .cfg           (cfg),
    .lane_allow    (lane_allow),
    .table_ce      (table_ce),
    .table_we      (table_we),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .mbist_active  (mbist_active),
    .mbist_ce      (mbist_ce),
    .mbist_we      (mbist_we),
    .mbist_addr    (mbist_addr),
    .mbist_wdata   (mbist_wdata),
    .ram_rdata     (ram_rdata),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data)
  );

  // ==========================================================================
  // Lanes: header port, table SRAM and decision port
  // ==========================================================================
  logic [LANES-1:0]         lookup_valid;
  logic [LANES*GROUP_W-1:0] lookup_group;
  logic [LANES-1:0]         side_valid;
  logic [LANES*SIDE_W-1:0]  side;
  logic [LANES-1:0]         tile_dec_valid;
  logic [LANES*DEC_W-1:0]   tile_dec_data;
  logic [ENTRY_W-1:0]       ram_write_data;

  // one write-data select for all SRAMs
  assign ram_write_data = mbist_active ? mbist_wdata : table_wdata;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    aru_front_end u_front_end (
      .core_clk        (core_clk),
      .core_rst_n      (top_rst_n),
      .core_rst_port_n (core_rst_n),
      .scan_en         (scan_en),
      .hdr_valid       (hdr_valid[n]),
      .hdr_data        (hdr_data[n*HDR_W +: HDR_W]),
      .hdr_ready       (hdr_ready[n]),
      .lane_allow      (lane_allow[n]),
      .lookup_valid    (lookup_valid[n]),
      .lookup_group    (lookup_group[n*GROUP_W +: GROUP_W]),
      .side_valid      (side_valid[n]),
      .side            (side[n*SIDE_W +: SIDE_W])
    );

    aru_table_ram u_table_ram (
      .core_clk     (core_clk),
      .lookup_valid (lookup_valid[n]),
      .lookup_group (lookup_group[n*GROUP_W +: GROUP_W]),
      .table_ce     (table_ce[n]),
      .table_we     (table_we),
      .table_addr   (table_addr),
      .mbist_active (mbist_active),
      .mbist_ce     (mbist_ce),
      .mbist_we     (mbist_we),
      .mbist_addr   (mbist_addr),
      .write_data   (ram_write_data),
      .rdata        (ram_rdata[n*ENTRY_W +: ENTRY_W])
    );

    aru_decision_port u_decision_port (
      .core_clk   (core_clk),
      .core_rst_n (top_rst_n),
      .scan_en    (scan_en),
      .tile_valid (tile_dec_valid[n]),
      .tile_data  (tile_dec_data[n*DEC_W +: DEC_W]),
      .dec_valid  (dec_valid[n]),
      .dec_data   (dec_data[n*DEC_W +: DEC_W])
    );
  end

  // ==========================================================================
  // Load merge and broadcast
  // ==========================================================================
  logic [BCAST_W-1:0] bcast;

  aru_load_merge u_load_merge (
    .core_clk       (core_clk),
    .core_rst_n     (top_rst_n),
    .scan_en        (scan_en),
    .dep_valid      (dep_valid),
    .dep_port       (dep_port),
    .dep_depth      (dep_depth),
    .hint_valid     (hint_valid),
    .hint_port      (hint_port),
    .hint_level     (hint_level),
    .decision_valid (tile_dec_valid),
    .decision_data  (tile_dec_data),
    .bcast          (bcast)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================
  localparam int TILE_LANES_ENTRY_W = LANES_PER_TILE * ENTRY_W;
  localparam int TILE_LANES_SIDE_W  = LANES_PER_TILE * SIDE_W;
  localparam int TILE_LANES_DEC_W   = LANES_PER_TILE * DEC_W;

  // tile chains reach scan_out in the layout
  logic [TILES*TILE_CHAINS-1:0] tile_scan_out;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    aru_tile u_tile (
      .core_clk   (core_clk),
      .core_rst_n (tile_rst_n),
      .tile_id    (3'(t)),
      .bcast      (bcast),
      .cfg        (cfg),
      .lane_valid (side_valid[t*LANES_PER_TILE +: LANES_PER_TILE]),
      .lane_entry (ram_rdata[t*TILE_LANES_ENTRY_W +: TILE_LANES_ENTRY_W]),
      .lane_side  (side[t*TILE_LANES_SIDE_W +: TILE_LANES_SIDE_W]),
      .dec_valid  (tile_dec_valid[t*LANES_PER_TILE +: LANES_PER_TILE]),
      .dec_data   (tile_dec_data[t*TILE_LANES_DEC_W +: TILE_LANES_DEC_W]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[t*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out   (tile_scan_out[t*TILE_CHAINS +: TILE_CHAINS])
    );
  end

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The layout stitches every chain, the top's own on scan_in[39:32]
  // included, and replaces these ties.
  assign scan_out = '0;

endmodule
