--- a/model/hamilton_wrp_model.py
+++ b/model/hamilton_wrp_model.py
@@ -222,6 +222,62 @@
         return lines
 
 
+# AXI error count
+
+AXI_IDS = (0, 1, 2)
+COUNT_LIMIT = 0xFFFF
+
+
+class AxiErrorCount:
+    """AXI_ERROR_COUNT as the R beats taken by the block move it.
+
+    A burst with at least one beat that is not OKAY adds one, at its last
+    beat, and the count stops at 0xFFFF. Beats of the three IDs may
+    interleave, so each ID keeps a flag from its first error beat to its last
+    beat. The core reset clears the flags and the count.
+    """
+
+    def __init__(self):
+        self.count = 0
+        self.failing = dict.fromkeys(AXI_IDS, False)
+
+    def reset(self):
+        self.count = 0
+        self.failing = dict.fromkeys(AXI_IDS, False)
+
+    def beat(self, burst_id, error, last):
+        if burst_id not in self.failing:
+            raise ValueError("R beat with ID %d, which the block never issues" % burst_id)
+        failed = self.failing[burst_id] or error
+        self.failing[burst_id] = failed and not last
+        if failed and last:
+            self.count = min(self.count + 1, COUNT_LIMIT)
+        return self.count
+
+
+def burst_of_beat(config, address):
+    """Beat addresses of the tile row or mesh row burst that holds a beat of this frame."""
+    for eye in EYES:
+        for row in range(config.mesh_rows):
+            beats = mesh_row_beat_addresses(config, eye, row)
+            if address in beats:
+                return beats
+    line, column = divmod(address - config.source_base, config.source_stride)
+    if not 0 <= line < config.source_height:
+        raise ValueError("beat %#x lies in no burst of the frame" % address)
+    first = address - column % 32
+    return [first, first + BEAT_BYTES]
+
+
+def error_bursts(config, error_beats):
+    """Bursts that hold error beats, as {first beat address: positions of the error beats in the burst}."""
+    bursts = {}
+    for address in error_beats:
+        beats = burst_of_beat(config, address)
+        bursts.setdefault(beats[0], []).append(beats.index(address))
+    return {first: sorted(positions) for first, positions in bursts.items()}
+
+
 def round_up(value, step):
     return (value + step - 1) // step * step
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -328,6 +328,45 @@
                 config, meshes, image_seed=2, error_beats=errors)
 
 
+
+def mesh_middle_error_case():
+    """Mesh rows of nine vertices in three beats, with the middle beat of left mesh row 1 returned with an
+    error, so that its burst counts only at its last beat, which is OKAY."""
+    config = frame(view=(256, 32), source=(136, 40), stride=544, source_offset=0x10000,
+                   mesh_offsets=(0x80000, 0x81000),
+                   fovea_left=(0, 0, 0, 0), fovea_right=(0, 0, 0, 0))
+    meshes = {
+        "left": affine_mesh(config, ("8.3", "6.55"), ("0.45", "0.02"), ("0.03", "0.5"), 71),
+        "right": affine_mesh(config, ("12.8", "6.8"), ("0.45", "0.02"), ("0.03", "0.5"), 72),
+    }
+    errors = model.mesh_row_beat_addresses(config, "left", 1)[1:2]
+    return Case("mesh_middle_error", "rows of nine vertices, with the middle beat of left mesh row 1 returned with an error",
+                config, meshes, image_seed=16, error_beats=errors)
+
+
+# Read on demand alone, by left cell 0, whose box is not prefetched
+INTERLEAVE_ERROR_TILE = ((8, 6), 0, 0)
+INTERLEAVE_ERROR_MESH_ROW = 3
+
+
+def interleave_error_case():
+    """Left cell 0 has a far corner, so its box exceeds 32 tiles and its tiles are read on demand (ID 0), while
+    the other boxes are prefetched (ID 1). Beat 0 of a tile row that only that cell reads and the last beat of
+    left mesh row 3, which band 2 needs first, are returned with an error."""
+    config = frame(view=(128, 96), source=(216, 112), stride=864, source_offset=0x10000,
+                   mesh_offsets=(0x80000, 0x81000),
+                   fovea_left=(0, 32, 0, 32), fovea_right=(0, 0, 0, 0))
+    left = affine_mesh(config, ("66.3", "56.55"), ("-0.45", "0.01"), ("0.02", "-0.5"), 81)
+    left[0, 0] = vertex_word(90, 80)
+    right = affine_mesh(config, ("166.3", "56.55"), ("-0.45", "0.01"), ("0.02", "-0.5"), 82)
+    (tile_x, tile_y), row, beat = INTERLEAVE_ERROR_TILE
+    errors = [model.tile_row_beats(config, tile_x, tile_y, row)[beat],
+              model.mesh_row_beat_addresses(config, "left", INTERLEAVE_ERROR_MESH_ROW)[-1]]
+    return Case("interleave_error",
+                "left cell 0 read on demand, with an error on the first beat of one of its tile rows and on the "
+                "last beat of left mesh row 3",
+                config, {"left": left, "right": right}, image_seed=17, error_beats=errors)
+
 def stride_case():
     config = frame(view=(64, 64), source=(300, 64), stride=1312, source_offset=0xFE0,
                    mesh_offsets=(0x80000, 0x81000),
@@ -458,6 +497,8 @@
         tile_error_case(),
         fovea_periphery_error_case(),
         mesh_beat_error_case(),
+        mesh_middle_error_case(),
+        interleave_error_case(),
         stride_case(),
         one_set_tall_case(),
         one_set_wide_case(),
@@ -543,6 +584,61 @@
                                      % (case.name, tile_x, tile_y, kind, eye))
 
 
