// ============================================================================
// aru_tile_inflight.sv : in-flight decision counts of the 64 ports
// ============================================================================

module aru_tile_inflight
  import aru_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [LANES_PER_TILE-1:0]             own_routed,
  input  logic [LANES_PER_TILE-1:0][PORT_W-1:0] own_port,
  input  logic [LANES-1:0]                      new_valid,
  input  logic [LANES-1:0][PORT_W-1:0]          new_port,
  input  logic [LANES-1:0]                      retire_valid,
  input  logic [LANES-1:0][PORT_W-1:0]          retire_port,

  output logic [PORTS-1:0][INFLIGHT_W-1:0]      count
);

  localparam int GROUP_PORTS = 8;
  localparam int PORT_GROUPS = PORTS / GROUP_PORTS;
  localparam int GROUP_BITS  = PORT_W - 3;

  // One port gains at most one decision a lane in a cycle and loses as many,
  // 16 with two lanes a tile and 24 with three.
  localparam int TALLY_W     = 5;

  // --------------------------------------------------------------------------
  // Decisions that change the counts
  // --------------------------------------------------------------------------

  // Own decisions are taken from the decision registers, two cycles ahead of
  // their broadcast slots, so the load copy never marks the tile's own new
  // slots valid.
  localparam int ADDERS = LANES_PER_TILE + LANES;

  logic [ADDERS-1:0]              add_valid;
  logic [ADDERS-1:0][PORT_W-1:0]  add_port;

  for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_own
    assign add_valid[lane] = own_routed[lane];
    assign add_port[lane]  = own_port[lane];
  end

  for (genvar n = 0; n < LANES; n++) begin : g_new
    assign add_valid[LANES_PER_TILE + n] = new_valid[n];
    assign add_port[LANES_PER_TILE + n]  = new_port[n];
  end

  // --------------------------------------------------------------------------
  // Port decode, once for each decision
  // --------------------------------------------------------------------------

  logic [ADDERS-1:0][PORT_GROUPS-1:0] add_group;
  logic [ADDERS-1:0][GROUP_PORTS-1:0] add_member;
  logic [LANES-1:0][PORT_GROUPS-1:0]  retire_group;
  logic [LANES-1:0][GROUP_PORTS-1:0]  retire_member;

  for (genvar s = 0; s < ADDERS; s++) begin : g_add_decode
    for (genvar group = 0; group < PORT_GROUPS; group++) begin : g_group
      assign add_group[s][group] = add_valid[s] && add_port[s][PORT_W-1 -: GROUP_BITS] == GROUP_BITS'(group);
    end
    for (genvar i = 0; i < GROUP_PORTS; i++) begin : g_member
      assign add_member[s][i] = add_port[s][PORT_W-GROUP_BITS-1:0] == (PORT_W - GROUP_BITS)'(i);
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_retire_decode
    for (genvar group = 0; group < PORT_GROUPS; group++) begin : g_group
      assign retire_group[n][group] = retire_valid[n] && retire_port[n][PORT_W-1 -: GROUP_BITS] == GROUP_BITS'(group);
    end
    for (genvar i = 0; i < GROUP_PORTS; i++) begin : g_member
      assign retire_member[n][i] = retire_port[n][PORT_W-GROUP_BITS-1:0] == (PORT_W - GROUP_BITS)'(i);
    end
  end

  // --------------------------------------------------------------------------
  // Counts, a clock gate a port behind one for eight ports
  // --------------------------------------------------------------------------

  // The port gates take their clock from their group's gate, so that a port
  // gate is clocked only in cycles that touch its group.
  for (genvar group = 0; group < PORT_GROUPS; group++) begin : g_group
    logic group_touched;
    logic group_clk;

    always_comb begin
      group_touched = 1'b0;
      for (int s = 0; s < ADDERS; s++) begin
        group_touched = group_touched || add_group[s][group];
      end
      for (int n = 0; n < LANES; n++) begin
        group_touched = group_touched || retire_group[n][group];
      end
    end

    aru_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (group_touched || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar i = 0; i < GROUP_PORTS; i++) begin : g_port
      localparam int PORT = GROUP_PORTS * group + i;

      logic                  touched;
      logic                  port_clk;
      logic [TALLY_W-1:0]    added;
      logic [TALLY_W-1:0]    retired;
      logic [INFLIGHT_W-1:0] held;

      always_comb begin
        touched = 1'b0;
        for (int s = 0; s < ADDERS; s++) begin
          touched = touched || (add_group[s][group] && add_member[s][i]);
        end
        for (int n = 0; n < LANES; n++) begin
          touched = touched || (retire_group[n][group] && retire_member[n][i]);
        end
      end

      aru_clock_gate u_gate (
        .clk         (group_clk),
        .enable      (touched || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
      );

      always_comb begin
        added = '0;
        for (int s = 0; s < ADDERS; s++) begin
          added = added + TALLY_W'(add_group[s][group] && add_member[s][i]);
        end
      end

      always_comb begin
        retired = '0;
        for (int n = 0; n < LANES; n++) begin
          retired = retired + TALLY_W'(retire_group[n][group] && retire_member[n][i]);
        end
      end

      // counts wrap and are never cleared but by reset
      always_ff @(posedge port_clk) begin
        if (!rst_n) begin
          held <= '0;
        end else begin
          held <= held + INFLIGHT_W'(added) - INFLIGHT_W'(retired);
        end
      end

      assign count[PORT] = held;
    end
  end

endmodule
