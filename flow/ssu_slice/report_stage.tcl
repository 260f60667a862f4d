set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${::stage_name}_figures.txt w]

# slack by corner
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts $report [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    with_output_to_variable text [list report_clock_skew -scenes $scene -digits 1]
    puts $report [string trim $text]
    with_output_to_variable text [list report_clock_latency -scenes $scene -digits 1]
    puts $report [string trim $text]
}

# register clock latency by corner, and the sram lead over the register mean
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set registers {}
    foreach pin [all_registers -clock_pins] {
        if {[[[$block findInst [get_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {[scan [lindex [split [string trim $text] \n] 0] "(clk ^) r %f:%f" early late] == 2} { lappend registers $late }
    }
    set srams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins [$inst getName]/clk]]
        if {[scan [lindex [split [string trim $text] \n] 0] "(clk ^) r %f:%f" early late] == 2} { lappend srams $late }
    }
    set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $report [format "%s register clock latency %.1f to %.1f ps (spread %.1f ps), mean %.1f ps" $scene \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}] $register_mean]
    if {[llength $srams]} {
        puts $report [format "%s sram clock latency %.1f to %.1f ps, %.1f ps ahead of the register mean" $scene \
            [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
            [expr {$register_mean - [tcl::mathop::+ {*}$srams] / [llength $srams]}]]
    }
}

# cells and area
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[string match CORE_SPACER [$master getType]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells %d, cell area %.1f um2, utilization %.1f%%" $cells $cell_area \
    [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
if {[info exists ::hold_buffer_area]} {
    puts $report [format "hold repair cells %d, %.1f um2, %.2f%% of cell area" $::hold_buffer_cells $::hold_buffer_area \
        [expr {100 * $::hold_buffer_area / $cell_area}]]
}
close $report
