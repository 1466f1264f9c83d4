// ============================================================================
// aru_tb_lanes.svh : header driver, decision monitor and predictor
// ============================================================================

// ----------------------------------------------------------------------------
// Header and decision fields
// ----------------------------------------------------------------------------
localparam int DECISION_LATENCY = 7;
localparam int LATENCY_LIMIT    = 10;

function automatic logic [31:0] make_header(input logic [7:0] group, input logic detour,
                                            input logic [1:0] vc, input logic [5:0] tag,
                                            input logic [7:0] flow, input logic [6:0] ignored);
  return {flow, ignored, tag, vc, detour, group};
endfunction

function automatic logic [15:0] make_decision(input logic [5:0] port, input logic nonminimal,
                                              input logic [1:0] vc, input logic no_route,
                                              input logic [5:0] tag);
  return {tag, no_route, vc, nonminimal, port};
endfunction

// ----------------------------------------------------------------------------
// Prediction for bench-built tables
// ----------------------------------------------------------------------------
// Bench tables hold at most one valid slot an entry, so the load never
// changes a decision. A fixed choice stands in for a probe entry whose
// answer a test has worked out. A header on vc 3 is routed as a detour.
logic [63:0] pred_table [0:255];
bit          pred_on = 1'b0;
bit          fixed_on [0:255];
logic [6:0]  fixed_choice [0:255];

