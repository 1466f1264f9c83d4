// ============================================================================
// aru_tb.sv : self-checking testbench of the routing unit
// ============================================================================

`timescale 1ns/1ps

module aru_tb;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------
  logic         core_clk;
  logic         core_rst_n;
  logic [15:0]  hdr_valid;
  logic [511:0] hdr_data;
  logic [15:0]  hdr_ready;
  logic [15:0]  dec_valid;
  logic [255:0] dec_data;
  logic [7:0]   dep_valid;
  logic [47:0]  dep_port;
  logic [63:0]  dep_depth;
  logic [1:0]   hint_valid;
  logic [11:0]  hint_port;
  logic [3:0]   hint_level;

  logic         fab_clk;
  logic         fab_rst_n;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         tap_tck;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_trst_n;
  logic         tap_tdo;

  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  // The design is the only slave, so its ready closes the loop.
  assign ahb_hready = ahb_hreadyout;

  aru_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_ready     (hdr_ready),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .dep_valid     (dep_valid),
    .dep_port      (dep_port),
    .dep_depth     (dep_depth),
    .hint_valid    (hint_valid),
    .hint_port     (hint_port),
    .hint_level    (hint_level),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;
  real core_skew_ns;
  bit  clocks_ready;
  bit  tck_run;

  localparam real FAB_HALF_NS  = 1.25;
  localparam real FAB_SKEW_NS  = 0.3;
  localparam real TCK_HALF_NS  = 10.0;
  localparam real TCK_SKEW_NS  = 1.0;

  // Start phases are unrelated on purpose, so the crossings see drifting edges.
  localparam real CORE_PHASE_NS = 0.211;
  localparam real FAB_PHASE_NS  = 1.093;
  localparam real TCK_PHASE_NS  = 7.317;

  initial begin
    int period_ps;
    real period_arg;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_arg)) period_arg = 0.8333;
    period_ps = $rtoi(period_arg * 1000.0 + 0.5);
    core_period_ns = real'(period_ps) / 1000.0;
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    core_skew_ns = real'((period_ps + 7) / 8) / 1000.0;
    clocks_ready = 1'b1;
    #(CORE_PHASE_NS);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_PHASE_NS);
    forever begin
      fab_clk = 1'b1;
      #(FAB_HALF_NS);
      fab_clk = 1'b0;
      #(FAB_HALF_NS);
    end
  end

  // TCK can be stopped low, as a test controller does between scans.
  initial begin
    tap_tck = 1'b0;
    tck_run = 1'b1;
    #(TCK_PHASE_NS);
    forever begin
      if (tck_run) tap_tck = 1'b1;
      #(TCK_HALF_NS);
      tap_tck = 1'b0;
      #(TCK_HALF_NS);
    end
  end

  // --------------------------------------------------------------------------
  // Bench parts
  // --------------------------------------------------------------------------
  string test_name;

  `include "aru_tb_util.svh"
  `include "aru_tb_lanes.svh"
  `include "aru_tb_ahb.svh"
  `include "aru_tb_tap.svh"
  `include "aru_tb_player.svh"
  `include "aru_tb_tests.svh"

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------
  initial begin
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lanes_drive_idle();
    ahb_drive_idle();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", rng_state)) rng_state = 32'h2545_f491;
    if (rng_state == 0) rng_state = 32'h2545_f491;
    wait (clocks_ready);

    case (test_name)
      "workload":     test_play("workload", 1'b1);
      "partial":      test_play("partial", 1'b0);
      "idle":         test_play("idle", 1'b0);
      "hotport":      test_play("hotport", 1'b0);
      "pick":         test_pick();
      "table_access": test_table_access();
      "fab_reset":    test_fab_reset();
      "core_reset":   test_core_reset();
      "mbist":        test_mbist();
      "tap_reset":    test_tap_reset();
      "mbist_tap":    begin
                        test_mbist();
                        test_tap_reset();
                      end
      "mbist_fault":  test_mbist_fault();
      "resets":       test_resets();
      "registers":    test_registers();
      default:        report_fail($sformatf("unknown test %s", test_name));
    endcase

    bench_finish();
  end

  // Ends a hung run, which must never pass.
  initial begin
    #(WATCHDOG_NS);
    report_fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    bench_finish();
  end

endmodule
