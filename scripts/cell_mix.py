#!/usr/bin/env python3
"""Cell count, registers, area and threshold mix of a netlist."""

import argparse
import os
import re
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def cell_sizes():
    sizes = {}
    for lef in PLATFORM.glob("lef/*.lef"):
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of cells")
    args = parser.parse_args()

    sizes = cell_sizes()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[\w$\[\]\.]+)\s*\(", re.M)
    cells = registers = macros = 0
    area = macro_area = 0.0
    by_vt = {"R": 0, "L": 0, "SL": 0}
    for master in pattern.findall(Path(args.netlist).read_text()):
        if master.startswith("fakeram7_"):
            macros += 1
            macro_area += sizes[master]
            continue
        match = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", master)
        if not match or master.startswith("TAPCELL"):
            continue
        cells += 1
        area += sizes.get(master, 0.0)
        by_vt[match.group(2)] += 1
        if REGISTER.match(master):
            registers += 1

    slvt = 100.0 * by_vt["SL"] / max(cells, 1)
    print(f"{Path(args.netlist).name}: {cells} cells, {registers} registers, cell area {area:.1f} um2, "
          f"{macros} srams ({macro_area:.1f} um2); RVT {by_vt['R']}, LVT {by_vt['L']}, SLVT {by_vt['SL']} ({slvt:.1f}%)")
    if slvt > args.max_slvt:
        raise SystemExit(f"SLVT share {slvt:.1f}% is over {args.max_slvt}%")


if __name__ == "__main__":
    main()