+
+def check_error_bursts(case, config, memory):
+    """Each error case holds the bursts that its runs need, and each burst read once counts once.
+    Returns the number of bursts with an error beat."""
+    bursts = model.error_bursts(config, case.error_beats)
+    mesh_rows = {model.mesh_row_beat_addresses(config, eye, row)[0] for eye in EYES for row in range(config.mesh_rows)}
+    counter = model.AxiErrorCount()
+    for first, positions in bursts.items():
+        beats = model.burst_of_beat(config, first)
+        burst_id = 2 if first in mesh_rows else 0
+        for position in range(len(beats)):
+            counter.beat(burst_id, position in positions, position == len(beats) - 1)
+    if counter.count != len(bursts):
+        raise AssertionError("%s: %d error bursts count %d" % (case.name, len(bursts), counter.count))
+
+    def fail(fact):
+        raise AssertionError("%s: %s" % (case.name, fact))
+
+    if case.name == "tile_error" and [len(positions) for positions in bursts.values()] != [2]:
+        fail("the error beats are not the two beats of one burst")
+    if case.name == "mesh_middle_error":
+        (first, positions), = bursts.items()
+        if len(positions) != 1 or not 0 < positions[0] < len(model.burst_of_beat(config, first)) - 1:
+            fail("the error is not on a middle beat of its mesh row")
+    if case.name == "interleave_error":
+        check_interleave_error(case, config, memory, bursts)
+    return len(bursts)
+
+
+def check_interleave_error(case, config, memory, bursts):
+    """The tile row's error is on its first beat only, and the tile is read by left cell 0 alone and lies in no
+    box of 32 tiles or fewer, so it is read on demand alone. Left cell 0's box is not prefetched, other boxes
+    are. The mesh row's error is on its last beat only, of two or more."""
+    (tile_x, tile_y), row, beat = INTERLEAVE_ERROR_TILE
+    tile_first = model.tile_row_beats(config, tile_x, tile_y, row)[0]
+    mesh_beats = model.mesh_row_beat_addresses(config, "left", INTERLEAVE_ERROR_MESH_ROW)
+    if bursts != {tile_first: [0], mesh_beats[0]: [len(mesh_beats) - 1]} or len(mesh_beats) < 2:
+        raise AssertionError("%s: the error bursts are not the tile row and mesh row intended" % case.name)
+    key = tile_y << 9 | tile_x
+    cells = config.view_width // 32 * config.view_height // 32
+    for eye in EYES:
+        eye_cells, keys = footprint_tiles(config, memory, eye)
+        readers = np.unique(eye_cells[np.any(keys == key, axis=1)])
+        if readers.tolist() != ([0] if eye == "left" else []):
+            raise AssertionError("%s: tile (%d, %d) is read by %s cells %s" % (case.name, tile_x, tile_y, eye, readers))
+        for cell in range(cells):
+            tx0, tx1, ty0, ty1 = box_tiles(config, memory, eye, cell)
+            prefetched = (tx1 - tx0 + 1) * (ty1 - ty0 + 1) <= 32
+            if (eye, cell) == ("left", 0) and prefetched:
+                raise AssertionError("%s: the left box of cell 0 is prefetched" % case.name)
+            if (eye, cell) != ("left", 0) and not prefetched:
+                raise AssertionError("%s: the %s box of cell %d is not prefetched" % (case.name, eye, cell))
+            if prefetched and tx0 <= tile_x <= tx1 and ty0 <= tile_y <= ty1:
+                raise AssertionError("%s: tile (%d, %d) lies in the %s box of cell %d" % (case.name, tile_x, tile_y, eye, cell))
+
 def check_bursts(config):
     """No tile row or mesh row burst may cross a 4 KB boundary."""
     assert config.source_base % 32 == 0 and config.source_stride % 32 == 0
@@ -773,12 +869,14 @@
 
     changed = None
     error_bits = None
+    error_bursts = None
     if case.error_beats:
         clean = model.frame_streams(config, build_memory(case, config, with_errors=False))
         changed = sum(int(np.count_nonzero(clean[eye] != streams[eye])) for eye in EYES)
         if changed == 0:
             raise AssertionError("%s: the error beats change no pixel" % case.name)
         error_bits = check_error_bits(case, config, memory, streams)
+        error_bursts = check_error_bursts(case, config, memory)
 
     if case.one_set:
         check_one_set(case, config, memory)
@@ -807,7 +905,8 @@
         write_lines(directory / "expect_r.hex", ["%08x" % word for word in streams["right"]])
         write_lines(directory / "errors.hex", ["%010x" % address for address in case.error_beats])
 
-    summary = dict(figures, tiles=tiles, bound=bound, changed=changed, error_bits=error_bits)
+    summary = dict(figures, tiles=tiles, bound=bound, changed=changed, error_bits=error_bits,
+                   error_bursts=error_bursts)
     if case.workload:
         summary["budget"] = min(figures["pixels_left"], figures["pixels_right"]) * 1000 // GOAL_MPIX_PER_S
     return summary
@@ -873,11 +972,14 @@
 cannot hold a cell's tiles, so there T counts, for every valid slot of an eye,
 the tiles that its footprint touches and the eye's previous slot did not.
 
-Each listed error beat is read at least once in the frame. The block fetches
-each mesh row once per frame, so ``mesh_error`` and ``mesh_beat_error`` add
-exactly one to AXI_ERROR_COUNT per frame. A tile row is read once per fill of
-its tile, which depends on the cache, so ``tile_error`` and
-``fovea_periphery_error`` add at least two.
+Each listed error beat is read at least once in the frame. AXI_ERROR_COUNT
+adds one for each burst that holds an error beat, at its last beat. The block
+fetches each mesh row once per frame, so ``mesh_error``, ``mesh_beat_error``
+and ``mesh_middle_error`` add exactly one per frame. A tile row is read once
+per fill of its tile, which depends on the cache, so ``tile_error`` adds at
+least one, and ``fovea_periphery_error`` and ``interleave_error`` at least
+two. The generator groups the error beats of each case into bursts and counts
+them with the model's error count (``AxiErrorCount``).
 
 For each error case the generator lets one data bit through at one error beat
 at a time, in place of zeros, and checks that the streams change for every
@@ -888,7 +990,34 @@
 vertices, and the tile cases cover bits 29:0 of each 32-bit lane. In
 ``mesh_beat_error`` each mesh row has five vertices in two beats. Beat 0 of
 right mesh row 1, which holds vertices 0 to 3, is returned with an error and
