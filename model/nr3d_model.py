import dataclasses

import numpy as np

# REGISTER MAP
CTRL = 0x00
FRAME_SIZE = 0x04
RANGE = 0x08
SPATIAL0 = 0x0C
SPATIAL1 = 0x10
SHARPEN = 0x14
MOTION0 = 0x18
MOTION1 = 0x1C
COMMIT = 0x20
STATUS = 0x24

RESET_REGISTERS = {
    CTRL: 0x00000000,
    FRAME_SIZE: 0x04000500,
    RANGE: 0x00020010,
    SPATIAL0: 0x12357ACF,
    SPATIAL1: 0x00000001,
    SHARPEN: 0x00080008,
    MOTION0: 0x00C00040,
    MOTION1: 0xFC840200,
    COMMIT: 0x00000000,
    STATUS: 0x00000000,
}

WINDOW_WIDTHS = (3, 5, 7)
WINDOW_ROWS = 5
RADIUS_SQUARES = (0, 1, 2, 4, 5, 8, 9, 10, 13)

TLAST_BIT = 17
TUSER_BIT = 16


def field(value, low, bits):
    return (value >> low) & ((1 << bits) - 1)


def place(value, low, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} = {value} does not fit in {bits} bits")
    return value << low


# PARAMETERS
@dataclasses.dataclass
class Params:
    temporal_en: int = 0
    width: int = 1280
    height: int = 1024
    lo: int = 16
    shift: int = 2
    ws: list = dataclasses.field(default_factory=lambda: [15, 12, 10, 7, 5, 3, 2, 1, 1])
    core: int = 8
    gain: int = 0x08
    t1: int = 64
    t2: int = 192
    t3: int = 512
    k: list = dataclasses.field(default_factory=lambda: [4, 8, 12, 15])

    @classmethod
    def from_registers(cls, regs: dict[int, int]) -> "Params":
        # Offsets missing from regs keep their reset value
        values = {**RESET_REGISTERS, **regs}
        spatial0 = values[SPATIAL0]
        motion1 = values[MOTION1]
        return cls(
            temporal_en=field(values[CTRL], 0, 1),
            width=field(values[FRAME_SIZE], 0, 12),
            height=field(values[FRAME_SIZE], 16, 12),
            lo=field(values[RANGE], 0, 9),
            shift=field(values[RANGE], 16, 3),
            ws=[field(spatial0, 4 * index, 4) for index in range(8)] + [field(values[SPATIAL1], 0, 4)],
            core=field(values[SHARPEN], 0, 11),
            gain=field(values[SHARPEN], 16, 8),
            t1=field(values[MOTION0], 0, 12),
            t2=field(values[MOTION0], 16, 12),
            t3=field(motion1, 0, 12),
            k=[field(motion1, 16 + 4 * index, 4) for index in range(4)],
        )

    def to_registers(self) -> dict[int, int]:
        if len(self.ws) != 9 or len(self.k) != 4:
            raise ValueError("ws needs 9 entries and k needs 4")
        spatial0 = 0
        for index in range(8):
            spatial0 |= place(self.ws[index], 4 * index, 4, f"ws[{index}]")
        motion1 = place(self.t3, 0, 12, "t3")
        for index in range(4):
            motion1 |= place(self.k[index], 16 + 4 * index, 4, f"k[{index}]")
        return {
            CTRL: place(self.temporal_en, 0, 1, "temporal_en"),
            FRAME_SIZE: place(self.width, 0, 12, "width") | place(self.height, 16, 12, "height"),
            RANGE: place(self.lo, 0, 9, "lo") | place(self.shift, 16, 3, "shift"),
            SPATIAL0: spatial0,
            SPATIAL1: place(self.ws[8], 0, 4, "ws[8]"),
            SHARPEN: place(self.core, 0, 11, "core") | place(self.gain, 16, 8, "gain"),
            MOTION0: place(self.t1, 0, 12, "t1") | place(self.t2, 16, 12, "t2"),
            MOTION1: motion1,
        }


# WINDOW GEOMETRY
def half_width(window_width):
    if window_width not in WINDOW_WIDTHS:
        raise ValueError(f"window width {window_width} is not one of {WINDOW_WIDTHS}")
    return (window_width - 1) // 2


def window_lag(window_width) -> int:
    half = half_width(window_width)
    return half + (half & 1)


def radius_class(dx, dy) -> int:
    if abs(dy) > WINDOW_ROWS // 2 or abs(dx) > max(WINDOW_WIDTHS) // 2:
        raise ValueError(f"offset ({dx}, {dy}) is outside every window")
    return RADIUS_SQUARES.index(dx * dx + dy * dy)


def plane(values, params, name):
    array = np.asarray(values)
    if array.shape != (params.height, params.width):
        raise ValueError(f"{name} has shape {array.shape}, the registers give ({params.height}, {params.width})")
    if array.min() < 0 or array.max() > 255:
        raise ValueError(f"{name} holds values outside 0 to 255")
    return array.astype(np.int64)


# FILTER
def filter_frame(y, c, prev_y, prev_c, params, window_width=5, blend=True):
    if params.width % 2 or not 8 <= params.width <= 2048 or not 4 <= params.height <= 2048:
        raise ValueError(f"frame size {params.width} x {params.height} is not allowed")
    return filter_planes(y, c, prev_y, prev_c, params, window_width, blend)


