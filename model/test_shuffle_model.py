"""Self-tests of the shuffle engine reference model."""

import pathlib
import sys
import tempfile
import traceback

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import shuffle_model as sm  # noqa: E402


def signed(byte):
    return byte - 256 if byte > 127 else byte


def loop_requantize(acc, multiplier, bias, shift):
    rounding = 1 << (shift - 1) if shift else 0
    return min(max(((acc * multiplier + rounding) >> shift) + bias, 0), 127)


def loop_strip(pixels, words, left_edge, right_edge):
    """A plain loop over the byte offsets of the memory words, kept apart from the model's array code."""
    height, columns = len(pixels), len(pixels[0])
    width = columns - 2

    def word(tile, memory, index):
        return [int(byte) for byte in words[24 * tile + 8 * memory + index]]

    def shifts(tile, index):
        depthwise = word(tile, 1, index)
        value = depthwise[30] | depthwise[31] << 8
        return value & 31, (value >> 5) & 31, (value >> 10) & 31

    # First stage and shuffle
    shuffled = [[[[0] * 16 for _ in range(4)] for _ in range(columns)] for _ in range(height)]
    for row in range(height):
        for column in range(columns):
            for group in range(4):
                for output in range(16):
                    weights = word(group, 0, output // 2)
                    acc = sum(int(pixels[row][column][64 + 16 * group + i]) * signed(weights[16 * (output % 2) + i]) for i in range(16))
                    depthwise = word(group, 1, output // 2)
                    half = output % 2
                    value = loop_requantize(acc, depthwise[22 + 2 * half], signed(depthwise[23 + 2 * half]), shifts(group, output // 2)[0])
                    position = 4 * output + group
                    shuffled[row][column][position // 16][position % 16] = value

    def source(row, column, tile, position):
        if row < 0 or row >= height:
            return 0
        if column == 0 and left_edge or column == width + 1 and right_edge:
            return 0
        return shuffled[row][column][tile][position]

    # Depthwise and second stage
    result = [[[0] * 128 for _ in range(width)] for _ in range(height)]
    for row in range(height):
        for column in range(1, width + 1):
            depthwise_out = [[0] * 16 for _ in range(4)]
            for tile in range(4):
                for position in range(16):
                    fields = word(tile, 1, position // 2)
                    half = position % 2
                    acc = 0
                    for ky in range(3):
                        for kx in range(3):
                            tap = signed(fields[9 * half + 3 * ky + kx])
                            acc += tap * source(row + ky - 1, column + kx - 1, tile, position)
                    depthwise_out[tile][position] = loop_requantize(acc, fields[18 + 2 * half], signed(fields[19 + 2 * half]),
                                                                    shifts(tile, position // 2)[1])
            for tile in range(4):
                for output in range(16):
                    weights = word(tile, 2, output // 2)
                    acc = sum(depthwise_out[tile][q] * signed(weights[16 * (output % 2) + q]) for q in range(16))
                    fields = word(tile, 1, output // 2)
                    half = output % 2
                    branch = loop_requantize(acc, fields[26 + 2 * half], signed(fields[27 + 2 * half]), shifts(tile, output // 2)[2])
                    channel = 16 * tile + output
                    result[row][column - 1][2 * channel] = int(pixels[row][column][channel]) & 0xFF
                    result[row][column - 1][2 * channel + 1] = branch
    return result


def zero_words():
    return np.zeros((sm.LOAD_BEATS, sm.BEAT_BYTES), dtype=np.uint8)


def test_requantize_rounding():
    assert sm.requantize(3, 1, 0, 1) == 2
    assert sm.requantize(2, 1, 0, 2) == 1
    assert sm.requantize(1, 1, 0, 2) == 0
    assert sm.requantize(-3, 1, 5, 1) == 4
    assert sm.requantize(-5, 1, 10, 2) == 9
    assert sm.requantize(-6, 1, 10, 2) == 9
    assert sm.requantize(-7, 1, 10, 2) == 8


def test_requantize_clamp():
    assert sm.requantize(1000, 255, -128, 0) == 127
    assert sm.requantize(-1000, 255, 127, 0) == 0
    assert sm.requantize(0, 0, -128, 5) == 0
    assert sm.requantize(0, 0, 127, 5) == 127
    assert sm.requantize(-(1 << 19), 255, 127, 8) == 0
    assert sm.requantize((1 << 19) - 1, 255, -128, 8) == 127


def test_requantize_shift_zero():
    assert sm.requantize(7, 3, -1, 0) == 20
    assert sm.requantize(-7, 3, 30, 0) == 9


def test_requantize_shift_31():
    # With a 20-bit sum the scaled term is always 0 at s = 31, so only the bias is left
    for acc in (-(1 << 19), -1, 0, 1, (1 << 19) - 1):
        for bias in (-128, -1, 0, 5, 127):
            assert sm.requantize(acc, 255, bias, 31) == min(max(bias, 0), 127)


def test_one_pixel_by_hand():
    words = zero_words()
    words[0, 0] = 2
    depthwise = words[8]
    depthwise[0:9] = 7
    depthwise[4] = 5
    depthwise[18], depthwise[19] = 1, 0xFD
    depthwise[22], depthwise[23] = 3, 1
    depthwise[26], depthwise[27] = 200, 120
    depthwise[28], depthwise[29] = 5, 0xEC
    depthwise[30], depthwise[31] = 0x22, 0x0C
    words[16, 0] = 0xFF
    words[16, 16] = 3

    pixels = np.zeros((1, 3, 128), dtype=np.int64)
    pixels[0, :, 64] = 10
    pixels[0, 1, 0] = -5
    pixels[0, 1, 63] = 99
    output = sm.run_strip(pixels, sm.UnitWeights(words), 1, 1)

    # a = ((20 * 3 + 2) >> 2) + 1 = 16, d = ((16 * 5 + 1) >> 1) - 3 = 37
    expected = np.zeros(128, dtype=np.int64)
    expected[0] = 251
    expected[3] = ((37 * 3 * 5 + 4) >> 3) - 20
    expected[126] = 99
    assert expected[3] == 49
    assert list(output[0, 0]) == list(expected)


def test_shuffle_tile1_output0_to_tile0_position1():
    words = zero_words()
    words[24 + 8 + 0, 23] = 50
    words[8 + 0, 9 + 4] = 1
    words[8 + 0, 20] = 1
    words[16 + 2, 16 + 1] = 1
    words[8 + 2, 28] = 1

    pixels = np.zeros((1, 3, 128), dtype=np.int64)
    output = sm.run_strip(pixels, sm.UnitWeights(words), 0, 0)
    branch = output[0, 0, 1::2]
    assert branch[5] == 50
    assert np.count_nonzero(branch) == 1


def test_shuffle_every_position():
    tile, position = sm.shuffle_positions()
    for group in range(4):
        for output in range(16):
            assert 16 * tile[group, output] + position[group, output] == 4 * output + group
    assert sorted((16 * tile + position).ravel()) == list(range(64))


def test_edge_flags_zero_halo():
    rng = np.random.default_rng(5)
    words = sm.random_unit_words(rng)
    pixels = rng.integers(-128, 128, size=(2, 3, 128))
    weights = sm.UnitWeights(words)
    both = sm.run_strip(pixels, weights, 1, 1)
    assert not np.array_equal(both, sm.run_strip(pixels, weights, 0, 0))
    assert np.array_equal(both, np.array(loop_strip(pixels, words, 1, 1)))


def test_model_against_loops():
    rng = np.random.default_rng(11)
    for _ in range(6):
        words = sm.random_unit_words(rng)
        width = int(rng.integers(1, 5))
        height = int(rng.integers(1, 4))
        left_edge, right_edge = (int(flag) for flag in rng.integers(0, 2, size=2))
        pixels = rng.integers(-128, 128, size=(height, width + 2, 128))
        model = sm.run_strip(pixels, sm.UnitWeights(words), left_edge, right_edge)
        assert model.tolist() == loop_strip(pixels, words, left_edge, right_edge)


def test_extreme_weights_against_loops():
    rng = np.random.default_rng(3)
    words = sm.extreme_unit_words(rng)
    pixels = rng.choice(np.array([-128, -1, 0, 127]), size=(2, 4, 128))
    model = sm.run_strip(pixels, sm.UnitWeights(words), 0, 1)
    assert model.tolist() == loop_strip(pixels, words, 0, 1)


def test_widest_strip_shape():
    rng = np.random.default_rng(2)
    pixels = rng.integers(-128, 128, size=(1, 256, 128))
    output = sm.run_strip(pixels, sm.UnitWeights(sm.random_unit_words(rng)), 0, 0)
    assert output.shape == (1, 254, 128)
    for width in (0, 255):
        try:
            sm.run_strip(np.zeros((1, width + 2, 128)), sm.UnitWeights(zero_words()), 0, 0)
        except ValueError:
            continue
        raise AssertionError(f"width {width} was taken")


def test_case_files():
    with tempfile.TemporaryDirectory() as folder:
        case = sm.build_case("basic", 1)
        case.save(pathlib.Path(folder), "test")
        lines = {name: (pathlib.Path(folder) / name).read_text().splitlines() for name in ("steps.hex", "input.hex", "expected.hex", "counts.hex")}
    assert all(body[0].startswith("// Generated by") for body in lines.values())
    counts = [int(line, 16) for line in lines["counts.hex"][1:]]
    assert counts == [len(lines["steps.hex"]) - 1, len(lines["input.hex"]) - 1, len(lines["expected.hex"]) - 1]
    assert all(len(line) == 65 for line in lines["input.hex"][1:] + lines["expected.hex"][1:])
    assert all(len(line) == 16 for line in lines["steps.hex"][1:])

    # The load, then three strips of (W + 2) * H pixels with tlast once each
    inputs = lines["input.hex"][1:]
    assert int(inputs[0][0], 16) == 1
    assert sum(int(line[0], 16) >> 2 for line in inputs) == 3
    assert len(inputs) == 96 + 4 * (7 * 3 + 7 * 2 + 3 * 1)
    expected = lines["expected.hex"][1:]
    assert len(expected) == 4 * (5 * 3 + 5 * 2 + 1)
    assert [index for index, line in enumerate(expected) if line[0] == "1"] == [59, 99, 103]

    # Bytes go out least significant first: byte 0 of the first output beat is the last two digits
    first = case.expected[0][1]
    assert expected[0][-2:] == f"{int(first[0]):02x}"


def test_step_words():
    case = sm.Case(np.random.default_rng(0))
    case.write(sm.STRIP_CTRL, 0x51)
    case.send(np.zeros(32), user=1)
    case.drain()
    with tempfile.TemporaryDirectory() as folder:
        case.save(pathlib.Path(folder), "test")
        steps = (pathlib.Path(folder) / "steps.hex").read_text().splitlines()[1:]
    assert steps == ["0100080000000051", "0200000000000001", "0300000000000000"]


def main():
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAILED {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
