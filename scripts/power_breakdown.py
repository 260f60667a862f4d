#!/usr/bin/env python3
"""Breakdown of the power check's per-instance table (power/instances.tsv of a sign-off run) into SRAMs,
registers, clock tree and gates, and logic. Clock buffers are told by the names that the tree builder and
the flow's own clock scripts give them (clkbuf, clkload, clock_, sram_clock), clock gates by their cell."""

import argparse
import csv
import re
import sys


def group(cell, instance):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith("ICG") or re.search(r"clkbuf|clkload|clock_|sram_clock", instance):
        return "clock tree and gates"
    if re.match(r"(DFF|SDF|DLL|DHL)", cell):
        return "registers"
    if cell == "ssu_slice":
        return "slices (their own runs)"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv")
    args = parser.parse_args()
    groups = {}
    with open(args.table) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        print(f"power breakdown: {args.table} has no total_w column")
        return 1
    for row in rows:
        name = group(row["cell"], row["instance"])
        groups[name] = groups.get(name, 0.0) + float(row["total_w"])
    total = sum(groups.values())
    for name, watts in sorted(groups.items(), key=lambda item: -item[1]):
        print(f"{name:24s} {watts * 1e3:9.3f} mW {100 * watts / total:5.1f}%")
    print(f"{'total':24s} {total * 1e3:9.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
