#!/usr/bin/env python3
"""Write the testbench's cases into tests/cases from the reference model."""

import argparse
import dataclasses
import filecmp
import random
import sys
import tempfile
from dataclasses import dataclass, field
from fractions import Fraction
from math import floor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hamilton_wrp_model as model  # noqa: E402
from hamilton_wrp_model import EYES, WINDOW_BASE, Fovea, FrameConfig  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
GOAL_MPIX_PER_S = 841
SPOT_CHECKS = 64


@dataclass
class Case:
    name: str
    purpose: str
    config: FrameConfig
    meshes: dict
    image_seed: int
    error_beats: list = field(default_factory=list)
    writes: list = None
    workload: bool = False
    one_set: bool = False


# Source image

def hash32(values):
    mask = np.uint64(0xFFFFFFFF)
    values = np.asarray(values, dtype=np.uint64) & mask
    values = values ^ (values >> np.uint64(16))
    values = (values * np.uint64(0x7FEB352D)) & mask
    values = values ^ (values >> np.uint64(15))
    values = (values * np.uint64(0x846CA68B)) & mask
    return (values ^ (values >> np.uint64(16))).astype(np.uint32)


def source_image(config, seed):
    """Gradients in R and G with a little noise, random B and bits 31:30; junk right of the frame."""
    rows = config.source_height
    columns = model.round_up(config.source_width, 8)
    y, x = np.indices((rows, columns), dtype=np.uint32)
    key = (np.uint32(seed) << np.uint32(24)) | (y << np.uint32(12)) | x
    noise = hash32(key).astype(np.int64)
    x = x.astype(np.int64)
    y = y.astype(np.int64)

    red = np.clip(x * 1024 // config.source_width + (noise & 63) - 32, 0, 1023)
    green = np.clip(y * 1024 // config.source_height + ((noise >> 6) & 63) - 32, 0, 1023)
    blue = (noise >> 12) & 1023
    image = (noise >> 30) << 30 | red << 20 | green << 10 | blue

    # Pixels past the last column get unrelated values so that a missing clamp shows
    outside = x >= config.source_width
    junk = hash32(key ^ np.uint32(0x80 << 24)).astype(np.int64)
    return np.where(outside, junk, image).astype(np.uint32)


# Meshes

def to_12_4(value):
    word = floor(Fraction(value) * 16 + Fraction(1, 2))
    if not 0 <= word <= 0xFFFF:
        raise ValueError("vertex coordinate %s outside 12.4" % value)
    return word


def vertex_word(x, y):
    return to_12_4(x) | to_12_4(y) << 16


def workload_mesh(config, eye, disparity):
    """Camera at 0.6 of the view's scale with barrel distortion, eyes apart by disparity(j)."""
    half_width = config.view_width // 2
    half_height = config.view_height // 2
    half_diagonal_squared = half_width ** 2 + half_height ** 2
    centre_x = Fraction(config.source_width) / 2
    centre_y = Fraction(config.source_height) / 2
    side = -1 if eye == "left" else 1
    words = np.zeros((config.mesh_rows, config.mesh_columns), dtype=np.uint32)
    for j in range(config.mesh_rows):
        for i in range(config.mesh_columns):
            ox = 32 * i - half_width
            oy = 32 * j - half_height
            radius_squared = Fraction(ox * ox + oy * oy, half_diagonal_squared)
            gain = Fraction(3, 5) * (1 - radius_squared / 16)
            x = centre_x + gain * ox + side * Fraction(disparity(j), 2)
            y = centre_y + gain * oy
            words[j, i] = vertex_word(x, y)
    return words


def affine_mesh(config, origin, per_x, per_y, jitter_seed):
    """Affine map of output to source pixels, each vertex moved by up to one pixel."""
    words = np.zeros((config.mesh_rows, config.mesh_columns), dtype=np.uint32)
    for j in range(config.mesh_rows):
        for i in range(config.mesh_columns):
            jitter = int(hash32((jitter_seed << 24) | (j << 12) | i)) & 0x3FF
            x = Fraction(origin[0]) + 32 * i * Fraction(per_x[0]) + 32 * j * Fraction(per_y[0])
            y = Fraction(origin[1]) + 32 * i * Fraction(per_x[1]) + 32 * j * Fraction(per_y[1])
            x += Fraction((jitter & 31) - 16, 16)
            y += Fraction((jitter >> 5) - 16, 16)
            words[j, i] = vertex_word(x, y)
    return words


def explicit_mesh(rows):
    return np.array([[vertex_word(Fraction(x), Fraction(y)) for x, y in row] for row in rows],
                    dtype=np.uint32)


def shifted(words, dx):
    """The same mesh moved by dx source pixels in x."""
    x = (words & 0xFFFF).astype(np.int64) + int(dx * 16)
    if np.any((x < 0) | (x > 0xFFFF)):
        raise ValueError("shifted mesh leaves 12.4")
    return ((words & 0xFFFF0000) | x).astype(np.uint32)


# Case definitions

def frame(view, source, stride, source_offset, mesh_offsets, fovea_left, fovea_right,
          mesh_stride=512):
    return FrameConfig(
        view_width=view[0], view_height=view[1],
        source_width=source[0], source_height=source[1],
        source_base=WINDOW_BASE + source_offset, source_stride=stride,
        mesh_left_base=WINDOW_BASE + mesh_offsets[0],
        mesh_right_base=WINDOW_BASE + mesh_offsets[1],
        mesh_stride=mesh_stride,
        fovea_left=Fovea(*fovea_left), fovea_right=Fovea(*fovea_right))


def workload_case(name, disparity, purpose):
    """Throughput workload.

    The view is 512 x 256 pixels per eye and the source frame 360 x 168 pixels
    (stride 1440 bytes at the window base). Vertex (i, j), i = 0..16, j = 0..8,
    sits at output pixel (32i, 32j). With ox = 32i - 256, oy = 32j - 128,
    r2 = (ox^2 + oy^2) / 81920 and g = 0.6 (1 - r2 / 16), its source position is
    x = 180 + g ox -+ d(j) / 2 (minus for the left eye, plus for the right eye)
    and y = 84 + g oy, each rounded half up to 1/16 pixel. The disparity d(j)
    is 24 + 4j source pixels (24 at the top edge, 56 at the bottom edge) for the
    workload, and a constant 40 or 44 for the fixed-disparity runs. The left
    fovea is x in [116, 396), y in [58, 198), a centred 280 x 140 rectangle
    (29.9% of the view), and the right fovea is the same rectangle 8 pixels to
    the right. Meshes are at window offsets 0xC0000 and 0xC2000 with a row
    pitch of 512 bytes. Every vertex lies inside the source frame, between
    x = 8 and x = 352 and between y = 8.1875 and y = 159.8125.
    """
    config = frame(view=(512, 256), source=(360, 168), stride=1440, source_offset=0,
                   mesh_offsets=(0xC0000, 0xC2000),
                   fovea_left=(116, 396, 58, 198), fovea_right=(124, 404, 58, 198))
    meshes = {eye: workload_mesh(config, eye, disparity) for eye in EYES}
    return Case(name, purpose, config, meshes, image_seed=1, workload=True)


def small_config():
    return frame(view=(64, 64), source=(198, 150), stride=800, source_offset=0x10000,
                 mesh_offsets=(0x80000, 0x81000),
                 fovea_left=(16, 40, 8, 36), fovea_right=(24, 48, 20, 52))


def small_meshes(config):
    return {
        "left": affine_mesh(config, ("100.3", "70.55"), ("0.78", "-0.11"), ("0.13", "0.81"), 11),
        "right": affine_mesh(config, ("112.8", "70.8"), ("0.78", "-0.11"), ("0.13", "0.81"), 12),
    }


def small_case():
    config = small_config()
    return Case("small", "directed tests (back-pressure, resets, frame starts, registers)",
                config, small_meshes(config), image_seed=2)


def shared_words_case():
    config = frame(view=(64, 64), source=(198, 150), stride=800, source_offset=0x10000,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(0, 32, 0, 64), fovea_right=(16, 64, 32, 64))
    left = small_meshes(config)["left"]
    return Case("shared_words", "identical meshes, so the eyes read the same words",
                config, {"left": left, "right": left.copy()}, image_seed=3)


def conflicts_case():
    config = frame(view=(128, 64), source=(432, 96), stride=1728, source_offset=0,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(32, 96, 16, 48), fovea_right=(40, 104, 16, 48))
    left = affine_mesh(config, ("40.5", "10.25"), ("1", "0.02"), ("-0.03", "1"), 21)
    return Case("conflicts", "right mesh 256 px right of the left, so the eyes want other words of one bank",
                config, {"left": left, "right": shifted(left, 256)}, image_seed=4)


def edges_case():
    config = frame(view=(96, 64), source=(4095, 8), stride=16384, source_offset=0,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(48, 96, 0, 64), fovea_right=(0, 48, 0, 32))
    left = explicit_mesh([
        [(4000.25, 2.5), (4060.5, 3), (4094, 14), (4095.9375, 15)],
        [(4010, 8), (4070.75, 15.5), (4095, 15.9375), (4095.9375, 20)],
        [(4020.125, 15), (4090, 100), (4095.9375, 4095.9375), (4095.9375, 4095.9375)],
    ])
    right = explicit_mesh([
        [(0, 0), (0.5, 0.25), (30.0625, 1), (64, 0)],
        [(0, 6.5), (1, 8), (33.5, 7.75), (70, 9)],
        [(0.0625, 15), (2, 15.9375), (40, 16), (4095.9375, 4095.9375)],
    ])
    return Case("edges", "4095-pixel-wide source, vertices at and past the last column and row",
                config, {"left": left, "right": right}, image_seed=5)


def edges_tall_case():
    config = frame(view=(64, 96), source=(6, 4095), stride=32, source_offset=0x20000,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(0, 64, 32, 96), fovea_right=(0, 32, 0, 96))
    left = explicit_mesh([
        [(4.5, 4000), (5, 4010.5), (5.9375, 4020)],
        [(3.25, 4050), (5.5, 4094), (7, 4094.5)],
        [(2, 4080), (4, 4095), (4095.9375, 4095.9375)],
        [(0, 4095.9375), (1, 4095.9375), (5, 4095.9375)],
    ])
    right = explicit_mesh([
        [(0, 0), (1.5, 0.5), (3, 1)],
        [(0.25, 1000), (2.5, 1500.25), (4.75, 2000.5)],
        [(1, 3000), (3, 3500), (5, 4000)],
        [(1.5, 4094), (4, 4095), (5.9375, 4095.9375)],
    ])
    return Case("edges_tall", "4095-line source 6 pixels wide, vertices past the last row",
                config, {"left": left, "right": right}, image_seed=6)


def fovea_config(fovea_left, fovea_right):
    return frame(view=(96, 64), source=(160, 120), stride=640, source_offset=0x40000,
                 mesh_offsets=(0x80000, 0x81000), mesh_stride=1024,
                 fovea_left=fovea_left, fovea_right=fovea_right)


def fovea_meshes(config):
    return {
        "left": affine_mesh(config, ("20.75", "15.125"), ("0.7", "-0.04"), ("0.05", "0.72"), 31),
        "right": affine_mesh(config, ("45", "15.5"), ("0.7", "-0.04"), ("0.05", "0.72"), 32),
    }


def fovea_empty_case():
    config = fovea_config((40, 40, 8, 40), (16, 48, 40, 20))
    return Case("fovea_empty", "empty rectangles, of zero width in the left eye and inverted in y in the right eye",
                config, fovea_meshes(config), image_seed=7)


def fovea_full_case():
    config = fovea_config((0, 96, 0, 64), (0, 4094, 0, 4094))
    writes = []
    for address, value in model.register_writes(config):
        # Set bits that the register map ignores or reads as zero
        extra = {
            model.VIEW_SIZE: 0x000A0015,
            model.SOURCE_BASE_LOW: 0x1F,
            model.SOURCE_STRIDE: 0x1F,
            model.MESH_LEFT_BASE_LOW: 0x155,
            model.MESH_RIGHT_BASE_LOW: 0x0AA,
            model.MESH_STRIDE: 0x1FF,
            model.FOVEA_RIGHT_X: 0x00010001,
        }.get(address, 0)
        writes.append((address, value | extra))
    return Case("fovea_full", "whole view in both foveas with the right one clipped, and ignored register bits set",
                config, fovea_meshes(config), image_seed=8, writes=writes)


def mesh_error_case():
    config = small_config()
    errors = model.mesh_row_beat_addresses(config, "left", 1)
    return Case("mesh_error", "as small, with left mesh row 1 returned with an error",
                config, small_meshes(config), image_seed=2, error_beats=errors)


def tile_error_case():
    config = small_config()
    errors = model.tile_row_beats(config, tile_x=16, tile_y=11, row=3)
    return Case("tile_error", "as small, with row 3 of source tile (16, 11) returned with an error",
                config, small_meshes(config), image_seed=2, error_beats=errors)


# Error beats as (tile, row, beat of the row)
FOVEA_ERROR_BEAT = ((15, 12), 6, 1)
PERIPHERY_ERROR_BEAT = ((18, 11), 5, 0)


def fovea_periphery_error_case():
    """The frame of small with both foveas over the same source region, so that some tiles are read by
    fovea pixels alone and others by periphery pixels alone, in both eyes."""
    config = dataclasses.replace(small_config(),
                                 fovea_left=Fovea(16, 48, 16, 48), fovea_right=Fovea(0, 32, 16, 48))
    errors = [model.tile_row_beats(config, tile[0], tile[1], row)[beat]
              for tile, row, beat in (FOVEA_ERROR_BEAT, PERIPHERY_ERROR_BEAT)]
    return Case("fovea_periphery_error",
                "as small with the foveas moved, one beat returned with an error in a tile of fovea pixels "
                "and one in a tile of periphery pixels",
                config, small_meshes(config), image_seed=2, error_beats=errors)


def mesh_beat_error_case():
    """Mesh rows of five vertices in two beats, of which only the first of one row has an error, so that
    the fourth vertex of an error beat is in use."""
    config = frame(view=(128, 32), source=(198, 150), stride=800, source_offset=0x10000,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(32, 64, 0, 32), fovea_right=(64, 96, 0, 32))
    meshes = {
        "left": affine_mesh(config, ("40.3", "70.55"), ("0.78", "-0.11"), ("0.13", "0.81"), 61),
        "right": affine_mesh(config, ("52.8", "70.8"), ("0.78", "-0.11"), ("0.13", "0.81"), 62),
    }
    errors = model.mesh_row_beat_addresses(config, "right", 1)[:1]
    return Case("mesh_beat_error", "rows of five vertices, with beat 0 of right mesh row 1 returned with an error",
                config, meshes, image_seed=2, error_beats=errors)



def mesh_middle_error_case():
    """Mesh rows of nine vertices in three beats, with the middle beat of left mesh row 1 returned with an
    error, so that its burst counts only at its last beat, which is OKAY."""
    config = frame(view=(256, 32), source=(136, 40), stride=544, source_offset=0x10000,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(0, 0, 0, 0), fovea_right=(0, 0, 0, 0))
    meshes = {
        "left": affine_mesh(config, ("8.3", "6.55"), ("0.45", "0.02"), ("0.03", "0.5"), 71),
        "right": affine_mesh(config, ("12.8", "6.8"), ("0.45", "0.02"), ("0.03", "0.5"), 72),
    }
    errors = model.mesh_row_beat_addresses(config, "left", 1)[1:2]
    return Case("mesh_middle_error", "rows of nine vertices, with the middle beat of left mesh row 1 returned with an error",
                config, meshes, image_seed=16, error_beats=errors)


# Read on demand alone, by left cell 0, whose box is not prefetched
INTERLEAVE_ERROR_TILE = ((8, 6), 0, 0)
INTERLEAVE_ERROR_MESH_ROW = 3


def interleave_error_case():
    """Left cell 0 has a far corner, so its box exceeds 32 tiles and its tiles are read on demand (ID 0), while
    the other boxes are prefetched (ID 1). Beat 0 of a tile row that only that cell reads and the last beat of
    left mesh row 3, which band 2 needs first, are returned with an error."""
    config = frame(view=(128, 96), source=(216, 112), stride=864, source_offset=0x10000,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(0, 32, 0, 32), fovea_right=(0, 0, 0, 0))
    left = affine_mesh(config, ("66.3", "56.55"), ("-0.45", "0.01"), ("0.02", "-0.5"), 81)
    left[0, 0] = vertex_word(90, 80)
    right = affine_mesh(config, ("166.3", "56.55"), ("-0.45", "0.01"), ("0.02", "-0.5"), 82)
    (tile_x, tile_y), row, beat = INTERLEAVE_ERROR_TILE
    errors = [model.tile_row_beats(config, tile_x, tile_y, row)[beat],
              model.mesh_row_beat_addresses(config, "left", INTERLEAVE_ERROR_MESH_ROW)[-1]]
    return Case("interleave_error",
                "left cell 0 read on demand, with an error on the first beat of one of its tile rows and on the "
                "last beat of left mesh row 3",
                config, {"left": left, "right": right}, image_seed=17, error_beats=errors)

def stride_case():
    config = frame(view=(64, 64), source=(300, 64), stride=1312, source_offset=0xFE0,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(0, 32, 0, 32), fovea_right=(32, 64, 32, 64))
    meshes = {
        "left": affine_mesh(config, ("50", "4"), ("3.75", "0.02"), ("0.1", "0.85"), 41),
        "right": affine_mesh(config, ("29.75", "4.5"), ("3.75", "0.02"), ("0.1", "0.85"), 42),
    }
    return Case("stride", "stride of 1312 bytes (41 x 32), frame starting 32 bytes below a 4 KB boundary",
                config, meshes, image_seed=9)


def one_set_meshes(left_x, right_x, top_y, bottom_y):
    """Both eyes' corners on two mesh rows, each column at the x given for it."""
    return {
        "left": explicit_mesh([[(x, top_y) for x in left_x], [(x, bottom_y) for x in left_x]]),
        "right": explicit_mesh([[(x, top_y) for x in right_x], [(x, bottom_y) for x in right_x]]),
    }


def one_set_tall_case():
    """Every corner of both cells at one x, rows 512 source lines apart, so each block row steps four tiles."""
    config = frame(view=(64, 32), source=(72, 530), stride=288, source_offset=0,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(0, 0, 0, 0), fovea_right=(0, 0, 0, 0))
    meshes = one_set_meshes(("4.5", "4.5", "4.5"), ("68.5", "68.5", "68.5"), "10", "522")
    return Case("one_set_tall", "periphery cells spanning 512 source lines at one x, all tiles in one cache set",
                config, meshes, image_seed=11, one_set=True)


def one_set_wide_case():
    """Cells 2048 source pixels wide, out and back, so each slot steps 16 tiles."""
    config = frame(view=(64, 32), source=(2120, 8), stride=8480, source_offset=0,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(0, 0, 0, 0), fovea_right=(0, 0, 0, 0))
    meshes = one_set_meshes(("4.5", "2052.5", "4.5"), ("68.5", "2116.5", "68.5"), "2.5", "5.5")
    return Case("one_set_wide", "periphery cells 2048 source pixels wide, all tiles in one cache set",
                config, meshes, image_seed=12, one_set=True)


DRAIN_UNUSED_TILE_ROWS = {"left": 4, "right": 5}


def drain_case():
    """Each eye's last box reaches one tile row further down than any of its pixels."""
    config = frame(view=(64, 32), source=(216, 48), stride=864, source_offset=0x30000,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(32, 64, 0, 32), fovea_right=(40, 64, 8, 24))
    meshes = {
        "left": explicit_mesh([
            [(148, 4), (164, 4), (180, 4)],
            [(148, 20), (164, 20), (180, "31.0625")],
        ]),
        "right": explicit_mesh([
            [(196, 12), (212, 12), (196, 12)],
            [(196, 28), (212, 28), (196, "39.0625")],
        ]),
    }
    return Case("drain", "last cell's boxes take in a tile row that no pixel uses, 4 in the left eye and 5 in the right",
                config, meshes, image_seed=10)


PROBE_SKIP_TILE = (16, 3)


def probe_skip_case():
    """Cell 0 fills the set of the next cell's last box tile with tiles of its own."""
    config = frame(view=(64, 32), source=(136, 280), stride=544, source_offset=0,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(0, 32, 0, 32), fovea_right=(0, 0, 0, 0))
    meshes = {
        "left": explicit_mesh([
            [("4.5", 10), (72, 17), (134, 17)],
            [("4.5", 266), (72, 30), (134, 30)],
        ]),
        "right": explicit_mesh([[("44.5", 10)] * 3, [("44.5", 266)] * 3]),
    }
    return Case("probe_skip", "next cell's last box tile falls into a set that the current cell fills",
                config, meshes, image_seed=13)


def row_clamp_case():
    """Both eyes' bottom bands reach past the last of 41 lines, so the last tile row holds one line."""
    config = frame(view=(64, 64), source=(120, 41), stride=480, source_offset=0x50000,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(16, 48, 32, 64), fovea_right=(0, 32, 40, 64))
    meshes = {
        "left": affine_mesh(config, ("10.25", "8.5"), ("0.9", "0.05"), ("0.1", "0.6"), 51),
        "right": affine_mesh(config, ("40.5", "12"), ("0.85", "0.02"), ("-0.05", "0.7"), 52),
    }
    return Case("row_clamp", "41-line source with both meshes reaching past the last line",
                config, meshes, image_seed=14)


FULL_SETS_BOX = (21, 28, 2, 5)
FULL_SETS_CHECKED = tuple((tile_x, tile_y) for tile_y in (3, 5) for tile_x in range(21, 25))
FULL_SETS_PIXEL = 768


def full_sets_case():
    """Source x follows the output rows and source y the output columns, so cell 0 walks tile columns
    left to right and leaves each column for good. The next cell, below it, has a box of 8 x 4 tiles."""
    config = frame(view=(32, 64), source=(496, 48), stride=1984, source_offset=0,
                   mesh_offsets=(0x80000, 0x81000),
                   fovea_left=(0, 32, 0, 32), fovea_right=(0, 0, 0, 0))
    meshes = {
        "left": explicit_mesh([[(40, 16), (40, 46)], [(168, 16), (168, 46)], [(228, 16), (228, 46)]]),
        "right": explicit_mesh([[(296, 16), (296, 46)], [(424, 16), (424, 46)], [(488, 16), (488, 46)]]),
    }
    return Case("full_sets", "cell 0 fills and leaves the sets of tiles that the next cell's box probes late",
                config, meshes, image_seed=15)


def all_cases():
    return [
        workload_case("workload", lambda j: 24 + 4 * j,
                      "throughput workload, disparity 24 to 56 px down the view"),
        workload_case("disparity_40", lambda j: 40, "throughput workload at a fixed disparity of 40 px"),
        workload_case("disparity_44", lambda j: 44, "throughput workload at a fixed disparity of 44 px"),
        small_case(),
        shared_words_case(),
        conflicts_case(),
        edges_case(),
        edges_tall_case(),
        fovea_empty_case(),
        fovea_full_case(),
        mesh_error_case(),
        tile_error_case(),
        fovea_periphery_error_case(),
        mesh_beat_error_case(),
        mesh_middle_error_case(),
        interleave_error_case(),
        stride_case(),
        one_set_tall_case(),
        one_set_wide_case(),
        drain_case(),
        probe_skip_case(),
        row_clamp_case(),
        full_sets_case(),
    ]


# Building and checking

def build_memory(case, config, with_errors=True):
    memory = model.Memory()
    model.place_source(memory, config, source_image(config, case.image_seed))
    for eye in EYES:
        model.place_mesh(memory, config, eye, case.meshes[eye])
    if with_errors:
        for address in case.error_beats:
            memory.set_error(address)
    return memory


def used_beat_bits(config, address):
    """Bits of a beat that the block can use: every vertex of a mesh row, bits 29:0 of each source pixel."""
    for eye in EYES:
        for row in range(config.mesh_rows):
            beats = model.mesh_row_beat_addresses(config, eye, row)
            if address in beats:
                lanes = min(4, config.mesh_columns - 4 * beats.index(address))
                return (1 << 32 * lanes) - 1
    return sum(model.RGB_MASK << 32 * lane for lane in range(4))


def check_error_bits(case, config, memory, streams):
    """A single data bit let through at any error beat, in place of zeros, changes the streams, for every
    bit that the block uses in some error beat of the case. Returns how many bits of the bus that is."""
    seen = 0
    used = 0
    for address in case.error_beats:
        index = int(model.Memory.word_index(address))
        used |= used_beat_bits(config, address)
        memory.set_error(address, False)
        kept = memory.words[index:index + 4].copy()
        try:
            for bit in range(128):
                memory.words[index:index + 4] = [(1 << bit) >> 32 * lane & 0xFFFFFFFF for lane in range(4)]
                leaked = model.frame_streams(config, memory)
                if any(np.any(leaked[eye] != streams[eye]) for eye in EYES):
                    seen |= 1 << bit
        finally:
            memory.words[index:index + 4] = kept
            memory.set_error(address)
    if seen != used:
        raise AssertionError("%s: a leak of data bits %#x of the error beats changes no pixel"
                             % (case.name, used & ~seen))
    return bin(seen).count("1")


def check_fovea_periphery_error(case, config, memory, clean):
    """The fovea error beat lies in a tile that only fovea pixels read and changes fovea pixels alone, and the
    periphery error beat the same for periphery pixels, each in both eyes."""
    frame_slots = model.walk(config)
    for periphery, ((tile_x, tile_y), row, beat) in ((False, FOVEA_ERROR_BEAT), (True, PERIPHERY_ERROR_BEAT)):
        kind = "periphery" if periphery else "fovea"
        key = tile_y << 9 | tile_x
        for eye in EYES:
            flags = frame_slots.periphery[eye][frame_slots.valid[eye]]
            _, keys = footprint_tiles(config, memory, eye)
            readers = np.any(keys == key, axis=1)
            if not np.any(readers) or np.any(flags[readers] != periphery):
                raise AssertionError("%s: tile (%d, %d) is not read by %s pixels of the %s eye alone"
                                     % (case.name, tile_x, tile_y, kind, eye))

        single = build_memory(case, config, with_errors=False)
        single.set_error(model.tile_row_beats(config, tile_x, tile_y, row)[beat])
        streams = model.frame_streams(config, single)
        for eye in EYES:
            flags = frame_slots.periphery[eye][frame_slots.valid[eye]]
            changed = streams[eye] != clean[eye]
            if not np.any(changed) or np.any(flags[changed] != periphery):
                raise AssertionError("%s: the error beat of tile (%d, %d) does not change %s pixels of the %s eye alone"
                                     % (case.name, tile_x, tile_y, kind, eye))



def check_error_bursts(case, config, memory):
    """Each error case holds the bursts that its runs need, and each burst read once counts once.
    Returns the number of bursts with an error beat."""
    bursts = model.error_bursts(config, case.error_beats)
    mesh_rows = {model.mesh_row_beat_addresses(config, eye, row)[0] for eye in EYES for row in range(config.mesh_rows)}
    counter = model.AxiErrorCount()
    for first, positions in bursts.items():
        beats = model.burst_of_beat(config, first)
        burst_id = 2 if first in mesh_rows else 0
        for position in range(len(beats)):
            counter.beat(burst_id, position in positions, position == len(beats) - 1)
    if counter.count != len(bursts):
        raise AssertionError("%s: %d error bursts count %d" % (case.name, len(bursts), counter.count))

    def fail(fact):
        raise AssertionError("%s: %s" % (case.name, fact))

    if case.name == "tile_error" and [len(positions) for positions in bursts.values()] != [2]:
        fail("the error beats are not the two beats of one burst")
    if case.name == "mesh_middle_error":
        (first, positions), = bursts.items()
        if len(positions) != 1 or not 0 < positions[0] < len(model.burst_of_beat(config, first)) - 1:
            fail("the error is not on a middle beat of its mesh row")
    if case.name == "interleave_error":
        check_interleave_error(case, config, memory, bursts)
    return len(bursts)


def check_interleave_error(case, config, memory, bursts):
    """The tile row's error is on its first beat only, and the tile is read by left cell 0 alone and lies in no
    box of 32 tiles or fewer, so it is read on demand alone. Left cell 0's box is not prefetched, other boxes
    are. The mesh row's error is on its last beat only, of two or more."""
    (tile_x, tile_y), row, beat = INTERLEAVE_ERROR_TILE
    tile_first = model.tile_row_beats(config, tile_x, tile_y, row)[0]
    mesh_beats = model.mesh_row_beat_addresses(config, "left", INTERLEAVE_ERROR_MESH_ROW)
    if bursts != {tile_first: [0], mesh_beats[0]: [len(mesh_beats) - 1]} or len(mesh_beats) < 2:
        raise AssertionError("%s: the error bursts are not the tile row and mesh row intended" % case.name)
    key = tile_y << 9 | tile_x
    cells = config.view_width // 32 * config.view_height // 32
    for eye in EYES:
        eye_cells, keys = footprint_tiles(config, memory, eye)
        readers = np.unique(eye_cells[np.any(keys == key, axis=1)])
        if readers.tolist() != ([0] if eye == "left" else []):
            raise AssertionError("%s: tile (%d, %d) is read by %s cells %s" % (case.name, tile_x, tile_y, eye, readers))
        for cell in range(cells):
            tx0, tx1, ty0, ty1 = box_tiles(config, memory, eye, cell)
            prefetched = (tx1 - tx0 + 1) * (ty1 - ty0 + 1) <= 32
            if (eye, cell) == ("left", 0) and prefetched:
                raise AssertionError("%s: the left box of cell 0 is prefetched" % case.name)
            if (eye, cell) != ("left", 0) and not prefetched:
                raise AssertionError("%s: the %s box of cell %d is not prefetched" % (case.name, eye, cell))
            if prefetched and tx0 <= tile_x <= tx1 and ty0 <= tile_y <= ty1:
                raise AssertionError("%s: tile (%d, %d) lies in the %s box of cell %d" % (case.name, tile_x, tile_y, eye, cell))

def check_bursts(config):
    """No tile row or mesh row burst may cross a 4 KB boundary."""
    assert config.source_base % 32 == 0 and config.source_stride % 32 == 0
    assert config.mesh_stride % 512 == 0
    for eye in EYES:
        assert config.mesh_base(eye) % 512 == 0
        assert config.mesh_row_beats * 16 <= 512


def cycle_bound(config, figures, tiles):
    """Generous ceiling on core cycles for one frame, for hang detection."""
    return 2 * figures["slots"] + 256 * tiles + 256 * config.mesh_rows + 4096


def footprint_tiles(config, memory, eye):
    """Walk of the eye's valid slots and the tile keys (ty << 9 | tx) of their four footprint pixels."""
    frame = model.walk(config)
    valid = frame.valid[eye]
    x = frame.x[valid].astype(np.int64)
    y = frame.y[valid].astype(np.int64)
    vertex_x, vertex_y = model.read_mesh(config, memory, eye)
    xa, xb, ya, yb, _, _ = model.footprint(model.interpolate(vertex_x, x, y), model.interpolate(vertex_y, x, y),
                                           config.source_width, config.source_height)
    keys = np.stack([((tile_y >> 3) << 9) | (tile_x >> 3) for tile_x in (xa, xb) for tile_y in (ya, yb)], axis=1)
    return frame.cell[valid].astype(np.int64), keys


def new_tiles_per_slot(config, memory):
    """Tiles that a valid slot touches and the eye's previous valid slot did not, summed over both eyes."""
    total = 0
    for eye in EYES:
        _, keys = footprint_tiles(config, memory, eye)
        previous = set()
        for row in keys.tolist():
            current = set(row)
            total += len(current - previous)
            previous = current
    return total


def cache_sets(keys, lines):
    """Set indices of tile keys for a cache of 128 or 64 lines."""
    tile_x = keys & 0x1FF
    tile_y = keys >> 9
    return ((tile_y & (3 if lines == 128 else 1)) << 3) | (tile_x & 7)


def check_one_set(case, config, memory):
    """Every tile of the frame falls into one set, and the eyes never share a tile."""
    tiles = {eye: footprint_tiles(config, memory, eye)[1] for eye in EYES}
    for lines in (128, 64):
        sets = np.unique(np.concatenate([cache_sets(tiles[eye], lines).ravel() for eye in EYES]))
        if sets.size != 1:
            raise AssertionError("%s: tiles fall into %d sets of a %d-line cache" % (case.name, sets.size, lines))
    if np.intersect1d(tiles["left"], tiles["right"]).size:
        raise AssertionError("%s: the eyes share a tile" % case.name)


def box_tiles(config, memory, eye, cell):
    """Tile bounds (tx0, tx1, ty0, ty1) of the eye's box for a cell, as the fill-ahead forms it."""
    band, column = divmod(cell, config.view_width // 32)
    vertex_x, vertex_y = model.read_mesh(config, memory, eye)
    corners_x = vertex_x[band:band + 2, column:column + 2] >> 4
    corners_y = vertex_y[band:band + 2, column:column + 2] >> 4
    last_x, last_y = config.source_width - 1, config.source_height - 1
    return (min(int(corners_x.min()), last_x) >> 3, min(int(corners_x.max()) + 1, last_x) >> 3,
            min(int(corners_y.min()), last_y) >> 3, min(int(corners_y.max()) + 1, last_y) >> 3)


def last_box_tile_rows(config, memory, eye):
    """First and last tile row of the eye's box for the last cell."""
    last_cell = config.view_width // 32 * config.view_height // 32 - 1
    return box_tiles(config, memory, eye, last_cell)[2:]


def check_probe_skip(case, config, memory):
    """Tile PROBE_SKIP_TILE is cell 1's, last in the left box's probe order after at least eight new
    tiles, and shares its set with no other tile of the frame but cell 0's."""
    tile_x, tile_y = PROBE_SKIP_TILE
    key = tile_y << 9 | tile_x
    cells, keys = footprint_tiles(config, memory, "left")
    if key not in keys[cells == 1]:
        raise AssertionError("%s: cell 1 does not use tile %s" % (case.name, PROBE_SKIP_TILE))
    for eye in EYES:
        for cell in (0, 1):
            tx0, tx1, ty0, ty1 = box_tiles(config, memory, eye, cell)
            if (eye, cell) != ("left", 1) and (tx1 - tx0 + 1) * (ty1 - ty0 + 1) <= 32:
                raise AssertionError("%s: the %s box of cell %d is prefetched" % (case.name, eye, cell))
    tx0, tx1, ty0, ty1 = box_tiles(config, memory, "left", 1)
    if (tx1, ty1) != PROBE_SKIP_TILE:
        raise AssertionError("%s: tile %s is not the last of cell 1's left box" % (case.name, PROBE_SKIP_TILE))
    box = np.array([ty << 9 | tx for ty in range(ty0, ty1 + 1) for tx in range(tx0, tx1 + 1)])
    cell_0 = []
    for eye in EYES:
        cells, keys = footprint_tiles(config, memory, eye)
        cell_0.append(keys[cells == 0].ravel())
    if np.setdiff1d(box[:-1], np.concatenate(cell_0)).size < 8:
        raise AssertionError("%s: fewer than eight new tiles come before tile %s" % (case.name, PROBE_SKIP_TILE))
    others = np.concatenate([box[:-1], footprint_tiles(config, memory, "right")[1].ravel()])
    for lines in (128, 64):
        if np.any(cache_sets(others, lines) == cache_sets(np.array([key]), lines)[0]):
            raise AssertionError("%s: another tile shares the set of tile %s" % (case.name, PROBE_SKIP_TILE))


def check_drain(case, config, memory):
    """Each eye's last box ends in a tile row that none of the frame's pixels use, and the right eye's row is its alone."""
    late_row = DRAIN_UNUSED_TILE_ROWS["right"]
    for eye in EYES:
        row = DRAIN_UNUSED_TILE_ROWS[eye]
        _, keys = footprint_tiles(config, memory, eye)
        if np.any((keys >> 9) >= row) or np.any((keys >> 9) == late_row):
            raise AssertionError("%s: a %s pixel uses tile row %d or %d" % (case.name, eye, row, late_row))
        if last_box_tile_rows(config, memory, eye)[1] != row:
            raise AssertionError("%s: the %s eye's last box does not end in tile row %d" % (case.name, eye, row))


def check_row_clamp(case, config, memory):
    """SH is no multiple of 8, both eyes have pixels whose y0 is the last line and pixels below it,
    and a prefetched box takes in the last tile row."""
    last = config.source_height - 1
    if config.source_height % 8 == 0:
        raise AssertionError("%s: the source height is a multiple of 8" % case.name)
    frame_slots = model.walk(config)
    for eye in EYES:
        valid = frame_slots.valid[eye]
        x = frame_slots.x[valid].astype(np.int64)
        y = frame_slots.y[valid].astype(np.int64)
        _, vertex_y = model.read_mesh(config, memory, eye)
        line = model.interpolate(vertex_y, x, y) >> 6
        if not np.any(line == last) or not np.any(line > last):
            raise AssertionError("%s: the %s eye has no pixel at and below line %d" % (case.name, eye, last))
    boxes = [box_tiles(config, memory, eye, cell) for eye in EYES
             for cell in range(config.view_width // 32 * config.view_height // 32)]
    if not any(ty1 == last >> 3 and (tx1 - tx0 + 1) * (ty1 - ty0 + 1) <= 32 for tx0, tx1, ty0, ty1 in boxes):
        raise AssertionError("%s: no prefetched box takes in tile row %d" % (case.name, last >> 3))


def check_full_sets(case, config, memory):
    """The left box of cell 1 is FULL_SETS_BOX, the only one prefetched, and holds no tile of cell 0.
    Cell 1 uses every tile of FULL_SETS_CHECKED. Before left pixel FULL_SETS_PIXEL cell 0 puts four
    tiles into the set of each of them, for 128 lines and for 64, and from that pixel on it uses no
    tile of that set. Those sets hold no tile of the box's first row."""
    tx0, tx1, ty0, ty1 = FULL_SETS_BOX
    if box_tiles(config, memory, "left", 1) != FULL_SETS_BOX:
        raise AssertionError("%s: the left box of cell 1 is not %s" % (case.name, FULL_SETS_BOX))
    for eye in EYES:
        for cell in (0, 1):
            bx0, bx1, by0, by1 = box_tiles(config, memory, eye, cell)
            if (eye, cell) != ("left", 1) and (bx1 - bx0 + 1) * (by1 - by0 + 1) <= 32:
                raise AssertionError("%s: the %s box of cell %d is prefetched" % (case.name, eye, cell))
    box = np.array([ty << 9 | tx for ty in range(ty0, ty1 + 1) for tx in range(tx0, tx1 + 1)])
    first_row = box[:tx1 - tx0 + 1]

    # Tiles of cell 0 in slot order, over both eyes
    frame_slots = model.walk(config)
    touches = []
    for eye in EYES:
        cells, keys = footprint_tiles(config, memory, eye)
        slots = np.flatnonzero(frame_slots.valid[eye])
        for slot, row in zip(slots[cells == 0].tolist(), keys[cells == 0].tolist()):
            touches += [(slot, key) for key in row]
    touches.sort()
    if np.intersect1d(box, [key for _, key in touches]).size:
        raise AssertionError("%s: cell 0 uses a tile of the box" % case.name)
    cells, keys = footprint_tiles(config, memory, "left")
    for tile_x, tile_y in FULL_SETS_CHECKED:
        if (tile_y << 9 | tile_x) not in keys[cells == 1]:
            raise AssertionError("%s: cell 1 does not use tile (%d, %d)" % (case.name, tile_x, tile_y))
    last_slot = np.flatnonzero(frame_slots.valid["left"])[FULL_SETS_PIXEL]
    before = np.array(list(dict.fromkeys(key for slot, key in touches if slot < last_slot)))
    after = np.array([key for slot, key in touches if slot >= last_slot])

    for lines in (128, 64):
        for tile_x, tile_y in FULL_SETS_CHECKED:
            target = cache_sets(np.array([tile_y << 9 | tile_x]), lines)[0]
            if np.count_nonzero(cache_sets(before, lines) == target) < 4:
                raise AssertionError("%s: cell 0 puts fewer than four tiles into set %d before left pixel %d (%d lines)"
                                     % (case.name, target, FULL_SETS_PIXEL, lines))
            if np.any(cache_sets(after, lines) == target):
                raise AssertionError("%s: cell 0 uses set %d from left pixel %d on (%d lines)"
                                     % (case.name, target, FULL_SETS_PIXEL, lines))
            if np.any(cache_sets(first_row, lines) == target):
                raise AssertionError("%s: set %d also holds a tile of the box's first row (%d lines)"
                                     % (case.name, target, lines))


def spot_check(case, config, memory, streams):
    generator = random.Random(case.name)
    for eye in EYES:
        frame_slots = model.walk(config)
        valid = frame_slots.valid[eye]
        xs, ys = frame_slots.x[valid], frame_slots.y[valid]
        picks = [0, len(xs) - 1] + [generator.randrange(len(xs)) for _ in range(SPOT_CHECKS)]
        for index in picks:
            direct = model.pixel_direct(config, memory, eye, int(xs[index]), int(ys[index]))
            if direct != int(streams[eye][index]) & model.RGB_MASK:
                raise AssertionError("%s %s pixel %d: direct path differs" % (case.name, eye, index))
    if model.slot_count(config) <= 20000:
        direct_slots = model.walk_direct(config)
        frame_slots = model.walk(config)
        vectorized = list(zip(frame_slots.x.tolist(), frame_slots.y.tolist(),
                              frame_slots.valid["left"].tolist(), frame_slots.valid["right"].tolist(),
                              frame_slots.periphery["left"].tolist(),
                              frame_slots.periphery["right"].tolist()))
        if vectorized != direct_slots:
            raise AssertionError("%s: walk differs from the nested-loop walk" % case.name)


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, directory, write=True):
    writes = case.writes or model.register_writes(case.config)
    config = model.decode_registers(writes)
    if config != case.config:
        raise AssertionError("%s: register writes do not give the intended frame" % case.name)
    if writes[-1] != (model.CONTROL, 1):
        raise AssertionError("%s: CONTROL must be written last" % case.name)
    check_bursts(config)

    memory = build_memory(case, config)
    streams = model.frame_streams(config, memory)
    figures = model.frame_figures(config)
    for eye in EYES:
        assert streams[eye].size == figures["pixels_" + eye]
    spot_check(case, config, memory, streams)

    changed = None
    error_bits = None
    error_bursts = None
    if case.error_beats:
        clean = model.frame_streams(config, build_memory(case, config, with_errors=False))
        changed = sum(int(np.count_nonzero(clean[eye] != streams[eye])) for eye in EYES)
        if changed == 0:
            raise AssertionError("%s: the error beats change no pixel" % case.name)
        error_bits = check_error_bits(case, config, memory, streams)
        error_bursts = check_error_bursts(case, config, memory)

    if case.one_set:
        check_one_set(case, config, memory)
        tiles = new_tiles_per_slot(config, memory)
    else:
        tiles = model.demand_tiles_per_cell(config, memory)
    if case.name == "drain":
        check_drain(case, config, memory)
    if case.name == "probe_skip":
        check_probe_skip(case, config, memory)
    if case.name == "row_clamp":
        check_row_clamp(case, config, memory)
    if case.name == "full_sets":
        check_full_sets(case, config, memory)
    if case.name == "fovea_periphery_error":
        check_fovea_periphery_error(case, config, memory, clean)
    bound = cycle_bound(config, figures, tiles)

    if write:
        directory.mkdir(parents=True, exist_ok=True)
        write_lines(directory / "regs.hex", ["%02x%08x" % (address, value) for address, value in writes])
        write_lines(directory / "mem.hex", memory.hex_lines())
        write_lines(directory / "counts.hex", ["%08x" % value for value in (
            figures["pixels_left"], figures["pixels_right"], len(case.error_beats), bound)])
        write_lines(directory / "expect_l.hex", ["%08x" % word for word in streams["left"]])
        write_lines(directory / "expect_r.hex", ["%08x" % word for word in streams["right"]])
        write_lines(directory / "errors.hex", ["%010x" % address for address in case.error_beats])

    summary = dict(figures, tiles=tiles, bound=bound, changed=changed, error_bits=error_bits,
                   error_bursts=error_bursts)
    if case.workload:
        summary["budget"] = min(figures["pixels_left"], figures["pixels_right"]) * 1000 // GOAL_MPIX_PER_S
    return summary


# README

README_HEAD = """\
Test cases
==========

Every file in this folder, this one included, is generated by
``model/make_cases.py`` from the reference model in ``model/``. Do not edit them
by hand. Run ``python3 model/make_cases.py`` to write them again, and
``python3 model/make_cases.py --check`` to confirm that the committed files
match the generator. The generator uses fixed seeds, so two runs give the same
bytes.

Each case folder holds one frame: the register writes that set it up, the
memory it reads, and the pixel streams that both eyes must produce. The streams
are bit-exact, as the specification defines in its sections on the output walk
and the arithmetic.

Files
-----

Every file can be read by ``$readmemh`` as it stands. Values are hexadecimal
without a prefix, one per line.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``regs.hex``
     - Register writes in order, 10 digits each: the register's byte address
       (2 digits) and the data word (8 digits). They are written before
       ``frame_start``, and the last one sets CONTROL.enable.
   * - ``mem.hex``
     - Image for ``logic [127:0] mem [0:65535]``, indexed by byte address bits
       19:4. ``@XXXX`` lines set the index. Every address the block may read
       lies in the window whose byte address bits 39:20 are 20'h12340.
       Unlisted entries are never read by a correct design.
   * - ``counts.hex``
     - Four 8-digit words: left pixel count, right pixel count, number of
       lines in ``errors.hex``, and a ceiling on the core cycles of the frame.
   * - ``expect_l.hex``, ``expect_r.hex``
     - The output pixel words of each eye in stream order, 8 digits each
       (bit 31 first pixel, bit 30 periphery, R, G, B in bits 29:0).
   * - ``errors.hex``
     - Beat addresses, 10 digits each, whose reads must return a response other
       than OKAY. The block takes the data of such a beat as zeros, and the
       expected streams are computed that way, whatever data the memory
       returns with it. ``mem.hex`` holds the image's own data at those beats.
       The file is empty when the count is zero.

The cycle ceiling is there to catch a hung frame, not to measure speed. It is
2 x slots + 256 x T + 256 x (mesh rows) + 4096, where T is the number of
distinct source tiles that each mesh cell touches, summed over cells and eyes.
It assumes a compositor that is always ready and a memory that returns every
burst within 100 cycles at one beat per cycle. A testbench that throttles
either side must scale it. In ``one_set_tall`` and ``one_set_wide`` the cache
cannot hold a cell's tiles, so there T counts, for every valid slot of an eye,
the tiles that its footprint touches and the eye's previous slot did not.

Each listed error beat is read at least once in the frame. AXI_ERROR_COUNT
adds one for each burst that holds an error beat, at its last beat. The block
fetches each mesh row once per frame, so ``mesh_error``, ``mesh_beat_error``
and ``mesh_middle_error`` add exactly one per frame. A tile row is read once
per fill of its tile, which depends on the cache, so ``tile_error`` adds at
least one, and ``fovea_periphery_error`` and ``interleave_error`` at least
two. The generator groups the error beats of each case into bursts and counts
them with the model's error count (``AxiErrorCount``).

For each error case the generator lets one data bit through at one error beat
at a time, in place of zeros, and checks that the streams change for every
bit that the block uses in some error beat of the case. Those are bits 29:0
of each source pixel in a tile row, and every bit of a vertex in a mesh row.
A leak of such a bit alone is therefore seen when the memory returns ones
there. ``mesh_error`` covers bits 95:0 of the bus, because its row holds three
vertices, and the tile cases cover bits 29:0 of each 32-bit lane. In
``mesh_beat_error`` each mesh row has five vertices in two beats. Beat 0 of
right mesh row 1, which holds vertices 0 to 3, is returned with an error and
beat 1 with OKAY, so that case covers all 128 bits. ``mesh_middle_error``
covers all 128 as well, and ``interleave_error`` bits 29:0 of each lane and
bits 31:30 of lane 0.

Error bursts
------------

``tile_error`` returns both beats of its tile row with an error, so one burst
holds two error beats. In ``fovea_periphery_error`` the error of the fovea tile
is on the last beat of its burst alone, and ``mesh_error`` has one-beat mesh
rows, whose only beat is the last.

``mesh_middle_error`` has a 256 x 32 view, so each mesh row has nine vertices
in three beats. Beat 1 of left mesh row 1, which holds vertices 4 to 7, is
returned with an error, and beats 0 and 2 with OKAY. The burst therefore
counts at a clean last beat, and a testbench can hold that beat back to see
the count wait for it. The frame has no other error burst.

``interleave_error`` has a 128 x 96 view with mesh rows of five vertices in
two beats. Vertex (0, 0) of the left mesh lies at (90, 80), so the left box of
cell 0 holds 42 tiles and is not prefetched, and its tiles are read on demand
(ID 0). Every other box holds at most 9 tiles and is prefetched (ID 1). Beat 0
of row 0 of tile (8, 6) is returned with an error. Only left cell 0 reads that
tile, and no prefetched box holds it, so it is read on demand alone. The last
beat of left mesh row 3, which holds vertex 4, is returned with an error too.
Rows 0 to 3 are requested at the frame start and row 3 is first needed by band
2, so a testbench can hold that mesh row back until the tile row is read and
return the two bursts beat by beat. The generator checks these facts.

Errors in the fovea and the periphery
-------------------------------------

``fovea_periphery_error`` is the frame of ``small`` with the left fovea at x
and y in [16, 48) and the right one at x in [0, 32) and y in [16, 48). The
right mesh lies 12.5 source pixels to the right of the left one, so both
foveas cover about the same source region. Tile (15, 12) is read by fovea
pixels of both eyes and by no periphery pixel, and beat 1 of its row 6 is
returned with an error. Tile (18, 11) is read by periphery pixels of both
eyes and by no fovea pixel, and beat 0 of its row 5 is returned with an
error. The other beat of each of those bursts is OKAY. The generator checks
these facts, and that each error beat alone changes pixels of its own kind in
both eyes and no other pixel.

Register writes
---------------

Most cases write every configuration register once with exactly the value
that the frame needs. ``fovea_full`` also sets bits that the register map
ignores: bits 4:0 of both VIEW_SIZE fields, bits 4:0 of SOURCE_BASE_LOW and
SOURCE_STRIDE, bits 8:0 of both mesh base registers and MESH_STRIDE, and bits
0 and 16 of FOVEA_RIGHT_X (written as x0 = 1 and x1 = 4095). The frame must
come out as if those bits were zero, and a read-back returns them as the
register map says (VIEW_SIZE as written, the others as zero).

Source images
-------------

Source pixel (x, y) of a case with image seed s is built from
h = lowbias32((s << 24) | (y << 12) | x), where lowbias32(n) applies
n ^= n >> 16, n *= 0x7FEB352D, n ^= n >> 15, n *= 0x846CA68B, n ^= n >> 16
modulo 2^32. R is floor(x * 1024 / SW) + (h & 63) - 32 and G is
floor(y * 1024 / SH) + ((h >> 6) & 63) - 32, both clamped to 0..1023, B is
(h >> 12) & 1023, and bits 31:30 are h >> 30. Pixels of a tile that lie past the frame's last
column are lowbias32 of the same key with bit 31 set, so that a missing clamp
changes the output. ``mem.hex`` holds the SH lines of the frame and nothing
below them. The fill unit reads line SH - 1 again for the rows of a tile that
lie below it, so a correct design never reads there, and the testbench fails
a tile row burst that does. Unused vertex slots at the end of a mesh row hold
32'hFFFFFFFF.

Last source line
----------------

``row_clamp`` has a source of 41 lines, so tile row 5 holds line 40 alone and
its fill reads that line eight times. The bottom band of both meshes reaches
past it, to y = 49.2 in the left eye and 57.9 in the right. Both eyes have
pixels whose y0 is 40, where the clamp acts on yb alone, and pixels below it,
where it acts on ya and yb. The fill-ahead boxes of that band hold at most 20
tiles, so they are prefetched, and they take in tile row 5. The generator
checks these facts.

Cache and fill-ahead cases
--------------------------

``one_set_tall`` and ``one_set_wide`` hold meshes that no camera gives, of the
kind that a mesh row read with an AXI error can give. Every tile of both eyes
falls into one set of the cache, for 128 lines and for 64, and the eyes never
share a tile. So each demand miss must replace a line that the current cell
has used, and the frame completes only if such lines can be replaced. Both
views are 64 x 32 pixels with empty foveas, and both cells' boxes exceed 32
tiles, so nothing is prefetched.

- In ``one_set_tall`` every corner lies at x = 4.5 in the left eye and 68.5 in
  the right eye, with mesh row 0 at y = 10 and row 1 at y = 522. Each block
  row of a cell steps 32 source lines, which is four tiles down.
- In ``one_set_wide`` the left eye's corners run from x = 4.5 to 2052.5 and
  back across the two cells, and the right eye's 64 pixels further right, with
  y = 2.5 in row 0 and 5.5 in row 1. Each slot steps 128 source pixels, which
  is 16 tiles across.

In ``drain`` the bottom right corner of the last cell lies at y = 31.0625 in
the left eye and 39.0625 in the right eye. Its boxes therefore take in tile
row 4 (source lines 32 to 39) and tile row 5 (lines 40 to 47), while no pixel
of either eye reads below line 37, so the fill-ahead fetches tiles that
nothing uses. The right eye's box comes last in the probe order, and its
tiles in rows 1 to 3 are pending from cell 0, so the row 5 tiles are the last
prefetch bursts of the frame. Every corner lies right of x = 128, so that the
boxes use the upper bits of their bounds. The generator checks that no pixel
uses row 4 or 5 and that each box ends in its row.

In ``probe_skip`` the left eye's cell 0 runs from a column of corners at
x = 4.5, 256 source lines tall, to one at x = 72, and cell 1 from there to
x = 134 over 13 lines. So cell 0 steps down through the tiles of column 0
and spreads over columns 0 to 8, while the left box of cell 1 holds tiles
(9, 2) to (16, 3), none of which cell 0 uses. Its last tile, (16, 3), shares
its cache set, for 128 lines and for 64, with no tile of the frame but cell
0's. The right eye's corners all lie at x = 44.5, in other sets. Every other
box holds more than 32 tiles, so the left box of cell 1 is the only one
prefetched. The generator checks these facts.

In ``full_sets`` the view is one cell wide and two tall, and source x follows
the output row while source y follows the output column. Cell 0 of the left
eye therefore walks tile columns 5 to 20 from left to right, one column per
block row, over source lines 16 to 46 (tile rows 2 to 5), and never returns to
a column. The right eye does the same 32 tile columns further right, so both
eyes fall into the same sets at the same time. In a 128-line cache each set of
cell 0 gets two tiles in the block row of its first column and two more eight
block rows later, and no more after that. Cell 1 lies below cell 0, from
x = 168 to x = 228, so its left box holds tiles (21, 2) to (28, 5). That is 32
tiles, and it is the only box prefetched. Its first eight probes, row 2, fill
the prefetch queue. Tiles (21, 3) to (24, 3) and (21, 5) to (24, 5) fall into
sets that cell 0 fills with four tiles of its own and leaves before left pixel
768, for 128 lines and for 64. Those sets hold no tile of row 2, and cell 1
uses each of those tiles. The generator checks these facts.

Throughput workload
-------------------

The case ``workload`` is the frame on which the throughput figure is measured.

- The view is 512 x 256 pixels per eye, and the source frame is 360 x 168
  pixels with a line stride of 1440 bytes at byte address 40'h12_3400_0000.
- Vertex (i, j), for i = 0..16 and j = 0..8, sits at output pixel (32i, 32j).
  With ox = 32i - 256, oy = 32j - 128, r2 = (ox^2 + oy^2) / 81920 and
  g = 0.6 (1 - r2 / 16), its source position is x = 180 + g ox - d(j) / 2 in
  the left eye and x = 180 + g ox + d(j) / 2 in the right eye, and
  y = 84 + g oy in both. Each coordinate is rounded half up to 1/16 pixel.
  This is a camera at 0.6 of the view's scale with mild barrel distortion
  (6.25% at the corners).
- The disparity d(j) is 24 + 4j source pixels, from 24 at the view's top edge
  to 56 at its bottom edge, as a receding floor gives.
- The left fovea is x in [116, 396), y in [58, 198), a centred 280 x 140
  rectangle that covers 29.9% of the view. The right fovea is the same
  rectangle moved 8 pixels to the right, x in [124, 404).
- The meshes start at 40'h12_340C_0000 (left) and 40'h12_340C_2000 (right)
  with a row pitch of 512 bytes. Every vertex lies inside the source frame,
  with x from 8 to 352 and y from 8.1875 to 159.8125. The image seed is 1.

``disparity_40`` and ``disparity_44`` are the same frame with d(j) fixed at
40 and 44 source pixels.

Each eye emits {pixels} pixels in {slots} slots, so the frame takes at least
{slots} cycles. At 841 Mpx/s the smaller eye's {pixels} pixels must leave
within {budget} cycles, which leaves {margin} cycles ({margin_percent:.1f}% of
the slots) for misses, bank conflicts and the frame start.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - View
     - Source
     - Purpose
     - Left pixels
     - Right pixels
     - Slots
     - Cycle ceiling
"""


def readme_text(cases, summaries):
    workload = summaries["workload"]
    pixels = min(workload["pixels_left"], workload["pixels_right"])
    if workload["pixels_left"] != workload["pixels_right"]:
        raise AssertionError("workload eyes differ in pixel count")
    margin = workload["budget"] - workload["slots"]
    text = README_HEAD.format(pixels=pixels, slots=workload["slots"], budget=workload["budget"],
                              margin=margin, margin_percent=100 * margin / workload["slots"])
    for case in cases:
        summary = summaries[case.name]
        config = case.config
        text += "   * - ``%s``\n" % case.name
        text += "     - %d x %d\n" % (config.view_width, config.view_height)
        text += "     - %d x %d\n" % (config.source_width, config.source_height)
        text += "     - %s%s\n" % (case.purpose[0].upper(), case.purpose[1:])
        text += "     - %d\n" % summary["pixels_left"]
        text += "     - %d\n" % summary["pixels_right"]
        text += "     - %d\n" % summary["slots"]
        text += "     - %d\n" % summary["bound"]
    return text


def generate(directory, only=None):
    """Check every case and write the README; write the files of the cases named in only, or of all."""
    cases = all_cases()
    unknown = set(only or ()) - {case.name for case in cases}
    if unknown:
        raise SystemExit("no such case: %s" % ", ".join(sorted(unknown)))
    summaries = {}
    for case in cases:
        summary = write_case(case, directory / case.name, write=only is None or case.name in only)
        summaries[case.name] = summary
        line = "%-21s pixels %6d / %6d  slots %6d  tiles %5d  ceiling %8d" % (
            case.name, summary["pixels_left"], summary["pixels_right"], summary["slots"],
            summary["tiles"], summary["bound"])
        if case.workload:
            line += "  min cycles %d  budget at %d Mpx/s %d" % (
                summary["slots"], GOAL_MPIX_PER_S, summary["budget"])
        if summary["changed"] is not None:
            line += "  pixels changed by errors %d, data bits seen %d, error bursts %d" % (
                summary["changed"], summary["error_bits"], summary["error_bursts"])
        print(line)
    (directory / "README.rst").write_text(readme_text(cases, summaries))


def compare_trees(expected, actual):
    comparison = filecmp.dircmp(expected, actual)
    problems = comparison.left_only + comparison.right_only + comparison.diff_files
    for name, sub in comparison.subdirs.items():
        problems += [name + "/" + item for item in sub.left_only + sub.right_only + sub.diff_files]
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="generate into a scratch folder and compare with --output")
    parser.add_argument("--only", type=lambda names: names.split(","),
                        help="write only these cases (comma-separated) and the README; every case is still checked")
    arguments = parser.parse_args()
    if arguments.check and arguments.only:
        parser.error("--check compares every case, so it takes no --only")

    if not arguments.check:
        generate(arguments.output, arguments.only)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        problems = compare_trees(Path(scratch), arguments.output)
    for problem in problems:
        print("differs: %s" % problem)
    print("cases match the generator" if not problems else "cases do not match the generator")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
