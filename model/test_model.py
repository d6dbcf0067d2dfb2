#!/usr/bin/env python3
"""Self-checks of the reference model."""

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hamilton_wrp_model as model  # noqa: E402
from hamilton_wrp_model import WINDOW_BASE, Fovea, FrameConfig  # noqa: E402


def rgb(red, green, blue):
    return red << 20 | green << 10 | blue


def tiny_frame(vertices, source_pixels, fovea_left=(0, 0, 0, 0), fovea_right=(0, 0, 0, 0)):
    """A 32 x 32 view over a 4 x 4 source; vertices are four (x, y) pairs in 12.4 words."""
    config = FrameConfig(
        view_width=32, view_height=32, source_width=4, source_height=4,
        source_base=WINDOW_BASE, source_stride=32,
        mesh_left_base=WINDOW_BASE + 0x1000, mesh_right_base=WINDOW_BASE + 0x2000,
        mesh_stride=512, fovea_left=Fovea(*fovea_left), fovea_right=Fovea(*fovea_right))
    memory = model.Memory()

    # Columns 4..7 are 0x3FFFFFFF so that a missing clamp shows. Lines 4..7 are
    # not in memory at all, so a read of them raises.
    image = np.full((4, 8), 0x3FFFFFFF, dtype=np.uint32)
    image[:, :4] = 0
    for (x, y), value in source_pixels.items():
        image[y, x] = value
    model.place_source(memory, config, image)

    words = np.array([[x | y << 16 for x, y in row] for row in vertices], dtype=np.uint32)
    for eye in model.EYES:
        model.place_mesh(memory, config, eye, words)
    return config, memory


class HandComputedPixels(unittest.TestCase):

    def test_equal_corners(self):
        # Every vertex (1.5, 2.25): P = (96, 144), so x0 = 1, fx = 32, y0 = 2, fy = 16.
        # R: top lerp(100, 200, 32) = 150, bottom lerp(300, 401, 32) = 350.5 -> 351,
        #    out lerp(150, 351, 16) = 200.25 -> 200.
        # G: top and bottom lerp(0, 1, 32) = 0.5 -> 1, out 1.
        # B: top lerp(1023, 0, 32) = 511.5 -> 512, bottom lerp(0, 1023, 32) -> 512, out 512.
        vertex = (24, 36)
        pixels = {(1, 2): rgb(100, 0, 1023), (2, 2): rgb(200, 1, 0),
                  (1, 3): rgb(300, 0, 0), (2, 3): rgb(401, 1, 1023)}
        config, memory = tiny_frame([[vertex, vertex], [vertex, vertex]], pixels)
        expected = rgb(200, 1, 512)
        for x, y in [(0, 0), (17, 5), (31, 31)]:
            self.assertEqual(model.pixel_direct(config, memory, "left", x, y), expected)
        stream = model.eye_stream(config, memory, "left")
        self.assertEqual(int(stream[0]), model.FIRST_BIT | model.PERIPHERY_BIT | expected)
        self.assertTrue(np.all(stream[1:] == model.PERIPHERY_BIT | expected))

    def test_mesh_rounds_half_up(self):
        # V(1, 0) and V(1, 1) are (0.25, 0), the rest (0, 0). At output (1, 0):
        # S_x = 1 * 32 * 4 = 128, exactly one half of 1/64, so P_x = 1 and fx = 1.
        # R: lerp(0, 32, 1) = 0.5 -> 1. At output (0, 0) P_x = 0 and R = 0.
        # The left fovea holds block (0, 0), so the stream starts (0, 0), (1, 0), (0, 1), (1, 1).
        pixels = {(1, 0): rgb(32, 0, 0)}
        config, memory = tiny_frame([[(0, 0), (4, 0)], [(0, 0), (4, 0)]], pixels,
                                    fovea_left=(0, 2, 0, 2))
        stream = model.eye_stream(config, memory, "left")
        self.assertEqual(int(stream[0]), model.FIRST_BIT)
        self.assertEqual(int(stream[1]), rgb(1, 0, 0))
        self.assertEqual(model.pixel_direct(config, memory, "left", 1, 0), rgb(1, 0, 0))

        # At output (3, 0): S_x = 3 * 32 * 4 = 384, 1.5/64 -> P_x = 2, R = lerp(0, 32, 2) = 1
        # At output (1, 2): S_x = 1 * 30 * 4 + 1 * 2 * 4 = 128 -> 1
        self.assertEqual(model.pixel_direct(config, memory, "left", 3, 0), rgb(1, 0, 0))
        self.assertEqual(model.pixel_direct(config, memory, "left", 1, 2), rgb(1, 0, 0))

    def test_clamp_at_last_pixel(self):
        # Vertices (3.5, 3.75) on a 4 x 4 source: x0 = 3 = SW-1 and y0 = 3 = SH-1, so all
        # four taps read pixel (3, 3) and the padding past the edge is never used.
        pixels = {(3, 3): rgb(777, 5, 1)}
        vertex = (56, 60)
        config, memory = tiny_frame([[vertex, vertex], [vertex, vertex]], pixels)
        self.assertEqual(model.pixel_direct(config, memory, "left", 0, 0), rgb(777, 5, 1))
        stream = model.eye_stream(config, memory, "right")
        self.assertTrue(np.all(stream & model.RGB_MASK == rgb(777, 5, 1)))

    def test_no_line_below_the_frame(self):
        # Line 4 of a 4-line source is not in memory, and row 6 of tile (0, 0) reads line 3
        config, memory = tiny_frame([[(0, 0), (0, 0)], [(0, 0), (0, 0)]], {})
        with self.assertRaises(ValueError):
            memory.read_word(config.source_base + 4 * config.source_stride)
        self.assertEqual(model.tile_row_beats(config, 0, 0, 6),
                         [config.source_base + 3 * config.source_stride,
                          config.source_base + 3 * config.source_stride + 16])

    def test_largest_coordinate(self):
        # Vertex 4095.9375 is P = 262140: x0 = 4095, fx = 60, clamped to SW-1.
        top = (0xFFFF, 0xFFFF)
        pixels = {(3, 3): rgb(1, 2, 3)}
        config, memory = tiny_frame([[top, top], [top, top]], pixels)
        px = model.interpolate(np.full((2, 2), 0xFFFF), np.array([5]), np.array([9]))
        self.assertEqual(int(px[0]), 262140)
        self.assertEqual(model.pixel_direct(config, memory, "left", 5, 9), rgb(1, 2, 3))


