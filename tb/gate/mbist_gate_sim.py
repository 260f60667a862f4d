#!/usr/bin/env python3
"""Run March C- on the slice's final netlist, clean and with one faulty SRAM model."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from shift_sim import cell_models  # noqa: E402

TOP = "ssu_slice_mbist_gate_tb"

# a clean run, every macro faulty in turn (a text of its instance path and the flag that must
# rise), and each reading element with its expected bit inverted, which every macro must flag
DEFAULT_RUNS = (["clean"] + ["g_bank[%d].u_sram=%d" % (bank, bank) for bank in range(16)] +
                ["g_copy[%d].u_copy=%d" % (lane, 16 + lane) for lane in range(4)] +
                ["element=%d" % element for element in range(1, 6)])


def parse_run(spec):
    if spec == "clean":
        return "clean", "", -1
    if re.fullmatch(r"element=\d+", spec):
        return "flip_" + spec.replace("=", ""), spec, None
    fault, separator, flag = spec.rpartition("=")
    if not separator or not re.fullmatch(r"-?\d+", flag):
        raise SystemExit("mbist gate sim: run %r is not 'clean' or TEXT=FLAG" % spec)
    name = re.sub(r"[^A-Za-z0-9]+", "_", fault).strip("_") or "clean"
    return "%s_flag%s" % (name, flag.replace("-", "m")), fault, int(flag)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "signoff", "ssu_slice", "layout", "final.v"))
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--run", action="append", default=None,
                        help="'clean'; TEXT=FLAG, a fault in the SRAM whose path holds TEXT, FLAG expected (-1 none); "
                             "or element=E, the expected bit of element E inverted")
    parser.add_argument("--simulator", default=os.environ.get("SHIFT_SIMULATOR"),
                        help="command with {files} and {top}, from the tool settings")
    args = parser.parse_args()

    if not args.simulator:
        print("MBIST GATE SIM FAIL: no simulator command (SHIFT_SIMULATOR)")
        return 1
    if not os.path.isfile(args.netlist):
        print("MBIST GATE SIM FAIL: no netlist %s" % args.netlist)
        return 1
    runs = [parse_run(spec) for spec in (args.run or DEFAULT_RUNS)]

    # file list as for the shift simulation, with the top's controller as the driver
    os.makedirs(args.out, exist_ok=True)
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "fakeram7_*.sv")))
    sources = [os.path.join(ROOT, "rtl", "top", "ssu_mbist.sv"), args.netlist,
               os.path.join(ROOT, "tb", "gate", "ssu_slice_mbist_gate_tb.sv")]
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        for path in cell_models(cell_dir, args.out) + models + sources:
            handle.write(os.path.abspath(path) + "\n")

    # a fault text that names no macro, or more than one, would leave the run without its fault
    macros = re.findall(r"^\s*fakeram7_\w+\s+(\S+)", open(args.netlist).read(), re.M)
    print("%d SRAM macros in %s" % (len(macros), args.netlist))

    passed = True
    for name, fault, flag in runs:
        if fault and flag is not None:
            matches = [macro for macro in macros if fault in macro]
            if len(matches) != 1:
                print("%s: FAIL, fault text %r matches %d macros" % (name, fault, len(matches)))
                passed = False
                continue
        command = args.simulator.format(files=shlex.quote(os.path.abspath(files)), top=TOP)
        if flag is None:
            command += " +flip_" + fault
        else:
            command += " +fault_flag=%d" % flag
        if fault and flag is not None:
            command += " " + shlex.quote("+sram_fault=" + fault)
        started = time.time()
        result = subprocess.run(command, shell=True, cwd=args.out, capture_output=True, text=True)
        seconds = time.time() - started
        log = result.stdout + result.stderr
        with open(os.path.join(args.out, name + ".log"), "w") as handle:
            handle.write(command + "\n" + log)

        verdict = result.returncode == 0 and "BENCH PASS" in log and "BENCH FAIL" not in log
        passed = passed and verdict
        print("%s: exit %d in %.0f s, %s" % (name, result.returncode, seconds, "pass" if verdict else "FAIL"))
        lines = [line for line in log.splitlines()
                 if re.search(r"bist_fail|rose|march c-|error|BENCH", line)]
        for line in lines or log.splitlines()[-20:]:
            print("  " + line.strip())

    print("MBIST GATE SIM %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
