#!/usr/bin/env python3
"""Trace the scan chains of a placed or routed DEF and hold them to the scan targets."""

import argparse
import glob
import json
import os
import re
import sys

HOP_LIMIT_UM = 30.0
LENGTH_LIMIT = 1500
SPREAD_LIMIT = 0.02
SYNC_FIRST_STAGE = r"(^|[./])meta(\[\d+\])?(\$|$)"
# the scan outputs are timed on this clock, so a chain that ends on another one ends in a latch on it
OUTPUT_CLOCK = "clk"


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "clocks": set(), "block": False}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    macros[name]["block"] = True
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin and words[1].rstrip(";") == "CLOCK":
                    macros[name]["clocks"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    def section(keyword):
        match = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END %s\b" % (keyword, keyword), text, re.S | re.M)
        return match.group(1) if match else ""

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for words in statements(section("COMPONENTS")):
        place = None
        if "(" in words:
            start = words.index("(")
            place = (int(words[start + 1]) / units, int(words[start + 2]) / units)
        components[plain(words[0])] = {"master": words[1], "place": place}

    pins = {}
    for words in statements(section("PINS")):
        pin = {"net": None, "direction": None, "place": None}
        for k, word in enumerate(words):
            if word == "NET":
                pin["net"] = plain(words[k + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[k + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[k + 2]) / units, int(words[k + 3]) / units)
        pins[plain(words[0])] = pin

    nets = {}
    for words in statements(section("NETS")):
        members = []
        k = 1
        while k < len(words) and words[k] != "+":
            if words[k] == "(":
                members.append((plain(words[k + 1]), plain(words[k + 2])))
                k += 4
            else:
                k += 1
        nets[plain(words[0])] = members
    return components, pins, nets


class Design:
    def __init__(self, components, pins, nets, macros):
        self.components = components
        self.pins = pins
        self.nets = nets
        self.macros = macros
        self.net_of = {}
        for net, members in nets.items():
            for member in members:
                self.net_of[member] = net
        missing = sorted({c["master"] for c in components.values() if c["master"] not in macros})
        if missing:
            raise SystemExit("scan check: no LEF for %s" % ", ".join(missing[:5]))

    def master(self, inst):
        return self.macros[self.components[inst]["master"]]

    def center(self, inst):
        x, y = self.components[inst]["place"]
        width, height = self.master(inst)["size"]
        return (x + width / 2, y + height / 2)

    def is_flop(self, inst):
        pins = self.master(inst)["pins"]
        return "SI" in pins and "SE" in pins

    def is_latch(self, inst):
        return self.components[inst]["master"].startswith("DLL")

    def is_block(self, inst):
        return self.master(inst)["block"]

    def is_repeater(self, inst):
        """A buffer or inverter: one signal input and one output, as repair inserts them."""
        pins = self.master(inst)["pins"]
        signals = sorted(direction for pin, direction in pins.items() if pin not in ("VDD", "VSS"))
        return signals == ["INPUT", "OUTPUT"]

    def inverts(self, inst):
        return "INV" in self.components[inst]["master"]

    def is_output_gate(self, inst, pin):
        """The AND with scan_en behind a scan input or in front of a scan output."""
        return (self.components[inst]["master"].startswith("AND2") and pin == "A"
                and inst.startswith(("scan_out_gate_", "scan_in_gate_", "scan_exit_gate_")))

    def output(self, inst):
        pins = self.master(inst)["pins"]
        return next(pin for pin in ("QN", "Q") if pins.get(pin) == "OUTPUT")

    def clock_root(self, inst, pin):
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            for member_inst, member_pin in self.nets[net]:
                if member_inst == "PIN" and self.pins[member_pin]["direction"] == "INPUT":
                    return member_pin
            driver = None
            for member_inst, member_pin in self.nets[net]:
                if member_inst != "PIN" and self.master(member_inst)["pins"].get(member_pin) == "OUTPUT":
                    driver = member_inst
            if driver is None:
                return None
            master = self.master(driver)
            inputs = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
            clocks = [pin for pin in inputs if pin in master["clocks"]]
            inputs = clocks or inputs
            if len(inputs) != 1:
                return None
            net = self.net_of.get((driver, inputs[0]))
        return None


def load_block_chains(specs):
    chains = {}
    for spec in specs:
        master, path = spec.split("=", 1)
        with open(path) as handle:
            chains[master] = {chain["chain"]: chain["length"] for chain in json.load(handle)["chains"]}
    return chains


def trace(design, chain, block_chains):
    """Walk one chain from its scan input port; returns its elements and faults."""
    faults = []
    elements = []
    net = design.pins["scan_in[%d]" % chain]["net"]
    seen = set()
    while True:
        if net is None or net in seen:
            faults.append("chain %d breaks or loops at net %s" % (chain, net))
            return elements, faults
        seen.add(net)
        sinks = []
        # repair buffers and inverters may stand between a cell and the next scan input
        loads = [(inst, pin, 0) for inst, pin in design.nets[net]]
        for inst, pin, inversions in loads:
            if inst != "PIN" and pin == "A" and design.is_repeater(inst):
                after = design.net_of.get((inst, "Y"))
                if after is not None and after not in seen:
                    seen.add(after)
                    loads += [(member_inst, member_pin, inversions + design.inverts(inst))
                              for member_inst, member_pin in design.nets[after]]
        for inst, pin, inversions in loads:
            if inst == "PIN":
                if pin.startswith("scan_out[") and design.pins[pin]["direction"] == "OUTPUT":
                    sinks.append(("port", pin, None, inversions))
            elif design.is_flop(inst) and pin == "SI":
                # a flop held outside scan reads its own data net on SI, which is no chain load
                if design.net_of.get((inst, "SI")) != design.net_of.get((inst, "D")):
                    sinks.append(("flop", inst, None, inversions))
            elif design.is_latch(inst) and pin == "D":
                sinks.append(("lockup", inst, None, inversions))
            elif design.is_block(inst) and pin.startswith("scan_in["):
                sinks.append(("block", inst, int(pin[8:-1]), inversions))
            elif design.is_output_gate(inst, pin):
                sinks.append(("gate", inst, None, inversions))
        if len(sinks) != 1:
            faults.append("chain %d: net %s has %d scan loads" % (chain, net, len(sinks)))
            return elements, faults
        kind, name, index, inversions = sinks[0]
        # the chain's polarity rule counts one inversion a flop and none elsewhere
        if inversions % 2:
            faults.append("chain %d: odd number of inverters from net %s to %s" % (chain, net, name))
        if kind == "port":
            if name != "scan_out[%d]" % chain:
                faults.append("chain %d leaves on %s" % (chain, name))
            elements.append({"type": "port", "name": name, "place": design.pins[name]["place"]})
            return elements, faults
        if kind == "gate":
            net = design.net_of.get((name, "Y"))
            continue
        if kind == "block":
            master = design.components[name]["master"]
            length = block_chains.get(master, {}).get(index)
            if length is None:
                faults.append("chain %d: no chain description for %s chain %d" % (chain, master, index))
                length = 0
            elements.append({"type": "block", "name": name, "chain": index, "length": length,
                             "clock": design.clock_root(name, "clk"), "place": design.center(name)})
            net = design.net_of.get((name, "scan_out[%d]" % index))
            continue
        elements.append({"type": kind, "name": name, "clock": design.clock_root(name, "CLK"),
                         "place": design.center(name)})
        net = design.net_of.get((name, design.output(name)))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def check_chain(chain, elements, sync_pattern):
    faults = []
    hops = []
    lockup_hops = []
    cells = [element for element in elements if element["type"] != "port"]
    length = sum(element.get("length", 1) for element in cells if element["type"] in ("flop", "block"))

    for before, after in zip(cells, cells[1:]):
        if "block" in (before["type"], after["type"]):
            continue
        hop = distance(before["place"], after["place"])
        if "lockup" in (before["type"], after["type"]):
            lockup_hops.append(hop)
        else:
            hops.append(hop)
            if hop > HOP_LIMIT_UM:
                faults.append("chain %d: hop of %.1f um from %s to %s" % (chain, hop, before["name"], after["name"]))

    # a lockup latch stands exactly where the clock changes or the chain crosses a block edge
    for k, element in enumerate(cells):
        if element["type"] == "lockup":
            before = cells[k - 1] if k > 0 else None
            after = cells[k + 1] if k + 1 < len(cells) else None
            source = before["clock"] if before else None
            boundary = (before and before["type"] == "block") or (after and after["type"] == "block")
            change = before and after and after["type"] == "flop" and before["clock"] != after["clock"]
            ending = (before and after is None and before["type"] == "flop" and source != OUTPUT_CLOCK
                      and element["clock"] == OUTPUT_CLOCK)
            if not (boundary or change or ending):
                faults.append("chain %d: lockup latch %s on neither a clock change nor a block edge" % (chain, element["name"]))
            if before and element["clock"] != source and not ending:
                faults.append("chain %d: lockup latch %s on %s after a %s cell" % (chain, element["name"], element["clock"], source))
        elif element["type"] == "flop" and k > 0:
            before = cells[k - 1]
            if before["type"] == "block":
                faults.append("chain %d: %s follows block %s without a lockup latch" % (chain, element["name"], before["name"]))
            elif before["type"] == "flop" and before["clock"] != element["clock"]:
                faults.append("chain %d: %s to %s changes clock without a lockup latch" % (chain, before["name"], element["name"]))
        elif element["type"] == "block":
            if k == 0 or cells[k - 1]["type"] != "lockup":
                faults.append("chain %d enters %s without a lockup latch" % (chain, element["name"]))
            if k + 1 >= len(cells) or cells[k + 1]["type"] != "lockup":
                faults.append("chain %d leaves %s without a lockup latch" % (chain, element["name"]))
        if element["type"] == "flop" and element["clock"] is None:
            faults.append("chain %d: no clock found for %s" % (chain, element["name"]))

    if cells and cells[-1]["type"] == "flop" and cells[-1]["clock"] != OUTPUT_CLOCK:
        faults.append("chain %d ends on %s, on %s, with no latch on %s" % (chain, cells[-1]["name"], cells[-1]["clock"], OUTPUT_CLOCK))

    flops = [element for element in cells if element["type"] == "flop"]
    if cells and cells[-1]["type"] == "flop" and re.search(sync_pattern, cells[-1]["name"]):
        faults.append("chain %d ends on synchronizer first stage %s" % (chain, cells[-1]["name"]))

    return length, hops, lockup_hops, faults, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", default=None,
                        help="cell, SRAM and block LEFs (default: the platform's cells and SRAMs)")
    parser.add_argument("--chains", help="chain description written by the stitch, compared cell by cell")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=JSON",
                        help="chain description of a hard block")
    parser.add_argument("--count", type=int, help="expected number of chains")
    parser.add_argument("--sync-pattern", default=SYNC_FIRST_STAGE)
    args = parser.parse_args()

    lefs = args.lef
    if lefs is None:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) +
                      glob.glob(os.path.join(platform, "fakeram7_*.lef")))
    design = Design(*read_def(args.def_file), read_lef(lefs))
    block_chains = load_block_chains(args.block)

    ports = sorted(int(name[8:-1]) for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name))
    faults = []
    count = len(ports)
    if args.count is not None and count != args.count:
        faults.append("%d scan inputs, %d expected" % (count, args.count))
    if count == 0:
        faults.append("no scan inputs")

    lengths = []
    all_hops = []
    all_lockup_hops = []
    traced = {}
    lockups = 0
    port_hops = []
    for chain in ports:
        elements, chain_faults = trace(design, chain, block_chains)
        length, hops, lockup_hops, check_faults, flops = check_chain(chain, elements, args.sync_pattern)
        faults += chain_faults + check_faults
        lengths.append(length)
        all_hops += hops
        all_lockup_hops += lockup_hops
        lockups += sum(element["type"] == "lockup" for element in elements)
        traced[chain] = [element["name"] for element in elements if element["type"] != "port"]
        for flop in flops:
            traced.setdefault("flops", set()).add(flop["name"])
        cells = [element for element in elements if element["type"] != "port"]
        entry = design.pins["scan_in[%d]" % chain]["place"]
        if cells and entry:
            port_hops.append(distance(entry, cells[0]["place"]))
        if cells and elements[-1]["type"] == "port" and elements[-1]["place"]:
            port_hops.append(distance(cells[-1]["place"], elements[-1]["place"]))

    # every scan flop is on a chain or holds its own data on its scan input
    on_chain = traced.pop("flops", set())
    held = 0
    for inst in design.components:
        if not design.is_flop(inst) or inst in on_chain:
            continue
        if design.net_of.get((inst, "SI")) is not None and design.net_of.get((inst, "SI")) == design.net_of.get((inst, "D")):
            held += 1
        else:
            faults.append("scan flop %s is on no chain" % inst)

    if args.chains:
        with open(args.chains) as handle:
            described = json.load(handle)["chains"]
        if len(described) != count:
            faults.append("description has %d chains, the layout %d" % (len(described), count))
        for chain in described:
            names = [plain(cell["name"]) for cell in chain["cells"]]
            if traced.get(chain["chain"]) != names:
                faults.append("chain %d differs from its description" % chain["chain"])
            elif chain["length"] != lengths[ports.index(chain["chain"])]:
                faults.append("chain %d: length %d described, %d traced" % (
                    chain["chain"], chain["length"], lengths[ports.index(chain["chain"])]))

    if lengths:
        mean = sum(lengths) / len(lengths)
        spread = max(abs(length - mean) for length in lengths) / mean if mean else 1.0
        if spread > SPREAD_LIMIT:
            faults.append("chain lengths %d to %d are %.2f%% from the mean %.1f" % (min(lengths), max(lengths), 100 * spread, mean))
        if max(lengths) > LENGTH_LIMIT:
            faults.append("longest chain %d flops" % max(lengths))
        print("chains %d, lengths %d to %d, mean %.1f, spread %.2f%% (limit %.0f%%), longest %d (limit %d)" % (
            count, min(lengths), max(lengths), mean, 100 * spread, 100 * SPREAD_LIMIT, max(lengths), LENGTH_LIMIT))
    print("scan flops on chains %d, held outside scan %d, lockup latches %d" % (len(on_chain), held, lockups))
    if all_hops:
        print("hops %d, longest %.1f um (limit %.0f um), over limit %d" % (
            len(all_hops), max(all_hops), HOP_LIMIT_UM, sum(hop > HOP_LIMIT_UM for hop in all_hops)))
    if all_lockup_hops:
        print("hops at lockup latches %d, longest %.1f um" % (len(all_lockup_hops), max(all_lockup_hops)))
    if port_hops:
        print("port connections %d, longest %.1f um" % (len(port_hops), max(port_hops)))
    for fault in faults[:40]:
        print("MISS " + fault)
    if len(faults) > 40:
        print("MISS and %d more" % (len(faults) - 40))
    print("SCAN CHECK %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