class ErrorBeats(unittest.TestCase):

    def test_source_beat_reads_zero(self):
        # Every vertex (1, 2) puts every output pixel on source pixel (1, 2) exactly.
        # Beat 0 of line 2 holds pixels 0..3 of that line, beat 1 the padding 4..7.
        pixels = {(1, 2): rgb(100, 200, 300)}
        vertex = (16, 32)
        config, memory = tiny_frame([[vertex, vertex], [vertex, vertex]], pixels)
        line = config.source_base + 2 * config.source_stride

        memory.set_error(line + model.BEAT_BYTES)
        self.assertEqual(memory.read_word(line + model.BEAT_BYTES), 0)
        self.assertEqual(model.pixel_direct(config, memory, "left", 7, 3), rgb(100, 200, 300))

        memory.set_error(line)
        self.assertEqual(memory.read_word(line + 4), 0)
        self.assertEqual(memory.beat(line), rgb(100, 200, 300) << 32)
        self.assertEqual(model.pixel_direct(config, memory, "left", 7, 3), 0)
        self.assertTrue(np.all(model.eye_stream(config, memory, "right") & model.RGB_MASK == 0))

        memory.set_error(line, False)
        self.assertEqual(model.pixel_direct(config, memory, "left", 7, 3), rgb(100, 200, 300))

    def test_mesh_beat_gives_origin(self):
        # An error on mesh row 0 makes V(0, 0) and V(1, 0) zero. Output (0, 0) then takes
        # V(0, 0) alone, P = (0, 0), source pixel (0, 0). Output (0, 16) is halfway down:
        # V(0, 1) = (1, 2) gives S = 16 * 32 * (16, 32), P = (32, 64), x0 = 0, fx = 32, y0 = 1, fy = 0,
        # so R = lerp(0, 64, 32) = 32 from pixels (0, 1) and (1, 1).
        pixels = {(0, 0): rgb(7, 8, 9), (1, 1): rgb(64, 0, 0), (1, 2): rgb(100, 200, 300)}
        vertex = (16, 32)
        config, memory = tiny_frame([[vertex, vertex], [vertex, vertex]], pixels)
        self.assertEqual(model.pixel_direct(config, memory, "left", 0, 0), rgb(100, 200, 300))

        memory.set_error(config.mesh_left_base)
        vertex_x, vertex_y = model.read_mesh(config, memory, "left")
        self.assertEqual(vertex_x.tolist(), [[0, 0], [16, 16]])
        self.assertEqual(vertex_y.tolist(), [[0, 0], [32, 32]])
        self.assertEqual(model.pixel_direct(config, memory, "left", 0, 0), rgb(7, 8, 9))
        self.assertEqual(model.pixel_direct(config, memory, "left", 0, 16), rgb(32, 0, 0))
        self.assertEqual(model.pixel_direct(config, memory, "right", 0, 0), rgb(100, 200, 300))
        stream = model.eye_stream(config, memory, "left")
        self.assertEqual(int(stream[0]) & model.RGB_MASK, rgb(7, 8, 9))



