--- model/rsframe.py
+++ model/rsframe.py
@@ -578,6 +578,10 @@
     load_failed: list
     pass_records: list = field(default_factory=list)
 
+    @property
+    def good(self):
+        return frame_good(self.passes, self.failed, self.unsolved)
+
 
 class FrameLoad:
     """Frame store and row status of the frame being loaded."""
@@ -824,8 +828,14 @@
     return words
 
 
+def frame_good(passes, failed, unsolved):
+    """Trailer word 0, bit 31: no failed row below R and, when a pass ran, no unsolved column in the last one."""
+    return failed == 0 and (passes == 0 or unsolved == 0)
+
+
 def trailer_words(passes, failed, unsolved, dropped, corrected, config, length_errors):
-    first = (passes << 24) | (saturate(failed, 8) << 16) | saturate(unsolved, 16)
+    good = int(frame_good(passes, failed, unsolved))
+    first = (good << 31) | (passes << 24) | (saturate(failed, 8) << 16) | saturate(unsolved, 16)
     second = (saturate(dropped, 16) << 16) | saturate(corrected, 16)
     third = (config.parity << 24) | (config.columns << 16) | saturate(length_errors, 16)
     return [word_value(first, trailer=1), word_value(second, trailer=1), word_value(third, trailer=1)]
--- model/store_vectors.py
+++ model/store_vectors.py
@@ -110,18 +110,33 @@
     return words
 
 
+# Failed-row and unsolved counts given to some frames of output_vectors, by
+# frame, in place of the random ones: every case of the frame-good flag, and
+# an unsolved count that a frame without a pass must not show.
+FRAME_GOOD_COUNTS = {2: (0, None), 3: (0, 0), 4: (0, None), 5: (None, 0)}
+
+
+def frame_good(passes, failed, unsolved):
+    return failed == 0 and (passes == 0 or unsolved == 0)
+
+
 def output_vectors(rng):
     """Frames of several widths, with their expected output words."""
     store = Store()
     words = []
     cases = [(128, 48, 4), (7, 24, 1), (3, 36, 0), (6, 48, 2), (100, 24, 3), (9, 36, 4)]
     words.append(len(cases))
-    for columns, parity, passes in cases:
+    for frame, (columns, parity, passes) in enumerate(cases):
         base = VIRTUAL_COLUMNS - columns
         rows = rows_of(parity)
         row_pass = [rng.random() < 0.8 for _ in range(PAYLOAD_ROWS)]
         failed = rng.randrange(rows + 1)
         unsolved = rng.randrange(1 << 16)
+        forced_failed, forced_unsolved = FRAME_GOOD_COUNTS.get(frame, (None, None))
+        if forced_failed is not None:
+            failed = forced_failed
+        if forced_unsolved is not None:
+            unsolved = forced_unsolved
         corrected = rng.randrange(1 << 16)
         dropped = rng.randrange(1 << 16)
         length_errors = rng.randrange(1 << 16)
@@ -151,8 +166,9 @@
                 flags = sof | (sor << 1) | (eor << 2) | (row_err << 3)
                 expected.append((flags << 32) | data)
         unsolved_word = unsolved if passes else 0
+        good = int(frame_good(passes, failed, unsolved))
         trailer = [
-            (passes << 24) | (failed << 16) | unsolved_word,
+            (good << 31) | (passes << 24) | (failed << 16) | unsolved_word,
             (dropped << 16) | corrected,
             (parity << 24) | (columns << 16) | length_errors,
         ]
--- model/test_rsframe.py
+++ model/test_rsframe.py
@@ -332,7 +332,7 @@
     # trailer
     trailer = words[-3:]
     assert all(w["trailer"] == 1 and w["sof"] == w["sor"] == w["eor"] == w["row_err"] == 0 for w in trailer)
-    assert [w["data"] for w in trailer] == [0, 0, 24 << 24 | 7 << 16]
+    assert [w["data"] for w in trailer] == [1 << 31, 0, 24 << 24 | 7 << 16]
 
 
 def test_three_columns_give_one_word_rows():
@@ -450,7 +450,7 @@
     results = run_frames(with_packet(first_config, first, rng), with_packet(second_config, second, rng))
     assert results[0].passes == 4 and results[0].failed == 1
     assert results[1].passes == 1 and results[1].failed == 0
-    assert unpack_word(results[1].words[-3])["data"] == 1 << 24
+    assert unpack_word(results[1].words[-3])["data"] == 1 << 31 | 1 << 24
 
 
 def test_in_sor_on_first_byte_is_ignored():
@@ -552,6 +552,111 @@
     assert unpack_word(results[0].words[-2])["data"] >> 16 == 0xFFFF
 
 
