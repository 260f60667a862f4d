#!/usr/bin/env python3
"""Threshold mix of the standard cells in a netlist or DEF, per level and over the hierarchy."""

import argparse
import glob
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))


def lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": None, "area": None}
            elif words[:1] == ["CLASS"] and name and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[:1] == ["SIZE"] and name:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def default_lefs():
    paths = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(PLATFORM, "lef", "fakeram7_*.lef")))
    return paths


def read_def(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise InputError("%s: no DESIGN or COMPONENTS section" % path)
    instances = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise InputError("%s: unparsed component entry %r" % (path, entry.strip()[:80]))
        instances.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(instances) != int(section.group(1)):
        raise InputError("%s: COMPONENTS says %s, read %d" % (path, section.group(1), len(instances)))
    return {design.group(1): instances}


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
        header, _, body = body.partition(";")
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|tri|supply[01]|assign)\b", statement):
                continue
            match = re.match(r"(\w+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", statement, re.S)
            if not match:
                raise InputError("%s: unparsed statement in %s: %r" % (path, name, statement[:80]))
            instances.append((match.group(2).lstrip("\\"), match.group(1)))
        modules[name] = instances
    if not modules:
        raise InputError("%s: no module" % path)
    return modules


def read_design(path):
    """Instances of the file's top design, as (top name, [(instance, master)], modules read)."""
    if re.search(r"\.def(\.gz)?$", path):
        modules = read_def(path)
    else:
        modules = read_netlist(path)
    used = {master for instances in modules.values() for _, master in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise InputError("%s: cannot tell the top module among %s" % (path, ", ".join(sorted(modules))))
    return tops[0], flatten(tops[0], modules), modules


def flatten(name, modules, prefix=""):
    cells = []
    for instance, master in modules[name]:
        if master in modules:
            cells += flatten(master, modules, prefix + instance + ".")
        else:
            cells.append((prefix + instance, master))
    return cells


def levels(paths, block_paths):
    """Each level's cells, and how many times the hierarchy holds it."""
    blocks = {}
    for path in block_paths:
        name, cells, _ = read_design(path)
        blocks[name] = {"path": path, "cells": cells, "copies": 0}
    result = []
    for path in paths:
        name, cells, _ = read_design(path)
        own = []
        for instance, master in cells:
            if master in blocks:
                blocks[master]["copies"] += 1
            else:
                own.append((instance, master))
        result.append({"name": name, "path": path, "cells": own, "copies": 1})
    for name, block in blocks.items():
        if block["copies"] == 0:
            raise InputError("block %s (%s) has no instance in %s" % (name, block["path"], ", ".join(paths)))
        result.append({"name": name, "path": block["path"], "cells": block["cells"], "copies": block["copies"]})
    return result


def logic_cells(level, masters):
    """The level's standard cells without taps, fill and decap; macros apart."""
    logic, macros = [], []
    for instance, master in level["cells"]:
        info = masters.get(master)
        if info is None:
            raise InputError("%s: master %s of %s is in no LEF" % (level["path"], master, instance))
        if info["class"] and info["class"].startswith("BLOCK"):
            macros.append((instance, master))
        elif info["class"] not in PHYSICAL_CLASSES:
            logic.append((instance, master))
    return logic, macros


def vt_counts(cells, path):
    counts = dict.fromkeys(VT_NAMES.values(), 0)
    for instance, master in cells:
        match = VT_SUFFIX.search(master)
        if not match:
            raise InputError("%s: cell %s (%s) has no threshold suffix" % (path, instance, master))
        counts[VT_NAMES[match.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="+", help="netlist (.v) or DEF of each level that is not a block")
    parser.add_argument("--block", action="append", default=[], help="netlist or DEF of a hardened block")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: the kit's cells and SRAMs)")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of cells")
    args = parser.parse_args()

    try:
        masters = lef_masters(args.lef or default_lefs())
        total = dict.fromkeys(VT_NAMES.values(), 0)
        misses = 0
        rows = []
        for level in levels(args.design, args.block):
            logic, _ = logic_cells(level, masters)
            counts = vt_counts(logic, level["path"])
            rows.append((level, len(logic), counts))
            for vt in total:
                total[vt] += counts[vt] * level["copies"]
    except InputError as error:
        print("VT MIX FAIL: %s" % error)
        return 1

    print("%-12s %6s %8s %8s %8s %8s %8s" % ("level", "copies", "cells", "RVT %", "LVT %", "SLVT %", "SLVT"))
    if len(rows) > 1:
        rows.append(({"name": "hierarchy", "copies": 1}, sum(total.values()), total))
    for level, cells, counts in rows:
        if cells == 0:
            print("VT MIX FAIL: %s has no standard cells" % level["name"])
            return 1
        share = {vt: 100.0 * counts[vt] / cells for vt in counts}
        verdict = "ok" if share["SLVT"] <= args.max_slvt else "MISS"
        misses += verdict == "MISS"
        print("%-12s %6d %8d %8.1f %8.1f %8.1f %8d  %s" % (level["name"], level["copies"], cells, share["RVT"],
                                                          share["LVT"], share["SLVT"], counts["SLVT"], verdict))
    if any(counts["SRAM"] for _, _, counts in rows):
        print("note: cells of the SRAM threshold set are counted in the total but in no column")
    print("VT MIX %s: SLVT limit %.1f%% of cells" % ("FAIL" if misses else "PASS", args.max_slvt))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
