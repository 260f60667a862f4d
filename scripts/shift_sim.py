#!/usr/bin/env python3
"""Shift a pseudo-random stream through every scan chain of a netlist and compare each scan output."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

PERIOD_NS = 10
VTS = ("R", "L", "SL")

# settle margin of the flop models, longer than any zero-delay clock buffer chain
CLOCK_TO_OUTPUT = "#(0.01)"


def cell_models(cell_dir, out_dir):
    """The kit ships models of its regular-Vt cells only, so the other Vt flavours are renamed copies."""
    sources = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(cell_dir, "empty.v"))
    if len(sources) < 2:
        raise SystemExit("shift sim: no cell models in %s" % cell_dir)
    text = "\n".join(open(path).read() for path in sources)
    primitives = {}
    for body in re.findall(r"^primitive\b.*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(body.split()[1], body)
    modules = re.sub(r"^primitive\b.*?^endprimitive", "", text, flags=re.S | re.M)

    # flop and latch outputs change a step after the clock edge to avoid zero-delay races
    modules = re.sub(r"\bbuf \((QN?, int_fwire_IQN?)\)", r"buf %s (\1)" % CLOCK_TO_OUTPUT, modules)

    files = []
    for vt in VTS:
        path = os.path.join(out_dir, "cells_%s.v" % vt)
        with open(path, "w") as handle:
            if vt == "R":
                handle.write("`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n")
            handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, modules))
        files.append(path)
    return files


def ports_of(netlist, top):
    text = open(netlist).read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        raise SystemExit("shift sim: no module %s in %s" % (top, netlist))
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def testbench(top, ports, lengths, cycles):
    chains = len(lengths)
    lines = ["`timescale 1ns/10ps", "module shift_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        lines.append("  %s [%d:0] %s;" % ("logic" if direction == "input" else "wire", width - 1, name))
    lines.append("  %s dut (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name in sorted(ports))))
    lines += [
        "",
        "  localparam int CHAINS = %d;" % chains,
        "  localparam int CYCLES = %d;" % cycles,
        "  int length [CHAINS] = '{%s};" % ", ".join(str(length) for length in lengths),
        "  logic [CHAINS-1:0] stream [CYCLES];",
        "  int matched [CHAINS];",
        "  int missed [CHAINS];",
        "  int unknown [CHAINS];",
        "  logic clock;",
        "",
        "  // scan clocks run together in shift",
        "  initial clock = 1'b0;",
        "  always #%g clock = ~clock;" % (PERIOD_NS / 2),
    ]
    for clock in ("clk", "pclk"):
        if clock in ports:
            lines.append("  assign %s = clock;" % clock)
    lines += ["", "  initial begin"]
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name in ("clk", "pclk"):
            continue
        value = {"scan_en": "'1", "scan_mode": "'1"}.get(name, "'0")
        lines.append("    %s = %s;" % (name, value))
    lines += [
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      logic [31:0] state;",
        "      state = 32'h9E3779B9 ^ (k * 32'h85EBCA77) | 32'd1;",
        "      for (int t = 0; t < CYCLES; t++) begin",
        "        state = state[31] ? ((state << 1) ^ 32'h04C11DB7) : (state << 1);",
        "        stream[t][k] = state[31] ^ state[7] ^ (t < 8 ? t[0] : 1'b0);",
        "      end",
        "      matched[k] = 0;",
        "      missed[k] = 0;",
        "      unknown[k] = 0;",
        "    end",
        "",
        "    // new scan data early in the low phase, results read late in it, while",
        "    // lockup latches in front of the scan outputs are transparent",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      #1;",
        "      scan_in = stream[t];",
        "      #%g;" % (PERIOD_NS / 2 - 2),
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        if (t >= length[k]) begin",
        "          if ($isunknown(scan_out[k])) unknown[k]++;",
        "          else if (scan_out[k] === (stream[t - length[k]][k] ^ length[k][0])) matched[k]++;",
        "          else missed[k]++;",
        "        end",
        "      end",
        "      #%g;" % (PERIOD_NS / 2 + 1),
        "    end",
        "",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      $display(\"chain %0d length %0d compared %0d missed %0d unknown %0d\", k, length[k], matched[k] + missed[k] + unknown[k], missed[k], unknown[k]);",
        "      if (missed[k] != 0 || unknown[k] != 0 || matched[k] != CYCLES - length[k]) $error(\"chain %0d fails\", k);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain description written by the stitch")
    parser.add_argument("--top", help="top module (default: the design named in the description)")
    parser.add_argument("--source", nargs="*", default=[], help="further netlists, such as a hard block's")
    parser.add_argument("--models", nargs="*", default=None, help="SRAM models (default: tb/models/fakeram7_*.sv)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", default=os.environ.get("SHIFT_SIMULATOR"),
                        help="command with {files} and {top}, from the tool settings")
    parser.add_argument("--extra-cycles", type=int, default=64)
    args = parser.parse_args()

    if not args.simulator:
        print("SHIFT SIM FAIL: no simulator command (SHIFT_SIMULATOR)")
        return 1
    with open(args.chains) as handle:
        description = json.load(handle)
    top = args.top or description["design"]
    chains = sorted(description["chains"], key=lambda chain: chain["chain"])
    lengths = [chain["length"] for chain in chains]
    if [chain["chain"] for chain in chains] != list(range(len(chains))):
        print("SHIFT SIM FAIL: chain numbers in %s are not 0 to %d" % (args.chains, len(chains) - 1))
        return 1

    ports = ports_of(args.netlist, top)
    if ports.get("scan_in", (None, 0))[1] != len(chains) or ports.get("scan_out", (None, 0))[1] != len(chains):
        print("SHIFT SIM FAIL: %s has %s scan inputs for %d chains" % (top, ports.get("scan_in", (None, 0))[1], len(chains)))
        return 1

    os.makedirs(args.out, exist_ok=True)
    cell_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    models = args.models if args.models is not None else sorted(glob.glob(os.path.join(root, "tb", "models", "fakeram7_*.sv")))
    cycles = 2 * max(lengths) + args.extra_cycles
    bench = os.path.join(args.out, "shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(top, ports, lengths, cycles))
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        for path in cell_models(cell_dir, args.out) + models + args.source + [args.netlist, bench]:
            handle.write(os.path.abspath(path) + "\n")

    command = args.simulator.format(files=shlex.quote(os.path.abspath(files)), top="shift_tb")
    print("shift %d chains of %d to %d flops, %d cycles" % (len(lengths), min(lengths), max(lengths), cycles))
    result = subprocess.run(command, shell=True, cwd=args.out, capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(os.path.join(args.out, "shift.log"), "w") as handle:
        handle.write(log)

    reports = re.findall(r"chain (\d+) length (\d+) compared (\d+) missed (\d+) unknown (\d+)", log)
    passed = (result.returncode == 0 and len(reports) == len(lengths) and
              all(int(missed) == 0 and int(unknown) == 0 and int(compared) == cycles - int(length)
                  for _, length, compared, missed, unknown in reports))
    for chain, length, compared, missed, unknown in reports:
        if int(missed) or int(unknown):
            print("chain %s: %s of %s bits missed, %s unknown" % (chain, missed, compared, unknown))
    if len(reports) != len(lengths):
        print("\n".join(log.splitlines()[-20:]))
    print("compared %d bits on %d chains" % (sum(int(report[2]) for report in reports), len(reports)))
    print("SHIFT SIM %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
