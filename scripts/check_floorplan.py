#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 0.03
CHAIN_SPREAD = 0.02
CHAIN_LIMIT = 1500
HOP_LIMIT = 30.0
# place_macro moves a macro onto its pins' tracks, by less than a row
SLOT_TOLERANCE = 0.27
ASPECT_RANGE = (1.8, 2.2)
ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        kind = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, kind = words[1], None
            elif words[:1] == ["CLASS"] and name and kind is None:
                kind = " ".join(words[1:]).rstrip(" ;")
                masters.setdefault(name, {})["class"] = kind
            elif words[:1] == ["SIZE"] and name:
                masters.setdefault(name, {})["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "x": int(x) / dbu, "y": int(y) / dbu, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", entry):
            components.append({"name": entry.split()[1], "master": entry.split()[2], "x": None})

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name:
            pins.append({"name": name.group(1).replace("\\", ""), "layer": layer.group(1) if layer else None,
                         "x": int(place.group(1)) / dbu if place else None,
                         "y": int(place.group(2)) / dbu if place else None})

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", special.group(1))) if special else set()
    return dbu, die, rows, components, pins, supply_layers, nets


def scan_chains(components, nets, inner_lengths):
    """Each chain from its scan input port to a scan output port: its flops, the flops of the blocks
    that it crosses, and the flops reached through a lockup latch or a block, whose hop may be longer."""
    master_of = {c["name"].replace("\\", ""): c["master"] for c in components}
    net_of = {}
    for name, terms in nets.items():
        for term in terms:
            net_of[term] = name

    # a flop held outside scan reads its own data net on SI, so its SI continues no chain
    held = {inst for inst, master in master_of.items()
            if master.startswith("SDFH") and net_of.get((inst, "SI")) is not None
            and net_of.get((inst, "SI")) == net_of.get((inst, "D"))}

    # repeaters, lockup latches and the ANDs with scan_en pass a chain on from input to output
    def passes(inst, pin):
        master = master_of.get(inst, "")
        if re.match(r"(BUF|INV|CKINVDC|HB)", master) and pin == "A":
            return "Y", False
        if master.startswith("DLL") and pin == "D":
            return "Q", True
        if master.startswith("AND2") and pin == "A" and re.match(r"scan_(in|out|exit)_gate_", inst):
            return "Y", False
        return None, False

    chains = []
    faults = []
    ports = sorted(int(inst_pin[1][8:-1]) for inst_pin in net_of if inst_pin[0] == "PIN"
                   and re.fullmatch(r"scan_in\[\d+\]", inst_pin[1]))
    for port in ports:
        flops = []
        crossed = 0
        latched = set()
        net = net_of.get(("PIN", f"scan_in[{port}]"))
        through_latch = False
        seen = set()
        while True:
            if net is None or net in seen:
                faults.append(f"chain {port} breaks at net {net}")
                break
            seen.add(net)
            loads = [(inst, pin, through_latch) for inst, pin in nets[net]]
            sinks = []
            for inst, pin, latch in loads:
                output, is_latch = passes(inst, pin)
                if output:
                    after = net_of.get((inst, output))
                    if after is not None and after not in seen:
                        seen.add(after)
                        loads += [(member, member_pin, latch or is_latch) for member, member_pin in nets[after]]
                elif inst == "PIN" and pin.startswith("scan_out["):
                    sinks.append(("port", inst, pin, latch))
                elif master_of.get(inst, "").startswith("SDFH") and pin == "SI" and inst not in held:
                    sinks.append(("flop", inst, pin, latch))
                elif inst != "PIN" and pin.startswith("scan_in[") and not master_of.get(inst, "").startswith("SDFH"):
                    sinks.append(("block", inst, pin, latch))
            if len(sinks) != 1:
                faults.append(f"chain {port} has {len(sinks)} scan loads on net {net}")
                break
            kind, inst, pin, latch = sinks[0]
            if kind == "port":
                break
            if kind == "block":
                bit = int(pin[8:-1])
                crossed += inner_lengths[bit] if inner_lengths else 0
                net = net_of.get((inst, f"scan_out[{bit}]"))
                through_latch = True
                continue
            flops.append(inst)
            if latch:
                latched.add(inst)
            net = net_of.get((inst, "QN"))
            through_latch = False
        chains.append((port, flops, crossed, latched))
    return chains, held, faults


def config_value(config, name):
    match = re.search(rf"^export\s+{name}\s*=\s*(\S+)", Path(config).read_text(), re.M)
    return match.group(1) if match else None


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    gaps = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(gaps, key=gaps.get)