class ErrorCount(unittest.TestCase):

    @staticmethod
    def counts(beats):
        """AXI_ERROR_COUNT after each beat, from (ID, error, last) triples; "reset" clears it."""
        counter = model.AxiErrorCount()
        seen = []
        for beat in beats:
            if beat == "reset":
                counter.reset()
            else:
                counter.beat(*beat)
            seen.append(counter.count)
        return seen

    def test_several_error_beats_count_once(self):
        self.assertEqual(self.counts([(0, True, False), (0, True, True)]), [0, 1])
        self.assertEqual(self.counts([(2, True, False), (2, True, False), (2, True, True)]), [0, 0, 1])

    def test_error_on_a_middle_beat_counts_at_the_last(self):
        self.assertEqual(self.counts([(2, False, False), (2, True, False), (2, False, True), (2, False, True)]),
                         [0, 0, 1, 1])

    def test_error_on_the_last_beat_alone(self):
        self.assertEqual(self.counts([(1, False, False), (1, True, True)]), [0, 1])
        self.assertEqual(self.counts([(2, True, True)]), [1])

    def test_error_bursts_interleaved_beat_by_beat(self):
        # IDs 2 and 0 take turns: each burst counts at its own last beat
        beats = [(2, False, False), (0, True, False), (2, True, True), (0, False, True)]
        self.assertEqual(self.counts(beats), [0, 0, 1, 2])

    def test_clean_burst_inside_an_error_burst(self):
        # The clean ID 1 burst ends while ID 0 has had its error, and adds nothing
        beats = [(0, True, False), (1, False, False), (1, False, True), (0, False, True)]
        self.assertEqual(self.counts(beats), [0, 0, 0, 1])

    def test_reset_between_error_beat_and_last_beat(self):
        # The bridge drops the burst with the reset; the next burst of that ID is clean
        beats = [(2, True, False), "reset", (2, False, False), (2, False, True)]
        self.assertEqual(self.counts(beats), [0, 0, 0, 0])

    def test_saturation(self):
        counter = model.AxiErrorCount()
        for _ in range(model.COUNT_LIMIT + 2):
            counter.beat(0, True, False)
            counter.beat(0, False, True)
        self.assertEqual(counter.count, 0xFFFF)
        counter.beat(2, True, True)
        self.assertEqual(counter.count, 0xFFFF)

    def test_unknown_id(self):
        with self.assertRaises(ValueError):
            model.AxiErrorCount().beat(3, False, True)

    def test_error_bursts_of_a_frame(self):
        # Both beats of one tile row are one burst, and a mesh beat belongs to its row
        config, _ = tiny_frame([[(0, 0), (0, 0)], [(0, 0), (0, 0)]], {})
        tile_row = model.tile_row_beats(config, 0, 0, 2)
        self.assertEqual(model.error_bursts(config, tile_row), {tile_row[0]: [0, 1]})
        mesh_row = model.mesh_row_beat_addresses(config, "right", 1)
        self.assertEqual(model.error_bursts(config, mesh_row + tile_row[1:]), {mesh_row[0]: [0], tile_row[0]: [1]})

class WalkOrder(unittest.TestCase):

    def test_fovea_blocks(self):
        # Left fovea holds block (0, 0), both hold block (2, 0), the other 254 blocks
        # take one slot: 262 slots, 262 left pixels, 259 right pixels.
        vertex = (0, 0)
        config, memory = tiny_frame([[vertex, vertex], [vertex, vertex]], {},
                                    fovea_left=(0, 4, 0, 2), fovea_right=(2, 4, 0, 2))
        frame = model.walk(config)
        self.assertEqual(frame.slots, 262)
        self.assertEqual(model.frame_figures(config),
                         {"slots": 262, "pixels_left": 262, "pixels_right": 259})
        positions = list(zip(frame.x[:10].tolist(), frame.y[:10].tolist()))
        self.assertEqual(positions, [(0, 0), (1, 0), (0, 1), (1, 1), (2, 0), (3, 0), (2, 1), (3, 1),
                                     (4, 0), (6, 0)])
        self.assertEqual(frame.valid["right"][:8].tolist(), [True, False, False, False] + [True] * 4)
        self.assertEqual((int(frame.x[22]), int(frame.y[22])), (0, 2))

        left = model.eye_stream(config, memory, "left")
        right = model.eye_stream(config, memory, "right")
        self.assertEqual(int(left[0]) >> 30, 0b10)
        self.assertEqual(int(right[0]) >> 30, 0b11)
        self.assertEqual([int(w) >> 30 for w in right[1:6]], [0, 0, 0, 0, 1])
        self.assertEqual(int(np.count_nonzero(left & model.FIRST_BIT)), 1)

    def test_cells_then_bands(self):
        config = FrameConfig(64, 64, 4, 4, WINDOW_BASE, 32, WINDOW_BASE, WINDOW_BASE, 512,
                             Fovea(0, 0, 0, 0), Fovea(8, 2, 0, 64))
        frame = model.walk(config)
        self.assertEqual(frame.slots, 1024)
        self.assertEqual((int(frame.x[16]), int(frame.y[16])), (0, 2))
        self.assertEqual((int(frame.x[256]), int(frame.y[256])), (32, 0))
        self.assertEqual((int(frame.x[512]), int(frame.y[512])), (0, 32))

    def test_walk_matches_nested_loops(self):
        config = FrameConfig(96, 64, 4, 4, WINDOW_BASE, 32, WINDOW_BASE, WINDOW_BASE, 512,
                             Fovea(10, 50, 6, 40), Fovea(30, 96, 20, 4094))
        frame = model.walk(config)
        vectorized = list(zip(frame.x.tolist(), frame.y.tolist(),
                              frame.valid["left"].tolist(), frame.valid["right"].tolist(),
                              frame.periphery["left"].tolist(), frame.periphery["right"].tolist()))
        self.assertEqual(vectorized, model.walk_direct(config))


