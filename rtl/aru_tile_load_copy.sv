// ============================================================================
// aru_tile_load_copy.sv : broadcast pin registers and port load copy
// ============================================================================

module aru_tile_load_copy
  import aru_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [2:0]                       tile_id,
  input  logic [BCAST_W-1:0]               bcast,

  output logic [PORTS-1:0][DEPTH_W-1:0]    port_depth,
  output logic [PORTS-1:0][HINT_W-1:0]     port_hint,
  output logic [LANES-1:0]                 new_valid,
  output logic [LANES-1:0][PORT_W-1:0]     new_port,
  output logic [LANES-1:0]                 retire_valid,
  output logic [LANES-1:0][PORT_W-1:0]     retire_port
);

  // --------------------------------------------------------------------------
  // Port state, a clock gate a port behind one for four ports
  // --------------------------------------------------------------------------

  // Each port gate opens on its own update bit, since ten reports a cycle
  // name at most ten ports. It takes its clock from a gate over its group,
  // so that in cycles without an update to the group no port gate is
  // clocked either. The group gates sit early in the tree and take their
  // enables straight from the broadcast pins, so a group holds four ports,
  // whose update bits need one gate less than eight.
  localparam int GROUP_PORTS = 4;
  localparam int PORT_GROUPS = PORTS / GROUP_PORTS;

  for (genvar group = 0; group < PORT_GROUPS; group++) begin : g_group
    logic [GROUP_PORTS-1:0] update;
    logic                   group_clk;

    for (genvar i = 0; i < GROUP_PORTS; i++) begin : g_update
      assign update[i] = bcast[PSTATE_W * (GROUP_PORTS * group + i) + PSTATE_UPDATE_BIT];
    end

    aru_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (|update || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar i = 0; i < GROUP_PORTS; i++) begin : g_port
      localparam int PORT = GROUP_PORTS * group + i;
      localparam int LSB  = PSTATE_W * PORT;

      logic               port_clk;
      logic [DEPTH_W-1:0] depth;
      logic [HINT_W-1:0]  hint;

      aru_clock_gate u_gate (
        .clk         (group_clk),
        .enable      (update[i] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
      );

      always_ff @(posedge port_clk) begin
        if (!rst_n) begin
          depth <= '0;
          hint  <= '0;
        end else begin
          depth <= bcast[LSB +: DEPTH_W];
          hint  <= bcast[LSB + PSTATE_HINT_LSB +: HINT_W];
        end
      end

      assign port_depth[PORT] = depth;
      assign port_hint[PORT]  = hint;
    end
  end

  // --------------------------------------------------------------------------
  // New and retire slots
  // --------------------------------------------------------------------------

  // The path class of a slot is not kept, because the counts are per port.
  // The tile's own new slots are dropped here, since its counts take own
  // decisions from the decision registers.
  logic [LANES-1:0] new_seen;
  logic [LANES-1:0] retire_seen;

  for (genvar n = 0; n < LANES; n++) begin : g_slot
    localparam int NEW_LSB    = BCAST_NEW_LSB + BSLOT_W * n;
    localparam int RETIRE_LSB = BCAST_RET_LSB + BSLOT_W * n;

    logic              new_clk;
    logic              retire_clk;
    logic [PORT_W-1:0] new_held;
    logic [PORT_W-1:0] retire_held;

    assign new_seen[n]    = bcast[NEW_LSB + BSLOT_VALID_BIT] && tile_id != 3'(n / LANES_PER_TILE);
    assign retire_seen[n] = bcast[RETIRE_LSB + BSLOT_VALID_BIT];

    aru_clock_gate u_new_gate (
      .clk         (core_clk),
      .enable      (new_seen[n]),
      .test_enable (scan_en),
      .gated_clk   (new_clk)
    );

    aru_clock_gate u_retire_gate (
      .clk         (core_clk),
      .enable      (retire_seen[n]),
      .test_enable (scan_en),
      .gated_clk   (retire_clk)
    );

    always_ff @(posedge new_clk) begin
      new_held <= bcast[NEW_LSB +: PORT_W];
    end

    always_ff @(posedge retire_clk) begin
      retire_held <= bcast[RETIRE_LSB +: PORT_W];
    end

    assign new_port[n]    = new_held;
    assign retire_port[n] = retire_held;
  end

  // valid bits load every cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      new_valid    <= '0;
      retire_valid <= '0;
    end else begin
      new_valid    <= new_seen;
      retire_valid <= retire_seen;
    end
  end

endmodule
