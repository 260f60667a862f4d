#!/usr/bin/env python3
"""Read the hand-off views of each level back in a fresh timer session and judge what the session says."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

IGNORED = []

# the releases that the flow and the sign-off read
KIT_RELEASES = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
SDC_NAME = re.compile(r"^(?P<level>\w+?)_(?P<mode>[a-z]+)_(?P<corner>SS|TT|FF)\.sdc$")


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def kit_libs(lib_dir, corner, lefs):
    """The kit's cells at a corner, every threshold voltage, and the one view of each SRAM that has a LEF."""
    cells = [str(Path(lib_dir) / f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{release}")
             for vt in ("RVT", "LVT", "SLVT") for family, release in KIT_RELEASES]
    srams = [str(Path(lib_dir) / (Path(lef).stem + ".lib")) for lef in lefs if Path(lef).name.startswith("fakeram")]
    return cells + srams


def session(level, folder, others, args):
    """Tcl variables of one level's session; the other levels' abstracts are read beside it."""
    corners = args.corners
    lefs = list(args.lef) + [f"{path}/{name}.lef" for name, path in others]
    libs = {corner: kit_libs(args.lib_dir, corner, args.lef) + [f"{path}/{name}_{corner}.lib" for name, path in others]
            for corner in corners}
    models = []
    for name, path in others:
        for corner in corners:
            models += [f"{name}_{corner}", name]
    sdcs = []
    for sdc in sorted(Path(folder).glob(f"{level}_*.sdc")):
        match = SDC_NAME.match(sdc.name)
        if not match or match["level"] != level:
            raise SystemExit(f"handoff readback: {sdc} is named after no mode and corner")
        sdcs += [f"{match['mode']}_{match['corner']}", str(sdc)]
    lines = [
        f"set top {level}",
        f"set corners {tcl_list(corners)}",
        f"set lefs {tcl_list(lefs)}",
        "set libs [dict create " + " ".join(f"{c} {tcl_list(libs[c])}" for c in corners) + "]",
        f"set models {tcl_list(models)}",
        f"set macros {tcl_list([name for name, _ in others])}",
        f"set netlist {{{folder}/{level}.v}}",
        "set spefs [dict create " + " ".join(f"{c} {{{folder}/{level}_{c}.spef}}" for c in corners) + "]",
        f"set sdcs {tcl_list(sdcs)}",
        f"source {{{Path(args.script).resolve()}}}",
    ]
    return "\n".join(lines) + "\n", len(sdcs) // 2


def judge(level, log, sdc_count, corners):
    """Results and misses of one session's log."""
    results = []
    misses = []
    blocks = {}
    current = None
    instances = nets = None
    sorted_counts = {}
    for line in log.splitlines():
        if line.startswith("READBACK BEGIN "):
            current = line[len("READBACK BEGIN "):]
            blocks[current] = []
        elif line.startswith("READBACK END "):
            current = None
        elif line.startswith("READBACK ERROR "):
            misses.append(f"{level}: {line[len('READBACK ERROR '):]}")
        elif line.startswith("READBACK INSTANCES "):
            instances = int(line.split()[-1])
        elif line.startswith("READBACK NETS "):
            nets = int(line.split()[-1])
        elif line.startswith("READBACK UNANNOTATED "):
            words = line.split()
            sorted_counts[(words[2], words[3])] = (int(words[4]), " ".join(words[5:]))
        elif current is not None:
            blocks[current].append(line)

    def warnings(name):
        return [line for line in blocks.get(name, []) if re.search(r"\b(WARNING|ERROR|Error|Warning)\b", line)]

    for kind in ("lef", "liberty", "model", "macro", "netlist"):
        names = [name for name in blocks if name.split()[0] == kind]
        if not names:
            misses.append(f"{level}: no {kind} step ran")
        failed = [name for name in names if any("ERROR" in w or "Error" in w for w in warnings(name))]
        # the kit's own LEF and Liberty files warn on their own, so only errors count for them
        if kind in ("model", "macro", "netlist"):
            failed = [name for name in names if warnings(name)]
        for name in failed:
            misses.append(f"{level}: {name}: " + "; ".join(warnings(name)[:3]))
        results.append(f"{level}: {kind} steps {len(names)}, failed {len(failed)}")
    if instances is None or not instances:
        misses.append(f"{level}: the linked design has no instances")
    results.append(f"{level}: linked {instances} instances, {nets} nets")

    spefs = [name for name in blocks if name.split()[0] in ("spef", "parasitics", "link")]
    if len(spefs) != 2 * len(corners) + 1:
        misses.append(f"{level}: {len(spefs)} SPEF steps for {len(corners)} corners")
    # the kit's own Liberty arcs warn once the timing graph is built, which the first SPEF read can start
    kit_notes = []
    for name in spefs:
        kit_notes += [line for line in warnings(name) if "asap7sc7p5t_" in line]
        others = [line for line in warnings(name) if "asap7sc7p5t_" not in line]
        if others:
            misses.append(f"{level}: {name}: " + "; ".join(others[:3]))
    if kit_notes:
        results.append(f"{level}: warnings on the kit's Liberty arcs during the SPEF read {len(kit_notes)}, "
                       f"such as: {kit_notes[0].strip()}")

    for corner in corners:
        report = "\n".join(blocks.get(f"annotation {corner}", []))
        found = re.search(r"Found (\d+) unannotated drivers", report)
        partial = re.search(r"Found (\d+) partially unannotated drivers", report)
        loaded, names = sorted_counts.get((corner, "LOADED"), (None, ""))
        unloaded, _ = sorted_counts.get((corner, "UNLOADED"), (None, ""))
        if not found or not partial:
            misses.append(f"{level}: the annotation report at {corner} has no count of unannotated drivers")
        elif int(partial.group(1)):
            misses.append(f"{level}: {partial.group(1)} drivers only partly annotated at {corner}")
        if loaded is None or unloaded is None:
            misses.append(f"{level}: the unannotated drivers at {corner} were not sorted by load")
        else:
            if loaded:
                misses.append(f"{level}: {loaded} loaded nets without parasitics at {corner}: {names}")
            if found and int(found.group(1)) != loaded + unloaded:
                misses.append(f"{level}: {found.group(1)} unannotated drivers reported at {corner}, {loaded + unloaded} sorted")
        results.append(f"{level}: SPEF at {corner}, unannotated nets with loads {loaded}, "
                       f"unannotated drivers without any load (no wire to extract) {unloaded}, "
                       f"partly annotated {partial.group(1) if partial else None}")

    sdcs = [name for name in blocks if name.startswith("sdc ")]
    if len(sdcs) != sdc_count or not sdcs:
        misses.append(f"{level}: {len(sdcs)} constraint files read of {sdc_count}")
    unmatched = 0
    for name in sdcs:
        for line in [line for line in warnings(name) if not any(code in line for code in IGNORED)]:
            unmatched += 1
            misses.append(f"{level}: {name}: {line.strip()}")
    results.append(f"{level}: constraint files {len(sdcs)}, warnings while reading them {unmatched}")
    return results, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("script", help="the session's Tcl script")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--ignore-warning", action="append", default=[], metavar="CODE",
                        help="a timer message that concerns no constraint, not counted while they are read")
    args = parser.parse_args()
    IGNORED.extend(args.ignore_warning)

    command = os.environ.get("STA_COMMAND")
    if not command:
        raise SystemExit("handoff readback: STA_COMMAND is not set")
    levels = [tuple(spec.split("=", 1)) for spec in args.level]
    lines = []
    misses = []
    for level, folder in levels:
        others = [(name, path) for name, path in levels if name != level]
        text, sdc_count = session(level, folder, others, args)
        work = Path(args.out).parent / "work"
        work.mkdir(parents=True, exist_ok=True)
        script = work / f"readback_{level}.tcl"
        script.write_text(text)
        log_path = work / f"readback_{level}.log"
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command) + [str(script)], stdout=log, stderr=subprocess.STDOUT).returncode
        log = log_path.read_text(errors="replace")
        if status != 0:
            misses.append(f"{level}: the session exited with {status}, log in {log_path}")
        results, level_misses = judge(level, log, sdc_count, args.corners)
        lines += [f"session {level}: {command} {script}, log {log_path}"] + results + [""]
        misses += level_misses

    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"HANDOFF READBACK {'FAIL' if misses else 'PASS'}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