def matches(name, patterns):
    bus = name.split("[")[0]
    return any(re.fullmatch(pattern.replace("*", ".*"), bus) for pattern in patterns)


def lane_of(name, lane_width):
    bus = name.split("[")[0]
    bit = int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0
    return bit // lane_width.get(bus, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--inner-chains", help="chain lengths of the slice, added to the top's segments")
    parser.add_argument("--write-chains", help="where to write this level's chain lengths")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    masters = lef_masters(args.lef)
    dbu, die, rows, components, pins, supply_layers, nets = read_def(args.def_file)
    failures = []
    results = []

    def check(name, passed, detail):
        results.append((name, passed, detail))
        if not passed:
            failures.append(name)

    # outline and utilization
    row_boxes = [(int(x) / dbu, int(y) / dbu, (int(x) + int(n) * int(sx)) / dbu, (int(y) + int(m) * max(int(sy), 1)) / dbu)
                 for x, y, n, m, sx, sy in rows]
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes), max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unplaced = [c["name"] for c in components if c["x"] is None]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances")
    used = 0.0
    for component in components:
        size = masters.get(component["master"], {}).get("size")
        kind = masters.get(component["master"], {}).get("class", "")
        if size is None:
            check(f"master {component['master']}", False, "not in the LEF files given")
            continue
        if kind.startswith("CORE SPACER") or "DECAP" in component["master"]:
            continue
        used += size[0] * size[1]
    utilization = used / core_area
    if plan["level"] == "ssu_slice":
        target = plan["target_utilization"]
        check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
              f"{100 * utilization:.1f}% of the core, target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        check("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
              f"{aspect:.2f} west to east over north to south, range {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    else:
        results.append(("utilization", True, f"{100 * utilization:.1f}% of the core (no target at the top)"))

    # macros where and how the plan put them
    planned = {}
    for macro in plan["macros"]:
        planned.setdefault(macro["master"], []).append(macro)
    for master, slots in planned.items():
        found = sorted((c for c in components if c["master"] == master), key=lambda c: (c["y"], c["x"]))
        slots = sorted(slots, key=lambda m: (m["y"], m["x"]))
        check(f"macros {master} count", len(found) == len(slots), f"{len(found)} placed, {len(slots)} planned")
        moved = [c["name"] for c, m in zip(found, slots)
                 if abs(c["x"] - m["x"]) > SLOT_TOLERANCE or abs(c["y"] - m["y"]) > SLOT_TOLERANCE or ORIENT.get(c["orient"]) != m["orient"]]
        check(f"macros {master} slots and orientation", not moved,
              f"{len(found) - len(moved)} of {len(found)} in their slot and orientation" + (f", first off: {moved[0]}" if moved else ""))

    # keep-outs hold no standard cell
    intruders = []
    for component in components:
        size = masters.get(component["master"], {}).get("size")
        kind = masters.get(component["master"], {}).get("class", "")
        if not size or kind == "BLOCK" or component["x"] is None:
            continue
        for x1, y1, x2, y2 in plan["keepouts"]:
            if component["x"] < x2 and component["x"] + size[0] > x1 and component["y"] < y2 and component["y"] + size[1] > y1:
                intruders.append(component["name"])
    check("keep-outs", not intruders, f"{len(plan['keepouts'])} pin channels, {len(intruders)} cells inside")

    # pins by edge and region
    lane_width = {"req_valid": 1, "req_ready": 1, "req_u": 64, "req_v": 64, "req_depth": 128, "req_light": 24,
                  "req_tag": 8, "res_valid": 1, "res_ready": 1, "res_vis": 32, "res_tag": 8}
    signal_pins = [p for p in pins if p["name"] not in ("VDD", "VSS")]
    for group in plan["pins"]:
        members = [p for p in signal_pins if matches(p["name"], group["ports"])
                   and ("lane" not in group or lane_of(p["name"], lane_width) == group["lane"])]
        wrong = []
        for pin in members:
            if pin["x"] is None or edge_of(pin, die) != group["edge"]:
                wrong.append(pin["name"])
                continue
            along = pin["y"] if group["edge"] in ("left", "right") else pin["x"]
            if not group["from"] - 0.05 <= along <= group["to"] + 0.05:
                wrong.append(pin["name"])
        label = " ".join(group["ports"]) + (f" lane {group['lane']}" if "lane" in group else "")
        check(f"pins {label}", members and not wrong,
              f"{len(members) - len(wrong)} of {len(members)} on the {group['edge']} edge within {group['from']}-{group['to']} um")

    # routing layers of the flow and of the layout
    low, high = config_value(args.config, "MIN_ROUTING_LAYER"), config_value(args.config, "MAX_ROUTING_LAYER")
    check("routing layers", (low, high) == (plan["min_layer"], plan["max_layer"]),
          f"flow routes {low} to {high}, plan {plan['min_layer']} to {plan['max_layer']}")
    top = LAYER_ORDER.index(plan["max_layer"])
    high_pins = [p["name"] for p in signal_pins if p["layer"] and LAYER_ORDER.index(p["layer"]) > top]
    check("pin layers", not high_pins, f"{len(high_pins)} signal pins above {plan['max_layer']}")
    supply_top = LAYER_ORDER.index(plan["supply_top_layer"])
    stray = sorted(layer for layer in supply_layers if LAYER_ORDER.index(layer) > supply_top)
    check("supply layers", supply_layers and not stray,
          f"grid on {', '.join(sorted(supply_layers))}, highest allowed {plan['supply_top_layer']}")

    # channels around the slices
    if plan["level"] == "gatun_ssu":
        slices = sorted((c for c in components if c["master"] == "ssu_slice"), key=lambda c: -c["y"])
        width, height = masters["ssu_slice"]["size"]
        gaps = []
        if slices:
            gaps.append(("west", slices[0]["x"] - die[0]))
            gaps.append(("east", die[2] - slices[0]["x"] - width))
            for upper, lower in zip(slices, slices[1:]):
                gaps.append((f"{lower['name']} to {upper['name']}", upper["y"] - lower["y"] - height))
            srams = [c for c in components if c["master"] == "fakeram7_256x256"]
            if srams:
                gaps.append(("north band", min(c["y"] for c in srams) - slices[0]["y"] - height))
        wide = [f"{name} {gap:.2f}" for name, gap in gaps if gap > plan["max_channel"] + 1e-6 or gap < 0]
        check("channels", slices and not wide,
              f"{len(gaps)} channels, widest {max((g for _, g in gaps), default=0):.2f} um, limit {plan['max_channel']}"
              + (f"; over: {', '.join(wide)}" if wide else ""))

    # scan chains: lengths, and hops between consecutive flops
    inner = json.loads(Path(args.inner_chains).read_text()) if args.inner_chains else None
    if inner and "chains" in inner:
        inner = {"lengths": [chain["length"] for chain in sorted(inner["chains"], key=lambda chain: chain["chain"])]}
    chains, held, faults = scan_chains(components, nets, inner["lengths"] if inner else None)
    place = {c["name"].replace("\\", ""): c for c in components}
    lengths = [len(flops) + crossed for _, flops, crossed, _ in chains]
    flops = sum(1 for c in components if c["master"].startswith("SDFH"))
    stitched = sum(len(chain) for _, chain, _, _ in chains)
    check("scan flops stitched", flops and stitched + len(held) == flops and not faults,
          f"{stitched} of {flops} scan flops on {len(chains)} chains, {len(held)} held outside scan"
          + (f", {len(faults)} faults, first: {faults[0]}" if faults else ""))
    if lengths:
        mean = sum(lengths) / len(lengths)
        spread = max(abs(length - mean) / mean for length in lengths)
        check("scan chain lengths", spread <= CHAIN_SPREAD and max(lengths) <= CHAIN_LIMIT,
              f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops" + (" with the slices' own" if inner else "")
              + f", {100 * spread:.1f}% from the mean, limit {100 * CHAIN_SPREAD:.0f}% and {CHAIN_LIMIT}")
    hops = []
    for _, chain, _, latched in chains:
        for before, after in zip(chain, chain[1:]):
            # a hop through a lockup latch or across a block may be longer
            if after in latched:
                continue
            a, b = place[before], place[after]
            hops.append((abs(a["x"] - b["x"]) + abs(a["y"] - b["y"]), before, after))
    longest = max(hops, default=(0.0, "", ""))
    over = [hop for hop in hops if hop[0] > HOP_LIMIT]
    check("scan hops", not over, f"{len(hops)} hops, longest {longest[0]:.1f} um, limit {HOP_LIMIT:.0f} um, {len(over)} over"
          + (f" ({longest[1]} to {longest[2]})" if over else ""))
    if args.write_chains:
        Path(args.write_chains).write_text(json.dumps({"lengths": lengths}) + "\n")

    for name, passed, detail in results:
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
    print(f"{len(results) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
