"""Bit-exact reference model of Hamilton-WRP."""

from dataclasses import dataclass

import numpy as np

# Test memory window
WINDOW_BASE = 0x12340 << 20
WINDOW_BYTES = 1 << 20
BEAT_BYTES = 16

# Register map
CONTROL = 0x00
STATUS = 0x04
VIEW_SIZE = 0x08
SOURCE_SIZE = 0x0C
SOURCE_BASE_LOW = 0x10
SOURCE_BASE_HIGH = 0x14
SOURCE_STRIDE = 0x18
MESH_LEFT_BASE_LOW = 0x1C
MESH_LEFT_BASE_HIGH = 0x20
MESH_RIGHT_BASE_LOW = 0x24
MESH_RIGHT_BASE_HIGH = 0x28
MESH_STRIDE = 0x2C
FOVEA_LEFT_X = 0x30
FOVEA_LEFT_Y = 0x34
FOVEA_RIGHT_X = 0x38
FOVEA_RIGHT_Y = 0x3C
FRAME_COUNT = 0x40
DROP_COUNT = 0x44
AXI_ERROR_COUNT = 0x48

EYES = ("left", "right")

FIRST_BIT = 1 << 31
PERIPHERY_BIT = 1 << 30
RGB_MASK = (1 << 30) - 1


@dataclass(frozen=True)
class Fovea:
    x0: int
    x1: int
    y0: int
    y1: int

    def holds(self, bx, by):
        return (self.x0 <= bx) & (bx < self.x1) & (self.y0 <= by) & (by < self.y1)


@dataclass(frozen=True)
class FrameConfig:
    view_width: int
    view_height: int
    source_width: int
    source_height: int
    source_base: int
    source_stride: int
    mesh_left_base: int
    mesh_right_base: int
    mesh_stride: int
    fovea_left: Fovea
    fovea_right: Fovea

    def fovea(self, eye):
        return self.fovea_left if eye == "left" else self.fovea_right

    def mesh_base(self, eye):
        return self.mesh_left_base if eye == "left" else self.mesh_right_base

    @property
    def mesh_columns(self):
        return self.view_width // 32 + 1

    @property
    def mesh_rows(self):
        return self.view_height // 32 + 1

    @property
    def mesh_row_beats(self):
        return (self.mesh_columns + 3) // 4


# Registers

def size_word(width, height):
    return (width & 0xFFF) | (height & 0xFFF) << 16


def fovea_words(fovea):
    return (fovea.x0 | fovea.x1 << 16, fovea.y0 | fovea.y1 << 16)


def register_writes(config):
    """Register writes that set up one frame, CONTROL (enable) last."""
    fovea_left_x, fovea_left_y = fovea_words(config.fovea_left)
    fovea_right_x, fovea_right_y = fovea_words(config.fovea_right)
    return [
        (VIEW_SIZE, size_word(config.view_width, config.view_height)),
        (SOURCE_SIZE, size_word(config.source_width, config.source_height)),
        (SOURCE_BASE_LOW, config.source_base & 0xFFFFFFFF),
        (SOURCE_BASE_HIGH, config.source_base >> 32),
        (SOURCE_STRIDE, config.source_stride),
        (MESH_LEFT_BASE_LOW, config.mesh_left_base & 0xFFFFFFFF),
        (MESH_LEFT_BASE_HIGH, config.mesh_left_base >> 32),
        (MESH_RIGHT_BASE_LOW, config.mesh_right_base & 0xFFFFFFFF),
        (MESH_RIGHT_BASE_HIGH, config.mesh_right_base >> 32),
        (MESH_STRIDE, config.mesh_stride),
        (FOVEA_LEFT_X, fovea_left_x),
        (FOVEA_LEFT_Y, fovea_left_y),
        (FOVEA_RIGHT_X, fovea_right_x),
        (FOVEA_RIGHT_Y, fovea_right_y),
        (CONTROL, 1),
    ]