-beat 1 with OKAY, so that case covers all 128 bits.
+beat 1 with OKAY, so that case covers all 128 bits. ``mesh_middle_error``
+covers all 128 as well, and ``interleave_error`` bits 29:0 of each lane and
+bits 31:30 of lane 0.
+
+Error bursts
+------------
+
+``tile_error`` returns both beats of its tile row with an error, so one burst
+holds two error beats. In ``fovea_periphery_error`` the error of the fovea tile
+is on the last beat of its burst alone, and ``mesh_error`` has one-beat mesh
+rows, whose only beat is the last.
+
+``mesh_middle_error`` has a 256 x 32 view, so each mesh row has nine vertices
+in three beats. Beat 1 of left mesh row 1, which holds vertices 4 to 7, is
+returned with an error, and beats 0 and 2 with OKAY. The burst therefore
+counts at a clean last beat, and a testbench can hold that beat back to see
+the count wait for it. The frame has no other error burst.
+
+``interleave_error`` has a 128 x 96 view with mesh rows of five vertices in
+two beats. Vertex (0, 0) of the left mesh lies at (90, 80), so the left box of
+cell 0 holds 42 tiles and is not prefetched, and its tiles are read on demand
+(ID 0). Every other box holds at most 9 tiles and is prefetched (ID 1). Beat 0
+of row 0 of tile (8, 6) is returned with an error. Only left cell 0 reads that
+tile, and no prefetched box holds it, so it is read on demand alone. The last
+beat of left mesh row 3, which holds vertex 4, is returned with an error too.
+Rows 0 to 3 are requested at the frame start and row 3 is first needed by band
+2, so a testbench can hold that mesh row back until the tile row is read and
+return the two bursts beat by beat. The generator checks these facts.
 
 Errors in the fovea and the periphery
 -------------------------------------
@@ -1083,7 +1212,8 @@
             line += "  min cycles %d  budget at %d Mpx/s %d" % (
                 summary["slots"], GOAL_MPIX_PER_S, summary["budget"])
         if summary["changed"] is not None:
-            line += "  pixels changed by errors %d, data bits seen %d" % (summary["changed"], summary["error_bits"])
+            line += "  pixels changed by errors %d, data bits seen %d, error bursts %d" % (
+                summary["changed"], summary["error_bits"], summary["error_bursts"])
         print(line)
     (directory / "README.rst").write_text(readme_text(cases, summaries))
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -149,6 +149,70 @@
         self.assertEqual(int(stream[0]) & model.RGB_MASK, rgb(7, 8, 9))
 
 
+
+class ErrorCount(unittest.TestCase):
+
+    @staticmethod
+    def counts(beats):
+        """AXI_ERROR_COUNT after each beat, from (ID, error, last) triples; "reset" clears it."""
+        counter = model.AxiErrorCount()
+        seen = []
+        for beat in beats:
+            if beat == "reset":
+                counter.reset()
+            else:
+                counter.beat(*beat)
+            seen.append(counter.count)
+        return seen
+
+    def test_several_error_beats_count_once(self):
+        self.assertEqual(self.counts([(0, True, False), (0, True, True)]), [0, 1])
+        self.assertEqual(self.counts([(2, True, False), (2, True, False), (2, True, True)]), [0, 0, 1])
+
+    def test_error_on_a_middle_beat_counts_at_the_last(self):
+        self.assertEqual(self.counts([(2, False, False), (2, True, False), (2, False, True), (2, False, True)]),
+                         [0, 0, 1, 1])
+
+    def test_error_on_the_last_beat_alone(self):
+        self.assertEqual(self.counts([(1, False, False), (1, True, True)]), [0, 1])
+        self.assertEqual(self.counts([(2, True, True)]), [1])
+
+    def test_error_bursts_interleaved_beat_by_beat(self):
+        # IDs 2 and 0 take turns: each burst counts at its own last beat
+        beats = [(2, False, False), (0, True, False), (2, True, True), (0, False, True)]
+        self.assertEqual(self.counts(beats), [0, 0, 1, 2])
+
+    def test_clean_burst_inside_an_error_burst(self):
+        # The clean ID 1 burst ends while ID 0 has had its error, and adds nothing
+        beats = [(0, True, False), (1, False, False), (1, False, True), (0, False, True)]
+        self.assertEqual(self.counts(beats), [0, 0, 0, 1])
+
+    def test_reset_between_error_beat_and_last_beat(self):
+        # The bridge drops the burst with the reset; the next burst of that ID is clean
+        beats = [(2, True, False), "reset", (2, False, False), (2, False, True)]
+        self.assertEqual(self.counts(beats), [0, 0, 0, 0])
+
+    def test_saturation(self):
+        counter = model.AxiErrorCount()
+        for _ in range(model.COUNT_LIMIT + 2):
+            counter.beat(0, True, False)
+            counter.beat(0, False, True)
+        self.assertEqual(counter.count, 0xFFFF)
+        counter.beat(2, True, True)
+        self.assertEqual(counter.count, 0xFFFF)
+
+    def test_unknown_id(self):
+        with self.assertRaises(ValueError):
+            model.AxiErrorCount().beat(3, False, True)
+
+    def test_error_bursts_of_a_frame(self):
+        # Both beats of one tile row are one burst, and a mesh beat belongs to its row
+        config, _ = tiny_frame([[(0, 0), (0, 0)], [(0, 0), (0, 0)]], {})
+        tile_row = model.tile_row_beats(config, 0, 0, 2)
+        self.assertEqual(model.error_bursts(config, tile_row), {tile_row[0]: [0, 1]})
+        mesh_row = model.mesh_row_beat_addresses(config, "right", 1)
+        self.assertEqual(model.error_bursts(config, mesh_row + tile_row[1:]), {mesh_row[0]: [0], tile_row[0]: [1]})
+
 class WalkOrder(unittest.TestCase):
 
     def test_fovea_blocks(self):
@@ -252,7 +316,8 @@
     def test_error_cases(self):
         import make_cases
         for case in (make_cases.mesh_error_case(), make_cases.tile_error_case(),
-                     make_cases.fovea_periphery_error_case(), make_cases.mesh_beat_error_case()):
+                     make_cases.fovea_periphery_error_case(), make_cases.mesh_beat_error_case(),
+                     make_cases.mesh_middle_error_case(), make_cases.interleave_error_case()):
             with self.subTest(case=case.name):
                 self.check_case(case)
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,6 +11,8 @@
   than OKAY, in turn SLVERR, DECERR and EXOKAY. The first error beat after a
   case is loaded carries all ones and the others random data, which the block
   must take as zeros. Its latency, ordering and throttling are set by each run.
+  It can also hold back the last beat of a burst with an error beat, and let
+  two error bursts of different IDs meet and alternate beat by beat.
 - Two ``pixel_sink`` instances (east) stand for the compositor. Each compares
   every pixel it takes, in order, with ``expect_l.hex`` or ``expect_r.hex``.
 - The top drives the register port, ``frame_start`` and both resets.
@@ -63,6 +65,8 @@
      - Once STATUS shows no frame active or waiting, no burst is outstanding
        and neither stream is inside a frame. FRAME_COUNT, DROP_COUNT and
        AXI_ERROR_COUNT then read what the bench counted itself, up to 0xFFFF.
