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

endmodule
