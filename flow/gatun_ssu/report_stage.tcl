set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${::stage_name}_figures.txt w]
source [file join [file dirname [info script]] slice_insertion.tcl]

proc clock_arrival {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[scan [lindex [split [string trim $text] \n] 0] "(clk ^) r %f:%f" early late] == 2} { return [list $early $late] }
    return {}
}

# slack by corner
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts $report [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# the top's registers, the srams and the slices' own registers by corner. A slice's registers are
# taken at its clock pin's arrival plus the insertion of its views, the earliest and latest sink
# (srams included) for the range and the register mean for skew and boundary pairs.
set boundary {}
foreach slice [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "ssu_slice" ? $inst : [continue]} }] {
    foreach iterm [$slice getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
        set seen 0
        set nets [list $net]
        while {[llength $nets] && $seen < 4} {
            set next {}
            foreach net $nets {
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $slice} continue
                    if {[$iterm isInputSignal] != [$other isOutputSignal]} continue
                    set master [$inst getMaster]
                    if {[$master isSequential]} {
                        dict set boundary [$inst getName] [$slice getName]
                    } elseif {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
                        foreach term [$inst getITerms] {
                            set onward [expr {[$iterm isInputSignal] ? [$term isInputSignal] : [$term isOutputSignal]}]
                            if {$onward && [$term getNet] ne "NULL"} { lappend next [$term getNet] }
                        }
                    }
                }
            }
            set nets $next
            incr seen
        }
    }
}

foreach scene [lmap scene [sta::scenes] { $scene name }] {
    lassign [slice_insertion $scene] insertion_early insertion_late insertion_mean
    set registers {}
    set arrivals [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set name [get_name [get_cells -of_objects $pin]]
        if {[[[$block findInst $name] getMaster] isBlock]} continue
        set arrival [clock_arrival $scene $pin]
        if {![llength $arrival]} continue
        lappend registers [lindex $arrival 1]
        dict set arrivals $name [lindex $arrival 1]
    }
    set srams {}
    set slices [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set arrival [clock_arrival $scene [get_pins [$inst getName]/clk]]
        if {![llength $arrival]} continue
        if {[[$inst getMaster] getName] eq "ssu_slice"} {
            dict set slices [$inst getName] [lindex $arrival 1]
        } else {
            lappend srams [lindex $arrival 1]
        }
    }
    set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $report [format "%s top register clock latency %.1f to %.1f ps (spread %.1f ps), mean %.1f ps" $scene \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}] $register_mean]
    if {[llength $srams]} {
        puts $report [format "%s sram clock latency %.1f to %.1f ps, %.1f ps ahead of the register mean" $scene \
            [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
            [expr {$register_mean - [tcl::mathop::+ {*}$srams] / [llength $srams]}]]
    }
    set inside {}
    dict for {slice arrival} $slices {
        lappend inside [expr {$arrival + $insertion_mean}]
        puts $report [format "%s %s clock pin %.1f ps, view insertion %.1f to %.1f ps (mean %.1f), its registers %.1f to %.1f ps" $scene \
            $slice $arrival $insertion_early $insertion_late $insertion_mean \
            [expr {$arrival + $insertion_early}] [expr {$arrival + $insertion_late}]]
    }
    set all [concat $registers $inside]
    puts $report [format "%s skew through the hierarchy %.1f ps (top registers and each slice's register mean by its views)" $scene \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

    # boundary pairs: a top register against the slice registers at the other end of its wire
    set gaps {}
    dict for {name slice} $boundary {
        if {![dict exists $arrivals $name]} continue
        lappend gaps [expr {[dict get $arrivals $name] - [dict get $slices $slice] - $insertion_mean}]
    }
    if {[llength $gaps]} {
        set over [llength [lmap gap $gaps { expr {abs($gap) > 20 ? $gap : [continue]} }]]
        puts $report [format "%s boundary pairs %d, top register minus slice register %.1f to %.1f ps, %d over 20 ps" $scene \
            [llength $gaps] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $over]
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

# router figures from the logs of this run
set logs [dict create \
    cts {} \
    global_route {5_1_grt.log {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} "global route overflow"} \
    final {5_1_grt.log {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} "global route overflow"
           5_2_route.log {Number of violations = (\d+)} "router violations"}]
foreach {log pattern label} [dict get $logs $::stage_name] {
    # a stage's log keeps a temporary name while the stage runs
    set path [file join $::env(LOG_DIR) [file rootname $log].tmp.log]
    if {![file exists $path]} { set path [file join $::env(LOG_DIR) $log] }
    if {![file exists $path]} continue
    set channel [open $path]
    set found [regexp -all -inline -line $pattern [read $channel]]
    close $channel
    if {[llength $found]} { puts $report "$label [lindex $found end]" }
}
close $report
