--- a/rtl/aru_tile_lane.sv
+++ b/rtl/aru_tile_lane.sv
@@ -274,6 +274,7 @@
   logic [CLASSES-1:0][VALUE_W-1:0]    best_value;
   logic [CLASSES-1:0][PORT_W-1:0]     best_port;
   logic                               min_wins;
+  logic                               as_detour;
   logic                               take_nonmin;
   logic                               routed;
   logic [PORT_W-1:0]                  chosen_port;
@@ -297,9 +298,12 @@
   end
 
   // biased choice, detours and no-route
+  // A header on vc 3 has no higher channel for a non-minimal hop, so it is
+  // routed as a detour.
+  assign as_detour   = t3_detour || t3_vc == VC_W'(3);
   assign min_wins    = best_value[0] <= best_value[1];
-  assign take_nonmin = !t3_detour && t3_found[1] && !(t3_found[0] && min_wins);
-  assign routed      = t3_found[0] || (t3_found[1] && !t3_detour);
+  assign take_nonmin = !as_detour && t3_found[1] && !(t3_found[0] && min_wins);
+  assign routed      = t3_found[0] || (t3_found[1] && !as_detour);
   assign chosen_port = !routed    ? '0
                      : take_nonmin ? best_port[1]
                      :               best_port[0];
