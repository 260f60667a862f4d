#!/usr/bin/env python3
"""Run March C- on the top's final netlist from the TAP, clean and with faulty SRAM models."""

import argparse
import glob
import os
import re
import shlex
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from shift_sim import cell_models  # noqa: E402

TOP = "gatun_ssu_mbist_gate_tb"
FLAGS = 89

# one faulty macro in each controller's region, and every macro faulty at once
DEFAULT_RUNS = [
    "clean",
    "u_scache.g_data[3].=83",
    "u_scache.u_tag.=88",
    "u_slice0.u_lookup.u_bank_array.g_bank[0].=0",
    "u_slice1.u_desc_stage.g_copy[2].=38",
    "u_slice2.u_lookup.u_bank_array.g_bank[13].=53",
    "u_slice3.u_desc_stage.g_copy[3].=79",
    "u_macro=all",
]


def parse_run(spec):
    if spec == "clean":
        return "clean", "", ""
    fault, separator, flags = spec.rpartition("=")
    if not separator or not fault or not re.fullmatch(r"all|\d+(,\d+)*", flags):
        raise SystemExit("mbist top gate sim: run %r is not 'clean' or TEXT=FLAG[,FLAG...] or TEXT=all" % spec)
    name = re.sub(r"[^A-Za-z0-9]+", "_", fault).strip("_")
    return "%s_flag%s" % (name, flags.replace(",", "_")), fault, flags


def macro_paths(top_netlist, slice_netlist):
    """Instance paths below the top as the SRAM models see them in %m, without escapes."""
    pattern = re.compile(r"^\s*fakeram7_\w+\s+\\?(\S+)", re.M)
    top_text = open(top_netlist).read()
    slice_macros = pattern.findall(open(slice_netlist).read())
    paths = pattern.findall(top_text)
    for instance in re.findall(r"^\s*ssu_slice\s+\\?(\S+)", top_text, re.M):
        paths += ["%s.%s" % (instance, macro) for macro in slice_macros]
    return paths


def run_case(command, cwd, timeout):
    process = subprocess.Popen(command, shell=True, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        log, _ = process.communicate(timeout=timeout)
        return process.returncode, log
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        log, _ = process.communicate()
        return None, log + "\nstopped after %d s\n" % timeout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "signoff", "gatun_ssu", "layout", "final.v"))
    parser.add_argument("--slice-netlist", default=os.path.join(ROOT, "build", "signoff", "ssu_slice", "layout", "final.v"))
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--run", action="append", default=None,
                        help="'clean'; TEXT=FLAG[,FLAG...], a fault in the SRAMs whose path holds TEXT and the "
                             "flags that must rise; or TEXT=all")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for one run")
    parser.add_argument("--simulator", default=os.environ.get("SHIFT_SIMULATOR"),
                        help="command with {files} and {top}, from the tool settings")
    args = parser.parse_args()

    if not args.simulator:
        print("MBIST TOP GATE SIM FAIL: no simulator command (SHIFT_SIMULATOR)")
        return 1
    for path in (args.netlist, args.slice_netlist):
        if not os.path.isfile(path):
            print("MBIST TOP GATE SIM FAIL: no netlist %s" % path)
            return 1
    runs = [parse_run(spec) for spec in (args.run or DEFAULT_RUNS)]

    os.makedirs(args.out, exist_ok=True)
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "fakeram7_*.sv")))
    sources = [args.slice_netlist, args.netlist, os.path.join(ROOT, "tb", "gate", "gatun_ssu_mbist_gate_tb.sv")]
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        for path in cell_models(cell_dir, args.out) + models + sources:
            handle.write(os.path.abspath(path) + "\n")

    # a fault text must name exactly the macros whose flags the run expects
    macros = macro_paths(args.netlist, args.slice_netlist)
    print("%d SRAM macros below %s" % (len(macros), os.path.basename(args.netlist)))
    if len(macros) != FLAGS:
        print("MBIST TOP GATE SIM FAIL: %d macros, the fail map has %d" % (len(macros), FLAGS))
        return 1

    passed = True
    for name, fault, flags in runs:
        command = args.simulator.format(files=shlex.quote(os.path.abspath(files)), top=TOP)
        if fault:
            matches = [macro for macro in macros if fault in macro]
            wanted = FLAGS if flags == "all" else len(set(flags.split(",")))
            if len(matches) != wanted:
                print("%s: FAIL, fault text %r matches %d macros, the run expects %d flags" %
                      (name, fault, len(matches), wanted))
                passed = False
                continue
            command += " " + shlex.quote("+sram_fault=" + fault) + " +fail_bits=" + flags
        started = time.time()
        code, log = run_case(command, args.out, args.timeout)
        seconds = time.time() - started
        with open(os.path.join(args.out, name + ".log"), "w") as handle:
            handle.write(command + "\n" + log)

        verdict = code == 0 and "BENCH PASS" in log and "BENCH FAIL" not in log
        passed = passed and verdict
        print("%s: exit %s in %.0f s, %s" % (name, code, seconds, "pass" if verdict else "FAIL"))
        lines = [line for line in log.splitlines()
                 if re.search(r"MBIST_STATUS|busy read|start mask|flag \d+ \(|flags set|error|BENCH|stopped", line)]
        for line in (lines or log.splitlines()[-20:])[:40]:
            print("  " + line.strip())

    print("MBIST TOP GATE SIM %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
