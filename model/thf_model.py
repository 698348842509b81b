"""Reference model of the Meshwork-THF pixel processing, as the interface document states it."""

from __future__ import annotations

from dataclasses import dataclass, field
from typing import Callable, Iterable, Sequence

TILE_SIZE = 16
TILE_BEATS = 128
ROW_BEATS = 8
LINK_WORDS = 8

TAG_INPUT = 0
TAG_TEMPORAL = 1
TAG_SPATIAL = 2
TAG_UNFILLED = 3

STATUS_TLAST = 0x01
STATUS_VECTOR = 0x02
STATUS_TILE = 0x04
STATUS_FLUSH_BUSY = 0x08
STATUS_IDLE = 0x10

WORD_FIELD_MASK = (1 << 50) - 1

# revisions: 0 the base, 1 with ECO 1 (insertion margin), 2 with ECO 1 and ECO 2 (fill confidence)
REVISIONS = (0, 1, 2)
INSERT_MARGIN = 4

# RGB of a hole that FILL_CONFIDENCE 0 fills from a word outside the frame
OUTSIDE_FILL_RGB = 0


@dataclass(frozen=True)
class Config:
    """Configuration that one tile uses from its first beat to its last."""

    blend_shift: int = 2
    replace_threshold: int = 256
    frame_width: int = 120  # tiles
    frame_height: int = 1080  # lines
    fallback_reach: int = 8
    fill_confidence: int = 1  # revision 2

    @property
    def width_pixels(self) -> int:
        return self.frame_width * TILE_SIZE


RESET_CONFIG = Config()


@dataclass(frozen=True)
class Register:
    name: str
    access: str
    reset: int
    mask: int


BASE_REGISTERS = {
    0x00: Register("CONTROL", "W, R", 0x00, 0x07),
    0x01: Register("IDENTITY", "R", 0x7F, 0xFF),
    0x02: Register("BLEND_SHIFT", "RW", 0x02, 0x07),
    0x03: Register("REPLACE_THRESHOLD_LOW", "RW", 0x00, 0xFF),
    0x04: Register("REPLACE_THRESHOLD_HIGH", "RW", 0x01, 0xFF),
    0x05: Register("FRAME_WIDTH", "RW", 120, 0x7F),
    0x06: Register("FRAME_HEIGHT_LOW", "RW", 1080 & 0xFF, 0xFF),
    0x07: Register("FRAME_HEIGHT_HIGH", "RW", 1080 >> 8, 0x07),
    0x10: Register("TILE_COUNT_LOW", "R", 0, 0xFF),
    0x11: Register("TILE_COUNT_HIGH", "R", 0, 0xFF),
    0x12: Register("TEMPORAL_COUNT_LOW", "R", 0, 0xFF),
    0x13: Register("TEMPORAL_COUNT_HIGH", "R", 0, 0xFF),
    0x14: Register("SPATIAL_COUNT_LOW", "R", 0, 0xFF),
    0x15: Register("SPATIAL_COUNT_HIGH", "R", 0, 0xFF),
    0x16: Register("UNFILLED_COUNT_LOW", "R", 0, 0xFF),
    0x17: Register("UNFILLED_COUNT_HIGH", "R", 0, 0xFF),
    0x18: Register("STATUS", "R", 0, 0x1F),
}

FILL_CONFIDENCE = 0x08


def register_map(revision: int = 0) -> dict[int, Register]:
    """Ring registers by address; every other address reads zero and ignores writes."""
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision}")
    registers = dict(BASE_REGISTERS)
    if revision >= 2:
        registers[FILL_CONFIDENCE] = Register("FILL_CONFIDENCE", "RW", RESET_CONFIG.fill_confidence, 0x07)
    return dict(sorted(registers.items()))


def shadow_registers(revision: int = 0) -> list[int]:
    """Addresses that a commit copies, read back from the ring side."""
    return [address for address in register_map(revision) if 0x02 <= address <= 0x08]


def shadow_values(config: Config, revision: int = 0) -> dict[int, int]:
    """Shadow register bytes that select a configuration."""
    values = {
        0x02: config.blend_shift,
        0x03: config.replace_threshold & 0xFF,
        0x04: config.replace_threshold >> 8,
        0x05: config.frame_width,
        0x06: config.frame_height & 0xFF,
        0x07: config.frame_height >> 8,
        FILL_CONFIDENCE: config.fill_confidence,
    }
    registers = register_map(revision)
    return {address: value & registers[address].mask for address, value in values.items()
            if address in shadow_registers(revision)}


@dataclass(frozen=True)
class Pixel:
    r: int
    g: int
    b: int
    depth: int
    hole: bool

    def rgb(self) -> int:
        return pack_rgb(self.r, self.g, self.b)


@dataclass(frozen=True)
class Word:
    rgb: int
    depth: int
    confidence: int


# field packing

def pack_rgb(r: int, g: int, b: int) -> int:
    return (r & 0x3FF) << 20 | (g & 0x3FF) << 10 | (b & 0x3FF)


