source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# final database and its parasitics
read_db $::env(ECO_SOURCE)/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ROUTE_SDC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]

# timing queries
proc slack_at {pin kind scene} {
    set path [lindex [find_timing_paths -path_delay $kind -to $pin -scenes $scene] 0]
    if {$path eq ""} { return 1e6 }
    return [sta::time_sta_ui [$path slack]]
}

proc slack_through {pin kind scene} {
    set path [lindex [find_timing_paths -path_delay $kind -through $pin -scenes $scene] 0]
    if {$path eq ""} { return 1e6 }
    return [sta::time_sta_ui [$path slack]]
}

proc endpoints_under {kind scene margin args} {
    set pins {}
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $margin {*}$args] {
        set pin [$path pin]
        if {[$pin is_top_level_port]} continue
        lappend pins [get_full_name $pin]
    }
    return $pins
}

# slacks that a change can move
proc watched {pin} {
    set cell [get_cells -of_objects [get_pins $pin]]
    set checks {}
    foreach data [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $data]} continue
        foreach {kind scene} {max slow min slow min fast} {
            lappend checks [list [get_full_name $data] $kind $scene to]
        }
    }
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        foreach {kind scene} {max slow min slow min fast} {
            lappend checks [list [get_full_name $out] $kind $scene through]
        }
    }
    return $checks
}

proc measure {checks} {
    lmap check $checks {
        lassign $check name kind scene how
        if {$how eq "to"} { slack_at [get_pins $name] $kind $scene } else { slack_through [get_pins $name] $kind $scene }
    }
}

# no watched slack below the margin or its old value
proc keeps {checks before after target_name target_kind} {
    foreach check $checks old $before new $after {
        lassign $check name kind
        if {$name eq $target_name && $kind eq $target_kind} continue
        set margin [expr {$kind eq "max" ? ($name eq $target_name ? $::setup_target : $::setup_margin) : $::hold_margin}]
        if {$new < min($old, $margin) - 0.05} { return 0 }
    }
    return 1
}

proc allowed {master} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} { return 0 }
    }
    return 1
}

# same function, drives up to x8, every threshold
# A cell grows by two sites at most: the rows near the ports are full, and a wider one was legalised up to 17 um away.
proc equivalents {master} {
    if {![regexp {^([A-Z]+[0-9]*?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> base]} { return {} }
    if {$base eq "HB1" || $base eq "HB2" || $base eq "HB3" || $base eq "HB4"} { set base BUF }
    set names {}
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_*] {
        set name [get_name $cell]
        if {![regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_(R|L|SL)\$" $name -> drive] || $drive > 8} continue
        if {$name ne $master && [allowed $name]} { lappend names $name }
    }
    set site [[lindex [$::block getRows] 0] getSite]
    set limit [expr {[[[ord::get_db] findMaster $master] getWidth] + 2 * [$site getWidth]}]
    set widths {}
    foreach name [lsort -unique $names] {
        set width [[[ord::get_db] findMaster $name] getWidth]
        if {$width <= $limit} { lappend widths [list $name $width] }
    }
    return [lmap entry [lsort -integer -index 1 $widths] { lindex $entry 0 }]
}

# cells that only this path uses
proc exclusive {inst} {
    set dbinst [$::block findInst [get_full_name $inst]]
    foreach iterm [$dbinst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} { return 0 }
    }
    return 1
}

proc location_of {pin} {
    set dbinst [$::block findInst [get_full_name [[get_pins $pin] instance]]]
    lassign [$dbinst getLocation] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# endpoint score: target met, then slack
proc score {slacks goal} {
    lassign $slacks setup hold_slow hold_fast
    if {$goal eq "setup"} {
        set short $setup
        set spare [expr {min($hold_slow, $hold_fast)}]
        set target $::setup_target
    } else {
        set short [expr {min($hold_slow, $hold_fast)}]
        set spare $setup
        set target $::hold_margin
    }
    if {$short >= $target} { return [list 1 [expr {min($spare, $short)}]] }
    return [list 0 $short]
}

proc better {a b} {
    expr {[lindex $a 0] > [lindex $b 0] || ([lindex $a 0] == [lindex $b 0] && [lindex $a 1] > [lindex $b 1] + 0.2)}
}

proc endpoint_slacks {pin} {
    set p [get_pins $pin]
    list [slack_at $p max slow] [slack_at $p min slow] [slack_at $p min fast]
}

# mend one endpoint
proc mend {pin goal} {
    set checks [watched $pin]
    set target_kind [expr {$goal eq "setup" ? "max" : "min"}]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set before [measure $checks]
        set best [score [endpoint_slacks $pin] $goal]
        if {[lindex $best 0]} return
        set choice {}

        set cells [list [get_cells -of_objects [get_pins $pin]]]
        set path [lindex [find_timing_paths -path_delay $target_kind -to [get_pins $pin] \
                              -scenes [expr {$goal eq "setup" ? "slow" : "fast"}]] 0]
        foreach point [$path points] {
            set step [$point pin]
            if {[$step is_top_level_port] || [get_property $step direction] ne "output"} continue
            set inst [$step instance]
            if {[exclusive $inst]} { lappend cells $inst }
        }
        foreach inst $cells {
            set name [get_full_name $inst]
            set master [get_property $inst ref_name]
            foreach option [equivalents $master] {
                replace_cell $name $option
                set now [score [endpoint_slacks $pin] $goal]
                if {[better $now $best] && [keeps $checks $before [measure $checks] $pin $target_kind]} {
                    set best $now
                    set choice [list resize $name $master $option]
                }
                replace_cell $name $master
            }
        }

        # buffer before the pin, register resized or not
        # The buffer is named as hold repair names its cells, so that the hold-cell share counts it.
        if {$goal eq "hold"} {
            set register [get_full_name [lindex $cells 0]]
            set register_master [get_property [lindex $cells 0] ref_name]
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $pin] \
                            -buffer_name hold -net_name hold -location [location_of $pin]]
            set name [get_full_name $buffer]
            foreach option {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
                if {$option ne [get_property [get_cells $name] ref_name]} { replace_cell $name $option }
                foreach size [concat [list $register_master] [equivalents $register_master]] {
                    if {$size ne $register_master} { replace_cell $register $size }
                    set now [score [endpoint_slacks $pin] $goal]
                    if {[better $now $best] && [keeps $checks $before [measure $checks] $pin $target_kind]} {
                        set best $now
                        set choice [list insert $name $option $register $register_master $size]
                    }
                    if {$size ne $register_master} { replace_cell $register $register_master }
                }
            }
            if {[lindex $choice 0] eq "insert"} {
                lassign $choice kind name option register register_master size
                if {$option ne [get_property [get_cells $name] ref_name]} { replace_cell $name $option }
                if {$size ne $register_master} {
                    replace_cell $register $size
                    lappend ::edited $register
                }
            } else {
                remove_buffers $buffer
            }
        }

        if {$choice eq ""} return
        if {[lindex $choice 0] eq "resize"} {
            lassign $choice kind name master option
            replace_cell $name $option
            lappend ::edited $name
        } else {
            lappend ::edited [lindex $choice 1]
        }
        puts $::report "$pin $goal $choice -> [format {setup %.1f hold %.1f / %.1f} {*}[endpoint_slacks $pin]]"
    }
}

