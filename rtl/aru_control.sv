// ============================================================================
// aru_control.sv : AHB-Lite slave, crossing, registers, counters, MBIST, TAP
// ============================================================================

module aru_control
  import aru_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        fab_clk,
  input  logic                        fab_rst_n,
  input  logic                        scan_en,

  // AHB-Lite slave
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

  // test access port
  input  logic                        tap_tck,
  input  logic                        tap_tms,
  input  logic                        tap_tdi,
  input  logic                        tap_trst_n,
  output logic                        tap_tdo,

  // configuration and lane admission
  output logic [CFG_W-1:0]            cfg,
  output logic [LANES-1:0]            lane_allow,

  // table access and MBIST to the SRAM wrappers
  output logic [LANES-1:0]            table_ce,
  output logic                        table_we,
  output logic [GROUP_W-1:0]          table_addr,
  output logic [ENTRY_W-1:0]          table_wdata,
  output logic                        mbist_active,
  output logic                        mbist_ce,
  output logic                        mbist_we,
  output logic [GROUP_W-1:0]          mbist_addr,
  output logic [ENTRY_W-1:0]          mbist_wdata,
  input  logic [LANES*ENTRY_W-1:0]    ram_rdata,

  // decisions at the port registers, for the counters
  input  logic [LANES-1:0]            dec_valid,
  input  logic [LANES*DEC_W-1:0]      dec_data
);

endmodule
