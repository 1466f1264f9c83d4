// ============================================================================
// aru_tb_tests.svh : the bench runs
// ============================================================================

// ----------------------------------------------------------------------------
// Bring-up
// ----------------------------------------------------------------------------
// All three resets are low from time 0. The fabric leaves reset first, then
// the core, then the TAP, each past its minimum length.
task automatic power_up(input bit hold_core = 1'b0);
  core_rst_n = 1'b0;
  fab_rst_n = 1'b0;
  tap_trst_n = 1'b0;
  fab_step(8);
  fab_rst_n = 1'b1;
  if (hold_core) return;
  power_up_core();
endtask

task automatic power_up_core();
  core_step(CORE_RESET_MIN + 4);
  core_rst_n = 1'b1;
  if (tap_trst_n !== 1'b1) begin
    repeat (3) @(posedge tap_tck);
    @(negedge tap_tck);
    #(TCK_SKEW_NS);
    tap_trst_n = 1'b1;
    tap_tms = 1'b0;
    tb_tap_ir = IR_IDCODE;
  end
  wait_core_running();
endtask

// Brings the block up on the bench table, with the lanes open.
task automatic simple_bring_up();
  power_up();
  for (int e = 0; e < 256; e++) table_image[e] = simple_entry(e);
  table_load_all();
  reg_write(REG_WEIGHTS, rand32());
  pred_on = 1'b1;
  lanes_open();
endtask

task automatic fab_reset_pulse(input int cycles = 4);
  fab_step();
  fab_rst_n = 1'b0;
  fab_step(cycles);
  fab_rst_n = 1'b1;
endtask

// Waits until the master has spent the given cycles in the data phase of
// one transfer of its list, or has finished the list.
task automatic wait_data_phase(input int xfer, input int cycle);
  int polls;
  polls = 0;
  do begin
    @(posedge fab_clk);
    #(2.0 * FAB_SKEW_NS);
    polls++;
  end while (!(bfm_dp_xfer == xfer && bfm_dp_cycle >= cycle) && bfm_busy && polls < 200);
endtask

task automatic wait_window_closed();
  int polls;
  polls = 0;
  while (tw_open && polls < 200) begin
    @(negedge core_clk);
    polls++;
  end
  `ARU_CHECK(!tw_open, ("table access window still open"))
endtask

// Clock cycles of the data phase of a table write, the most of three.
task automatic measure_table_write(input int e, input logic [63:0] value, output int waits);
  waits = 0;
  for (int t = 0; t < 3; t++) begin
    table_write(e, value);
    if (xf_waits[1] > waits) waits = xf_waits[1];
  end
endtask

task automatic measure_read(input logic [15:0] addr, output int waits);
  logic [31:0] data;
  waits = 0;
  for (int t = 0; t < 3; t++) begin
    reg_read(addr, data);
    if (xf_waits[0] > waits) waits = xf_waits[0];
  end
endtask

// Takes a snapshot with the lanes quiet, so it matches the port exactly.
task automatic snapshot_quiet(output int unsigned decisions [0:15]);
  lanes_drain();
  reg_write(REG_SNAPSHOT, rand32());
  for (int n = 0; n < 16; n++) decisions[n] = obs_decisions[n];
endtask

// ----------------------------------------------------------------------------
// workload, partial, idle, hotport, pick
// ----------------------------------------------------------------------------
task automatic test_play(input string name, input bit figures);
  case_bring_up(name);
  case_play();
  if (case_ok) play_window_figures();
  if (figures && case_ok) play_figures();
  core_step(20);
  if (name == "hotport") own_load_probe();
  if (name == "workload") begin
    routed_flag_probe();
    weights_probe();
  end
endtask

// Each case starts from a bring-up of its own, because its model starts with
// every depth and count at 0. The vc 3 case goes first, so that its failures
// are among those printed.
task automatic test_pick();
  case_bring_up("pick_vc3");
  case_play();
  core_step(20);
  test_play("pick", 1'b0);
endtask

// Clears every depth, hint and count by a core reset, reports small depths
// of the probe's ports, then writes the weights and the probe's entries.
// The depths open gaps of a few units, so a port can stay the cheaper one
// after both lanes of its tile chose it in the last cycle.
task automatic load_probe_setup();
  logic [31:0] weights;
  lanes_drain();
  core_reset_pulse();
  wait_core_running();
  drive_mode = DRIVE_MANUAL;
  core_step();
  for (int c = 0; c < 4; c++) begin
    dep_valid = 8'hFF;
    for (int channel = 0; channel < 8; channel++) begin
      load_depth[8*c + channel] = rand_below(6);
      dep_port[6*channel +: 6] = 6'(8 * c + channel);
      dep_depth[8*channel +: 8] = 8'(load_depth[8*c + channel]);
    end
    core_step();
  end
  lanes_drive_idle();
  drive_mode = DRIVE_QUIET;
  weights = rand32() & 32'h0007_0077;
  load_weights(weights);
  for (int t = 0; t < 8; t++)
    for (int kind = 0; kind < 3; kind++) table_write(LOAD_BASE + 3 * t + kind, load_entry(t, kind));
  load_on = 1'b1;
  pred_on = 1'b1;
  lanes_open();
endtask

task automatic load_weights(input logic [31:0] weights);
  load_wmin = int'(weights[2:0]) + 1;
  load_wnonmin = int'(weights[6:4]) + 1;
  load_offset = int'(weights[23:16]);
  note($sformatf("own-tile load probe with W_min %0d, W_nonmin %0d, offset %0d", load_wmin, load_wnonmin,
                 load_offset));
  reg_write(REG_WEIGHTS, weights);
endtask

// Every lane picks among its own tile's ports while the bench predicts each
// choice from the tile's earlier decisions.
task automatic own_load_probe();
  load_probe_setup();
  traffic_start(16'hffff, 200, GROUPS_TILE);
  core_step(300);
  lanes_drain();
  load_on = 1'b0;
endtask

// A core reset lands while every lane's decisions are routed. The first
// header of each lane after it picks between two idle ports that tie, so a
// decision that outlived the reset would tip the choice. The weights then
// change between stretches of traffic, up and down and one field at a time,
// with no header in a lane.
task automatic routed_flag_probe();
  logic [31:0] changes [0:4];
  load_probe_setup();
  traffic_start(16'hffff, 200, GROUPS_TILE);
  core_step(60);
  traffic_start(16'hffff, 256, GROUPS_PAIR);
  core_step(12);
  core_reset_pulse();
  load_wmin = 1;
  load_wnonmin = 1;
  load_offset = 0;
  wait_core_running();
  lanes_open();
  core_step(12);
  traffic_start(16'hffff, 200, GROUPS_TILE);
  core_step(100);

  changes = '{32'h0002_0017, 32'h0002_0011, 32'h0002_0061, 32'h0002_0066, 32'h0005_0066};
  for (int i = 0; i < 5; i++) begin
    lanes_drain();
    load_weights(changes[i]);
    core_step(6);
    traffic_start(16'hffff, 200, GROUPS_TILE);
    core_step(80);
  end
  lanes_drain();
  load_on = 1'b0;
endtask

// Each WEIGHTS value is followed by bursts whose loads bring every lane's
// two weighted values within a unit of each other, so a weight field that
// the tiles miss, or a change that they do not take up, turns some choices.
// From the second value on, each write changes one field alone, because a
// change of one field must be taken up without help from the others. A core
// reset then must leave every depth and hint at 0.
task automatic weights_probe();
  logic [31:0] settings [0:12];
  logic [31:0] weights;
  settings = '{32'h0007_0400, 32'h0007_0405, 32'h0007_0435, 32'h0007_0635, 32'h0080_0635,
               32'h0080_0632, 32'h0080_0672, 32'h0080_0172, 32'h00FF_0172, 32'h00FF_0177,
               32'h00FF_0777, 32'h0000_0777, 32'h0000_0770};
  lanes_drain();
  pred_on = 1'b1;
  for (int n = 0; n < 32; n++) table_write(PROBE_BASE + n, probe_entry(n));
  for (int t = 0; t < 8; t++)
    for (int kind = 0; kind < 3; kind++) table_write(LOAD_BASE + 3 * t + kind, load_entry(t, kind));
  for (int i = 0; i < 13; i++) begin
    weights = settings[i] | (rand32() & ~WEIGHTS_MASK);
    reg_write(REG_WEIGHTS, weights);
    core_step(8);
    hit_burst(weights, i % 2 == 0);
    probe_burst(weights, i % 2);
    probe_burst(weights, 1 - i % 2);
    hit_burst(weights, i % 2 != 0);
  end

  // loads after a core reset, with a hint weight that shows any hint left
  lanes_drain();
  core_reset_pulse();
  wait_core_running();
  weights = 32'h0000_0700;
  reg_write(REG_WEIGHTS, weights);
  lanes_open();
  for (int half = 0; half < 2; half++) begin
    for (int p = 0; p < 64; p++) begin
      probe_depth[p] = 0;
      probe_hint[p] = 0;
      probe_report[p] = 1'b0;
    end
    probe_fixed_burst(weights, half);
    for (int n = 0; n < 16; n++) begin
      probe_depth[32*half + 2*n] = 3;
      probe_report[32*half + 2*n] = 1'b1;
    end
    probe_fixed_burst(weights, half);
  end
  for (int e = PROBE_BASE; e < PROBE_BASE + 32; e++) fixed_on[e] = 1'b0;
  for (int e = LOAD_BASE; e < LOAD_BASE + 24; e++) fixed_on[e] = 1'b0;
endtask

// Reports the flagged ports: eight depths and two hints a cycle.
task automatic probe_send_reports();
  int depth_ports [$];
  int hint_ports [$];
  for (int p = 0; p < 64; p++) begin
    if (probe_report[p]) begin
      depth_ports.push_back(p);
      hint_ports.push_back(p);
    end
  end
  drive_mode = DRIVE_MANUAL;
  core_step();
  while (depth_ports.size() > 0 || hint_ports.size() > 0) begin
    lanes_drive_idle();
    for (int channel = 0; channel < 8 && depth_ports.size() > 0; channel++) begin
      dep_valid[channel] = 1'b1;
      dep_port[6*channel +: 6] = 6'(depth_ports[0]);
      dep_depth[8*channel +: 8] = 8'(probe_depth[depth_ports.pop_front()]);
    end
    for (int channel = 0; channel < 2 && hint_ports.size() > 0; channel++) begin
      hint_valid[channel] = 1'b1;
      hint_port[6*channel +: 6] = 6'(hint_ports[0]);
      hint_level[2*channel +: 2] = 2'(probe_hint[hint_ports.pop_front()]);
    end
    core_step();
  end
  lanes_drive_idle();
  core_step(3);
endtask

// Sends the headers of the cycles in order, with hdr_valid per lane, and
// waits until their decisions are no longer counted.
task automatic probe_send_headers(input logic [31:0] headers [0:63], input logic [15:0] valid [0:3],
                                  input int cycles);
  for (int c = 0; c < cycles; c++) begin
    for (int n = 0; n < 16; n++) hdr_data[32*n +: 32] = headers[16*c + n];
    hdr_valid = valid[c];
    core_step();
  end
  lanes_drive_idle();
  drive_mode = DRIVE_QUIET;
  core_step(24);
endtask

task automatic probe_burst(input logic [31:0] weights, input int half);
  logic [31:0] headers [0:63];
  logic [15:0] valid [0:3];
  bit          detour;
  logic [1:0]  vc;
  for (int p = 0; p < 64; p++) probe_report[p] = p / 32 == half;
  for (int n = 0; n < 16; n++) begin
    detour = rand_below(8) == 0;
    vc = rand32()[1:0];
    headers[n] = make_header(8'(PROBE_BASE + 16 * half + n), detour, vc, rand32()[5:0],
                             rand32()[7:0], rand32()[6:0]);
    fixed_on[PROBE_BASE + 16 * half + n] = 1'b1;
    fixed_choice[PROBE_BASE + 16 * half + n] = probe_draw(16 * half + n, weights, detour || vc == 2'd3);
  end
  probe_send_reports();
  valid[0] = 16'hffff;
  probe_send_headers(headers, valid, 1);
endtask

// The same entries with the loads that the caller set.
task automatic probe_fixed_burst(input logic [31:0] weights, input int half);
  logic [31:0] headers [0:63];
  logic [15:0] valid [0:3];
  bit          detour;
  logic [1:0]  vc;
  for (int n = 0; n < 16; n++) begin
    detour = n == 5;
    vc = rand32()[1:0];
    headers[n] = make_header(8'(PROBE_BASE + 16 * half + n), detour, vc, rand32()[5:0],
                             rand32()[7:0], rand32()[6:0]);
    fixed_on[PROBE_BASE + 16 * half + n] = 1'b1;
    fixed_choice[PROBE_BASE + 16 * half + n] = probe_choice(16 * half + n, weights, detour || vc == 2'd3);
  end
  probe_send_reports();
  valid[0] = 16'hffff;
  probe_send_headers(headers, valid, 1);
endtask

// Own decisions of the last three cycles in a choice between classes. In
// three cycles the lanes of tile t put decisions on its minimal port 4t
// (entry kind 0) or its non-minimal port 4t+2 (kind 1), or send nothing. In
// the fourth both lanes choose between 4t and 4t+2 (kind 2), whose values
// include all those decisions (section 6.2) and lie within a unit. With
// first_only set, lane 2t+1 sends nothing before its choice, which is then
// its first header since the last WEIGHTS write. The headers keep to vc 0 to
// 2, because a header on vc 3 is routed as a detour and would leave the
// fixed choices of kinds 1 and 2.
task automatic hit_burst(input logic [31:0] weights, input bit first_only);
  logic [31:0] headers [0:63];
  logic [15:0] valid [0:3];
  int          w_min;
  int          w_nonmin;
  int          offset;
  int          kmin;
  int          knon;
  int          kind;
  int          value_min;
  int          target;
  int          base;
  w_min = int'(weights[2:0]) + 1;
  w_nonmin = int'(weights[6:4]) + 1;
  offset = int'(weights[23:16]);
  for (int p = 0; p < 64; p++) begin
    probe_hint[p] = 0;
    probe_report[p] = p < 32;
  end
  for (int c = 0; c < 3; c++) valid[c] = 16'h0;
  valid[3] = 16'hffff;
  for (int t = 0; t < 8; t++) begin
    base = 4 * t;
    kmin = 0;
    knon = 0;
    for (int c = 0; c < 3; c++) begin
      for (int lane = 0; lane < 2; lane++) begin
        kind = (first_only && lane == 1) ? 2 : rand_below(3);
        headers[16*c + 2*t + lane] = rand32();
        if (kind < 2) begin
          valid[c][2*t + lane] = 1'b1;
          headers[16*c + 2*t + lane] = make_header(8'(LOAD_BASE + 3 * t + kind), kind == 0 && rand32()[0],
                                                   2'(rand_below(3)), rand32()[5:0], rand32()[7:0], rand32()[6:0]);
          if (kind == 0) kmin++;
          else knon++;
        end
      end
    end
    for (int lane = 0; lane < 2; lane++)
      headers[48 + 2*t + lane] = make_header(8'(LOAD_BASE + 3 * t + 2), 1'b0, 2'(rand_below(3)), rand32()[5:0],
                                             rand32()[7:0], rand32()[6:0]);

    // the gaps of 8 keep kinds 0 and 1 on 4t and 4t+2 through six hits
    probe_depth[base] = 4 + rand_below(12);
    probe_depth[base + 1] = probe_depth[base] + 8;
    value_min = w_min * (probe_depth[base] + kmin);
    target = value_min - offset + rand_below(3) - 1;
    probe_depth[base + 2] = 0;
    if (target > 0) probe_depth[base + 2] = (target + w_nonmin - 1) / w_nonmin - knon;
    if (probe_depth[base + 2] < 0) probe_depth[base + 2] = 0;
    if (probe_depth[base + 2] > 119) probe_depth[base + 2] = 119;
    probe_depth[base + 3] = probe_depth[base + 2] + 8;

    fixed_on[LOAD_BASE + 3 * t] = 1'b1;
    fixed_choice[LOAD_BASE + 3 * t] = {1'b0, 6'(base)};
    fixed_on[LOAD_BASE + 3 * t + 1] = 1'b1;
    fixed_choice[LOAD_BASE + 3 * t + 1] = {1'b1, 6'(base + 2)};
    fixed_on[LOAD_BASE + 3 * t + 2] = 1'b1;
    if (value_min <= w_nonmin * (probe_depth[base + 2] + knon) + offset)
      fixed_choice[LOAD_BASE + 3 * t + 2] = {1'b0, 6'(base)};
    else
      fixed_choice[LOAD_BASE + 3 * t + 2] = {1'b1, 6'(base + 2)};
  end
  probe_send_reports();
  probe_send_headers(headers, valid, 4);
endtask

// ----------------------------------------------------------------------------
// table_access
// ----------------------------------------------------------------------------
task automatic test_table_access();
  logic [7:0]  entry;
  logic [7:0]  other;
  logic [63:0] value;
  logic [5:0]  port;

  simple_bring_up();
  entry = 8'h3C;
  other = 8'hA7;
  table_write(entry, single_slot_entry(1, 6'd17));
  traffic_groups[0] = entry;
  traffic_group_count = 1;
  traffic_start(16'hffff, 256, GROUPS_LIST);
  core_step(12);

  // writes and reads of the entry that every lane is reading
  for (int t = 0; t < 8; t++) begin
    port = 6'(20 + 5 * t);
    table_write(entry, single_slot_entry(t % 4, port));
    core_step(rand_below(6));
    table_expect((5 * t + 3) % 16, entry, pred_table[entry], "across lookups");
    core_step(rand_below(6));
  end

  // a write of another entry and reads of every copy
  table_write(other, single_slot_entry(5, 6'd44));
  for (int copy = 0; copy < 16; copy++) table_expect(copy, entry, pred_table[entry], "from every copy");

  // mixed groups, with writes to entries in use
  traffic_groups[1] = other;
  traffic_groups[2] = 8'h00;
  traffic_groups[3] = 8'hFF;
  traffic_group_count = 4;
  traffic_start(16'hffff, 256, GROUPS_LIST);
  for (int t = 0; t < 6; t++) begin
    value = (t % 2 == 0) ? single_slot_entry(4 + t % 4, 6'(t * 9)) : simple_entry(t);
    table_write(traffic_groups[t % 4], value);
    table_expect(rand_below(16), traffic_groups[(t + 1) % 4], pred_table[traffic_groups[(t + 1) % 4]], "in use");
  end
  lanes_drain();
endtask

// ----------------------------------------------------------------------------
// fab_reset
// ----------------------------------------------------------------------------
task automatic test_fab_reset();
  logic [7:0]  entry;
  logic [7:0]  second;
  logic [63:0] old_value;
  logic [63:0] new_value;
  logic [63:0] seen;
  logic [31:0] stage_value;
  logic [31:0] weights;
  logic [31:0] data;
  int          waits;
  int          resp;
  int          lane;
  int unsigned snap [0:15];

  simple_bring_up();
  entry = 8'h5A;
  second = 8'h66;
  old_value = single_slot_entry(2, 6'd12);
  new_value = single_slot_entry(0, 6'd51);
  traffic_groups[0] = entry;
  traffic_groups[1] = 8'h00;
  traffic_groups[2] = second;
  traffic_group_count = 3;

  // the staging register keeps its word across a fabric reset
  reg_write(table_lo(7), 32'hC3C3_5A5A);
  fab_reset_pulse();
  wait_core_running();
  reg_write(table_hi(second), 32'h0000_0085);
  table_expect(9, second, {32'h0000_0085, 32'hC3C3_5A5A}, "written after a fabric reset between its halves");
  table_write(second, simple_entry(second));

  // a fabric reset in each cycle of a table write's crossing
  traffic_start(16'hffff, 200, GROUPS_LIST);
  measure_table_write(entry, old_value, waits);
  note($sformatf("table write: %0d wait states", waits));
  for (int i = 0; i <= waits; i++) begin
    table_write(entry, old_value);
    stage_value = rand32();
    xf_clear();
    xf_add(table_lo(entry), 1'b1, new_value[31:0]);
    xf_add(table_hi(entry), 1'b1, new_value[63:32]);
    fork
      ahb_exec();
      begin
        wait_data_phase(1, i);
        fab_rst_n = 1'b0;
        fab_step(4);
        fab_rst_n = 1'b1;
        while (bfm_busy) fab_step();
        resp = xf_resp[1];
        xf_clear();
        xf_add(table_lo(second), 1'b1, stage_value);
        ahb_exec(1'b1);
        `ARU_CHECK(xf_resp[0] == RESP_OKAY,
                   ("staging write in the first cycle after a fabric reset: %s", resp_name(xf_resp[0])))
      end
    join
    wait_core_running();
    wait_window_closed();
    table_read(i % 16, entry, seen);
    `ARU_CHECK(seen === old_value || seen === new_value,
               ("fabric reset in cycle %0d of a table write: entry %0d holds %h, neither old %h nor new %h",
                i, entry, seen, old_value, new_value))
    if (resp == RESP_OKAY)
      `ARU_CHECK(seen === new_value,
                 ("fabric reset in cycle %0d: table write reported OKAY but entry %0d holds %h", i, entry, seen))
    `ARU_CHECK(seen === pred_table[entry],
               ("fabric reset in cycle %0d: entry %0d holds %h, but hdr_ready showed %s", i, entry, seen,
                choose(pred_table[entry] === new_value, "a write", "no write")))
    note($sformatf("fabric reset from cycle %0d of the table write: %s, entry %s", i, resp_name(resp),
                   choose(seen === new_value, "written", "kept")));
    pred_table[entry] = seen;
    table_expect((i + 5) % 16, 0, pred_table[0], "after a fabric reset");
    reg_write(table_hi(second), 32'(i));
    table_expect((i + 11) % 16, second, {32'(i), stage_value}, "staged in the first cycle after a fabric reset");
    table_write(second, simple_entry(second));
    core_step(10);
  end

  // a fabric reset in each cycle of a counter read
  lane = 6;
  snapshot_quiet(snap);
  traffic_start(16'hffff, 200, GROUPS_LIST);
  reg_expect(REG_DECISIONS + 16'(4 * lane), snap[lane], "of the snapshot");
  measure_read(REG_DECISIONS + 16'(4 * lane), waits);
  note($sformatf("counter read: %0d wait states", waits));
  reg_read(REG_WEIGHTS, weights);
  for (int i = 0; i <= waits; i++) begin
    xf_clear();
    xf_add(REG_DECISIONS + 16'(4 * lane), 1'b0, 32'h0);
    fork
      ahb_exec();
      begin
        wait_data_phase(0, i);
        fab_rst_n = 1'b0;
        fab_step(4);
        fab_rst_n = 1'b1;
        while (bfm_busy) fab_step();
        resp = xf_resp[0];
        data = xf_rdata[0];
        xf_clear();
        xf_add(REG_WEIGHTS, 1'b1, rand32());
        ahb_exec(1'b1);
      end
    join
    if (resp == RESP_OKAY)
      `ARU_CHECK(data === snap[lane],
                 ("fabric reset in cycle %0d of a counter read: OKAY with %h, snapshot is %h", i, data, snap[lane]))
    `ARU_CHECK(resp != RESP_ERROR,
               ("fabric reset in cycle %0d of a counter read: ERROR before the reset", i))
    `ARU_CHECK(xf_resp[0] != RESP_ABORTED, ("write in the first cycle after a fabric reset got no response"))
    note($sformatf("fabric reset from cycle %0d of the counter read: %s, write after it %s", i, resp_name(resp),
                   resp_name(xf_resp[0])));
    if (xf_resp[0] == RESP_OKAY) weights = xf_wdata[0] & WEIGHTS_MASK;
    wait_core_running();
    reg_expect(REG_WEIGHTS, weights, "after the write in the first cycle after a fabric reset");
    reg_expect(REG_DECISIONS + 16'(4 * lane), snap[lane], "after a fabric reset");
  end
  lanes_drain();
endtask

// ----------------------------------------------------------------------------
// core_reset
// ----------------------------------------------------------------------------
// The acknowledge needs two fabric edges to cross and one more to reach the
// response register, and the reset tree adds a cycle, so a core reset that
// starts five or more cycles before the undisturbed response starts before
// the acknowledge and must end the access with ERROR. A later one may end
// it OKAY, but only with the access done.
localparam int CORE_RESET_SEEN_CYCLES = 5;

task automatic test_core_reset();
  logic [7:0]  entry;
  logic [63:0] old_value;
  logic [63:0] new_value;
  logic [63:0] seen;
  logic [31:0] data;
  logic [31:0] value;
  int          waits;
  int          resp;
  int          lane;
  int unsigned snap [0:15];
  logic [7:0]  probe_a;
  logic [7:0]  probe_b;
  logic [5:0]  port_p;
  logic [5:0]  port_q;
  logic [5:0]  port_r;
  logic [5:0]  port_s;
  int          first_high;

  simple_bring_up();
  entry = 8'h93;
  old_value = single_slot_entry(3, 6'd27);
  new_value = single_slot_entry(1, 6'd60);
  traffic_groups[0] = entry;
  traffic_groups[1] = 8'h00;
  traffic_groups[2] = 8'h41;
  traffic_group_count = 3;

  // an access in the first fabric cycle after a core reset
  value = 32'h0012_0345;
  core_reset_pulse();
  reg_write(REG_WEIGHTS, value, RESP_NONE);
  resp = xf_resp[0];
  note($sformatf("write in the first fabric cycle after a core reset: %s", resp_name(resp)));
  wait_core_running();
  reg_expect(REG_WEIGHTS, resp == RESP_OKAY ? value : 32'h0,
             choose(resp == RESP_OKAY, "after OKAY in the first cycle after a core reset", "after ERROR"));
  reg_write(REG_TABLE_COPY, 32'h9);
  reg_expect(REG_TABLE_COPY, 32'h9, "written right after STATUS showed the core running");
  lanes_open();

  // a core reset in each cycle of a table write's crossing
  traffic_start(16'hffff, 200, GROUPS_LIST);
  measure_table_write(entry, old_value, waits);
  note($sformatf("table write: %0d wait states", waits));
  for (int i = 0; i <= waits; i++) begin
    table_write(entry, old_value);
    xf_clear();
    xf_add(table_lo(entry), 1'b1, new_value[31:0]);
    xf_add(table_hi(entry), 1'b1, new_value[63:32]);
    fork
      ahb_exec();
      begin
        wait_data_phase(1, i);
        core_reset_pulse();
      end
    join
    resp = xf_resp[1];
    if (i + CORE_RESET_SEEN_CYCLES <= waits)
      `ARU_CHECK(resp == RESP_ERROR,
                 ("core reset in cycle %0d of %0d of a table write: response %s, expected ERROR", i, waits,
                  resp_name(resp)))
    wait_core_running();
    wait_window_closed();
    table_read(i % 16, entry, seen);
    `ARU_CHECK(seen === old_value || seen === new_value,
               ("core reset in cycle %0d of a table write: entry %0d holds %h, neither old %h nor new %h",
                i, entry, seen, old_value, new_value))
    if (resp == RESP_OKAY)
      `ARU_CHECK(seen === new_value,
                 ("core reset in cycle %0d: table write reported OKAY but entry %0d holds %h", i, entry, seen))
    note($sformatf("core reset from cycle %0d of the table write: %s, entry %s", i, resp_name(resp),
                   choose(seen === new_value, "written", "kept")));
    pred_table[entry] = seen;
    table_expect((i + 3) % 16, 0, pred_table[0], "after a core reset");
    lanes_open();
    core_step(10);
  end

  // a core reset in each cycle of a counter read
  lane = 11;
  measure_read(REG_DECISIONS + 16'(4 * lane), waits);
  note($sformatf("counter read: %0d wait states", waits));
  for (int i = 0; i <= waits; i++) begin
    traffic_start(16'hffff, 256, GROUPS_LIST);
    core_step(24);
    snapshot_quiet(snap);
    `ARU_CHECK(snap[lane] != 0, ("no decision on lane %0d before the counter read", lane))
    xf_clear();
    xf_add(REG_DECISIONS + 16'(4 * lane), 1'b0, 32'h0);
    fork
      ahb_exec();
      begin
        wait_data_phase(0, i);
        core_reset_pulse();
      end
    join
    resp = xf_resp[0];
    data = xf_rdata[0];
    if (i + CORE_RESET_SEEN_CYCLES <= waits)
      `ARU_CHECK(resp == RESP_ERROR,
                 ("core reset in cycle %0d of %0d of a counter read: response %s with %h, expected ERROR", i,
                  waits, resp_name(resp), data))
    if (resp == RESP_OKAY)
      `ARU_CHECK(data === snap[lane],
                 ("core reset in cycle %0d of a counter read: OKAY with %h, the snapshot held %h", i, data,
                  snap[lane]))
    note($sformatf("core reset from cycle %0d of the counter read: %s", i, resp_name(resp)));
    wait_core_running();
    reg_expect(REG_DECISIONS + 16'(4 * lane), 32'h0, "after a core reset");
    lanes_open();
  end

  // a core reset in mid-traffic, then the after_reset case on the kept table
  reg_write(REG_CONTROL, 32'h0);
  case_load("after_reset");
  if (case_ok) begin
    lanes_drain();
    table_load_all();
    reg_write(REG_WEIGHTS, rand32());
    pred_on = 1'b0;
    traffic_reports = 1'b1;
    lanes_open();
    traffic_start(16'hffff, 256, GROUPS_RANDOM);
    core_step(40);
    core_rst_n = 1'b0;
    core_step(4);
    traffic_reports = 1'b0;
    core_step(CORE_RESET_MIN - 4);
    core_rst_n = 1'b1;
    core_step(40);
    traffic_stop();
    wait_core_running();
    core_step(20);
    reg_write(REG_WEIGHTS, case_weights[0][31:0]);
    case_play();
  end

  // a depth report in the first cycle that the core takes after a reset
  probe_a = 8'h2E;
  probe_b = 8'hD1;
  port_p = 6'd21;
  port_q = 6'd34;
  port_r = 6'd47;
  port_s = 6'd9;
  lanes_drain();
  table_write(probe_a, {48'h0, 2'b10, port_q, 2'b10, port_p});
  table_write(probe_b, {48'h0, 2'b10, port_s, 2'b10, port_r});
  drive_mode = DRIVE_MANUAL;
  core_step();
  lanes_drive_idle();
  core_rst_n = 1'b0;
  for (int c = 0; c < CORE_RESET_MIN + 3; c++) begin
    if (c == CORE_RESET_MIN) core_rst_n = 1'b1;
    dep_valid = 8'h04;
    dep_port[12 +: 6] = port_r;
    dep_depth[16 +: 8] = 8'd60;
    core_step();
  end
  first_high = core_cycle - 3;
  dep_valid = 8'h01;
  dep_port[0 +: 6] = port_p;
  dep_depth[0 +: 8] = 8'd50;
  core_step();
  lanes_drive_idle();
  note($sformatf("depth report of port %0d in cycle %0d, three cycles after the reset ended", port_p,
                 first_high + 3));
  wait_core_running();
  lanes_open();
  fixed_on[probe_a] = 1'b1;
  fixed_choice[probe_a] = {1'b0, port_q};
  fixed_on[probe_b] = 1'b1;
  fixed_choice[probe_b] = {1'b0, port_r};
  pred_on = 1'b1;
  core_step();
  for (int n = 0; n < 16; n++)
    hdr_data[32*n +: 32] = make_header(probe_a, n % 2, 2'(n), 6'(n + 1), {4'h0, probe_a[3:0] ^ probe_a[7:4]}, 7'h0);
  hdr_valid = 16'hffff;
  core_step();
  hdr_valid = 16'h0;
  core_step(30);
  for (int n = 0; n < 16; n++)
    hdr_data[32*n +: 32] = make_header(probe_b, n % 2, 2'(n), 6'(n + 33), {4'h0, probe_b[3:0] ^ probe_b[7:4]}, 7'h0);
  hdr_valid = 16'hffff;
  core_step();
  hdr_valid = 16'h0;
  core_step(DECISION_LATENCY + 4);
  drive_mode = DRIVE_QUIET;

  core_reset_held_counts();
endtask

// A core reset that no slot touches must still clear the in-flight counts.
// Entry HELD_BASE+p holds port p in its minimal slot and port p+2 (mod 64) in
// its non-minimal one. Before the reset the 16 lanes send HELD_HEADERS detour
// headers each, one to each entry, and a detour header takes the minimal
// slot, so every tile counts one decision in flight on each of the 64 ports.
// The reset starts HELD_RESET_AT cycles after the first header: after the
// last new slot has passed the tiles' pins and before the retire line gives
// back the first, so no slot names a port while the reset lasts and only the
// reset itself can clear the counts.
// After it the weights are W_min = 8 and W_nonmin = 1 with no offset, and in
// round r lane l of every tile probes port 2r+l against port 2r+l+2, which no
// lane has chosen within the last 18 cycles. The minimal port wins only while
// 8 times its cost is at most the other's, so a count of 1 kept through the
// reset in any tile turns that tile's lane to the other port. That lane then
// probes the other port in the next round with its own decision on it, so its
// later rounds fail as well.
localparam int          HELD_HEADERS  = 4;
localparam int          HELD_RESET_AT = 17;
localparam int          HELD_BASE     = 8'hC0;
localparam logic [31:0] HELD_WEIGHTS  = 32'h0000_0007;

function automatic logic [63:0] held_entry(input int p);
  return single_slot_entry(0, 6'(p)) | single_slot_entry(4, 6'((p + 2) % 64));
endfunction

task automatic core_reset_held_counts();
  logic [63:0] value;
  logic [7:0]  entry;
  int          errors;

  // the 64 entries, written while table_ready is 0
  lanes_drain();
  reg_write(REG_CONTROL, 32'h0);
  xf_clear();
  for (int p = 0; p < 64; p++) begin
    value = held_entry(p);
    xf_add(table_lo(HELD_BASE + p), 1'b1, value[31:0]);
    xf_add(table_hi(HELD_BASE + p), 1'b1, value[63:32]);
  end
  ahb_exec();
  errors = 0;
  for (int i = 0; i < xf_count; i++)
    if (xf_resp[i] != RESP_OKAY) errors++;
  `ARU_CHECK(errors == 0, ("held-count entries: %0d of %0d writes did not end with OKAY", errors, xf_count))
  for (int p = 0; p < 64; p++) begin
    pred_table[HELD_BASE + p] = held_entry(p);
    fixed_on[HELD_BASE + p] = 1'b1;
    fixed_choice[HELD_BASE + p] = {1'b0, 6'(p)};
  end
  lanes_open();
  pred_on = 1'b1;
  drive_mode = DRIVE_MANUAL;
  lanes_drive_idle();
  core_step();

  // held decisions, one on each port, then the reset
  for (int c = 0; c < HELD_RESET_AT; c++) begin
    if (c < HELD_HEADERS) begin
      for (int n = 0; n < 16; n++) begin
        entry = 8'(HELD_BASE + 16 * c + n);
        hdr_data[32*n +: 32] = make_header(entry, 1'b1, 2'(n), 6'(16 * c + n), {4'h0, entry[3:0] ^ entry[7:4]}, 7'h0);
      end
      hdr_valid = 16'hffff;
    end else begin
      hdr_valid = 16'h0;
    end
    core_step();
  end
  core_rst_n = 1'b0;
  core_step(CORE_RESET_MIN);
  core_rst_n = 1'b1;
  note($sformatf("core reset %0d cycles after %0d headers a lane, one on each port", HELD_RESET_AT, HELD_HEADERS));
  wait_core_running();
  reg_write(REG_WEIGHTS, HELD_WEIGHTS);
  lanes_open();

  // Each tile's two lanes probe two ports a round, every port once. A probe
  // on vc 3 would take the minimal port whatever the counts, so the probes
  // keep to vc 0 to 2.
  for (int r = 0; r < 32; r++) begin
    for (int n = 0; n < 16; n++) begin
      entry = 8'(HELD_BASE + 2 * r + n % 2);
      hdr_data[32*n +: 32] = make_header(entry, 1'b0, 2'(n % 3), 6'(2 * r + n), {4'h0, entry[3:0] ^ entry[7:4]}, 7'h0);
    end
    hdr_valid = 16'hffff;
    core_step();
  end
  lanes_drive_idle();
  core_step(DECISION_LATENCY + 4);
  drive_mode = DRIVE_QUIET;
  for (int p = 0; p < 64; p++) fixed_on[HELD_BASE + p] = 1'b0;
endtask

// ----------------------------------------------------------------------------
// mbist
// ----------------------------------------------------------------------------
// Reads entry e back after a table write that answered resp: an OKAY write
// must have taken effect and an ERROR one must have left the entry alone.
// An entry never written since power-up has no old value to compare.
task automatic table_write_outcome(input int e, input bit old_known, input logic [63:0] old_value,
                                   input logic [63:0] new_value, input int resp, input string what,
                                   input int copy = -1);
  logic [63:0] seen;
  table_read(copy < 0 ? rand_below(16) : copy, e, seen);
  if (xf_resp[0] != RESP_OKAY) return;
  `ARU_CHECK(!(resp == RESP_ERROR && seen === new_value && !(old_known && old_value === new_value)),
             ("table write of entry %0d %s ended ERROR although it took effect", e, what))
  if (resp == RESP_OKAY)
    `ARU_CHECK(seen === new_value, ("table write of entry %0d %s ended OKAY but the entry holds %h, expected %h", e,
                                    what, seen, new_value))
  if (resp == RESP_ERROR && old_known)
    `ARU_CHECK(seen === old_value, ("table write of entry %0d %s ended ERROR but the entry holds %h, expected %h", e,
                                    what, seen, old_value))
  pred_table[e] = seen;
endtask

task automatic mbist_wait_active(input int limit = 40);
  logic [31:0] data;
  int polls;
  polls = 0;
  do begin
    reg_read(REG_CORE_STATUS, data);
    polls++;
  end while (data[1] !== 1'b1 && polls < limit);
  `ARU_CHECK(data[1] === 1'b1, ("CORE_STATUS %h: mbist_active never set after the request", data))
endtask

task automatic mbist_wait_done(output logic [19:0] status);
  int polls;
  bit busy_seen;
  polls = 0;
  busy_seen = 1'b0;
  do begin
    tap_status(status);
    if (status[STATUS_BUSY] === 1'b1) busy_seen = 1'b1;
    polls++;
  end while (status[STATUS_DONE] !== 1'b1 && polls < 40);
  note($sformatf("MBIST_STATUS %h after %0d reads", status, polls));
  `ARU_CHECK(busy_seen, ("MBIST_STATUS never showed busy during a run"))
  `ARU_CHECK(status[STATUS_DONE] === 1'b1, ("MBIST_STATUS %h: done not set after %0d reads", status, polls))
endtask

task automatic mbist_expect_idle(input int cycles, input string when);
  logic [31:0] data;
  for (int t = 0; t < cycles / 400; t++) begin
    core_step(400);
    reg_read(REG_CORE_STATUS, data);
    `ARU_CHECK(data[1] === 1'b0, ("CORE_STATUS %h %s: MBIST started by itself", data, when))
  end
endtask

task automatic test_mbist();
  logic [19:0] status;
  logic [31:0] data;
  logic [31:0] weights;
  logic [31:0] staged;
  logic [63:0] written;
  logic [63:0] seen;
  logic        previous;
  int          resp;

  simple_bring_up();
  tap_idcode_check("after tap_trst_n");
  tap_status(status);
  `ARU_CHECK(status === 20'h0, ("MBIST_STATUS %h before any request, expected 0", status))

  // an instruction from the first cycle after tap_trst_n
  tap_trst_pulse();
  tap_ir(IR_BYPASS);
  tap_dr(9, 32'h0000_01A5, data);
  `ARU_CHECK(data[8:0] === {8'hA5, 1'b0}, ("BYPASS loaded in the first cycle after tap_trst_n shifted %h", data[8:0]))
  tap_idcode_check("selected again");
  tap_tour();

  // the held high word that a TABLE_HI read returns during the run
  table_write(8'h44, 64'h5C00_0000_0000_0083);
  table_expect(3, 8'h44, 64'h5C00_0000_0000_0083, "before a run");
  staged = 32'h3F15_3A2C;
  written = {32'h1A2B_AB05, staged};

  // a run with lanes busy and AHB accesses during it
  traffic_start(16'hffff, 256, GROUPS_RANDOM);
  core_step(20);
  ready_relax_open = 1'b1;
  tap_request(1'b1, previous);
  `ARU_CHECK(previous === 1'b0, ("MBIST_CTRL captured %b before the first request", previous))
  mbist_wait_active();
  tb_table_ready = 1'b0;
  ready_relax_open = 1'b0;
  reg_read(REG_CORE_STATUS, data);
  `ARU_CHECK(data[1] === 1'b1, ("CORE_STATUS %h during a run", data))
  weights = 32'h0051_0423;
  reg_write(REG_WEIGHTS, weights);
  reg_expect(REG_WEIGHTS, weights, "written during a run");
  table_write(8'h44, single_slot_entry(0, 6'd3), RESP_ERROR);
  `ARU_CHECK(xf_resp[0] == RESP_OKAY, ("staging write during a run: %s, expected OKAY", resp_name(xf_resp[0])))
  table_read(2, 8'h44, seen, RESP_ERROR);
  reg_write(REG_CONTROL, 32'h1, RESP_ERROR);

  // the fabric-side halves touch no SRAM and end OKAY during the run
  reg_expect(table_hi(8'h9D), 32'h5C00_0000, "during a run, held from the table read before it");
  reg_write(table_lo(8'h31), staged);
  reg_write(table_hi(8'h45), written[63:32], RESP_ERROR);
  mbist_wait_done(status);
  `ARU_CHECK(status[STATUS_PASS] === 1'b1 && status[STATUS_BUSY] === 1'b0 && status[STATUS_ABORTED] === 1'b0 &&
             status[19:4] === 16'h0, ("MBIST_STATUS %h at the end of a run, expected pass and no failing SRAM", status))

  // The first core access after the run is a table write that follows a
  // refused one. It must end OKAY and carry the word staged during the run.
  for (int e = 0; e < 256; e++) pred_table[e] = 64'h0;
  reg_write(table_hi(8'h45), written[63:32]);
  resp = xf_resp[0];
  reg_expect(REG_CORE_STATUS, 32'h0, "after a run");
  reg_expect(REG_CONTROL, 32'h0, "after a run");
  table_write_outcome(8'h45, 1'b1, 64'h0, written, resp, "right after a run", 6);
  table_expect(9, 8'h44, 64'h0, "after a refused write during a run");

  // lanes open right after the run and look up the new entry
  traffic_groups[0] = 8'h45;
  traffic_groups[1] = 8'h44;
  traffic_groups[2] = 8'h00;
  traffic_group_count = 3;
  traffic_start(16'hffff, 256, GROUPS_LIST);
  lanes_open();
  core_step(30);
  lanes_drain();
  reg_write(REG_CONTROL, 32'h0);
  tap_request(1'b1, previous);
  `ARU_CHECK(previous === 1'b1, ("MBIST_CTRL captured %b with the request set", previous))

  // five cycles of TMS high load IDCODE and clear the request
  tap_walk(8'b0001_1111, 6);
  tb_tap_ir = IR_IDCODE;
  tap_dr(32, 32'h0, data);
  `ARU_CHECK(data === IDCODE_VALUE, ("data register after Test-Logic-Reset by TMS: %h, expected IDCODE", data))
  tap_request(1'b0, previous);
  `ARU_CHECK(previous === 1'b0, ("MBIST_CTRL captured %b after Test-Logic-Reset by TMS", previous))
  tap_status(status);
  `ARU_CHECK(status[STATUS_DONE] === 1'b0 && status[STATUS_BUSY] === 1'b0,
             ("MBIST_STATUS %h after the request fell", status))

  // other codes select BYPASS
  for (int code = 0; code < 16; code++) begin
    if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) continue;
    tap_ir(4'(code));
    tap_dr(9, 32'h0000_0133, data);
    `ARU_CHECK(data[8:0] === 9'h066, ("instruction %h shifted %h, expected the one-bit bypass", code, data[8:0]))
  end

  // every entry of every copy is zero: a sweep of all groups on all lanes
  traffic_stop();
  lanes_open();
  traffic_sweep_base = 0;
  traffic_start(16'hffff, 256, GROUPS_SWEEP);
  core_step(260);
  lanes_drain();
  table_expect(0, 8'h44, 64'h0, "after a run with a write during it");
  table_expect(15, 8'hFF, 64'h0, "after a run");

  // a core reset in the middle of a run
  reg_write(REG_CONTROL, 32'h0);
  table_write(8'h10, 64'h0123_4567_89AB_CDEF);
  ready_relax_open = 1'b1;
  tap_request(1'b1, previous);
  mbist_wait_active();
  ready_relax_open = 1'b0;
  core_step(700);
  core_reset_pulse();
  wait_core_running();
  tap_status(status);
  `ARU_CHECK(status[STATUS_ABORTED] === 1'b1 && status[STATUS_BUSY] === 1'b0,
             ("MBIST_STATUS %h after a core reset in a run, expected aborted and not busy", status))
  table_write(8'h10, 64'hFEDC_BA98_7654_3210);
  table_expect(4, 8'h10, 64'hFEDC_BA98_7654_3210, "written after an aborted run");
  mbist_expect_idle(3200, "with the request still high after an aborted run");
  table_expect(12, 8'h10, 64'hFEDC_BA98_7654_3210, "kept while the request stays high");
  tap_status(status);
  `ARU_CHECK(status[STATUS_ABORTED] === 1'b1 && status[STATUS_BUSY] === 1'b0,
             ("MBIST_STATUS %h while the request waits, expected aborted and not busy", status))

  // lowering and raising the request alone starts no run after a core reset
  tap_request(1'b0, previous);
  tap_request(1'b1, previous);
  `ARU_CHECK(previous === 1'b0, ("MBIST_CTRL captured %b after the request was set to 0", previous))
  mbist_expect_idle(1200, "with the request raised again after an aborted run, without a test reset");
  tap_status(status);
  `ARU_CHECK(status[STATUS_ABORTED] === 1'b1 && status[STATUS_BUSY] === 1'b0 && status[STATUS_DONE] === 1'b0,
             ("MBIST_STATUS %h with the request raised again without a test reset, expected aborted and not busy",
              status))
  table_expect(5, 8'h10, 64'hFEDC_BA98_7654_3210, "kept while the raised request waits for a test reset");

  // a test reset through TMS, then the request rises: a full run
  tap_walk(8'b0001_1111, 6);
  tb_tap_ir = IR_IDCODE;
  tap_request(1'b1, previous);
  `ARU_CHECK(previous === 1'b0, ("MBIST_CTRL captured %b after the test reset by TMS", previous))
  mbist_wait_active();
  mbist_wait_done(status);
  `ARU_CHECK(status[STATUS_PASS] === 1'b1 && status[19:4] === 16'h0,
             ("MBIST_STATUS %h at the end of a run after an abort", status))
  for (int e = 0; e < 256; e++) pred_table[e] = 64'h0;
  table_expect(7, 8'h10, 64'h0, "after a full run");

  // the request left high while TCK is stopped across a core reset
  tck_run = 1'b0;
  core_step(40);
  core_reset_pulse();
  wait_core_running();
  table_write(8'h22, 64'h0000_0000_0000_0085);
  mbist_expect_idle(3200, "with TCK stopped and the request high across a core reset");
  table_expect(1, 8'h22, 64'h0000_0000_0000_0085, "kept while TCK is stopped");
  tck_run = 1'b1;
  tap_status(status);
  `ARU_CHECK(status[STATUS_ABORTED] === 1'b1 && status[STATUS_BUSY] === 1'b0,
             ("MBIST_STATUS %h after TCK restarts, expected aborted and not busy", status))

  // tap_trst_n clears the request
  tap_trst_pulse();
  tap_ir(IR_MBIST_CTRL);
  tap_dr(1, 32'h0, data);
  `ARU_CHECK(data[0] === 1'b0, ("MBIST_CTRL captured %b after tap_trst_n", data[0]))
  tap_idcode_check("after the request was cleared");
  tap_status(status);
  `ARU_CHECK(status[19:4] === 16'h0 && status[STATUS_DONE] === 1'b0 && status[STATUS_BUSY] === 1'b0,
             ("MBIST_STATUS %h after tap_trst_n that followed completed runs", status))
  mbist_expect_idle(400, "after tap_trst_n");
endtask

// ----------------------------------------------------------------------------
// mbist_fault
// ----------------------------------------------------------------------------
// MBIST runs eight times, each time with the SRAM model's stuck bit in its
// own set of copies. Run b (0 to 3) fails the copies whose lane number has
// bit b set, and run 4 + b those that have it clear. Every fail flag is
// checked in every run, and the flags that a lane shows over the eight runs
// form its own pattern: set in four runs and clear in four, and never held
// inside another lane's. A flag that took another copy's result, or joined
// it with its own, would therefore differ in some run. The fail mask
// outlasts a test reset, and it clears at the start of the next run and
// with a core reset.
localparam int FAULT_RUNS = 8;

// Copies that one run fails
function automatic logic [15:0] fault_lanes(input int run);
  logic [15:0] lanes;
  for (int lane = 0; lane < 16; lane++) lanes[lane] = ((lane >> (run % 4)) & 1) != run / 4;
  return lanes;
endfunction

// Writes 0 to one entry and reads it from every copy.
task automatic stuck_copies(input int stuck_bit, output logic [15:0] lanes);
  logic [63:0] seen;
  logic [7:0]  entry;

  entry = 8'h5B;
  table_write(entry, 64'h0);
  for (int lane = 0; lane < 16; lane++) begin
    table_read(lane, entry, seen);
    `ARU_CHECK(seen === 64'h0 || seen === 64'h1 << stuck_bit,
               ("entry %0d of copy %0d reads %h after a write of 0, expected 0 or bit %0d alone", entry, lane, seen,
                stuck_bit))
    lanes[lane] = seen[stuck_bit] === 1'b1;
  end
  note($sformatf("SRAM read data bit %0d stuck at 1 in the copies of lanes %h", stuck_bit, lanes));
endtask

// Runs MBIST and keeps the request high until the test reset.
task automatic mbist_fault_run(input int run, input logic [15:0] lanes, output logic [15:0] flags);
  logic [19:0] status;
  logic [19:0] expected;
  logic        previous;

  expected = {lanes, 4'h2};
  tap_request(1'b1, previous);
  mbist_wait_done(status);
  flags = status[19:4];
  `ARU_CHECK(status[3:0] === 4'h2, ("MBIST_STATUS %h at the end of run %0d, expected done without pass", status, run))
  for (int lane = 0; lane < 16; lane++)
    `ARU_CHECK(flags[lane] === lanes[lane],
               ("run %0d with the copies of lanes %h failing: fail flag of lane %0d is %b, expected %b", run, lanes,
                lane, flags[lane], lanes[lane]))

  // Done and the result hold until tap_trst_n, which keeps the result alone.
  // Each read takes 500 ns of TCK, so only the first and last runs read
  // again.
  if (run == 0 || run == FAULT_RUNS - 1) begin
    tap_status(status);
    `ARU_CHECK(status === expected, ("MBIST_STATUS %h read again while done after run %0d, expected %h", status, run,
                                     expected))
  end
  tap_trst_pulse();
  if (run == 0 || run == FAULT_RUNS - 1) begin
    tap_status(status);
    expected = {lanes, 4'h0};
    `ARU_CHECK(status === expected, ("MBIST_STATUS %h after tap_trst_n that followed run %0d, expected %h", status,
                                     run, expected))
  end
endtask

task automatic test_mbist_fault();
  logic [19:0]           status;
  logic [15:0]           lanes;
  logic [15:0]           stuck;
  logic [15:0]           flags;
  logic [FAULT_RUNS-1:0] pattern [16];
  int                    stuck_bit;

  if (!$value$plusargs("fakeram_stuck_bit=%d", stuck_bit) || stuck_bit < 0 || stuck_bit > 63) begin
    report_fail("run mbist_fault needs +fakeram_stuck_bit=N with N from 0 to 63");
    return;
  end

  // all resets, no run yet
  power_up();
  tap_status(status);
  `ARU_CHECK(status === 20'h0, ("MBIST_STATUS %h after all resets and before any run, expected 0", status))

  // each run clears the last run's flags and sets its own
  for (int run = 0; run < FAULT_RUNS; run++) begin
    lanes = fault_lanes(run);
    fakeram_fault_pkg::stuck_lanes = lanes;
    stuck_copies(stuck_bit, stuck);
    `ARU_CHECK(stuck === lanes, ("run %0d: the stuck bit reads in the copies of lanes %h, expected %h", run, stuck,
                                 lanes))
    mbist_fault_run(run, lanes, flags);
    for (int lane = 0; lane < 16; lane++) pattern[lane][run] = flags[lane];
  end

  // own pattern of each lane
  for (int lane = 0; lane < 16; lane++) begin
    note($sformatf("lane %2d fail flag in runs 7 to 0: %b", lane, pattern[lane]));
    `ARU_CHECK(pattern[lane] !== '0 && pattern[lane] !== '1,
               ("fail flag of lane %0d is %b over the runs, expected set in some and clear in others", lane,
                pattern[lane]))
    for (int other = 0; other < 16; other++)
      if (other != lane)
        `ARU_CHECK((pattern[lane] & ~pattern[other]) !== '0,
                   ("fail flags of lane %0d (%b) are set only in runs that set those of lane %0d (%b)", lane,
                    pattern[lane], other, pattern[other]))
  end

  // a core reset clears the fail mask
  core_reset_pulse();
  wait_core_running();
  tap_status(status);
  `ARU_CHECK(status === 20'h0, ("MBIST_STATUS %h after a core reset that followed a failed run, expected 0", status))
endtask

// ----------------------------------------------------------------------------
// tap_reset
// ----------------------------------------------------------------------------
// Each controller state is taken in turn as the state in which the TAP came
// up, with MBIST_CTRL selected, bit 0 of the shift register at 1 and the
// request at 0. The TAP is walked there over its pins and TCK is stopped
// before the core and fabric resets. Nothing in the core is clocked by TCK,
// so the core cannot tell the walk from a power-up in that state, and the
// walk needs no internal name, so it also runs on the netlist.
localparam int TAP_RESET_EDGES = 5;
localparam int TAP_RESET_WATCH = 400;
localparam int TAP_RESET_ENTRIES = 4;

// Refused headers while a run must not start
bit          ready_watch = 1'b0;
int          ready_low_cycles = 0;
int          ready_first_low = 0;
logic [15:0] ready_low_lanes = '0;
logic [15:0] ready_refused;

always @(negedge core_clk) begin
  if (ready_watch) begin
    ready_refused = hdr_valid & ~hdr_ready;
    if (ready_refused !== 16'h0) begin
      if (ready_low_cycles == 0) ready_first_low = core_cycle;
      ready_low_cycles++;
      ready_low_lanes = ready_low_lanes | ready_refused;
    end
  end
end

// TMS from Run-Test/Idle to each state, one character an edge
function automatic string start_path(input int state);
  case (state)
    TS_RESET:    return "111";
    TS_IDLE:     return "0";
    TS_SEL_DR:   return "1";
    TS_CAP_DR:   return "10";
    TS_SHIFT_DR: return "1000";
    TS_EXIT1_DR: return "10001";
    TS_PAUSE_DR: return "100010";
    TS_EXIT2_DR: return "1000101";
    TS_UPD_DR:   return "10001011";
    TS_SEL_IR:   return "11";
    TS_CAP_IR:   return "110";
    TS_SHIFT_IR: return "1100000";
    TS_EXIT1_IR: return "11000001";
    TS_PAUSE_IR: return "110000010";
    TS_EXIT2_IR: return "1100000101";
    default:     return "11000001011";
  endcase
endfunction

// Leaves TCK stopped in the target state. Bit 0 is set under BYPASS, which
// shares the shift register, because every path out of the DR column with
// MBIST_CTRL selected passes Update-DR. The DR states set it again in
// Shift-DR after the capture of the request. The IR states shift in the
// MBIST_CTRL code, so that Update-IR on the way to Test-Logic-Reset keeps it
// selected.
task automatic tap_reach(input int target);
  logic [63:0] tms_bits;
  logic [63:0] tdi_bits;
  logic [63:0] tdo_bits;
  logic [63:0] expected;
  logic [31:0] data;
  logic [3:0]  ir_model;
  logic        dr_model;
  logic        tdo_stopped;
  string       path;
  string       name;
  int          state;
  int          shifts;

  name = tap_state_name(target);

  // request cleared, bit 0 set, MBIST_CTRL selected
  tap_walk(8'b0001_1111, 6);
  tb_tap_ir = IR_IDCODE;
  tap_ir(IR_MBIST_CTRL);
  tap_dr(1, 32'h0, data);
  `ARU_CHECK(data[0] === 1'b0, ("walk to %s: MBIST_CTRL captured %b after a test reset", name, data[0]))
  tap_ir(IR_BYPASS);
  tap_dr(1, 32'h1, data);
  `ARU_CHECK(data[0] === 1'b0, ("walk to %s: BYPASS captured %b", name, data[0]))
  tap_ir(IR_MBIST_CTRL);

  // TDI and the expected TDO of each edge
  path = start_path(target);
  tms_bits = '0;
  tdi_bits = '0;
  expected = '0;
  state = TS_IDLE;
  dr_model = 1'b1;
  ir_model = IR_CAPTURE;
  shifts = 0;
  for (int i = 0; i < path.len(); i++) begin
    tms_bits[i] = path[i] == "1";
    case (state)
      TS_CAP_DR: dr_model = 1'b0;
      TS_CAP_IR: ir_model = IR_CAPTURE;
      TS_SHIFT_DR: begin
        expected[i] = dr_model;
        tdi_bits[i] = 1'b1;
        dr_model = 1'b1;
      end
      TS_SHIFT_IR: begin
        expected[i] = ir_model[0];
        tdi_bits[i] = IR_MBIST_CTRL[shifts];
        ir_model = {tdi_bits[i], ir_model[3:1]};
        shifts++;
      end
      default: ;
    endcase
    state = tap_next(state, tms_bits[i]);
  end
  if (state != target) report_fail($sformatf("the path to %s ends in %s", name, tap_state_name(state)));

  // walk and stop
  tap_bits(tms_bits, tdi_bits, path.len(), tdo_bits);
  tck_run = 1'b0;
  tdo_stopped = target == TS_SHIFT_DR ? dr_model : target == TS_SHIFT_IR ? ir_model[0] : 1'b0;
  #(TCK_HALF_NS + TCK_SKEW_NS);
  for (int i = 0; i < path.len(); i++)
    `ARU_CHECK(tdo_bits[i] === expected[i],
               ("walk to %s: tap_tdo %b before edge %0d, expected %b", name, tdo_bits[i], i + 1, expected[i]))
  `ARU_CHECK(tap_state == target, ("walk to %s ended in TAP state %0d", name, tap_state))
  `ARU_CHECK(tap_tdo === tdo_stopped, ("tap_tdo %b with TCK stopped in %s, expected %b", tap_tdo, name, tdo_stopped))
endtask

task automatic test_tap_reset();
  logic [19:0] status;
  logic [63:0] entries [TAP_RESET_ENTRIES];
  logic        previous;
  string       name;

  power_up();
  pred_on = 1'b1;
  traffic_group_count = TAP_RESET_ENTRIES;

  for (int target = 0; target < 16; target++) begin
    name = tap_state_name(target);
    tap_reach(target);

    // core and fabric reset with TCK stopped
    core_step();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fork
      begin
        fab_step(4);
        fab_rst_n = 1'b1;
      end
      begin
        core_step(CORE_RESET_MIN);
        core_rst_n = 1'b1;
      end
    join
    wait_core_running();

    // weights, a few entries, table_ready and traffic
    reg_write(REG_WEIGHTS, rand32());
    for (int i = 0; i < TAP_RESET_ENTRIES; i++) begin
      traffic_groups[i] = 8'(8'h40 + TAP_RESET_ENTRIES * target + i);
      entries[i] = simple_entry(rand_below(256));
      table_write(traffic_groups[i], entries[i]);
    end
    lanes_open();
    traffic_start(16'hffff, 256, GROUPS_LIST);
    core_step(20);

    // TCK starts with TMS and TDI high
    ready_low_cycles = 0;
    ready_low_lanes = '0;
    ready_watch = 1'b1;
    ready_relax_open = 1'b1;
    tap_tms = 1'b1;
    tap_tdi = 1'b1;
    tck_run = 1'b1;
    repeat (TAP_RESET_EDGES) @(posedge tap_tck);
    @(negedge tap_tck);
    #(TCK_SKEW_NS);
    tap_tms = 1'b0;
    core_step(TAP_RESET_WATCH);
    ready_watch = 1'b0;
    `ARU_CHECK(ready_low_cycles == 0,
               ("start state %s: hdr_ready low on lanes %h in %0d cycles from core cycle %0d on, an MBIST run started",
                name, ready_low_lanes, ready_low_cycles, ready_first_low))
    lanes_drain();

    // After a failure the bench follows the cleared table_ready, so that
    // the checks below report the run once rather than every cycle.
    if (ready_low_cycles != 0) tb_table_ready = 1'b0;
    ready_relax_open = 1'b0;

    // table_ready, entries and status as before
    reg_expect(REG_CORE_STATUS, 32'h1, $sformatf("after the test reset from %s", name));
    for (int i = 0; i < TAP_RESET_ENTRIES; i++)
      table_expect(rand_below(16), traffic_groups[i], entries[i], $sformatf("after the test reset from %s", name));
    tap_walk(8'b0, 1);
    tb_tap_ir = IR_IDCODE;
    tap_status(status);
    `ARU_CHECK(status[STATUS_BUSY] === 1'b0 && status[STATUS_DONE] === 1'b0 && status[STATUS_ABORTED] === 1'b0,
               ("start state %s: MBIST_STATUS %h after the test reset by TMS, expected neither busy nor done", name,
                status))
    tap_request(1'b0, previous);
    `ARU_CHECK(previous === 1'b0, ("start state %s: MBIST_CTRL captured %b after the test reset by TMS", name,
                                   previous))
  end

  // a request after the last test reset, five edges with TMS high and then
  // Run-Test/Idle, starts a full run
  ready_relax_open = 1'b1;
  tap_request(1'b1, previous);
  mbist_wait_active();
  tb_table_ready = 1'b0;
  ready_relax_open = 1'b0;
  mbist_wait_done(status);
  `ARU_CHECK(status[STATUS_PASS] === 1'b1 && status[STATUS_ABORTED] === 1'b0 && status[19:4] === 16'h0,
             ("MBIST_STATUS %h at the end of the run after the test resets", status))
  for (int i = 0; i < TAP_RESET_ENTRIES; i++) pred_table[traffic_groups[i]] = 64'h0;
  reg_expect(REG_CORE_STATUS, 32'h0, "after the run");
  table_expect(rand_below(16), traffic_groups[0], 64'h0, "after the run");
  tap_request(1'b0, previous);
  tap_status(status);
  `ARU_CHECK(status[STATUS_DONE] === 1'b0 && status[STATUS_BUSY] === 1'b0,
             ("MBIST_STATUS %h after the request fell", status))
endtask

// ----------------------------------------------------------------------------
// resets
// ----------------------------------------------------------------------------
task automatic core_registers_cleared(input string when);
  reg_expect(REG_CONTROL, 32'h0, when);
  reg_expect(REG_CORE_STATUS, 32'h0, when);
  reg_expect(REG_WEIGHTS, 32'h0, when);
  reg_expect(REG_TABLE_COPY, 32'h0, when);
  reg_expect(REG_DECISIONS + 16'(4 * rand_below(16)), 32'h0, when);
  reg_expect(REG_NONMINIMAL + 16'(4 * rand_below(16)), 32'h0, when);
  reg_expect(REG_NOROUTE + 16'(4 * rand_below(16)), 32'h0, when);
endtask

// Reads ID and STATUS until told to stop; counts the times STATUS showed 1.
bit background_stop = 1'b0;
int background_status_ones = 0;

task automatic background_fab_reads();
  logic [31:0] data;
  background_status_ones = 0;
  while (!background_stop) begin
    reg_read(REG_ID, data);
    `ARU_CHECK(data === ID_VALUE, ("ID read %h during a core reset", data))
    reg_read(REG_STATUS, data);
    if (data === 32'h1) background_status_ones++;
  end
endtask

task automatic background_tap_scans();
  while (!background_stop) tap_idcode_check("during another domain's reset");
endtask

task automatic test_resets();
  logic [31:0] data;
  logic [31:0] weights;
  int          extra_core;
  int          extra_fab;
  int          extra_tap;

  // headers offered before the table is written and before table_ready
  power_up();
  pred_on = 1'b0;
  traffic_start(16'hffff, 256, GROUPS_RANDOM);
  core_step(40);
  for (int e = 0; e < 256; e++) table_image[e] = simple_entry(e);
  table_load_all();
  weights = 32'h0033_0215;
  reg_write(REG_WEIGHTS, weights);
  core_step(40);
  traffic_stop();
  `ARU_CHECK(accepted_total == 0 && decided_total == 0,
             ("%0d headers accepted and %0d decisions before table_ready was set", accepted_total, decided_total))
  pred_on = 1'b1;
  lanes_open();
  traffic_start(16'hffff, 240, GROUPS_RANDOM);
  core_step(30);

  // core reset alone, with the fabric and the TAP busy
  background_stop = 1'b0;
  fork
    background_fab_reads();
    background_tap_scans();
    begin
      core_step(20);
      core_reset_pulse();
      core_step(40);
      background_stop = 1'b1;
    end
  join
  `ARU_CHECK(background_status_ones > 0, ("STATUS never read 1 during a core reset"))
  wait_core_running();
  core_registers_cleared("after a core reset");
  lanes_open();
  core_step(20);
  reg_write(REG_WEIGHTS, weights);
  reg_write(REG_TABLE_COPY, 32'h6);

  // fabric reset alone, with a core read in flight and the TAP busy
  background_stop = 1'b0;
  fork
    background_tap_scans();
    begin
      while (!background_stop) reg_read(REG_WEIGHTS, data, RESP_NONE);
    end
    begin
      fab_step(7);
      fab_rst_n = 1'b0;
      background_stop = 1'b1;
      fab_step(4);
      fab_rst_n = 1'b1;
      while (bfm_busy) fab_step();
      xf_clear();
      xf_add(REG_STATUS, 1'b0, 32'h0);
      xf_add(REG_ID, 1'b0, 32'h0);
      ahb_exec(1'b1);
      `ARU_CHECK(xf_resp[0] == RESP_OKAY && xf_rdata[0] === 32'h1,
                 ("STATUS read in the first cycle after a fabric reset: %s %h, expected the reset value 1",
                  resp_name(xf_resp[0]), xf_rdata[0]))
      `ARU_CHECK(xf_resp[1] == RESP_OKAY && xf_rdata[1] === ID_VALUE,
                 ("ID read after a fabric reset: %s %h", resp_name(xf_resp[1]), xf_rdata[1]))
    end
  join
  wait_core_running();
  reg_expect(REG_WEIGHTS, weights, "after a fabric reset alone");
  reg_expect(REG_TABLE_COPY, 32'h6, "after a fabric reset alone");
  reg_expect(REG_CONTROL, 32'h1, "after a fabric reset alone");
  core_step(20);

  // TAP reset alone, in the middle of a scan
  background_stop = 1'b0;
  fork
    begin
      while (!background_stop) reg_expect(REG_WEIGHTS, weights, "during a TAP reset");
    end
    begin
      tap_select(IR_MBIST_STATUS);
      tap_walk(8'b001, 3);
      tap_walk(8'b0, 7);
      tap_trst_pulse();
      tap_idcode_check("loaded by tap_trst_n in the middle of a scan");
      background_stop = 1'b1;
    end
  join
  tap_status(data[19:0]);
  `ARU_CHECK(data[19:0] === 20'h0, ("MBIST_STATUS %h after a TAP reset, expected 0", data[19:0]))
  core_step(20);

  // all three together, held past each minimum and released in two orders
  for (int t = 0; t < 2; t++) begin
    extra_core = rand_below(8);
    extra_fab = rand_below(4);
    extra_tap = rand_below(2);
    fork
      core_reset_pulse(CORE_RESET_MIN + extra_core + (t == 0 ? 0 : 20));
      begin
        fab_step();
        fab_rst_n = 1'b0;
        fab_step(4 + extra_fab + (t == 0 ? 8 : 0));
        fab_rst_n = 1'b1;
        xf_clear();
        xf_add(REG_ID, 1'b0, 32'h0);
        ahb_exec(1'b1);
        `ARU_CHECK(xf_resp[0] == RESP_OKAY && xf_rdata[0] === ID_VALUE,
                   ("ID read in the first cycle after the resets: %s %h", resp_name(xf_resp[0]), xf_rdata[0]))
      end
      begin
        tap_trst_pulse(2 + extra_tap);
        tap_ir(IR_MBIST_STATUS);
        tap_dr(20, 32'h0, data);
        `ARU_CHECK(data[19:0] === 20'h0, ("MBIST_STATUS %h after all resets, expected 0", data[19:0]))
      end
    join
    wait_core_running();
    core_registers_cleared("after all three resets");
    tap_idcode_check("after all three resets");
    lanes_open();
    core_step(40);
  end
  lanes_drain();
endtask

// ----------------------------------------------------------------------------
// registers
// ----------------------------------------------------------------------------
// A refused access, then a table write whose high word follows it directly
// (staged first) or after its own staging write.
task automatic table_write_after_refusal(input logic [15:0] addr, input bit write, input logic [2:0] size,
                                         input int e, input bit staged_first, input string what);
  logic [63:0] value;
  int          refused;
  int          staging;
  int          trigger;
  value = {rand32(), rand32()};
  xf_clear();
  if (staged_first) xf_add(table_lo(e), 1'b1, value[31:0]);
  xf_add(addr, write, 32'hFFFF_FFFF, size);
  if (!staged_first) xf_add(table_lo(e), 1'b1, value[31:0]);
  xf_add(table_hi(e), 1'b1, value[63:32]);
  ahb_exec();
  refused = staged_first ? 1 : 0;
  staging = staged_first ? 0 : 1;
  trigger = 2;
  `ARU_CHECK(xf_resp[refused] == RESP_ERROR, ("%s: %s, expected ERROR", what, resp_name(xf_resp[refused])))
  `ARU_CHECK(xf_resp[staging] == RESP_OKAY, ("staging write of entry %0d around %s: %s", e, what,
                                             resp_name(xf_resp[staging])))
  `ARU_CHECK(xf_resp[trigger] == RESP_OKAY, ("table write of entry %0d right after %s: %s, expected OKAY", e, what,
                                             resp_name(xf_resp[trigger])))
  table_write_outcome(e, 1'b0, 64'h0, value, xf_resp[trigger], {"after ", what});
endtask

task automatic test_registers();
  logic [31:0] data;
  logic [63:0] value;
  logic [15:0] unmapped [0:13];
  int unsigned snap [0:15];
  int          resp;

  // with the core held in reset
  power_up(1'b1);
  reg_expect(REG_STATUS, 32'h1, "with the core in reset");
  reg_expect(REG_ID, ID_VALUE, "with the core in reset");
  reg_read(REG_WEIGHTS, data, RESP_ERROR);
  reg_write(REG_WEIGHTS, 32'h0000_0111, RESP_ERROR);
  reg_write(REG_CONTROL, 32'h1, RESP_ERROR);
  reg_read(REG_CORE_STATUS, data, RESP_ERROR);
  reg_write(REG_SNAPSHOT, 32'h0, RESP_ERROR);
  reg_read(REG_DECISIONS, data, RESP_ERROR);
  reg_write(table_lo(3), 32'h1111_2222);
  reg_write(table_hi(3), 32'h3333_4444, RESP_ERROR);
  reg_read(table_lo(3), data, RESP_ERROR);
  power_up_core();

  // the first core access after the reset is a table write
  reg_write(table_hi(3), 32'h0000_0086, RESP_NONE);
  resp = xf_resp[0];
  `ARU_CHECK(resp == RESP_OKAY, ("table write right after accesses refused during a core reset: %s, expected OKAY",
                                 resp_name(resp)))
  table_write_outcome(3, 1'b0, 64'h0, {32'h0000_0086, 32'h1111_2222}, resp,
                      "after accesses refused during a core reset", int'(tb_table_copy));

  // reset values
  reg_expect(REG_ID, ID_VALUE);
  reg_expect(REG_STATUS, 32'h0);
  reg_expect(REG_CONTROL, 32'h0, "at reset");
  reg_expect(REG_CORE_STATUS, 32'h0, "at reset");
  reg_expect(REG_WEIGHTS, 32'h0, "at reset, after a write during the core reset");
  reg_expect(REG_TABLE_COPY, 32'h0, "at reset");
  reg_expect(REG_SNAPSHOT, 32'h0, "a write-only register");
  for (int n = 0; n < 16; n++) begin
    reg_expect(REG_DECISIONS + 16'(4 * n), 32'h0, "at reset");
    reg_expect(REG_NONMINIMAL + 16'(4 * n), 32'h0, "at reset");
    reg_expect(REG_NOROUTE + 16'(4 * n), 32'h0, "at reset");
  end

  // read-write fields
  reg_write(REG_WEIGHTS, 32'hFFFF_FFFF);
  reg_expect(REG_WEIGHTS, WEIGHTS_MASK, "after writing all ones");
  reg_write(REG_WEIGHTS, 32'h1234_5678);
  reg_expect(REG_WEIGHTS, 32'h1234_5678 & WEIGHTS_MASK);
  reg_write(REG_TABLE_COPY, 32'hFFFF_FFF0);
  reg_expect(REG_TABLE_COPY, 32'h0);
  reg_write(REG_TABLE_COPY, 32'hFFFF_FFFF);
  reg_expect(REG_TABLE_COPY, 32'hF);
  reg_write(REG_TABLE_COPY, 32'h5);
  reg_expect(REG_TABLE_COPY, 32'h5);
  reg_write(REG_CONTROL, 32'hFFFF_FFFE);
  reg_expect(REG_CONTROL, 32'h0, "after writing all ones but bit 0");
  reg_expect(REG_CORE_STATUS, 32'h0, "with table_ready 0");

  // read-only registers
  reg_write(REG_ID, 32'h0, RESP_ERROR);
  reg_write(REG_STATUS, 32'h1, RESP_ERROR);
  reg_write(REG_CORE_STATUS, 32'h3, RESP_ERROR);
  reg_write(REG_DECISIONS, 32'h55, RESP_ERROR);
  reg_write(REG_NONMINIMAL + 16'h24, 32'h55, RESP_ERROR);
  reg_write(REG_NOROUTE + 16'h3C, 32'h55, RESP_ERROR);
  reg_expect(REG_ID, ID_VALUE, "after a write");
  reg_expect(REG_STATUS, 32'h0, "after a write");
  reg_expect(REG_CORE_STATUS, 32'h0, "after a write");
  reg_expect(REG_DECISIONS, 32'h0, "after a write");
  reg_expect(REG_NONMINIMAL + 16'h24, 32'h0, "after a write");
  reg_expect(REG_NOROUTE + 16'h3C, 32'h0, "after a write");

  // unmapped addresses
  unmapped = '{16'h0008, 16'h000C, 16'h0024, 16'h0028, 16'h0040, 16'h00FC, 16'h01C0, 16'h01FC,
               16'h0200, 16'h07FC, 16'h1000, 16'h2000, 16'h8000, 16'hFFFC};
  for (int i = 0; i < 14; i++) begin
    reg_read(unmapped[i], data, RESP_ERROR);
    reg_write(unmapped[i], 32'hFFFF_FFFF, RESP_ERROR);
  end
  reg_expect(REG_WEIGHTS, 32'h1234_5678 & WEIGHTS_MASK, "after writes to unmapped addresses");
  reg_expect(REG_TABLE_COPY, 32'h5, "after writes to unmapped addresses");

  // wrong sizes
  for (int size = 0; size < 8; size++) begin
    if (size == 2) continue;
    reg_access(REG_WEIGHTS, 1'b1, 32'h0, RESP_ERROR, data, 3'(size));
    reg_access(REG_ID, 1'b0, 32'h0, RESP_ERROR, data, 3'(size));
  end
  reg_access(table_lo(9), 1'b1, 32'hDEAD_BEEF, RESP_ERROR, data, 3'd1);
  reg_expect(REG_WEIGHTS, 32'h1234_5678 & WEIGHTS_MASK, "after writes of other sizes");

  // IDLE and BUSY transfers, and a transfer to another slave
  xf_clear();
  xf_add(REG_WEIGHTS, 1'b1, 32'h0, 3'd2, HTRANS_IDLE);
  xf_add(REG_WEIGHTS, 1'b1, 32'h0, 3'd2, HTRANS_BUSY);
  xf_add(REG_WEIGHTS, 1'b1, 32'h0, 3'd2, HTRANS_NONSEQ, 1'b0);
  xf_add(REG_TABLE_COPY, 1'b1, 32'h0, 3'd2, HTRANS_IDLE);
  xf_add(REG_ID, 1'b0, 32'h0, 3'd2, HTRANS_BUSY);
  ahb_exec();
  for (int i = 0; i < 5; i++)
    `ARU_CHECK(xf_resp[i] == RESP_OKAY && xf_waits[i] == 0,
               ("IDLE, BUSY or unselected transfer %0d: %s after %0d wait states", i, resp_name(xf_resp[i]),
                xf_waits[i]))
  reg_expect(REG_WEIGHTS, 32'h1234_5678 & WEIGHTS_MASK, "after IDLE, BUSY and unselected writes");
  reg_expect(REG_TABLE_COPY, 32'h5, "after an IDLE write");

  // back-to-back transfers across both domains
  xf_clear();
  xf_add(REG_ID, 1'b0, 32'h0);
  xf_add(REG_WEIGHTS, 1'b1, 32'h0042_0601);
  xf_add(REG_WEIGHTS, 1'b0, 32'h0);
  xf_add(REG_STATUS, 1'b0, 32'h0);
  xf_add(REG_TABLE_COPY, 1'b1, 32'h0000_000C);
  xf_add(REG_TABLE_COPY, 1'b0, 32'h0);
  xf_add(16'h0030, 1'b0, 32'h0);
  xf_add(REG_ID, 1'b0, 32'h0);
  ahb_exec();
  `ARU_CHECK(xf_resp[0] == RESP_OKAY && xf_rdata[0] === ID_VALUE, ("pipelined ID read: %h", xf_rdata[0]))
  `ARU_CHECK(xf_resp[1] == RESP_OKAY, ("pipelined WEIGHTS write: %s", resp_name(xf_resp[1])))
  `ARU_CHECK(xf_resp[2] == RESP_OKAY && xf_rdata[2] === 32'h0042_0601, ("pipelined WEIGHTS read: %h", xf_rdata[2]))
  `ARU_CHECK(xf_resp[3] == RESP_OKAY && xf_rdata[3] === 32'h0, ("pipelined STATUS read: %h", xf_rdata[3]))
  `ARU_CHECK(xf_resp[5] == RESP_OKAY && xf_rdata[5] === 32'hC, ("pipelined TABLE_COPY read: %h", xf_rdata[5]))
  `ARU_CHECK(xf_resp[6] == RESP_ERROR, ("pipelined unmapped read: %s", resp_name(xf_resp[6])))
  `ARU_CHECK(xf_resp[7] == RESP_OKAY && xf_rdata[7] === ID_VALUE, ("pipelined ID read after ERROR: %h", xf_rdata[7]))

  // table writes right after accesses refused for other reasons
  table_write_after_refusal(16'h0024, 1'b0, 3'd2, 8'h60, 1'b1, "an unmapped read");
  table_write_after_refusal(16'h2000, 1'b1, 3'd2, 8'h61, 1'b0, "an unmapped write");
  table_write_after_refusal(16'h07FC, 1'b1, 3'd2, 8'h62, 1'b1, "a write below the tables");
  table_write_after_refusal(REG_WEIGHTS, 1'b1, 3'd1, 8'h63, 1'b1, "a WEIGHTS write of size 1");
  table_write_after_refusal(table_lo(8'h70), 1'b0, 3'd0, 8'h64, 1'b0, "a table read of size 0");
  table_write_after_refusal(table_hi(8'h65), 1'b1, 3'd1, 8'h65, 1'b1, "a table write of size 1");
  table_write_after_refusal(REG_CORE_STATUS, 1'b1, 3'd2, 8'h66, 1'b1, "a CORE_STATUS write");
  table_write_after_refusal(REG_DECISIONS + 16'hC, 1'b1, 3'd2, 8'h67, 1'b0, "a DECISIONS write");
  table_write_after_refusal(REG_ID, 1'b1, 3'd2, 8'h68, 1'b1, "an ID write");

  // table staging, copies and the held high word
  reg_write(table_lo(5), 32'hAAAA_0001);
  reg_write(table_lo(9), 32'hAAAA_0002);
  reg_write(table_hi(200), 32'hBBBB_0003);
  table_expect(0, 200, 64'hBBBB_0003_AAAA_0002, "written with the last staged word");
  table_write(77, 64'h8C8D_0E0F_1011_9293);
  for (int copy = 0; copy < 16; copy++) table_expect(copy, 77, 64'h8C8D_0E0F_1011_9293, "in every copy");
  reg_read(table_lo(200), data);
  reg_expect(table_hi(3), 32'hBBBB_0003, "held from the last table read");
  reg_expect(table_hi(250), 32'hBBBB_0003, "held from the last table read");
  table_write(78, 64'h5151_0000_AAAA_0001);
  table_write(79, 64'h6262_0000_BBBB_0002);
  reg_expect(table_lo(78), 32'hAAAA_0001, "read for its high word");
  reg_write(REG_WEIGHTS, 32'h0000_0321);
  reg_expect(table_hi(79), 32'h5151_0000, "held across a register write");
  table_write(79, 64'h7373_0000_CCCC_0003);
  reg_expect(table_hi(1), 32'h5151_0000, "held across a table write");
  reg_expect(table_lo(79), 32'hCCCC_0003, "read for its high word");
  reg_expect(table_hi(2), 32'h7373_0000, "from the last table read");

  // decision counters against a played case, through SNAPSHOT
  case_load("pick");
  if (case_ok) begin
    table_load_all();
    reg_write(REG_WEIGHTS, case_weights[0][31:0]);
    case_play();
    core_step(12);
    reg_expect(REG_DECISIONS + 16'h4, 32'h0, "before a snapshot");
    reg_expect(REG_NOROUTE + 16'h8, 32'h0, "before a snapshot");
    reg_write(REG_SNAPSHOT, 32'h0);
    for (int n = 0; n < 16; n++) begin
      reg_expect(REG_DECISIONS + 16'(4 * n), obs_decisions[n], $sformatf("for lane %0d after the case", n));
      reg_expect(REG_NONMINIMAL + 16'(4 * n), obs_nonminimal[n], $sformatf("for lane %0d after the case", n));
      reg_expect(REG_NOROUTE + 16'(4 * n), obs_noroute[n], $sformatf("for lane %0d after the case", n));
      snap[n] = obs_decisions[n];
    end
    traffic_start(16'h5A5A, 256, GROUPS_RANDOM);
    core_step(30);
    lanes_drain();
    for (int n = 0; n < 16; n += 3)
      reg_expect(REG_DECISIONS + 16'(4 * n), snap[n], "held until the next snapshot");
    reg_write(REG_SNAPSHOT, 32'h0);
    for (int n = 0; n < 16; n++) begin
      reg_expect(REG_DECISIONS + 16'(4 * n), obs_decisions[n], "after a second snapshot");
      reg_expect(REG_NONMINIMAL + 16'(4 * n), obs_nonminimal[n], "after a second snapshot");
      reg_expect(REG_NOROUTE + 16'(4 * n), obs_noroute[n], "after a second snapshot");
    end
  end

  // a core reset clears the core registers and the counters
  background_stop = 1'b0;
  fork
    background_fab_reads();
    begin
      core_reset_pulse();
      core_step(20);
      background_stop = 1'b1;
    end
  join
  `ARU_CHECK(background_status_ones > 0, ("STATUS never read 1 during a core reset"))
  wait_core_running();
  core_registers_cleared("after a core reset");
  reg_write(REG_SNAPSHOT, 32'h0);
  for (int n = 0; n < 16; n += 5) reg_expect(REG_DECISIONS + 16'(4 * n), 32'h0, "snapshot after a core reset");

  // a read that a core reset cuts short, then a table write as the next access
  xf_clear();
  xf_add(REG_WEIGHTS, 1'b0, 32'h0);
  fork
    ahb_exec();
    begin
      wait_data_phase(0, 0);
      core_reset_pulse();
    end
  join
  `ARU_CHECK(xf_resp[0] == RESP_ERROR, ("WEIGHTS read with a core reset from its first wait state: %s, expected ERROR",
                                        resp_name(xf_resp[0])))
  wait_core_running();
  value = {rand32(), rand32()};
  table_write(8'h69, value, RESP_NONE);
  resp = xf_resp[1];
  `ARU_CHECK(resp == RESP_OKAY, ("table write right after a read cut short by a core reset: %s, expected OKAY",
                                 resp_name(resp)))
  table_write_outcome(8'h69, 1'b0, 64'h0, value, resp, "after a read cut short by a core reset");
endtask
