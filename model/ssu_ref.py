#!/usr/bin/env python3
"""Bit-exact reference model of the Gatun-SSU lookup arithmetic.

The rules are those of the Gatun-SSU Specification, sections Lookup Arithmetic,
Atlas Layout and Atlas Content. Run with --selftest to check the model against
values worked out by hand from those rules.
"""

import sys
from typing import Callable, List, NamedTuple, Sequence, Tuple

MASK32 = 0xFFFFFFFF
ATLAS_SIZE = 4096
LINE_SIZE = 8

NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS = range(8)
FUNCTION_NAMES = ("never", "less", "equal", "lequal", "greater", "notequal", "gequal", "always")


class Descriptor(NamedTuple):
    origin_x: int
    origin_y: int
    size_log: int
    bias: int
    func: int

    @property
    def size(self) -> int:
        return 16 << self.size_log


def decode_descriptor(word: int) -> Descriptor:
    bias = (word >> 19) & 0x3F
    if bias & 0x20:
        bias -= 0x40
    return Descriptor(origin_x=word & 0xFF,
                      origin_y=(word >> 8) & 0xFF,
                      size_log=(word >> 16) & 0x7,
                      bias=bias,
                      func=(word >> 25) & 0x7)


def encode_descriptor(origin_x: int, origin_y: int, size_log: int, bias: int, func: int) -> int:
    assert 0 <= origin_x < 256 and 0 <= origin_y < 256
    assert 0 <= size_log < 8 and -32 <= bias < 32 and 0 <= func < 8
    return origin_x | origin_y << 8 | size_log << 16 | (bias & 0x3F) << 19 | func << 25


# transform and clamp

def axis(coordinate: int, size_log: int, origin: int) -> Tuple[int, int, int]:
    """Return the two atlas coordinates and the 8-bit fraction of one axis."""
    size = 16 << size_log
    position = (coordinate << (4 + size_log)) - 32768
    first = position >> 16
    fraction = (position >> 8) & 0xFF
    second = first + 1
    clamped = [min(max(index, 0), size - 1) for index in (first, second)]
    atlas = [min(origin * 16 + index, ATLAS_SIZE - 1) for index in clamped]
    return atlas[0], atlas[1], fraction


def weights(fx: int, fy: int) -> List[int]:
    return [(256 - fx) * (256 - fy),
            fx * (256 - fy),
            (256 - fx) * fy,
            fx * fy]


def footprint(u: int, v: int, descriptor: Descriptor) -> Tuple[List[Tuple[int, int]], List[int]]:
    """Taps t0..t3 as atlas (X, Y) and their bilinear weights."""
    x0, x1, fx = axis(u, descriptor.size_log, descriptor.origin_x)
    y0, y1, fy = axis(v, descriptor.size_log, descriptor.origin_y)
    taps = [(x0, y0), (x1, y0), (x0, y1), (x1, y1)]
    return taps, weights(fx, fy)


# line, bank and shared cache mapping

def line_address(x: int, y: int) -> int:
    return (y >> 3) << 9 | (x >> 3)


def line_origin(line: int) -> Tuple[int, int]:
    return (line & 0x1FF) << 3, (line >> 9) << 3


def footprint_lines(taps: Sequence[Tuple[int, int]]) -> List[int]:
    lines = []
    for x, y in taps:
        line = line_address(x, y)
        if line not in lines:
            lines.append(line)
    return lines


def bank_entry(x: int, y: int, slot: int) -> Tuple[int, int]:
    """Bank and entry of texel (x, y) of the line held in tag slot `slot`."""
    bank = (y & 3) << 2 | (x & 3)
    entry = (slot & 0x3F) << 2 | ((y >> 2) & 1) << 1 | ((x >> 2) & 1)
    return bank, entry


def shared_cache_index(line: int) -> Tuple[int, int]:
    """Set and tag of a line in the shared cache."""
    return line & 0xFF, line >> 8


# depth compare

def ordered_key(bits: int) -> int:
    bits &= MASK32
    if bits == 0x80000000:
        return 0x80000000
    if bits & 0x80000000:
        return ~bits & MASK32
    return bits | 0x80000000


def reference_key(depth: int, bias: int) -> int:
    return min(max(ordered_key(depth) + bias * 256, 0), MASK32)


def passes(func: int, reference: int, texel: int) -> bool:
    return (False,
            reference < texel,
            reference == texel,
            reference <= texel,
            reference > texel,
            reference != texel,
            reference >= texel,
            True)[func]


def round_visibility(weight_sum: int) -> int:
    return (weight_sum * 255 + 32768) >> 16


