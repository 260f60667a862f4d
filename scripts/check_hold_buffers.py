#!/usr/bin/env python3
"""Area of the cells that hold repair inserted, per level and over the hierarchy."""

import argparse
import re
import sys

from check_vt_mix import InputError, default_lefs, levels, lef_masters, logic_cells

# repair_timing -hold names each buffer it inserts hold<N>, at the top of the flat database
HOLD_NAME = re.compile(r"(?:^|[./])hold\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="+", help="netlist (.v) or DEF of each level that is not a block")
    parser.add_argument("--block", action="append", default=[], help="netlist or DEF of a hardened block")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--max-pct", type=float, default=7.0, help="hold cells must stay under this share of cell area")
    args = parser.parse_args()

    rows = []
    try:
        masters = lef_masters(args.lef or default_lefs())
        for level in levels(args.design, args.block):
            logic, _ = logic_cells(level, masters)
            area = hold_area = 0.0
            hold_count = 0
            for instance, master in logic:
                if masters[master]["area"] is None:
                    raise InputError("%s has no SIZE in the LEF files" % master)
                area += masters[master]["area"]
                if HOLD_NAME.search(instance):
                    hold_count += 1
                    hold_area += masters[master]["area"]
            if area == 0.0:
                raise InputError("%s: no standard cells" % level["path"])
            rows.append((level["name"], level["copies"], area, hold_count, hold_area))
    except InputError as error:
        print("HOLD BUFFERS FAIL: %s" % error)
        return 1

    if len(rows) > 1:
        rows.append(("hierarchy", 1, sum(row[1] * row[2] for row in rows), sum(row[1] * row[3] for row in rows),
                     sum(row[1] * row[4] for row in rows)))
    misses = 0
    print("%-12s %6s %14s %8s %14s %8s" % ("level", "copies", "cell area um2", "hold", "hold area um2", "share %"))
    for name, copies, area, hold_count, hold_area in rows:
        share = 100.0 * hold_area / area
        verdict = "ok" if share < args.max_pct else "MISS"
        misses += verdict == "MISS"
        print("%-12s %6d %14.1f %8d %14.2f %8.2f  %s" % (name, copies, area, hold_count, hold_area, share, verdict))
    if sum(row[3] for row in rows) == 0:
        print("note: no cell named by hold repair; a database before hold repair reads 0%")
    print("HOLD BUFFERS %s: limit under %.1f%% of cell area" % ("FAIL" if misses else "PASS", args.max_pct))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