# Any number of rows, for the rows that an early close leaves
def filter_planes(y, c, prev_y, prev_c, params, window_width, blend):
    half = half_width(window_width)
    luma = plane(y, params, "y")
    chroma = plane(c, params, "c")
    height, width = luma.shape

    # Replication by edge padding equals clamping each neighbor coordinate
    columns = np.arange(width)
    even = (columns & 1) == 0
    padding = ((2, 2), (half, half))
    luma_padded = np.pad(luma, padding, mode="edge")
    blue_padded = np.pad(chroma[:, columns & ~1], padding, mode="edge")
    red_padded = np.pad(chroma[:, columns | 1], padding, mode="edge")

    def neighbor(padded, dx, dy):
        return padded[2 + dy:2 + dy + height, half + dx:half + dx + width]

    # WEIGHTED SUM
    sum_y = np.zeros_like(luma)
    sum_c = np.zeros_like(luma)
    sum_w = np.zeros_like(luma)
    for dy in range(-2, 3):
        for dx in range(-half, half + 1):
            neighbor_y = neighbor(luma_padded, dx, dy)
            neighbor_c = np.where(even, neighbor(blue_padded, dx, dy), neighbor(red_padded, dx, dy))
            distance = np.abs(neighbor_y - luma) + np.abs(neighbor_c - chroma)
            range_weight = np.where(
                distance <= params.lo,
                15,
                np.maximum(0, 15 - ((distance - params.lo) >> params.shift)),
            )
            weight = range_weight * params.ws[radius_class(dx, dy)]
            sum_y += weight * neighbor_y
            sum_c += weight * neighbor_c
            sum_w += weight

    # DIVISION
    nonzero = sum_w > 0
    divisor = np.where(nonzero, 2 * sum_w, 1)
    filtered_y = np.where(nonzero, (2 * sum_y + sum_w) // divisor, luma)
    filtered_c = np.where(nonzero, (2 * sum_c + sum_w) // divisor, chroma)

    # SHARPEN
    # The 3x3 loop below also takes off the center once
    high_pass = 9 * luma
    for dy in range(-1, 2):
        for dx in range(-1, 2):
            high_pass -= neighbor(luma_padded, dx, dy)
    magnitude = np.abs(high_pass)
    cored = np.where(magnitude <= params.core, 0, np.sign(high_pass) * (magnitude - params.core))
    sharpened_y = np.clip(filtered_y + (cored * params.gain + 8) // 16, 0, 255)

    if not blend or not params.temporal_en:
        return sharpened_y.astype(np.uint8), filtered_c.astype(np.uint8)

    # MOTION AND BLEND
    prev_luma = plane(prev_y, params, "prev_y")
    prev_chroma = plane(prev_c, params, "prev_c")
    prev_padded = np.pad(prev_luma, padding, mode="edge")
    sad = np.zeros_like(luma)
    for dy in range(-1, 2):
        for dx in range(-1, 2):
            sad += np.abs(neighbor(luma_padded, dx, dy) - neighbor(prev_padded, dx, dy))
    factor = np.select(
        [sad < params.t1, sad < params.t2, sad < params.t3],
        [params.k[0], params.k[1], params.k[2]],
        params.k[3],
    )
    out_y = prev_luma + (factor * (sharpened_y - prev_luma) + 8) // 16
    out_c = prev_chroma + (factor * (filtered_c - prev_chroma) + 8) // 16
    return out_y.astype(np.uint8), out_c.astype(np.uint8)


# EARLY CLOSE
# Takes the beats that the block accepted for the frame, in raster order, up to and including the beat that
# mismatched. The bottom row of the window is then the mismatch line as received up to that beat, continued by the
# line above it, for output line r-2, and the line above it alone for output line r-1. The frame is output without
# blending.
def closed_frame(accepted_y, accepted_c, params, window_width=5):
    luma = np.asarray(accepted_y).astype(np.int64).ravel()
    chroma = np.asarray(accepted_c).astype(np.int64).ravel()
    width = params.width
    if luma.size == 0 or luma.size != chroma.size:
        raise ValueError("the accepted beats need the same number of luma and chroma values, at least one")
    mismatch = luma.size - 1
    line = mismatch // width
    column = mismatch % width
    if line == 0:
        return np.zeros((0, width), np.uint8), np.zeros((0, width), np.uint8)

    def rows(values):
        received = values[:line * width].reshape(line, width)
        bottom = np.concatenate([values[line * width:], received[line - 1, column + 1:]])
        return np.vstack([received, bottom])

    plain = dataclasses.replace(params, temporal_en=0)
    luma_rows = rows(luma)
    chroma_rows = rows(chroma)
    upper_y, upper_c = filter_planes(luma_rows, chroma_rows, None, None,
                                     dataclasses.replace(plain, height=line + 1), window_width, False)
    last_y, last_c = filter_planes(luma_rows[:line], chroma_rows[:line], None, None,
                                   dataclasses.replace(plain, height=line), window_width, False)
    return np.vstack([upper_y[:line - 1], last_y[line - 1:]]), np.vstack([upper_c[:line - 1], last_c[line - 1:]])


# STREAM BEATS
def pack_beats(y, c) -> list[int]:
    luma = np.asarray(y).astype(np.int64)
    chroma = np.asarray(c).astype(np.int64)
    beats = (chroma << 8) | luma
    beats[:, -1] |= 1 << TLAST_BIT
    beats[0, 0] |= 1 << TUSER_BIT
    return beats.ravel().tolist()
