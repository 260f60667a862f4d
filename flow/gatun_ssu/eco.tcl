source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# final database, with a mode for each constraint set
# Constraints read over those of another mode keep its exceptions (the func false paths on the resets hid
# their hold in shift), so every mode keeps its own scenes and is read once into them.
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set test_modes {shift capture}
set_mode func
foreach mode $test_modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode slew
define_scene slew_slow -mode slew -liberty $::env(SLOW_LIB_FILES)

proc read_parasitics {file} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $file
    }
}

# The slew mode has every case analysis on the test ports removed: timing repair sizes down the drivers
# of nets that a test port holds constant, and sign-off judges the slew of every net.
proc read_constraints {} {
    set_mode func
    source $::env(ROUTE_SDC_TCL)
    foreach mode $::test_modes {
        set_mode $mode
        source $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_$mode.sdc
        set_propagated_clock [all_clocks]
    }
    set_mode slew
    source $::env(TIMING_SDC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports {scan_mode scan_en}]
    unset_case_analysis [register_pins u_mbist?.bist_en QN 5]
    set_mode func
}

read_parasitics $::env(ECO_SOURCE)/6_final.spef
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]

# margins, in ps
# Port hold in the test modes aims 10 ps over the hold margin, as port setup does in the slice, because
# the port budgets count from a reference register that sign-off picks again in its own session.
# Setup aims at 5 ps on port paths as well, since the flow read the AXI read data 10 ps worse than sign-off.
set setup_margin 5
set hold_margin 5
# Paths launched by a cache sram aim at 10 ps. Each sram branch buffer drives two clock pins, and the flow
# read such paths up to 6.9 ps better than sign-off, all of it in the launch clock (B61: upper_data[26]
# +5.3 ps in the flow, -1.6 ps at sign-off).
set sram_setup_margin 10
set setup_targets [dict create]
set port_setup_margin 15
set port_hold_margin 15
set slew_limit 320
set slew_target [expr {0.9 * $slew_limit}]

set port_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk pclk tck}} { lappend port_inputs $port }
}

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

proc test_hold {pin} {
    set worst 1e6
    foreach mode $::test_modes {
        foreach corner {slow fast} {
            set worst [expr {min($worst, [slack_at [get_pins $pin] min ${mode}_$corner])}]
        }
    }
    return $worst
}

proc measure {checks} {
    lmap check $checks {
        lassign $check name kind scene how
        if {$how eq "to"} { slack_at [get_pins $name] $kind $scene } else { slack_through [get_pins $name] $kind $scene }
    }
}

# no watched slack below its margin or its old value
proc keeps {checks before after} {
    foreach check $checks old $before new $after {
        set margin [lindex $check 4]
        if {$new < min($old, $margin) - 0.05} { return 0 }
    }
    return 1
}

proc func_checks {pin how setup} {
    list [list $pin max slow $how $setup] [list $pin min slow $how $::hold_margin] [list $pin min fast $how $::hold_margin]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc location_of {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc allowed {master} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} { return 0 }
    }
    return 1
}

# same function, stronger, every threshold, at most four sites wider
proc stronger {master} {
    if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive]} { return {} }
    set own [expr {[string match p* $drive] ? 0.5 : [string trimright $drive f]}]
    set site [[lindex [$::block getRows] 0] getSite]
    set limit [expr {[[[ord::get_db] findMaster $master] getWidth] + 4 * [$site getWidth]}]
    set found {}
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_*] {
        set name [get_name $cell]
        if {![regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_(R|L|SL)\$" $name -> size] || $size <= $own} continue
        if {![allowed $name]} continue
        set width [[[ord::get_db] findMaster $name] getWidth]
        if {$width <= $limit} { lappend found [list $name $width] }
    }
    return [lmap entry [lsort -integer -index 1 [lsort -unique $found]] { lindex $entry 0 }]
}

# pins over the slew target in the slew mode, by net
proc slew_nets {} {
    set_mode slew
    set_max_transition $::slew_target [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators -scenes slew_slow }
    set_mode func
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set net_name [get_full_name $net]
        # clock nets are the tree's; a buffer here moves every register below it (run A6)
        set db_net [$::block findNet $net_name]
        if {$db_net ne "NULL" && ([$db_net getSigType] eq "CLOCK" || [regexp {^clknet_|clock} $net_name])} continue
        if {![dict exists $nets $net_name] || [dict get $nets $net_name] < $slew} { dict set nets $net_name $slew }
    }
    return $nets
}

