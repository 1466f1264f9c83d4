// ============================================================================
// aru_tile_lane.sv : one decision lane, stages T1 to T4
// ============================================================================

module aru_tile_lane
  import aru_pkg::*;
#(
  parameter int COST_W    = 10,
  parameter int VALUE_W   = 13,
  parameter int MULTIPLES = 3 * LANES_PER_TILE + 1
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [WEIGHT_W-1:0]                   field_min,
  input  logic [WEIGHT_W-1:0]                   field_nonmin,
  input  logic [OFFSET_W-1:0]                   offset,
  input  logic [MULTIPLES-1:0][VALUE_W-1:0]     multiple_min,
  input  logic [MULTIPLES-1:0][VALUE_W-1:0]     multiple_nonmin,

  input  logic                                  lane_valid,
  input  logic [ENTRY_W-1:0]                    lane_entry,
  input  logic [SIDE_W-1:0]                     lane_side,

  input  logic [PORTS-1:0][COST_W-1:0]          port_cost,

  input  logic [LANES_PER_TILE-1:0]             own_routed,
  input  logic [LANES_PER_TILE-1:0][PORT_W-1:0] own_port,

  output logic                                  dec_valid,
  output logic [DEC_W-1:0]                      dec_data,
  output logic                                  dec_routed
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // Candidates 0 and 1 are A and B of the minimal class, 2 and 3 of the
  // non-minimal class.
  localparam int CANDIDATES  = 4;
  localparam int CLASSES     = 2;
  localparam int CLASS_SLOTS = SLOTS / CLASSES;

  // Hits of one cycle's own decisions on a port, for up to three lanes, and
  // of the two cycles that T3 adds.
  localparam int HITS_W      = 2;
  localparam int OWN_W       = HITS_W + 1;
  localparam int K_VALUES    = LANES_PER_TILE + 1;
  localparam int SKEWS       = 2 * LANES_PER_TILE + 1;
  localparam int SKEW_W      = LANES_PER_TILE < 2 ? 2 : 3;
  localparam int STEP_W      = 6 * LANES_PER_TILE < 16 ? 4 : 5;

  // --------------------------------------------------------------------------
  // Own decisions on a port
  // --------------------------------------------------------------------------

  function automatic logic [HITS_W-1:0] own_hits(
    input logic [PORT_W-1:0]                      port,
    input logic [LANES_PER_TILE-1:0]              routed,
    input logic [LANES_PER_TILE-1:0][PORT_W-1:0]  routed_port
  );
    own_hits = '0;
    for (int lane = 0; lane < LANES_PER_TILE; lane++) begin
      own_hits = own_hits + HITS_W'(routed[lane] && routed_port[lane] == port);
    end
  endfunction

  // ==========================================================================
  // T1: entry and side fields at the pins
  // ==========================================================================

  logic                         t1_valid;
  logic [SLOTS-1:0]             t1_slot_valid;
  logic [SLOTS-1:0][PORT_W-1:0] t1_slot_port;
  logic [SIDE_W-1:0]            t1_side;
  logic                         t1_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= lane_valid;
    end
  end

  aru_clock_gate u_t1_gate (
    .clk         (core_clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (t1_clk)
  );

  // the spare bit of each slot is not kept
  always_ff @(posedge t1_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      t1_slot_valid[s] <= lane_entry[SLOT_W * s + SLOT_VALID_BIT];
      t1_slot_port[s]  <= lane_entry[SLOT_W * s +: PORT_W];
    end
    t1_side <= lane_side;
  end

  // ==========================================================================
  // T2: candidate pick and gather
  // ==========================================================================

  logic [HASH_W-1:0]                      hash;

  logic [CANDIDATES-1:0][CLASS_SLOTS-1:0] pick_select;
  logic [CANDIDATES-1:0]                  pick_found;
  logic [CANDIDATES-1:0][PORT_W-1:0]      pick_port;
  logic [CLASSES-1:0]                     pick_second_lower;

  assign hash = t1_side[SIDE_HASH_LSB +: HASH_W];

  // candidates A and B of each class
  for (genvar c = 0; c < CLASSES; c++) begin : g_pick
    aru_tile_pick u_pick (
      .slot_valid    (t1_slot_valid[CLASS_SLOTS * c +: CLASS_SLOTS]),
      .start         (hash[2 * c +: 2]),
      .first_select  (pick_select[2 * c]),
      .second_select (pick_select[2 * c + 1]),
      .second_lower  (pick_second_lower[c])
    );
  end

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_pick_port
    always_comb begin
      pick_port[i] = '0;
      for (int s = 0; s < CLASS_SLOTS; s++) begin
        pick_port[i] = pick_port[i] | ({PORT_W{pick_select[i][s]}} & t1_slot_port[CLASS_SLOTS * (i / 2) + s]);
      end
    end

    assign pick_found[i] = |pick_select[i];
  end

  // stage register
  logic                                  t2_valid;
  logic [CANDIDATES-1:0]                 t2_found;
  logic [CANDIDATES-1:0][PORT_W-1:0]     t2_port;
  logic [CANDIDATES-1:0][COST_W-1:0]     t2_cost;
  logic [CANDIDATES-1:0][HITS_W-1:0]     t2_earlier;
  logic [CLASSES-1:0]                    t2_second_lower;
  logic                                  t2_detour;
  logic [VC_W-1:0]                       t2_vc;
  logic [TAG_W-1:0]                      t2_tag;
  logic                                  t2_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  aru_clock_gate u_t2_gate (
    .clk         (core_clk),
    .enable      (t1_valid),
    .test_enable (scan_en),
    .gated_clk   (t2_clk)
  );

  // The decisions now in the decision registers are not yet in the counts,
  // so their hits on each candidate are kept with the gathered cost.
  always_ff @(posedge t2_clk) begin
    for (int i = 0; i < CANDIDATES; i++) begin
      t2_found[i]   <= pick_found[i];
      t2_port[i]    <= pick_port[i];
      t2_cost[i]    <= port_cost[pick_port[i]];
      t2_earlier[i] <= own_hits(pick_port[i], own_routed, own_port);
    end
    t2_second_lower <= pick_second_lower;
    t2_detour       <= t1_side[SIDE_DETOUR];
    t2_vc           <= t1_side[SIDE_VC_LSB +: VC_W];
    t2_tag          <= t1_side[SIDE_TAG_LSB +: TAG_W];
  end

  // ==========================================================================
  // T3: weighted values and order within each class
  // ==========================================================================

  logic [CANDIDATES-1:0][OWN_W-1:0]                 own_count;
  logic [CANDIDATES-1:0][K_VALUES-1:0][VALUE_W-1:0] value;
  logic [CLASSES-1:0][SKEWS-1:0]                    b_wins;

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_value
    assign own_count[i] = OWN_W'(t2_earlier[i]) + OWN_W'(own_hits(t2_port[i], own_routed, own_port));

    aru_tile_value #(
      .COST_W    (COST_W),
      .VALUE_W   (VALUE_W),
      .OWN_W     (OWN_W),
      .K_VALUES  (K_VALUES),
      .MULTIPLES (MULTIPLES)
    ) u_value (
      .cost         (t2_cost[i]),
      .own_hits     (own_count[i]),
      .weight_field (i < 2 ? field_min : field_nonmin),
      .offset       (i < 2 ? '0 : offset),
      .multiple     (i < 2 ? multiple_min : multiple_nonmin),
      .value        (value[i])
    );
  end

  // Both candidates of a class carry the same weight, so B beats A when its
  // cost is lower. The lead of A over B in gathered cost is compared with
  // every step that own hits can add, and one flag is kept for each skew,
  // L + hits(A) - hits(B), of the next cycle.
  for (genvar c = 0; c < CLASSES; c++) begin : g_order
    logic signed [COST_W+1:0]   lead;
    logic [(1 << STEP_W)-1:0]   lead_reaches;

    assign lead = signed'({2'b00, t2_cost[2 * c]}) - signed'({2'b00, t2_cost[2 * c + 1]})
                - signed'((COST_W + 2)'(!t2_second_lower[c]));

    // one flag for every value of the step, 0 to 6L being reachable
    for (genvar step = 0; step < (1 << STEP_W); step++) begin : g_step
      assign lead_reaches[step] = lead >= signed'((COST_W + 2)'(3 * LANES_PER_TILE - step));
    end

    for (genvar skew = 0; skew < SKEWS; skew++) begin : g_skew
      logic [STEP_W-1:0] step;

      assign step            = STEP_W'(2 * LANES_PER_TILE + skew) + STEP_W'(own_count[2 * c]) - STEP_W'(own_count[2 * c + 1]);
      assign b_wins[c][skew] = t2_found[2 * c + 1] && lead_reaches[step];
    end
  end

  // stage register
  logic                                             t3_valid;
  logic [CANDIDATES-1:0][PORT_W-1:0]                t3_port;
  logic [CANDIDATES-1:0][K_VALUES-1:0][VALUE_W-1:0] t3_value;
  logic [CLASSES-1:0]                               t3_found;
  logic [CLASSES-1:0][SKEWS-1:0]                    t3_b_wins;
  logic                                             t3_detour;
  logic [VC_W-1:0]                                  t3_vc;
  logic [TAG_W-1:0]                                 t3_tag;
  logic                                             t3_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  aru_clock_gate u_t3_gate (
    .clk         (core_clk),
    .enable      (t2_valid),
    .test_enable (scan_en),
    .gated_clk   (t3_clk)
  );

  always_ff @(posedge t3_clk) begin
    t3_port   <= t2_port;
    t3_value  <= value;
    t3_found  <= {t2_found[2], t2_found[0]};
    t3_b_wins <= b_wins;
    t3_detour <= t2_detour;
    t3_vc     <= t2_vc;
    t3_tag    <= t2_tag;
  end

  // ==========================================================================
  // T4: choice against the last cycle's own decisions
  // ==========================================================================

  logic [CANDIDATES-1:0][HITS_W-1:0]  last_hits;
  logic [CLASSES-1:0]                 best_is_b;
  logic [CLASSES-1:0][VALUE_W-1:0]    best_value;
  logic [CLASSES-1:0][PORT_W-1:0]     best_port;
  logic                               min_wins;
  logic                               as_detour;
  logic                               take_nonmin;
  logic                               routed;
  logic [PORT_W-1:0]                  chosen_port;
  logic [VC_W-1:0]                    chosen_vc;
  logic [DEC_W-1:0]                   decision;

  // hits of the last cycle's decisions
  for (genvar i = 0; i < CANDIDATES; i++) begin : g_last
    assign last_hits[i] = own_hits(t3_port[i], own_routed, own_port);
  end

  // best of two in each class
  for (genvar c = 0; c < CLASSES; c++) begin : g_best
    logic [SKEW_W-1:0] skew;

    assign skew          = SKEW_W'(LANES_PER_TILE) + SKEW_W'(last_hits[2 * c]) - SKEW_W'(last_hits[2 * c + 1]);
    assign best_is_b[c]  = t3_b_wins[c][skew];
    assign best_value[c] = best_is_b[c] ? t3_value[2 * c + 1][last_hits[2 * c + 1]]
                                        : t3_value[2 * c][last_hits[2 * c]];
    assign best_port[c]  = best_is_b[c] ? t3_port[2 * c + 1] : t3_port[2 * c];
  end

  // biased choice, detours and no-route
  // A header on vc 3 has no higher channel for a non-minimal hop, so it is
  // routed as a detour.
  assign as_detour   = t3_detour || t3_vc == VC_W'(3);
  assign min_wins    = best_value[0] <= best_value[1];
  assign take_nonmin = !as_detour && t3_found[1] && !(t3_found[0] && min_wins);
  assign routed      = t3_found[0] || (t3_found[1] && !as_detour);
  assign chosen_port = !routed    ? '0
                     : take_nonmin ? best_port[1]
                     :               best_port[0];
  assign chosen_vc   = (take_nonmin && t3_vc != '1) ? t3_vc + 1'b1 : t3_vc;

  always_comb begin
    decision                         = '0;
    decision[DEC_PORT_LSB +: PORT_W] = chosen_port;
    decision[DEC_CLASS_BIT]          = take_nonmin;
    decision[DEC_VC_LSB +: VC_W]     = chosen_vc;
    decision[DEC_NOROUTE_BIT]        = !routed;
    decision[DEC_TAG_LSB +: TAG_W]   = t3_tag;
  end

  // decision register
  logic t4_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_routed <= 1'b0;
    end else begin
      dec_valid  <= t3_valid;
      dec_routed <= t3_valid && routed;
    end
  end

  aru_clock_gate u_t4_gate (
    .clk         (core_clk),
    .enable      (t3_valid),
    .test_enable (scan_en),
    .gated_clk   (t4_clk)
  );

  always_ff @(posedge t4_clk) begin
    dec_data <= decision;
  end

endmodule