+       For AXI_ERROR_COUNT that is the bursts returned with at least one
+       error beat since the core reset.
 
 Runs
 ----
@@ -103,16 +107,18 @@
        eyes reading the same words.
    * - ``+test=axi +seed=3``
      - ``mesh_error``, ``tile_error``, ``fovea_periphery_error``,
-       ``mesh_beat_error``
+       ``mesh_beat_error``, ``mesh_middle_error``, ``interleave_error``
      - x4
      - Latency of 1 to 400 cycles per burst, IDs returned out of order and
        interleaved at any beat, arready 70% and idle R cycles 20%. Every error
        beat is read, every data bit is 1 in some error beat of each case, each
        of SLVERR, DECERR and EXOKAY is returned, and AXI_ERROR_COUNT equals the
-       error beats returned. ``fovea_periphery_error`` has one error beat in a
-       tile that only fovea pixels read and one in a tile that only periphery
-       pixels read, and ``mesh_beat_error`` an error on the first of two beats
-       of a mesh row. Each of those bursts has an OKAY beat beside the error.
+       bursts returned with an error beat. ``fovea_periphery_error`` has one
+       error beat in a tile that only fovea pixels read and one in a tile that
+       only periphery pixels read, and ``mesh_beat_error`` an error on the
+       first of two beats of a mesh row. Each of those bursts has an OKAY beat
+       beside the error. The error bursts of the last two cases are described
+       below (section Error bursts).
    * - ``+test=frame_starts +seed=4``
      - ``small``, ``fovea_full``, ``drain``
      - x2
@@ -137,7 +143,8 @@
        request held across it within 6 edges of its end, clears the registers
        and DROP_COUNT (from 0xFFFF), and ignores a start in its first cycle.
        Both resets together, with a frame waiting, leave the block idle. A
-       normal frame follows each reset.
+       normal frame follows each reset. Last, a core reset comes between the
+       error beat of a mesh row and its last beat (section Error bursts).
    * - ``+test=edges +seed=6``
      - ``edges``, ``edges_tall``, ``one_set_tall``, ``one_set_wide``,
        ``row_clamp``, ``probe_skip``, ``full_sets``
@@ -201,14 +208,25 @@
 
 The ``axi`` run ends by driving AXI_ERROR_COUNT to saturation with
 ``conflicts``, in which every source beat is made an error beat of the
-memory. Every pixel must then come out with its flags and R, G and B at zero.
-The memory answers in 1 to 20 cycles, out of order and interleaved, with
-arready always high and no idle R cycles, which keeps the R channel busy
-with error beats in most cycles. The frame repeats until two frames have
-ended with AXI_ERROR_COUNT at 0xFFFF, so that the second is spent wholly at
-saturation. After each frame the count must equal the error beats returned
-since the core reset, or 0xFFFF once they reach that. With seed 3 this takes
-12 frames, and the last read below saturation is above 62,000.
+memory. Every pixel must then come out with its flags and R, G and B at zero,
+and every tile row burst, of two error beats, counts once. The memory answers
+in 1 to 20 cycles, out of order and interleaved, with arready always high and
+no idle R cycles, which keeps the R channel busy with error beats in most
+cycles. The frame repeats until two frames have ended with AXI_ERROR_COUNT at
+0xFFFF, so that the second is spent wholly at saturation. After each frame
+the count must equal the bursts with an error beat returned since the core
+reset, or 0xFFFF once they reach that. With seed 3 this takes 23 frames of
+about 3,120 bursts and 7,000 cycles each, and the last read below saturation
+is above 62,000.
+
+Counting bursts makes saturation dearer than counting beats was. A tile row
+burst takes two R cycles, so 65,535 of them need at least 131,070 cycles,
+against the 65,535 that error beats needed. Every burst with more beats costs
+more, and the one-beat mesh rows of a view up to 96 pixels wide come only two
+per band and eye. The flood keeps the R channel busy in 89% of its cycles, so
+no other frame can save more than a tenth of its 161,000 cycles, and we kept
+it. The ``axi`` run grew from about 162,000 to 273,000 ``core_clk`` cycles,
+of which the frames of the new error cases take about 22,000.
 
 In the ``resets`` run a frame of ``small`` runs with a second start waiting,
 and ``frame_start`` is held high for 65,534 ``cfg_clk`` cycles, each of which
@@ -296,6 +314,23 @@
 that a tile row below the frame reads a line inside it, but not that it is
 line SH - 1, because no pixel uses those rows. Scan is not exercised.
 
+The error count's rules for events on one cycle (section Error bursts) are
+checked from the ports only where a run can place the events. No run can aim
+a status sample at the edge of an increment, because the sample crosses
+clocks, so the bench polls until the count shows the value it expects and
+does not judge which of two adjacent samples it read. The core reset within
+a burst uses a mesh row (ID 2) alone. The flags of IDs 0 and 1 are cleared
+by the same reset term but no run drops a tile row after its error beat. The
+beat by beat meeting pairs IDs 2 and 0 only, and a clean burst is placed
+inside an error burst only for IDs 0 and 1. Elsewhere error bursts of all
+three IDs interleave at random in the ``axi`` run and the flood. The reads
+inside a held burst rest on the status sample being younger than 60
+``core_clk`` cycles. The bench counts bursts with an error beat in the
+memory model, so a block that counted at the wrong beat of the right burst
+would be seen only by the held-beat reads. Unknown IDs are never returned,
+as the interface requires, so the block's handling of them is left to its
+assertion.
+
 FRAME_COUNT is not driven to saturation here, because 65,536 frames would
 take the bench hours. The frame control's own bench (below) drives it there.
 No run reads FRAME_COUNT above 14, so bits 15:4 of its path through the
@@ -383,10 +418,15 @@
      - The first of the two beats of right mesh row 1, in a 128x32 view whose
        mesh rows have five vertices, so that data bits 127:96 of an error beat
        reach a vertex
+   * - ``mesh_middle_error``
+     - The middle one of the three beats of left mesh row 1, in a 256x32 view
+   * - ``interleave_error``
+     - The first beat of a tile row that left cell 0 alone reads, on demand,
+       and the last of the two beats of left mesh row 3, in a 128x96 view
 
 For each case the generator checks that a single data bit let through in
 place of zeros changes the streams, for every bit that the block uses (96,
-120, 120 and 128 bits). Bits 31:30 of a source pixel are dropped by the
+120, 120, 128, 128 and 122 bits). Bits 31:30 of a source pixel are dropped by the
 block, so a leak there cannot be seen. The error flood at the end of the
 ``axi`` run gets non-zero data too and still expects black pixels.
 
