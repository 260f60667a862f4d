source [file join [file dirname [info script]] scan_stitch.tcl]

proc worst_slack_of {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Each SLVT cell goes to LVT, from the cell with the most slack down, if its worst path and those of
# its drivers keep the margin afterwards. The drivers are watched because an LVT input loads them a
# little more. Repair takes cells to SLVT also where their paths have room, and the threshold mix would
# otherwise miss its limit.
proc recover_threshold {margin} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regsub {_SL$} $master _L lvt] || [llength [get_lib_cells -quiet */$lvt]] == 0} continue
        set name [string map {[ \\[ ] \\]} [$inst getName]]
        set cell [get_cells -quiet $name]
        set pins [get_pins -quiet $name/* -filter "direction == output"]
        if {[llength $cell] != 1 || [llength $pins] == 0} continue
        foreach input [get_pins -quiet $name/* -filter "direction == input"] {
            lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
        }
        lappend candidates [list $cell $master $lvt $pins]
    }

    set ranked {}
    foreach candidate $candidates {
        lappend ranked [list [worst_slack_of [lindex $candidate 3]] {*}$candidate]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lassign $entry slack cell master lvt pins
        if {$slack < $margin} break
        if {[worst_slack_of $pins] < $margin} continue
        replace_cell $cell $lvt
        if {[worst_slack_of $pins] < $margin} {
            replace_cell $cell $master
        } else {
            incr swapped
        }
    }
    utl::info FLW 41 "threshold recovery: $swapped of [llength $candidates] SLVT cells to LVT, margin $margin"
}

# Setup repair on the placed design, so that its report counts sizing and buffering. Where the level
# leaves hold to the clock tree, the repair also goes without its finish, which pads hold too.
estimate_parasitics -placement
set saved [concat [array get ::env HOLD_SLACK_MARGIN] [array get ::env SKIP_LAST_GASP]]
if {[env_var_equals PLACE_REPAIR_HOLD 0]} {
    unset -nocomplain ::env(HOLD_SLACK_MARGIN)
    set ::env(SKIP_LAST_GASP) 1
}
repair_timing_helper -setup
array unset ::env SKIP_LAST_GASP
array set ::env $saved
detailed_placement

mend_scan_chains

if {[env_var_exists_and_non_empty THRESHOLD_RECOVERY_MARGIN]} {
    recover_threshold $::env(THRESHOLD_RECOVERY_MARGIN)
}
utl::info FLW 40 "placement violations after setup repair [check_placement -verbose]"
