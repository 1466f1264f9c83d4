// ============================================================================
// aru_load_merge.sv : port load merge, retire line and load broadcast
// ============================================================================

module aru_load_merge
  import aru_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,

  input  logic [DEP_CHANNELS-1:0]            dep_valid,
  input  logic [DEP_CHANNELS*PORT_W-1:0]     dep_port,
  input  logic [DEP_CHANNELS*DEPTH_IN_W-1:0] dep_depth,
  input  logic [HINT_CHANNELS-1:0]           hint_valid,
  input  logic [HINT_CHANNELS*PORT_W-1:0]    hint_port,
  input  logic [HINT_CHANNELS*HINT_W-1:0]    hint_level,

  input  logic [LANES-1:0]                   decision_valid,
  input  logic [LANES*DEC_W-1:0]             decision_data,

  output logic [BCAST_W-1:0]                 bcast
);

  localparam int HALF_W      = PORT_W / 2;
  localparam int HALF_CODES  = 1 << HALF_W;
  localparam int REPORT_W    = 2 * HALF_CODES;
  localparam int PAYLOAD_W   = BSLOT_W - 1;

  // ==========================================================================
  // Depth and hint port registers
  // ==========================================================================
  // Each port number is registered as two one-hot halves, decoded ahead of
  // the register, so that the match of a channel with one of the 64 ports
  // is a single gate in the merge cycle, which is the top's longest path.
  logic [DEP_CHANNELS-1:0]                  depth_valid_q;
  logic [DEP_CHANNELS-1:0][HALF_CODES-1:0]  depth_port_high_q;
  logic [DEP_CHANNELS-1:0][HALF_CODES-1:0]  depth_port_low_q;
  logic [DEP_CHANNELS-1:0][DEPTH_IN_W-1:0]  depth_value_q;
  logic [HINT_CHANNELS-1:0]                 hint_valid_q;
  logic [HINT_CHANNELS-1:0][HALF_CODES-1:0] hint_port_high_q;
  logic [HINT_CHANNELS-1:0][HALF_CODES-1:0] hint_port_low_q;
  logic [HINT_CHANNELS-1:0][HINT_W-1:0]     hint_level_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      depth_valid_q <= '0;
      hint_valid_q  <= '0;
    end else begin
      depth_valid_q <= dep_valid;
      hint_valid_q  <= hint_valid;
    end
  end

  for (genvar c = 0; c < DEP_CHANNELS; c++) begin : g_depth_channel
    logic [HALF_CODES-1:0] port_high;
    logic [HALF_CODES-1:0] port_low;

    assign port_high = HALF_CODES'(1) << dep_port[c*PORT_W + HALF_W +: HALF_W];
    assign port_low  = HALF_CODES'(1) << dep_port[c*PORT_W +: HALF_W];

    aru_gated_register #(.WIDTH(REPORT_W + DEPTH_IN_W)) u_report (
      .clk         (core_clk),
      .enable      (dep_valid[c]),
      .test_enable (scan_en),
      .d           ({port_high, port_low, dep_depth[c*DEPTH_IN_W +: DEPTH_IN_W]}),
      .q           ({depth_port_high_q[c], depth_port_low_q[c], depth_value_q[c]})
    );
  end

  for (genvar h = 0; h < HINT_CHANNELS; h++) begin : g_hint_channel
    logic [HALF_CODES-1:0] port_high;
    logic [HALF_CODES-1:0] port_low;

    assign port_high = HALF_CODES'(1) << hint_port[h*PORT_W + HALF_W +: HALF_W];
    assign port_low  = HALF_CODES'(1) << hint_port[h*PORT_W +: HALF_W];

    aru_gated_register #(.WIDTH(REPORT_W + HINT_W)) u_report (
      .clk         (core_clk),
      .enable      (hint_valid[h]),
      .test_enable (scan_en),
      .d           ({port_high, port_low, hint_level[h*HINT_W +: HINT_W]}),
      .q           ({hint_port_high_q[h], hint_port_low_q[h], hint_level_q[h]})
    );
  end

  // ==========================================================================
  // Merge
  // ==========================================================================
  // Each port picks its report through a binary tree over the channels, in
  // which the upper half wins wherever it matches. The tree keeps the
  // priority shallow, because the change compare behind it must still fit
  // the same cycle.
  function automatic int tree_levels(input int leaves);
    int levels;
    levels = 0;
    while ((1 << levels) < leaves) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int DEPTH_LEVELS = tree_levels(DEP_CHANNELS);
  localparam int HINT_LEVELS  = tree_levels(HINT_CHANNELS);

  logic [DEP_CHANNELS-1:0][DEPTH_W-1:0]     depth_saturated;
  logic [PORTS-1:0]                         depth_hit;
  logic [PORTS-1:0][DEPTH_W-1:0]            depth_report;
  logic [PORTS-1:0]                         hint_hit;
  logic [PORTS-1:0][HINT_W-1:0]             hint_report;
  logic [PORTS-1:0][DEPTH_W-1:0]            depth_state;
  logic [PORTS-1:0][HINT_W-1:0]             hint_state;
  logic [PORTS-1:0][DEPTH_W-1:0]            depth_next;
  logic [PORTS-1:0][HINT_W-1:0]             hint_next;
  logic [PORTS-1:0]                         changed;
  logic [PORTS-1:0]                         update_q;

  // depth held at 127
  for (genvar c = 0; c < DEP_CHANNELS; c++) begin : g_saturate
    assign depth_saturated[c] = (|depth_value_q[c][DEPTH_IN_W-1:DEPTH_W]) ? '1 : depth_value_q[c][DEPTH_W-1:0];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_merge
    logic [DEPTH_LEVELS:0][DEP_CHANNELS-1:0]              depth_tree_hit;
    logic [DEPTH_LEVELS:0][DEP_CHANNELS-1:0][DEPTH_W-1:0] depth_tree_value;
    logic [HINT_LEVELS:0][HINT_CHANNELS-1:0]              hint_tree_hit;
    logic [HINT_LEVELS:0][HINT_CHANNELS-1:0][HINT_W-1:0]  hint_tree_value;

    // leaves
    // A leaf passes its value only on a hit. Every report reaches all 64
    // trees, and a zero leaf keeps the trees and compares of the other
    // ports still.
    for (genvar c = 0; c < DEP_CHANNELS; c++) begin : g_depth_leaf
      assign depth_tree_hit[0][c]   = depth_valid_q[c] & depth_port_high_q[c][p / HALF_CODES] & depth_port_low_q[c][p % HALF_CODES];
      assign depth_tree_value[0][c] = depth_tree_hit[0][c] ? depth_saturated[c] : '0;
    end

    for (genvar h = 0; h < HINT_CHANNELS; h++) begin : g_hint_leaf
      assign hint_tree_hit[0][h]   = hint_valid_q[h] & hint_port_high_q[h][p / HALF_CODES] & hint_port_low_q[h][p % HALF_CODES];
      assign hint_tree_value[0][h] = hint_tree_hit[0][h] ? hint_level_q[h] : '0;
    end

    // upper channel over lower
    for (genvar level = 1; level <= DEPTH_LEVELS; level++) begin : g_depth_level
      for (genvar i = 0; i < (DEP_CHANNELS >> level); i++) begin : g_node
        assign depth_tree_hit[level][i]   = depth_tree_hit[level-1][2*i+1] | depth_tree_hit[level-1][2*i];
        assign depth_tree_value[level][i] = depth_tree_hit[level-1][2*i+1] ? depth_tree_value[level-1][2*i+1] : depth_tree_value[level-1][2*i];
      end
    end

    for (genvar level = 1; level <= HINT_LEVELS; level++) begin : g_hint_level
      for (genvar i = 0; i < (HINT_CHANNELS >> level); i++) begin : g_node
        assign hint_tree_hit[level][i]   = hint_tree_hit[level-1][2*i+1] | hint_tree_hit[level-1][2*i];
        assign hint_tree_value[level][i] = hint_tree_hit[level-1][2*i+1] ? hint_tree_value[level-1][2*i+1] : hint_tree_value[level-1][2*i];
      end
    end

    assign depth_hit[p]    = depth_tree_hit[DEPTH_LEVELS][0];
    assign depth_report[p] = depth_tree_value[DEPTH_LEVELS][0];
    assign hint_hit[p]     = hint_tree_hit[HINT_LEVELS][0];
    assign hint_report[p]  = hint_tree_value[HINT_LEVELS][0];

    assign depth_next[p] = depth_hit[p] ? depth_report[p] : depth_state[p];
    assign hint_next[p]  = hint_hit[p] ? hint_report[p] : hint_state[p];
    assign changed[p]    = (depth_hit[p] & (depth_report[p] != depth_state[p])) | (hint_hit[p] & (hint_report[p] != hint_state[p]));
  end

  // ==========================================================================
  // Port state, one clock gate a port
  // ==========================================================================
  // A port clocks only when a channel names it. The clock also runs in
  // reset, because the state must clear to 0.
  for (genvar p = 0; p < PORTS; p++) begin : g_state_port
    logic               port_clk;
    logic [DEPTH_W-1:0] depth_q;
    logic [HINT_W-1:0]  hint_q;

    aru_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (depth_hit[p] | hint_hit[p] | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (!core_rst_n) begin
        depth_q <= '0;
        hint_q  <= '0;
      end else begin
        depth_q <= depth_next[p];
        hint_q  <= hint_next[p];
      end
    end

    assign depth_state[p] = depth_q;
    assign hint_state[p]  = hint_q;
  end

  // The update bits of eight ports share a gate, which opens while one of
  // them is set or a channel names one of the ports. The names are known
  // well ahead of the compare that gives changed, at the end of the merge.
  localparam int UPDATE_PORTS  = 8;
  localparam int UPDATE_GROUPS = PORTS / UPDATE_PORTS;

  for (genvar group = 0; group < UPDATE_GROUPS; group++) begin : g_update
    localparam int LSB = UPDATE_PORTS * group;

    logic                    update_clk;
    logic [UPDATE_PORTS-1:0] flags;

    aru_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (|depth_hit[LSB +: UPDATE_PORTS] | |hint_hit[LSB +: UPDATE_PORTS] | |flags | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
      if (!core_rst_n) begin
        flags <= '0;
      end else begin
        flags <= changed[LSB +: UPDATE_PORTS];
      end
    end

    assign update_q[LSB +: UPDATE_PORTS] = flags;
  end

  // ==========================================================================
  // New slots and retire line
  // ==========================================================================
  // Stage 0 holds the new slots and stage RETIRE_DELAY the retire slots.
  // Valid bits move every cycle and each payload loads only when valid.
  logic [LANES-1:0]                                 routed;
  logic [LANES-1:0][PAYLOAD_W-1:0]                  payload;
  logic [RETIRE_DELAY:0][LANES-1:0]                 line_valid;
  logic [RETIRE_DELAY:0][LANES-1:0][PAYLOAD_W-1:0]  line_payload;

  for (genvar n = 0; n < LANES; n++) begin : g_new_slot
    assign routed[n]                   = decision_valid[n] & ~decision_data[n*DEC_W + DEC_NOROUTE_BIT];
    assign payload[n][BSLOT_CLASS_BIT] = decision_data[n*DEC_W + DEC_CLASS_BIT];
    assign payload[n][PORT_W-1:0]      = decision_data[n*DEC_W + DEC_PORT_LSB +: PORT_W];
  end

  // Each lane's valid bits share a gate, which opens while the lane has a
  // decision in its line or a new one arrives.
  for (genvar n = 0; n < LANES; n++) begin : g_line
    logic                  line_clk;
    logic [RETIRE_DELAY:0] valid;

    aru_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (routed[n] | |valid | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (!core_rst_n) begin
        valid <= '0;
      end else begin
        valid <= {valid[RETIRE_DELAY-1:0], routed[n]};
      end
    end

    for (genvar k = 0; k <= RETIRE_DELAY; k++) begin : g_stage
      assign line_valid[k][n] = valid[k];
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_slot
    aru_gated_register #(.WIDTH(PAYLOAD_W)) u_new (
      .clk         (core_clk),
      .enable      (routed[n]),
      .test_enable (scan_en),
      .d           (payload[n]),
      .q           (line_payload[0][n])
    );

    for (genvar k = 1; k <= RETIRE_DELAY; k++) begin : g_stage
      aru_gated_register #(.WIDTH(PAYLOAD_W)) u_delay (
        .clk         (core_clk),
        .enable      (line_valid[k-1][n]),
        .test_enable (scan_en),
        .d           (line_payload[k-1][n]),
        .q           (line_payload[k][n])
      );
    end
  end

  // ==========================================================================
  // Broadcast
  // ==========================================================================
  // Every field is a register output, so the wires to the eight tiles take
  // the whole cycle.
  for (genvar p = 0; p < PORTS; p++) begin : g_bcast_state
    assign bcast[p*PSTATE_W +: DEPTH_W]                  = depth_state[p];
    assign bcast[p*PSTATE_W + PSTATE_HINT_LSB +: HINT_W] = hint_state[p];
    assign bcast[p*PSTATE_W + PSTATE_UPDATE_BIT]         = update_q[p];
  end

  for (genvar n = 0; n < LANES; n++) begin : g_bcast_slot
    assign bcast[BCAST_NEW_LSB + n*BSLOT_W +: PAYLOAD_W]      = line_payload[0][n];
    assign bcast[BCAST_NEW_LSB + n*BSLOT_W + BSLOT_VALID_BIT] = line_valid[0][n];
    assign bcast[BCAST_RET_LSB + n*BSLOT_W +: PAYLOAD_W]      = line_payload[RETIRE_DELAY][n];
    assign bcast[BCAST_RET_LSB + n*BSLOT_W + BSLOT_VALID_BIT] = line_valid[RETIRE_DELAY][n];
  end

endmodule