# margins, in ps: 5 ps at every endpoint that is changed; input paths read up to 10 ps worse at sign-off than
# in the flow, where a long port wire is extracted, so setup there aims 10 ps further
set setup_margin 5
set hold_margin 5
set port_setup_margin 15

# the test enables are free here, and sign-off times their paths at the scan clock
set port_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {bist_en scan_en}} { lappend port_inputs $port }
}

proc setup_target_of {pin} {
    set from_port [llength [find_timing_paths -path_delay max -from $::port_inputs -to [get_pins $pin] -scenes slow]]
    expr {$from_port ? $::port_setup_margin : $::setup_margin}
}

proc worst_hold {pin} {
    expr {min([slack_at [get_pins $pin] min slow], [slack_at [get_pins $pin] min fast])}
}

# rounds of edits, legalisation, routing and extraction
# A round after the first starts from extracted wires, and from port budgets of the tree as it then stands.
set changed {}
remove_fillers
source $::env(FASTROUTE_TCL)
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    set edited {}

    # setup by sizing
    set setup_ends [lsort -unique [concat [endpoints_under max slow $setup_margin] \
                                          [endpoints_under max slow $port_setup_margin -from $port_inputs]]]
    foreach pin $setup_ends {
        set setup_target [setup_target_of $pin]
        puts $report "round $round $pin setup [format {%.1f hold %.1f / %.1f} {*}[endpoint_slacks $pin]]"
        mend $pin setup
    }

    # hold, worst first
    set hold_ends {}
    foreach pin [lsort -unique [concat [endpoints_under min slow $hold_margin] [endpoints_under min fast $hold_margin]]] {
        lappend hold_ends [list $pin [worst_hold $pin]]
    }
    foreach entry [lsort -real -index 1 $hold_ends] {
        set pin [lindex $entry 0]
        set setup_target [setup_target_of $pin]
        puts $report "round $round $pin hold [format {%.1f hold %.1f / %.1f} {*}[endpoint_slacks $pin]]"
        mend $pin hold
    }
    set edited [lsort -unique $edited]
    set changed [lsort -unique [concat $changed $edited]]
    puts $report "round $round changed cells [llength $edited]"
    # A trial buffer that was taken out again leaves its net without wires, so even a round that keeps
    # no change is routed.
    if {![llength $edited]} {
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
        if {[file size $::env(REPORTS_DIR)/eco_drc.rpt]} {
            close $report
            error "router violations left after the eco, see $::env(REPORTS_DIR)/eco_drc.rpt"
        }
        break
    }

    # legalise the changed cells alone
    set movable {}
    foreach name $edited {
        dict set movable [$block findInst $name] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $movable $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # The clock nets keep their wires: the router joins the moved clock pins to them, and routing a leaf net
    # anew moved the arrival at its other registers by about 1 ps.
    set nets {}
    foreach name $edited {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
        }
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts $report "round $round nets routed again [llength $nets]"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
    if {[file size $::env(REPORTS_DIR)/eco_drc.rpt]} {
        close $report
        error "router violations left after the eco, see $::env(REPORTS_DIR)/eco_drc.rpt"
    }

    # parasitics and port budgets for the next round
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
    }
    source $::env(ROUTE_SDC_TCL)
    foreach {kind scene} {max slow min slow min fast} {
        puts $report [format "round %d %s %s wns %.1f" $round $kind $scene [worst_slack -$kind -scene $scene]]
    }
}
file delete -force $::env(RESULTS_DIR)/eco.spef
puts $report "changed cells [llength $changed]"

# router count for the routed check
if {![llength $changed]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}

# every signal net with more than one pin has wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    close $report
    error "[llength $unrouted] nets have no wires after the eco: [lrange $unrouted 0 9]"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the flow's final report writes the DEF, netlist and parasitics from here
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
close $report