def pack_pixel(r: int, g: int, b: int, depth: int, hole: bool) -> int:
    return (int(bool(hole)) << 46) | (depth & 0xFFFF) << 30 | pack_rgb(r, g, b)


def unpack_pixel(value: int) -> Pixel:
    return Pixel(
        r=(value >> 20) & 0x3FF,
        g=(value >> 10) & 0x3FF,
        b=value & 0x3FF,
        depth=(value >> 30) & 0xFFFF,
        hole=bool((value >> 46) & 1),
    )


def pack_word(rgb: int, depth: int, confidence: int, upper: int = 0) -> int:
    return (upper & 0x3FFF) << 50 | (confidence & 0xF) << 46 | (depth & 0xFFFF) << 30 | (rgb & 0x3FFFFFFF)


def unpack_word(value: int) -> Word:
    return Word(rgb=value & 0x3FFFFFFF, depth=(value >> 30) & 0xFFFF, confidence=(value >> 46) & 0xF)


def pack_beat(pixel0: int, pixel1: int) -> int:
    return (pixel1 & ((1 << 48) - 1)) << 48 | (pixel0 & ((1 << 48) - 1))


def pack_tuser(mv_x: int, mv_y: int, tile_x: int, tile_y: int, view: int) -> int:
    """Motion-vector components are given as signed values -16 to 15 (the 5-bit field's range)."""
    return (view & 7) << 24 | (tile_y & 0x7F) << 17 | (tile_x & 0x7F) << 10 | (mv_y & 0x1F) << 5 | (mv_x & 0x1F)


def signed5(value: int) -> int:
    value &= 0x1F
    return value - 32 if value & 0x10 else value


@dataclass(frozen=True)
class Header:
    mv_x: int
    mv_y: int
    tile_x: int
    tile_y: int
    view: int


def unpack_tuser(value: int) -> Header:
    return Header(
        mv_x=signed5(value),
        mv_y=signed5(value >> 5),
        tile_x=(value >> 10) & 0x7F,
        tile_y=(value >> 17) & 0x7F,
        view=(value >> 24) & 7,
    )


def beat_pixels(tile_x: int, tile_y: int, beat: int) -> tuple[int, int]:
    """Column of pixel 0 and row of a beat."""
    return TILE_SIZE * tile_x + 2 * (beat % ROW_BEATS), TILE_SIZE * tile_y + beat // ROW_BEATS


def link_address(view: int, y: int, column: int) -> int:
    return (view & 7) << 19 | (y & 0x7FF) << 8 | (column & 0xFF)


@dataclass
class Tile:
    """One tile as it crosses s_axis: 128 beats of tdata, the tuser of each beat and tlast."""

    data: list[int]
    tuser: list[int]
    tlast: list[bool] = field(default_factory=lambda: [n == TILE_BEATS - 1 for n in range(TILE_BEATS)])

    @property
    def header(self) -> Header:
        return unpack_tuser(self.tuser[0])


class FrameBuffer:
    """Frame-buffer words by (view, y, x); words never written come from the initial contents."""

    def __init__(self, initial: Callable[[int, int, int], int] | None = None):
        self.initial = initial or (lambda view, y, x: 0)
        self.written: dict[tuple[int, int, int], int] = {}

    def read(self, view: int, y: int, x: int) -> int:
        key = (view, y, x)
        if key in self.written:
            return self.written[key]
        return self.initial(view, y, x)

    def write(self, view: int, y: int, x: int, value: int) -> None:
        self.written[(view, y, x)] = value

    def copy(self) -> "FrameBuffer":
        other = FrameBuffer(self.initial)
        other.written = dict(self.written)
        return other


def blend_channel(old: int, new: int, shift: int) -> int:
    # Python's >> on a negative integer is the arithmetic shift of the 11-bit difference
    return old + ((new - old) >> shift)


def blend_rgb(old: int, new: int, shift: int) -> int:
    result = 0
    for position in (0, 10, 20):
        channel = blend_channel((old >> position) & 0x3FF, (new >> position) & 0x3FF, shift)
        result |= channel << position
    return result


def inserted(word: Word, pixel: Pixel, revision: int = 0) -> bool:
    if word.confidence == 0:
        return True
    # from revision 1 the stored depth plus the margin is compared without wrap at the top of the range
    margin = INSERT_MARGIN if revision >= 1 else 0
    return pixel.depth >= word.depth + margin


def update_word(stored: int, pixel: Pixel, config: Config, revision: int = 0) -> int | None:
    """New word for a non-hole pixel inside the frame, or None when the pixel is not inserted."""
    word = unpack_word(stored)
    if not inserted(word, pixel, revision):
        return None
    if word.confidence == 0 or pixel.depth - word.depth > config.replace_threshold:
        return pack_word(pixel.rgb(), pixel.depth, 1)
    confidence = min(word.confidence + 1, 15)
    return pack_word(blend_rgb(word.rgb, pixel.rgb(), config.blend_shift), pixel.depth, confidence)