def filter_taps(depth: int, descriptor: Descriptor, tap_weights: Sequence[int],
                texels: Sequence[int]) -> int:
    reference = reference_key(depth, descriptor.bias)
    weight_sum = 0
    for weight, texel in zip(tap_weights, texels):
        if passes(descriptor.func, reference, ordered_key(texel)):
            weight_sum += weight
    return round_visibility(weight_sum)


# atlas content

def atlas_texel(x: int, y: int) -> int:
    h = (x * 0x9E3779B1 + y * 0x85EBCA77 + 0x165667B1) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    texel = 0x3E000000 + (h & 0x01FFFFFF)
    if h >> 28 == 0:
        texel |= 0x80000000
    return texel


def line_row(line: int, row: int, texel: Callable[[int, int], int] = atlas_texel) -> int:
    """Row `row` of a line as AXI beat `row`: texel c at bits 32c+31..32c."""
    x, y = line_origin(line)
    data = 0
    for column in range(LINE_SIZE):
        data |= texel(x + column, y + row) << (32 * column)
    return data


def fill_half_row(line: int, beat: int, texel: Callable[[int, int], int] = atlas_texel) -> int:
    """Fill bus data of beat {row, half}: texel i of the half-row at bits 32i+31..32i."""
    row = beat >> 1
    half = beat & 1
    return (line_row(line, row, texel) >> (128 * half)) & ((1 << 128) - 1)


def line_bytes(line: int, texel: Callable[[int, int], int] = atlas_texel) -> bytes:
    return b"".join(line_row(line, row, texel).to_bytes(32, "little") for row in range(LINE_SIZE))


# lanes and quads

def lane_visibility(u: int, v: int, depth: int, descriptor: Descriptor,
                    texel: Callable[[int, int], int] = atlas_texel) -> int:
    taps, tap_weights = footprint(u, v, descriptor)
    return filter_taps(depth, descriptor, tap_weights, [texel(x, y) for x, y in taps])


def quad_visibility(lanes: Sequence[Tuple[int, int, int, int]], descriptors: Sequence[int],
                    texel: Callable[[int, int], int] = atlas_texel) -> List[int]:
    """Visibilities of a quad.

    `lanes` holds (u, v, depth, light) for each lane, `descriptors` the 64
    descriptor words indexed by light.
    """
    return [lane_visibility(u, v, depth, decode_descriptor(descriptors[light]), texel)
            for u, v, depth, light in lanes]


# self-test

