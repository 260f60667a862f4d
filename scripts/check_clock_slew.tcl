# clock-path limits of the mode, recorded as its SDC sets them
set clock_path_limits {}
rename set_max_transition set_max_transition_as_read
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -regexp $args {^-[a-z]}]
        lassign $words value objects
        if {[llength $words] != 2 || ![string is double -strict $value] || $value <= 0} {
            error "set_max_transition $args: no clock-path limit can be read from it"
        }
        foreach object $objects {
            if {[catch {get_name $object} name]} {
                set name [get_name [get_clocks $object]]
            }
            lappend ::clock_path_limits $name $value
        }
    }
    set_max_transition_as_read {*}$args
}

source [file join [file dirname [info script]] check_read_design.tcl]

if {$clock_path_limits eq {}} {
    puts "result $::env(CHECK_MODE) $corner the mode's SDC sets no set_max_transition -clock_path"
    puts "result verdict FAIL"
    exit 1
}

# the tightest limit where a clock is named twice, as the timer keeps it
set limit_of [dict create]
foreach {clock value} $clock_path_limits {
    if {![dict exists $limit_of $clock] || $value < [dict get $limit_of $clock]} {
        dict set limit_of $clock $value
    }
}

# a clock net without extracted parasitics would give an ideal edge
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[llength $name] != 1 || [catch {get_pins $name} driver] || $driver eq ""} {
        continue
    }
    if {[get_property $driver clocks] ne ""} {
        lappend unannotated $name
    }
}
if {![regexp {Found \d+ unannotated} $annotation]} {
    puts "result $::env(CHECK_MODE) $corner the parasitic annotation report cannot be read"
    puts "result verdict FAIL"
    exit 1
}
if {$unannotated ne {}} {
    puts "result $::env(CHECK_MODE) $corner [llength $unannotated] clock drivers have no parasitics, first [lindex $unannotated 0]"
    puts "result verdict FAIL"
    exit 1
}

proc pin_kind {pin} {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
        return sram
    }
    if {[get_property $pin is_register_clock]} {
        return register
    }
    return tree
}

proc part_of {name} {
    foreach instance $::block_instances {
        if {[string first $instance/ $name] == 0} {
            return $::block
        }
    }
    return $::env(CHECK_TOP)
}

# every leaf pin that a clock reaches in this mode: tree buffers and inverters, clock gates, muxes,
# register and latch clock pins and the SRAM clock pins
set checked 0
set unread {}
set misses {}
set worst_by_clock [dict create]
set worst_by_kind [dict create]
foreach pin [leaf_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks eq {}} {
        continue
    }
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0} {
        lappend unread $name
        continue
    }
    incr checked
    set kind "[part_of $name] [pin_kind $pin]"
    if {![dict exists $worst_by_kind $kind] || $slew > [lindex [dict get $worst_by_kind $kind] 0]} {
        dict set worst_by_kind $kind [list $slew $name]
    }
    foreach clock $clocks {
        if {![dict exists $limit_of $clock]} {
            dict set limit_of $clock none
        }
        set limit [dict get $limit_of $clock]
        if {![dict exists $worst_by_clock $clock] || $slew > [lindex [dict get $worst_by_clock $clock] 0]} {
            dict set worst_by_clock $clock [list $slew $name]
        }
        if {$limit eq "none" || $slew > $limit} {
            lappend misses [list $slew $name $clock $limit [get_full_name [get_nets -of_objects $pin]]]
        }
    }
}

# the slice's own clock pin is a hierarchical pin, so its slew is that of the first cells inside
foreach instance $block_instances {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
            lappend loads [list [get_property $pin slew_max] [get_full_name $pin]]
        }
    }
    if {$loads eq {}} {
        puts "result $instance/clk $corner no leaf load on the block's clock net"
        lappend unread $instance/clk
        continue
    }
    lassign [lindex [lsort -real -decreasing -index 0 $loads] 0] slew load
    puts [format "result %-5s %-3s block clock pin %s/clk %6.1f ps at %s" clk $corner $instance $slew $load]
}

dict for {clock limit} $limit_of {
    if {![dict exists $worst_by_clock $clock]} {
        puts "result $clock $corner clock-path limit $limit ps set on a clock that reaches no pin"
        lappend misses [list 0 none $clock $limit none]
        continue
    }
    lassign [dict get $worst_by_clock $clock] slew name
    if {$limit eq "none"} {
        puts [format "result %-5s %-3s no clock-path limit, worst %6.1f ps at %s" $clock $corner $slew $name]
    } else {
        puts [format "result %-5s %-3s limit %6.1f ps, worst %6.1f ps at %s" $clock $corner $limit $slew $name]
    }
}
foreach kind [lsort [dict keys $worst_by_kind]] {
    lassign [dict get $worst_by_kind $kind] slew name
    puts [format "result worst %-22s %-3s %6.1f ps at %s" $kind $corner $slew $name]
}
puts "result $::env(CHECK_MODE) $corner clock pins checked $checked, over the limit [llength $misses], unreadable [llength $unread]"

# every miss goes to the log, the first ones to the summary as well
set shown 40
set rank 0
foreach miss [lsort -real -decreasing -index 0 $misses] {
    lassign $miss slew name clock limit net
    set line [format "MISS %-5s %6.1f ps over %s at %s (net %s)" $clock $slew $limit $name $net]
    if {[incr rank] <= $shown} {
        puts "result $line"
    } else {
        puts $line
    }
}
if {$rank > $shown} {
    puts "result and [expr {$rank - $shown}] more misses, listed in the log"
}
foreach name [lrange $unread 0 9] {
    puts "result UNREAD no slew at $name"
}

set failed [expr {[llength $misses] + [llength $unread] > 0}]
puts "result verdict [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
