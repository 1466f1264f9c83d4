--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -395,7 +395,9 @@ def case_pick():
     plan = plan_own_decisions()
     schedule = Schedule(OWN_START + len(plan) + 20)
 
-    # every hash on single-slot entries, then detour on a minimal-less entry
+    # Every hash on single-slot entries, then detour on a minimal-less entry.
+    # The non-minimal slots are reached on vc 0 to 2 alone, because a header
+    # on vc 3 is routed as a detour.
     headers = []
     for entries, detour in ((PICK_SINGLE_MINIMAL, 1),
                             (PICK_SINGLE_NONMINIMAL, 0),
@@ -404,7 +406,8 @@ def case_pick():
         for entry in entries:
             for hash_value in range(16):
                 flow = flow_for_hash(rng, entry, hash_value)
-                headers.append(header_word(rng, entry, detour, flow))
+                vc = None if detour else hash_value % model.VC_MAX
+                headers.append(header_word(rng, entry, detour, flow, vc))
     for index, word in enumerate(headers):
         schedule.header(index // model.LANES, index % model.LANES, word)
 
@@ -628,7 +631,9 @@ def own_probe_word(rng, port, margin, first, path_class):
         hash_value = rng.getrandbits(2) | start << 2
     group = own_group(path_class, lower, pair)
     flow = flow_for_hash(rng, group, hash_value)
-    return header_word(rng, group, int(path_class == model.MINIMAL), flow)
+    if path_class == model.MINIMAL:
+        return header_word(rng, group, 1, flow)
+    return header_word(rng, group, 0, flow, rng.randrange(model.VC_MAX))
 
 
 def add_own_decisions(plan, table, weights, schedule):
@@ -698,6 +703,85 @@ def own_depths(rng, schedule, cycle, block, window, margin, hint_weight):
         schedule.depth(cycle, channel, port, depths[port])
 
 
+# -----------------------------------------------------------------------------
+# Headers on vc 3
+# -----------------------------------------------------------------------------
+
+# Lane n has three entries of its own. On the first the deep minimal port n
+# loses to the non-minimal port 16+n. The second has non-minimal slots alone,
+# on ports 32+n and 48+n. On the third the minimal port 48+n is the cheaper.
+VC3_KINDS = ("nonminimal_wins", "nonminimal_only", "minimal_wins")
+VC3_FIRST_GROUP = 0x40
+VC3_DEEP = 100
+VC3_MIDDLE = 40
+VC3_START = 6
+
+# kind, detour, vc
+VC3_HEADERS = tuple((kind, detour, vc) for kind in VC3_KINDS
+                    for detour in (0, 1) for vc in range(model.VC_MAX + 1))
+
+
+def vc3_group(lane, kind):
+    return VC3_FIRST_GROUP + len(VC3_KINDS) * lane + VC3_KINDS.index(kind)
+
+
+def vc3_kind(group):
+    return VC3_KINDS[(group - VC3_FIRST_GROUP) % len(VC3_KINDS)]
+
+
+def vc3_outcome(lane, kind, detour, vc):
+    # class and port of the decision, None for no-route
+    if kind == "minimal_wins":
+        return model.MINIMAL, 48 + lane
+    if detour or vc == model.VC_MAX:
+        return (model.MINIMAL, lane) if kind == "nonminimal_wins" else None
+    if kind == "nonminimal_wins":
+        return model.NONMINIMAL, 16 + lane
+    return model.NONMINIMAL, 48 + lane
+
+
+def case_pick_vc3():
+    rng = random.Random(108)
+    table = [0] * model.GROUPS
+    for lane in range(model.LANES):
+        slots = {"nonminimal_wins": {0: lane, 4: 16 + lane},
+                 "nonminimal_only": {5: 32 + lane, 6: 48 + lane},
+                 "minimal_wins": {1: 48 + lane, 7: 32 + lane}}
+        for kind in VC3_KINDS:
+            table[vc3_group(lane, kind)] = entry_from_slots(slots[kind], rng)
+    weights = model.Weights(wmin=1, wnonmin=2, hint_weight=1,
+                            offset=6).pack()
+    schedule = Schedule(VC3_START + len(VC3_HEADERS) + 20)
+
+    # deep minimal ports and middle ones, eight reports a cycle
+    reports = ([(lane, VC3_DEEP) for lane in range(model.LANES)]
+               + [(32 + lane, VC3_MIDDLE) for lane in range(model.LANES)])
+    for index, (port, depth) in enumerate(reports):
+        schedule.depth(index // model.DEPTH_CHANNELS,
+                       index % model.DEPTH_CHANNELS, port, depth)
+
+    # every kind, detour and vc in every lane, all mixed in each cycle
+    planned = {}
+    for step in range(len(VC3_HEADERS)):
+        cycle = VC3_START + step
+        for lane in range(model.LANES):
+            kind, detour, vc = VC3_HEADERS[(step + lane) % len(VC3_HEADERS)]
+            schedule.header(cycle, lane, header_word(
+                rng, vc3_group(lane, kind), detour, vc=vc))
+            planned[cycle, lane] = vc3_outcome(lane, kind, detour, vc)
+    schedule.fill_idle("junk", rng)
+
+    outputs = run_model(table, weights, schedule.cycles)
+    for (cycle, lane), outcome in planned.items():
+        decision = outputs[cycle + 7][lane]
+        made = (decision.path_class, decision.port) if decision.routed \
+            else None
+        if made != outcome:
+            raise RuntimeError(f"pick_vc3: cycle {cycle} lane {lane} made "
+                               f"{made}, not {outcome}")
+    return table, weights, schedule.cycles
+
+
 # -----------------------------------------------------------------------------
 # Writing
 # -----------------------------------------------------------------------------
@@ -708,6 +792,7 @@ CASES = {
     "idle": case_idle,
     "hotport": case_hotport,
     "pick": case_pick,
+    "pick_vc3": case_pick_vc3,
     "after_reset": case_after_reset,
 }
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -465,6 +465,36 @@ def test_pick_single_slot_entries_leave_through_that_slot():
             checked += 1
     assert checked >= 3 * 4 * 16
 
+
+def test_pick_vc3_headers_in_every_lane():
+    lines = read_case("pick_vc3")
+    seen = {lane: set() for lane in range(model.LANES)}
+    for cycle, stim in enumerate(lines["stim"][:-7]):
+        inputs = gen_cases.unpack_stim(stim)
+        result = int(lines["expect"][cycle + 7], 16)
+        for lane in range(model.LANES):
+            if not inputs.hdr_valid[lane]:
+                continue
+            fields = model.Header.unpack(inputs.hdr_data[lane])
+            kind = gen_cases.vc3_kind(fields.group)
+            decision = Decision.unpack(result >> (16 + 16 * lane) & 0xFFFF)
+            seen[lane].add((kind, fields.detour, fields.vc))
+            if fields.detour or kind == "minimal_wins":
+                continue
+            if fields.vc < 3:
+                port = 16 + lane if kind == "nonminimal_wins" else 48 + lane
+                assert decision == Decision(port=port, path_class=1,
+                                            vc=fields.vc + 1, no_route=0,
+                                            tag=fields.tag)
+            elif kind == "nonminimal_wins":
+                assert decision == Decision(port=lane, path_class=0, vc=3,
+                                            no_route=0, tag=fields.tag)
+            else:
+                assert decision == Decision(port=0, path_class=0, vc=3,
+                                            no_route=1, tag=fields.tag)
+    for lane in range(model.LANES):
+        assert seen[lane] == set(gen_cases.VC3_HEADERS)
+
 # -----------------------------------------------------------------------------
 # Own decisions in the pick case
 # -----------------------------------------------------------------------------
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -47,6 +47,17 @@ The cases are listed below.
        across classes at weights of 1. From cycle 95 on, tile 0 runs the
        own-decision stretch of section 2. Idle lanes and channels carry
        random data.
+   * - ``pick_vc3``
+     - 50
+     - Played after ``pick`` in the same bench run. Each lane has three
+       entries of its own: one whose minimal port, at depth 100, loses to its
+       non-minimal port, one with non-minimal slots alone, and one whose
+       minimal port is the cheaper. From cycle 6 on, over 24 cycles, every
+       lane sends one header to each entry with each value of ``vc`` and
+       ``detour``, and each cycle mixes them across the lanes. A header on
+       vc 3 takes the minimal port of the first entry and gets a no-route
+       decision on the second, while headers on vc 0 to 2 take the
+       non-minimal port of both. Idle lanes and channels carry random data.
    * - ``after_reset``
      - 200
      - A short full-load run, replayed after a core reset in mid-traffic.