proc net_slew {net_name} {
    set_mode slew
    with_output_to_variable text { report_check_types -max_slew -net [get_nets $net_name] -max_count 1000 -scenes slew_slow }
    set_mode func
    set worst 0
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+} $line -> slew]} { set worst [expr {max($worst, $slew)}] }
    }
    return $worst
}

# slew: a stronger driver, else a buffer after it
proc mend_slew {net_name slew} {
    set net [$::block findNet $net_name]
    set driver [driver_of $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    set checks [func_checks [pin_name $driver] through $::setup_margin]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        lappend checks {*}[func_checks [pin_name $iterm] through $::setup_margin]
    }
    set before [measure $checks]
    puts $::report "slew $net_name [format %.1f $slew] ps, driver [$inst getName] [[$inst getMaster] getName]"

    # A block's output slew is set by its own driver: a buffer beside its pin left the slew as it was.
    if {[[$inst getMaster] isBlock]} {
        puts $::report "  left, driven by a block"
        return
    }
    # The tree step holds the drivers of nets that a test port keeps constant, so that later repairs leave
    # them strong. The hold is lifted for this edit and put back after it.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    try {
        set master [[$inst getMaster] getName]
        foreach option [stronger $master] {
            replace_cell [$inst getName] $option
            set now [net_slew $net_name]
            if {$now <= $::slew_target && [keeps $checks $before [measure $checks]]} {
                lappend ::edited [$inst getName]
                puts $::report "  resize [$inst getName] $master -> $option, [format %.1f $now] ps"
                return
            }
            replace_cell [$inst getName] $master
        }

        # buffer beside the driver, for all its loads
        set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $net_name] \
                        -location [location_of $driver] -buffer_name slew -net_name slew]
        set name [get_full_name $buffer]
        foreach option {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} {
            if {$option ne [get_property [get_cells $name] ref_name]} { replace_cell $name $option }
            set now [net_slew [get_full_name [get_nets -of_objects [get_pins $name/Y]]]]
            set upstream [net_slew $net_name]
            if {max($now, $upstream) <= $::slew_target && [keeps $checks $before [measure $checks]]} {
                lappend ::edited $name
                puts $::report "  buffer $name $option, [format %.1f [expr {max($now, $upstream)}]] ps"
                return
            }
        }
        remove_buffers $buffer
        puts $::report "  left, no size or buffer keeps the watched slacks"
    } finally {
        $inst setDoNotTouch $held
    }
}

# same function, drives up to x8, every threshold, at most two sites wider
proc equivalents {master} {
    if {![regexp {^([A-Z]+[0-9]*?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> base]} { return {} }
    if {$base in {HB1 HB2 HB3 HB4}} { set base BUF }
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

# A cell on the path whose output has one load may be sized even where its input net is shared, and the
# net's other loads are then watched too, since a larger cell loads that net more. On B60 a BUFx2 of the
# long read data wire from a cache sram, behind a buffer with two loads, took 66 ps and left its
# readout register 0.6 ps short at sign-off.
proc sizable {inst} {
    set dbinst [$::block findInst [get_full_name $inst]]
    if {[$dbinst isDoNotTouch]} { return "" }
    set watched {}
    foreach iterm [$dbinst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terms <= 2} continue
        if {[$iterm isOutputSignal] || [llength [$net getBTerms]]} { return "" }
        foreach other [$net getITerms] {
            if {$other ne $iterm && [$other isInputSignal]} { lappend watched [pin_name $other] }
        }
    }
    return [list sizable $watched]
}

# slacks that a change at a register can move, in func and in the test modes
proc register_checks {pin} {
    set cell [get_cells -of_objects [get_pins $pin]]
    set checks {}
    foreach data [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $data]} continue
        lappend checks {*}[func_checks [get_full_name $data] to $::setup_margin]
        foreach mode $::test_modes {
            foreach corner {slow fast} { lappend checks [list [get_full_name $data] min ${mode}_$corner to $::port_hold_margin] }
        }
    }
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        lappend checks {*}[func_checks [get_full_name $out] through $::setup_margin]
    }
    return $checks
}