def decode_registers(writes):
    """Frame configuration as the block sees it after these writes."""
    registers = {}
    for address, value in writes:
        registers[address] = value & 0xFFFFFFFF

    def field(address, low, width):
        return (registers.get(address, 0) >> low) & ((1 << width) - 1)

    def fovea(x_address, y_address):
        return Fovea(field(x_address, 1, 11) << 1, field(x_address, 17, 11) << 1,
                     field(y_address, 1, 11) << 1, field(y_address, 17, 11) << 1)

    def mesh_base(low_address, high_address):
        return field(high_address, 0, 8) << 32 | field(low_address, 9, 23) << 9

    # View size ignores its low five bits
    return FrameConfig(
        view_width=field(VIEW_SIZE, 5, 7) << 5,
        view_height=field(VIEW_SIZE, 21, 7) << 5,
        source_width=field(SOURCE_SIZE, 0, 12),
        source_height=field(SOURCE_SIZE, 16, 12),
        source_base=field(SOURCE_BASE_HIGH, 0, 8) << 32 | field(SOURCE_BASE_LOW, 5, 27) << 5,
        source_stride=field(SOURCE_STRIDE, 5, 11) << 5,
        mesh_left_base=mesh_base(MESH_LEFT_BASE_LOW, MESH_LEFT_BASE_HIGH),
        mesh_right_base=mesh_base(MESH_RIGHT_BASE_LOW, MESH_RIGHT_BASE_HIGH),
        mesh_stride=field(MESH_STRIDE, 9, 7) << 9,
        fovea_left=fovea(FOVEA_LEFT_X, FOVEA_LEFT_Y),
        fovea_right=fovea(FOVEA_RIGHT_X, FOVEA_RIGHT_Y),
    )


# Memory image