class Identities(unittest.TestCase):

    def test_lerp_exhaustive(self):
        a, b = np.meshgrid(np.arange(1024, dtype=np.int64), np.arange(1024, dtype=np.int64))
        for f in range(64):
            result = model.lerp(a, b, f)
            numerator = 64 * a + (b - a) * f

            # Nearest integer with ties up, and never outside [min, max]
            self.assertTrue(np.all(64 * result - 32 <= numerator))
            self.assertTrue(np.all(numerator < 64 * result + 32))
            self.assertTrue(np.all(result >= np.minimum(a, b)))
            self.assertTrue(np.all(result <= np.maximum(a, b)))
        self.assertTrue(np.all(model.lerp(a, b, 0) == a))
        self.assertTrue(np.all(model.lerp(a, b, 32) == (a + b + 1) >> 1))

    def test_mesh_rounding(self):
        generator = np.random.default_rng(7)
        vertex = generator.integers(0, 0x10000, size=(2, 2), dtype=np.int64)
        x, y = np.meshgrid(np.arange(32), np.arange(32))
        p = model.interpolate(vertex, x.ravel(), y.ravel())
        u, v = x.ravel(), y.ravel()
        total = ((32 - u) * (32 - v) * vertex[0, 0] + u * (32 - v) * vertex[0, 1]
                 + (32 - u) * v * vertex[1, 0] + u * v * vertex[1, 1])
        self.assertTrue(np.all(256 * p - 128 <= total))
        self.assertTrue(np.all(total < 256 * p + 128))
        self.assertTrue(np.all(p >= 4 * vertex.min()))
        self.assertTrue(np.all(p <= 4 * vertex.max()))
        self.assertEqual(int(p[0]), 4 * int(vertex[0, 0]))

    def test_registers_round_trip(self):
        config = FrameConfig(3840, 3840, 4095, 4095, WINDOW_BASE + 0x7FFE0, 0xFFE0,
                             WINDOW_BASE + 0xFFE00, (0xAB << 32) + 0x200, 0xFE00,
                             Fovea(2, 4094, 0, 3840), Fovea(4094, 0, 100, 102))
        writes = model.register_writes(config)
        self.assertEqual(writes[-1], (model.CONTROL, 1))
        self.assertEqual(model.decode_registers(writes), config)


class VectorizedAgainstDirect(unittest.TestCase):

    def check_case(self, case):
        import make_cases
        memory = make_cases.build_memory(case, case.config)
        streams = model.frame_streams(case.config, memory)
        frame = model.walk(case.config)
        for eye in model.EYES:
            valid = frame.valid[eye]
            for index, (x, y) in enumerate(zip(frame.x[valid].tolist(), frame.y[valid].tolist())):
                self.assertEqual(int(streams[eye][index]) & model.RGB_MASK,
                                 model.pixel_direct(case.config, memory, eye, x, y))

    def test_small_case(self):
        import make_cases
        self.check_case(make_cases.small_case())

    def test_error_cases(self):
        import make_cases
        for case in (make_cases.mesh_error_case(), make_cases.tile_error_case(),
                     make_cases.fovea_periphery_error_case(), make_cases.mesh_beat_error_case(),
                     make_cases.mesh_middle_error_case(), make_cases.interleave_error_case()):
            with self.subTest(case=case.name):
                self.check_case(case)


if __name__ == "__main__":
    unittest.main(verbosity=2)
