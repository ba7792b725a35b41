"""Bit-exact reference model of the shuffle engine, and the generator of the test cases in tests/cases."""

import argparse
import pathlib

import numpy as np

TILES = 4
CHANNELS = 128
BEAT_BYTES = 32
BEATS_PER_PIXEL = 4
MEMORIES = 3
WORDS_PER_MEMORY = 8
LOAD_BEATS = TILES * MEMORIES * WORDS_PER_MEMORY
MAX_WIDTH = 254

# Register addresses
STRIP_WIDTH = 0x04
STRIP_CTRL = 0x08
WEIGHT_UNIT = 0x0C

# Step kinds of a test case
STEP_WRITE = 1
STEP_SEND = 2
STEP_DRAIN = 3

ROOT = pathlib.Path(__file__).resolve().parent.parent


def requantize(acc, multiplier, bias, shift):
    acc = np.asarray(acc, dtype=np.int64)
    multiplier = np.asarray(multiplier, dtype=np.int64)
    bias = np.asarray(bias, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    rounding = np.where(shift > 0, np.left_shift(np.int64(1), np.maximum(shift - 1, 0)), 0)
    scaled = np.right_shift(acc * multiplier + rounding, shift)
    return np.clip(scaled + bias, 0, 127)


class UnitWeights:
    """The fields of one unit's 96 memory words, per tile."""

    def __init__(self, words):
        words = np.asarray(words, dtype=np.uint8).reshape(TILES, MEMORIES, WORDS_PER_MEMORY, BEAT_BYTES)
        self.words = words
        signed = words.view(np.int8).astype(np.int64)
        unsigned = words.astype(np.int64)

        # Pointwise words: output 2w in bytes 0 to 15, output 2w + 1 in bytes 16 to 31
        self.pointwise1 = signed[:, 0].reshape(TILES, 16, 16)
        self.pointwise2 = signed[:, 2].reshape(TILES, 16, 16)

        # Depthwise words: two positions or outputs per word
        depthwise_signed = signed[:, 1]
        depthwise_unsigned = unsigned[:, 1]
        self.taps = depthwise_signed[:, :, 0:18].reshape(TILES, 16, 9)
        self.depthwise_multiplier = depthwise_unsigned[:, :, [18, 20]].reshape(TILES, 16)
        self.depthwise_bias = depthwise_signed[:, :, [19, 21]].reshape(TILES, 16)
        self.first_multiplier = depthwise_unsigned[:, :, [22, 24]].reshape(TILES, 16)
        self.first_bias = depthwise_signed[:, :, [23, 25]].reshape(TILES, 16)
        self.second_multiplier = depthwise_unsigned[:, :, [26, 28]].reshape(TILES, 16)
        self.second_bias = depthwise_signed[:, :, [27, 29]].reshape(TILES, 16)

        shifts = depthwise_unsigned[:, :, 30] | (depthwise_unsigned[:, :, 31] << 8)
        self.first_shift = np.repeat(shifts & 31, 2, axis=1)
        self.depthwise_shift = np.repeat((shifts >> 5) & 31, 2, axis=1)
        self.second_shift = np.repeat((shifts >> 10) & 31, 2, axis=1)


def shuffle_positions():
    """Tile and depthwise position of first-stage output o of tile g, as arrays indexed [g, o]."""
    group = np.arange(TILES)[:, None]
    output = np.arange(16)[None, :]
    position = 4 * output + group
    return position // 16, position % 16


def first_stage(pixels, weights):
    """Shuffled first-stage results a' of pixels (..., 128), as (..., tile, position)."""
    branch = pixels[..., 64:].astype(np.int64).reshape(*pixels.shape[:-1], TILES, 16)
    acc = np.einsum("...gi,goi->...go", branch, weights.pointwise1)
    result = requantize(acc, weights.first_multiplier, weights.first_bias, weights.first_shift)
    tile, position = shuffle_positions()
    shuffled = np.zeros_like(result)
    shuffled[..., tile, position] = result
    return shuffled


def run_strip(pixels, weights, left_edge, right_edge):
    """Output pixels (H, W, 128) as bytes 0 to 255, for input pixels (H, W + 2, 128) of signed bytes."""
    pixels = np.asarray(pixels, dtype=np.int64)
    height, columns, _ = pixels.shape
    width = columns - 2
    if not 1 <= width <= MAX_WIDTH or height < 1:
        raise ValueError(f"no strip of width {width} and height {height}")

    # Zero padding of the depthwise input
    padded = np.zeros((height + 2, columns, TILES, 16), dtype=np.int64)
    padded[1:height + 1] = first_stage(pixels, weights)
    if left_edge:
        padded[:, 0] = 0
    if right_edge:
        padded[:, width + 1] = 0

    # Depthwise stage
    acc = np.zeros((height, width, TILES, 16), dtype=np.int64)
    for ky in range(3):
        for kx in range(3):
            acc += weights.taps[:, :, 3 * ky + kx] * padded[ky:ky + height, kx:kx + width]
    depthwise = requantize(acc, weights.depthwise_multiplier, weights.depthwise_bias, weights.depthwise_shift)

    # Second pointwise stage
    acc = np.einsum("...kq,koq->...ko", depthwise, weights.pointwise2)
    branch = requantize(acc, weights.second_multiplier, weights.second_bias, weights.second_shift)

    # Final channel shuffle
    output = np.zeros((height, width, CHANNELS), dtype=np.int64)
    output[..., 0::2] = pixels[:, 1:width + 1, 0:64] & 0xFF
    output[..., 1::2] = branch.reshape(height, width, 64)
    return output


def random_unit_words(rng):
    """Random memory words whose requantization keeps most results inside 0 to 127."""
    words = rng.integers(0, 256, size=(LOAD_BEATS, BEAT_BYTES), dtype=np.uint8)
    for tile in range(TILES):
        for word in range(WORDS_PER_MEMORY):
            beat = words[24 * tile + 8 + word]
            beat[18:30:2] = rng.integers(64, 256, size=6)
            beat[19:30:2] = rng.integers(-32, 32, size=6).astype(np.int8).view(np.uint8)
            shifts = int(rng.integers(14, 18)) | int(rng.integers(13, 17)) << 5 | int(rng.integers(14, 18)) << 10
            shifts |= int(rng.integers(0, 2)) << 15
            beat[30] = shifts & 0xFF
            beat[31] = shifts >> 8
    return words


def pixel_beats(pixel):
    return [np.asarray(pixel[BEAT_BYTES * k:BEAT_BYTES * (k + 1)], dtype=np.int64) & 0xFF for k in range(BEATS_PER_PIXEL)]


def beat_hex(data):
    return "".join(f"{int(byte):02x}" for byte in reversed(list(data)))


class Case:
    """A test case: steps for the bench, the input beats and the expected output beats."""

    def __init__(self, rng):
        self.rng = rng
        self.steps = []
        self.inputs = []
        self.expected = []
        self.units = {}
        self.pending_beats = 0

    def write(self, address, value):
        self.flush()
        self.steps.append((STEP_WRITE, address, value))

    def send(self, data, user=0, last=0):
        self.inputs.append((last, user, data))
        self.pending_beats += 1

    def flush(self):
        if self.pending_beats:
            self.steps.append((STEP_SEND, 0, self.pending_beats))
            self.pending_beats = 0

    def drain(self):
        self.flush()
        self.steps.append((STEP_DRAIN, 0, len(self.expected)))

    def load(self, unit, words):
        self.write(WEIGHT_UNIT, unit)
        for beat, word in enumerate(words):
            self.send(word, user=int(beat == 0))
        self.units[unit] = UnitWeights(words)

    def strip(self, width, height, left_edge, right_edge, unit, pixels=None):
        self.write(STRIP_WIDTH, width)
        self.write(STRIP_CTRL, (unit << 4) | (right_edge << 1) | left_edge)
        if pixels is None:
            pixels = self.rng.integers(-128, 128, size=(height, width + 2, CHANNELS))
        for row in range(height):
            for column in range(width + 2):
                for k, beat in enumerate(pixel_beats(pixels[row, column])):
                    self.send(beat, last=int(row == height - 1 and column == width + 1 and k == 3))
        output = run_strip(pixels, self.units[unit], left_edge, right_edge)
        for row in range(height):
            for column in range(width):
                for k, beat in enumerate(pixel_beats(output[row, column])):
                    self.expected.append((int(row == height - 1 and column == width - 1 and k == 3), beat))
        self.drain()

    def save(self, folder, origin):
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// Generated by model/shuffle_model.py ({origin}); do not edit\n"
        lines = {
            "steps.hex": [f"{kind:02x}00{address:02x}00{value:08x}" for kind, address, value in self.steps],
            "input.hex": [f"{(last << 2) | user:x}{beat_hex(data)}" for last, user, data in self.inputs],
            "expected.hex": [f"{last:x}{beat_hex(data)}" for last, data in self.expected],
            "counts.hex": [f"{len(self.steps):08x}", f"{len(self.inputs):08x}", f"{len(self.expected):08x}"],
        }
        for name, body in lines.items():
            (folder / name).write_text(header + "\n".join(body) + "\n")


def extreme_unit_words(rng):
    """Weights at the ends of their ranges, with shifts of 0 and 31 among others."""
    words = rng.choice(np.array([0x00, 0x01, 0x7F, 0x80, 0x81, 0xFF], dtype=np.uint8), size=(LOAD_BEATS, BEAT_BYTES))
    shift_choices = np.array([0, 1, 2, 30, 31], dtype=np.int64)
    for tile in range(TILES):
        for word in range(WORDS_PER_MEMORY):
            fields = rng.choice(shift_choices, size=3)
            shifts = int(fields[0]) | int(fields[1]) << 5 | int(fields[2]) << 10 | int(rng.integers(0, 2)) << 15
            beat = tile * 24 + 8 + word
            words[beat, 30] = shifts & 0xFF
            words[beat, 31] = shifts >> 8
    return words


def build_case(name, seed):
    rng = np.random.default_rng(seed)
    case = Case(rng)
    if name == "basic":
        case.load(0, random_unit_words(rng))
        case.strip(5, 3, 1, 0, 0)
        case.strip(5, 2, 0, 1, 0)
        case.strip(1, 1, 1, 1, 0)
    elif name == "units":
        case.load(2, random_unit_words(rng))
        case.load(5, random_unit_words(rng))
        case.strip(17, 2, 0, 0, 5)
        case.strip(3, 4, 0, 1, 2)
        case.strip(2, 1, 1, 0, 5)
    elif name == "extremes":
        case.load(7, extreme_unit_words(rng))
        values = np.array([-128, -127, -1, 0, 1, 127], dtype=np.int64)
        case.strip(4, 3, 0, 0, 7, pixels=rng.choice(values, size=(3, 6, CHANNELS)))
        case.strip(6, 2, 1, 1, 7, pixels=np.full((2, 8, CHANNELS), 127, dtype=np.int64))
        case.strip(2, 2, 0, 0, 7, pixels=np.full((2, 4, CHANNELS), -128, dtype=np.int64))
    else:
        raise ValueError(f"no case named {name}")
    return case


CASES = {"basic": 1, "units": 2, "extremes": 3}


def main():
    parser = argparse.ArgumentParser(description="Writes test cases of the shuffle engine into tests/cases.")
    parser.add_argument("names", nargs="*", help=f"cases to write, of {', '.join(CASES)} (all if none)")
    parser.add_argument("--seed", type=int, help="seed instead of the case's own")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        seed = CASES[name] if arguments.seed is None else arguments.seed
        case = build_case(name, seed)
        case.save(arguments.out / name, f"case {name}, seed {seed}")
        print(f"{name}: {len(case.inputs)} input beats, {len(case.expected)} output beats")


if __name__ == "__main__":
    main()