class Memory:
    """The 1 MB test window as 32-bit words, with a defined flag and an error flag per 16-byte beat.

    A beat with the error flag is returned with a response other than OKAY.
    The block takes its data as zeros, so it reads as zeros here, whatever
    the words hold.
    """

    def __init__(self):
        self.words = np.zeros(WINDOW_BYTES // 4, dtype=np.uint32)
        self.defined = np.zeros(WINDOW_BYTES // BEAT_BYTES, dtype=bool)
        self.error = np.zeros(WINDOW_BYTES // BEAT_BYTES, dtype=bool)

    @staticmethod
    def word_index(address):
        offset = np.asarray(address, dtype=np.int64) - WINDOW_BASE
        if np.any((offset < 0) | (offset >= WINDOW_BYTES)):
            raise ValueError("address outside the test window")
        if np.any(offset & 3):
            raise ValueError("unaligned word address")
        return offset >> 2

    def write_words(self, address, values):
        """Write consecutive words from address; every beat touched must be new."""
        values = np.asarray(values, dtype=np.uint32).ravel()
        index = self.word_index(address) + np.arange(values.size)
        beats = np.unique(index >> 2)
        if np.any(self.defined[beats]):
            raise ValueError("memory regions overlap at %#x" % address)
        self.words[index] = values
        self.defined[beats] = True

    def set_error(self, address, error=True):
        if address % BEAT_BYTES:
            raise ValueError("unaligned beat address")
        index = int(self.word_index(address))
        if not self.defined[index >> 2]:
            raise ValueError("beat %#x holds nothing" % address)
        self.error[index >> 2] = error

    def read_words(self, addresses):
        index = self.word_index(addresses)
        if not np.all(self.defined[index >> 2]):
            raise ValueError("read of an undefined beat")
        return np.where(self.error[index >> 2], 0, self.words[index]).astype(np.int64)

    def read_word(self, address):
        return int(self.read_words(np.array([address]))[0])

    def beat(self, address):
        index = int(self.word_index(address))
        value = 0
        for lane in range(4):
            value |= int(self.words[index + lane]) << (32 * lane)
        return value

    def beats(self):
        """Defined beats as (byte address, 128-bit value), in address order."""
        return [(WINDOW_BASE + BEAT_BYTES * int(beat), self.beat(WINDOW_BASE + BEAT_BYTES * int(beat)))
                for beat in np.flatnonzero(self.defined)]

    def hex_lines(self):
        """Lines of a $readmemh image, index = byte address bits 19:4."""
        lines = []
        expected = None
        for beat in np.flatnonzero(self.defined):
            if beat != expected:
                lines.append("@%04x" % beat)
            lanes = self.words[4 * beat:4 * beat + 4]
            lines.append("".join("%08x" % lane for lane in lanes[::-1]))
            expected = beat + 1
        return lines


# AXI error count

AXI_IDS = (0, 1, 2)
COUNT_LIMIT = 0xFFFF


class AxiErrorCount:
    """AXI_ERROR_COUNT as the R beats taken by the block move it.

    A burst with at least one beat that is not OKAY adds one, at its last
    beat, and the count stops at 0xFFFF. Beats of the three IDs may
    interleave, so each ID keeps a flag from its first error beat to its last
    beat. The core reset clears the flags and the count.
    """

    def __init__(self):
        self.count = 0
        self.failing = dict.fromkeys(AXI_IDS, False)

    def reset(self):
        self.count = 0
        self.failing = dict.fromkeys(AXI_IDS, False)

    def beat(self, burst_id, error, last):
        if burst_id not in self.failing:
            raise ValueError("R beat with ID %d, which the block never issues" % burst_id)
        failed = self.failing[burst_id] or error
        self.failing[burst_id] = failed and not last
        if failed and last:
            self.count = min(self.count + 1, COUNT_LIMIT)
        return self.count


def burst_of_beat(config, address):
    """Beat addresses of the tile row or mesh row burst that holds a beat of this frame."""
    for eye in EYES:
        for row in range(config.mesh_rows):
            beats = mesh_row_beat_addresses(config, eye, row)
            if address in beats:
                return beats
    line, column = divmod(address - config.source_base, config.source_stride)
    if not 0 <= line < config.source_height:
        raise ValueError("beat %#x lies in no burst of the frame" % address)
    first = address - column % 32
    return [first, first + BEAT_BYTES]


def error_bursts(config, error_beats):
    """Bursts that hold error beats, as {first beat address: positions of the error beats in the burst}."""
    bursts = {}
    for address in error_beats:
        beats = burst_of_beat(config, address)
        bursts.setdefault(beats[0], []).append(beats.index(address))
    return {first: sorted(positions) for first, positions in bursts.items()}


def round_up(value, step):
    return (value + step - 1) // step * step


def place_source(memory, config, image):
    """Store an image of SH lines, each a whole number of tiles wide, at the source base.

    Lines below the last are left out. The fill unit reads line SH-1 again for
    those rows of a tile, so no correct design reads them.
    """
    rows, columns = image.shape
    if rows != config.source_height or columns != round_up(config.source_width, 8):
        raise ValueError("source image must hold SH lines of whole tiles")
    for y in range(rows):
        memory.write_words(config.source_base + y * config.source_stride, image[y])


def place_mesh(memory, config, eye, vertices, filler=0xFFFFFFFF):
    """Store mesh vertex words (rows, columns); unused lanes of a row's last beat get filler."""
    lanes = 4 * config.mesh_row_beats
    for row in range(config.mesh_rows):
        words = np.full(lanes, filler, dtype=np.uint32)
        words[:config.mesh_columns] = vertices[row]
        memory.write_words(config.mesh_base(eye) + row * config.mesh_stride, words)


def tile_row_beats(config, tile_x, tile_y, row):
    line = min(8 * tile_y + row, config.source_height - 1)
    address = config.source_base + line * config.source_stride + 32 * tile_x
    return [address, address + BEAT_BYTES]


def mesh_row_beat_addresses(config, eye, row):
    address = config.mesh_base(eye) + row * config.mesh_stride
    return [address + BEAT_BYTES * beat for beat in range(config.mesh_row_beats)]


# Output walk

@dataclass
class Walk:
    x: np.ndarray
    y: np.ndarray
    cell: np.ndarray
    valid: dict
    periphery: dict

    @property
    def slots(self):
        return self.x.size


def walk(config):
    """Slots of one frame in issue order."""
    cells_across = config.view_width // 32
    band, cell, row, column = np.indices((config.view_height // 32, cells_across, 16, 16))
    band, cell, row, column = (a.ravel() for a in (band, cell, row, column))
    block_x = 32 * cell + 2 * column
    block_y = 32 * band + 2 * row
    inside = {eye: config.fovea(eye).holds(block_x, block_y) for eye in EYES}

    slots_per_block = np.where(inside["left"] | inside["right"], 4, 1)
    block = np.repeat(np.arange(block_x.size), slots_per_block)
    block_start = np.cumsum(slots_per_block) - slots_per_block
    k = np.arange(block.size) - block_start[block]

    return Walk(
        x=block_x[block] + (k & 1),
        y=block_y[block] + (k >> 1),
        cell=(band * cells_across + cell)[block],
        valid={eye: (k == 0) | inside[eye][block] for eye in EYES},
        periphery={eye: ~inside[eye][block] for eye in EYES},
    )


def slot_count(config):
    return walk(config).slots


def frame_figures(config):
    """Figures that do not depend on the cache: slots and pixels per eye."""
    frame = walk(config)
    figures = {"slots": frame.slots}
    for eye in EYES:
        figures["pixels_" + eye] = int(np.count_nonzero(frame.valid[eye]))
    return figures


# Arithmetic

def read_mesh(config, memory, eye):
    """Vertex x and y (12.4) as arrays indexed [row, column]."""
    rows, columns = config.mesh_rows, config.mesh_columns
    addresses = (config.mesh_base(eye)
                 + config.mesh_stride * np.arange(rows)[:, None]
                 + 4 * np.arange(columns)[None, :])
    words = memory.read_words(addresses)
    return words & 0xFFFF, words >> 16


def interpolate(vertex, x, y):
    """Bilinear mesh interpolation with one rounding half up, 12.4 -> 12.6."""
    i, j, u, v = x >> 5, y >> 5, x & 31, y & 31
    total = ((32 - u) * (32 - v) * vertex[j, i]
             + u * (32 - v) * vertex[j, i + 1]
             + (32 - u) * v * vertex[j + 1, i]
             + u * v * vertex[j + 1, i + 1])
    return (total + 128) >> 8


def footprint(px, py, source_width, source_height):
    """Clamped corner coordinates (xa, xb, ya, yb) and fractions (fx, fy)."""
    x0, fx = px >> 6, px & 63
    y0, fy = py >> 6, py & 63
    xa = np.minimum(x0, source_width - 1)
    xb = np.minimum(x0 + 1, source_width - 1)
    ya = np.minimum(y0, source_height - 1)
    yb = np.minimum(y0 + 1, source_height - 1)
    return xa, xb, ya, yb, fx, fy


def lerp(a, b, f):
    return (64 * a + (b - a) * f + 32) >> 6


def channels(word):
    return [(word >> shift) & 1023 for shift in (20, 10, 0)]


def bilinear(p00, p10, p01, p11, fx, fy):
    result = 0
    for shift in (20, 10, 0):
        a, b, c, d = ((p >> shift) & 1023 for p in (p00, p10, p01, p11))
        top = lerp(a, b, fx)
        bottom = lerp(c, d, fx)
        result = result | lerp(top, bottom, fy) << shift
    return result


def source_pixels(config, memory, x, y):
    addresses = config.source_base + y * config.source_stride + 4 * x
    return memory.read_words(addresses) & RGB_MASK


def resample(config, memory, eye, x, y):
    """RGB of output pixels (x, y) of one eye, without flags."""
    vertex_x, vertex_y = read_mesh(config, memory, eye)
    px = interpolate(vertex_x, x, y)
    py = interpolate(vertex_y, x, y)
    xa, xb, ya, yb, fx, fy = footprint(px, py, config.source_width, config.source_height)
    return bilinear(source_pixels(config, memory, xa, ya),
                    source_pixels(config, memory, xb, ya),
                    source_pixels(config, memory, xa, yb),
                    source_pixels(config, memory, xb, yb),
                    fx, fy)


def eye_stream(config, memory, eye, frame=None):
    """Output words of one eye in stream order: first, periphery, R, G, B."""
    frame = frame or walk(config)
    valid = frame.valid[eye]
    x = frame.x[valid].astype(np.int64)
    y = frame.y[valid].astype(np.int64)
    words = resample(config, memory, eye, x, y)
    words = words | np.where(frame.periphery[eye][valid], PERIPHERY_BIT, 0)
    words[0] |= FIRST_BIT
    return words.astype(np.uint32)


def frame_streams(config, memory):
    frame = walk(config)
    return {eye: eye_stream(config, memory, eye, frame) for eye in EYES}


def demand_tiles_per_cell(config, memory):
    """Distinct (cell, tile) pairs that the eyes' footprints touch, summed over both eyes."""
    frame = walk(config)
    total = 0
    for eye in EYES:
        valid = frame.valid[eye]
        x = frame.x[valid].astype(np.int64)
        y = frame.y[valid].astype(np.int64)
        cell = frame.cell[valid].astype(np.int64)
        vertex_x, vertex_y = read_mesh(config, memory, eye)
        xa, xb, ya, yb, _, _ = footprint(interpolate(vertex_x, x, y), interpolate(vertex_y, x, y),
                                         config.source_width, config.source_height)
        keys = [(cell << 18) | ((tile_y >> 3) << 9) | (tile_x >> 3)
                for tile_x in (xa, xb) for tile_y in (ya, yb)]
        total += np.unique(np.concatenate(keys)).size
    return int(total)


# Direct scalar path, written out once more from the formulas

def pixel_direct(config, memory, eye, x, y):
    """RGB of one output pixel with plain integers, for cross-checks."""
    i, j, u, v = x // 32, y // 32, x % 32, y % 32
    row_base = config.mesh_base(eye) + j * config.mesh_stride
    corners = [memory.read_word(row_base + 4 * i),
               memory.read_word(row_base + 4 * (i + 1)),
               memory.read_word(row_base + config.mesh_stride + 4 * i),
               memory.read_word(row_base + config.mesh_stride + 4 * (i + 1))]
    weights = [(32 - u) * (32 - v), u * (32 - v), (32 - u) * v, u * v]
    sum_x = sum(w * (c & 0xFFFF) for w, c in zip(weights, corners))
    sum_y = sum(w * (c >> 16) for w, c in zip(weights, corners))
    px = (sum_x + 128) // 256
    py = (sum_y + 128) // 256

    fx, fy = px % 64, py % 64
    xs = [min(px // 64, config.source_width - 1), min(px // 64 + 1, config.source_width - 1)]
    ys = [min(py // 64, config.source_height - 1), min(py // 64 + 1, config.source_height - 1)]

    def pixel(sx, sy):
        return memory.read_word(config.source_base + sy * config.source_stride + 4 * sx)

    def blend(a, b, f):
        # a + (b - a) f / 64, ties rounded up
        numerator = 64 * a + (b - a) * f
        return (numerator + 32) // 64

    out = 0
    for shift in (20, 10, 0):
        p00, p10 = (pixel(sx, ys[0]) >> shift & 1023 for sx in xs)
        p01, p11 = (pixel(sx, ys[1]) >> shift & 1023 for sx in xs)
        value = blend(blend(p00, p10, fx), blend(p01, p11, fx), fy)
        out |= value << shift
    return out


def walk_direct(config):
    """Slots as (x, y, valid_left, valid_right, periphery_left, periphery_right), nested loops."""
    slots = []
    for band in range(config.view_height // 32):
        for cell in range(config.view_width // 32):
            for row in range(16):
                for column in range(16):
                    bx, by = 32 * cell + 2 * column, 32 * band + 2 * row
                    inside = [bool(config.fovea(eye).holds(bx, by)) for eye in EYES]
                    count = 4 if any(inside) else 1
                    for k in range(count):
                        valid = [k == 0 or held for held in inside]
                        periphery = [not held for held in inside]
                        slots.append((bx + k % 2, by + k // 2, *valid, *periphery))
    return slots
