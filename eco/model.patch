--- a/model/merlot_model.py
+++ b/model/merlot_model.py
@@ -195,9 +195,9 @@
             | (run & 0x7F) << 33 | truncated << 40 | parity << 41)
 
 
-def pack_end(rows, short_rows, long_rows, truncated, parity):
+def pack_end(rows, short_rows, long_rows, pass_count, truncated, parity):
     return ((rows & 0xFFFF) | short_rows << 16 | END_OF_FRAME << 25 | long_rows << 28
-            | truncated << 40 | parity << 41)
+            | pass_count << 36 | truncated << 40 | parity << 41)
 
 
 class Frame:
@@ -248,7 +248,7 @@
             for row, strip_column, packed in records:
                 self.emit(tile, packed)
             self.emit(tile, pack_end(len(frame.rows), frame.short_rows, frame.long_rows,
-                                     truncated, frame.parity))
+                                     frame.config.pass_count, truncated, frame.parity))
         self.frames.append(frame)
         self.frame = None
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -102,6 +102,9 @@
     def gap(self, cycles):
         self.items.append(("gap", cycles))
 
+    def ready_low(self, cycles):
+        self.items.append(("ready_low", cycles))
+
     def drain(self):
         self.items.append(("drain",))
 
@@ -744,8 +747,65 @@
     return stimulus
 
 
+# Frames back to back, each with another pass count than the one before, mostly 1 and STAGES: the
+# minimum flush, a frame truncated by the next start of frame, record queues full at the frame's end
+# and m_axis_tready low across it.
+def case_pass_change():
+    stimulus = Stimulus("pass_change", 12)
+    rng = random.Random(130)
+    low, high = 1, model.STAGES
+    passes = []
+
+    def config(pass_count, min_width=4):
+        stimulus.config(min_width, pass_count, offsets_from(rng.randrange(4), 16))
+
+    def image(height, dense=0):
+        picture = Image(height)
+        scatter(picture, rng, 25)
+        if dense:
+            dot_field(picture, height - dense, height - 1)
+        return picture
+
+    def frame(picture, pass_count, config_at=None, next_pass=None, truncate=False, ready_low_at=None):
+        passes.append(pass_count)
+        height = len(picture.rows)
+        for index, pixels in enumerate(picture.rows):
+            if index == config_at:
+                config(next_pass)
+            if index == ready_low_at:
+                stimulus.ready_low(800)
+            stimulus.row(pixels, index == 0, index == height - 1 and not truncate)
+        if config_at is None and next_pass is not None:
+            config(next_pass)
+
+    # minimum flush rows
+    config(low)
+    frame(image(12), low, next_pass=high)
+
+    # truncated by the next start of frame, configured during the frame
+    frame(image(10), high, config_at=5, next_pass=low, truncate=True)
+
+    # full record queues at the end of the frame
+    frame(image(12, dense=5), low, next_pass=high)
+
+    # m_axis_tready low across the end of the frame
+    frame(image(12), high, next_pass=low, ready_low_at=9)
+    frame(image(10), low, config_at=3, next_pass=high, truncate=True)
+    frame(image(12, dense=5), high, next_pass=low)
+    frame(image(12, dense=2), low, next_pass=high, ready_low_at=10)
+    frame(image(8), high, next_pass=low)
+
+    # an even pass count, so that every bit of the field takes both values
+    frame(image(8), low, next_pass=6)
+    frame(image(8), 6)
+    assert all(first != second for first, second in zip(passes, passes[1:]))
+    stimulus.end()
+    return stimulus
+
+
 CASES = (case_workload, case_idle, case_backlog, case_cfgchange, case_malformed, case_reset_mid,
-         case_reset_stall, case_reset_random, case_widths, case_plane, case_dense, case_random)
+         case_reset_stall, case_reset_random, case_widths, case_plane, case_dense, case_random,
+         case_pass_change)
 
 
 # tile cases
@@ -785,7 +845,7 @@
         self.parity = 0
         self.hold_index = None
 
-    def frame(self, image, config, truncated=0, short_rows=0, long_rows=0):
+    def frame(self, image, config, truncated=0, short_rows=0, long_rows=0, pause=None):
         frame = model.Frame(config, self.parity)
         frame.rows = list(image.rows)
         offset = config.offsets[self.tile]
