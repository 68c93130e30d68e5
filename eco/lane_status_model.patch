Lane status ECO, reference model and its hand-worked cases

diff --git a/model/lichen_model.py b/model/lichen_model.py
index 4d3fe7b..7219b29 100644
--- a/model/lichen_model.py
+++ b/model/lichen_model.py
@@ -583,6 +583,7 @@ class Lichen:
     def reset_lane(self, lane):
         self.receivers[lane].reset()
         self.buffers[lane].frames.clear()
+        self.deskew.lane_status[lane] = (0, 0, 0)
         self.deskew.set_up(lane, False)
 
     def lane_word(self, lane, data):
diff --git a/tests/test_model.py b/tests/test_model.py
index 0cc53b0..42c0752 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -174,6 +174,94 @@ def test_down_lane_discards_other_lanes():
     assert lichen.deskew.discards == [2, 2, 2, 0]
 
 
+# Lane status
+
+def play_frames(lichen, sequences, faults=None, silent=()):
+    # Send each frame on every lane but the silent ones, with a bad CRC or marker where faults say
+    faults = faults or {}
+    streams = []
+    for lane in range(model.LANES):
+        stream = []
+        for sequence in sequences if lane not in silent else []:
+            words = model.lane_frame(sequence, frame_records(sequence), lane)
+            fault = faults.get((lane, sequence))
+            if fault == "crc":
+                words[5] ^= 1
+            if fault == "marker":
+                words[0] ^= 0xFFFF << 16
+            stream += [(1, word) for word in words]
+        streams.append(stream)
+    lichen.play_lanes(streams)
+
+
+def lane_counts(lichen, lane):
+    response = lichen.command(header(5, lane))[0]
+    return field(response, 191, 191), field(response, 175, 160), field(response, 159, 144), field(response, 143, 128)
+
+
+def lanes_with_counts():
+    # Lane 0 has one CRC error, lane 2 one CRC error and one lock loss
+    lichen = model.Lichen(sources=8)
+    play_frames(lichen, [1, 2, 3, 4, 5], {(0, 2): "crc", (2, 2): "crc", (2, 4): "marker"})
+    assert lichen.deskew.lane_status == [(1, 0, 0), (0, 0, 0), (1, 0, 1), (0, 0, 0)]
+    assert lichen.deskew.discards == [1, 2, 0, 2]
+    return lichen
+
+
+def test_lane_reset_clears_its_status_copy():
+    lichen = lanes_with_counts()
+    assert lane_counts(lichen, 2) == (1, 1, 0, 1)
+    lichen.reset_lane(2)
+    assert lane_counts(lichen, 2) == (0, 0, 0, 0)
+    assert lane_counts(lichen, 0) == (1, 1, 0, 0)
+    assert lichen.deskew.lane_status == [(1, 0, 0), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
+    assert lichen.deskew.discards == [1, 2, 0, 2]
+
+    # The next header carries the counts since the reset
+    play_frames(lichen, [6])
+    assert lane_counts(lichen, 2) == (1, 0, 0, 0)
+    play_frames(lichen, [7, 8], {(2, 7): "crc"})
+    assert lane_counts(lichen, 2) == (1, 1, 0, 0)
+    assert lichen.deskew.lane_status == [(1, 0, 0), (0, 0, 0), (1, 0, 0), (0, 0, 0)]
+    assert lichen.deskew.discards == [2, 3, 0, 3]
+
+
+def test_lane_reset_drops_an_unread_header():
+    # Lane 2 holds frame 3, whose header carries a CRC error, while the other lanes have not sent it
+    lichen = model.Lichen(sources=8)
+    play_frames(lichen, [1])
+    play_frames(lichen, [2, 3], {(2, 2): "crc"}, silent=(0, 1, 3))
+    assert [frame.status for frame in lichen.buffers[2].frames] == [(1, 0, 0)]
+    assert lichen.deskew.lane_status[2] == (0, 0, 0)
+
+    # The reset empties the buffer, so that header is never read
+    lichen.reset_lane(2)
+    play_frames(lichen, [2, 3], silent=(2,))
+    play_frames(lichen, [4])
+    assert lane_counts(lichen, 2) == (1, 0, 0, 0)
+    assert lichen.deskew.discards == [2, 2, 0, 2]
+
+
+def test_lane_reset_without_words_keeps_the_copy_at_zero():
+    # Lane 2 sends nothing after its reset, as with its clock stopped, while the others send two frames
+    lichen = lanes_with_counts()
+    lichen.reset_lane(2)
+    play_frames(lichen, [6, 7], silent=(2,))
+    assert lane_counts(lichen, 2) == (0, 0, 0, 0)
+    assert lane_counts(lichen, 0) == (1, 1, 0, 0)
+    assert lichen.deskew.discards == [3, 4, 0, 4]
+    play_frames(lichen, [8])
+    assert lane_counts(lichen, 2) == (1, 0, 0, 0)
+
+
+def test_core_reset_clears_every_status_copy():
+    lichen = model.Lichen(sources=8)
+    play_frames(lichen, [1, 2, 3], {(lane, 2): "crc" for lane in range(model.LANES)})
+    assert lichen.deskew.lane_status == [(1, 0, 0)] * model.LANES
+    lichen.reset_core()
+    assert [lane_counts(lichen, lane) for lane in range(model.LANES)] == [(0, 0, 0, 0)] * model.LANES
+
+
 # Storage rules
 
 def test_capture_disabled_and_masked_source_drop():