# setup by sizing the register and the cells on its path whose output it alone uses
proc mend_setup {pin} {
    set checks [register_checks $pin]
    set target [expr {[dict exists $::setup_targets $pin] ? [dict get $::setup_targets $pin] : $::setup_margin}]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set best [slack_at [get_pins $pin] max slow]
        if {$best >= $target} return
        set cells [list [get_cells -of_objects [get_pins $pin]]]
        set watched $checks
        set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -scenes slow] 0]
        foreach point [$path points] {
            set step [$point pin]
            if {[$step is_top_level_port] || [get_property $step direction] ne "output"} continue
            set inst [$step instance]
            set found [sizable $inst]
            if {$found eq ""} continue
            lappend cells $inst
            foreach load [lindex $found 1] { lappend watched {*}[func_checks $load through $::setup_margin] }
        }
        set before [measure $watched]
        set choice {}
        foreach inst $cells {
            set name [get_full_name $inst]
            set master [get_property $inst ref_name]
            foreach option [equivalents $master] {
                replace_cell $name $option
                set now [slack_at [get_pins $pin] max slow]
                if {$now > $best + 0.2 && [keeps $watched $before [measure $watched]]} {
                    set best $now
                    set choice [list $name $master $option]
                }
                replace_cell $name $master
            }
        }
        if {$choice eq ""} {
            puts $::report "  $pin left at [format %.1f [slack_at [get_pins $pin] max slow]] ps, no size keeps the watched slacks"
            return
        }
        lassign $choice name master option
        replace_cell $name $option
        lappend ::edited $name
        puts $::report "  $pin resize $name $master -> $option, setup [format %.1f $best] ps"
    }
}

# func setup ends under the margin; latches borrow, so their data pins read 0 and are left out
proc setup_ends {} {
    set pins {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $::sram_setup_margin] {
        set pin [$path pin]
        if {[$pin is_top_level_port]} continue
        if {[string match DLL* [get_property [$pin instance] ref_name]] || [string match DHL* [get_property [$pin instance] ref_name]]} continue
        set start [$path startpoint]
        set target $::setup_margin
        if {![$start is_top_level_port] && [string match fakeram* [get_property [$start instance] ref_name]]} {
            set target $::sram_setup_margin
        }
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack >= $target} continue
        dict set ::setup_targets [get_full_name $pin] $target
        lappend pins [get_full_name $pin] $slack
    }
    return $pins
}

# port hold in the test modes: delay cells before the endpoint, the smallest that reaches the margin
set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
                 HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [lmap cell $delay_cells { get_lib_cells */$cell }]

proc mend_port_hold {pin} {
    for {set stage 0} {$stage < 3} {incr stage} {
        set hold [test_hold $pin]
        if {$hold >= $::port_hold_margin} return
        set iterm [[$::block findInst [get_name [get_cells -of_objects [get_pins $pin]]]] findITerm [lindex [split $pin /] end]]
        set driver [driver_of [$iterm getNet]]
        set setup [expr {[llength [find_timing_paths -path_delay max -from $::port_inputs -to [get_pins $pin] -scenes slow]] ? \
                             $::port_setup_margin : $::setup_margin}]
        set checks [func_checks $pin to $setup]
        foreach mode $::test_modes { lappend checks [list $pin max ${mode}_slow to $::setup_margin] }
        if {$driver ne ""} { lappend checks {*}[func_checks [pin_name $driver] through $::setup_margin] }
        set before [measure $checks]

        # The buffer is named as hold repair names its cells, so that the hold-cell share counts it.
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
                        -location [location_of $iterm] -buffer_name hold -net_name hold]
        set name [get_full_name $buffer]
        set choice {}
        set best $hold
        foreach option $::delay_cells {
            if {$option ne [get_property [get_cells $name] ref_name]} { replace_cell $name $option }
            set now [test_hold $pin]
            if {$now > $best + 0.2 && [keeps $checks $before [measure $checks]]} {
                set choice $option
                set best $now
                if {$now >= $::port_hold_margin} break
            }
        }
        if {$choice eq ""} {
            remove_buffers $buffer
            puts $::report "  $pin left at [format %.1f $hold] ps, no delay cell keeps the watched slacks"
            mend_path_hold $pin
            return
        }
        if {$choice ne [get_property [get_cells $name] ref_name]} { replace_cell $name $choice }
        lappend ::edited $name
        puts $::report "  $pin $name $choice, test-mode hold [format {%.1f -> %.1f} $hold $best] ps"
    }
}

# Port hold at the port itself: where an endpoint's other paths leave no setup for a delay cell before it,
# a delay cell on the input port's net, ahead of all its loads, delays only the paths from that port. On the
# first top built from the views with the sign-off's parasitics (B57), m_axi_arready reached u_scache's state
# registers with 0.4 ps of hold at FF in func, which flat timing read as -5.7 ps, and no delay cell before
# those registers kept their setup.
proc port_hold_scenes {} {
    return [concat fast [lmap mode $::test_modes { list ${mode}_slow ${mode}_fast }]]
}