@@ -394,3 +434,108 @@
 error case. The sign-off configuration holds this as a fault
 (``tests/faults/error_data_leak.patch``, which puts back 1.0's R queue), and
 the bench must fail on it.
+
+Error bursts
+------------
+
+From release 1.3 AXI_ERROR_COUNT counts bursts, not beats. A burst of ID 0,
+1 or 2 with at least one beat whose ``m_axi_rresp`` is not OKAY adds one, at
+its last beat, whatever its other beats return. The block keeps a flag for
+each ID from the first error beat of a burst to its last beat, because beats
+of different IDs may interleave. The memory model counts the same way, burst
+by burst, and the reference model holds the rule as ``AxiErrorCount``. The
+memory returns only the IDs that the block issued.
+
+Where events meet on one cycle, the bench expects this:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 66
+
+   * - Case
+     - Outcome
+   * - A burst's only error is on its last beat (a one-beat mesh row, or
+       beat 1 of a tile row)
+     - It counts. The port register takes the beat at edge t, ``axi_error``
+       is high for the cycle after edge t+1 and the count is one more from
+       edge t+2, as for a burst whose error came earlier.
+   * - Several error beats in one burst
+     - One, at the last beat.
+   * - Error bursts of different IDs interleaved, or a clean burst that ends
+       inside an error burst of another ID
+     - Each error burst counts once, at its own last beat. The clean burst
+       adds nothing.
+   * - Core reset between an error beat and its burst's last beat
+     - The burst never counts. The reset clears the flags and the count, and
+       the bridge drops the burst. AXI_ERROR_COUNT reads 0 from the first
+       cycle after the reset, and the next burst of that ID counts only if
+       it has an error beat of its own.
+   * - A burst with an error ends with the count at 0xFFFF
+     - The count stays at 0xFFFF.
+   * - The status sample is taken at the edge where the count increments
+     - The sample holds the count before the increment, because the frame
+       control loads it from the counter register at that edge. The next
+       sample, about 6 ``cfg_clk`` cycles later, holds the new count.
+
+The ``axi`` run adds three frames to the four error cases:
+
+- ``mesh_middle_error``. The memory holds the last beat of the failing mesh
+  row back for 150 cycles after its error beat. The bench reads
+  AXI_ERROR_COUNT 60 cycles into that wait, when the status sample is younger
+  than the error beat, and must see the old value. Once the last beat is in,
+  the count must be one more.
+- ``interleave_error``, first frame. The memory holds the failing mesh row
+  (ID 2) at the head of its ID until the failing tile row (ID 0) is ready,
+  and then returns the two beat by beat: mesh beat 0 (OKAY), tile beat 0
+  (error), mesh beat 1 (error, last) and tile beat 1 (OKAY, last). Both
+  bursts must count.
+- ``interleave_error``, second frame, with prefetches answered after 3000
+  cycles. The memory holds the last beat of the failing tile row until a
+  whole prefetch burst (ID 1, clean) has come after its error beat, and 150
+  cycles more. The bench reads AXI_ERROR_COUNT 60 cycles after that prefetch
+  burst and must see the old value, then one more once the last beat is in.
+
+At the end of the ``resets`` run the memory holds the last beat of the failing
+mesh row of ``mesh_middle_error`` back, and AXI_ERROR_COUNT must read 0 after
+the error beat. A core reset follows, and a read in the first cycle after it
+must give 0. A frame of ``small`` then runs, whose first mesh row is clean,
+and the count must still be 0 at its end.
+
+Each of these checks was seen to fail. With the bench of release 1.3 on the
+RTL of release 1.2, which counts every error beat, the ``axi`` run fails at
+``tile_error`` (AXI_ERROR_COUNT 3, expected 2), inside the held bursts of
+``mesh_middle_error`` and ``interleave_error`` (the count goes up at the
+error beat) and in every frame of the flood, and the ``resets`` run fails
+inside its held mesh row (1, expected 0). The other cases count the same on
+both releases, so faults planted in the 1.3 RTL stand for them. Each is a
+patch in ``tests/faults`` that applies to the patched copy:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 16 50
+
+   * - Fault
+     - Run failed
+     - First report
+   * - ``eco_without_rtl_patch.patch``, the copy built without its RTL
+       patch
+     - ``axi``, ``resets``
+     - As the 1.2 RTL above
+   * - ``eco_count_ignores_last_response.patch``, a burst counts only by an
+       error on an earlier beat
+     - ``axi``
+     - ``mesh_error`` reads 0, expected 1. ``fovea_periphery_error`` and
+       the meeting of ``interleave_error`` each come one short as well.
+   * - ``eco_flags_without_reset.patch``, the core reset leaves the flags
+     - ``resets``
+     - After the clean frame that follows the reset, 1, expected 0
+   * - ``eco_one_error_flag.patch``, one flag for all IDs, cleared by any
+       last beat
+     - ``axi``
+     - The meeting of ``interleave_error`` reads 7, expected 8, and the
+       held frame ends one short
+   * - ``eco_error_data_leak.patch``, the fault of
+       ``error_data_leak.patch`` on the 1.3 RTL
+     - ``axi``
+     - The first error case shows the error beat's data in its pixels
+
--- a/tb/axi_read_memory.sv
+++ b/tb/axi_read_memory.sv
@@ -32,11 +32,16 @@
   localparam logic [127:0] UNLISTED = 128'hC0DE_5EED_0BAD_F00D_DEAD_BEEF_1234_5678;
 
   typedef struct packed {
+    logic [31:0] serial;
     logic [3:0]  id;
     logic [39:0] address;
     logic [7:0]  length;
     logic [7:0]  beat;
     logic [63:0] ready_cycle;
+    logic [63:0] last_ready_cycle;
+    logic [63:0] first_cycle;
+    logic        failing;
+    logic        failing_early;
   } burst_t;
 
   // image
@@ -85,14 +90,45 @@
   int     bursts_returned [0:3];
   int     beats_returned;
   int     error_beats_returned;
+  int     error_bursts_returned;      // bursts with an error beat, counted at their last beat
   int     responses_returned [0:3];
   logic [127:0] error_data_returned;    // bits that were 1 in an error beat since the case was loaded
   int     late_accepted;
   longint late_returned_cycle;
   int     tile_rows_read [logic [39:0]];   // mask of the IDs that read each tile row
 
