#!/usr/bin/env python3
"""Correlation of a level's timing models with flat timing of the same routed layout.

For each corner, the level is timed twice under the same port constraints (the hand-off constraints of the
func mode, with each port budget counted from the clock at its port, and without port drivers, as the models
are written): flat, on the sign-off's netlist and
parasitics (a top with its blocks' netlists and parasitics in place), and through the level's Liberty model,
instantiated in a wrapper with the same ports. Each arc class is judged by the worst difference over the
ports, model minus flat (for slacks, positive where the model is optimistic):
  setup, hold                       slack of each input's paths into the level
  clock_to_output_max, _min         slack of each output, with its late and early clock-to-output arc
  clock_tree_max, _min              the model's max and min clock tree path at the slew on its clock pin,
                                    against the latest and earliest arrival at the level's registers
A class passes where every difference lies within the bound (--bound-ps).
"""

import argparse
import bisect
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CLASSES = ("setup", "hold", "clock_to_output_max", "clock_to_output_min", "clock_tree_max", "clock_tree_min")
REFERENCE_PIN = re.compile(r"\s+-reference_pin\s+\[get_pins\s+(\{[^}]*\}|\S+)\]")
DRIVER = re.compile(r"\s*(set_driving_cell|set_input_transition)\b")
INTERNAL = re.compile(r"\[(register_pins|get_pins|get_cells|get_nets)\b")


def port_constraints(text, keep_drivers):
    """The constraints with each port budget counted from the clock at its port (the model's arcs start
    there), and a copy without the constraints that name objects inside the level. Port drivers go,
    unless kept."""
    flat = REFERENCE_PIN.sub("", text)
    if not keep_drivers:
        flat = "\n".join(line for line in flat.splitlines() if not DRIVER.match(line)) + "\n"
    model = "\n".join(line for line in flat.splitlines() if not INTERNAL.search(line)) + "\n"
    return flat, model


def module_ports(netlist, module):
    """(direction, range, name) of each port of MODULE, from its declarations in a flat netlist."""
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?(.+?);")
    with open(netlist) as stream:
        for line in stream:
            if not inside:
                inside = re.match(r"\s*module\s+%s\b" % re.escape(module), line) is not None
                continue
            match = declaration.match(line)
            if match:
                for name in match.group(3).split(","):
                    ports.append((match.group(1), (match.group(2) or "").strip(), name.strip()))
            elif re.match(r"\s*endmodule\b", line):
                break
    if not ports:
        raise SystemExit(f"model check: no ports of {module} in {netlist}")
    return ports


def wrapper(module, ports, instance):
    names = ", ".join(name for _, _, name in ports)
    lines = [f"// written by scripts/check_model.py: {module} through its timing model, under the same ports",
             f"module {module}_model ({names});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {module} {instance} ({connections});", "endmodule", ""]
    return "\n".join(lines)