function automatic logic [16:0] predict(input logic [31:0] header);
  logic [63:0] entry;
  logic [7:0]  slot;
  logic [1:0]  vc;
  logic [1:0]  vc_up;
  int          found;
  int          valid_slots;
  entry = pred_table[header[7:0]];
  vc = header[10:9];
  vc_up = (vc == 2'd3) ? 2'd3 : vc + 2'd1;
  if (fixed_on[header[7:0]]) begin
    if (fixed_choice[header[7:0]][6])
      return {1'b1, make_decision(fixed_choice[header[7:0]][5:0], 1'b1, vc_up, 1'b0, header[16:11])};
    return {1'b1, make_decision(fixed_choice[header[7:0]][5:0], 1'b0, vc, 1'b0, header[16:11])};
  end
  valid_slots = 0;
  found = 0;
  for (int s = 0; s < 8; s++) begin
    if (entry[8*s+7]) begin
      valid_slots++;
      found = s;
    end
  end
  if (valid_slots > 1) return 17'h0;
  if (valid_slots == 0) return {1'b1, make_decision(6'd0, 1'b0, vc, 1'b1, header[16:11])};
  slot = entry[8*found +: 8];
  if (found < 4) return {1'b1, make_decision(slot[5:0], 1'b0, vc, 1'b0, header[16:11])};
  if (header[8] || vc == 2'd3) return {1'b1, make_decision(6'd0, 1'b0, vc, 1'b1, header[16:11])};
  return {1'b1, make_decision(slot[5:0], 1'b1, vc_up, 1'b0, header[16:11])};
endfunction

// Entry e of the bench table: one valid slot whose position and port move
// with e, junk in the invalid slots and the spare bits, and a few empty ones.
function automatic logic [63:0] simple_entry(input int e);
  logic [63:0] entry;
  int slot;
  entry = 64'h0;
  for (int s = 0; s < 8; s++)
    entry[8*s +: 8] = {1'b0, 1'(s ^ e), 6'((e * 13 + s * 29) % 64)};
  if (e % 16 != 5) begin
    slot = (e * 3 + e / 8) % 8;
    entry[8*slot +: 8] = {1'b1, 1'(e % 3 == 0), 6'((e * 7 + 11) % 64)};
  end
  return entry;
endfunction

function automatic logic [63:0] single_slot_entry(input int slot, input logic [5:0] port);
  logic [63:0] entry;
  entry = 64'h0;
  entry[8*slot +: 8] = {2'b10, port};
  return entry;
endfunction

// ----------------------------------------------------------------------------
// Prediction of the own-tile load
// ----------------------------------------------------------------------------
// Tile t owns the ports 4t to 4t+3 and the three entries LOAD_BASE+3t to
// LOAD_BASE+3t+2: two minimal slots, two non-minimal slots, and one of each.
// With a fixed depth, no hint and no other tile on those ports, the cost of
// a port is its depth plus the number of the tile's routed decisions on it
// made from 21 cycles to 1 cycle before the choice (section 6), so the bench
// can predict every choice from its own record of the decisions.
localparam int LOAD_BASE   = 8'h10;
localparam int LOAD_WINDOW = 21;
localparam int LOAD_SLOTS  = 64;

bit          load_on = 1'b0;
int          load_wmin = 1;
int          load_wnonmin = 1;
int          load_offset = 0;
int          load_depth [0:31];
int          load_count [0:8*4*LOAD_SLOTS-1];
int          load_stamp [0:8*LOAD_SLOTS-1];

function automatic logic [63:0] load_entry(input int t, input int kind);
  logic [5:0] base;
  base = 6'(4 * t);
  case (kind)
    0:       return {48'h0, 2'b10, base + 6'd1, 2'b10, base};
    1:       return {16'h0, 2'b10, base + 6'd3, 2'b10, base + 6'd2, 32'h0};
    default: return {8'h0, 2'b10, base + 6'd2, 40'h0, 2'b10, base};
  endcase
endfunction

function automatic bit load_entry_of(input logic [7:0] group);
  return load_on && group >= LOAD_BASE && group < LOAD_BASE + 24;
endfunction

function automatic int load_cost(input int t, input int port, input int cycle);
  int total;
  int slot;
  total = 0;
  for (int x = cycle - LOAD_WINDOW; x < cycle; x++) begin
    slot = x % LOAD_SLOTS;
    if (load_stamp[LOAD_SLOTS*t + slot] == x) total += load_count[(4*t + port)*LOAD_SLOTS + slot];
  end
  return total;
endfunction

function automatic void load_record(input int t, input int port, input int cycle);
  int slot;
  slot = cycle % LOAD_SLOTS;
  if (load_stamp[LOAD_SLOTS*t + slot] != cycle) begin
    load_stamp[LOAD_SLOTS*t + slot] = cycle;
    for (int p = 0; p < 4; p++) load_count[(4*t + p)*LOAD_SLOTS + slot] = 0;
  end
  load_count[(4*t + port)*LOAD_SLOTS + slot]++;
endfunction

// The choice of a header accepted in cycle c is made in cycle c+5.
function automatic logic [16:0] load_predict(input logic [31:0] header, input int lane, input int accepted);
  int t;
  int kind;
  int choice;
  int cost [0:3];
  logic [1:0] vc;
  logic [1:0] vc_up;
  bit detour;
  t = lane / 2;
  kind = int'(header[7:0]) - LOAD_BASE - 3 * t;
  vc = header[10:9];
  vc_up = (vc == 2'd3) ? 2'd3 : vc + 2'd1;
  detour = header[8] || vc == 2'd3;
  if (kind < 0 || kind > 2) return 17'h0;
  for (int p = 0; p < 4; p++) cost[p] = load_depth[4*t + p] + load_cost(t, p, accepted + 5);
  case (kind)
    0:       choice = (cost[1] < cost[0]) ? 1 : 0;
    1:       choice = detour ? -1 : ((cost[3] < cost[2]) ? 3 : 2);
    default: choice = (detour || load_wmin * cost[0] <= load_wnonmin * cost[2] + load_offset) ? 0 : 2;
  endcase
  if (choice < 0) return {1'b1, make_decision(6'd0, 1'b0, vc, 1'b1, header[16:11])};
  load_record(t, choice, accepted + 5);
  if (choice >= 2) return {1'b1, make_decision(6'(4 * t + choice), 1'b1, vc_up, 1'b0, header[16:11])};
  return {1'b1, make_decision(6'(4 * t + choice), 1'b0, vc, 1'b0, header[16:11])};
endfunction

// ----------------------------------------------------------------------------
// Prediction of the weights probe
// ----------------------------------------------------------------------------
// Entry PROBE_BASE+i has one minimal slot on port 2i and one non-minimal
// slot on port 2i+1, so lane n reads entry n for ports 0 to 31 and entry
// 16+n for ports 32 to 63. Before each burst of one header a lane the bench
// reports the loads of the ports, and the bursts lie far enough apart that
// no decision of an earlier one is still counted.
localparam int PROBE_BASE = 8'hE0;

int probe_depth [0:63];
int probe_hint [0:63];
bit probe_report [0:63];

function automatic logic [63:0] probe_entry(input int i);
  logic [63:0] entry;
  for (int s = 0; s < 8; s++) entry[8*s +: 8] = {1'b0, rand32()[6:0]};
  entry[8*(i % 4) +: 8] = {1'b1, rand32()[0], 6'(2 * i)};
  entry[8*(4 + (i / 4) % 4) +: 8] = {1'b1, rand32()[0], 6'(2 * i + 1)};
  return entry;
endfunction

function automatic logic [6:0] probe_choice(input int i, input logic [31:0] weights, input bit detour);
  int hint_weight;
  int value_min;
  int value_nonmin;
  hint_weight = int'(weights[10:8]);
  value_min = (int'(weights[2:0]) + 1) * (probe_depth[2*i] + probe_hint[2*i] * hint_weight);
  value_nonmin = (int'(weights[6:4]) + 1) * (probe_depth[2*i+1] + probe_hint[2*i+1] * hint_weight) +
                 int'(weights[23:16]);
  if (detour || value_min <= value_nonmin) return {1'b0, 6'(2 * i)};
  return {1'b1, 6'(2 * i + 1)};
endfunction

// Draws loads for entry i that put the two weighted values within one unit
// of each other where the depth range allows, and returns the choice.
function automatic logic [6:0] probe_draw(input int i, input logic [31:0] weights, input bit detour);
  int w_min;
  int w_nonmin;
  int hint_weight;
  int offset;
  int target;
  bit found;
  w_min = int'(weights[2:0]) + 1;
  w_nonmin = int'(weights[6:4]) + 1;
  hint_weight = int'(weights[10:8]);
  offset = int'(weights[23:16]);
  found = 1'b0;
  for (int attempt = 0; attempt < 16 && !found; attempt++) begin
    probe_depth[2*i] = rand_below(48);
    probe_hint[2*i] = rand_below(4);
    probe_hint[2*i+1] = rand_below(4);
    target = w_min * (probe_depth[2*i] + probe_hint[2*i] * hint_weight) - offset + rand_below(3) - 1;
    if (target >= 0) begin
      probe_depth[2*i+1] = (target + w_nonmin - 1) / w_nonmin - probe_hint[2*i+1] * hint_weight;
      found = probe_depth[2*i+1] >= 0 && probe_depth[2*i+1] <= 127;
    end
  end
  if (!found) probe_depth[2*i+1] = rand_below(128);
  return probe_choice(i, weights, detour);
endfunction

// ----------------------------------------------------------------------------
// Input driver
// ----------------------------------------------------------------------------
localparam int DRIVE_QUIET   = 0;
localparam int DRIVE_PLAY    = 1;
localparam int DRIVE_TRAFFIC = 2;
localparam int DRIVE_MANUAL  = 3;

localparam int GROUPS_RANDOM = 0;
localparam int GROUPS_LIST   = 1;
localparam int GROUPS_SWEEP  = 2;
localparam int GROUPS_TILE   = 3;
localparam int GROUPS_PAIR   = 4;

int          drive_mode = DRIVE_QUIET;
logic [15:0] traffic_lanes = 16'hffff;
int          traffic_rate = 256;
int          traffic_group_mode = GROUPS_RANDOM;
logic [7:0]  traffic_groups [0:3];
int          traffic_group_count = 1;
bit          traffic_reports = 1'b0;
int          traffic_sweep_base = 0;

task automatic lanes_drive_idle();
  hdr_valid = '0;
  hdr_data = '0;
  dep_valid = '0;
  dep_port = '0;
  dep_depth = '0;
  hint_valid = '0;
  hint_port = '0;
  hint_level = '0;
endtask

task automatic traffic_drive();
  logic [7:0] group;
  for (int n = 0; n < 16; n++) begin
    case (traffic_group_mode)
      GROUPS_LIST:  group = traffic_groups[rand_below(traffic_group_count)];
      GROUPS_SWEEP: group = 8'(traffic_sweep_base + core_cycle + 16 * n);
      GROUPS_TILE:  group = 8'(LOAD_BASE + 3 * (n / 2) + rand_below(3));
      GROUPS_PAIR:  group = 8'(LOAD_BASE + 3 * (n / 2));
      default:      group = rand32()[7:0];
    endcase
    hdr_data[32*n +: 32] = make_header(group, rand_below(4) == 0, rand32()[1:0], rand32()[5:0],
                                       rand32()[7:0], rand32()[6:0]);
    hdr_valid[n] = traffic_lanes[n] && (rand_below(256) < traffic_rate);
    if (!hdr_valid[n]) hdr_data[32*n +: 32] = rand32();
  end
  if (traffic_reports) begin
    dep_valid = rand32()[7:0];
    dep_port = {rand32()[15:0], rand32()};
    dep_depth = {rand32(), rand32()};
    hint_valid = rand32()[1:0];
    hint_port = rand32()[11:0];
    hint_level = rand32()[3:0];
  end else begin
    dep_valid = '0;
    hint_valid = '0;
  end
endtask

task automatic traffic_start(input logic [15:0] lanes, input int rate, input int group_mode);
  @(negedge core_clk);
  traffic_lanes = lanes;
  traffic_rate = rate;
  traffic_group_mode = group_mode;
  drive_mode = DRIVE_TRAFFIC;
endtask

task automatic traffic_stop();
  @(negedge core_clk);
  drive_mode = DRIVE_QUIET;
endtask

// Waits until every decision of the headers sent so far has left.
task automatic lanes_drain();
  traffic_stop();
  core_step(DECISION_LATENCY + 4);
endtask

initial begin
  wait (clocks_ready);
  forever begin
    @(posedge core_clk);
    #(core_skew_ns);
    case (drive_mode)
      DRIVE_QUIET:   lanes_drive_idle();
      DRIVE_PLAY:    play_drive();
      DRIVE_TRAFFIC: traffic_drive();
      default:       ;
    endcase
  end
end

// ----------------------------------------------------------------------------
// Expected hdr_ready
// ----------------------------------------------------------------------------
bit          tb_table_ready = 1'b0;
logic [31:0] tb_staging = 32'h0;
logic [3:0]  tb_table_copy = 4'h0;
bit          ready_relax_open = 1'b0;
int          ready_relax_until = -1;

bit          tw_open = 1'b0;
bit          tw_write;
int          tw_lane;
logic [7:0]  tw_entry;
logic [63:0] tw_value;
bit          tw_applied;
bit          tw_clean;
int          tw_low_count [0:15];
int          tw_low_cycle [0:15];

function automatic void tw_begin(input bit write, input int lane, input logic [7:0] entry,
                                 input logic [63:0] value);
  tw_open = 1'b1;
  tw_write = write;
  tw_lane = lane;
  tw_entry = entry;
  tw_value = value;
  tw_applied = 1'b0;
  tw_clean = 1'b1;
  for (int n = 0; n < 16; n++) begin
    tw_low_count[n] = 0;
    tw_low_cycle[n] = -1;
  end
endfunction

localparam int TW_OKAY    = 0;
localparam int TW_ERROR   = 1;
localparam int TW_ABORTED = 2;

// Closes the window of a table access once its response (or its abort) is in.
function automatic void tw_end(input int outcome);
  logic [15:0] concerned;
  int first;
  if (!tw_open) return;
  tw_open = 1'b0;
  concerned = tw_write ? 16'hffff : 16'h1 << tw_lane;
  if (tw_clean) begin
    tw_checked++;
    first = -1;
    for (int n = 0; n < 16; n++) begin
      if (concerned[n]) begin
        if (outcome == TW_OKAY)
          `ARU_CHECK(tw_low_count[n] == 1,
                     ("lane %0d: hdr_ready low in %0d cycles around a table %s of entry %0d, expected exactly 1",
                      n, tw_low_count[n], choose(tw_write, "write", "read"), tw_entry))
        else if (outcome == TW_ERROR)
          `ARU_CHECK(tw_low_count[n] == 0,
                     ("lane %0d: hdr_ready low in %0d cycles around a table access that ended with ERROR",
                      n, tw_low_count[n]))
        else
          `ARU_CHECK(tw_low_count[n] <= 1,
                     ("lane %0d: hdr_ready low in %0d cycles around an abandoned table access",
                      n, tw_low_count[n]))
        if (first < 0) first = tw_low_cycle[n];
        `ARU_CHECK(tw_low_cycle[n] == first,
                   ("lane %0d: hdr_ready low in cycle %0d for a table write, lane 0 in cycle %0d",
                    n, tw_low_cycle[n], first))
      end
    end
  end
  if (tw_write && !tw_applied && outcome == TW_OKAY) pred_table[tw_entry] = tw_value;
endfunction

// ----------------------------------------------------------------------------
// Decision monitor
// ----------------------------------------------------------------------------
localparam int RING = 16;
localparam int FIFO_DEPTH = 64;

bit          core_seen_low = 1'b0;
bit          core_in_low = 1'b0;
int          core_first_low = 0;
int          core_last_low = -100;
int          core_live_from = 32'h7fff_ffff;

logic [15:0] ring_valid [0:RING-1];
logic [15:0] ring_known [0:RING-1];
logic [15:0] ring_dc [0:RING-1];
logic [15:0] ring_data [0:RING*16-1];

int          acc_fifo [0:16*FIFO_DEPTH-1];
int          acc_head [0:15];
int          acc_tail [0:15];

int unsigned obs_decisions [0:15];
int unsigned obs_nonminimal [0:15];
int unsigned obs_noroute [0:15];
int unsigned accepted_total = 0;
int unsigned decided_total = 0;
logic [15:0] last_decision [0:15];
bit          last_known [0:15];

initial begin
  for (int s = 0; s < RING; s++) begin
    ring_valid[s] = '0;
    ring_known[s] = '0;
    ring_dc[s] = '0;
  end
  for (int n = 0; n < 16; n++) begin
    acc_head[n] = 0;
    acc_tail[n] = 0;
    obs_decisions[n] = 0;
    obs_nonminimal[n] = 0;
    obs_noroute[n] = 0;
    last_known[n] = 1'b0;
  end
  for (int e = 0; e < 256; e++) begin
    fixed_on[e] = 1'b0;
    pred_table[e] = 64'h0;
  end
  for (int i = 0; i < 8 * LOAD_SLOTS; i++) load_stamp[i] = -1;
  for (int p = 0; p < 32; p++) load_depth[p] = 0;
end

function automatic bit core_reset_blocks(input int k);
  return core_seen_low && k > core_first_low && k <= core_last_low + 4;
endfunction

// Called at the first sampled cycle of a core reset: what is still in the
// pipeline may leave during the three cycles of the reset tree, and nothing
// leaves after them.
function automatic void core_reset_cut(input int k);
  int slot;
  for (int j = 1; j < RING; j++) begin
    slot = (k + j) % RING;
    if (j <= 3) begin
      ring_dc[slot] = 16'hffff;
    end else begin
      ring_valid[slot] = '0;
      ring_known[slot] = '0;
    end
  end
  for (int n = 0; n < 16; n++) begin
    acc_tail[n] = acc_head[n];
    last_known[n] = 1'b0;
  end
  tb_table_ready = 1'b0;
  tb_table_copy = 4'h0;
  tw_clean = 1'b0;
  for (int i = 0; i < 8 * LOAD_SLOTS; i++) load_stamp[i] = -1;
  for (int p = 0; p < 32; p++) load_depth[p] = 0;
endfunction

task automatic lanes_monitor();
  int          k;
  int          slot;
  bit          live;
  bit          reset_block;
  bit          first_low;
  logic [15:0] concerned;
  logic [15:0] lows;
  logic [16:0] guess;
  logic [15:0] seen;
  int          latency;

  k = core_cycle;
  first_low = 1'b0;
  if (core_rst_n !== 1'b1) begin
    if (!core_in_low) begin
      core_in_low = 1'b1;
      core_first_low = k;
      first_low = 1'b1;
      if (!core_seen_low) begin
        core_seen_low = 1'b1;
        core_live_from = k + 4;
      end
    end
    core_last_low = k;
  end else begin
    core_in_low = 1'b0;
  end
  live = core_seen_low && k >= core_live_from;
  reset_block = core_reset_blocks(k);
  slot = k % RING;

  // hdr_ready
  if (live) begin
    `ARU_CHECK(!$isunknown(hdr_ready), ("hdr_ready unknown: %b", hdr_ready))
    if (tw_open && (reset_block || !tb_table_ready || ready_relax_open || k <= ready_relax_until))
      tw_clean = 1'b0;
    if (ready_relax_open || k <= ready_relax_until) begin
    end else if (reset_block) begin
      `ARU_CHECK(hdr_ready === 16'h0,
                 ("hdr_ready %h during a core reset or the four cycles after it (reset first sampled in cycle %0d)",
                  hdr_ready, core_first_low))
    end else if (!tb_table_ready) begin
      `ARU_CHECK(hdr_ready === 16'h0, ("hdr_ready %h while table_ready is 0", hdr_ready))
    end else if (tw_open) begin
      concerned = tw_write ? 16'hffff : 16'h1 << tw_lane;
      `ARU_CHECK((hdr_ready | concerned) === 16'hffff,
                 ("hdr_ready %h low on a lane that the table access of lane %0d does not concern",
                  hdr_ready, tw_lane))
      lows = ~hdr_ready & concerned;
      for (int n = 0; n < 16; n++) begin
        if (lows[n]) begin
          tw_low_count[n]++;
          tw_low_cycle[n] = k;
        end
      end
      if (tw_write && lows != 0 && !tw_applied) begin
        pred_table[tw_entry] = tw_value;
        tw_applied = 1'b1;
      end
    end else begin
      `ARU_CHECK(hdr_ready === 16'hffff, ("hdr_ready %h low with table_ready set and no table access", hdr_ready))
    end
  end

  // decisions due in this cycle
  if (live) begin
    `ARU_CHECK(!$isunknown(dec_valid), ("dec_valid unknown: %b", dec_valid))
    if (k >= core_first_low + 4 && k <= core_last_low + 4)
      `ARU_CHECK(dec_valid === 16'h0,
                 ("dec_valid %h in cycle %0d of a core reset first sampled low in cycle %0d, expected low from the fourth",
                  dec_valid, k - core_first_low, core_first_low))
    `ARU_CHECK(((dec_valid ^ ring_valid[slot]) & ~ring_dc[slot]) == 16'h0,
               ("dec_valid %h, expected %h from the headers accepted %0d cycles earlier",
                dec_valid, ring_valid[slot] & ~ring_dc[slot], DECISION_LATENCY))
    for (int n = 0; n < 16; n++) begin
      seen = dec_data[16*n +: 16];
      if (!ring_dc[slot][n] && dec_valid[n] === 1'b1) begin
        if (ring_valid[slot][n] && ring_known[slot][n])
          `ARU_CHECK(seen === ring_data[16*slot+n],
                     ("lane %0d decision %h, expected %h (port %0d class %0d vc %0d no_route %0d tag %0d)",
                      n, seen, ring_data[16*slot+n], ring_data[16*slot+n][5:0], ring_data[16*slot+n][6],
                      ring_data[16*slot+n][8:7], ring_data[16*slot+n][9], ring_data[16*slot+n][15:10]))
        if (acc_head[n] != acc_tail[n]) begin
          latency = k - acc_fifo[FIFO_DEPTH*n + acc_head[n] % FIFO_DEPTH];
          acc_head[n]++;
          play_latency(k - latency, latency);
        end
        decided_total++;
        obs_decisions[n]++;
        if (seen[6] === 1'b1) obs_nonminimal[n]++;
        if (seen[9] === 1'b1) obs_noroute[n]++;
        last_decision[n] = seen;
        last_known[n] = 1'b1;
      end else if (!ring_dc[slot][n] && dec_valid[n] === 1'b0 && last_known[n]) begin
        `ARU_CHECK(seen === last_decision[n],
                   ("lane %0d: dec_data %h with dec_valid low, the last decision was %h", n, seen, last_decision[n]))
      end
    end
    if (play_on) play_compare(k);
  end
  ring_valid[slot] = '0;
  ring_known[slot] = '0;
  ring_dc[slot] = '0;

  // headers accepted in this cycle
  if (live && !reset_block) begin
    for (int n = 0; n < 16; n++) begin
      if (hdr_valid[n] === 1'b1 && hdr_ready[n] === 1'b1) begin
        slot = (k + DECISION_LATENCY) % RING;
        if (load_entry_of(hdr_data[32*n +: 8]))
          guess = load_predict(hdr_data[32*n +: 32], n, k);
        else
          guess = pred_on ? predict(hdr_data[32*n +: 32]) : 17'h0;
        ring_valid[slot][n] = 1'b1;
        ring_known[slot][n] = guess[16];
        ring_data[16*slot+n] = guess[15:0];
        if (acc_tail[n] - acc_head[n] < FIFO_DEPTH) begin
          acc_fifo[FIFO_DEPTH*n + acc_tail[n] % FIFO_DEPTH] = k;
          acc_tail[n]++;
        end
        accepted_total++;
      end
    end
  end

  if (first_low) core_reset_cut(k);
  if (core_seen_low && k <= core_last_low + 3) begin
    for (int n = 0; n < 16; n++) begin
      obs_decisions[n] = 0;
      obs_nonminimal[n] = 0;
      obs_noroute[n] = 0;
    end
  end
endtask

always @(negedge core_clk) begin
  if (clocks_ready && !bench_done) lanes_monitor();
end

// ----------------------------------------------------------------------------
// Core reset
// ----------------------------------------------------------------------------
localparam int CORE_RESET_MIN = 16;

// Drives a core reset from the next core cycle on, for the given length.
task automatic core_reset_pulse(input int cycles = CORE_RESET_MIN);
  core_step();
  core_rst_n = 1'b0;
  core_step(cycles);
  core_rst_n = 1'b1;
endtask
