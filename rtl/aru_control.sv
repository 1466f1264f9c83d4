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

  // --------------------------------------------------------------------------
  // Crossing between the fabric and the core
  // --------------------------------------------------------------------------
  logic               cross_request;
  logic               cross_write;
  logic [9:0]         cross_address;
  logic [31:0]        cross_wdata;
  logic [31:0]        cross_low;
  logic               cross_ack;
  logic [ENTRY_W-1:0] cross_rdata;
  logic               cross_error;
  logic               core_reset_flag;

  // --------------------------------------------------------------------------
  // Core-side links
  // --------------------------------------------------------------------------
  logic               mbist_want;
  logic               mbist_grant;
  logic               mbist_busy;
  logic               snapshot;
  logic [LANES-1:0]   counter_lane;
  logic [2:0]         counter_kind;
  logic [31:0]        counter_value;

  // --------------------------------------------------------------------------
  // MBIST request and status between the TAP and the core
  // --------------------------------------------------------------------------
  logic               tap_reset;
  logic               mbist_request;
  logic               status_busy;
  logic               status_done;
  logic               status_pass;
  logic               status_blocked;
  logic [LANES-1:0]   status_fail_mask;

  // --------------------------------------------------------------------------
  // Fabric clock
  // --------------------------------------------------------------------------
  aru_ahb_slave u_ahb (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .cross_request   (cross_request),
    .cross_write     (cross_write),
    .cross_address   (cross_address),
    .cross_wdata     (cross_wdata),
    .cross_low       (cross_low),
    .cross_ack       (cross_ack),
    .cross_rdata     (cross_rdata),
    .cross_error     (cross_error),
    .core_reset_flag (core_reset_flag)
  );

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------
  aru_core_regs u_core (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .cross_request   (cross_request),
    .cross_write     (cross_write),
    .cross_address   (cross_address),
    .cross_wdata     (cross_wdata),
    .cross_low       (cross_low),
    .cross_ack       (cross_ack),
    .cross_rdata     (cross_rdata),
    .cross_error     (cross_error),
    .core_reset_flag (core_reset_flag),
    .cfg             (cfg),
    .lane_allow      (lane_allow),
    .table_ce        (table_ce),
    .table_we        (table_we),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .ram_rdata       (ram_rdata),
    .mbist_want      (mbist_want),
    .mbist_busy      (mbist_busy),
    .mbist_grant     (mbist_grant),
    .snapshot        (snapshot),
    .counter_lane    (counter_lane),
    .counter_kind    (counter_kind),
    .counter_value   (counter_value)
  );

  aru_counters u_counters (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .snapshot        (snapshot),
    .counter_lane    (counter_lane),
    .counter_kind    (counter_kind),
    .counter_value   (counter_value)
  );

  aru_mbist u_mbist (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .tap_reset        (tap_reset),
    .mbist_request    (mbist_request),
    .status_busy      (status_busy),
    .status_done      (status_done),
    .status_pass      (status_pass),
    .status_blocked   (status_blocked),
    .status_fail_mask (status_fail_mask),
    .want             (mbist_want),
    .grant            (mbist_grant),
    .busy             (mbist_busy),
    .mbist_active     (mbist_active),
    .mbist_ce         (mbist_ce),
    .mbist_we         (mbist_we),
    .mbist_addr       (mbist_addr),
    .mbist_wdata      (mbist_wdata),
    .ram_rdata        (ram_rdata)
  );

  // --------------------------------------------------------------------------
  // Test clock
  // --------------------------------------------------------------------------
  aru_tap u_tap (
    .tap_tck         (tap_tck),
    .tap_trst_n      (tap_trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .scan_en         (scan_en),
    .tap_reset       (tap_reset),
    .mbist_request   (mbist_request),
    .mbist_busy      (status_busy),
    .mbist_done      (status_done),
    .mbist_pass      (status_pass),
    .mbist_blocked   (status_blocked),
    .mbist_fail_mask (status_fail_mask)
  );

endmodule