+  // The last beat of the next burst of hold_id with an error before its last
+  // beat waits hold_cycles from the edge that takes the beat before it. With
+  // hold_partner 0 to 2 it waits hold_cycles from the end of the first burst
+  // of that ID returned wholly after that edge, and at most hold_limit.
+  bit     hold_armed;
+  int     hold_id;
+  int     hold_cycles;
+  int     hold_partner;
+  int     hold_limit;
+  logic [31:0] hold_serial;
+  bit     holding;
+  bit     hold_done;
+  longint hold_start_cycle;
+  int     hold_error_bursts;          // error_bursts_returned when the hold began
+  int     hold_inside [0:3];          // bursts of each ID returned wholly inside the hold
+
+  // The next error burst of meet_first waits at the head of its ID until an
+  // error burst of meet_second is ready at the head of its own. The two then
+  // alternate beat by beat, meet_first first, and nothing else is returned.
+  bit     meet_armed;
+  int     meet_first;
+  int     meet_second;
+  longint meet_limit;
+  bit     meeting;
+  bit     meet_done;
+  logic [31:0] meet_serials [0:1];
+  int     meet_turn;
+  string  meet_order;
+
   burst_t pending [$];
   burst_t request_held;
+  int     serial_next;
   bit     request_waiting;
   bit     presenting;
   int     presented_index;
@@ -121,6 +157,7 @@
     late_low = '0;
     late_high = '0;
     late_latency = 0;
+    serial_next = 0;
     clear_state();
   end
 
@@ -170,6 +207,13 @@
     current_index = -1;
     beats_returned = 0;
     error_beats_returned = 0;
+    error_bursts_returned = 0;
+    hold_armed = 1'b0;
+    holding = 1'b0;
+    hold_done = 1'b0;
+    meet_armed = 1'b0;
+    meeting = 1'b0;
+    meet_done = 1'b0;
     for (int code = 0; code < 4; code++)
       responses_returned[code] = 0;
     late_accepted = 0;
@@ -432,6 +476,18 @@
     request.address = araddr;
     request.length = arlen;
     request.beat = 8'd0;