def _selftest_cases():
    minus_quarter = 0xBE800000
    point_six = 0x3F19999A
    plus_zero = 0x00000000
    minus_zero = 0x80000000
    plus_inf = 0x7F800000
    minus_inf = 0xFF800000

    yield "key +0", ordered_key(plus_zero), 0x80000000
    yield "key -0", ordered_key(minus_zero), 0x80000000
    yield "key 1.0", ordered_key(0x3F800000), 0xBF800000
    yield "key -1.0", ordered_key(0xBF800000), 0x407FFFFF
    yield "key -0.25", ordered_key(minus_quarter), 0x417FFFFF
    yield "key 0.6", ordered_key(point_six), 0xBF19999A
    yield "key +inf", ordered_key(plus_inf), 0xFF800000
    yield "key -inf", ordered_key(minus_inf), 0x007FFFFF
    yield "key +nan", ordered_key(0x7FC00000), 0xFFC00000
    yield "key -nan", ordered_key(0xFFC00000), 0x003FFFFF

    yield "reference 0.0 bias -2", reference_key(plus_zero, -2), 0x7FFFFE00
    yield "reference -0.0 bias +1", reference_key(minus_zero, 1), 0x80000100
    yield "reference saturates low", reference_key(0xFFFFFFFF, -32), 0
    yield "reference saturates high", reference_key(0x7FFFFFFF, 31), MASK32
    yield "reference reaches floor", reference_key(0xFFFFDFFF, -32), 0
    yield "reference reaches ceiling", reference_key(0x7FFFE0FF, 31), MASK32
    yield "reference no saturation", reference_key(0x7FFFE0FE, 31), 0xFFFFFFFE

    def lane(depth, bias, func, texels, fx=128, fy=128):
        descriptor = Descriptor(0, 0, 0, bias, func)
        return filter_taps(depth, descriptor, weights(fx, fy), texels)

    yield "-0.25 lequal 0.6", lane(minus_quarter, 0, LEQUAL, [point_six] * 4), 255
    yield "-0.25 greater 0.6", lane(minus_quarter, 0, GREATER, [point_six] * 4), 0
    yield "-0.0 equal +0.0", lane(minus_zero, 0, EQUAL, [plus_zero] * 4), 255
    yield "+0.0 equal -0.0", lane(plus_zero, 0, EQUAL, [minus_zero] * 4), 255
    yield "-0.0 notequal +0.0", lane(minus_zero, 0, NOTEQUAL, [plus_zero] * 4), 0
    yield "0.0 bias -2 less 0.0", lane(plus_zero, -2, LESS, [plus_zero] * 4), 255
    yield "0.0 bias -2 gequal -0.0", lane(plus_zero, -2, GEQUAL, [minus_zero] * 4), 0
    yield "+inf gequal 0.6", lane(plus_inf, 0, GEQUAL, [point_six] * 4), 255
    yield "-inf less -0.25", lane(minus_inf, 0, LESS, [minus_quarter] * 4), 255
    yield "+nan greater +inf", lane(0x7FC00000, 0, GREATER, [plus_inf] * 4), 255
    yield "saturated high less max nan", lane(0x7FFFFFFF, 31, LESS, [0x7FFFFFFF] * 4), 0
    yield "saturated low greater min key", lane(0xFFFFFFFF, -32, GREATER, [0xFFFFFFFF] * 4), 0

    # one tap of four passes for each function at the centre of a texel quad
    texels = [minus_quarter, plus_zero, point_six, plus_inf]
    expected = (0, 128, 64, 191, 64, 191, 128, 255)
    for func in range(8):
        yield f"{FUNCTION_NAMES[func]} against 0.0", lane(plus_zero, 0, func, texels), expected[func]

    yield "weights at fx=64 fy=192", weights(64, 192), [12288, 4096, 36864, 12288]
    yield "rounding 32768", round_visibility(32768), 128
    yield "rounding 16384", round_visibility(16384), 64
    yield "rounding 49152", round_visibility(49152), 191
    yield "rounding 65536", round_visibility(65536), 255
    yield "rounding 0", round_visibility(0), 0
    yield "rounding 129", round_visibility(129), 1
    yield "rounding 128", round_visibility(128), 0

    yield "axis centre of 16-texel tile", axis(0x8000, 0, 1), (23, 24, 128)
    yield "axis u=0 clamps low", axis(0, 0, 1), (16, 16, 128)
    yield "axis u=65535 clamps to tile", axis(65535, 0, 1), (31, 31, 127)
    yield "axis u=65535 clamps to atlas", axis(65535, 1, 255), (4095, 4095, 127)
    yield "axis largest tile", axis(65535, 7, 0), (2047, 2047, 120)
    yield "axis 32-texel tile", axis(0x1000, 1, 2), (33, 34, 128)
    yield "axis origin 255 in tile", axis(0x0800, 3, 255), (4083, 4084, 128)
    yield "axis origin 255 past atlas", axis(0x2000, 3, 255), (4095, 4095, 128)

    yield "descriptor decode", decode_descriptor(0x0E3FAA55), Descriptor(0x55, 0xAA, 7, 7, 7)
    yield "descriptor negative bias", decode_descriptor(0x01000000).bias, -32
    yield "descriptor encode", encode_descriptor(0x55, 0xAA, 7, -1, 3), 0x07FFAA55

    yield "line of (4095, 4095)", line_address(4095, 4095), 0x3FFFF
    yield "line of (8, 16)", line_address(8, 16), 0x401
    yield "bank of (5, 6) slot 9", bank_entry(5, 6, 9), (9, 39)
    yield "bank of (0, 0) slot 63", bank_entry(0, 0, 63), (0, 252)
    yield "shared cache set and tag", shared_cache_index(0x2ABCD), (0xCD, 0x2AB)

    yield "texel (0, 0)", atlas_texel(0, 0), 0x3E6D8125
    yield "fill beat 1 of line 0", fill_half_row(0, 1) & MASK32, atlas_texel(4, 0)
    yield "line bytes 0..3", line_bytes(0)[0:4], (0x3E6D8125).to_bytes(4, "little")

    descriptors = [0] * 64
    descriptors[5] = encode_descriptor(1, 0, 0, 0, LEQUAL)

    def hand_texels(x, y):
        return {(23, 7): minus_quarter, (24, 7): point_six,
                (23, 8): point_six, (24, 8): minus_zero}[(x, y)]

    quad = [(0x8000, 0x8000, minus_quarter, 5), (0x8000, 0x8000, plus_zero, 5),
            (0x8000, 0x8000, point_six, 5), (0x8000, 0x8000, 0x7FC00000, 5)]
    yield "quad of lequal lanes", quad_visibility(quad, descriptors, hand_texels), [255, 191, 128, 0]


def selftest() -> int:
    failures = 0
    count = 0
    for name, got, expected in _selftest_cases():
        count += 1
        if got != expected:
            failures += 1
            print(f"FAIL {name}: got {got!r}, expected {expected!r}")
    print(f"{count - failures} of {count} checks passed")
    return failures


def main(argv: Sequence[str]) -> int:
    if list(argv) == ["--selftest"]:
        return 1 if selftest() else 0
    print("usage: ssu_ref.py --selftest", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
