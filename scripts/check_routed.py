#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="final_figures.txt of the final stage")
    parser.add_argument("--route-log", required=True, help="log of the detailed route step")
    args = parser.parse_args()

    misses = []
    figures = Path(args.figures)
    route_log = Path(args.route_log)
    for path in (figures, route_log):
        if not path.exists():
            print(f"missing {path}")
            print("ROUTED CHECK FAIL")
            return 1

    # slack per corner
    corners = 0
    for match in re.finditer(r"^(\w+) setup wns (-?[\d.]+) ps tns (-?[\d.]+) ps, hold wns (-?[\d.]+) ps tns (-?[\d.]+) ps",
                             figures.read_text(), re.MULTILINE):
        corner, setup, setup_tns, hold, hold_tns = match.groups()
        corners += 1
        print(f"{corner}: setup wns {setup} ps (tns {setup_tns}), hold wns {hold} ps (tns {hold_tns})")
        if float(setup) < 0:
            misses.append(f"{corner} setup {setup} ps")
        if float(hold) < 0:
            misses.append(f"{corner} hold {hold} ps")
    if corners < 2:
        misses.append(f"slack of {corners} corners found in {figures}, two expected")

    # router violations after the last iteration
    counts = re.findall(r"Number of violations = (\d+)", route_log.read_text())
    if not counts:
        misses.append(f"no violation count in {route_log}")
    else:
        print(f"router violations: {counts[-1]}")
        if int(counts[-1]) != 0:
            misses.append(f"{counts[-1]} router violations")

    for miss in misses:
        print(f"miss: {miss}")
    print("ROUTED CHECK " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
