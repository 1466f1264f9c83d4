--- a/model/aru_model.py
+++ b/model/aru_model.py
@@ -162,8 +162,13 @@ def best_of_class(valued):
     return min(valued, key=lambda item: (item[0], item[1].slot))
 
 
+def takes_detour(header):
+    # A header on the highest channel has none left for a non-minimal hop.
+    return header.detour or header.vc == VC_MAX
+
+
 def choose(header, minimal, nonminimal):
-    if header.detour:
+    if takes_detour(header):
         chosen = best_of_class(minimal)[1] if minimal else None
     elif minimal and nonminimal:
         best_minimal = best_of_class(minimal)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -188,16 +188,42 @@ def test_weighted_choice_between_classes():
     assert dearer[7][0] == Decision(port=8, path_class=1, vc=2, no_route=0,
                                     tag=9)
 
-    held = run(table, 10, [(0, 0, header(0x20, vc=3))],
-               [(0, 0, 7, 6), (0, 1, 8, 2)], hints, register)
-    assert held[7][0].vc == 3
-
     detour = run(table, 10, [(0, 0, header(0x20, detour=1, vc=1))],
                  [(0, 0, 7, 60)], (), register)
     assert detour[7][0] == Decision(port=7, path_class=0, vc=1, no_route=0,
                                     tag=0)
 
 
+def test_vc_3_header_routed_as_detour():
+    # Port 7 at depth 6 loses to port 8 at depth 0, so the non-minimal value
+    # wins wherever the header may take it. Entry 0x21 has non-minimal slots
+    # alone. Lane 4c+v sends vc v, with detour set in c = 1 and 3.
+    table = table_with({0x20: {0: 7, 4: 8}, 0x21: {5: 9, 6: 10}})
+    headers = []
+    for lane in range(model.LANES):
+        group = 0x20 if lane < 8 else 0x21
+        detour = lane // 4 % 2
+        headers.append((0, lane, header(group, detour=detour, vc=lane % 4,
+                                        tag=lane)))
+    outputs = run(table, 10, headers, depths=[(0, 0, 7, 6)])
+    made = outputs[7]
+
+    for vc in range(3):
+        assert made[vc] == Decision(port=8, path_class=1, vc=vc + 1,
+                                    no_route=0, tag=vc)
+        assert made[8 + vc] == Decision(port=9, path_class=1, vc=vc + 1,
+                                        no_route=0, tag=8 + vc)
+    assert made[3] == Decision(port=7, path_class=0, vc=3, no_route=0,
+                               tag=3)
+    assert made[11] == Decision(port=0, path_class=0, vc=3, no_route=1,
+                                tag=11)
+    for vc in range(4):
+        assert made[4 + vc] == Decision(port=7, path_class=0, vc=vc,
+                                        no_route=0, tag=4 + vc)
+        assert made[12 + vc] == Decision(port=0, path_class=0, vc=vc,
+                                         no_route=1, tag=12 + vc)
+
+
 def test_single_class_and_no_route():
     table = table_with({0x30: {5: 21}, 0x31: {}, 0x32: {6: 22}})
     headers = [(0, 0, header(0x30, vc=2, tag=4)),
@@ -431,7 +457,7 @@ def test_pick_single_slot_entries_leave_through_that_slot():
             valid = [slot for slot in range(8)
                      if table[fields.group] >> (8 * slot + 7) & 1]
             decision = Decision.unpack(result >> (16 + 16 * lane) & 0xFFFF)
-            if fields.detour and valid[0] >= 4:
+            if model.takes_detour(fields) and valid[0] >= 4:
                 assert decision.no_route == 1
             else:
                 assert decision.port == table[fields.group] >> (8 * valid[0]) \
