#!/usr/bin/env python3
"""Check a hand-off GDS: one top cell, no empty cell, and each hard block's cell equal to the block's own GDS."""

import argparse
import fnmatch
import sys

import klayout.db as db


def shapes(layout, cell):
    found = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        region = db.Region(cell.begin_shapes_rec(layer))
        if not region.is_empty():
            found[(info.layer, info.datatype)] = region
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS")
    parser.add_argument("--abstract", action="append", default=[], metavar="PATTERN",
                        help="cells that the kit gives as a LEF abstract alone, so they stay empty")
    args = parser.parse_args()

    misses = []
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        misses.append(f"top cells {' '.join(tops)}, not {args.top} alone")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    abstract = [name for name in empty if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.abstract)]
    others = [name for name in empty if name not in abstract]
    if others:
        misses.append(f"{len(others)} empty cells, such as {' '.join(others[:5])}")
    if abstract:
        print(f"handoff gds: empty, the kit has no layout of them: {' '.join(abstract)}")

    for spec in args.block:
        name, path = spec.split("=", 1)
        cell = layout.cell(name)
        if cell is None:
            misses.append(f"no cell {name}")
            continue
        placed = sum(1 for _ in layout.cell(args.top).each_inst() if _.cell.name == name) if layout.cell(args.top) else 0
        own = db.Layout()
        own.read(path)
        ours = shapes(layout, cell)
        theirs = shapes(own, own.cell(name))
        differing = [key for key in set(ours) | set(theirs)
                     if key not in ours or key not in theirs or not (ours[key] ^ theirs[key]).is_empty()]
        if differing:
            misses.append(f"{name} differs from {path} on layers {sorted(differing)[:5]}")
        print(f"handoff gds: {name} placed {placed} times, {len(ours)} layers, "
              f"{'equal to' if not differing else 'different from'} {path}")

    print(f"handoff gds: {args.gds}: {layout.cells()} cells, top {' '.join(tops)}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"HANDOFF GDS {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