proc port_slack {port kind} {
    set scenes [expr {$kind eq "min" ? [concat {*}[port_hold_scenes]] : [concat slow [lmap mode $::test_modes { list ${mode}_slow }]]}]
    set worst 1e6
    foreach scene $scenes {
        set path [lindex [find_timing_paths -path_delay $kind -from [get_ports $port] -scenes $scene] 0]
        if {$path ne ""} { set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}] }
    }
    return $worst
}

proc port_hold_starts {} {
    set starts {}
    foreach scene [concat {*}[port_hold_scenes]] {
        foreach path [find_timing_paths -path_delay min -from $::port_inputs -scenes $scene \
                          -group_path_count 1000 -endpoint_path_count 1 -slack_max $::port_hold_margin] {
            set start [get_property $path startpoint]
            if {![$start is_top_level_port]} continue
            set name [get_full_name $start]
            set slack [sta::time_sta_ui [$path slack]]
            if {![dict exists $starts $name] || [dict get $starts $name] > $slack} { dict set starts $name $slack }
        }
    }
    return [lsort -real -stride 2 -index 1 $starts]
}

proc mend_port_side_hold {port} {
    set hold [port_slack $port min]
    if {$hold >= $::port_hold_margin} return
    set setup [port_slack $port max]
    # the port's net is dont_touch, so the cell goes behind the port buffer, ahead of all that it drives
    set net [[$::block findBTerm $port] getNet]
    set buffers [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {[llength $buffers] != 1} {
        puts $::report "  port $port left at [format %.1f $hold] ps, its net has [llength $buffers] loads, not one buffer"
        return
    }
    set output ""
    foreach iterm [[lindex $buffers 0] getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} return
    set loads [lmap iterm [[$output getNet] getITerms] { if {[$iterm isInputSignal]} { pin_name $iterm } else continue }]
    if {![llength $loads]} return
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $loads] \
                    -location [location_of $output] -buffer_name hold -net_name hold]
    set name [get_full_name $buffer]
    set choice {}
    set best $hold
    foreach option $::delay_cells {
        if {$option ne [get_property [get_cells $name] ref_name]} { replace_cell $name $option }
        set now [port_slack $port min]
        if {$now > $best + 0.2 && [port_slack $port max] >= min($setup, $::port_setup_margin) - 0.05} {
            set choice $option
            set best $now
            if {$now >= $::port_hold_margin} break
        }
    }
    if {$choice eq ""} {
        remove_buffers $buffer
        puts $::report "  port $port left at [format %.1f $hold] ps, no delay cell keeps its setup"
        return
    }
    if {$choice ne [get_property [get_cells $name] ref_name]} { replace_cell $name $choice }
    lappend ::edited $name
    puts $::report "  port $port $name $choice, hold [format {%.1f -> %.1f} $hold $best] ps, setup from the port [format %.1f $setup] -> [format %.1f [port_slack $port max]] ps"
}

# Where the endpoint takes no delay cell, one goes before a pin further up the worst hold path, the nearest
# to the endpoint through which every path has setup to spare; on B57 the short paths from m_axi_arready
# shared their last gates with setup paths that had none.
proc pin_hold {pin} {
    set worst 1e6
    foreach scene [concat {*}[port_hold_scenes]] {
        set worst [expr {min($worst, [slack_at [get_pins $pin] min $scene])}]
    }
    return $worst
}

