// ============================================================================
// aru_gate_monitor.sv : tile clock gate enables against their specified cycles
// ============================================================================

`timescale 1ns/1ps

module aru_gate_monitor (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   tile_id,
  input  logic [895:0] bcast,
  input  logic [1:0]   dec_valid,
  input  logic [31:0]  dec_data
);

  // --------------------------------------------------------------------------
  // Fields at the tile's pins
  // --------------------------------------------------------------------------
  localparam int PORTS           = 64;
  localparam int LANES           = 16;
  localparam int TILE_LANES      = 2;
  localparam int STATE_BITS      = 10;
  localparam int UPDATE_BIT      = 9;
  localparam int NEW_LSB         = 640;
  localparam int RETIRE_LSB      = 768;
  localparam int SLOT_BITS       = 8;
  localparam int SLOT_VALID_BIT  = 7;
  localparam int DECISION_BITS   = 16;
  localparam int NO_ROUTE_BIT    = 9;

  // --------------------------------------------------------------------------
  // Gate groups
  // --------------------------------------------------------------------------
  localparam int LOAD_GROUP_PORTS  = 4;
  localparam int LOAD_GROUPS       = PORTS / LOAD_GROUP_PORTS;
  localparam int COUNT_GROUP_PORTS = 8;
  localparam int COUNT_GROUPS      = PORTS / COUNT_GROUP_PORTS;
  localparam int GATES             = 2 * PORTS + LOAD_GROUPS + COUNT_GROUPS;
  localparam int PRINT_LIMIT       = 40;

  // --------------------------------------------------------------------------
  // Enables read by hierarchical name
  // --------------------------------------------------------------------------
  logic [LOAD_GROUPS-1:0]  load_group_enable;
  logic [PORTS-1:0]        load_port_enable;
  logic [COUNT_GROUPS-1:0] count_group_enable;
  logic [PORTS-1:0]        count_port_enable;

  for (genvar group = 0; group < LOAD_GROUPS; group++) begin : g_load
    assign load_group_enable[group] = u_load_copy.g_group[group].u_gate.enable;
    for (genvar i = 0; i < LOAD_GROUP_PORTS; i++) begin : g_port
      assign load_port_enable[LOAD_GROUP_PORTS * group + i] = u_load_copy.g_group[group].g_port[i].u_gate.enable;
    end
  end

  for (genvar group = 0; group < COUNT_GROUPS; group++) begin : g_count
    assign count_group_enable[group] = u_inflight.g_group[group].u_gate.enable;
    for (genvar i = 0; i < COUNT_GROUP_PORTS; i++) begin : g_port
      assign count_port_enable[COUNT_GROUP_PORTS * group + i] = u_inflight.g_group[group].g_port[i].u_gate.enable;
    end
  end

  // --------------------------------------------------------------------------
  // Slots and reset as the tile holds them
  // --------------------------------------------------------------------------
  // The tile's reset is its own pin register of core_rst_n. A slot at the
  // pins is held by the tile in the next cycle, which its counts take, and
  // the held valid bits clear in reset.
  int unsigned                  cycle = 0;
  logic                         in_reset = 1'b0;
  logic [LANES-1:0]             new_held = '0;
  logic [LANES-1:0][5:0]        new_port = '0;
  logic [LANES-1:0]             retire_held = '0;
  logic [LANES-1:0][5:0]        retire_port = '0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    in_reset <= !core_rst_n;
    for (int n = 0; n < LANES; n++) begin
      new_held[n]    <= !in_reset && bcast[NEW_LSB + SLOT_BITS * n + SLOT_VALID_BIT]
                        && tile_id != 3'(n / TILE_LANES);
      new_port[n]    <= bcast[NEW_LSB + SLOT_BITS * n +: 6];
      retire_held[n] <= !in_reset && bcast[RETIRE_LSB + SLOT_BITS * n + SLOT_VALID_BIT];
      retire_port[n] <= bcast[RETIRE_LSB + SLOT_BITS * n +: 6];
    end
  end

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------
  bit          comparing = 1'b0;
  int unsigned compared_cycles = 0;
  int unsigned compared = 0;
  int unsigned mismatches = 0;
  int unsigned printed = 0;

  int unsigned load_port_update = 0;
  int unsigned load_port_reset = 0;
  int unsigned load_port_shut = 0;
  int unsigned load_group_update = 0;
  int unsigned load_group_reset = 0;
  int unsigned load_group_shut = 0;
  int unsigned count_port_own = 0;
  int unsigned count_port_new = 0;
  int unsigned count_port_retire = 0;
  int unsigned count_port_reset = 0;
  int unsigned count_port_shut = 0;
  int unsigned count_group_own = 0;
  int unsigned count_group_new = 0;
  int unsigned count_group_retire = 0;
  int unsigned count_group_reset = 0;
  int unsigned count_group_shut = 0;

  bit [GATES-1:0] gate_failed = '0;

  // --------------------------------------------------------------------------
  // Gate names
  // --------------------------------------------------------------------------
  // The path is taken outside any named or declaring block, since those add
  // a scope of their own to it.
  string tile_path;
  string monitor_path;
  int    last_dot;

  initial begin
    monitor_path = $sformatf("%m");
    last_dot = monitor_path.len();
    for (int i = 0; i < monitor_path.len(); i++) begin
      if (monitor_path[i] == ".") last_dot = i;
    end
    tile_path = monitor_path.substr(0, last_dot - 1);
  end

  function automatic string gate_name(input int gate);
    if (gate < PORTS)
      return $sformatf("%s.u_load_copy.g_group[%0d].g_port[%0d].u_gate", tile_path,
                       gate / LOAD_GROUP_PORTS, gate % LOAD_GROUP_PORTS);
    if (gate < PORTS + LOAD_GROUPS)
      return $sformatf("%s.u_load_copy.g_group[%0d].u_gate", tile_path, gate - PORTS);
    if (gate < 2 * PORTS + LOAD_GROUPS)
      return $sformatf("%s.u_inflight.g_group[%0d].g_port[%0d].u_gate", tile_path,
                       (gate - PORTS - LOAD_GROUPS) / COUNT_GROUP_PORTS,
                       (gate - PORTS - LOAD_GROUPS) % COUNT_GROUP_PORTS);
    return $sformatf("%s.u_inflight.g_group[%0d].u_gate", tile_path, gate - 2 * PORTS - LOAD_GROUPS);
  endfunction

  // Only the first wrong cycle of each gate is printed.
  function automatic void compare(input int gate, input logic actual, input bit expected);
    compared++;
    if (actual !== expected) begin
      mismatches++;
      if (!gate_failed[gate] && printed < PRINT_LIMIT) begin
        printed++;
        $display("CHECK FAILED at %0.3f ns, core cycle %0d: clock gate %s enable %b, expected %b",
                 $realtime, cycle, gate_name(gate), actual, expected);
        if (printed == PRINT_LIMIT)
          $display("gate_monitor %s: further wrong gates are counted only", tile_path);
      end
      gate_failed[gate] = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Compare in the middle of every cycle
  // --------------------------------------------------------------------------
  // Every pin that sets an enable comes from a register, so the enables are
  // settled at the falling edge. No register has a defined value before the
  // first reset, which starts the comparison.
  always @(negedge core_clk) begin
    logic [PORTS-1:0] update;
    logic [PORTS-1:0] own_hit;
    logic [PORTS-1:0] new_hit;
    logic [PORTS-1:0] retire_hit;
    logic [PORTS-1:0] count_hit;
    bit               load_group_open;
    bit               count_group_open;

    if (cycle > 0 && in_reset)
      comparing = 1'b1;

    if (comparing) begin
      compared_cycles++;

      for (int p = 0; p < PORTS; p++) begin
        update[p] = bcast[STATE_BITS * p + UPDATE_BIT];
      end

      own_hit = '0;
      for (int lane = 0; lane < TILE_LANES; lane++) begin
        if (dec_valid[lane] && !dec_data[DECISION_BITS * lane + NO_ROUTE_BIT])
          own_hit[dec_data[DECISION_BITS * lane +: 6]] = 1'b1;
      end

      new_hit = '0;
      retire_hit = '0;
      for (int n = 0; n < LANES; n++) begin
        if (new_held[n])
          new_hit[new_port[n]] = 1'b1;
        if (retire_held[n])
          retire_hit[retire_port[n]] = 1'b1;
      end
      count_hit = own_hit | new_hit | retire_hit;

      // load copy
      for (int group = 0; group < LOAD_GROUPS; group++) begin
        load_group_open = in_reset || |update[LOAD_GROUP_PORTS * group +: LOAD_GROUP_PORTS];
        compare(PORTS + group, load_group_enable[group], load_group_open);
        if (in_reset) load_group_reset++;
        else if (load_group_open) load_group_update++;
        else load_group_shut++;

        for (int i = 0; i < LOAD_GROUP_PORTS; i++) begin
          int p;
          p = LOAD_GROUP_PORTS * group + i;
          compare(p, load_port_enable[p], in_reset || update[p]);
          if (in_reset) load_port_reset++;
          else if (update[p]) load_port_update++;
          else if (load_group_open) load_port_shut++;
        end
      end

      // in-flight counts
      for (int group = 0; group < COUNT_GROUPS; group++) begin
        count_group_open = in_reset || |count_hit[COUNT_GROUP_PORTS * group +: COUNT_GROUP_PORTS];
        compare(2 * PORTS + LOAD_GROUPS + group, count_group_enable[group], count_group_open);
        if (in_reset) begin
          count_group_reset++;
        end else begin
          if (|own_hit[COUNT_GROUP_PORTS * group +: COUNT_GROUP_PORTS]) count_group_own++;
          if (|new_hit[COUNT_GROUP_PORTS * group +: COUNT_GROUP_PORTS]) count_group_new++;
          if (|retire_hit[COUNT_GROUP_PORTS * group +: COUNT_GROUP_PORTS]) count_group_retire++;
          if (!count_group_open) count_group_shut++;
        end

        for (int i = 0; i < COUNT_GROUP_PORTS; i++) begin
          int p;
          p = COUNT_GROUP_PORTS * group + i;
          compare(PORTS + LOAD_GROUPS + p, count_port_enable[p], in_reset || count_hit[p]);
          if (in_reset) begin
            count_port_reset++;
          end else begin
            if (own_hit[p]) count_port_own++;
            if (new_hit[p]) count_port_new++;
            if (retire_hit[p]) count_port_retire++;
            if (!count_hit[p] && count_group_open) count_port_shut++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------
  // A port gate counts as shut only in a cycle in which its group gate opens.
  final begin
    $display("gate_monitor %s cycles=%0d compared=%0d mismatches=%0d wrong_gates=%0d", tile_path,
             compared_cycles, compared, mismatches, $countones(gate_failed));
    $display("gate_monitor %s load_port_update=%0d load_port_reset=%0d load_port_shut=%0d", tile_path,
             load_port_update, load_port_reset, load_port_shut);
    $display("gate_monitor %s load_group_update=%0d load_group_reset=%0d load_group_shut=%0d", tile_path,
             load_group_update, load_group_reset, load_group_shut);
    $display("gate_monitor %s count_port_own=%0d count_port_new=%0d count_port_retire=%0d count_port_reset=%0d count_port_shut=%0d",
             tile_path, count_port_own, count_port_new, count_port_retire, count_port_reset, count_port_shut);
    $display("gate_monitor %s count_group_own=%0d count_group_new=%0d count_group_retire=%0d count_group_reset=%0d count_group_shut=%0d",
             tile_path, count_group_own, count_group_new, count_group_retire, count_group_reset, count_group_shut);
  end

endmodule

// Only the gate builds compile this file, so the testbench itself never
// reaches into the design.
bind aru_tile aru_gate_monitor u_gate_monitor (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .tile_id    (tile_id),
  .bcast      (bcast),
  .dec_valid  (dec_valid),
  .dec_data   (dec_data)
);
