# One side of the timing-model correlation (check_model.py): the slack at each port of a level, either flat on
# its routed netlist and parasitics (CHECK_MODEL_SIDE = flat) or through its timing model, instantiated in a
# wrapper with the same ports (CHECK_MODEL_SIDE = model). Both sides read the same port constraints.
#
# Printed lines: "result port DIRECTION NAME SETUP_OR_MAX_SLACK HOLD_OR_MIN_SLACK" for each port bit that no
# clock enters; "result clock CLOCK PORT SLEW LATE EARLY" with the slew and the rising edge's arrivals at the
# clock's port or model pin (a port's driver delay shows at its loads, a model pin's at the pin); on the flat
# side "result tree CLOCK SENSE EARLIEST LATEST", the early and late arrival of the clock's rising edge at
# its registers' clock pins, from that edge at the port, for the registers that see it as a rise (positive)
# and as a fall (negative); and "result verdict PASS" once all is printed.

set side $::env(CHECK_MODEL_SIDE)
if {$side eq "flat"} {
    source [file join [file dirname [info script]] check_read_design.tcl]
} elseif {$side eq "model"} {
    set corner $::env(CHECK_CORNER)
    set library_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
        }
        read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach size {256x32 64x28 256x256} {
        read_liberty $library_dir/fakeram7_$size.lib
    }
    read_liberty $::env(CHECK_MODEL_LIB)
    read_verilog $::env(CHECK_MODEL_WRAPPER)
    link_design $::env(CHECK_TOP)
    set ::clock_tree_built 1
    foreach sdc $::env(CHECK_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
} else {
    puts "result verdict FAIL CHECK_MODEL_SIDE is $side, not flat or model"
    exit 1
}

proc figure {value} {
    if {[string is double -strict $value] && abs($value) < 1e6} { return [format %.2f $value] }
    return INF
}

# the ports that clocks enter, and the pin of the model that each feeds
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        lappend clock_ports $port
        if {$side eq "model"} {
            set pin [get_pins $::env(CHECK_MODEL_INSTANCE)/$port]
        } else {
            set pin [get_ports $port]
        }
        puts "result clock [get_name $clock] $port [figure [get_property $pin slew_max]] [figure [get_property $pin arrival_max_rise]] [figure [get_property $pin arrival_min_rise]]"
    }
}

set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    puts "result port $direction $name [figure [get_property $port slack_max]] [figure [get_property $port slack_min]]"
    incr count
}
if {$count == 0} {
    puts "result verdict FAIL no port with timing"
    exit 1
}

# The rising edge at the port reaches a register's clock pin as a rise (sense positive) or, behind an
# inverter, as a fall (negative); the transition from the falling edge comes half a period later, so the
# later of a pin's two late arrivals tells the sense.
if {$side eq "flat"} {
    foreach clock [all_clocks] {
        set port [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
        set arrivals {positive {} negative {}}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set values {}
            foreach kind {min max} {
                foreach edge {rise fall} {
                    set value [get_property $pin arrival_${kind}_$edge]
                    if {![string is double -strict $value] || abs($value) > 1e6} { set values {}; break }
                    dict set values $kind$edge $value
                }
                if {$values eq {}} break
            }
            if {[dict size $values] != 4} continue
            if {[dict get $values maxrise] > [dict get $values maxfall]} {
                dict lappend arrivals negative [list [dict get $values minfall] [dict get $values maxfall]]
            } else {
                dict lappend arrivals positive [list [dict get $values minrise] [dict get $values maxrise]]
            }
        }
        dict for {sense pairs} $arrivals {
            if {![llength $pairs]} continue
            # from the rising edge at the port, after its driver
            set earliest [expr {[tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]] - [get_property $port arrival_min_rise]}]
            set latest [expr {[tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]] - [get_property $port arrival_max_rise]}]
            puts "result tree [get_name $clock] $sense [figure $earliest] [figure $latest]"
        }
    }
}
puts "result verdict PASS"