proc mend_path_hold {pin} {
    set worst ""
    set worst_slack 1e6
    foreach scene [concat {*}[port_hold_scenes]] {
        set path [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -scenes $scene] 0]
        if {$path eq ""} continue
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < $worst_slack} {
            set worst $path
            set worst_slack $slack
        }
    }
    if {$worst eq "" || $worst_slack >= $::port_hold_margin} return
    set names [lmap point [get_property $worst points] { get_full_name [get_property $point pin] }]
    set setup_scenes [concat slow [lmap mode $::test_modes { list ${mode}_slow }]]
    foreach name [lreverse [lrange $names 1 end-1]] {
        set load [get_pins -quiet $name]
        if {$load eq "" || [get_property $load direction] ne "input"} continue
        set through [tcl::mathfunc::min {*}[lmap scene $setup_scenes { slack_through $load max $scene }]]
        if {$through < $::setup_margin + 5} {
            puts $::report "    $name has [format %.1f $through] ps of setup through it"
            continue
        }
        # the paths through the pin keep the plain setup margin of 5 ps, where port paths otherwise aim at
        # 15 ps: on B57 the short and the long paths of m_axi_arready shared every gate, with 10.8 to 20 ps
        # of setup, and sign-off and flat timing judge the trade
        set checks [lmap scene $setup_scenes { list $name max $scene through $::setup_margin }]
        lappend checks [list $pin max slow to $::setup_margin]
        set before [measure $checks]
        set iterm [[$::block findInst [get_name [get_cells -of_objects $load]]] findITerm [lindex [split $name /] end]]
        # a port's net is dont_touch
        if {[llength [[$iterm getNet] getBTerms]]} continue
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load \
                        -location [location_of $iterm] -buffer_name hold -net_name hold]
        set cell [get_full_name $buffer]
        set hold [pin_hold $pin]
        set choice {}
        set best $hold
        foreach option $::delay_cells {
            if {$option ne [get_property [get_cells $cell] ref_name]} { replace_cell $cell $option }
            set now [pin_hold $pin]
            if {$now > $best + 0.2 && [keeps $checks $before [measure $checks]]} {
                set choice $option
                set best $now
                if {$now >= $::port_hold_margin} break
            }
        }
        if {$choice eq ""} {
            remove_buffers $buffer
            continue
        }
        if {$choice ne [get_property [get_cells $cell] ref_name]} { replace_cell $cell $choice }
        lappend ::edited $cell
        puts $::report "  $pin $cell $choice before $name, hold [format {%.1f -> %.1f} $hold $best] ps, setup through it [format %.1f $through] ps"
        return
    }
    puts $::report "  $pin left at [format %.1f $worst_slack] ps, no pin of its worst hold path takes a delay cell"
}

proc port_hold_ends {} {
    set ends {}
    foreach mode $::test_modes {
        foreach corner {slow fast} {
            foreach path [find_timing_paths -path_delay min -from $::port_inputs -scenes ${mode}_$corner \
                              -group_path_count 1000 -endpoint_path_count 1 -slack_max $::port_hold_margin] {
                set pin [$path pin]
                if {[$pin is_top_level_port]} continue
                set name [get_full_name $pin]
                set slack [sta::time_sta_ui [$path slack]]
                if {![dict exists $ends $name] || [dict get $ends $name] > $slack} { dict set ends $name $slack }
            }
        }
    }
    return [lsort -real -stride 2 -index 1 $ends]
}

proc figures {tag} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        if {$scene eq "slew_slow"} continue
        puts $::report [format "%s %s setup wns %.1f hold wns %.1f" $tag $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

# rounds of edits, legalisation, routing and extraction
set changed {}
figures before
remove_fillers
source $::env(FASTROUTE_TCL)

source [file join [file dirname [info script]] clock_balance.tcl]
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    lassign [clock_balance] edited nets
    set changed [lsort -unique [concat $changed $edited]]
    if {![llength $nets]} {
        global_route -end_incremental
        break
    }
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
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts $report "clock balance $round: [llength $edited] cells in, [llength $nets] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco.spef
    read_parasitics $::env(RESULTS_DIR)/eco.spef
    read_constraints
    figures "clock balance $round"
}
source [file join [file dirname [info script]] hold_recovery.tcl]
global_route -start_incremental
lassign [recover_hold_cells 15] nets placed
if {[llength $placed]} {
    set movable {}
    foreach name $placed {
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
}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "hold recovery: [llength $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
if {[file size $::env(REPORTS_DIR)/eco_drc.rpt]} {
    close $report
    error "router violations left after the hold recovery, see $::env(REPORTS_DIR)/eco_drc.rpt"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
read_parasitics $::env(RESULTS_DIR)/eco.spef
read_constraints
figures "hold recovery"

for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    set edited {}

    foreach {pin slack} [setup_ends] {
        puts $report "round $round setup $pin [format %.1f $slack] ps"
        mend_setup $pin
    }
    dict for {net slew} [slew_nets] {
        mend_slew $net $slew
    }
    foreach {pin slack} [port_hold_ends] {
        puts $report "round $round port hold $pin [format %.1f $slack] ps"
        mend_port_hold $pin
    }
    foreach {port slack} [port_hold_starts] {
        puts $report "round $round port-side hold $port [format %.1f $slack] ps"
        mend_port_side_hold $port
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

    # clock nets keep their wires, as in the slice's own eco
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
    read_parasitics $::env(RESULTS_DIR)/eco.spef
    read_constraints
    figures "round $round"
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
