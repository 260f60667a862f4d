#!/usr/bin/env python3
"""Static IR drop of the slice and the top added on each rail, at the gather and MBIST power points."""

import argparse
import csv
import glob
import json
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
# the sign-off power and ir checks run at the typical corner, whose Liberty gives the supply
SUPPLY_LIBRARY = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
SRAM_MW = {"256x32": 1.8, "64x28": 0.8, "256x256": 5.5}
GATHER_SCALE = 1.25


class InputError(Exception):
    pass


def supply_volts(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    match = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    if not match:
        raise InputError("%s has no nom_voltage" % path)
    return float(match.group(1))


def figure(report, name, path):
    if name in report.get("figures", {}):
        return float(report["figures"][name])
    for check in report.get("checks", {}).values():
        if name in check.get("figures", {}):
            return float(check["figures"][name])
    raise InputError("%s has no figure %s (has the ir check run?)" % (path, name))


def rail_drops(folder, supply):
    paths = sorted(glob.glob(os.path.join(folder, "ir", "*.voltage.csv")))
    if not paths:
        raise InputError("no ir/*.voltage.csv in %s" % folder)
    drops = {}
    for path in paths:
        net = os.path.basename(path)[:-len(".voltage.csv")]
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
        if len(rows) < 2:
            raise InputError("%s holds no voltages" % path)
        header = [cell.strip().lower() for cell in rows[0]]
        columns = [index for index, cell in enumerate(header) if "volt" in cell or cell == "v"]
        if len(columns) != 1:
            raise InputError("%s: no single voltage column in %s" % (path, rows[0]))
        volts = []
        for number, row in enumerate(rows[1:], start=2):
            try:
                volts.append(float(row[columns[0]]))
            except (ValueError, IndexError):
                raise InputError("%s line %d: unparsed row %r" % (path, number, row))
        ground = sum(volts) / len(volts) < supply / 2
        drops[net] = 1000.0 * (max(volts) if ground else supply - min(volts))
    return drops


def sram_power(counts):
    total = 0.0
    for item in counts:
        size, _, count = item.partition("=")
        if size not in SRAM_MW or not count.isdigit():
            raise InputError("SRAM count %r is not SIZE=COUNT with SIZE in %s" % (item, ", ".join(SRAM_MW)))
        total += SRAM_MW[size] * int(count)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="sign-off folder of ssu_slice (report.json, ir/)")
    parser.add_argument("--top", required=True, help="sign-off folder of gatun_ssu")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--slice-srams", nargs="+", default=["256x32=16", "64x28=4"])
    parser.add_argument("--top-srams", nargs="+", default=["256x256=8", "256x32=1"])
    parser.add_argument("--limit-pct", type=float, default=3.0, help="of the supply, per rail, both levels together")
    parser.add_argument("--supply-library", default=SUPPLY_LIBRARY)
    args = parser.parse_args()

    try:
        supply = supply_volts(args.supply_library)
        levels = {}
        for name, folder in (("ssu_slice", args.slice), ("gatun_ssu", args.top)):
            path = os.path.join(folder, "report.json")
            try:
                report = json.load(open(path))
            except (OSError, ValueError) as error:
                raise InputError("cannot read %s: %s" % (path, error))
            levels[name] = {
                "power": figure(report, "power_mw", path),
                "macro": figure(report, "macro_power_mw", path),
                "pct": figure(report, "ir_drop_pct", path),
                "mv": figure(report, "ir_drop_mv", path),
                "rails": rail_drops(folder, supply),
            }
        slice_srams = sram_power(args.slice_srams)
        top_srams = sram_power(args.top_srams)
    except InputError as error:
        print("IR SUM FAIL: %s" % error)
        return 1

    slice_level = levels["ssu_slice"]
    top_level = levels["gatun_ssu"]
    if set(slice_level["rails"]) != set(top_level["rails"]):
        print("IR SUM FAIL: rails differ between levels: %s and %s" % (sorted(slice_level["rails"]), sorted(top_level["rails"])))
        return 1

    # drop scales with current on a resistive grid fed at fixed points
    slice_mbist = slice_level["power"] - slice_level["macro"] + slice_srams
    top_mbist = top_level["power"] - top_level["macro"] + top_srams + args.slices * slice_mbist
    scales = {
        "gather x1.25": (GATHER_SCALE, GATHER_SCALE),
        "mbist peak": (slice_mbist / slice_level["power"], top_mbist / top_level["power"]),
    }

    print("supply %.3f V (nom_voltage of %s), limit %.1f%% = %.1f mV per rail"
          % (supply, os.path.basename(args.supply_library), args.limit_pct, 10.0 * args.limit_pct * supply))
    for name, level in levels.items():
        rails = ", ".join("%s %.2f mV" % item for item in sorted(level["rails"].items()))
        print("%-10s workload %.1f mW (macros %.1f), report %.3f%% = %.2f mV, voltage files %s"
              % (name, level["power"], level["macro"], level["pct"], level["mv"], rails))
    print("mbist peak power: slice %.1f mW (SRAMs %.1f), top %.1f mW (SRAMs %.1f, %d slices); logic kept at its workload power"
          % (slice_mbist, slice_srams, top_mbist, top_srams, args.slices))

    limit = 10.0 * args.limit_pct * supply
    misses = 0
    print("%-14s %-6s %10s %10s %10s %8s" % ("point", "rail", "slice mV", "top mV", "sum mV", "sum %"))
    for point, (slice_scale, top_scale) in scales.items():
        for rail in sorted(slice_level["rails"]):
            slice_drop = slice_level["rails"][rail] * slice_scale
            top_drop = top_level["rails"][rail] * top_scale
            total = slice_drop + top_drop
            verdict = "ok" if total <= limit else "MISS"
            misses += verdict == "MISS"
            print("%-14s %-6s %10.2f %10.2f %10.2f %8.2f  %s"
                  % (point, rail, slice_drop, top_drop, total, 100.0 * total / (1000.0 * supply), verdict))
    print("note: drops at the two points are the workload's scaled by power, so they are estimates")
    print("IR SUM %s" % ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
