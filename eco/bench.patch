--- a/tb/aru_tb.sv
+++ b/tb/aru_tb.sv
@@ -186,7 +186,7 @@ module aru_tb;
       "partial":      test_play("partial", 1'b0);
       "idle":         test_play("idle", 1'b0);
       "hotport":      test_play("hotport", 1'b0);
-      "pick":         test_play("pick", 1'b0);
+      "pick":         test_pick();
       "table_access": test_table_access();
       "fab_reset":    test_fab_reset();
       "core_reset":   test_core_reset();
--- a/tb/aru_tb_lanes.svh
+++ b/tb/aru_tb_lanes.svh
@@ -25,7 +25,7 @@ endfunction
 // ----------------------------------------------------------------------------
 // Bench tables hold at most one valid slot an entry, so the load never
 // changes a decision. A fixed choice stands in for a probe entry whose
-// answer a test has worked out.
+// answer a test has worked out. A header on vc 3 is routed as a detour.
 logic [63:0] pred_table [0:255];
 bit          pred_on = 1'b0;
 bit          fixed_on [0:255];
@@ -58,7 +58,7 @@ function automatic logic [16:0] predict(input logic [31:0] header);
   if (valid_slots == 0) return {1'b1, make_decision(6'd0, 1'b0, vc, 1'b1, header[16:11])};
   slot = entry[8*found +: 8];
   if (found < 4) return {1'b1, make_decision(slot[5:0], 1'b0, vc, 1'b0, header[16:11])};
-  if (header[8]) return {1'b1, make_decision(6'd0, 1'b0, vc, 1'b1, header[16:11])};
+  if (header[8] || vc == 2'd3) return {1'b1, make_decision(6'd0, 1'b0, vc, 1'b1, header[16:11])};
   return {1'b1, make_decision(slot[5:0], 1'b1, vc_up, 1'b0, header[16:11])};
 endfunction
 
@@ -148,16 +148,18 @@ function automatic logic [16:0] load_predict(input logic [31:0] header, input in
   int cost [0:3];
   logic [1:0] vc;
   logic [1:0] vc_up;
+  bit detour;
   t = lane / 2;
   kind = int'(header[7:0]) - LOAD_BASE - 3 * t;
   vc = header[10:9];
   vc_up = (vc == 2'd3) ? 2'd3 : vc + 2'd1;
+  detour = header[8] || vc == 2'd3;
   if (kind < 0 || kind > 2) return 17'h0;
   for (int p = 0; p < 4; p++) cost[p] = load_depth[4*t + p] + load_cost(t, p, accepted + 5);
   case (kind)
     0:       choice = (cost[1] < cost[0]) ? 1 : 0;
-    1:       choice = header[8] ? -1 : ((cost[3] < cost[2]) ? 3 : 2);
-    default: choice = (header[8] || load_wmin * cost[0] <= load_wnonmin * cost[2] + load_offset) ? 0 : 2;
+    1:       choice = detour ? -1 : ((cost[3] < cost[2]) ? 3 : 2);
+    default: choice = (detour || load_wmin * cost[0] <= load_wnonmin * cost[2] + load_offset) ? 0 : 2;
   endcase
   if (choice < 0) return {1'b1, make_decision(6'd0, 1'b0, vc, 1'b1, header[16:11])};
   load_record(t, choice, accepted + 5);
--- a/tb/aru_tb_player.svh
+++ b/tb/aru_tb_player.svh
@@ -10,6 +10,7 @@
 localparam int PLAY_MAX = 8192;
 
 string        cases_dir;
+string        case_name;
 logic [67:0]  case_table [0:255];
 logic [35:0]  case_weights [0:0];
 logic [35:0]  case_length [0:0];
@@ -23,6 +24,7 @@ task automatic case_load(input string name);
   int    bad;
   folder = {cases_dir, "/", name};
   note($sformatf("case %s", folder));
+  case_name = name;
   case_ok = 1'b0;
   case_length[0] = {4'hF, 32'h0};
   case_weights[0] = {4'hF, 32'h0};
@@ -90,21 +92,24 @@ function automatic void play_compare(input int cycle);
   logic [15:0] want_valid;
   logic [15:0] want;
   logic [15:0] seen;
+  logic [31:0] header;
   bit bad;
   k = cycle - play_first;
   if (k < 0 || k >= case_cycles) return;
   want_valid = case_expect[k][15:0];
   bad = 1'b0;
   `ARU_CHECK(dec_valid === want_valid,
-             ("playback cycle %0d: dec_valid %h, the model expects %h", k, dec_valid, want_valid))
+             ("playback of %s, cycle %0d: dec_valid %h, the model expects %h", case_name, k, dec_valid, want_valid))
   if (dec_valid !== want_valid) bad = 1'b1;
   for (int n = 0; n < 16; n++) begin
     if (want_valid[n] && dec_valid[n] === 1'b1) begin
       want = case_expect[k][16 + 16*n +: 16];
       seen = dec_data[16*n +: 16];
+      header = (k >= DECISION_LATENCY) ? case_stim[k - DECISION_LATENCY][16 + 32*n +: 32] : 32'h0;
       `ARU_CHECK(seen === want,
-                 ("playback cycle %0d lane %0d: decision %h (port %0d class %0d vc %0d no_route %0d tag %0d), the model expects %h (port %0d class %0d vc %0d no_route %0d tag %0d)",
-                  k, n, seen, seen[5:0], seen[6], seen[8:7], seen[9], seen[15:10],
+                 ("playback of %s, cycle %0d lane %0d, header group %0d detour %0d vc %0d: decision %h (port %0d class %0d vc %0d no_route %0d tag %0d), the model expects %h (port %0d class %0d vc %0d no_route %0d tag %0d)",
+                  case_name, k, n, header[7:0], header[8], header[10:9],
+                  seen, seen[5:0], seen[6], seen[8:7], seen[9], seen[15:10],
                   want, want[5:0], want[6], want[8:7], want[9], want[15:10]))
       if (seen !== want) bad = 1'b1;
     end
@@ -154,8 +159,8 @@ task automatic case_play();
   play_on = 1'b0;
   drive_mode = DRIVE_QUIET;
   if (play_mismatch_cycles > 0)
-    note($sformatf("playback: %0d cycles differ from the model, the first is cycle %0d",
-                   play_mismatch_cycles, play_first_mismatch));
+    note($sformatf("playback of %s: %0d cycles differ from the model, the first is cycle %0d",
+                   case_name, play_mismatch_cycles, play_first_mismatch));
 endtask
 
 // The window of playback, for the power runs.
--- a/tb/aru_tb_tests.svh
+++ b/tb/aru_tb_tests.svh
@@ -111,6 +111,16 @@ task automatic test_play(input string name, input bit figures);
   end
 endtask
 
+// Each case starts from a bring-up of its own, because its model starts with
+// every depth and count at 0. The vc 3 case goes first, so that its failures
+// are among those printed.
+task automatic test_pick();
+  case_bring_up("pick_vc3");
+  case_play();
+  core_step(20);
+  test_play("pick", 1'b0);
+endtask
+
 // Clears every depth, hint and count by a core reset, reports small depths
 // of the probe's ports, then writes the weights and the probe's entries.
 // The depths open gaps of a few units, so a port can stay the cheaper one
@@ -294,13 +304,15 @@ task automatic probe_burst(input logic [31:0] weights, input int half);
   logic [31:0] headers [0:63];
   logic [15:0] valid [0:3];
   bit          detour;
+  logic [1:0]  vc;
   for (int p = 0; p < 64; p++) probe_report[p] = p / 32 == half;
   for (int n = 0; n < 16; n++) begin
     detour = rand_below(8) == 0;
-    headers[n] = make_header(8'(PROBE_BASE + 16 * half + n), detour, rand32()[1:0], rand32()[5:0],
+    vc = rand32()[1:0];
+    headers[n] = make_header(8'(PROBE_BASE + 16 * half + n), detour, vc, rand32()[5:0],
                              rand32()[7:0], rand32()[6:0]);
     fixed_on[PROBE_BASE + 16 * half + n] = 1'b1;
-    fixed_choice[PROBE_BASE + 16 * half + n] = probe_draw(16 * half + n, weights, detour);
+    fixed_choice[PROBE_BASE + 16 * half + n] = probe_draw(16 * half + n, weights, detour || vc == 2'd3);
   end
   probe_send_reports();
   valid[0] = 16'hffff;
@@ -312,12 +324,14 @@ task automatic probe_fixed_burst(input logic [31:0] weights, input int half);
   logic [31:0] headers [0:63];
   logic [15:0] valid [0:3];
   bit          detour;
+  logic [1:0]  vc;
   for (int n = 0; n < 16; n++) begin
     detour = n == 5;
-    headers[n] = make_header(8'(PROBE_BASE + 16 * half + n), detour, rand32()[1:0], rand32()[5:0],
+    vc = rand32()[1:0];
+    headers[n] = make_header(8'(PROBE_BASE + 16 * half + n), detour, vc, rand32()[5:0],
                              rand32()[7:0], rand32()[6:0]);
     fixed_on[PROBE_BASE + 16 * half + n] = 1'b1;
-    fixed_choice[PROBE_BASE + 16 * half + n] = probe_choice(16 * half + n, weights, detour);
+    fixed_choice[PROBE_BASE + 16 * half + n] = probe_choice(16 * half + n, weights, detour || vc == 2'd3);
   end
   probe_send_reports();
   valid[0] = 16'hffff;
@@ -330,7 +344,9 @@ endtask
 // the fourth both lanes choose between 4t and 4t+2 (kind 2), whose values
 // include all those decisions (section 6.2) and lie within a unit. With
 // first_only set, lane 2t+1 sends nothing before its choice, which is then
-// its first header since the last WEIGHTS write.
+// its first header since the last WEIGHTS write. The headers keep to vc 0 to
+// 2, because a header on vc 3 is routed as a detour and would leave the
+// fixed choices of kinds 1 and 2.
 task automatic hit_burst(input logic [31:0] weights, input bit first_only);
   logic [31:0] headers [0:63];
   logic [15:0] valid [0:3];
@@ -363,14 +379,14 @@ task automatic hit_burst(input logic [31:0] weights, input bit first_only);
         if (kind < 2) begin
           valid[c][2*t + lane] = 1'b1;
           headers[16*c + 2*t + lane] = make_header(8'(LOAD_BASE + 3 * t + kind), kind == 0 && rand32()[0],
-                                                   rand32()[1:0], rand32()[5:0], rand32()[7:0], rand32()[6:0]);
+                                                   2'(rand_below(3)), rand32()[5:0], rand32()[7:0], rand32()[6:0]);
           if (kind == 0) kmin++;
           else knon++;
         end
       end
     end
     for (int lane = 0; lane < 2; lane++)
-      headers[48 + 2*t + lane] = make_header(8'(LOAD_BASE + 3 * t + 2), 1'b0, rand32()[1:0], rand32()[5:0],
+      headers[48 + 2*t + lane] = make_header(8'(LOAD_BASE + 3 * t + 2), 1'b0, 2'(rand_below(3)), rand32()[5:0],
                                              rand32()[7:0], rand32()[6:0]);
 
     // the gaps of 8 keep kinds 0 and 1 on 4t and 4t+2 through six hits
@@ -846,11 +862,13 @@ task automatic core_reset_held_counts();
   reg_write(REG_WEIGHTS, HELD_WEIGHTS);
   lanes_open();
 
-  // each tile's two lanes probe two ports a round, every port once
+  // Each tile's two lanes probe two ports a round, every port once. A probe
+  // on vc 3 would take the minimal port whatever the counts, so the probes
+  // keep to vc 0 to 2.
   for (int r = 0; r < 32; r++) begin
     for (int n = 0; n < 16; n++) begin
       entry = 8'(HELD_BASE + 2 * r + n % 2);
-      hdr_data[32*n +: 32] = make_header(entry, 1'b0, 2'(n), 6'(2 * r + n), {4'h0, entry[3:0] ^ entry[7:4]}, 7'h0);
+      hdr_data[32*n +: 32] = make_header(entry, 1'b0, 2'(n % 3), 6'(2 * r + n), {4'h0, entry[3:0] ^ entry[7:4]}, 7'h0);
     end
     hdr_valid = 16'hffff;
     core_step();
