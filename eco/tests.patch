--- a/model/hamilton_wrp_model.py
+++ b/model/hamilton_wrp_model.py
@@ -149,11 +149,17 @@
 # Memory image
 
 class Memory:
-    """The 1 MB test window as 32-bit words, with a defined flag per 16-byte beat."""
+    """The 1 MB test window as 32-bit words, with a defined flag and an error flag per 16-byte beat.
+
+    A beat with the error flag is returned with a response other than OKAY.
+    The block takes its data as zeros, so it reads as zeros here, whatever
+    the words hold.
+    """
 
     def __init__(self):
         self.words = np.zeros(WINDOW_BYTES // 4, dtype=np.uint32)
         self.defined = np.zeros(WINDOW_BYTES // BEAT_BYTES, dtype=bool)
+        self.error = np.zeros(WINDOW_BYTES // BEAT_BYTES, dtype=bool)
 
     @staticmethod
     def word_index(address):
@@ -174,19 +180,19 @@
         self.words[index] = values
         self.defined[beats] = True
 
-    def zero_beat(self, address):
+    def set_error(self, address, error=True):
         if address % BEAT_BYTES:
             raise ValueError("unaligned beat address")
         index = int(self.word_index(address))
         if not self.defined[index >> 2]:
             raise ValueError("beat %#x holds nothing" % address)
-        self.words[index:index + 4] = 0
+        self.error[index >> 2] = error
 
     def read_words(self, addresses):
         index = self.word_index(addresses)
         if not np.all(self.defined[index >> 2]):
             raise ValueError("read of an undefined beat")
-        return self.words[index].astype(np.int64)
+        return np.where(self.error[index >> 2], 0, self.words[index]).astype(np.int64)
 
     def read_word(self, address):
         return int(self.read_words(np.array([address]))[0])
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -2,6 +2,7 @@
 """Write the testbench's cases into tests/cases from the reference model."""
 
 import argparse
+import dataclasses
 import filecmp
 import random
 import sys
@@ -283,17 +284,50 @@
 def mesh_error_case():
     config = small_config()
     errors = model.mesh_row_beat_addresses(config, "left", 1)
-    return Case("mesh_error", "as small, with left mesh row 1 returning SLVERR and zeros",
+    return Case("mesh_error", "as small, with left mesh row 1 returned with an error",
                 config, small_meshes(config), image_seed=2, error_beats=errors)
 
 
 def tile_error_case():
     config = small_config()
     errors = model.tile_row_beats(config, tile_x=16, tile_y=11, row=3)
-    return Case("tile_error", "as small, with row 3 of source tile (16, 11) returning SLVERR and zeros",
+    return Case("tile_error", "as small, with row 3 of source tile (16, 11) returned with an error",
                 config, small_meshes(config), image_seed=2, error_beats=errors)
 
 
+# Error beats as (tile, row, beat of the row)
+FOVEA_ERROR_BEAT = ((15, 12), 6, 1)
+PERIPHERY_ERROR_BEAT = ((18, 11), 5, 0)
+
+
+def fovea_periphery_error_case():
+    """The frame of small with both foveas over the same source region, so that some tiles are read by
+    fovea pixels alone and others by periphery pixels alone, in both eyes."""
+    config = dataclasses.replace(small_config(),
+                                 fovea_left=Fovea(16, 48, 16, 48), fovea_right=Fovea(0, 32, 16, 48))
+    errors = [model.tile_row_beats(config, tile[0], tile[1], row)[beat]
+              for tile, row, beat in (FOVEA_ERROR_BEAT, PERIPHERY_ERROR_BEAT)]
+    return Case("fovea_periphery_error",
+                "as small with the foveas moved, one beat returned with an error in a tile of fovea pixels "
+                "and one in a tile of periphery pixels",
+                config, small_meshes(config), image_seed=2, error_beats=errors)
+
+
+def mesh_beat_error_case():
+    """Mesh rows of five vertices in two beats, of which only the first of one row has an error, so that
+    the fourth vertex of an error beat is in use."""
+    config = frame(view=(128, 32), source=(198, 150), stride=800, source_offset=0x10000,
+                   mesh_offsets=(0x80000, 0x81000),
+                   fovea_left=(32, 64, 0, 32), fovea_right=(64, 96, 0, 32))
+    meshes = {
+        "left": affine_mesh(config, ("40.3", "70.55"), ("0.78", "-0.11"), ("0.13", "0.81"), 61),
+        "right": affine_mesh(config, ("52.8", "70.8"), ("0.78", "-0.11"), ("0.13", "0.81"), 62),
+    }
+    errors = model.mesh_row_beat_addresses(config, "right", 1)[:1]
+    return Case("mesh_beat_error", "rows of five vertices, with beat 0 of right mesh row 1 returned with an error",
+                config, meshes, image_seed=2, error_beats=errors)
+
+
 def stride_case():
     config = frame(view=(64, 64), source=(300, 64), stride=1312, source_offset=0xFE0,
                    mesh_offsets=(0x80000, 0x81000),
@@ -422,6 +456,8 @@
         fovea_full_case(),
         mesh_error_case(),
         tile_error_case(),
+        fovea_periphery_error_case(),
+        mesh_beat_error_case(),
         stride_case(),
         one_set_tall_case(),
         one_set_wide_case(),
@@ -441,10 +477,72 @@
         model.place_mesh(memory, config, eye, case.meshes[eye])
     if with_errors:
         for address in case.error_beats:
-            memory.zero_beat(address)
+            memory.set_error(address)
     return memory
 
 
+def used_beat_bits(config, address):
+    """Bits of a beat that the block can use: every vertex of a mesh row, bits 29:0 of each source pixel."""
+    for eye in EYES:
+        for row in range(config.mesh_rows):
+            beats = model.mesh_row_beat_addresses(config, eye, row)
+            if address in beats:
+                lanes = min(4, config.mesh_columns - 4 * beats.index(address))
+                return (1 << 32 * lanes) - 1
+    return sum(model.RGB_MASK << 32 * lane for lane in range(4))
+
+
+def check_error_bits(case, config, memory, streams):
+    """A single data bit let through at any error beat, in place of zeros, changes the streams, for every
+    bit that the block uses in some error beat of the case. Returns how many bits of the bus that is."""
+    seen = 0
+    used = 0
+    for address in case.error_beats:
+        index = int(model.Memory.word_index(address))
+        used |= used_beat_bits(config, address)
+        memory.set_error(address, False)
+        kept = memory.words[index:index + 4].copy()
+        try:
+            for bit in range(128):
+                memory.words[index:index + 4] = [(1 << bit) >> 32 * lane & 0xFFFFFFFF for lane in range(4)]
+                leaked = model.frame_streams(config, memory)
+                if any(np.any(leaked[eye] != streams[eye]) for eye in EYES):
+                    seen |= 1 << bit
+        finally:
+            memory.words[index:index + 4] = kept
+            memory.set_error(address)
+    if seen != used:
+        raise AssertionError("%s: a leak of data bits %#x of the error beats changes no pixel"
+                             % (case.name, used & ~seen))
+    return bin(seen).count("1")
+
+
+def check_fovea_periphery_error(case, config, memory, clean):
+    """The fovea error beat lies in a tile that only fovea pixels read and changes fovea pixels alone, and the
+    periphery error beat the same for periphery pixels, each in both eyes."""
+    frame_slots = model.walk(config)
+    for periphery, ((tile_x, tile_y), row, beat) in ((False, FOVEA_ERROR_BEAT), (True, PERIPHERY_ERROR_BEAT)):
+        kind = "periphery" if periphery else "fovea"
+        key = tile_y << 9 | tile_x
+        for eye in EYES:
+            flags = frame_slots.periphery[eye][frame_slots.valid[eye]]
+            _, keys = footprint_tiles(config, memory, eye)
+            readers = np.any(keys == key, axis=1)
+            if not np.any(readers) or np.any(flags[readers] != periphery):
+                raise AssertionError("%s: tile (%d, %d) is not read by %s pixels of the %s eye alone"
+                                     % (case.name, tile_x, tile_y, kind, eye))
+
+        single = build_memory(case, config, with_errors=False)
+        single.set_error(model.tile_row_beats(config, tile_x, tile_y, row)[beat])
+        streams = model.frame_streams(config, single)
+        for eye in EYES:
+            flags = frame_slots.periphery[eye][frame_slots.valid[eye]]
+            changed = streams[eye] != clean[eye]
+            if not np.any(changed) or np.any(flags[changed] != periphery):
+                raise AssertionError("%s: the error beat of tile (%d, %d) does not change %s pixels of the %s eye alone"
+                                     % (case.name, tile_x, tile_y, kind, eye))
+
+
 def check_bursts(config):
     """No tile row or mesh row burst may cross a 4 KB boundary."""
     assert config.source_base % 32 == 0 and config.source_stride % 32 == 0
@@ -657,7 +755,7 @@
     path.write_text("".join(line + "\n" for line in lines))
 
 
-def write_case(case, directory):
+def write_case(case, directory, write=True):
     writes = case.writes or model.register_writes(case.config)
     config = model.decode_registers(writes)
     if config != case.config:
@@ -674,11 +772,13 @@
     spot_check(case, config, memory, streams)
 
     changed = None
+    error_bits = None
     if case.error_beats:
         clean = model.frame_streams(config, build_memory(case, config, with_errors=False))
         changed = sum(int(np.count_nonzero(clean[eye] != streams[eye])) for eye in EYES)
         if changed == 0:
             raise AssertionError("%s: the error beats change no pixel" % case.name)
+        error_bits = check_error_bits(case, config, memory, streams)
 
     if case.one_set:
         check_one_set(case, config, memory)
@@ -693,18 +793,21 @@
         check_row_clamp(case, config, memory)
     if case.name == "full_sets":
         check_full_sets(case, config, memory)
+    if case.name == "fovea_periphery_error":
+        check_fovea_periphery_error(case, config, memory, clean)
     bound = cycle_bound(config, figures, tiles)
 
-    directory.mkdir(parents=True, exist_ok=True)
-    write_lines(directory / "regs.hex", ["%02x%08x" % (address, value) for address, value in writes])
-    write_lines(directory / "mem.hex", memory.hex_lines())
-    write_lines(directory / "counts.hex", ["%08x" % value for value in (
-        figures["pixels_left"], figures["pixels_right"], len(case.error_beats), bound)])
-    write_lines(directory / "expect_l.hex", ["%08x" % word for word in streams["left"]])
-    write_lines(directory / "expect_r.hex", ["%08x" % word for word in streams["right"]])
-    write_lines(directory / "errors.hex", ["%010x" % address for address in case.error_beats])
+    if write:
+        directory.mkdir(parents=True, exist_ok=True)
+        write_lines(directory / "regs.hex", ["%02x%08x" % (address, value) for address, value in writes])
+        write_lines(directory / "mem.hex", memory.hex_lines())
+        write_lines(directory / "counts.hex", ["%08x" % value for value in (
+            figures["pixels_left"], figures["pixels_right"], len(case.error_beats), bound)])
+        write_lines(directory / "expect_l.hex", ["%08x" % word for word in streams["left"]])
+        write_lines(directory / "expect_r.hex", ["%08x" % word for word in streams["right"]])
+        write_lines(directory / "errors.hex", ["%010x" % address for address in case.error_beats])
 
-    summary = dict(figures, tiles=tiles, bound=bound, changed=changed)
+    summary = dict(figures, tiles=tiles, bound=bound, changed=changed, error_bits=error_bits)
     if case.workload:
         summary["budget"] = min(figures["pixels_left"], figures["pixels_right"]) * 1000 // GOAL_MPIX_PER_S
     return summary
@@ -755,9 +858,11 @@
      - The output pixel words of each eye in stream order, 8 digits each
        (bit 31 first pixel, bit 30 periphery, R, G, B in bits 29:0).
    * - ``errors.hex``
-     - Beat addresses, 10 digits each, whose reads must return SLVERR with zero
-       data. ``mem.hex`` holds zeros at those beats too. The file is empty when
-       the count is zero.
+     - Beat addresses, 10 digits each, whose reads must return a response other
+       than OKAY. The block takes the data of such a beat as zeros, and the
+       expected streams are computed that way, whatever data the memory
+       returns with it. ``mem.hex`` holds the image's own data at those beats.
+       The file is empty when the count is zero.
 
 The cycle ceiling is there to catch a hung frame, not to measure speed. It is
 2 x slots + 256 x T + 256 x (mesh rows) + 4096, where T is the number of
@@ -769,9 +874,35 @@
 the tiles that its footprint touches and the eye's previous slot did not.
 
 Each listed error beat is read at least once in the frame. The block fetches
-each mesh row once per frame, so ``mesh_error`` adds exactly one to
-AXI_ERROR_COUNT per frame. A tile row is read once per fill of its tile,
-which depends on the cache, so ``tile_error`` adds at least two.
+each mesh row once per frame, so ``mesh_error`` and ``mesh_beat_error`` add
+exactly one to AXI_ERROR_COUNT per frame. A tile row is read once per fill of
+its tile, which depends on the cache, so ``tile_error`` and
+``fovea_periphery_error`` add at least two.
+
+For each error case the generator lets one data bit through at one error beat
+at a time, in place of zeros, and checks that the streams change for every
+bit that the block uses in some error beat of the case. Those are bits 29:0
+of each source pixel in a tile row, and every bit of a vertex in a mesh row.
+A leak of such a bit alone is therefore seen when the memory returns ones
+there. ``mesh_error`` covers bits 95:0 of the bus, because its row holds three
+vertices, and the tile cases cover bits 29:0 of each 32-bit lane. In
+``mesh_beat_error`` each mesh row has five vertices in two beats. Beat 0 of
+right mesh row 1, which holds vertices 0 to 3, is returned with an error and
+beat 1 with OKAY, so that case covers all 128 bits.
+
+Errors in the fovea and the periphery
+-------------------------------------
+
+``fovea_periphery_error`` is the frame of ``small`` with the left fovea at x
+and y in [16, 48) and the right one at x in [0, 32) and y in [16, 48). The
+right mesh lies 12.5 source pixels to the right of the left one, so both
+foveas cover about the same source region. Tile (15, 12) is read by fovea
+pixels of both eyes and by no periphery pixel, and beat 1 of its row 6 is
+returned with an error. Tile (18, 11) is read by periphery pixels of both
+eyes and by no fovea pixel, and beat 0 of its row 5 is returned with an
+error. The other beat of each of those bursts is OKAY. The generator checks
+these facts, and that each error beat alone changes pixels of its own kind in
+both eyes and no other pixel.
 
 Register writes
 ---------------
@@ -935,20 +1066,24 @@
     return text
 
 
-def generate(directory):
+def generate(directory, only=None):
+    """Check every case and write the README; write the files of the cases named in only, or of all."""
     cases = all_cases()
+    unknown = set(only or ()) - {case.name for case in cases}
+    if unknown:
+        raise SystemExit("no such case: %s" % ", ".join(sorted(unknown)))
     summaries = {}
     for case in cases:
-        summary = write_case(case, directory / case.name)
+        summary = write_case(case, directory / case.name, write=only is None or case.name in only)
         summaries[case.name] = summary
-        line = "%-13s pixels %6d / %6d  slots %6d  tiles %5d  ceiling %8d" % (
+        line = "%-21s pixels %6d / %6d  slots %6d  tiles %5d  ceiling %8d" % (
             case.name, summary["pixels_left"], summary["pixels_right"], summary["slots"],
             summary["tiles"], summary["bound"])
         if case.workload:
             line += "  min cycles %d  budget at %d Mpx/s %d" % (
                 summary["slots"], GOAL_MPIX_PER_S, summary["budget"])
         if summary["changed"] is not None:
-            line += "  pixels changed by errors %d" % summary["changed"]
+            line += "  pixels changed by errors %d, data bits seen %d" % (summary["changed"], summary["error_bits"])
         print(line)
     (directory / "README.rst").write_text(readme_text(cases, summaries))
 
@@ -966,10 +1101,14 @@
     parser.add_argument("--output", type=Path, default=CASES_DIR)
     parser.add_argument("--check", action="store_true",
                         help="generate into a scratch folder and compare with --output")
+    parser.add_argument("--only", type=lambda names: names.split(","),
+                        help="write only these cases (comma-separated) and the README; every case is still checked")
     arguments = parser.parse_args()
+    if arguments.check and arguments.only:
+        parser.error("--check compares every case, so it takes no --only")
 
     if not arguments.check:
-        generate(arguments.output)
+        generate(arguments.output, arguments.only)
         return 0
 
     with tempfile.TemporaryDirectory() as scratch:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -105,6 +105,50 @@
         self.assertEqual(model.pixel_direct(config, memory, "left", 5, 9), rgb(1, 2, 3))
 
 
+class ErrorBeats(unittest.TestCase):
+
+    def test_source_beat_reads_zero(self):
+        # Every vertex (1, 2) puts every output pixel on source pixel (1, 2) exactly.
+        # Beat 0 of line 2 holds pixels 0..3 of that line, beat 1 the padding 4..7.
+        pixels = {(1, 2): rgb(100, 200, 300)}
+        vertex = (16, 32)
+        config, memory = tiny_frame([[vertex, vertex], [vertex, vertex]], pixels)
+        line = config.source_base + 2 * config.source_stride
+
+        memory.set_error(line + model.BEAT_BYTES)
+        self.assertEqual(memory.read_word(line + model.BEAT_BYTES), 0)
+        self.assertEqual(model.pixel_direct(config, memory, "left", 7, 3), rgb(100, 200, 300))
+
+        memory.set_error(line)
+        self.assertEqual(memory.read_word(line + 4), 0)
+        self.assertEqual(memory.beat(line), rgb(100, 200, 300) << 32)
+        self.assertEqual(model.pixel_direct(config, memory, "left", 7, 3), 0)
+        self.assertTrue(np.all(model.eye_stream(config, memory, "right") & model.RGB_MASK == 0))
+
+        memory.set_error(line, False)
+        self.assertEqual(model.pixel_direct(config, memory, "left", 7, 3), rgb(100, 200, 300))
+
+    def test_mesh_beat_gives_origin(self):
+        # An error on mesh row 0 makes V(0, 0) and V(1, 0) zero. Output (0, 0) then takes
+        # V(0, 0) alone, P = (0, 0), source pixel (0, 0). Output (0, 16) is halfway down:
+        # V(0, 1) = (1, 2) gives S = 16 * 32 * (16, 32), P = (32, 64), x0 = 0, fx = 32, y0 = 1, fy = 0,
+        # so R = lerp(0, 64, 32) = 32 from pixels (0, 1) and (1, 1).
+        pixels = {(0, 0): rgb(7, 8, 9), (1, 1): rgb(64, 0, 0), (1, 2): rgb(100, 200, 300)}
+        vertex = (16, 32)
+        config, memory = tiny_frame([[vertex, vertex], [vertex, vertex]], pixels)
+        self.assertEqual(model.pixel_direct(config, memory, "left", 0, 0), rgb(100, 200, 300))
+
+        memory.set_error(config.mesh_left_base)
+        vertex_x, vertex_y = model.read_mesh(config, memory, "left")
+        self.assertEqual(vertex_x.tolist(), [[0, 0], [16, 16]])
+        self.assertEqual(vertex_y.tolist(), [[0, 0], [32, 32]])
+        self.assertEqual(model.pixel_direct(config, memory, "left", 0, 0), rgb(7, 8, 9))
+        self.assertEqual(model.pixel_direct(config, memory, "left", 0, 16), rgb(32, 0, 0))
+        self.assertEqual(model.pixel_direct(config, memory, "right", 0, 0), rgb(100, 200, 300))
+        stream = model.eye_stream(config, memory, "left")
+        self.assertEqual(int(stream[0]) & model.RGB_MASK, rgb(7, 8, 9))
+
+
 class WalkOrder(unittest.TestCase):
 
     def test_fovea_blocks(self):
@@ -190,9 +234,8 @@
 
 class VectorizedAgainstDirect(unittest.TestCase):
 
-    def test_small_case(self):
+    def check_case(self, case):
         import make_cases
-        case = make_cases.small_case()
         memory = make_cases.build_memory(case, case.config)
         streams = model.frame_streams(case.config, memory)
         frame = model.walk(case.config)
@@ -202,6 +245,17 @@
                 self.assertEqual(int(streams[eye][index]) & model.RGB_MASK,
                                  model.pixel_direct(case.config, memory, eye, x, y))
 
+    def test_small_case(self):
+        import make_cases
+        self.check_case(make_cases.small_case())
+
+    def test_error_cases(self):
+        import make_cases
+        for case in (make_cases.mesh_error_case(), make_cases.tile_error_case(),
+                     make_cases.fovea_periphery_error_case(), make_cases.mesh_beat_error_case()):
+            with self.subTest(case=case.name):
+                self.check_case(case)
+
 
 if __name__ == "__main__":
     unittest.main(verbosity=2)
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,8 +7,10 @@
 neighbours around it:
 
 - ``axi_read_memory`` (west) serves the AR and R channels from a case's
-  ``mem.hex`` and returns SLVERR with zero data for the beats in
-  ``errors.hex``. Its latency, ordering and throttling are set by each run.
+  ``mem.hex``. The beats in ``errors.hex`` are returned with a response other
+  than OKAY, in turn SLVERR, DECERR and EXOKAY. The first error beat after a
+  case is loaded carries all ones and the others random data, which the block
+  must take as zeros. Its latency, ordering and throttling are set by each run.
 - Two ``pixel_sink`` instances (east) stand for the compositor. Each compares
   every pixel it takes, in order, with ``expect_l.hex`` or ``expect_r.hex``.
 - The top drives the register port, ``frame_start`` and both resets.
@@ -100,11 +102,17 @@
        so that output stalls begin at every phase after a conflict, then both
        eyes reading the same words.
    * - ``+test=axi +seed=3``
-     - ``mesh_error``, ``tile_error``
+     - ``mesh_error``, ``tile_error``, ``fovea_periphery_error``,
+       ``mesh_beat_error``
      - x4
      - Latency of 1 to 400 cycles per burst, IDs returned out of order and
        interleaved at any beat, arready 70% and idle R cycles 20%. Every error
-       beat is read, and AXI_ERROR_COUNT equals the SLVERR beats returned.
+       beat is read, every data bit is 1 in some error beat of each case, each
+       of SLVERR, DECERR and EXOKAY is returned, and AXI_ERROR_COUNT equals the
+       error beats returned. ``fovea_periphery_error`` has one error beat in a
+       tile that only fovea pixels read and one in a tile that only periphery
+       pixels read, and ``mesh_beat_error`` an error on the first of two beats
+       of a mesh row. Each of those bursts has an OKAY beat beside the error.
    * - ``+test=frame_starts +seed=4``
      - ``small``, ``fovea_full``, ``drain``
      - x2
--- a/tb/axi_read_memory.sv
+++ b/tb/axi_read_memory.sv
@@ -55,6 +55,10 @@
   int rready_bound;
   logic [31:0] random_state;
 
+  // Error data has its own generator, so that the traffic of a seed does not
+  // depend on how many error beats it returns.
+  logic [31:0] error_random_state;
+
   // bursts that start in [late_low, late_high) wait late_latency cycles
   logic [39:0] late_low;
   logic [39:0] late_high;
@@ -81,6 +85,8 @@
   int     bursts_returned [0:3];
   int     beats_returned;
   int     error_beats_returned;
+  int     responses_returned [0:3];
+  logic [127:0] error_data_returned;    // bits that were 1 in an error beat since the case was loaded
   int     late_accepted;
   longint late_returned_cycle;
   int     tile_rows_read [logic [39:0]];   // mask of the IDs that read each tile row
@@ -102,6 +108,7 @@
     rlast = 1'b0;
     layout_count = 0;
     random_state = 32'h1234_5678;
+    error_random_state = 32'h8765_4321;
     for (int id = 0; id < 4; id++) begin
       latency_min[id] = 100;
       latency_max[id] = 100;
@@ -129,6 +136,17 @@
     return random_state;
   endfunction
 
+  function automatic logic [127:0] random_error_data();
+    logic [127:0] data;
+    for (int lane = 0; lane < 4; lane++) begin
+      error_random_state ^= error_random_state << 13;
+      error_random_state ^= error_random_state >> 17;
+      error_random_state ^= error_random_state << 5;
+      data[32 * lane +: 32] = error_random_state;
+    end
+    return data;
+  endfunction
+
   function automatic int random_range(input int low, input int high);
     if (high <= low)
       return low;
@@ -152,6 +170,8 @@
     current_index = -1;
     beats_returned = 0;
     error_beats_returned = 0;
+    for (int code = 0; code < 4; code++)
+      responses_returned[code] = 0;
     late_accepted = 0;
     late_returned_cycle = 0;
     tile_rows_read.delete();
@@ -161,11 +181,14 @@
     end
   endfunction
 
-  // every listed error beat must have been read since the case was loaded
+  // Every listed error beat must have been read since the case was loaded,
+  // and every data bit must have been 1 in one of them.
   function automatic void check_error_beats_read();
     foreach (error_beat[address])
       if (error_beat[address] == 0)
         report($sformatf("error beat %h was never read", address));
+    if (error_beat.num() != 0 && error_data_returned != '1)
+      report($sformatf("data bits %h were 0 in every error beat returned", ~error_data_returned));
   endfunction
 
   function automatic int outstanding();
@@ -275,6 +298,7 @@
       memory[index] = listed[index] ? incoming[index] : '0;
     end
     error_beat.delete();
+    error_data_returned = '0;
     tile_rows_read.delete();
     layout_count = 0;
     read_error_beats({directory, "/errors.hex"}, beats_listed, 0);
@@ -465,9 +489,17 @@
     rvalid = 1'b1;
     rid = pending[index].id;
     rlast = pending[index].beat == pending[index].length;
+    // The block must take the data of an error beat as zeros. The first error
+    // beat after a case is loaded carries all ones, so that a leak of any bit
+    // shows, and the others carry random data. The responses take turns among
+    // SLVERR, DECERR and EXOKAY, since any but OKAY is an error.
     if (error_beat.exists(address)) begin
-      rresp = 2'b10;
-      rdata = '0;
+      case (error_beats_returned % 3)
+        0:       rresp = 2'b10;
+        1:       rresp = 2'b11;
+        default: rresp = 2'b01;
+      endcase
+      rdata = error_data_returned == '0 ? '1 : random_error_data();
     end else begin
       rresp = 2'b00;
       rdata = memory[address[19:4]];
@@ -479,8 +511,10 @@
 
     index = presented_index;
     beats_returned++;
+    responses_returned[rresp]++;
     if (rresp != 2'b00) begin
       error_beats_returned++;
+      error_data_returned |= rdata;
       error_beat[pending[index].address + 40'(int'(pending[index].beat) * 16)]++;
     end
     presenting = 1'b0;
--- a/tb/hamilton_wrp_tb.sv
+++ b/tb/hamilton_wrp_tb.sv
@@ -746,13 +746,15 @@
   endtask
 
   task automatic run_axi();
+    localparam string ERROR_CASES [0:3] = '{"mesh_error", "tile_error", "fovea_periphery_error", "mesh_beat_error"};
+    localparam string RESPONSES [1:3] = '{"EXOKAY", "SLVERR", "DECERR"};
     int frames;
 
     frames = 0;
     axi_disorder();
     bound_factor = 4.0;
-    for (int part = 0; part < 2; part++) begin
-      load_case(part == 0 ? "mesh_error" : "tile_error");
+    foreach (ERROR_CASES[part]) begin
+      load_case(ERROR_CASES[part]);
       write_case_registers();
       start_frame();
       frames++;
@@ -760,9 +762,13 @@
       wait_idle();
       u_memory.check_error_beats_read();
       if (u_memory.error_beats_returned == 0)
-        report($sformatf("case %s: no read returned SLVERR", case_name));
+        report($sformatf("case %s: no read returned an error", case_name));
       expect_counters(frames, 0, u_memory.error_beats_returned);
+      $display("case %s: %0d error beats returned in the run so far", case_name, u_memory.error_beats_returned);
     end
+    for (int code = 1; code < 4; code++)
+      if (u_memory.responses_returned[code] == 0)
+        report($sformatf("no beat was returned with %s", RESPONSES[code]));
   endtask
 
   task automatic run_frame_starts();
@@ -1436,6 +1442,7 @@
     // start-up would overwrite the seeds.
     repeat (40) @(posedge core_clk);
     u_memory.random_state = 32'h2545_F491 ^ (32'(seed) * 32'h0001_0DCD);
+    u_memory.error_random_state = 32'h6C07_8965 ^ (32'(seed) * 32'h0004_2F0B);
     u_left.random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0002_9A3B);
     u_right.random_state = 32'h7F4A_7C15 ^ (32'(seed) * 32'h0003_1F6D);
     #(core_half_ns / 3);