def spatial_fill(row: Sequence[Pixel], index: int, reach: int) -> tuple[int, int]:
    """Tag and RGB of a hole that the background did not fill."""
    left = None
    for j in range(index - 1, max(index - reach, 0) - 1, -1):
        if not row[j].hole:
            left = row[j]
            break
    right = None
    for j in range(index + 1, min(index + reach, len(row) - 1) + 1):
        if not row[j].hole:
            right = row[j]
            break
    if left is not None and right is not None:
        chosen = right if right.depth > left.depth else left
    else:
        chosen = left if left is not None else right
    if chosen is None:
        return TAG_UNFILLED, 0
    return TAG_SPATIAL, chosen.rgb()


@dataclass
class Counters:
    tiles: int = 0
    temporal: int = 0
    spatial: int = 0
    unfilled: int = 0


class Model:
    """Sequential model: one pixel at a time in stream order, pixel 0 of a beat before pixel 1."""

    def __init__(self, frame_buffer: FrameBuffer | None = None, revision: int = 0):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision}")
        self.frame_buffer = frame_buffer or FrameBuffer()
        self.revision = revision
        self.status = 0
        self.counters = Counters()
        self.touched: list[set[tuple[int, int, int]]] = []

    def process_tile(self, tile: Tile, config: Config) -> list[int]:
        header = tile.header
        mv_x = min(max(header.mv_x, -8), 8)
        mv_y = min(max(header.mv_y, -8), 8)
        outside_tile = header.tile_x >= config.frame_width or TILE_SIZE * header.tile_y >= config.frame_height
        self.counters.tiles += 1
        touched: set[tuple[int, int, int]] = set()
        self.touched.append(touched)

        # malformed input
        for beat in range(TILE_BEATS):
            if tile.tlast[beat] != (beat == TILE_BEATS - 1):
                self.status |= STATUS_TLAST
        if mv_x != header.mv_x or mv_y != header.mv_y:
            self.status |= STATUS_VECTOR
        if outside_tile:
            self.status |= STATUS_TILE

        # the whole tile's input pixels, by row
        rows = [[Pixel(0, 0, 0, 0, True)] * TILE_SIZE for _ in range(TILE_SIZE)]
        for beat in range(TILE_BEATS):
            column = 2 * (beat % ROW_BEATS)
            rows[beat // ROW_BEATS][column] = unpack_pixel(tile.data[beat])
            rows[beat // ROW_BEATS][column + 1] = unpack_pixel(tile.data[beat] >> 48)

        outputs = []
        for beat in range(TILE_BEATS):
            x0, y = beat_pixels(header.tile_x, header.tile_y, beat)
            slots = []
            for lane in range(2):
                column = 2 * (beat % ROW_BEATS) + lane
                pixel = rows[beat // ROW_BEATS][column]
                tag, rgb = self._pixel(header, config, outside_tile, x0 + lane, y, mv_x, mv_y,
                                       pixel, rows[beat // ROW_BEATS], column, touched)
                slots.append(tag << 30 | rgb)
            outputs.append(slots[1] << 32 | slots[0])
        return outputs

    def _pixel(self, header: Header, config: Config, outside_tile: bool, x: int, y: int, mv_x: int, mv_y: int,
               pixel: Pixel, row: Sequence[Pixel], column: int, touched: set) -> tuple[int, int]:
        if outside_tile or y >= config.frame_height:
            return TAG_INPUT, pixel.rgb()

        word_x = x + mv_x
        word_y = y + mv_y
        word_inside = 0 <= word_x < config.width_pixels and 0 <= word_y < config.frame_height
        stored = self.frame_buffer.read(header.view, word_y, word_x) if word_inside else 0

        if not pixel.hole:
            updated = update_word(stored, pixel, config, self.revision)
            if updated is not None and word_inside:
                self.frame_buffer.write(header.view, word_y, word_x, updated)
                touched.add((header.view, word_y, word_x))
            return TAG_INPUT, pixel.rgb()

        word = unpack_word(stored)
        if self.revision >= 2:
            if word.confidence >= config.fill_confidence:
                self.counters.temporal += 1
                return TAG_TEMPORAL, word.rgb if word_inside else OUTSIDE_FILL_RGB
        elif word_inside and word.confidence >= 1:
            self.counters.temporal += 1
            return TAG_TEMPORAL, word.rgb
        tag, rgb = spatial_fill(row, column, config.fallback_reach)
        if tag == TAG_SPATIAL:
            self.counters.spatial += 1
        else:
            self.counters.unfilled += 1
        return tag, rgb


def run(tiles: Iterable[Tile], configs: Config | Sequence[Config],
        frame_buffer: FrameBuffer, revision: int = 0) -> tuple[list[int], FrameBuffer, Model]:
    """Output beats of a tile stream and the frame buffer after it, the window written back."""
    tiles = list(tiles)
    if isinstance(configs, Config):
        configs = [configs] * len(tiles)
    model = Model(frame_buffer.copy(), revision)
    outputs: list[int] = []
    for tile, config in zip(tiles, configs, strict=True):
        outputs.extend(model.process_tile(tile, config))
    return outputs, model.frame_buffer, model
