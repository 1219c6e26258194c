import dataclasses

import numpy as np
import pytest

import nr3d_model as model

WIDTH = 8
HEIGHT = 4


def frame_params(**fields):
    return dataclasses.replace(model.Params(), width=WIDTH, height=HEIGHT, **fields)


def class_weights(*classes):
    weights = [0] * 9
    for index in classes:
        weights[index] = 1
    return weights


def ramp():
    # Y = 10x + 50y, so a clamp, a mirror and a swapped axis all give different values
    rows, columns = np.mgrid[0:HEIGHT, 0:WIDTH]
    return (10 * columns + 50 * rows).astype(np.uint8)


def flat(value):
    return np.full((HEIGHT, WIDTH), value, dtype=np.uint8)


# SCALAR REFERENCE
def clamp(value, low, high):
    return min(max(value, low), high)


def scalar_frame(y, c, prev_y, prev_c, params, window_width, blend):
    height, width = len(y), len(y[0])
    half = (window_width - 1) // 2
    squares = [0, 1, 2, 4, 5, 8, 9, 10, 13]
    blending = blend and params.temporal_en == 1

    def at(frame, px, py):
        return int(frame[clamp(py, 0, height - 1)][clamp(px, 0, width - 1)])

    def blue(px, py):
        return at(c, clamp(px, 0, width - 1) & ~1, py)

    def red(px, py):
        return at(c, clamp(px, 0, width - 1) | 1, py)

    out_y = [[0] * width for _ in range(height)]
    out_c = [[0] * width for _ in range(height)]
    for row in range(height):
        for column in range(width):
            center_y = at(y, column, row)
            center_c = at(c, column, row)
            total_y = 0
            total_c = 0
            total_w = 0
            for dy in range(-2, 3):
                for dx in range(-half, half + 1):
                    ny = at(y, column + dx, row + dy)
                    if column % 2 == 0:
                        nc = blue(column + dx, row + dy)
                    else:
                        nc = red(column + dx, row + dy)
                    d = abs(ny - center_y) + abs(nc - center_c)
                    if d <= params.lo:
                        wr = 15
                    else:
                        wr = max(0, 15 - ((d - params.lo) >> params.shift))
                    w = wr * params.ws[squares.index(dx * dx + dy * dy)]
                    total_y += w * ny
                    total_c += w * nc
                    total_w += w
            if total_w == 0:
                yf, cf = center_y, center_c
            else:
                yf = (2 * total_y + total_w) // (2 * total_w)
                cf = (2 * total_c + total_w) // (2 * total_w)

            hp = 8 * center_y
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    if dx or dy:
                        hp -= at(y, column + dx, row + dy)
            if abs(hp) <= params.core:
                cored = 0
            elif hp > 0:
                cored = hp - params.core
            else:
                cored = hp + params.core
            ys = clamp(yf + (cored * params.gain + 8) // 16, 0, 255)

            if not blending:
                out_y[row][column], out_c[row][column] = ys, cf
                continue
            sad = 0
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    sad += abs(at(y, column + dx, row + dy) - at(prev_y, column + dx, row + dy))
            if sad < params.t1:
                k = params.k[0]
            elif sad < params.t2:
                k = params.k[1]
            elif sad < params.t3:
                k = params.k[2]
            else:
                k = params.k[3]
            p = at(prev_y, column, row)
            pc = at(prev_c, column, row)
            out_y[row][column] = p + (k * (ys - p) + 8) // 16
            out_c[row][column] = pc + (k * (cf - pc) + 8) // 16
    return out_y, out_c


def random_params(rng, width, height):
    def pick(top, small):
        # Half the draws stay small so that every branch sees values near its edges
        return int(rng.integers(0, small + 1)) if rng.random() < 0.5 else int(rng.integers(0, top + 1))

    ws = [int(value) for value in rng.integers(0, 16, 9)]
    if rng.random() < 0.1:
        ws = [0] * 9
    return model.Params(
        temporal_en=int(rng.integers(0, 2)),
        width=width,
        height=height,
        lo=pick(511, 24),
        shift=int(rng.integers(0, 8)),
        ws=ws,
        core=pick(2047, 40),
        gain=pick(255, 32),
        t1=pick(4095, 60),
        t2=pick(4095, 60),
        t3=pick(4095, 60),
        k=[int(value) for value in rng.integers(0, 16, 4)],
    )


def random_plane(rng, height, width, style):
    if style == "noise":
        return rng.integers(0, 256, (height, width), dtype=np.uint8)
    if style == "extremes":
        return rng.choice(np.array([0, 1, 254, 255], dtype=np.uint8), (height, width))
    base = int(rng.integers(0, 256))
    return np.clip(base + rng.integers(-12, 13, (height, width)), 0, 255).astype(np.uint8)


@pytest.mark.parametrize("seed", range(60))
def test_matches_scalar_reference(seed):
    rng = np.random.default_rng(seed)
    window_width = (3, 5, 7)[seed % 3]
    width, height = [(8, 4), (10, 6), (12, 5), (16, 8)][seed % 4]
    params = random_params(rng, width, height)
    style = ("noise", "extremes", "smooth")[(seed // 3) % 3]
    planes = [random_plane(rng, height, width, style) for _ in range(4)]
    if style == "smooth":
        # A previous frame close to the current one keeps the SAD near the small thresholds
        planes[2] = np.clip(planes[0] + rng.integers(-3, 4, (height, width)), 0, 255).astype(np.uint8)
    blend = seed % 7 != 0
    got_y, got_c = model.filter_frame(*planes, params, window_width=window_width, blend=blend)
    want_y, want_c = scalar_frame(*planes, params, window_width, blend)
    assert got_y.dtype == np.uint8
    assert got_c.dtype == np.uint8
    np.testing.assert_array_equal(got_y, np.array(want_y))
    np.testing.assert_array_equal(got_c, np.array(want_c))


def test_matches_scalar_reference_large_frame():
    rng = np.random.default_rng(1000)
    params = dataclasses.replace(model.Params(), width=32, height=16, temporal_en=1, t1=20, t2=60, t3=150)
    planes = [random_plane(rng, 16, 32, "smooth") for _ in range(4)]
    got_y, got_c = model.filter_frame(*planes, params)
    want_y, want_c = scalar_frame(*planes, params, 5, True)
    np.testing.assert_array_equal(got_y, np.array(want_y))
    np.testing.assert_array_equal(got_c, np.array(want_c))


# FLAT FRAMES
@pytest.mark.parametrize("gain", [0, 0x08, 0xFF])
def test_flat_frame_stays_flat(gain):
    params = frame_params(gain=gain, core=0)
    chroma = np.tile(np.array([90, 160], dtype=np.uint8), (HEIGHT, WIDTH // 2))
    out_y, out_c = model.filter_frame(flat(77), chroma, None, None, params)
    np.testing.assert_array_equal(out_y, flat(77))
    np.testing.assert_array_equal(out_c, chroma)


def test_gain_zero_leaves_filtered_luma():
    params = frame_params(gain=0, core=0, ws=class_weights(0))
    luma = ramp()
    luma[1, 3] = 250
    out_y, _ = model.filter_frame(luma, flat(128), None, None, params)
    np.testing.assert_array_equal(out_y, luma)


# SHARPEN
@pytest.mark.parametrize(
    "center, core, gain, expected",
    [
        (100, 0, 9, 87),
        (99, 8, 9, 86),
        (100, 24, 9, 100),
        (100, 23, 9, 99),
        (106, 0, 9, 120),
        (100, 0, 16, 76),
        (255, 0, 255, 255),
        (0, 0, 255, 0),
    ],
)
def test_sharpen_center(center, core, gain, expected):
    # Only the center weighs in the filter here, so Yf equals Y and Ys is Y + s
    params = frame_params(ws=class_weights(0), core=core, gain=gain)
    luma = flat(103)
    luma[1, 3] = center
    out_y, _ = model.filter_frame(luma, flat(128), None, None, params)
    assert out_y[1, 3] == expected


def test_sharpen_rounds_negative_toward_minus_infinity():
    # hp = -25, so s = floor(-217 / 16) = -14 where truncation gives -13
    params = frame_params(ws=class_weights(0), core=0, gain=9)
    luma = flat(103)
    luma[1, 3] = 100
    luma[0, 2] = 104
    out_y, _ = model.filter_frame(luma, flat(128), None, None, params)
    assert out_y[1, 3] == 86


# DIVISION
def test_zero_weight_sum_passes_center():
    rng = np.random.default_rng(7)
    params = frame_params(ws=[0] * 9, gain=0)
    luma = rng.integers(0, 256, (HEIGHT, WIDTH), dtype=np.uint8)
    chroma = rng.integers(0, 256, (HEIGHT, WIDTH), dtype=np.uint8)
    out_y, out_c = model.filter_frame(luma, chroma, None, None, params)
    np.testing.assert_array_equal(out_y, luma)
    np.testing.assert_array_equal(out_c, chroma)


def test_zero_range_weights_pass_center():
    # A checkerboard of 0 and 100 puts every 4-neighbor 100 away, so wr = 0 there
    params = frame_params(ws=[0, 15, 0, 0, 0, 0, 0, 0, 0], lo=0, shift=0, gain=0)
    rows, columns = np.mgrid[0:HEIGHT, 0:WIDTH]
    luma = (100 * ((rows + columns) % 2)).astype(np.uint8)
    chroma = np.tile(np.array([40, 200], dtype=np.uint8), (HEIGHT, WIDTH // 2))
    out_y, out_c = model.filter_frame(luma, chroma, None, None, params)
    np.testing.assert_array_equal(out_y[1:-1, 1:-1], luma[1:-1, 1:-1])
    np.testing.assert_array_equal(out_c[1:-1, 1:-1], chroma[1:-1, 1:-1])


@pytest.mark.parametrize(
    "values, expected",
    [
        ((10, 10, 11, 11), 11),
        ((10, 10, 10, 11), 10),
        ((10, 11, 11, 11), 11),
        ((0, 0, 0, 1), 0),
        ((0, 0, 1, 1), 1),
        ((254, 255, 255, 255), 255),
    ],
)
def test_division_rounds_half_up(values, expected):
    # The four 4-neighbors of the odd center (3, 1) weigh equally and the center not at all
    params = frame_params(ws=class_weights(1), lo=511, gain=0)
    luma = flat(0)
    chroma = flat(0)
    for plane in (luma, chroma):
        plane[0, 3], plane[2, 3] = values[0], values[1]
    luma[1, 2], luma[1, 4] = values[2], values[3]
    # Cr of (2, 1) is the center's own sample and Cr of (4, 1) is that of (5, 1)
    chroma[1, 3], chroma[1, 5] = values[2], values[3]
    out_y, out_c = model.filter_frame(luma, chroma, None, None, params)
    assert out_y[1, 3] == expected
    assert out_c[1, 3] == expected


# RANGE WEIGHT
@pytest.mark.parametrize(
    "lo, shift, distance, expected",
    [
        (16, 2, 16, 13),
        (16, 2, 17, 14),
        (16, 2, 20, 16),
        (16, 2, 75, 16),
        (16, 2, 76, 0),
        (16, 2, 200, 0),
        (0, 0, 5, 4),
        (0, 0, 14, 3),
        (0, 0, 15, 0),
    ],
)
def test_range_weight(lo, shift, distance, expected):
    # Center 0 weighs 15 and its four 4-neighbors at Y = distance weigh wr each
    params = frame_params(ws=class_weights(0, 1), lo=lo, shift=shift, gain=0)
    luma = flat(0)
    luma[0, 3], luma[2, 3], luma[1, 2], luma[1, 4] = distance, distance, distance, distance
    out_y, _ = model.filter_frame(luma, flat(128), None, None, params)
    assert out_y[1, 3] == expected


# BORDER REPLICATION
@pytest.mark.parametrize(
    "weight_class, position, expected",
    [
        (1, (0, 0), 15),
        (1, (7, 0), 80),
        (1, (0, 3), 140),
        (1, (7, 3), 205),
        (1, (3, 0), 43),
        (1, (4, 3), 178),
        (1, (0, 1), 53),
        (1, (7, 2), 168),
        (3, (0, 0), 30),
        (3, (7, 3), 190),
        (3, (1, 1), 75),
        (3, (6, 2), 145),
    ],
)
def test_border_replication(weight_class, position, expected):
    params = frame_params(ws=class_weights(weight_class), lo=511, gain=0)
    out_y, out_c = model.filter_frame(ramp(), flat(128), None, None, params)
    x, y = position
    assert out_y[y, x] == expected
    assert out_c[y, x] == 128


def test_previous_frame_border_replication():
    # At a corner the 3x3 SAD counts the corner pixel 4 times, its two 4-neighbors twice and the
    # diagonal once. Both corners below give SAD = 24, and only SAD = 24 selects K1 = 15.
    params = frame_params(temporal_en=1, ws=class_weights(0), gain=0, t1=24, t2=25, t3=4095, k=[0, 15, 0, 0])
    prev = flat(100)
    prev[0, 0], prev[0, 1], prev[1, 1] = 99, 95, 90
    prev[3, 7], prev[3, 6], prev[2, 7], prev[2, 6] = 98, 97, 96, 98
    out_y, out_c = model.filter_frame(flat(100), flat(128), prev, flat(128), params)
    assert out_y[0, 0] == 100
    assert out_y[3, 7] == 100
    np.testing.assert_array_equal(out_c, flat(128))


# CHROMA PAIRS
def test_chroma_pair_at_even_and_odd_centers():
    params = frame_params(ws=class_weights(1), lo=511, gain=0)
    chroma = np.tile(np.array([10, 200, 30, 220, 50, 240, 70, 250], dtype=np.uint8), (HEIGHT, 1))
    _, out_c = model.filter_frame(flat(100), chroma, None, None, params)
    np.testing.assert_array_equal(out_c[1], [10, 205, 25, 225, 45, 243, 65, 250])


def test_chroma_distance_uses_center_component():
    # LO 0 and SHIFT 0 give wr = 15 - d. A neighbor whose own sample were used would be 170 away and weigh 0.
    params = frame_params(ws=class_weights(1), lo=0, shift=0, gain=0)
    chroma = np.tile(np.array([26, 200, 30, 220, 50, 224, 70, 250], dtype=np.uint8), (HEIGHT, 1))
    out_y, out_c = model.filter_frame(flat(100), chroma, None, None, params)
    # Even center (2, 1) with Cb 30 sees Cb 26 on its left, which weighs 11
    assert out_c[1, 2] == 29
    # Odd center (3, 1) with Cr 220 sees Cr 224 on its right, which weighs 11
    assert out_c[1, 3] == 221
    assert out_y[1, 2] == 100


# TEMPORAL BLEND
def test_blend_k_zero_returns_previous():
    rng = np.random.default_rng(11)
    params = frame_params(temporal_en=1, k=[0, 0, 0, 0])
    planes = [rng.integers(0, 256, (HEIGHT, WIDTH), dtype=np.uint8) for _ in range(4)]
    out_y, out_c = model.filter_frame(*planes, params)
    np.testing.assert_array_equal(out_y, planes[2])
    np.testing.assert_array_equal(out_c, planes[3])


@pytest.mark.parametrize(
    "current, previous, expected",
    [
        (201, 0, 188),
        (0, 201, 13),
        (255, 0, 239),
        (0, 255, 16),
        (77, 77, 77),
    ],
)
def test_blend_k_fifteen(current, previous, expected):
    params = frame_params(temporal_en=1, k=[15, 15, 15, 15])
    out_y, out_c = model.filter_frame(flat(current), flat(current), flat(previous), flat(previous), params)
    np.testing.assert_array_equal(out_y, flat(expected))
    np.testing.assert_array_equal(out_c, flat(expected))


@pytest.mark.parametrize(
    "thresholds, expected",
    [
        ((91, 4095, 4095), 100),
        ((90, 91, 4095), 103),
        ((90, 90, 91), 106),
        ((0, 0, 0), 109),
        ((10, 4095, 0), 103),
        ((10, 20, 4095), 106),
    ],
)
def test_blend_factor_selection(thresholds, expected):
    # Flat frames with Y 110 over P 100 give SAD 90, and K = 0, 5, 10, 15 move Y by 0, 3, 6 and 9
    t1, t2, t3 = thresholds
    params = frame_params(temporal_en=1, t1=t1, t2=t2, t3=t3, k=[0, 5, 10, 15])
    out_y, out_c = model.filter_frame(flat(110), flat(50), flat(100), flat(50), params)
    np.testing.assert_array_equal(out_y, flat(expected))
    np.testing.assert_array_equal(out_c, flat(50))


def test_blend_off_ignores_previous_frame():
    rng = np.random.default_rng(12)
    planes = [rng.integers(0, 256, (HEIGHT, WIDTH), dtype=np.uint8) for _ in range(4)]
    off_y, off_c = model.filter_frame(planes[0], planes[1], None, None, frame_params(temporal_en=0))
    disabled_y, disabled_c = model.filter_frame(*planes, frame_params(temporal_en=0))
    unaligned_y, unaligned_c = model.filter_frame(*planes, frame_params(temporal_en=1), blend=False)
    blended_y, _ = model.filter_frame(*planes, frame_params(temporal_en=1, k=[0, 0, 0, 0]))
    np.testing.assert_array_equal(disabled_y, off_y)
    np.testing.assert_array_equal(disabled_c, off_c)
    np.testing.assert_array_equal(unaligned_y, off_y)
    np.testing.assert_array_equal(unaligned_c, off_c)
    assert not np.array_equal(blended_y, off_y)


# WINDOW WIDTH
@pytest.mark.parametrize(
    "window_width, weight_class, position, expected",
    [
        (5, 3, (3, 1), 93),
        (3, 3, (3, 1), 105),
        (7, 3, (3, 1), 93),
        (7, 6, (5, 1), 95),
        (5, 6, (5, 1), 100),
        (3, 6, (5, 1), 100),
        (7, 7, (5, 1), 95),
        (7, 8, (5, 1), 120),
        (5, 8, (5, 1), 100),
    ],
)
def test_window_width(window_width, weight_class, position, expected):
    params = frame_params(ws=class_weights(weight_class), lo=511, gain=0)
    out_y, _ = model.filter_frame(ramp(), flat(128), None, None, params, window_width=window_width)
    x, y = position
    assert out_y[y, x] == expected


def test_window_lag():
    assert [model.window_lag(width) for width in (3, 5, 7)] == [2, 2, 4]
    with pytest.raises(ValueError):
        model.window_lag(4)


def test_radius_class():
    expected = {
        (0, 0): 0,
        (1, 0): 1,
        (0, -1): 1,
        (-1, 1): 2,
        (2, 0): 3,
        (0, -2): 3,
        (2, -1): 4,
        (-1, 2): 4,
        (2, 2): 5,
        (-3, 0): 6,
        (3, -1): 7,
        (-3, 2): 8,
    }
    for offset, weight_class in expected.items():
        assert model.radius_class(*offset) == weight_class
    with pytest.raises(ValueError):
        model.radius_class(0, 3)


# REGISTERS
def test_reset_registers_decode_to_reset_fields():
    assert model.Params.from_registers(model.RESET_REGISTERS) == model.Params()
    assert model.Params.from_registers({}) == model.Params()
    assert model.RESET_REGISTERS[model.COMMIT] == 0
    assert model.RESET_REGISTERS[model.STATUS] == 0


def test_register_fields():
    regs = {
        model.CTRL: 0xFFFFFFFF,
        model.FRAME_SIZE: 0xF800F800,
        model.RANGE: 0xFFFFFFFF,
        model.SPATIAL0: 0x87654321,
        model.SPATIAL1: 0xFFFFFFF9,
        model.SHARPEN: 0xFFFFFFFF,
        model.MOTION0: 0x1234F567,
        model.MOTION1: 0x98765ABC,
    }
    params = model.Params.from_registers(regs)
    assert params == model.Params(
        temporal_en=1,
        width=2048,
        height=2048,
        lo=511,
        shift=7,
        ws=[1, 2, 3, 4, 5, 6, 7, 8, 9],
        core=2047,
        gain=255,
        t1=0x567,
        t2=0x234,
        t3=0xABC,
        k=[6, 7, 8, 9],
    )


def test_register_round_trip():
    rng = np.random.default_rng(5)
    for _ in range(50):
        params = random_params(rng, int(rng.integers(4, 1025)) * 2, int(rng.integers(4, 2049)))
        regs = params.to_registers()
        assert set(regs) == {offset for offset in model.RESET_REGISTERS if offset < model.COMMIT}
        assert model.Params.from_registers(regs) == params


@pytest.mark.parametrize(
    "fields",
    [{"lo": 512}, {"shift": 8}, {"k": [0, 0, 0, 16]}, {"ws": [1] * 8}, {"gain": 256}, {"t3": 4096}],
)
def test_register_field_overflow(fields):
    with pytest.raises(ValueError):
        dataclasses.replace(model.Params(), **fields).to_registers()


def test_frame_must_match_registers():
    with pytest.raises(ValueError):
        model.filter_frame(flat(0), flat(0), None, None, model.Params())
    with pytest.raises(ValueError):
        model.filter_frame(flat(0), flat(0), None, None, frame_params(), window_width=9)


# EARLY CLOSE
def vertical_params(width):
    # Only the taps two rows above and below the center, with equal weights and no sharpening
    return model.Params(width=width, height=HEIGHT, lo=511, ws=class_weights(3), gain=0)


def test_closed_frame_bottom_row():
    width = WIDTH
    rows, columns = np.mgrid[0:4, 0:width]
    luma = (10 * columns + 20 * rows).astype(np.uint8)
    received = np.array([200, 201, 202], dtype=np.uint8)
    accepted_y = np.concatenate([luma.ravel(), received])
    accepted_c = np.full(accepted_y.size, 128, dtype=np.uint8)
    out_y, out_c = model.closed_frame(accepted_y, accepted_c, vertical_params(width), window_width=3)
    assert out_y.shape == (4, width)
    for x in range(width):
        bottom = 200 + x if x <= 2 else 10 * x + 60
        assert out_y[2, x] == (10 * x + bottom + 1) // 2
        assert out_y[3, x] == (10 * x + 20 + 10 * x + 60 + 1) // 2
    assert (out_c == 128).all()


def test_closed_frame_keeps_lines_before():
    rng = np.random.default_rng(20)
    for window_width in (3, 5, 7):
        params = random_params(rng, 16, 8)
        params.temporal_en = 0
        luma = random_plane(rng, 8, 16, "noise")
        chroma = random_plane(rng, 8, 16, "noise")
        complete_y, complete_c = model.filter_frame(luma, chroma, None, None, params, window_width=window_width)
        for line in range(3, 8):
            for column in (0, 5, 15):
                count = line * 16 + column + 1
                out_y, out_c = model.closed_frame(luma.ravel()[:count], chroma.ravel()[:count], params,
                                                  window_width=window_width)
                assert out_y.shape == (line, 16)
                np.testing.assert_array_equal(out_y[:line - 2], complete_y[:line - 2])
                np.testing.assert_array_equal(out_c[:line - 2], complete_c[:line - 2])
                if column == 15:
                    np.testing.assert_array_equal(out_y[line - 2], complete_y[line - 2])


def test_closed_frame_last_line_is_bottom_border():
    rng = np.random.default_rng(21)
    params = random_params(rng, 16, 8)
    params.temporal_en = 0
    luma = random_plane(rng, 8, 16, "noise")
    chroma = random_plane(rng, 8, 16, "noise")
    for line in (4, 6):
        cut = dataclasses.replace(params, height=line)
        cut_y, cut_c = model.filter_frame(luma[:line], chroma[:line], None, None, cut)
        first_y, first_c = model.closed_frame(luma.ravel()[:line * 16 + 1], chroma.ravel()[:line * 16 + 1], params)
        other = np.concatenate([luma.ravel()[:line * 16], 255 - luma.ravel()[line * 16:line * 16 + 9]])
        second_y, second_c = model.closed_frame(other, chroma.ravel()[:line * 16 + 9], params)
        np.testing.assert_array_equal(first_y[line - 1], cut_y[line - 1])
        np.testing.assert_array_equal(first_c[line - 1], cut_c[line - 1])
        np.testing.assert_array_equal(second_y[line - 1], cut_y[line - 1])


def test_closed_frame_short():
    rng = np.random.default_rng(22)
    params = frame_params(lo=40, ws=[15] * 9)
    luma = random_plane(rng, 2, WIDTH, "noise")
    chroma = random_plane(rng, 2, WIDTH, "noise")
    empty_y, empty_c = model.closed_frame(luma[0, :5], chroma[0, :5], params)
    assert empty_y.shape == (0, WIDTH)
    assert empty_c.shape == (0, WIDTH)
    one_y, one_c = model.closed_frame(luma.ravel()[:WIDTH + 3], chroma.ravel()[:WIDTH + 3], params)
    repeated_y, repeated_c = scalar_frame(np.repeat(luma[:1], 4, axis=0), np.repeat(chroma[:1], 4, axis=0), None,
                                          None, params, 5, False)
    np.testing.assert_array_equal(one_y, np.array(repeated_y[:1]))
    np.testing.assert_array_equal(one_c, np.array(repeated_c[:1]))


def test_closed_frame_against_scalar_reference():
    rng = np.random.default_rng(23)
    for seed in range(6):
        params = random_params(rng, 10, 6)
        params.temporal_en = 1
        luma = random_plane(rng, 6, 10, "smooth")
        chroma = random_plane(rng, 6, 10, "noise")
        line = 2 + seed % 4
        column = int(rng.integers(0, 10))
        count = line * 10 + column + 1
        extra_y = rng.integers(0, 256, column + 1, dtype=np.uint8)
        extra_c = rng.integers(0, 256, column + 1, dtype=np.uint8)
        accepted_y = np.concatenate([luma[:line].ravel(), extra_y])
        accepted_c = np.concatenate([chroma[:line].ravel(), extra_c])
        assert accepted_y.size == count
        window_width = (3, 5, 7)[seed % 3]
        out_y, out_c = model.closed_frame(accepted_y, accepted_c, params, window_width=window_width)
        bottom_y = np.concatenate([extra_y, luma[line - 1, column + 1:]])
        bottom_c = np.concatenate([extra_c, chroma[line - 1, column + 1:]])
        upper_y, upper_c = scalar_frame(np.vstack([luma[:line], bottom_y]), np.vstack([chroma[:line], bottom_c]),
                                        None, None, params, window_width, False)
        last_y, last_c = scalar_frame(luma[:line], chroma[:line], None, None, params, window_width, False)
        assert out_y[line - 2].tolist() == upper_y[line - 2]
        assert out_c[line - 2].tolist() == upper_c[line - 2]
        assert out_y[line - 1].tolist() == last_y[line - 1]
        assert out_c[line - 1].tolist() == last_c[line - 1]


def test_closed_frame_needs_beats():
    with pytest.raises(ValueError):
        model.closed_frame([], [], frame_params())
    with pytest.raises(ValueError):
        model.closed_frame([1, 2], [1], frame_params())


# STREAM BEATS
def test_pack_beats():
    index = np.arange(WIDTH * HEIGHT).reshape(HEIGHT, WIDTH)
    beats = model.pack_beats(index.astype(np.uint8), (255 - index).astype(np.uint8))
    assert len(beats) == 32
    assert beats[0] == 0x1FF00
    assert beats[1] == 0x0FE01
    assert beats[7] == 0x2F807
    assert beats[8] == 0x0F708
    assert beats[31] == 0x2E01F
    assert sum(beat >> 17 for beat in beats) == HEIGHT
    assert sum((beat >> 16) & 1 for beat in beats) == 1
