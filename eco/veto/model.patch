--- model/dtt_model.py
+++ model/dtt_model.py
@@ -2,7 +2,7 @@
 from dataclasses import dataclass, field
 
 TESTERS = 10
-REVISION = 1
+REVISION = 2
 STORE_LIMIT = 64
 SLOT_WITHOUT_SUCCESSOR = 34
 HALO_EAST_OFFSET = 9
@@ -22,7 +22,7 @@
     ("RMAX_SQ", 0x030, 0x3FFFFF, 0x3FFFFF),
     ("S_MIN", 0x034, 0x3FF, 0x010),
     ("Z_WINDOW", 0x038, 0xFFF, 0x040),
-    ("VTX_COUNT", 0x03C, 0xFF, 0x01),
+    ("VTX_COUNT", 0x03C, 0x1FF, 0x01),
 ] + [("THR%d" % f, 0x040 + 4 * f, 0x3FF, 0x020) for f in range(8)]
 
 CONFIG_NAMES = [entry[0] for entry in CONFIG_REGISTERS]
@@ -34,6 +34,11 @@
 ADDR_STAT_XINGS = 0x008
 ADDR_STAT_ERRORS = 0x00C
 
+# VETO sits above the vertex count in VTX_COUNT
+VTX_COUNT_MASK = 0xFF
+VETO_BIT = 8
+INCOMPLETE_FLAGS = 0xF << 35
+
 
 def id_value(testers=TESTERS):
     return 0x4454 << 16 | testers << 8 | REVISION
@@ -47,6 +52,10 @@
     return data & CONFIG_MASK[name]
 
 
+def veto_enabled(config):
+    return bool(config["VTX_COUNT"] >> VETO_BIT & 1)
+
+
 # track word
 
 TRACK_FIELDS = {
@@ -325,7 +334,7 @@
     word |= fire << 8
     word |= largest << 16
     word |= min(passes, 255) << 26
-    word |= int(passes >= config["VTX_COUNT"]) << 34
+    word |= int(passes >= (config["VTX_COUNT"] & VTX_COUNT_MASK)) << 34
     word |= int(frame_error) << 35
     word |= int(west_word is None) << 36
     word |= int(east_word is None) << 37
@@ -334,6 +343,11 @@
     word |= int(changed) << 40
     word |= min(count, 255) << 41
     word |= tests << 49
+
+    # veto of the trigger bits on an incomplete crossing
+    if veto_enabled(config) and word & INCOMPLETE_FLAGS:
+        word &= ~(0xFF << 8 | 1 << 34)
+
     east_out = pack_halo(merged[62], merged[63])
     west_out = pack_halo(merged[0], merged[1])
     return CrossingResult(word, east_out, west_out, tests, passes, count)
--- model/test_model.py
+++ model/test_model.py
@@ -327,3 +327,67 @@
     assert [(c.first, c.decision_lost) for c in kept] == [(0, False), (33, True), (66, True), (200, False)]
     kept = model.drop_lost(model.frame_crossings(cycles, [(108, 180)]), [108])
     assert [c.first for c in kept] == [0, 33, 200]
+
+
+
+# veto of the trigger bits
+
+VETO_FLAGS = {"frame_error": 35, "west_missing": 36, "east_missing": 37, "overflow": 38}
+TRIGGER_BITS = 0xFF << 8 | 1 << 34
+
+
+def veto_crossing(veto, flags=(), candidates=4):
+    """A crossing whose fire bits and vertex bit are all set without the veto."""
+    config = model.reset_config()
+    config.update({"THR%d" % f: 0 for f in range(8)})
+    config.update(D0_DISP=32, VTX_COUNT=veto << model.VETO_BIT)
+    if "overflow" in flags:
+        candidates = model.STORE_LIMIT + 1
+    tracks = [(k % 4, model.pack_track(phi0=64 * (k % 64), d0=100 + k, valid=1)) for k in range(candidates)]
+    halo = model.pack_halo([1] * 8, [2] * 8)
+    west = None if "west_missing" in flags else halo
+    east = None if "east_missing" in flags else halo
+    return model.evaluate_crossing(9, tracks, config, west, east, 34, "frame_error" in flags, False)
+
+
+@pytest.mark.parametrize("flags", [(), ("frame_error",), ("west_missing",), ("east_missing",), ("overflow",),
+                                   tuple(VETO_FLAGS)])
+def test_veto_clears_the_trigger_bits_of_an_incomplete_crossing(flags):
+    open_result = veto_crossing(0, flags)
+    vetoed_result = veto_crossing(1, flags)
+    raised = sum(1 << bit for bit in VETO_FLAGS.values() if open_result.word >> bit & 1)
+    assert raised == sum(1 << VETO_FLAGS[name] for name in flags)
+    assert open_result.word & TRIGGER_BITS == TRIGGER_BITS
+    if flags:
+        assert vetoed_result.word == open_result.word & ~TRIGGER_BITS
+    else:
+        assert vetoed_result.word == open_result.word
+    assert (vetoed_result.east_out, vetoed_result.west_out) == (open_result.east_out, open_result.west_out)
+
+
+def test_untested_pairs_alone_do_not_veto():
+    open_word = veto_crossing(0, candidates=30).word
+    assert open_word >> 39 & 1
+    assert open_word & model.INCOMPLETE_FLAGS == 0
+    assert veto_crossing(1, candidates=30).word == open_word
+
+
+def test_vertex_count_leaves_out_the_veto_bit():
+    # one passing pair against a vertex count of 1 and of 2, with VETO set on a complete crossing
+    config = pair_config(10, 20, VTX_COUNT=0x101)
+    (phi_i, d0_i), (phi_j, d0_j) = tracks_through(15, 45, (6, 2))
+    tracks = [(0, model.pack_track(phi0=phi_i, d0=d0_i, valid=1)), (1, model.pack_track(phi0=phi_j, d0=d0_j, valid=1))]
+    halo = model.pack_halo([0] * 8, [0] * 8)
+    word = model.evaluate_crossing(0, tracks, config, halo, halo, 34, False, False).word
+    assert (word >> 26 & 0xFF, word >> 34 & 1) == (1, 1)
+    config.update(VTX_COUNT=0x102)
+    word = model.evaluate_crossing(0, tracks, config, halo, halo, 34, False, False).word
+    assert (word >> 26 & 0xFF, word >> 34 & 1) == (1, 0)
+
+
+def test_veto_register_and_revision():
+    assert model.written_value("VTX_COUNT", 0xFFFFFFFF) == 0x1FF
+    assert model.reset_config()["VTX_COUNT"] == 0x001
+    assert not model.veto_enabled(model.reset_config())
+    assert model.veto_enabled(gen_cases.config(VTX_COUNT=0x1FF))
+    assert model.id_value() == 0x4454_0A02
