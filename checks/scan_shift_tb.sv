// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, lengths and polarities as traced from the netlist
  `include "scan_chains.svh"

  localparam real HALF_NS    = 5.0;
  localparam int  EXTRA      = 32;
  localparam int  SHOW_LIMIT = 20;

  logic              clock;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  // Functional inputs are held at 0, since scan_en selects the scan input of
  // every flop and lets every clock gate pass.
`ifdef SCAN_TOP
  logic [15:0] hdr_ready;
  logic [15:0] dec_valid;
  logic [255:0] dec_data;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic tap_tdo;

  aru_top dut (
    .core_clk      (clock),
    .core_rst_n    (1'b0),
    .hdr_valid     (16'h0),
    .hdr_data      (512'h0),
    .hdr_ready     (hdr_ready),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .dep_valid     (8'h0),
    .dep_port      (48'h0),
    .dep_depth     (64'h0),
    .hint_valid    (2'h0),
    .hint_port     (12'h0),
    .hint_level    (4'h0),
    .fab_clk       (clock),
    .fab_rst_n     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'h0),
    .ahb_htrans    (2'h0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'h0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tap_tck       (clock),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_trst_n    (1'b0),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  logic [1:0]  dec_valid;
  logic [31:0] dec_data;

  aru_tile dut (
    .core_clk   (clock),
    .core_rst_n (1'b0),
    .tile_id    (3'h0),
    .bcast      (896'h0),
    .cfg        (17'h0),
    .lane_valid (2'h0),
    .lane_entry (128'h0),
    .lane_side  (26'h0),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Shift clock, 100 MHz
  // --------------------------------------------------------------------------
  initial begin
    clock = 1'b0;
    forever begin
      #(HALF_NS);
      clock = ~clock;
    end
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Each chain gets its own maximal-length sequence, so a bit that arrives
  // one shift early or late differs from the one expected about half the
  // time, and no two chains carry the same stream.
  function automatic logic [31:0] next_state(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  int longest;
  int shifts;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    shifts = 2 * longest + EXTRA;
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // scan_in changes and scan_out is sampled at each falling edge. Before
  // edge k a chain of length L shows the bit that went in before edge k - L.
  // Every flop starts unknown, so no chain may show a known bit before
  // edge L.
  logic [31:0] state [CHAINS];
  logic        sent  [CHAINS][];
  int          first_known [CHAINS];
  int          compared [CHAINS];
  int          wrong [CHAINS];
  int          shown;

  initial begin
    string check;
    int total_flops;
    int failed;
    logic expected;

    if (!$value$plusargs("check=%s", check)) check = "scan_shift";
    scan_en = 1'b1;
    scan_in = '0;
    shown = 0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1F2E_3D4C ^ (32'h0101_0101 * (chain + 1));
      sent[chain] = new[shifts];
      first_known[chain] = -1;
      compared[chain] = 0;
      wrong[chain] = 0;
    end

    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_index] = state[chain][0];
        scan_in[chain] = state[chain][0];
        state[chain] = next_state(state[chain]);
      end
      @(posedge clock);
      @(negedge clock);

      // sampled half a cycle before edge edge_index + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        int arrived;
        arrived = edge_index + 1 - CHAIN_LENGTH[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = edge_index + 1;
        if (arrived >= 0) begin
          expected = sent[chain][arrived] ^ CHAIN_INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (shown < SHOW_LIMIT)
              $display("chain %0d: before edge %0d scan_out is %b, bit %0d went in as %b and should arrive as %b",
                       chain, edge_index + 1, scan_out[chain], arrived, sent[chain][arrived], expected);
            shown++;
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    failed = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit bad;
      bad = wrong[chain] != 0 || first_known[chain] != CHAIN_LENGTH[chain] || compared[chain] == 0;
      total_flops += CHAIN_LENGTH[chain];
      $display("  chain %2d: %4d flops, %s, first known bit before edge %0d, %0d bits compared, %0d wrong%s",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERT[chain] ? "inverted" : "straight",
               first_known[chain], compared[chain], wrong[chain], bad ? "  FAILED" : "");
      if (bad) failed++;
    end
    if (failed == 0) begin
      $display("PASS %s: %0d chains, %0d flops, %0d shifts at 100 MHz, every bit arrived intact",
               check, CHAINS, total_flops, shifts);
    end else begin
      $display("FAIL %s: %0d of %0d chains failed", check, failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
