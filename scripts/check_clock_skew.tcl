source [file join [file dirname [info script]] check_read_design.tcl]

set limit $::env(CHECK_SKEW_PS)
set block_limit $limit
if {[info exists ::env(CHECK_BLOCK_SKEW_PS)]} {
    set block_limit $::env(CHECK_BLOCK_SKEW_PS)
}

# spread of the arrival at the active edge over a set of register clock pins
proc spread {pins} {
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    return [list [expr {[lindex $late end] - [lindex $late 0]}] [expr {[lindex $early end] - [lindex $early 0]}] \
                [lindex $early 0] [lindex $late end]]
}

set misses 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups [dict create]
    set macro_pins {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match *_ASAP7_75t_* $cell]} {
            lappend macro_pins $pin
            continue
        }
        set full [get_full_name $pin]
        dict lappend groups $::env(CHECK_TOP) $pin
        foreach instance $block_instances {
            if {[string first $instance/ $full] == 0} {
                dict lappend groups $instance $pin
            }
        }
    }
    if {[dict size $groups] == 0} {
        puts "result $name $corner no registers on this clock"
        continue
    }

    # a register fed straight from a port has no tree to judge
    set untreed 0
    set drivers [dict create]
    foreach pin [dict get $groups $::env(CHECK_TOP)] {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $drivers $net]} {
            dict set drivers $net [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]]
        }
        if {[dict get $drivers $net] == 0} {
            incr untreed
        }
    }
    if {$untreed} {
        puts "result $name $corner $untreed register clock pins are driven by no cell, so the clock has no tree"
        incr misses
    }

    dict for {group pins} $groups {
        lassign [spread $pins] late early first last
        set skew [expr {max($late, $early)}]
        set bound [expr {$group eq $::env(CHECK_TOP) ? $limit : $block_limit}]
        set verdict [expr {$skew <= $bound ? "ok" : "MISS"}]
        if {$verdict eq "MISS"} {
            incr misses
        }
        puts [format "result %-5s %-3s %-12s registers %7d  latency %6.1f to %6.1f ps  skew late %6.1f early %6.1f ps  limit %s  %s" \
                  $name $corner $group [llength $pins] $first $last $late $early $bound $verdict]
    }
    if {$macro_pins ne {}} {
        lassign [spread $macro_pins] late early first last
        puts [format "result %-5s %-3s %-12s macros    %7d  latency %6.1f to %6.1f ps  (not judged)" \
                  $name $corner macros [llength $macro_pins] $first $last]
    }
}
report_clock_skew -setup -digits 1
puts "result verdict [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