def liberty_group(text, start):
    """The text of the group whose opening brace is at or after START."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:index + 1]
    raise SystemExit("model check: unbalanced braces in the model")


def clock_tree_paths(library, pin):
    """{(sense, 'min'|'max'): (slews, values)} of the clock tree path arcs on PIN of the model, for the port's
    rising edge: cell_rise of a positive_unate arc, cell_fall of a negative_unate one (registers behind an
    inverter)."""
    text = Path(library).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        group = liberty_group(text, match.end())
        index = re.search(r'index_1\("([^"]*)"\)', group)
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    found = {}
    for match in re.finditer(r'pin\("?%s"?\)' % re.escape(pin), text):
        group = liberty_group(text, match.end())
        for timing in re.finditer(r"timing\(\)", group):
            arc = liberty_group(group, timing.end())
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", arc)
            sense = re.search(r"timing_sense\s*:\s*(positive|negative)_unate", arc)
            if not kind or not sense:
                continue
            edge = "rise" if sense.group(1) == "positive" else "fall"
            table = re.search(r'cell_%s\((\w+)\)\s*\{\s*values\("([^"]*)"\)' % edge, arc)
            if not table:
                raise SystemExit(f"model check: {library} has a clock tree path arc on {pin} without cell_{edge}")
            if table.group(1) not in templates:
                raise SystemExit(f"model check: {library} has no template {table.group(1)}")
            found[(sense.group(1), kind.group(1))] = (templates[table.group(1)], [float(v) for v in table.group(2).split(",")])
    return found


def interpolate(table, slew):
    slews, values = table
    if len(slews) != len(values) or len(slews) < 2:
        raise SystemExit("model check: a clock tree path table that is not one row of two or more values")
    at = min(max(bisect.bisect_right(slews, slew) - 1, 0), len(slews) - 2)
    share = (slew - slews[at]) / (slews[at + 1] - slews[at])
    return values[at] + share * (values[at + 1] - values[at])


def session(command, environment, log):
    script = Path(__file__).with_name("check_model.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + [str(script)], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT)
    ports, clocks, trees, verdict = {}, {}, {}, None
    for line in open(log):
        if not line.startswith("result "):
            continue
        words = line.split()[1:]
        if words[0] == "port" and len(words) == 5:
            ports[words[2]] = (words[1], words[3], words[4])
        elif words[0] == "clock" and len(words) == 6:
            clocks[words[1]] = (words[2], words[3], words[4], words[5])
        elif words[0] == "tree" and len(words) == 5:
            trees[(words[1], words[2])] = (float(words[3]), float(words[4]))
        elif words[0] == "verdict":
            verdict = " ".join(words[1:])
        else:
            raise SystemExit(f"model check: unread line in {log}: {line.strip()}")
    if result.returncode != 0 or verdict != "PASS":
        raise SystemExit(f"model check: the session ended with {result.returncode}, verdict {verdict} (see {log})")
    return ports, clocks, trees


def number(text):
    return None if text == "INF" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--run", required=True, help="sign-off folder of the level (layout/final.v, parasitics)")
    parser.add_argument("--block", help="module of a hardened block inside the level")
    parser.add_argument("--block-run", help="sign-off folder of the block")
    parser.add_argument("--model", action="append", required=True, metavar="CORNER=LIB")
    parser.add_argument("--sdc", action="append", required=True, metavar="CORNER=SDC",
                        help="the level's hand-off constraints of the func mode at the corner")
    parser.add_argument("--bound-ps", type=float, default=5.0)
    parser.add_argument("--keep-drivers", action="store_true",
                        help="keep the constraints' port drivers, whose delay into each pin is the instantiating "
                             "level's own calculation; judged all the same")
    parser.add_argument("--command", default=os.environ.get("STA_COMMAND"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.command:
        print("MODEL CHECK FAIL: no timer command (STA_COMMAND)")
        return 1
    models = dict(entry.split("=", 1) for entry in args.model)
    constraints = dict(entry.split("=", 1) for entry in args.sdc)
    if set(models) != set(constraints):
        print("MODEL CHECK FAIL: --model and --sdc name different corners")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    instance = "u_model"
    (out / "wrapper.v").write_text(wrapper(args.level, module_ports(Path(args.run) / "layout" / "final.v", args.level),
                                           instance))

    failures = []
    table = [("corner", "class", "ports", "worst_ps", "at", "mean_ps")]
    for corner in models:
        for path in (models[corner], constraints[corner]):
            if not Path(path).is_file():
                print(f"MODEL CHECK FAIL: no file {path}")
                return 1
        flat_sdc, model_sdc = port_constraints(Path(constraints[corner]).read_text(), args.keep_drivers)
        (out / f"flat_{corner}.sdc").write_text(flat_sdc)
        (out / f"model_{corner}.sdc").write_text(model_sdc)
        base = dict(os.environ, CHECK_CORNER=corner, CHECK_MODE="func")
        base.setdefault("FLOW_HOME", "/opt/orfs/flow")
        flat_env = dict(base, CHECK_MODEL_SIDE="flat", CHECK_TOP=args.level, CHECK_TOP_RUN=args.run,
                        CHECK_SDC=str(out / f"flat_{corner}.sdc"))
        if args.block:
            flat_env.update(CHECK_BLOCK=args.block, CHECK_BLOCK_RUN=args.block_run)
        model_env = dict(base, CHECK_MODEL_SIDE="model", CHECK_TOP=f"{args.level}_model", CHECK_TOP_RUN=args.run,
                         CHECK_MODEL_LIB=str(Path(models[corner]).resolve()), CHECK_MODEL_WRAPPER=str(out / "wrapper.v"),
                         CHECK_MODEL_INSTANCE=instance, CHECK_SDC=str(out / f"model_{corner}.sdc"))
        flat_ports, flat_clocks, trees = session(args.command, flat_env, out / f"flat_{corner}.log")
        model_ports, model_clocks, _ = session(args.command, model_env, out / f"model_{corner}.log")

        differences = {name: [] for name in CLASSES}
        lines = []
        for name in sorted(set(flat_ports) | set(model_ports)):
            if name not in flat_ports or name not in model_ports:
                failures.append(f"{corner}: port {name} is timed on one side only")
                continue
            direction, flat_max, flat_min = flat_ports[name]
            _, model_max, model_min = model_ports[name]
            kinds = ("setup", "hold") if direction == "input" else ("clock_to_output_max", "clock_to_output_min")
            for kind, flat, model in zip(kinds, (flat_max, flat_min), (model_max, model_min)):
                if (flat == "INF") != (model == "INF"):
                    failures.append(f"{corner}: {kind} of {name} is constrained on one side only ({flat} flat, {model} model)")
                    continue
                if flat == "INF":
                    continue
                difference = number(model) - number(flat)
                differences[kind].append((difference, name))
                lines.append(f"{corner} {kind} {name} flat {flat} model {model} difference {difference:+.2f}")

        for (clock, sense), (earliest, latest) in sorted(trees.items()):
            port, flat_slew, _, _ = flat_clocks[clock]
            if clock not in model_clocks:
                failures.append(f"{corner}: clock {clock} has no pin on the model")
                continue
            _, model_slew, model_late, model_early = model_clocks[clock]
            model_slew = float(model_slew)
            paths = clock_tree_paths(models[corner], port)
            if (sense, "min") not in paths or (sense, "max") not in paths:
                failures.append(f"{corner}: the model has no {sense} min and max clock tree path on {port}")
                continue
            # the model's pin carries the delay of a driver at the port, which flat timing shows at the registers
            for kind, value, flat in (("clock_tree_max", float(model_late) + interpolate(paths[(sense, "max")], model_slew), latest),
                                      ("clock_tree_min", float(model_early) + interpolate(paths[(sense, "min")], model_slew), earliest)):
                difference = value - flat
                name = port if sense == "positive" else f"{port} (inverted)"
                differences[kind].append((difference, name))
                lines.append(f"{corner} {kind} {name} flat {flat:.2f} model {value:.2f} at slew {model_slew:.2f} "
                             f"(flat {flat_slew}) difference {difference:+.2f}")

        (out / f"differences_{corner}.txt").write_text("\n".join(lines) + "\n")
        for kind in CLASSES:
            found = differences[kind]
            if not found:
                failures.append(f"{corner}: no {kind} arc was compared")
                continue
            worst = max(found, key=lambda item: abs(item[0]))
            mean = sum(item[0] for item in found) / len(found)
            table.append((corner, kind, str(len(found)), f"{worst[0]:+.2f}", worst[1], f"{mean:+.2f}"))
            if abs(worst[0]) > args.bound_ps:
                failures.append(f"{corner}: {kind} differs by {worst[0]:+.2f} ps at {worst[1]}, bound {args.bound_ps} ps")

    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    (out / "summary.txt").write_text("\n".join(",".join(row) for row in table) + "\n")
    for failure in failures:
        print("miss: " + failure)
    print(f"MODEL CHECK {args.level} " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