+    request.serial = 32'(serial_next);
+    serial_next++;
+    request.last_ready_cycle = '0;
+    request.first_cycle = '0;
+    request.failing = 1'b0;
+    request.failing_early = 1'b0;
+    for (int beat = 0; beat <= int'(arlen); beat++)
+      if (error_beat.exists(araddr + 40'(beat * 16))) begin
+        request.failing = 1'b1;
+        if (beat < int'(arlen))
+          request.failing_early = 1'b1;
+      end
     id_index = int'(arid[1:0]);
     request.ready_cycle = 64'(cycle + 1 + longint'(random_range(latency_min[id_index], latency_max[id_index])));
     if (is_late(request.address)) begin
@@ -453,26 +509,87 @@
       tile_rows_read[request.address] |= 1 << request.id;
   endfunction
 
+  function automatic bit beat_due(input int index);
+    if (longint'(pending[index].ready_cycle) > cycle + 1)
+      return 1'b0;
+    return pending[index].beat != pending[index].length || longint'(pending[index].last_ready_cycle) <= cycle + 1;
+  endfunction
+
+  function automatic int find_serial(input logic [31:0] serial);
+    foreach (pending[index])
+      if (pending[index].serial == serial)
+        return index;
+    return -1;
+  endfunction
+
+  // The two bursts of a meeting take turns while both are left
+  function automatic int meeting_beat();
+    int first;
+    int second;
+
+    first = find_serial(meet_serials[meet_turn]);
+    second = find_serial(meet_serials[1 - meet_turn]);
+    if (first < 0 && second < 0) begin
+      meeting = 1'b0;
+      meet_done = 1'b1;
+      return -1;
+    end
+    if (first >= 0 && beat_due(first))
+      return first;
+    if (second >= 0 && beat_due(second))
+      return second;
+    return -2;
+  endfunction
+
   // next burst to serve: a head of its ID whose latency has passed
   function automatic int choose_burst();
     int eligible [0:15];
     int eligible_count;
     bit seen [0:15];
+    int waiting;
+    int partner;
 
+    if (meeting) begin
+      waiting = meeting_beat();
+      if (waiting != -1)
+        return waiting < 0 ? -1 : waiting;
+    end
     if (!interleave && current_index >= 0)
-      return current_index;
+      return beat_due(current_index) ? current_index : -1;
     for (int id = 0; id < 16; id++)
       seen[id] = 1'b0;
     eligible_count = 0;
+    waiting = -1;
+    partner = -1;
     foreach (pending[index]) begin
       if (!seen[pending[index].id]) begin
         seen[pending[index].id] = 1'b1;
-        if (longint'(pending[index].ready_cycle) <= cycle + 1) begin
+        if (meet_armed && pending[index].failing && pending[index].beat == 8'd0 && beat_due(index)) begin
+          if (int'(pending[index].id) == meet_first)
+            waiting = index;
+          if (int'(pending[index].id) == meet_second)
+            partner = index;
+        end
+        if (beat_due(index) && !(meet_armed && pending[index].failing && pending[index].beat == 8'd0
+                                 && int'(pending[index].id) == meet_first)) begin
           eligible[eligible_count] = index;
           eligible_count++;
         end
       end
     end
+    if (waiting >= 0 && partner >= 0) begin
+      meet_armed = 1'b0;
+      meeting = 1'b1;
+      meet_serials[0] = pending[waiting].serial;
+      meet_serials[1] = pending[partner].serial;
+      meet_turn = 0;
+      meet_order = "";
+      return waiting;
+    end
+    if (meet_armed && cycle > meet_limit) begin
+      report($sformatf("no error burst of ID %0d was ready beside one of ID %0d", meet_second, meet_first));
+      meet_armed = 1'b0;
+    end
     if (eligible_count == 0)
       return -1;
     if (!reorder)
@@ -480,6 +597,23 @@
     return eligible[random_range(0, eligible_count - 1)];
   endfunction
 
+  task automatic arm_hold(input int id, input int cycles, input int partner, input int limit);
+    hold_armed = 1'b1;
+    hold_id = id;
+    hold_cycles = cycles;
+    hold_partner = partner;
+    hold_limit = limit;
+    hold_done = 1'b0;
+  endtask
+
+  task automatic arm_meet(input int first, input int second, input int wait_cycles);
+    meet_armed = 1'b1;
+    meet_first = first;
+    meet_second = second;
+    meet_limit = cycle + longint'(wait_cycles);
+    meet_done = 1'b0;
+  endtask
+
   function automatic void present(input int index);
     logic [39:0] address;
 
@@ -518,8 +652,25 @@
       error_beat[pending[index].address + 40'(int'(pending[index].beat) * 16)]++;
     end
     presenting = 1'b0;
+    if (meeting) begin
+      meet_order = {meet_order, $sformatf(" %0d.%0d", pending[index].id, pending[index].beat)};
+      if (pending[index].serial == meet_serials[meet_turn])
+        meet_turn = 1 - meet_turn;
+    end
+    if (pending[index].beat == 8'd0)
+      pending[index].first_cycle = 64'(cycle + 1);
     if (pending[index].beat == pending[index].length) begin
       bursts_returned[pending[index].id[1:0]]++;
+      if (pending[index].failing)
+        error_bursts_returned++;
+      if (holding && longint'(pending[index].last_ready_cycle) != 0) begin
+        holding = 1'b0;
+        hold_done = 1'b1;
+      end else if (holding && longint'(pending[index].first_cycle) > hold_start_cycle) begin
+        hold_inside[pending[index].id[1:0]]++;
+        if (int'(pending[index].id) == hold_partner && hold_inside[hold_partner] == 1 && find_serial(hold_serial) >= 0)
+          pending[find_serial(hold_serial)].last_ready_cycle = 64'(cycle + 1 + longint'(hold_cycles));
+      end
       if (is_late(pending[index].address))
         late_returned_cycle = cycle + 1;
       pending.delete(index);
@@ -527,6 +678,17 @@
     end else begin
       pending[index].beat = pending[index].beat + 8'd1;
       current_index = index;
+      if (hold_armed && int'(pending[index].id) == hold_id && pending[index].failing_early
+          && pending[index].beat == pending[index].length) begin
+        hold_armed = 1'b0;
+        holding = 1'b1;
+        hold_start_cycle = cycle + 1;
+        hold_error_bursts = error_bursts_returned;
+        hold_serial = pending[index].serial;
+        for (int id = 0; id < 4; id++)
+          hold_inside[id] = 0;
+        pending[index].last_ready_cycle = 64'(cycle + 1 + longint'(hold_partner < 0 ? hold_cycles : hold_limit));
+      end
     end
   endfunction
 
--- a/tb/hamilton_wrp_tb.sv
+++ b/tb/hamilton_wrp_tb.sv
@@ -33,6 +33,13 @@
   localparam real GOAL_MPIX_PER_S = 841.0;
 
   localparam int CFG_ACK_EDGES = 8;
+
+  // A held last beat waits HOLD_CYCLES. A read begun HOLD_SETTLE cycles into
+  // the hold returns a status sample taken after the error beat, and ends
+  // within about 40 cycles, before the last beat comes.
+  localparam int HOLD_CYCLES = 150;
+  localparam int HOLD_SETTLE = 60;
+  localparam int HOLD_LIMIT = 8000;
   localparam int RESET_GRACE_EDGES = 3;
   localparam int MAX_REGISTER_WRITES = 256;
   localparam logic [7:0] BASE_REGISTERS [0:2] = '{SOURCE_BASE_LOW, MESH_LEFT_BASE_LOW, MESH_RIGHT_BASE_LOW};
@@ -745,6 +752,61 @@
     u_memory.gap_percent = 20;
   endtask
 
+  // Every error beat of the case was read, and AXI_ERROR_COUNT holds the
+  // bursts with an error beat since the core reset
+  task automatic expect_error_case(input int frames);
+    wait_frames(frames, frame_bound());
+    wait_idle();
+    u_memory.check_error_beats_read();
+    if (u_memory.error_beats_returned == 0)
+      report($sformatf("case %s: no read returned an error", case_name));
+    expect_counters(frames, 0, u_memory.error_bursts_returned);
+    $display("case %s: %0d error beats in %0d bursts returned in the run so far", case_name,
+             u_memory.error_beats_returned, u_memory.error_bursts_returned);
+  endtask
+
+  // The memory holds back the last beat of a burst whose error came on an
+  // earlier beat. AXI_ERROR_COUNT must keep its value until that beat is in,
+  // and then go up by one. With inside_id 0 to 2, the memory returns a whole
+  // burst of that ID between the two beats, and the count is read after it.
+  task automatic expect_held_burst(input string what, input int inside_id);
+    logic [31:0] seen;
+    longint      limit;
+    int          held_count;
+
+    limit = core_cycle + frame_bound();
+    while (!u_memory.holding && !u_memory.hold_done && core_cycle < limit)
+      @(negedge core_clk);
+    if (!u_memory.holding) begin
+      report($sformatf("%s: no burst with an error beat had its last beat held", what));
+      return;
+    end
+    held_count = u_memory.hold_error_bursts;
+    while (inside_id >= 0 && u_memory.holding && u_memory.hold_inside[inside_id] == 0)
+      @(negedge core_clk);
+    wait_core_cycles(HOLD_SETTLE);
+    register_read(AXI_ERROR_COUNT, seen);
+    if (!u_memory.holding)
+      report($sformatf("%s: the held last beat came before the read of AXI_ERROR_COUNT ended", what));
+    else if (seen !== 32'(held_count))
+      report($sformatf("%s: AXI_ERROR_COUNT reads %h while the last beat of a burst with an error beat is held, %h expected",
+                       what, seen, held_count));
+    while (u_memory.holding && core_cycle < limit)
+      @(negedge core_clk);
+    if (inside_id >= 0 && u_memory.hold_inside[inside_id] == 0)
+      report($sformatf("%s: no burst of ID %0d was returned while the last beat was held", what, inside_id));
+
+    // Later error bursts may have come in since, which the frame end checks
+    limit = core_cycle + 2000;
+    register_read(AXI_ERROR_COUNT, seen);
+    while (seen === 32'(held_count) && core_cycle < limit)
+      register_read(AXI_ERROR_COUNT, seen);
+    if (seen !== 32'(held_count + 1) && !(seen > 32'(held_count + 1) && seen <= 32'(u_memory.error_bursts_returned)))
+      report($sformatf("%s: AXI_ERROR_COUNT reads %h after the held last beat, %h expected", what, seen, held_count + 1));
+    $display("%s: last beat held %0d cycles, AXI_ERROR_COUNT %0d before it and %0d after, bursts inside %0d/%0d/%0d",
+             what, HOLD_CYCLES, held_count, seen, u_memory.hold_inside[0], u_memory.hold_inside[1], u_memory.hold_inside[2]);
+  endtask
+
   task automatic run_axi();
     localparam string ERROR_CASES [0:3] = '{"mesh_error", "tile_error", "fovea_periphery_error", "mesh_beat_error"};
     localparam string RESPONSES [1:3] = '{"EXOKAY", "SLVERR", "DECERR"};
@@ -758,14 +820,48 @@
       write_case_registers();
       start_frame();
       frames++;
-      wait_frames(frames, frame_bound());
-      wait_idle();
-      u_memory.check_error_beats_read();
-      if (u_memory.error_beats_returned == 0)
-        report($sformatf("case %s: no read returned an error", case_name));
-      expect_counters(frames, 0, u_memory.error_beats_returned);
-      $display("case %s: %0d error beats returned in the run so far", case_name, u_memory.error_beats_returned);
+      expect_error_case(frames);
     end
+
+    // an error on the middle beat of a mesh row, counted at its last beat
+    load_case("mesh_middle_error");
+    write_case_registers();
+    u_memory.arm_hold(2, HOLD_CYCLES, -1, 0);
+    start_frame();
+    frames++;
+    expect_held_burst("mesh_middle_error", -1);
+    expect_error_case(frames);
+
+    // error bursts of IDs 2 and 0 beat by beat, each counted once
+    load_case("interleave_error");
+    write_case_registers();
+    u_memory.arm_meet(2, 0, int'(frame_bound()));
+    start_frame();
+    frames++;
+    expect_error_case(frames);
+    if (!u_memory.meet_done)
+      report("interleave_error: the error bursts of IDs 2 and 0 never met");
+    else
+      $display("interleave_error: beats of the error bursts as ID.beat:%s", u_memory.meet_order);
+
+    // A clean prefetch burst inside a demand burst whose last beat is held.
+    // Fixed latencies bring the failing mesh row in well before the tile
+    // row, and prefetches take 3000 cycles until the hold is over, so that
+    // some are outstanding when it begins.
+    set_latency(100, 100, 20, 20);
+    u_memory.latency_min[1] = 3000;
+    u_memory.latency_max[1] = 3000;
+    u_memory.arready_percent = 100;
+    u_memory.gap_percent = 0;
+    u_memory.arm_hold(0, HOLD_CYCLES, 1, HOLD_LIMIT);
+    start_frame();
+    frames++;
+    expect_held_burst("interleave_error", 1);
+    u_memory.latency_min[1] = 100;
+    u_memory.latency_max[1] = 100;
+    expect_error_case(frames);
+    axi_disorder();
+
     for (int code = 1; code < 4; code++)
       if (u_memory.responses_returned[code] == 0)
         report($sformatf("no beat was returned with %s", RESPONSES[code]));
@@ -1138,6 +1234,40 @@
     wait_frames(done, frame_bound());
     wait_idle();
     expect_counters(1, 0, 0);
+    run_error_reset(done);
+  endtask
+
+  // A core reset between the error beat of a mesh row and its last beat,
+  // which the memory holds back. The bridge drops the burst with the reset,
+  // and the next mesh row is clean, so AXI_ERROR_COUNT reads 0 from the first
+  // cycle after the reset on.
+  task automatic run_error_reset(input int frames_before);
+    longint limit;
+
+    load_case("mesh_middle_error");
+    write_case_registers();
+    u_memory.arm_hold(2, 100_000, -1, 0);
+    start_frame();
+    limit = core_cycle + frame_bound();
+    while (!u_memory.holding && core_cycle < limit)
+      @(negedge core_clk);
+    if (!u_memory.holding)
+      report("no mesh row with an error beat had its last beat held");
+    wait_core_cycles(HOLD_SETTLE);
+    expect_register(AXI_ERROR_COUNT, 32'h0, "AXI_ERROR_COUNT while the last beat of a mesh row with an error beat is held");
+    core_reset(16 + seed % 8);
+    expect_register(AXI_ERROR_COUNT, 32'h0, "AXI_ERROR_COUNT read in the first cycle after a core reset within a burst with an error beat");
+    u_left.frames_allowed = frames_before;
+    u_right.frames_allowed = frames_before;
+
+    load_case("small");
+    write_case_registers();
+    start_frame();
+    wait_frames(frames_before + 1, frame_bound());
+    wait_idle();
+    if (u_memory.bursts_returned[2] == 0)
+      report("no mesh row came after the core reset");
+    expect_counters(1, 0, 0);
   endtask
 
   task automatic run_registers();
@@ -1357,15 +1487,16 @@
     start_frame();
     wait_frames(1, frame_bound());
     wait_idle();
-    expect_counters(1, 0, u_memory.error_beats_returned);
+    expect_counters(1, 0, u_memory.error_bursts_returned);
   endtask
 
   // Every source beat of conflicts is an error beat, so each pixel keeps its
-  // flags and is black. The frames repeat until AXI_ERROR_COUNT has reached
-  // 0xFFFF, and once more after that. The memory answers within 20 cycles
-  // without gaps, which keeps the R channel busy.
+  // flags and is black, and every tile row burst counts once. The frames
+  // repeat until AXI_ERROR_COUNT has reached 0xFFFF, and once more after
+  // that. The memory answers within 20 cycles without gaps, which keeps the
+  // R channel busy.
   task automatic run_error_flood(input int frames_before);
-    localparam int MAX_FRAMES = 20;
+    localparam int MAX_FRAMES = 40;
     logic [39:0] source_end;
     int          frames;
     int          saturated_frames;
@@ -1391,17 +1522,18 @@
       frames++;
       wait_frames(frames, frame_bound());
       wait_idle();
-      if (u_memory.error_beats_returned < 32'hFFFF) begin
-        expect_counters(frames, 0, u_memory.error_beats_returned);
+      if (u_memory.error_bursts_returned < 32'hFFFF) begin
+        expect_counters(frames, 0, u_memory.error_bursts_returned);
       end else begin
         expect_counters(frames, 0, 32'hFFFF);
         saturated_frames++;
       end
     end
     if (saturated_frames < 2)
-      report($sformatf("%0d error beats after %0d frames, too few to saturate AXI_ERROR_COUNT", u_memory.error_beats_returned, frames));
+      report($sformatf("%0d error bursts after %0d frames, too few to saturate AXI_ERROR_COUNT", u_memory.error_bursts_returned, frames));
     else
-      $display("%0d error beats returned in %0d frames", u_memory.error_beats_returned, frames);
+      $display("%0d error bursts (%0d beats) returned in %0d frames", u_memory.error_bursts_returned,
+               u_memory.error_beats_returned, frames);
   endtask
 
   // main sequence
