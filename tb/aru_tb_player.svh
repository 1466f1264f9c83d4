// ============================================================================
// aru_tb_player.svh : playback of the reference model's cases
// ============================================================================

// ----------------------------------------------------------------------------
// Case files
// ----------------------------------------------------------------------------
// Every memory is four bits wider than its lines and starts with those bits
// set, so a missing file or a short one shows as a word that kept them.
localparam int PLAY_MAX = 8192;

string        cases_dir;
string        case_name;
logic [67:0]  case_table [0:255];
logic [35:0]  case_weights [0:0];
logic [35:0]  case_length [0:0];
logic [671:0] case_stim [0:PLAY_MAX-1];
logic [275:0] case_expect [0:PLAY_MAX-1];
int           case_cycles = 0;
bit           case_ok = 1'b0;

task automatic case_load(input string name);
  string folder;
  int    bad;
  folder = {cases_dir, "/", name};
  note($sformatf("case %s", folder));
  case_name = name;
  case_ok = 1'b0;
  case_length[0] = {4'hF, 32'h0};
  case_weights[0] = {4'hF, 32'h0};
  for (int e = 0; e < 256; e++) case_table[e] = {4'hF, 64'h0};
  $readmemh({folder, "/length.hex"}, case_length);
  $readmemh({folder, "/weights.hex"}, case_weights);
  $readmemh({folder, "/table.hex"}, case_table);
  `ARU_CHECK(case_length[0][35:32] == 4'h0, ("case %s: length.hex missing", name))
  `ARU_CHECK(case_weights[0][35:32] == 4'h0, ("case %s: weights.hex missing", name))
  bad = 0;
  for (int e = 0; e < 256; e++)
    if (case_table[e][67:64] != 4'h0) bad++;
  `ARU_CHECK(bad == 0, ("case %s: table.hex missing or %0d lines short", name, bad))
  if (bad != 0 || case_length[0][35:32] != 4'h0 || case_weights[0][35:32] != 4'h0) return;
  case_cycles = int'(case_length[0][31:0]);
  `ARU_CHECK(case_cycles > 0 && case_cycles <= PLAY_MAX,
             ("case %s: %0d cycles, the bench takes 1 to %0d", name, case_cycles, PLAY_MAX))
  if (case_cycles <= 0 || case_cycles > PLAY_MAX) return;
  for (int k = 0; k < case_cycles; k++) begin
    case_stim[k] = {4'hF, 668'h0};
    case_expect[k] = {4'hF, 272'h0};
  end
  $readmemh({folder, "/stim.hex"}, case_stim, 0, case_cycles - 1);
  $readmemh({folder, "/expect.hex"}, case_expect, 0, case_cycles - 1);
  bad = 0;
  for (int k = 0; k < case_cycles; k++) begin
    if (case_stim[k][671:666] != 6'h0) bad++;
    if (case_expect[k][275:272] != 4'h0) bad++;
    for (int n = 0; n < 16; n++)
      if (!case_expect[k][n] && case_expect[k][16 + 16*n +: 16] != 16'h0) bad++;
  end
  `ARU_CHECK(bad == 0, ("case %s: stim.hex or expect.hex missing, short or malformed in %0d places", name, bad))
  for (int e = 0; e < 256; e++) table_image[e] = case_table[e][63:0];
  case_ok = bad == 0;
endtask

// ----------------------------------------------------------------------------
// Playback
// ----------------------------------------------------------------------------
int play_first = 0;
real play_start_ns = 0.0;
real play_end_ns = 0.0;
int play_decisions [0:PLAY_MAX-1];
int play_latency_max = 0;
int play_latency_min = 1000;
int play_mismatch_cycles = 0;
int play_first_mismatch = -1;

task automatic play_drive();
  int k;
  logic [667:0] line;
  k = core_cycle - play_first;
  if (k == 0) play_start_ns = $realtime - core_skew_ns;
  if (k == case_cycles) play_end_ns = $realtime - core_skew_ns;
  if (k < 0 || k >= case_cycles) begin
    lanes_drive_idle();
    return;
  end
  line = case_stim[k][667:0];
  {hint_level, hint_port, hint_valid, dep_depth, dep_port, dep_valid, hdr_data, hdr_valid} = line[665:0];
endtask

function automatic void play_compare(input int cycle);
  int k;
  logic [15:0] want_valid;
  logic [15:0] want;
  logic [15:0] seen;
  logic [31:0] header;
  bit bad;
  k = cycle - play_first;
  if (k < 0 || k >= case_cycles) return;
  want_valid = case_expect[k][15:0];
  bad = 1'b0;
  `ARU_CHECK(dec_valid === want_valid,
             ("playback of %s, cycle %0d: dec_valid %h, the model expects %h", case_name, k, dec_valid, want_valid))
  if (dec_valid !== want_valid) bad = 1'b1;
  for (int n = 0; n < 16; n++) begin
    if (want_valid[n] && dec_valid[n] === 1'b1) begin
      want = case_expect[k][16 + 16*n +: 16];
      seen = dec_data[16*n +: 16];
      header = (k >= DECISION_LATENCY) ? case_stim[k - DECISION_LATENCY][16 + 32*n +: 32] : 32'h0;
      `ARU_CHECK(seen === want,
                 ("playback of %s, cycle %0d lane %0d, header group %0d detour %0d vc %0d: decision %h (port %0d class %0d vc %0d no_route %0d tag %0d), the model expects %h (port %0d class %0d vc %0d no_route %0d tag %0d)",
                  case_name, k, n, header[7:0], header[8], header[10:9],
                  seen, seen[5:0], seen[6], seen[8:7], seen[9], seen[15:10],
                  want, want[5:0], want[6], want[8:7], want[9], want[15:10]))
      if (seen !== want) bad = 1'b1;
    end
  end
  play_decisions[k] = $countones(dec_valid & want_valid);
  if (bad) begin
    play_mismatch_cycles++;
    if (play_first_mismatch < 0) play_first_mismatch = k;
  end
endfunction

function automatic void play_latency(input int accepted, input int latency);
  if (!play_on || accepted < play_first || accepted >= play_first + case_cycles) return;
  if (latency > play_latency_max) play_latency_max = latency;
  if (latency < play_latency_min) play_latency_min = latency;
endfunction

// Brings the block up for a case: reset, table, weights and table_ready.
task automatic case_bring_up(input string name);
  logic [31:0] data;
  case_load(name);
  power_up();
  if (!case_ok) return;
  table_load_all();
  reg_write(REG_WEIGHTS, case_weights[0][31:0]);
  reg_expect(REG_WEIGHTS, case_weights[0][31:0] & WEIGHTS_MASK, "after the case's weights");
endtask

// Plays the loaded case from the block's present state: valid inputs low,
// every lane ready, four more cycles, then line 0.
task automatic case_play();
  if (!case_ok) return;
  for (int k = 0; k < case_cycles; k++) play_decisions[k] = 0;
  play_latency_max = 0;
  play_latency_min = 1000;
  play_mismatch_cycles = 0;
  play_first_mismatch = -1;
  pred_on = 1'b0;
  traffic_stop();
  lanes_open();
  @(negedge core_clk);
  play_first = core_cycle + 5;
  play_on = 1'b1;
  drive_mode = DRIVE_PLAY;
  note($sformatf("playback of %0d cycles from core cycle %0d", case_cycles, play_first));
  while (core_cycle <= play_first + case_cycles) @(negedge core_clk);
  play_on = 1'b0;
  drive_mode = DRIVE_QUIET;
  if (play_mismatch_cycles > 0)
    note($sformatf("playback of %s: %0d cycles differ from the model, the first is cycle %0d",
                   case_name, play_mismatch_cycles, play_first_mismatch));
endtask

// The window of playback, for the power runs.
task automatic play_window_figures();
  $display("FIGURE playback_start_ns %0.0f", play_start_ns);
  $display("FIGURE playback_end_ns %0.0f", play_end_ns);
endtask

// Full-load figures, over the longest run of cycles in which every lane
// offers a header, shifted by the shortest latency seen.
task automatic play_figures();
  int run;
  int best;
  int best_end;
  int total;
  int shift;
  real per_cycle;
  run = 0;
  best = 0;
  best_end = -1;
  for (int k = 0; k < case_cycles; k++) begin
    if (case_stim[k][15:0] == 16'hffff) run++;
    else run = 0;
    if (run > best) begin
      best = run;
      best_end = k;
    end
  end
  `ARU_CHECK(best > 0, ("the case has no cycle in which every lane offers a header"))
  `ARU_CHECK(play_latency_max > 0, ("no decision was matched to a header"))
  shift = (play_latency_min < 1000) ? play_latency_min : DECISION_LATENCY;
  total = 0;
  for (int k = best_end - best + 1 + shift; k <= best_end + shift; k++)
    if (k >= 0 && k < case_cycles) total += play_decisions[k];
  per_cycle = (best > 0) ? real'(total) / real'(best) : 0.0;
  `ARU_CHECK(play_latency_max <= LATENCY_LIMIT,
             ("largest header-to-decision latency %0d cycles, limit %0d", play_latency_max, LATENCY_LIMIT))
  note($sformatf("steady window: %0d cycles, %0d decisions", best, total));
  $display("FIGURE decisions_per_cycle %0.3f", per_cycle);
  $display("FIGURE latency_cycles %0d", play_latency_max);
endtask
