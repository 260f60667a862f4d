source [file join [file dirname [info script]] check_read_design.tcl]

set mode $::env(CHECK_MODE)
set misses 0

# setup and hold over both levels
foreach {check delay} {setup max hold min} {
    set slack [sta::worst_slack_cmd $delay]
    if {abs($slack) > 1e-3} {
        puts "result $mode $corner $check no constrained path"
        incr misses
        continue
    }
    set slack [sta::time_sta_ui $slack]
    set verdict [expr {$slack >= 0 ? "ok" : "MISS"}]
    if {$verdict eq "MISS"} {
        incr misses
    }
    puts [format "result %-7s %-3s %-5s worst slack %8.1f ps  %s" $mode $corner $check $slack $verdict]
    report_checks -path_delay $delay -group_path_count 10 -format end
    report_checks -path_delay $delay -fields {slew capacitance fanout} -digits 1
}

proc clock_pin_of {pin} {
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $candidate is_register_clock]} {
            return $candidate
        }
    }
    return ""
}

proc registers {pins} {
    set result {}
    foreach pin $pins {
        set clock_pin [expr {[get_property $pin is_register_clock] ? $pin : [clock_pin_of $pin]}]
        if {$clock_pin ne ""} {
            lappend result $clock_pin
        }
    }
    return $result
}

# boundary register pairs, at the fast corner of one mode
set pair_mode func
if {[info exists ::env(CHECK_PAIR_MODE)]} {
    set pair_mode $::env(CHECK_PAIR_MODE)
}
if {$block_instances ne {} && $corner eq "FF" && $mode eq $pair_mode} {
    set pair_limit $::env(CHECK_PAIR_PS)
    set crossings 0
    set pairs 0
    set unregistered {}
    set over {}
    set worst 0.0
    foreach instance $block_instances {
        foreach pin [get_pins $instance/*] {
            set direction [get_property $pin direction]
            if {$direction eq "input"} {
                set outside [registers [get_fanin -to $pin -startpoints_only -flat]]
                set inside {}
                if {$outside ne {}} {
                    set inside [registers [get_fanout -from $pin -endpoints_only -flat]]
                }
            } else {
                set inside [registers [get_fanin -to $pin -startpoints_only -flat]]
                set outside {}
                if {$inside ne {}} {
                    set outside [registers [get_fanout -from $pin -endpoints_only -flat]]
                }
            }
            if {$outside eq {} || $inside eq {}} {
                lappend unregistered [get_full_name $pin]
                continue
            }
            incr crossings
            set pin_worst 0.0
            foreach a $outside {
                foreach b $inside {
                    incr pairs
                    set difference [expr {abs([get_property $a arrival_max_rise] - [get_property $b arrival_max_rise])}]
                    if {$difference > $pin_worst} {
                        set pin_worst $difference
                        set pin_pair "[get_full_name $a] [get_full_name $b]"
                    }
                }
            }
            set worst [expr {max($worst, $pin_worst)}]
            if {$pin_worst > $pair_limit} {
                lappend over [list $pin_worst [get_full_name $pin] $pin_pair]
            }
        }
    }
    puts [format "result %-7s %-3s boundary crossings %d, register pairs %d, worst clock difference %.1f ps, limit %s ps, over %d" \
              $mode $corner $crossings $pairs $worst $pair_limit [llength $over]]
    puts "result $mode $corner block pins without a register on both sides [llength $unregistered]: [lrange [lsort $unregistered] 0 11]"
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
        lassign $item difference pin pair
        puts [format "result MISS %6.1f ps at %s (%s)" $difference $pin $pair]
    }
    if {$crossings == 0} {
        puts "result $mode $corner no registered boundary crossing found"
        incr misses
    }
    incr misses [llength $over]
}

puts "result verdict [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
