#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import nr3d_model as model  # noqa: E402

CASE_WORDS = 16
NO_IMAGE = 0xFFFFFFFF
FIELDS = ("input", "expected", "prev", "width", "height", "blend", "registers")
REGISTER_OFFSETS = (model.CTRL, model.FRAME_SIZE, model.RANGE, model.SPATIAL0, model.SPATIAL1,
                    model.SHARPEN, model.MOTION0, model.MOTION1)


# CASE BOOK
class Book:
    def __init__(self, window_width):
        self.window_width = window_width
        self.words = []
        self.offsets = {}
        self.records = []
        self.names = []
        self.params = []

    def image(self, frame):
        luma, chroma = frame
        beats = ((chroma.astype(np.int64) << 8) | luma.astype(np.int64)).ravel()
        key = (luma.shape, beats.tobytes())
        if key not in self.offsets:
            self.offsets[key] = len(self.words)
            self.words.extend(int(beat) for beat in beats)
        return self.offsets[key]

    def case(self, name, frame, params, prev=None, blend=True):
        prev_luma, prev_chroma = prev if prev is not None else (None, None)
        if params.temporal_en and blend and prev is None:
            raise ValueError(f"{name} blends but has no previous frame")
        expected = model.filter_frame(frame[0], frame[1], prev_luma, prev_chroma, params,
                                      window_width=self.window_width, blend=blend)
        self.check_beats(frame)
        registers = params.to_registers()
        # Laid out as FIELDS, with the eight registers from 0x00 to 0x1C last
        record = [
            self.image(frame),
            self.image(expected),
            self.image(prev) if prev is not None else NO_IMAGE,
            params.width,
            params.height,
            int(bool(blend and params.temporal_en)),
            *(registers[offset] for offset in REGISTER_OFFSETS),
        ]
        self.add(name, record, params)
        return expected

    # A frame that the bench damages so that the block closes it early. The expected image holds the lines that
    # come out, from the beats that the block accepts up to the mismatching one.
    def closed(self, name, frame, params, accepted, complete):
        expected = model.closed_frame(*accepted, params, window_width=self.window_width)
        kept = max(expected[0].shape[0] - 2, 0)
        for part in range(2):
            if not np.array_equal(expected[part][:kept], complete[part][:kept]):
                raise ValueError(f"{name}: the lines before the last two differ from the complete frame")
        registers = params.to_registers()
        record = [
            self.image(frame),
            self.image(expected),
            NO_IMAGE,
            params.width,
            params.height,
            0,
            *(registers[offset] for offset in REGISTER_OFFSETS),
        ]
        self.add(name, record, params)

    def add(self, name, record, params):
        record += [0] * (CASE_WORDS - len(record))
        if name in self.names:
            raise ValueError(f"case {name} is defined twice")
        self.names.append(name)
        self.records.append(record)
        self.params.append(params)

    def check_beats(self, frame):
        # The bench builds TUSER and TLAST itself, so only the data layout is shared with the model
        beats = model.pack_beats(*frame)
        data = [beat & 0xFFFF for beat in beats]
        luma, chroma = frame
        if data != [int(value) for value in ((chroma.astype(np.int64) << 8) | luma).ravel()]:
            raise ValueError("pack_beats disagrees with the bench's data layout")

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "pixels.hex").write_text("".join(f"{word:04x}\n" for word in self.words))
        (folder / "cases.hex").write_text("".join(f"{word:08x}\n" for record in self.records for word in record))
        lines = [
            f"localparam int PIXEL_WORDS = {len(self.words)};",
            f"localparam int CASE_COUNT = {len(self.records)};",
            f"localparam int CASE_WORDS = {CASE_WORDS};",
        ]
        lines += [f"localparam int FIELD_{name.upper()} = {index};" for index, name in enumerate(FIELDS)]
        lines += [f"localparam int CASE_{name.upper()} = {index};" for index, name in enumerate(self.names)]
        (folder / "cases.svh").write_text("\n".join(lines) + "\n")


# IMAGES
RIPPLE = np.array([0, 6, 12, 18, 24, 18, 12, 6, 0, -6, -12, -18, -24, -18, -12, -6])


