# record every clock-path slew limit as the SDC sets it, before the design is read
set clock_path_limits {}
rename set_max_transition set_max_transition_as_read
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        set words [lsearch -all -inline -not -regexp $args {^-}]
        foreach object [lindex $words end] {
            if {[catch {get_name $object} name]} {
                set name [get_name [get_clocks $object]]
            }
            lappend ::clock_path_limits $name [lindex $words 0]
        }
    }
    set_max_transition_as_read {*}$args
}

source [file join [file dirname [info script]] check_read_design.tcl]

if {$clock_path_limits eq {}} {
    puts "result $::env(CHECK_MODE) $corner clock-path max transition is not set by this mode's SDC, so no clock pin is checked"
    puts "result verdict UNSET"
    exit 0
}

set limit_of [dict create]
foreach {clock value} $clock_path_limits {
    if {![dict exists $limit_of $clock] || $value < [dict get $limit_of $clock]} {
        dict set limit_of $clock $value
    }
}

# every leaf pin that carries a clock: tree buffers, gates, muxes and register clock pins
set checked 0
set misses {}
set worst [dict create]
foreach pin [leaf_pins] {
    set clocks [get_property $pin clocks]
    if {$clocks eq {}} {
        continue
    }
    set slew [get_property $pin slew_max]
    foreach clock $clocks {
        set name [get_name $clock]
        if {![dict exists $limit_of $name]} {
            continue
        }
        incr checked
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew [get_full_name $pin]]
        }
        if {$slew > [dict get $limit_of $name]} {
            lappend misses [list $slew [get_full_name $pin] $name]
        }
    }
}

dict for {name limit} $limit_of {
    if {![dict exists $worst $name]} {
        puts "result $name $corner limit $limit ps set on a clock that reaches no pin"
        lappend misses [list 0 none $name]
        continue
    }
    lassign [dict get $worst $name] slew pin
    puts [format "result %-5s %-3s limit %6.1f ps  worst %6.1f ps at %s" $name $corner $limit $slew $pin]
}
puts "result $corner clock pins checked $checked, over the limit [llength $misses]"
foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 19] {
    lassign $miss slew pin name
    puts [format "result MISS %-5s %6.1f ps at %s" $name $slew $pin]
}
puts "result verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]"
exit [expr {[llength $misses] ? 1 : 0}]