@@ -793,12 +853,17 @@
         fields = (config.min_width, config.pass_count, 4 * offset % model.IMAGE_WIDTH)
         for index, pixels in enumerate(frame.rows):
             self.items.append(("row", strip_of(pixels, base), index == 0, 0, 0, 0, 0, 0) + fields)
-        self.items.append(("row", 0, 0, 1, 1, truncated, short_rows, long_rows) + fields)
-        for _ in range(FLUSH_ROWS - 1):
-            self.items.append(("row", 0, 0, 0, 1, 0, 0, 0) + fields)
+        for index in range(FLUSH_ROWS):
+            # pause: rec_ready low for a number of cycles from this flush row on
+            if pause and pause[0] == index:
+                self.items.append(("pause", pause[1]))
+            if index == 0:
+                self.items.append(("row", 0, 0, 1, 1, truncated, short_rows, long_rows) + fields)
+            else:
+                self.items.append(("row", 0, 0, 0, 1, 0, 0, 0) + fields)
 
         records = model.tile_records(frame, self.tile)
-        end = model.pack_end(len(frame.rows), short_rows, long_rows, truncated, frame.parity)
+        end = model.pack_end(len(frame.rows), short_rows, long_rows, config.pass_count, truncated, frame.parity)
         records.append((len(frame.rows), 0, end))
         if self.hold_index is not None:
             kind, flags = self.items[self.hold_index]
@@ -839,6 +904,8 @@
                 word = 2 << 124 | item[1]
             elif item[0] == "hold":
                 word = 3 << 124 | item[1]
+            elif item[0] == "pause":
+                word = 4 << 124 | item[1]
             else:
                 word = 15 << 124
             handle.write("%032x\n" % word)
@@ -909,7 +976,35 @@
     return stimulus
 
 
-TILE_CASES = (case_tile_main,)
+# the tile's side of case pass_change, with rec_ready low from several flush rows on
+def case_tile_pass_change():
+    stimulus = TileStimulus("tile_pass_change")
+    rng = random.Random(140)
+    low, high = 1, model.STAGES
+
+    def image(height, dense=0):
+        picture = Image(height)
+        scatter(picture, rng, 12, 0, 120)
+        if dense:
+            dot_field(picture, height - dense, height - 1, 0, 120)
+        return picture
+
+    stimulus.frame(image(10), tile_config(4, low, 5))
+    stimulus.frame(image(9), tile_config(5, high, 6), truncated=1, short_rows=2, long_rows=1)
+    stimulus.frame(image(12, dense=4), tile_config(4, low, 5), pause=(7, 300))
+    stimulus.frame(image(12, dense=4), tile_config(3, high, 4), pause=(9, 300))
+    stimulus.frame(image(10, dense=2), tile_config(4, low, 5), pause=(5, 600))
+    stimulus.frame(image(8), tile_config(4, high, 5), truncated=1)
+    stimulus.hold()
+    stimulus.frame(image(10, dense=6), tile_config(3, low, 6), pause=(8, 200))
+    stimulus.frame(image(1), tile_config(4, high, 5))
+    stimulus.frame(image(1), tile_config(4, low, 5))
+    stimulus.frame(image(6), tile_config(4, 6, 5))
+    stimulus.end()
+    return stimulus
+
+
+TILE_CASES = (case_tile_main, case_tile_pass_change)
 
 
 # model run and files
@@ -925,7 +1020,7 @@
         segment = segments[-1]
         if item[0] == "beat" and item[2]:
             segment[0] += ROW_CYCLES if not item[1] & CONFIG else 3
-        elif item[0] == "gap":
+        elif item[0] in ("gap", "ready_low"):
             segment[0] += item[1]
         elif item[0] == "reset":
             cycles_extra += item[1] + 4
@@ -963,6 +1058,8 @@
                 word = 2 << 76 | item[1]
             elif item[0] == "drain":
                 word = 3 << 76
+            elif item[0] == "ready_low":
+                word = 4 << 76 | item[1]
             else:
                 word = 15 << 76
             handle.write("%020x\n" % word)
