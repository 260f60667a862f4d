#!/usr/bin/env python3
"""Every mode's constraints read without error on the synthesized netlist, and stop with an error once a
register or port that they name is renamed in a copy of that netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path


def session(command, top, netlists, modes, log):
    environment = dict(os.environ, GUARD_TOP=top, GUARD_NETLISTS=" ".join(map(str, netlists)),
                       GUARD_MODES=" ".join(f"{name} {sdc}" for name, sdc in modes))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    script = Path(__file__).with_name("check_sdc_guard.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + [str(script)], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT)
    found = {}
    for line in open(log):
        if line.startswith("result "):
            mode, _, outcome = line[7:].rstrip().partition(" ")
            found[mode] = outcome
    return result.returncode, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the level's synthesized netlist")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks that the top instantiates")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--rename", action="append", default=[], metavar="MODE:OLD=NEW",
                        help="an instance renamed in a copy of the netlist; MODE must then stop with an error")
    parser.add_argument("--rename-port", action="append", default=[], metavar="MODE:OLD=NEW",
                        help="a port and its net renamed in a copy of the netlist; MODE must then stop with an error")
    parser.add_argument("--command", default=os.environ.get("STA_COMMAND"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.command:
        print("SDC GUARD FAIL: no timer command (STA_COMMAND)")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modes = [tuple(entry.split("=", 1)) for entry in args.mode]
    failures = []

    # the netlist as synthesized: every mode reads
    code, found = session(args.command, args.top, args.block + [args.netlist], modes, out / "as_synthesized.log")
    for name, _ in modes:
        outcome = found.get(name, "no result")
        print(f"{args.top} {name}, netlist as synthesized: {outcome}")
        if outcome != "read":
            failures.append(f"{name} does not read on the synthesized netlist")
    if code != 0:
        failures.append(f"the timer ended with {code} (see {out / 'as_synthesized.log'})")

    # each rename: a copy of the netlist in which one instance has another name
    text = Path(args.netlist).read_text()
    # an escaped name keeps its backslash
    renames = [(entry, r"(?<=\s)(\\?)%s(?=\s*\()", "instance") for entry in args.rename]
    renames += [(entry, r"(?<![\w$.\\])()%s(?![\w$])", "port") for entry in args.rename_port]
    if not renames:
        failures.append("no rename is given, so the guard is not seen to fail")
    for index, (entry, form, kind) in enumerate(renames):
        mode, _, pair = entry.partition(":")
        old, _, new = pair.partition("=")
        pattern = re.compile(form % re.escape(old))
        copy, count = pattern.subn(lambda match: match.group(1) + new, text)
        if count == 0:
            failures.append(f"no {kind} {old} to rename in {args.netlist}")
            continue
        renamed = out / f"renamed_{index}.v"
        renamed.write_text(copy)
        sdc = dict(modes)[mode]
        code, found = session(args.command, args.top, args.block + [renamed], [(mode, sdc)], out / f"renamed_{index}.log")
        outcome = found.get(mode, "no result")
        print(f"{args.top} {mode}, {kind} {old} renamed {new} ({count} places): {outcome}")
        if not (outcome.startswith("error") and "constraints:" in outcome):
            failures.append(f"{mode} read without the guard's error after {old} was renamed")
        renamed.unlink()

    for failure in failures:
        print("miss: " + failure)
    print("SDC GUARD " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
