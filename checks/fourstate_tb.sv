// ============================================================================
// fourstate_tb.sv : control outputs known from X after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF_NS = 0.4165;
  localparam real FAB_HALF_NS  = 1.25;
  localparam real TCK_HALF_NS  = 10.0;

  localparam int CORE_RESET_MIN = 16;
  localparam int FAB_RESET_MIN  = 4;
  localparam int TAP_RESET_MIN  = 2;

  localparam int GROUPS_WRITTEN = 8;
  localparam int SHOW_LIMIT     = 20;
  localparam int AHB_WAIT_LIMIT = 40;
  localparam real WATCHDOG_NS   = 20000.0;

  localparam logic [15:0] REG_CONTROL = 16'h0010;
  localparam logic [15:0] REG_WEIGHTS = 16'h0018;
  localparam logic [15:0] REG_TABLE   = 16'h0800;
  localparam logic [31:0] IDCODE      = 32'h1A4B_1001;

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

  assign ahb_hready = ahb_hreadyout;

  aru_top dut (.*);

  // Decision valid of each tile at its own pins. A synthesized top keeps
  // the tile instances under their flattened, escaped names.
  logic [15:0] tile_dec_valid;

`ifdef TOP_NETLIST
  assign tile_dec_valid = {dut.\g_tile[7].u_tile .dec_valid, dut.\g_tile[6].u_tile .dec_valid,
                           dut.\g_tile[5].u_tile .dec_valid, dut.\g_tile[4].u_tile .dec_valid,
                           dut.\g_tile[3].u_tile .dec_valid, dut.\g_tile[2].u_tile .dec_valid,
                           dut.\g_tile[1].u_tile .dec_valid, dut.\g_tile[0].u_tile .dec_valid};
`else
  for (genvar t = 0; t < 8; t++) begin : g_probe
    assign tile_dec_valid[2*t +: 2] = dut.g_tile[t].u_tile.dec_valid;
  end
