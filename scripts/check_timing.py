#!/usr/bin/env python3
"""Run a timing check script once for each mode and corner on the final netlists and parasitics."""

import argparse
import os
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("script", help="check_clock_skew.tcl, check_clock_slew.tcl or check_flat_timing.tcl")
    parser.add_argument("--top", required=True, help="top module of the timed netlist")
    parser.add_argument("--top-run", required=True, help="sign-off folder of that level (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--block", help="module of a hardened block, timed inside the top")
    parser.add_argument("--block-run", help="sign-off folder of the block")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC[,SDC]")
    parser.add_argument("--corner", nargs="+", default=["SS", "FF"])
    parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE", help="limit handed to the script")
    parser.add_argument("--command", default=os.environ.get("STA_COMMAND"), help="timer command line (default: $STA_COMMAND)")
    parser.add_argument("--out", required=True, help="folder for the session logs")
    args = parser.parse_args()

    if not args.command:
        print("TIMING CHECK FAIL: no timer command (STA_COMMAND)")
        return 1
    if bool(args.block) != bool(args.block_run):
        print("TIMING CHECK FAIL: --block and --block-run go together")
        return 1
    os.makedirs(args.out, exist_ok=True)
    check = os.path.splitext(os.path.basename(args.script))[0]

    failures = []
    for mode in args.mode:
        name, _, sdc = mode.partition("=")
        if not sdc:
            print("TIMING CHECK FAIL: mode %r names no SDC" % mode)
            return 1
        for corner in args.corner:
            environment = dict(os.environ, CHECK_TOP=args.top, CHECK_TOP_RUN=args.top_run, CHECK_CORNER=corner,
                               CHECK_MODE=name, CHECK_SDC=" ".join(sdc.split(",")))
            environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
            if args.block:
                environment.update(CHECK_BLOCK=args.block, CHECK_BLOCK_RUN=args.block_run)
            for setting in args.set:
                key, _, value = setting.partition("=")
                environment["CHECK_" + key.upper()] = value
            log = os.path.join(args.out, "%s_%s_%s.log" % (check, name, corner))
            command = shlex.split(args.command) + [args.script]
            with open(log, "w") as handle:
                result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
            lines = [line[7:].rstrip() for line in open(log) if line.startswith("result ")]
            print("%s, mode %s, corner %s:" % (check, name, corner))
            for line in lines:
                print("  " + line)
            verdicts = [line.split()[1] for line in lines if line.startswith("verdict")]
            if not verdicts:
                print("  no verdict (see %s)" % log)
                failures.append((name, corner))
            elif verdicts[-1] != "PASS" or result.returncode != 0:
                failures.append((name, corner))

    for name, corner in failures:
        print("miss: mode %s, corner %s" % (name, corner))
    print("%s %s" % (check.upper().replace("_", " "), "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
