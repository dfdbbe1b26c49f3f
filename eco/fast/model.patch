--- model/dtt_model.py
+++ model/dtt_model.py
@@ -2,9 +2,11 @@
 from dataclasses import dataclass, field
 
 TESTERS = 10
-REVISION = 3
+REVISION = 4
 STORE_LIMIT = 64
-SLOT_WITHOUT_SUCCESSOR = 34
+FRAME_MIN = 33
+FRAME_MAX = 35
+SLOT_WITHOUT_SUCCESSOR = FRAME_MAX
 HALO_EAST_OFFSET = 9
 HALO_WEST_OFFSET = 10
 DECISION_OFFSET = 16
@@ -418,14 +420,14 @@
 
         if state_open:
             index = cycle - current.first + 1
-            if index == 35 and not start:
+            if index == FRAME_MAX + 1 and not start:
                 current.last = cycle - 1
                 current.frame_error = True
                 crossings.append(current)
                 state_open = False
                 current = None
                 continue
-            if index >= 34 and start:
+            if index > FRAME_MIN and start:
                 current.last = cycle - 1
                 crossings.append(current)
                 state_open = False
--- model/gen_cases.py
+++ model/gen_cases.py
@@ -13,8 +13,8 @@
 MM = 64
 testers = model.TESTERS
 
-# clk cycles per pclk cycle, rounded up for the faster clock of the ECO revision
-PCLK = 14
+# clk cycles per pclk cycle, rounded up for the 712 ps clock of the fast revision
+PCLK = 15
 RESET_LENGTH = 64
 PRESET_LENGTH = 4
 READY_AFTER_RESET = 80 + 5 * PCLK + 2
@@ -309,8 +309,9 @@
         for crossing in crossings:
             if crossing.last >= cycle:
                 continue
-            for output in (crossing.east_cycle, crossing.west_cycle, crossing.last + 49, crossing.last + 50,
-                           crossing.decision_cycle):
+            decisions = [crossing.last + model.DECISION_OFFSET + slot
+                         for slot in range(model.FRAME_MIN, model.FRAME_MAX + 1)]
+            for output in [crossing.east_cycle, crossing.west_cycle, crossing.decision_cycle] + decisions:
                 if output - 1 <= cycle <= output + 2:
                     return False
         return True
@@ -513,12 +514,12 @@
 def starts_at_decision(run, cfg):
     """Frames from idle one clock before, in and one clock after the clock of the decision word before them.
 
-    The crossing before times out at 34 clocks, so after 49 idle clocks the new frame opens in the clock
+    The crossing before times out at 35 clocks, so after 51 idle clocks the new frame opens in the clock
     of its decision word and on the same configuration copy.
     """
     first = run.traffic(cfg)
-    for gap in (48, 49, 50):
-        run.idle(first + 33 + gap - run.now)
+    for gap in (49, 50, 51):
+        run.idle(first + 34 + gap - run.now)
         first = run.traffic(cfg)
 
 
--- model/test_model.py
+++ model/test_model.py
@@ -203,6 +203,8 @@
     (10, 40, 33, 330),   # every clock full
     (10, 40, 34, 340),
     (10, 64, 34, 340),
+    (10, 40, 35, 350),   # every clock full at the fast revision's 35 clocks
+    (10, 64, 35, 350),
     (10, 20, 33, 190),   # circle(G0,G1) alone, all 190 pairs in 19 clocks
     (10, 2, 33, 1),
 ])
@@ -282,46 +284,84 @@
 
 def test_back_to_back_frames_and_the_last_one():
     word = model.pack_track(valid=1)
-    cycles = stimulus(140, {0, 33, 66}, [(99, 0, word), (100, 1, word), (110, 2, word)])
+    cycles = stimulus(140, {0, 33, 66}, [(99, 0, word), (100, 1, word), (101, 2, word), (110, 3, word)])
     crossings = model.frame_crossings(cycles, [])
-    # the frame from 66 sees no start in its 35th clock, so it closes at 34 clocks with an error
-    assert frames(crossings) == [(0, 32, False, 33), (33, 65, False, 34), (66, 99, True, 34)]
-    assert crossings[2].tracks == [(0, word)]
+    # the frame from 66 sees no start in its 36th clock, so it closes at 35 clocks with an error
+    assert frames(crossings) == [(0, 32, False, 33), (33, 65, False, 35), (66, 100, True, 35)]
+    assert crossings[2].tracks == [(0, word), (1, word)]
     assert [c.number for c in crossings] == [0, 1, 2]
     assert [c.fresh for c in crossings] == [True, False, False]
 
 
