#!/usr/bin/env python3
"""Write the lookup test vectors of tests/cases from the reference model."""

import argparse
import pathlib
import random
import struct
import sys

import ssu_ref as ref

SEED = 20250611
RANDOM_QUADS = 288
EDGE = (0, 65535)

PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
MINUS_QUARTER = 0xBE800000
POINT_SIX = 0x3F19999A
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
PLUS_NAN = 0x7FC00000
MINUS_NAN = 0xFFC00000
LARGEST_PATTERN = 0x7FFFFFFF
SMALLEST_PATTERN = 0xFFFFFFFF


def float_bits(value: float) -> int:
    return struct.unpack("<I", struct.pack("<f", value))[0]


# descriptor table

def depth_light(bias_group: int, func: int) -> int:
    return 8 * bias_group + func


DEPTH_BIASES = (0, -32, 31, -2)


def descriptor_table(rng: random.Random) -> list:
    table = []
    for light in range(32):
        table.append(ref.encode_descriptor(origin_x=16 + 2 * (light % 8),
                                           origin_y=16 + 2 * (light // 8),
                                           size_log=1,
                                           bias=DEPTH_BIASES[light // 8],
                                           func=light % 8))
    for index in range(32):
        size_log = index % 8
        edge = index // 8
        low = rng.randrange(0, 240)
        high = rng.randrange(240, 256)
        origin = ((0, 0), (255, low), (low, 255), (high, 255))[edge]
        table.append(ref.encode_descriptor(origin_x=origin[0],
                                           origin_y=origin[1],
                                           size_log=size_log,
                                           bias=rng.randrange(-32, 32),
                                           func=rng.randrange(8)))
    return table


# vector packing

def lane_bits(table, u, v, depth, light) -> int:
    visibility = ref.lane_visibility(u, v, depth, ref.decode_descriptor(table[light]))
    return (table[light] << 80 | depth << 48 | u << 32 | v << 16 | light << 8 | visibility)


def quad_line(table, lanes) -> str:
    assert len(lanes) == 4
    value = 0
    for index, (u, v, depth, light) in enumerate(lanes):
        value |= lane_bits(table, u, v, depth, light) << (112 * index)
    return f"{value:0112x}"


def footprint_texels(table, u, v, light):
    taps, _ = ref.footprint(u, v, ref.decode_descriptor(table[light]))
    return [ref.atlas_texel(x, y) for x, y in taps]


def all_positive(texels):
    return all(texel >> 31 == 0 for texel in texels)


def below_minus_quarter(texels):
    return any(ref.ordered_key(texel) < ref.ordered_key(MINUS_QUARTER) for texel in texels)


def mixed_sign(texels):
    return not all_positive(texels) and any(texel >> 31 == 0 for texel in texels)


def find_position(rng, table, light, predicate):
    for _ in range(100000):
        u = rng.randrange(65536)
        v = rng.randrange(65536)
        if predicate(footprint_texels(table, u, v, light)):
            return u, v
    raise RuntimeError(f"no footprint of light {light} meets {predicate.__name__}")


# directed depth cases

def depth_lanes(rng, table):
    """Lanes of the depth compare cases, each with the visibility it must give."""
    lanes = []

    def add(depth, bias_group, func, predicate, expected):
        light = depth_light(bias_group, func)
        u, v = find_position(rng, table, light, predicate)
        visibility = ref.lane_visibility(u, v, depth, ref.decode_descriptor(table[light]))
        if expected is not None and visibility != expected:
            raise RuntimeError(f"depth case {depth:08x} light {light}: {visibility}, expected {expected}")
        lanes.append((u, v, depth, light))

    # negative reference against positive texels
    add(MINUS_QUARTER, 0, ref.LEQUAL, all_positive, 255)
    add(MINUS_QUARTER, 0, ref.LESS, all_positive, 255)
    add(MINUS_QUARTER, 0, ref.GREATER, all_positive, 0)
    add(MINUS_QUARTER, 0, ref.GEQUAL, all_positive, 0)
    add(MINUS_QUARTER, 0, ref.LEQUAL, below_minus_quarter, None)
    add(MINUS_QUARTER, 0, ref.GREATER, below_minus_quarter, None)

    # zero reference with a negative bias
    add(PLUS_ZERO, 1, ref.LESS, all_positive, 255)
    add(PLUS_ZERO, 1, ref.GEQUAL, all_positive, 0)
    add(PLUS_ZERO, 3, ref.LESS, all_positive, 255)
    add(PLUS_ZERO, 3, ref.GREATER, all_positive, 0)
    add(MINUS_ZERO, 3, ref.LESS, mixed_sign, None)
    add(PLUS_ZERO, 3, ref.GREATER, mixed_sign, None)

    # infinities
    add(PLUS_INF, 0, ref.LESS, all_positive, 0)
    add(PLUS_INF, 0, ref.GEQUAL, mixed_sign, 255)
    add(PLUS_INF, 2, ref.LESS, all_positive, 0)
    add(PLUS_INF, 2, ref.GREATER, mixed_sign, 255)
    add(MINUS_INF, 0, ref.LEQUAL, mixed_sign, 255)
    add(MINUS_INF, 0, ref.GREATER, mixed_sign, 0)
    add(MINUS_INF, 1, ref.LEQUAL, mixed_sign, 255)
    add(MINUS_INF, 2, ref.GREATER, mixed_sign, 0)

    # nan patterns order by their key
    add(PLUS_NAN, 0, ref.LESS, mixed_sign, 0)
    add(PLUS_NAN, 0, ref.GREATER, mixed_sign, 255)
    add(PLUS_NAN, 0, ref.EQUAL, mixed_sign, 0)
    add(PLUS_NAN, 0, ref.NOTEQUAL, mixed_sign, 255)
    add(MINUS_NAN, 0, ref.LESS, mixed_sign, 255)
    add(MINUS_NAN, 0, ref.GEQUAL, mixed_sign, 0)
    add(0x7F800001, 0, ref.GREATER, mixed_sign, 255)
    add(0xFF800001, 0, ref.LESS, mixed_sign, 255)

    # bias saturation at both ends and exactly at them
    add(LARGEST_PATTERN, 2, ref.LESS, mixed_sign, 0)
    add(LARGEST_PATTERN, 2, ref.GEQUAL, mixed_sign, 255)
    add(LARGEST_PATTERN, 2, ref.EQUAL, mixed_sign, 0)
    add(0x7FFFE0FF, 2, ref.LESS, mixed_sign, 0)
    add(SMALLEST_PATTERN, 1, ref.GREATER, mixed_sign, 0)
    add(SMALLEST_PATTERN, 1, ref.LEQUAL, mixed_sign, 255)
    add(SMALLEST_PATTERN, 1, ref.NOTEQUAL, mixed_sign, 255)
    add(0xFFFFDFFF, 1, ref.GREATER, mixed_sign, 0)

    # every function and bias at ordinary depths
    for bias_group in range(4):
        for func in range(8):
            add(float_bits(rng.uniform(0.1, 0.55)), bias_group, func, mixed_sign, None)
            add(float_bits(rng.uniform(-0.5, 0.5)), bias_group, func, all_positive, None)

    # reference equal to one of its texels
    for func in (ref.EQUAL, ref.LEQUAL, ref.NOTEQUAL, ref.GEQUAL):
        light = depth_light(0, func)
        u, v = find_position(rng, table, light, all_positive)
        depth = footprint_texels(table, u, v, light)[rng.randrange(4)]
        lanes.append((u, v, depth, light))
    return lanes


def signed_zero_quads(rng, table):
    """+0.0 and -0.0 references on one footprint, which must agree."""
    quads = []
    for func in range(8):
        lanes = []
        for bias_group in (0, 3):
            light = depth_light(bias_group, func)
            u, v = find_position(rng, table, light, mixed_sign)
            lanes.append((u, v, PLUS_ZERO, light))
            lanes.append((u, v, MINUS_ZERO, light))
        visibilities = ref.quad_visibility(lanes, table)
        if visibilities[0] != visibilities[1] or visibilities[2] != visibilities[3]:
            raise RuntimeError(f"signed zeros differ for function {func}: {visibilities}")
        quads.append(lanes)
    return quads


# random quads

def random_depth(rng) -> int:
    roll = rng.random()
    if roll < 0.85:
        return float_bits(rng.uniform(0.1, 0.55))
    if roll < 0.95:
        return float_bits(rng.uniform(-0.55, -0.1))
    return rng.choice((PLUS_ZERO, MINUS_ZERO, PLUS_INF, MINUS_INF, PLUS_NAN, LARGEST_PATTERN))


def random_coordinate(rng) -> int:
    return rng.choice(EDGE) if rng.random() < 0.2 else rng.randrange(65536)


def random_quads(rng, table):
    quads = []
    corners = [(u, v) for u in EDGE for v in EDGE]
    for light in range(32, 64):
        quads.append([(u, v, random_depth(rng), light) for u, v in corners])
    for _ in range(RANDOM_QUADS):
        quads.append([(random_coordinate(rng), random_coordinate(rng), random_depth(rng),
                       rng.randrange(64)) for _ in range(4)])
    return quads


# compare cases

COMPARE_VALUES = (PLUS_ZERO, MINUS_ZERO, POINT_SIX, MINUS_QUARTER, 0x3F800000, 0xBF800000,
                  PLUS_INF, MINUS_INF, PLUS_NAN, MINUS_NAN, 0x00000001, 0x80000001,
                  LARGEST_PATTERN, SMALLEST_PATTERN)


def compare_line(func, bias, depth, texel) -> str:
    reference = ref.reference_key(depth, bias)
    texel_key = ref.ordered_key(texel)
    result = int(ref.passes(func, reference, texel_key))
    value = (func << 140 | (bias & 0xFF) << 132 | depth << 100 | texel << 68
             | reference << 36 | texel_key << 4 | result)
    return f"{value:036x}"


def compare_lines():
    lines = []
    for depth in COMPARE_VALUES:
        for texel in COMPARE_VALUES:
            for func in range(8):
                lines.append(compare_line(func, 0, depth, texel))
            for bias in (-32, -2, 1, 31):
                for func in (ref.LESS, ref.EQUAL, ref.GEQUAL):
                    lines.append(compare_line(func, bias, depth, texel))
    return lines


def write(path: pathlib.Path, lines) -> None:
    path.write_text("".join(line + "\n" for line in lines))
    print(f"{path}: {len(lines)} lines")


def main(argv) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args(argv)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    rng = random.Random(SEED)
    table = descriptor_table(rng)
    write(out / "descriptors.hex", [f"{word:07x}" for word in table])

    lanes = depth_lanes(rng, table)
    assert len(lanes) % 4 == 0
    depth_quads = [lanes[index:index + 4] for index in range(0, len(lanes), 4)]
    depth_quads += signed_zero_quads(rng, table)
    write(out / "depth_cases.hex", [quad_line(table, quad) for quad in depth_quads])

    write(out / "quad_cases.hex", [quad_line(table, quad) for quad in random_quads(rng, table)])
    write(out / "compare_cases.hex", compare_lines())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
