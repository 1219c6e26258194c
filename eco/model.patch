--- a/model/nr3d_model.py
+++ b/model/nr3d_model.py
@@ -49,6 +49,7 @@
 @dataclasses.dataclass
 class Params:
     temporal_en: int = 0
+    bypass: int = 0
     width: int = 1280
     height: int = 1024
     lo: int = 16
@@ -69,6 +70,7 @@
         motion1 = values[MOTION1]
         return cls(
             temporal_en=field(values[CTRL], 0, 1),
+            bypass=field(values[CTRL], 1, 1),
             width=field(values[FRAME_SIZE], 0, 12),
             height=field(values[FRAME_SIZE], 16, 12),
             lo=field(values[RANGE], 0, 9),
@@ -92,7 +94,7 @@
         for index in range(4):
             motion1 |= place(self.k[index], 16 + 4 * index, 4, f"k[{index}]")
         return {
-            CTRL: place(self.temporal_en, 0, 1, "temporal_en"),
+            CTRL: place(self.temporal_en, 0, 1, "temporal_en") | place(self.bypass, 1, 1, "bypass"),
             FRAME_SIZE: place(self.width, 0, 12, "width") | place(self.height, 16, 12, "height"),
             RANGE: place(self.lo, 0, 9, "lo") | place(self.shift, 16, 3, "shift"),
             SPATIAL0: spatial0,
@@ -144,6 +146,11 @@
     chroma = plane(c, params, "c")
     height, width = luma.shape
 
+    # BYPASS
+    # The block still reads the previous frame, but no value of it reaches the output
+    if params.bypass:
+        return luma.astype(np.uint8), chroma.astype(np.uint8)
+
     # Replication by edge padding equals clamping each neighbor coordinate
     columns = np.arange(width)
     even = (columns & 1) == 0
@@ -215,7 +222,7 @@
 # Takes the beats that the block accepted for the frame, in raster order, up to and including the beat that
 # mismatched. The bottom row of the window is then the mismatch line as received up to that beat, continued by the
 # line above it, for output line r-2, and the line above it alone for output line r-1. The frame is output without
-# blending.
+# blending. A bypassed frame gives lines 0 to r-1 as received, blended or not.
 def closed_frame(accepted_y, accepted_c, params, window_width=5):
     luma = np.asarray(accepted_y).astype(np.int64).ravel()
     chroma = np.asarray(accepted_c).astype(np.int64).ravel()
@@ -227,6 +234,10 @@
     column = mismatch % width
     if line == 0:
         return np.zeros((0, width), np.uint8), np.zeros((0, width), np.uint8)
+    if params.bypass:
+        received = line * width
+        return (luma[:received].reshape(line, width).astype(np.uint8),
+                chroma[:received].reshape(line, width).astype(np.uint8))
 
     def rows(values):
         received = values[:line * width].reshape(line, width)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -493,6 +493,7 @@
     params = model.Params.from_registers(regs)
     assert params == model.Params(
         temporal_en=1,
+        bypass=1,
         width=2048,
         height=2048,
         lo=511,
@@ -511,6 +512,7 @@
     rng = np.random.default_rng(5)
     for _ in range(50):
         params = random_params(rng, int(rng.integers(4, 1025)) * 2, int(rng.integers(4, 2049)))
+        params.bypass = int(rng.integers(0, 2))
         regs = params.to_registers()
         assert set(regs) == {offset for offset in model.RESET_REGISTERS if offset < model.COMMIT}
         assert model.Params.from_registers(regs) == params
@@ -518,7 +520,7 @@
 
 @pytest.mark.parametrize(
     "fields",
-    [{"lo": 512}, {"shift": 8}, {"k": [0, 0, 0, 16]}, {"ws": [1] * 8}, {"gain": 256}, {"t3": 4096}],
+    [{"lo": 512}, {"shift": 8}, {"k": [0, 0, 0, 16]}, {"ws": [1] * 8}, {"gain": 256}, {"t3": 4096}, {"bypass": 2}],
 )
 def test_register_field_overflow(fields):
     with pytest.raises(ValueError):
@@ -641,6 +643,98 @@
         model.closed_frame([1, 2], [1], frame_params())
 
 
+# BYPASS
+@pytest.mark.parametrize("seed", range(18))
+def test_bypass_returns_input(seed):
+    rng = np.random.default_rng(300 + seed)
+    window_width = (3, 5, 7)[seed % 3]
+    width, height = [(8, 4), (10, 6), (16, 8)][(seed // 3) % 3]
+    params = dataclasses.replace(random_params(rng, width, height), bypass=1)
+    style = ("noise", "extremes", "smooth")[seed % 3]
+    planes = [random_plane(rng, height, width, style) for _ in range(4)]
+    got_y, got_c = model.filter_frame(*planes, params, window_width=window_width, blend=seed % 2 == 0)
+    assert got_y.dtype == np.uint8
+    assert got_c.dtype == np.uint8
+    np.testing.assert_array_equal(got_y, planes[0])
+    np.testing.assert_array_equal(got_c, planes[1])
+
+
+def test_bypass_replaces_filter_and_blend():
+    # Without bypass this set changes nearly every pixel of a noise frame, blended or not
+    rng = np.random.default_rng(310)
+    planes = [rng.integers(0, 256, (HEIGHT, WIDTH), dtype=np.uint8) for _ in range(4)]
+    for temporal in (0, 1):
+        params = frame_params(temporal_en=temporal, lo=60, gain=0x40, k=[9, 9, 9, 9])
+        filtered_y, filtered_c = model.filter_frame(*planes, params)
+        assert np.count_nonzero(filtered_y != planes[0]) > WIDTH * HEIGHT // 2
+        assert np.count_nonzero(filtered_c != planes[1]) > WIDTH * HEIGHT // 2
+        out_y, out_c = model.filter_frame(*planes, dataclasses.replace(params, bypass=1))
+        np.testing.assert_array_equal(out_y, planes[0])
+        np.testing.assert_array_equal(out_c, planes[1])
+
+
+def test_bypass_ignores_previous_frame():
+    rng = np.random.default_rng(311)
+    params = frame_params(temporal_en=1, bypass=1, k=[15, 15, 15, 15])
+    luma, chroma = (rng.integers(0, 256, (HEIGHT, WIDTH), dtype=np.uint8) for _ in range(2))
+    for previous in (flat(0), flat(255), rng.integers(0, 256, (HEIGHT, WIDTH), dtype=np.uint8)):
+        out_y, out_c = model.filter_frame(luma, chroma, previous, 255 - previous, params)
+        np.testing.assert_array_equal(out_y, luma)
+        np.testing.assert_array_equal(out_c, chroma)
+
+
+def test_bypass_register_bit():
+    assert model.Params().bypass == 0
+    assert model.Params.from_registers(model.RESET_REGISTERS).bypass == 0
+    both = model.Params.from_registers({model.CTRL: 0x3})
+    assert (both.temporal_en, both.bypass) == (1, 1)
+    alone = model.Params.from_registers({model.CTRL: 0x2})
+    assert (alone.temporal_en, alone.bypass) == (0, 1)
+    unused = model.Params.from_registers({model.CTRL: 0xFFFFFFFC})
+    assert (unused.temporal_en, unused.bypass) == (0, 0)
+    assert frame_params(bypass=1).to_registers()[model.CTRL] == 0x2
+    assert frame_params(bypass=1, temporal_en=1).to_registers()[model.CTRL] == 0x3
+    assert frame_params().to_registers()[model.CTRL] == 0x0
+
+
+def test_closed_frame_bypass_keeps_received_lines():
+    # Lines 0 to r-1 come out as received, including r-2 and r-1, which a filtered frame takes from line r
+    rng = np.random.default_rng(312)
+    for temporal in (0, 1):
+        params = dataclasses.replace(random_params(rng, 16, 8), temporal_en=temporal, bypass=1)
+        luma = random_plane(rng, 8, 16, "noise")
+        chroma = random_plane(rng, 8, 16, "noise")
+        for line in range(8):
+            for column in (0, 5, 15):
+                count = line * 16 + column + 1
+                accepted_y = luma.ravel()[:count].copy()
+                accepted_c = chroma.ravel()[:count].copy()
+                accepted_y[line * 16:] = 255 - accepted_y[line * 16:]
+                accepted_c[line * 16:] = 255 - accepted_c[line * 16:]
+                for window_width in (3, 7):
+                    out_y, out_c = model.closed_frame(accepted_y, accepted_c, params, window_width=window_width)
+                    assert out_y.shape == (line, 16)
+                    assert out_c.shape == (line, 16)
+                    assert out_y.dtype == np.uint8
+                    np.testing.assert_array_equal(out_y, luma[:line])
+                    np.testing.assert_array_equal(out_c, chroma[:line])
+
+
+def test_closed_frame_bypass_after_dropped_beat():
+    # A beat lost in line 4 shifts the later beats of that line only, so lines 0 to 3 are whole
+    rng = np.random.default_rng(313)
+    params = frame_params(bypass=1)
+    params.height = 8
+    luma = random_plane(rng, 8, WIDTH, "noise")
+    chroma = random_plane(rng, 8, WIDTH, "noise")
+    keep = [index for index in range(5 * WIDTH) if index != 4 * WIDTH + 2]
+    out_y, out_c = model.closed_frame(luma.ravel()[keep], chroma.ravel()[keep], params)
+    np.testing.assert_array_equal(out_y, luma[:4])
+    np.testing.assert_array_equal(out_c, chroma[:4])
+    filtered_y, _ = model.closed_frame(luma.ravel()[keep], chroma.ravel()[keep], dataclasses.replace(params, bypass=0))
+    assert not np.array_equal(filtered_y, luma[:4])
+
+
 # STREAM BEATS
 def test_pack_beats():
     index = np.arange(WIDTH * HEIGHT).reshape(HEIGHT, WIDTH)