`endif

  // --------------------------------------------------------------------------
  // Clocks, with unrelated phases
  // --------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    #0.211;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #1.093;
    forever #(FAB_HALF_NS) fab_clk = ~fab_clk;
  end

  initial begin
    tap_tck = 1'b0;
    #7.317;
    forever #(TCK_HALF_NS) tap_tck = ~tap_tck;
  end

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------
  // Each domain is watched from the moment its reset has been held for its
  // minimum length, at both edges of its clock, to the end of the run.
  bit core_armed = 1'b0;
  bit fab_armed  = 1'b0;
  bit tap_armed  = 1'b0;
  bit data_armed = 1'b0;
  bit held       = 1'b1;

  int unknown_core = 0;
  int unknown_tile = 0;
  int unknown_fab  = 0;
  int unknown_tap  = 0;
  int unknown_data = 0;
  int early        = 0;
  int decisions    = 0;
  int shown        = 0;

  function automatic void show(input string what);
    if (shown < SHOW_LIMIT)
      $display("at %0.3f ns: %s", $realtime, what);
    shown++;
  endfunction

  always @(core_clk) begin
    if (core_armed) begin
      if ($isunknown(hdr_ready) || $isunknown(dec_valid)) begin
        unknown_core++;
        show($sformatf("hdr_ready %h dec_valid %h", hdr_ready, dec_valid));
      end
      if ($isunknown(tile_dec_valid)) begin
        unknown_tile++;
        show($sformatf("tile dec_valid %h", tile_dec_valid));
      end
      if (held && (hdr_ready !== 16'h0 || dec_valid !== 16'h0)) begin
        early++;
        show($sformatf("before table_ready: hdr_ready %h dec_valid %h", hdr_ready, dec_valid));
      end
    end
    if (data_armed && core_clk) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (dec_valid[lane] === 1'b1) begin
          decisions++;
          if ($isunknown(dec_data[16*lane +: 16])) begin
            unknown_data++;
            show($sformatf("lane %0d decision %h", lane, dec_data[16*lane +: 16]));
          end
        end
      end
    end
  end

  always @(fab_clk) begin
    if (fab_armed && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown_fab++;
      show($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  always @(tap_tck) begin
    if (tap_armed && $isunknown(tap_tdo)) begin
      unknown_tap++;
      show($sformatf("tap_tdo %b", tap_tdo));
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  logic [31:0] rng = 32'h6A09_E667;

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
    #0.3;
  endtask

  // Headers on every lane and load reports on every channel, in every cycle
  bit traffic = 1'b0;
  bit written_only = 1'b0;

  always @(posedge core_clk) begin
    #0.1;
    if (traffic) begin
      for (int lane = 0; lane < 16; lane++) begin
        logic [31:0] header;
        header = rand32();
        if (written_only) header[7:0] = 8'(header[2:0]);
        hdr_data[32*lane +: 32] = header;
      end
      hdr_valid = 16'hFFFF;
      dep_valid = 8'(rand32());
      dep_port = {rand32(), rand32()};
      dep_depth = {rand32(), rand32()};
      hint_valid = 2'(rand32());
      hint_port = 12'(rand32());
      hint_level = 4'(rand32());
    end
  end

  // AHB-Lite single transfers, the address phase alone in its cycle
  int error_responses = 0;

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    fab_cycles(1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    for (int wait_cycle = 0; ahb_hreadyout !== 1'b1 && wait_cycle < AHB_WAIT_LIMIT; wait_cycle++)
      fab_cycles(1);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      error_responses++;
      show($sformatf("AHB write of %h ends with hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
    end
    fab_cycles(1);
  endtask

  // TAP: reset state, then IDCODE through the data register
  task automatic tck_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    #1.0;
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_read_idcode(output logic [31:0] value);
    logic tdo;
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tck_step(i == 31, 1'b0, tdo);
      value[i] = tdo;
    end
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  string check;

  initial begin
    if (!$value$plusargs("check=%s", check)) check = "fourstate";
    #(WATCHDOG_NS);
    $display("FAIL %s: still running after %0.0f ns", check, WATCHDOG_NS);
    $error("four-state check hung");
    $finish;
  end

  initial begin
    logic [31:0] idcode;
    int failed;

    // Power-up: every state unknown, data inputs unknown, resets low
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    hdr_valid = 'x;
    hdr_data = 'x;
    dep_valid = 'x;
    dep_port = 'x;
    dep_depth = 'x;
    hint_valid = 'x;
    hint_port = 'x;
    hint_level = 'x;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;

    fork
      begin
        repeat (FAB_RESET_MIN) @(posedge fab_clk);
        #0.3;
        fab_armed = 1'b1;
      end
      begin
        repeat (TAP_RESET_MIN) @(posedge tap_tck);
        #1.0;
        tap_armed = 1'b1;
      end
      begin
        core_cycles(CORE_RESET_MIN);
        core_armed = 1'b1;
      end
    join

    // Releases: the fabric, the TAP, then the core with every lane offered
    // a header and every channel reporting before any table entry exists
    fab_rst_n = 1'b1;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    @(negedge tap_tck);
    #1.0;
    tap_trst_n = 1'b1;
    tap_tms = 1'b0;
    tap_tdi = 1'b0;
    scan_in = '0;
    traffic = 1'b1;
    core_cycles(4);
    core_rst_n = 1'b1;
    core_cycles(200);

    // The TAP answers while the lanes are held
    tap_read_idcode(idcode);

    // A few entries, the weights, then table_ready
    for (int group = 0; group < GROUPS_WRITTEN; group++) begin
      logic [63:0] entry;
      entry = {rand32(), rand32()} | 64'h8080_8080_8080_8080;
      ahb_write(REG_TABLE + 16'(8 * group), entry[31:0]);
      ahb_write(REG_TABLE + 16'(8 * group + 4), entry[63:32]);
    end
    ahb_write(REG_WEIGHTS, 32'h0012_0312);
    written_only = 1'b1;
    held = 1'b0;
    ahb_write(REG_CONTROL, 32'h1);
    core_cycles(12);
    data_armed = 1'b1;
    core_cycles(400);

    // A core reset of minimum length in mid-traffic, and the block again
    core_rst_n = 1'b0;
    data_armed = 1'b0;
    core_cycles(CORE_RESET_MIN);
    held = 1'b1;
    core_rst_n = 1'b1;
    core_cycles(40);
    held = 1'b0;
    ahb_write(REG_CONTROL, 32'h1);
    core_cycles(12);
    data_armed = 1'b1;
    core_cycles(400);
    traffic = 1'b0;
    hdr_valid = '0;
    core_cycles(20);

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    $display("  unknown hdr_ready or dec_valid     %0d samples", unknown_core);
    $display("  unknown tile dec_valid             %0d samples", unknown_tile);
    $display("  unknown ahb_hreadyout or ahb_hresp %0d samples", unknown_fab);
    $display("  unknown tap_tdo                    %0d samples", unknown_tap);
    $display("  ready or valid before table_ready  %0d samples", early);
    $display("  unknown decision data              %0d of %0d decisions", unknown_data, decisions);
    $display("  IDCODE %h, AHB responses other than OKAY %0d", idcode, error_responses);
    failed = unknown_core + unknown_tile + unknown_fab + unknown_tap + early + unknown_data + error_responses;
    if (idcode !== IDCODE) failed++;
    if (decisions == 0) failed++;
    if (failed == 0) begin
      $display("PASS %s: no control output unknown after reset, %0d decisions known", check, decisions);
    end else begin
      $display("FAIL %s: %0d unknown or early samples, %0d decisions", check, failed, decisions);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
