--- model/dtt_model.py
+++ model/dtt_model.py
@@ -2,7 +2,7 @@
 from dataclasses import dataclass, field
 
 TESTERS = 10
-REVISION = 2
+REVISION = 3
 STORE_LIMIT = 64
 SLOT_WITHOUT_SUCCESSOR = 34
 HALO_EAST_OFFSET = 9
@@ -37,7 +37,8 @@
 # VETO sits above the vertex count in VTX_COUNT
 VTX_COUNT_MASK = 0xFF
 VETO_BIT = 8
-INCOMPLETE_FLAGS = 0xF << 35
+FIRE_VETO_FLAGS = 0x7 << 35
+VERTEX_VETO_FLAGS = 1 << 35 | 1 << 38
 
 
 def id_value(testers=TESTERS):
@@ -344,9 +345,12 @@
     word |= min(count, 255) << 41
     word |= tests << 49
 
-    # veto of the trigger bits on an incomplete crossing
-    if veto_enabled(config) and word & INCOMPLETE_FLAGS:
-        word &= ~(0xFF << 8 | 1 << 34)
+    # veto of each trigger output on the flags of its own inputs
+    if veto_enabled(config):
+        if word & FIRE_VETO_FLAGS:
+            word &= ~(0xFF << 8)
+        if word & VERTEX_VETO_FLAGS:
+            word &= ~(1 << 34)
 
     east_out = pack_halo(merged[62], merged[63])
     west_out = pack_halo(merged[0], merged[1])
--- model/test_model.py
+++ model/test_model.py
@@ -351,24 +351,27 @@
 
 
 @pytest.mark.parametrize("flags", [(), ("frame_error",), ("west_missing",), ("east_missing",), ("overflow",),
-                                   tuple(VETO_FLAGS)])
-def test_veto_clears_the_trigger_bits_of_an_incomplete_crossing(flags):
+                                   ("west_missing", "east_missing"), ("frame_error", "overflow"),
+                                   ("west_missing", "overflow"), tuple(VETO_FLAGS)])
+def test_veto_clears_each_output_on_its_own_flags(flags):
     open_result = veto_crossing(0, flags)
     vetoed_result = veto_crossing(1, flags)
     raised = sum(1 << bit for bit in VETO_FLAGS.values() if open_result.word >> bit & 1)
     assert raised == sum(1 << VETO_FLAGS[name] for name in flags)
     assert open_result.word & TRIGGER_BITS == TRIGGER_BITS
-    if flags:
-        assert vetoed_result.word == open_result.word & ~TRIGGER_BITS
-    else:
-        assert vetoed_result.word == open_result.word
+    cleared = 0
+    if set(flags) & {"frame_error", "west_missing", "east_missing"}:
+        cleared |= 0xFF << 8
+    if set(flags) & {"frame_error", "overflow"}:
+        cleared |= 1 << 34
+    assert vetoed_result.word == open_result.word & ~cleared
     assert (vetoed_result.east_out, vetoed_result.west_out) == (open_result.east_out, open_result.west_out)
 
 
 def test_untested_pairs_alone_do_not_veto():
     open_word = veto_crossing(0, candidates=30).word
     assert open_word >> 39 & 1
-    assert open_word & model.INCOMPLETE_FLAGS == 0
+    assert open_word & (model.FIRE_VETO_FLAGS | model.VERTEX_VETO_FLAGS) == 0
     assert veto_crossing(1, candidates=30).word == open_word
 
 
@@ -390,4 +393,58 @@
     assert model.reset_config()["VTX_COUNT"] == 0x001
     assert not model.veto_enabled(model.reset_config())
     assert model.veto_enabled(gen_cases.config(VTX_COUNT=0x1FF))
-    assert model.id_value() == 0x4454_0A02
+    assert model.id_value() == 0x4454_0A03
+
+
+# veto of each output on its own flags
+
+FIRE_FLAGS = ("frame_error", "west_missing", "east_missing")
+VERTEX_FLAGS = ("frame_error", "overflow")
+HALO_FLAG_SETS = [(), ("frame_error",), ("west_missing",), ("east_missing",), ("frame_error", "west_missing"),
+                  ("frame_error", "east_missing"), ("west_missing", "east_missing"), FIRE_FLAGS]
+STORE_FILLS = {"complete": 2, "untested": 30, "full": model.STORE_LIMIT, "overflow": model.STORE_LIMIT + 1}
+
+
+def pair_crossing(veto, vtx_count, flags, candidates):
+    """One passing pair, then candidates on one azimuth and far in z, which pass with nothing."""
+    config = pair_config(10, 20, VTX_COUNT=veto << model.VETO_BIT | vtx_count)
+    config.update({"THR%d" % f: 0 for f in range(8)})
+    pair = tracks_through(15, 45, (6, 2))
+    tracks = [(k, model.pack_track(phi0=phi, d0=d0, valid=1)) for k, (phi, d0) in enumerate(pair)]
+    tracks += [(k % 4, model.pack_track(phi0=3000, d0=200 + 4 * k, z0=1500, valid=1))
+               for k in range(candidates - 2)]
+    halo = model.pack_halo([1] * 8, [2] * 8)
+    west = None if "west_missing" in flags else halo
+    east = None if "east_missing" in flags else halo
+    return model.evaluate_crossing(3, tracks, config, west, east, 34, "frame_error" in flags, False)
+
+
+@pytest.mark.parametrize("store", list(STORE_FILLS))
+@pytest.mark.parametrize("halo_flags", HALO_FLAG_SETS, ids=lambda flags: "+".join(flags) or "none")
+@pytest.mark.parametrize("veto", [0, 1])
+@pytest.mark.parametrize("vtx_count", [0, 1, 2], ids=["above", "at", "below"])
+def test_each_flag_against_the_pass_count(store, halo_flags, veto, vtx_count):
+    candidates = STORE_FILLS[store]
+    flags = set(halo_flags) | ({"overflow"} if store == "overflow" else set())
+    word = pair_crossing(veto, vtx_count, flags, candidates).word
+    open_word = pair_crossing(0, vtx_count, flags, candidates).word
+
+    # flags as built, one passing pair, and every fire bit without the veto
+    expected_flags = sum(1 << VETO_FLAGS[name] for name in flags) | int(store != "complete") << 39
+    assert word & 0x1F << 35 == expected_flags
+    assert word >> 26 & 0xFF == 1
+    assert word >> 41 & 0xFF == candidates
+    assert open_word >> 8 & 0xFF == 0xFF
+    assert open_word >> 34 & 1 == int(vtx_count <= 1)
+
+    fire_vetoed = veto and bool(flags & set(FIRE_FLAGS))
+    vertex_vetoed = veto and bool(flags & set(VERTEX_FLAGS))
+    assert word >> 8 & 0xFF == (0 if fire_vetoed else 0xFF)
+    assert word >> 34 & 1 == int(vtx_count <= 1 and not vertex_vetoed)
+    assert word & ~TRIGGER_BITS == open_word & ~TRIGGER_BITS
+
+
+def test_overflow_comes_with_the_untested_flag():
+    for candidates in range(model.STORE_LIMIT + 1, model.STORE_LIMIT + 9):
+        word = pair_crossing(0, 1, (), candidates).word
+        assert word >> 38 & 3 == 3