def clip(values):
    return np.clip(values, 0, 255).astype(np.uint8)


def interleave(blue, red):
    chroma = blue.copy()
    chroma[:, 1::2] = red[:, 1::2]
    return clip(chroma)


def scene(rng, width, height, motion=0, noise=6):
    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]
    luma = 40 + columns * 150 // max(width - 1, 1) + rows * 40 // max(height - 1, 1)
    luma = luma + RIPPLE[(columns // 3 + rows // 2) % 16]
    blue = 100 + columns * 50 // max(width - 1, 1) + RIPPLE[(rows + columns // 5) % 16] // 2
    red = 150 - rows * 40 // max(height - 1, 1) + RIPPLE[(columns // 4) % 16] // 3

    # Static blocks with sharp edges
    for _ in range(2):
        top = int(rng.integers(0, height))
        left = int(rng.integers(0, width))
        bottom = min(height, top + int(rng.integers(2, max(3, height // 2))))
        right = min(width, left + int(rng.integers(2, max(3, width // 3))))
        luma[top:bottom, left:right] = int(rng.integers(0, 256))
        blue[top:bottom, left:right] = int(rng.integers(0, 256))

    # Moving object
    size = max(2, min(width, height) // 4)
    left = (width // 5 + motion) % max(1, width - size)
    top = height // 3
    luma[top:top + size, left:left + size] = 230
    red[top:top + size, left:left + size] = 60

    luma = luma + rng.integers(-noise, noise + 1, luma.shape)
    blue = blue + rng.integers(-noise // 2, noise // 2 + 1, blue.shape)
    red = red + rng.integers(-noise // 2, noise // 2 + 1, red.shape)
    return clip(luma), interleave(blue, red)


def noise_image(rng, width, height):
    return (rng.integers(0, 256, (height, width)).astype(np.uint8),
            rng.integers(0, 256, (height, width)).astype(np.uint8))


def extremes_image(rng, width, height):
    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]
    luma = np.where(((columns // 2) + rows) % 3 == 0, 255, 0) + rng.integers(0, 4, (height, width))
    luma = np.where(luma > 255, 255 - rng.integers(0, 4, (height, width)), luma)
    blue = np.where((columns + rows) % 4 < 2, 250, 5)
    red = np.where(columns % 6 < 3, 0, 255)
    return clip(luma), interleave(blue, red)


# PARAMETER SETS
def base_params(width, height, temporal):
    return model.Params(temporal_en=temporal, width=width, height=height)


def random_params(rng, width, height, temporal):
    thresholds = sorted(int(value) for value in rng.integers(0, 900, 3))
    return model.Params(
        temporal_en=temporal,
        width=width,
        height=height,
        lo=int(rng.integers(0, 48)),
        shift=int(rng.integers(0, 8)),
        ws=[int(value) for value in rng.integers(1, 16, 9)],
        core=int(rng.integers(0, 48)),
        gain=int(rng.integers(0, 48)),
        t1=thresholds[0],
        t2=thresholds[1],
        t3=thresholds[2],
        k=[int(value) for value in rng.integers(0, 16, 4)],
    )


def check_field_coverage(sets):
    # Every field bit must be seen at 0 and at 1, the frame size aside, whose legal values cannot toggle every bit
    fields = model.Params(temporal_en=1, width=4095, height=4095, lo=511, shift=7, ws=[15] * 9, core=2047, gain=255,
                          t1=4095, t2=4095, t3=4095, k=[15] * 4).to_registers()
    registers = [params.to_registers() for params in sets]
    for offset in REGISTER_OFFSETS:
        if offset == model.FRAME_SIZE:
            continue
        ones = 0
        zeros = 0
        for values in registers:
            ones |= values[offset]
            zeros |= ~values[offset]
        missing = fields[offset] & ~(ones & zeros)
        if missing:
            raise ValueError(f"register 0x{offset:02x} bits 0x{missing:08x} are not toggled by the parameter sets")


# RUNS
def workload(book, frames):
    off = base_params(128, 64, 0)
    on = base_params(128, 64, 1)
    first = book.case("workload_0", frames[0], off)
    second = book.case("workload_1", frames[1], on, prev=first)
    book.case("workload_2", frames[2], on, prev=second)


def backtoback(book, frames):
    off = base_params(128, 64, 0)
    for index, frame in enumerate(frames):
        book.case(f"backtoback_{index}", frame, off)


def stalls(book):
    rng = np.random.default_rng(2)
    first = random_params(rng, 32, 16, 0)
    blended = random_params(rng, 32, 16, 1)
    plain = random_params(rng, 32, 16, 0)
    last = random_params(rng, 32, 16, 1)
    output = book.case("stalls_0", scene(rng, 32, 16), first)
    output = book.case("stalls_1", scene(rng, 32, 16, motion=3), blended, prev=output)
    book.case("stalls_2", scene(rng, 32, 16, motion=6), blended, prev=output)
    book.case("stalls_3", noise_image(rng, 32, 16), plain)
    book.case("stalls_4", scene(rng, 32, 16, motion=2), last, prev=scene(rng, 32, 16))


def blanking(book):
    rng = np.random.default_rng(3)
    plain = random_params(rng, 32, 16, 0)
    blended = random_params(rng, 32, 16, 1)
    output = book.case("blanking_0", scene(rng, 32, 16), plain)
    book.case("blanking_1", scene(rng, 32, 16, motion=5), blended, prev=output)


def single(book):
    rng = np.random.default_rng(4)
    params = random_params(rng, 24, 8, 1)
    book.case("single_0", scene(rng, 24, 8), params, prev=scene(rng, 24, 8, motion=3))


def parameters(book):
    rng = np.random.default_rng(5)
    sets = [
        model.Params(temporal_en=0, width=8, height=4, lo=0, shift=0, ws=[15] * 9, core=0, gain=255,
                     t1=0, t2=0, t3=0, k=[15, 15, 15, 15]),
        model.Params(temporal_en=1, width=16, height=6, lo=511, shift=7, ws=[0, 15, 0, 15, 0, 15, 0, 15, 0],
                     core=2047, gain=0, t1=4095, t2=4095, t3=4095, k=[0, 0, 0, 0]),
        model.Params(temporal_en=0, width=2048, height=4, lo=0x0AA, shift=5, ws=[15, 0, 15, 0, 15, 0, 15, 0, 15],
                     core=0x2AA, gain=0xAA, t1=0xAAA, t2=0x555, t3=0xAAA, k=[0xA, 0x5, 0xA, 0x5]),
        model.Params(temporal_en=1, width=10, height=12, lo=0x155, shift=2, ws=[5, 10, 5, 10, 5, 10, 5, 10, 5],
                     core=0x555, gain=0x55, t1=2000, t2=100, t3=50, k=[1, 2, 3, 4]),
        model.Params(temporal_en=0, width=8, height=520, lo=40, shift=1, ws=[15, 12, 10, 7, 5, 3, 2, 1, 1],
                     core=12, gain=40, t1=64, t2=192, t3=512, k=[4, 8, 12, 15]),
        model.Params(temporal_en=1, width=30, height=8, lo=20, shift=4, ws=[0] * 9,
                     core=3, gain=16, t1=0x100, t2=0x200, t3=0x400, k=[15, 10, 5, 0]),
        model.Params(temporal_en=0, width=64, height=5, lo=8, shift=3, ws=[0, 15, 15, 15, 15, 15, 15, 15, 15],
                     core=100, gain=200, t1=30, t2=60, t3=90, k=[3, 6, 9, 12]),
        model.Params(temporal_en=1, width=16, height=16, lo=30, shift=6, ws=[9, 6, 3, 12, 8, 4, 14, 11, 7],
                     core=1, gain=0x80, t1=0x7FF, t2=0x800, t3=0xFFF, k=[0xF, 0x7, 0x3, 0x1]),
        model.Params(temporal_en=1, width=16, height=16, lo=5, shift=0, ws=[1, 2, 4, 8, 15, 8, 4, 2, 1],
                     core=0x400, gain=0x01, t1=10, t2=20, t3=40, k=[8, 4, 2, 0]),
        # On noise with a zero center weight, many pixels have a weight sum of 0 or a single nonzero tap
        model.Params(temporal_en=0, width=24, height=16, lo=21, shift=0, ws=[0, 9, 4, 12, 7, 3, 11, 6, 2],
                     core=40, gain=20, t1=64, t2=192, t3=512, k=[4, 8, 12, 15]),
    ]
    check_field_coverage(sets)
    contents = [scene, noise_image, scene, extremes_image, scene, scene, extremes_image, scene, noise_image,
                noise_image]
    previous = None
    for index, (params, content) in enumerate(zip(sets, contents)):
        frame = content(rng, params.width, params.height)
        prev = None
        if params.temporal_en:
            same_size = previous is not None and previous[0].shape == frame[0].shape
            prev = previous if same_size else scene(rng, params.width, params.height, motion=1)
        previous = book.case(f"params_{index}", frame, params, prev=prev)

    # Commit sequences share one frame size, with blending off
    commit_sets = [random_params(rng, 16, 8, 0) for _ in range(8)]
    names = [("pending_x", 1), ("pending_y_first", 2), ("pending_y_second", 3), ("pending_z", 3),
             ("pending_q1", 4), ("pending_q2", 5), ("pending_q3", 6), ("pending_q4", 7)]
    frames = {}
    for name, number in names:
        key = name.replace("_first", "").replace("_second", "")
        if key not in frames:
            frames[key] = scene(rng, 16, 8, motion=len(frames))
        book.case(f"params_{name}", frames[key], commit_sets[number])


def errors(book):
    rng = np.random.default_rng(6)
    plain = random_params(rng, 16, 8, 0)
    frames = {}
    outputs = {}
    for name in ("good_0", "drop", "good_1", "tlast_early", "good_2", "tlast_late", "good_3", "tuser_early",
                 "restart", "good_4", "tuser_missing", "good_5", "line0", "good_6", "line1", "good_7",
                 "last_line", "good_8"):
        frames[name] = scene(rng, 16, 8, motion=int(rng.integers(0, 8)))
        outputs[name] = book.case(f"errors_{name}", frames[name], plain)

    blended = dataclass_copy(plain, temporal_en=1)
    previous = [scene(rng, 16, 8, motion=number) for number in range(9)]
    book.case("errors_temporal_0", scene(rng, 16, 8), blended, prev=previous[0])
    book.case("errors_temporal_1", scene(rng, 16, 8, motion=1), blended, prev=previous[1])
    book.case("errors_temporal_2", scene(rng, 16, 8, motion=2), blended, blend=False)
    book.case("errors_temporal_3", scene(rng, 16, 8, motion=3), blended, prev=previous[2])
    book.case("errors_junk_0", scene(rng, 16, 8), blended, blend=False)
    book.case("errors_junk_1", scene(rng, 16, 8, motion=1), blended, prev=previous[3])
    book.case("errors_prev_tlast_0", scene(rng, 16, 8, motion=2), blended, prev=previous[4])
    frame = scene(rng, 16, 8, motion=3)
    book.case("errors_prev_tlast_1", frame, blended, prev=previous[5])
    book.case("errors_prev_tlast_1_plain", frame, blended, blend=False)
    book.case("errors_prev_tlast_2", scene(rng, 16, 8, motion=4), blended, prev=previous[5])
    book.case("errors_prev_tuser_0", scene(rng, 16, 8, motion=5), blended, prev=previous[6])
    frame = scene(rng, 16, 8, motion=6)
    book.case("errors_prev_tuser_1", frame, blended, prev=previous[7])
    book.case("errors_prev_tuser_1_plain", frame, blended, blend=False)
    book.case("errors_prev_tuser_2", scene(rng, 16, 8, motion=7), blended, prev=previous[8])

    # DAMAGED FRAMES
    # The beats that the block accepts from each frame as the bench's errors run damages it, up to and including
    # the one that mismatches: (x, y) positions in the frame, then the restarted frame's first beat where there is one.
    def beats(name, positions, then=None):
        luma, chroma = frames[name]
        taken_y = [int(luma[y, x]) for x, y in positions]
        taken_c = [int(chroma[y, x]) for x, y in positions]
        if then is not None:
            taken_y.append(int(frames[then][0][0, 0]))
            taken_c.append(int(frames[then][1][0, 0]))
        return np.array(taken_y), np.array(taken_c)

    def upto(line, column, skip=None):
        return [(x, y) for y in range(line + 1) for x in range(16)
                if (y < line or x <= column) and (x, y) != skip]

    damage = {
        "drop": beats("drop", upto(4, 15, skip=(5, 4))),
        "tlast_early": beats("tlast_early", upto(3, 7)),
        "tlast_late": beats("tlast_late", upto(5, 15)),
        "tuser_early": beats("tuser_early", upto(3, 4), then="restart"),
        "line1": beats("line1", upto(1, 5)),
        "last_line": beats("last_line", upto(7, 9)),
    }
    for name, accepted in damage.items():
        book.closed(f"errors_{name}_closed", frames[name], plain, accepted, outputs[name])


def stream(book):
    rng = np.random.default_rng(7)
    params = random_params(rng, 32, 16, 0)
    for index in range(8):
        book.case(f"stream_{index}", scene(rng, 32, 16, motion=2 * index), params)


def registers(book):
    rng = np.random.default_rng(8)
    plain = random_params(rng, 8, 4, 0)
    blended = dataclass_copy(plain, temporal_en=1)
    book.case("registers_0", scene(rng, 8, 4), plain)
    book.case("registers_1", scene(rng, 8, 4, motion=1), blended, blend=False)
    book.case("registers_2", scene(rng, 8, 4, motion=2), blended, prev=scene(rng, 8, 4))


def resets(book):
    rng = np.random.default_rng(9)
    first = random_params(rng, 16, 4, 0)
    second = random_params(rng, 16, 4, 0)
    third = random_params(rng, 16, 4, 0)
    moving = random_params(rng, 32, 16, 1)
    for name in ("a", "b", "c", "d", "e"):
        book.case(f"resets_first_{name}", scene(rng, 16, 4), first)
    book.case("resets_bad", scene(rng, 16, 4), first)
    for index in range(3):
        book.case(f"resets_moving_{index}", scene(rng, 32, 16, motion=index), moving,
                  prev=scene(rng, 32, 16, motion=index + 7))
    frame = scene(rng, 16, 4, motion=2)
    book.case("resets_sweep_first", frame, first)
    book.case("resets_sweep_second", frame, second)
    book.case("resets_sweep_third", frame, third)


def bist(book):
    rng = np.random.default_rng(10)
    params = random_params(rng, 16, 8, 1)
    output = book.case("bist_0", scene(rng, 16, 8), params, prev=scene(rng, 16, 8, motion=4))
    output = book.case("bist_1", scene(rng, 16, 8, motion=1), params, prev=output)
    book.case("bist_2", scene(rng, 16, 8, motion=2), params, prev=output)


def dataclass_copy(params, **changes):
    values = {**params.__dict__, **changes}
    values["ws"] = list(params.ws)
    values["k"] = list(params.k)
    return model.Params(**values)


def build(window_width):
    book = Book(window_width)
    rng = np.random.default_rng(1)
    frames = [scene(rng, 128, 64, motion=6 * index, noise=8) for index in range(3)]
    workload(book, frames)
    backtoback(book, frames)
    stalls(book)
    blanking(book)
    single(book)
    parameters(book)
    errors(book)
    stream(book)
    registers(book)
    resets(book)
    bist(book)
    return book


def main():
    parser = argparse.ArgumentParser(description="Write the bench's frames and expected outputs from the model.")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent)
    parser.add_argument("--window-width", type=int, default=3)
    arguments = parser.parse_args()
    book = build(arguments.window_width)
    book.write(arguments.out)
    print(f"{len(book.records)} cases, {len(book.words)} pixel words in {arguments.out}")


if __name__ == "__main__":
    main()