+# Frame-good flag
+
+def first_trailer_word(result):
+    return unpack_word(result.words[-3])["data"]
+
+
+def long_rows_transfers(config, rng, count):
+    """A frame with the sent bytes in which count rows, never the last, carry two extra bytes."""
+    rows = make_cases.new_channel(config, rng).row_transfers()
+    for r in rng.choice(config.rows - 1, size=count, replace=False):
+        rows[int(r)] = rows[int(r)] + make_cases.outside_bytes(2, rng)
+    return [t for row in rows for t in row]
+
+
+def test_frame_good_definition():
+    assert model.frame_good(0, 0, 0) and model.frame_good(0, 0, 9) and model.frame_good(4, 0, 0)
+    assert not model.frame_good(1, 0, 1) and not model.frame_good(0, 1, 0) and not model.frame_good(2, 3, 0)
+
+
+def test_frame_good_bit_and_passes_field():
+    config = config_for(10, 24)
+    for passes in range(5):
+        for failed, unsolved in ((0, 0), (0, 3), (7, 0), (300, 70000)):
+            first = model.trailer_words(passes, failed, unsolved, 0, 0, config, 0)[0] & 0xFFFFFFFF
+            assert first >> 31 == int(failed == 0 and (passes == 0 or unsolved == 0))
+            assert first >> 27 & 0xF == 0
+            assert first >> 24 & 0x7F == passes
+
+            # a reader of release 1.0's field 31:24 must mask bit 31
+            assert first >> 24 == passes | first >> 31 << 7
+
+
+def test_frame_good_set_after_correction():
+    rng = np.random.default_rng(71)
+    config = config_for(12, 36)
+    channel = make_cases.new_channel(config, rng)
+    channel.random_errors(10)
+    (result,) = run_frames(with_packet(config, channel, rng))
+    assert result.passes == 1 and result.failed == 0 and result.unsolved == 0
+    assert result.good and first_trailer_word(result) == 1 << 31 | 1 << 24
+
+
+def test_frame_good_clear_with_a_failed_row():
+    rng = np.random.default_rng(72)
+    config = config_for(8, 24, passes=3)
+    channel = make_cases.new_channel(config, rng)
+    channel.error(50, config.columns - 2, 20)
+    (result,) = run_frames(with_packet(config, channel, rng))
+    assert result.passes == 3 and result.failed == 1 and result.unsolved == 0
+    assert not result.good and first_trailer_word(result) == 3 << 24 | 1 << 16
+
+
+def test_frame_good_clear_with_an_unsolved_column_and_every_row_passing():
+    rng = np.random.default_rng(73)
+    config = config_for(7, 36, patterns=1)
+    transfers = long_rows_transfers(config, rng, config.parity + 1)
+    (result,) = run_frames(make_cases.packet(config, rng) + transfers)
+    assert result.load_failed.count(True) == config.parity + 1
+    assert result.passes == 1 and result.failed == 0 and result.unsolved == config.rs_columns
+    assert not result.good and first_trailer_word(result) == 1 << 24 | config.rs_columns
+
+
+def test_unsolved_column_needs_no_running_pattern_or_a_missed_crc():
+    # The same long rows with two patterns: pattern 1 runs on every column
+    # and solves it with no correction, so no column is unsolved.
+    rng = np.random.default_rng(73)
+    config = config_for(7, 36, patterns=2)
+    transfers = long_rows_transfers(config, rng, config.parity + 1)
+    (result,) = run_frames(make_cases.packet(config, rng) + transfers)
+    assert result.passes == 1 and result.unsolved == 0 and result.corrected == 0 and result.good
+
+
+def test_frame_good_set_without_pass_after_unsolved_columns():
+    rng = np.random.default_rng(74)
+    first_config = config_for(6, 24, patterns=1)
+    second_config = config_for(9, 48)
+    first = make_cases.packet(first_config, rng) + long_rows_transfers(first_config, rng, 25)
+    second = with_packet(second_config, make_cases.new_channel(second_config, rng), rng)
+    before, result = run_frames(first, second)
+    assert before.unsolved == first_config.rs_columns and not before.good
+    assert result.passes == 0 and result.good and first_trailer_word(result) == 1 << 31
+
+
+def test_no_frame_ends_without_pass_and_with_a_failed_row():
+    rng = np.random.default_rng(75)
+    config = config_for(6, 24, passes=1)
+    no_passes = model.with_crc([6, 24, 0, 8] + list(TABLES[24]))
+    assert model.parse_packet(no_passes) is None
+
+    # a stuck row, a short row, a long row and a short frame each run a pass
+    stuck = make_cases.new_channel(config, rng)
+    stuck.error(30, config.columns - 1, 20)
+    short_row = make_cases.new_channel(config, rng).row_transfers()
+    short_row[40] = short_row[40][:2]
+    short_frame = make_cases.new_channel(config, rng).row_transfers()[:60]
+    results = run_frames(make_cases.packet(config, rng) + stuck.transfers(),
+                         [t for row in short_row for t in row],
+                         long_rows_transfers(config, rng, 1),
+                         [t for row in short_frame for t in row],
+                         make_cases.new_channel(config, rng).transfers())
+    assert [r.passes for r in results] == [1, 1, 1, 1, 0]
+    assert all(r.passes > 0 or r.failed == 0 for r in results)
+    assert [r.good for r in results] == [False, False, True, False, True]
+
+
 # Length errors
 
 def test_short_row():