+@pytest.mark.parametrize("clock", range(2, 37))
+def test_start_in_each_clock_of_an_open_frame(clock):
+    cycles = stimulus(120, {0, clock - 1})
+    crossings = frames(model.frame_crossings(cycles, []))
+    if clock <= 33:
+        assert crossings == [(0, 34, True, 35)]
+    else:
+        assert crossings == [(0, clock - 2, False, 35), (clock - 1, clock + 33, True, 35)]
+
+
+def test_frames_of_33_34_and_35_clocks():
+    lengths = [35, 35, 33, 35, 34, 33, 34, 35, 33, 33]
+    starts = [sum(lengths[:k]) for k in range(len(lengths) + 1)]
+    cycles = stimulus(starts[-1] + 40, set(starts))
+    crossings = model.frame_crossings(cycles, [])
+    assert [c.length for c in crossings] == lengths + [35]
+    assert [c.slot for c in crossings] == lengths[1:] + [35, 35]
+    assert not any(c.frame_error for c in crossings[:-1])
+    assert [c.decision_cycle - c.last for c in crossings] == [16 + slot for slot in lengths[1:] + [35, 35]]
+
+
+def test_early_start_in_35_clock_frames():
+    # The early start closes a crossing at 34 clocks. The true start one clock later is ignored, and the
+    # next true start falls in the 37th clock, so that frame times out first.
+    cycles = stimulus(250, {0, 35, 69, 70, 105, 140})
+    assert frames(model.frame_crossings(cycles, [])) == [
+        (0, 34, False, 34), (35, 68, False, 35), (69, 103, True, 35), (105, 139, False, 35), (140, 174, True, 35)]
+
+
+def test_missing_start_in_35_clock_frames():
+    word = model.pack_track(valid=1)
+    cycles = stimulus(200, {0, 35, 105}, [(69, 0, word), (70, 1, word), (90, 2, word)])
+    crossings = model.frame_crossings(cycles, [])
+    assert frames(crossings) == [(0, 34, False, 35), (35, 69, True, 35), (105, 139, True, 35)]
+    assert crossings[1].tracks == [(0, word)]
+    assert crossings[2].tracks == []
+
+
 def test_early_start_at_34_clocks():
     cycles = stimulus(170, {0, 34, 67, 68, 102})
     assert frames(model.frame_crossings(cycles, [])) == [
-        (0, 33, False, 33), (34, 66, False, 34), (67, 100, True, 34), (102, 135, True, 34)]
+        (0, 33, False, 33), (34, 66, False, 35), (67, 101, True, 35), (102, 136, True, 35)]
 
 
 def test_missing_start_at_33_clocks():
     cycles = stimulus(170, {0, 33, 99})
     assert frames(model.frame_crossings(cycles, [])) == [
-        (0, 32, False, 34), (33, 66, True, 34), (99, 132, True, 34)]
+        (0, 32, False, 35), (33, 67, True, 35), (99, 133, True, 35)]
 
 
 def test_starts_two_clocks_apart_and_a_short_frame():
     cycles = stimulus(110, {0, 2, 33})
-    assert frames(model.frame_crossings(cycles, [])) == [(0, 32, True, 34), (33, 66, True, 34)]
+    assert frames(model.frame_crossings(cycles, [])) == [(0, 32, True, 35), (33, 67, True, 35)]
     cycles = stimulus(140, {0, 32, 65})
-    assert frames(model.frame_crossings(cycles, [])) == [(0, 33, True, 34), (65, 98, True, 34)]
+    assert frames(model.frame_crossings(cycles, [])) == [(0, 34, True, 35), (65, 99, True, 35)]
 
 
 def test_starts_while_in_reset_are_ignored():
     cycles = stimulus(120, {5, 40, 73})
     crossings = model.frame_crossings(cycles, [(0, 30)])
-    assert frames(crossings) == [(40, 72, False, 34), (73, 106, True, 34)]
+    assert frames(crossings) == [(40, 72, False, 35), (73, 107, True, 35)]
     assert crossings[0].fresh and crossings[0].number == 0
 
 
 def test_reset_drops_the_open_frame_and_late_outputs():
     cycles = stimulus(300, {0, 33, 66, 99, 200})
     crossings = model.frame_crossings(cycles, [(110, 180)])
-    assert frames(crossings) == [(0, 32, False, 33), (33, 65, False, 33), (66, 98, False, 34),
-                                 (200, 233, True, 34)]
+    assert frames(crossings) == [(0, 32, False, 33), (33, 65, False, 33), (66, 98, False, 35),
+                                 (200, 234, True, 35)]
     kept = model.drop_lost(crossings, [110])
     # crossing 1 ends at 65 and its decision is due at 114, crossing 2 has its halo words at 107 and 108
     assert [(c.first, c.decision_lost) for c in kept] == [(0, False), (33, True), (66, True), (200, False)]
@@ -393,7 +433,7 @@
     assert model.reset_config()["VTX_COUNT"] == 0x001
     assert not model.veto_enabled(model.reset_config())
     assert model.veto_enabled(gen_cases.config(VTX_COUNT=0x1FF))
-    assert model.id_value() == 0x4454_0A03
+    assert model.id_value() == 0x4454_0A04
 
 
 # veto of each output on its own flags
