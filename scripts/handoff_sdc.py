#!/usr/bin/env python3
"""Write stand-alone constraints of a level, one file for each mode and corner."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ("SS", "TT", "FF")

# The project SDC runs in a plain Tcl interpreter that writes each constraint with its arguments resolved.
# Project files that it sources are followed and installed scripts are not; at_mean_arrival gives the
# reference pin that the sign-off's session of the same mode and corner chose for the clock.
RECORDER = r"""
set ::clock_tree_built 1
set ::sdc_guard_resolving 1
array unset ::env SLICE_INSERTION
array set ::reference $reference_pairs
set ::installed $installed
set ::out [open $out_file w]
set ::seen {}
set ::commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_case_analysis set_timing_derate set_driving_cell
    set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_ideal_network set_sense group_path
}
set ::getters {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers register_pins
}

puts $::out "# written by scripts/handoff_sdc.py from $sdc_name; clock references of the sign-off at $corner"

# the project's guard goes in first, so that a constraint whose objects are missing stops with an error
set guard [open $guard_file]
puts $::out ""
puts $::out [string trimright [read $guard] \n]
close $guard
puts $::out "\nsdc_guard::begin"
namespace eval sdc_guard {}
proc sdc_guard::begin {} {}
proc sdc_guard::end {} {}

proc object {name args} { return "\x01[list $name {*}$args]" }
foreach getter $::getters { interp alias {} $getter {} object $getter }

proc at_mean_arrival {clock} {
    if {![info exists ::reference($clock)]} { error "the sign-off records no reference pin for clock $clock" }
    return [list -clock $clock -reference_pin [object get_pins $::reference($clock)]]
}
proc mean_clock_arrival {args} { error "mean_clock_arrival has no resolved form here" }

rename source tcl_source
proc source {file} {
    set file [file normalize $file]
    foreach root $::installed {
        if {[string first $root/ $file] == 0} { return }
    }
    uplevel 1 [list tcl_source $file]
}

# comment lines above a command and the variables that it reads, kept with it
proc comments {file line} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set found {}
    set at [expr {$line - 2}]
    while {$at >= 0 && [regexp {^\s*(array )?set } [lindex $lines $at]]} { incr at -1 }
    for {} {$at >= 0} {incr at -1} {
        set text [string trim [lindex $lines $at]]
        if {![string match #* $text]} break
        set found [linsert $found 0 $text]
    }
    return $found
}

proc word {text} {
    if {[string index $text 0] eq "\x01"} { return "\[[string range $text 1 end]\]" }
    return [list $text]
}

proc record {name args} {
    set frame [info frame -1]
    if {[dict exists $frame file] && [dict exists $frame line]} {
        set where [list [dict get $frame file] [dict get $frame line]]
        if {$where ni $::seen} {
            lappend ::seen $where
            set above [comments {*}$where]
            if {[llength $above]} { puts $::out "" }
            foreach text $above { puts $::out $text }
        }
    }
    if {$name eq "set_driving_cell" && $::drop_drivers} return
    puts $::out [join [lmap text [list $name {*}$args] { word $text }]]
}
foreach command $::commands { interp alias {} $command {} record $command }

rename unknown tcl_unknown
proc unknown {name args} { error "$name is no constraint command that the resolved copy can hold" }

source $sdc_file
puts $::out "\nsdc_guard::end"
close $::out
"""


def references(effective):
    """{clock: pin} from the reference pins of an SDC that the timer wrote."""
    found = {}
    pattern = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]")
    for line in Path(effective).read_text().splitlines():
        match = pattern.search(line)
        if not match:
            continue
        clock, pin = match.groups()
        if found.setdefault(clock, pin) != pin:
            sys.exit(f"handoff_sdc: {effective} references clock {clock} at {found[clock]} and {pin}")
    return found


def tcl_word(text):
    return "{" + text + "}"


def resolve(sdc, out, corner, reference, installed, drop_drivers):
    guard = Path(sdc).resolve().parent / "sdc_guard.tcl"
    if not guard.is_file():
        sys.exit(f"handoff_sdc: no guard {guard} beside {sdc}")
    pairs = " ".join(f"{tcl_word(clock)} {tcl_word(pin)}" for clock, pin in sorted(reference.items()))
    script = "\n".join([
        f"set reference_pairs {tcl_word(pairs)}",
        f"set installed {tcl_word(' '.join(installed))}",
        f"set out_file {tcl_word(str(out))}",
        f"set sdc_file {tcl_word(str(Path(sdc).resolve()))}",
        f"set sdc_name {tcl_word(str(sdc))}",
        f"set guard_file {tcl_word(str(guard))}",
        f"set corner {corner}",
        f"set ::drop_drivers {int(drop_drivers)}",
        RECORDER,
    ])
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(script)
    try:
        result = subprocess.run(["tclsh", stream.name], capture_output=True, text=True)
    finally:
        os.unlink(stream.name)
    if result.returncode != 0:
        out.unlink(missing_ok=True)
        sys.exit(f"handoff_sdc: {sdc} at {corner} did not resolve:\n{result.stdout}{result.stderr}")


def check_signoff_layout(signoff, layout_def):
    export = Path(signoff) / "layout" / "export.tcl"
    exported = Path(signoff) / "layout" / "final.def"
    if not export.is_file() or not exported.is_file():
        sys.exit(f"handoff_sdc: {signoff} holds no exported layout")
    match = re.search(r'set ::so::def "([^"]*)"', export.read_text())
    if not match or Path(match.group(1)).resolve() != Path(layout_def).resolve():
        sys.exit(f"handoff_sdc: the sign-off in {signoff} timed {match.group(1) if match else 'no DEF'}, not {layout_def}")
    if Path(layout_def).stat().st_mtime > exported.stat().st_mtime:
        sys.exit(f"handoff_sdc: {layout_def} is newer than the sign-off's export in {signoff}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--def", dest="layout_def", required=True, help="the final layout that the sign-off timed")
    parser.add_argument("--installed", nargs="+", default=["/opt", os.environ.get("FLOW_HOME", "/opt/orfs/flow")])
    parser.add_argument("--out", required=True)
    parser.add_argument("--views", help="folder for the first mode's copies without port drivers")
    args = parser.parse_args()

    check_signoff_layout(args.signoff, args.layout_def)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.views:
        Path(args.views).mkdir(parents=True, exist_ok=True)
    installed = [str(Path(root).resolve()) for root in args.installed]

    for index, entry in enumerate(args.mode):
        mode, sdc = entry.split("=", 1)
        for corner in CORNERS:
            effective = Path(args.signoff) / "timing" / mode / corner / "effective.sdc"
            if not effective.is_file():
                sys.exit(f"handoff_sdc: no sign-off constraints {effective}")
            reference = references(effective)
            target = out / f"{args.level}_{mode}_{corner}.sdc"
            resolve(sdc, target, corner, reference, installed, False)
            print(f"handoff_sdc: {target} " + " ".join(f"{c}@{p}" for c, p in sorted(reference.items())))
            if args.views and index == 0:
                resolve(sdc, Path(args.views) / f"{args.level}_{mode}_{corner}.sdc", corner, reference, installed, True)


if __name__ == "__main__":
    main()
