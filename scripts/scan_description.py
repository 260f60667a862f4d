#!/usr/bin/env python3
"""Describe the scan chains of a final netlist: ports, cells in shift order, lockup latches, test signals."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_check import read_lef  # noqa: E402

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    """One flat module: ports, instances and the nets that join their pins."""

    def __init__(self, path, top):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        stream = list(tokens(Path(path).read_text()))
        self.position = 0
        self.stream = stream
        self.parse(top)

    def next(self):
        token = self.stream[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.stream[self.position]

    def expect(self, symbol):
        token = self.next()
        if token != ("symbol", symbol):
            raise SystemExit(f"scan description: '{symbol}' expected, found {token[1]!r}")

    def parse(self, top):
        while self.position < len(self.stream):
            kind, word = self.next()
            if kind == "name" and word == "module":
                name = self.next()[1]
                if name == top:
                    self.module()
                    return
        raise SystemExit(f"scan description: no module {top}")

    def range(self):
        if self.peek() != ("symbol", "["):
            return None
        self.next()
        high = int(self.next()[1])
        self.expect(":")
        low = int(self.next()[1])
        self.expect("]")
        return high, low

    def bits(self):
        """The nets of one connection, most significant first."""
        token = self.next()
        if token == ("symbol", "{"):
            found = []
            while True:
                found += self.bits()
                token = self.next()
                if token == ("symbol", "}"):
                    return found
                if token != ("symbol", ","):
                    raise SystemExit(f"scan description: bad concatenation at {token[1]!r}")
        kind, word = token
        if kind == "number":
            return [f"const:{word}"]
        if self.peek() == ("symbol", "["):
            self.next()
            high = int(self.next()[1])
            if self.peek() == ("symbol", ":"):
                self.next()
                low = int(self.next()[1])
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{word}[{high}]"]
        if word in self.widths:
            high, low = self.widths[word]
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        return [word]

    def module(self):
        while self.next() != ("symbol", ";"):
            pass
        while True:
            kind, word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.next()[1]
                    if span:
                        self.widths[name] = span
                    if word != "wire":
                        high, low = span or (None, None)
                        if span:
                            step = -1 if high >= low else 1
                            for index in range(high, low + step, step):
                                self.ports[f"{name}[{index}]"] = word
                        else:
                            self.ports[name] = word
                    if self.next() == ("symbol", ";"):
                        break
            elif word == "assign":
                left = self.bits()
                self.expect("=")
                right = self.bits()
                self.expect(";")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                master = word
                name = self.next()[1]
                self.expect("(")
                pins = {}
                while self.peek() != ("symbol", ")"):
                    self.expect(".")
                    pin = self.next()[1]
                    self.expect("(")
                    nets = [] if self.peek() == ("symbol", ")") else self.bits()
                    self.expect(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                    if self.peek() == ("symbol", ","):
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances[name] = {"master": master, "pins": pins}

    def root(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


class Design:
    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = macros
        self.loads = {}
        self.driver = {}
        missing = sorted({inst["master"] for inst in netlist.instances.values() if inst["master"] not in macros})
        if missing:
            raise SystemExit("scan description: no LEF for " + ", ".join(missing[:5]))
        for name, inst in netlist.instances.items():
            directions = macros[inst["master"]]["pins"]
            for pin, net in inst["pins"].items():
                net = netlist.root(net)
                inst["pins"][pin] = net
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.loads.setdefault(netlist.root(port), []).append(("PIN", port))
            else:
                self.driver[port] = ("PIN", port)

    def master(self, name):
        return self.macros[self.netlist.instances[name]["master"]]

    def pin_net(self, name, pin):
        return self.netlist.instances[name]["pins"].get(pin)

    def kind(self, name, pin):
        master = self.master(name)
        cell = self.netlist.instances[name]["master"]
        if "SI" in master["pins"] and "SE" in master["pins"] and pin == "SI":
            # a flop held outside scan reads its own data on SI
            return None if self.pin_net(name, "SI") == self.pin_net(name, "D") else "flop"
        if cell.startswith("DLL") and pin == "D":
            return "lockup"
        if master["block"] and pin.startswith("scan_in["):
            return "block"
        if cell.startswith("AND2") and pin == "A" and name.startswith(("scan_out_gate_", "scan_in_gate_", "scan_exit_gate_")):
            return "gate"
        signals = sorted(d for p, d in master["pins"].items() if p not in ("VDD", "VSS"))
        if pin == "A" and signals == ["INPUT", "OUTPUT"]:
            return "repeater"
        return None

    def clock_root(self, name, pin):
        net = self.pin_net(name, pin)
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            driver, out = self.driver[net]
            if driver == "PIN":
                return out
            master = self.master(driver)
            inputs = [p for p, d in master["pins"].items() if d == "INPUT"]
            clocks = [p for p in inputs if p in master["clocks"]]
            inputs = clocks or inputs
            if len(inputs) != 1:
                return None
            net = self.pin_net(driver, inputs[0])
        return None

    def output(self, name):
        pins = self.master(name)["pins"]
        return next(pin for pin in ("QN", "Q") if pins.get(pin) == "OUTPUT")


def trace(design, chain, block_chains):
    """Walk a chain from its scan input port, through repeaters, to its scan output port."""
    elements = []
    net = design.netlist.root(f"scan_in[{chain}]")
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise SystemExit(f"scan description: chain {chain} loops at net {net}")
        seen.add(net)
        sinks = []
        frontier = [(net, 0)]
        while frontier:
            current, inverted = frontier.pop()
            for name, pin in design.loads.get(current, []):
                if name == "PIN":
                    if pin.startswith("scan_out["):
                        sinks.append(("port", pin, inverted))
                    continue
                kind = design.kind(name, pin)
                if kind == "repeater":
                    after = design.pin_net(name, "Y")
                    if after is not None and after not in seen:
                        seen.add(after)
                        frontier.append((after, inverted + ("INV" in design.netlist.instances[name]["master"])))
                elif kind:
                    sinks.append((kind, name, inverted))
        if len(sinks) != 1:
            raise SystemExit(f"scan description: chain {chain} has {len(sinks)} scan loads on net {net}")
        kind, name, inverted = sinks[0]
        inversions += inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise SystemExit(f"scan description: chain {chain} leaves on {name}")
            return elements, inversions
        if kind == "gate":
            net = design.pin_net(name, "Y")
            continue
        cell = design.netlist.instances[name]["master"]
        if kind == "block":
            index = int(re.search(r"\[(\d+)\]", next(p for p, n in design.netlist.instances[name]["pins"].items()
                                                      if n == net and p.startswith("scan_in["))).group(1))
            inner = block_chains.get(cell, {}).get(index)
            if inner is None:
                raise SystemExit(f"scan description: no chain description of {cell} chain {index}")
            elements.append({"type": "block", "name": name, "cell": cell, "chain": index, "length": inner["length"],
                             "inverting": inner["inverting"], "clock": design.clock_root(name, "clk")})
            inversions += inner["inverting"]
            net = design.pin_net(name, f"scan_out[{index}]")
            continue
        output = design.output(name)
        elements.append({"type": kind, "name": name, "cell": cell, "clock": design.clock_root(name, "CLK"),
                         "polarity": "inverted" if inversions % 2 else "true", "output": output})
        inversions += output == "QN"
        net = design.pin_net(name, output)


def case_values(sdc):
    """{port: value} from the set_case_analysis lines on ports, and the clocks, of a constraints file."""
    values = {}
    clocks = []
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"set_case_analysis (\S+) \[get_ports (\{[^}]*\}|\S+)\]", line)
        if match:
            for port in match.group(2).strip("{}").split():
                values[port] = match.group(1)
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            clocks.append((match.group(1), match.group(2)))
    return values, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", help="the stitch's chain description, compared with the trace")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=JSON",
                        help="the description of a hard block's chains, written by this script")
    parser.add_argument("--shift", required=True, help="constraints of the shift mode")
    parser.add_argument("--capture", required=True, help="constraints of the capture mode")
    parser.add_argument("--out", required=True, help="path without suffix of the .json and .txt")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    design = Design(netlist, read_lef(args.lef))
    block_chains = {}
    for spec in args.block:
        master, path = spec.split("=", 1)
        described = json.loads(Path(path).read_text())
        block_chains[master] = {chain["chain"]: chain for chain in described["chains"]}

    shift, shift_clocks = case_values(args.shift)
    capture, capture_clocks = case_values(args.capture)
    signals = sorted(set(shift) | set(capture))
    if not signals:
        raise SystemExit("scan description: the shift and capture constraints hold no port by case analysis")

    stitched = {}
    if args.chains:
        for chain in json.loads(Path(args.chains).read_text())["chains"]:
            stitched[chain["chain"]] = [cell["name"].replace("\\", "") for cell in chain["cells"]]

    indices = sorted(int(port[8:-1]) for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port))
    if not indices:
        raise SystemExit("scan description: the netlist has no scan_in ports")
    chains = []
    for index in indices:
        elements, inversions = trace(design, index, block_chains)
        length = sum(element.get("length", 1) for element in elements if element["type"] in ("flop", "block"))
        names = [element["name"] for element in elements]
        chains.append({
            "chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]", "length": length,
            "inverting": inversions % 2, "lockups": [e["name"] for e in elements if e["type"] == "lockup"],
            "matches_stitch": stitched.get(index) == names if stitched else None, "cells": elements})

    description = {
        "design": args.top, "netlist": str(args.netlist),
        "test_signals": {port: {"shift": shift.get(port), "capture": capture.get(port)} for port in signals},
        "shift_clocks": dict(shift_clocks), "capture_clocks": dict(capture_clocks), "chains": chains}
    Path(args.out + ".json").write_text(json.dumps(description, indent=1) + "\n")

    lines = [f"scan chains of {args.top}, traced from {args.netlist}", ""]
    lines.append("test signal   shift   capture")
    for port in signals:
        lines.append(f"{port:<13} {shift.get(port, '-'):<7} {capture.get(port, '-')}")
    lines.append("")
    lines.append("shift clocks: " + ", ".join(f"{name} {float(period) / 1000:g} ns" for name, period in shift_clocks))
    lines.append("")
    lines.append("chain  scan in      scan out      length  lockups  inverting  matches stitch")
    for chain in chains:
        match = "-" if chain["matches_stitch"] is None else ("yes" if chain["matches_stitch"] else "no")
        lines.append(f"{chain['chain']:<6} {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['length']:<7} "
                     f"{len(chain['lockups']):<8} {'yes' if chain['inverting'] else 'no':<10} {match}")
    lines += ["", "A cell's polarity is that of the value it holds against the bit shifted in at the scan input.",
              "A block stands for its own chain, whose cells its own description lists."]
    for chain in chains:
        lines += ["", f"chain {chain['chain']}: {chain['scan_in']} to {chain['scan_out']}, length {chain['length']}",
                  "lockup latches: " + (" ".join(chain["lockups"]) or "none"),
                  "position  type    clock  polarity  cell                        instance"]
        for position, element in enumerate(chain["cells"]):
            if element["type"] == "block":
                lines.append(f"{position:<9} block   {element['clock'] or '-':<6} {'':<9} {element['cell']:<27} "
                             f"{element['name']} chain {element['chain']} ({element['length']} cells)")
            else:
                lines.append(f"{position:<9} {element['type']:<7} {element['clock'] or '-':<6} {element['polarity']:<9} "
                             f"{element['cell']:<27} {element['name']}")
    Path(args.out + ".txt").write_text("\n".join(lines) + "\n")

    total = sum(chain["length"] for chain in chains)
    lockups = sum(len(chain["lockups"]) for chain in chains)
    print(f"scan description: {len(chains)} chains, {total} cells, {lockups} lockup latches, "
          f"lengths {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)}")
    differing = [chain["chain"] for chain in chains if chain["matches_stitch"] is False]
    if differing:
        print("scan description: chains that differ from the stitch's description: " + " ".join(map(str, differing)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
