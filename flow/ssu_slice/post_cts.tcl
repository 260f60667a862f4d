set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc late_arrival {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return 1e9 }
    return $arrival
}

proc center {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# sram groups: clock pins closer than 10 um to each other share one branch buffer, which
# keeps each branch wire short on these resistive layers
set srams [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL" ? $inst : [continue]}
}]
set groups {}
foreach inst $srams {
    lassign [center [[$inst findITerm clk] getBBox]] x y
    set joined {}
    set rest {}
    foreach group $groups {
        set near 0
        foreach other $group {
            lassign [center [[$other findITerm clk] getBBox]] other_x other_y
            if {abs($x - $other_x) + abs($y - $other_y) < 10} { set near 1 }
        }
        if {$near} { lappend joined {*}$group } else { lappend rest $group }
    }
    set groups [linsert $rest end [linsert $joined end $inst]]
}

# one branch for each SRAM: a fakeram clock pin is 25 fF, and two of them at the end of the 50 um climb
# to the north row's inner banks gave 49 ps of wire delay and 110 to 116 ps of slew at SS (runs B39, B41).
# A BUFx12f drives one pin, and loads the tree net about half as much as a BUFx24.
set groups [lmap group $groups { lmap inst $group { list $inst } }]
set groups [concat {*}$groups]

# tree nets of the clock's own polarity, with the place and late arrival of their driver
set clock_net [[$block findBTerm clk] getNet]
set taps [list [list $clock_net [center [[$block findBTerm clk] getBBox]] 0.0]]
set front [list [list $clock_net 0]]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} continue
            set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
            set child [$output getNet]
            if {$child eq "NULL"} continue
            set polarity [expr {[string match INV* $master] ? !$inverted : $inverted}]
            if {!$polarity} { lappend taps [list $child [center [$inst getBBox]] [late_arrival $output]] }
            lappend next [list $child $polarity]
        }
    }
    set front $next
}

set latencies [lmap pin [all_registers -clock_pins] {
    if {[[[$block findInst [get_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : [continue]}
}]
set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

# the srams are clocked this much ahead of the registers, so their input hold needs no
# buffers and their read path, which ends in a register, takes the difference
set sram_lead 50.0
set target [expr {$register_latency - $sram_lead}]
utl::info FLW 40 [format "register clock latency %.1f ps, sram target %.1f ps, %d tree nets to tap" \
    $register_latency $target [llength $taps]]

# A tree net takes at most three branch buffers: six BUFx24 on one net drove its slew to 97.3 ps at SS
# (release run of commit af089e5), against the limit of 85 ps; at two, an inner bank took an early net
# and its address path missed setup by 9 ps (run B47).
set ::branches_on {}
proc branch_count {net} {
    expr {[dict exists $::branches_on $net] ? [dict get $::branches_on $net] : 0}
}
proc best_tap {taps position target} {
    set best {}
    set best_cost 1e12
    foreach tap $taps {
        lassign $tap net place arrival
        if {[branch_count $net] >= 3} continue
        set distance [expr {abs([lindex $place 0] - [lindex $position 0]) + abs([lindex $place 1] - [lindex $position 1])}]
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    return $best
}

# Branch buffer outside the group, on the side nearest its clock pins and inside the core. It stands
# 8 um off the macros, because at 3 um it sat on the short row ends beside them, whose rails reach the
# straps at one end only, and those were the slice's worst static drop (11.6 mV, run S2).
set core [$block getCoreArea]
set branch_offset 8
set branch_delay 30.0
set branches {}
set index 0
foreach group $groups {
    set pins [lmap inst $group { $inst findITerm clk }]
    set xs [lmap iterm $pins { lindex [center [$iterm getBBox]] 0 }]
    set ys [lmap iterm $pins { lindex [center [$iterm getBBox]] 1 }]
    set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set left [expr {[tcl::mathfunc::min {*}[lmap inst $group { [$inst getBBox] xMin }]] / double($dbu) - $branch_offset}]
    set right [expr {[tcl::mathfunc::max {*}[lmap inst $group { [$inst getBBox] xMax }]] / double($dbu) + $branch_offset}]
    set bottom [expr {[tcl::mathfunc::min {*}[lmap inst $group { [$inst getBBox] yMin }]] / double($dbu) - $branch_offset}]
    set top [expr {[tcl::mathfunc::max {*}[lmap inst $group { [$inst getBBox] yMax }]] / double($dbu) + $branch_offset}]
    set sides {}
    foreach {x y} [list $left $pin_y $right $pin_y $pin_x $bottom $pin_x $top] {
        if {$x * $dbu < [$core xMin] || $x * $dbu > [$core xMax] || $y * $dbu < [$core yMin] || $y * $dbu > [$core yMax]} continue
        set blocked 0
        foreach macro $srams {
            set box [$macro getBBox]
            if {$x * $dbu > [$box xMin] - 2 * $dbu && $x * $dbu < [$box xMax] + 2 * $dbu
                && $y * $dbu > [$box yMin] - 2 * $dbu && $y * $dbu < [$box yMax] + 2 * $dbu} { set blocked 1 }
        }
        if {$blocked} continue
        lappend sides [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $x $y]
    }
    lassign [lindex [lsort -real -index 0 $sides] 0] distance x y

    set net [best_tap $taps [list $x $y] [expr {$target - $branch_delay}]]
    dict incr ::branches_on $net
    foreach iterm $pins { $iterm connect $net }
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [lmap iterm $pins { get_pins [[$iterm getInst] getName]/clk }] \
        -location [list $x $y] -buffer_name sram_clock_$index -net_name sram_clock_$index]
    lappend branches [list $buffer $pins $x $y]
    incr index
}
estimate_parasitics -placement

# second pick, with the branch delay that the first one showed
foreach branch $branches {
    lassign $branch buffer pins x y
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    set sram_arrival [expr {[tcl::mathop::+ {*}[lmap iterm $pins { late_arrival $iterm }]] / [llength $pins]}]
    set driver [lindex [lmap term [[$input getNet] getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    set delay [expr {$driver eq "" ? $sram_arrival : $sram_arrival - [late_arrival $driver]}]
    dict incr ::branches_on [$input getNet] -1
    set net [best_tap $taps [list $x $y] [expr {$target - $delay}]]
    dict incr ::branches_on $net
    $input disconnect
    $input connect $net
}
estimate_parasitics -placement

foreach branch $branches {
    lassign $branch buffer pins
    set arrivals [lmap iterm $pins { late_arrival $iterm }]
    utl::info FLW 41 [format "%s on %s drives %d sram clock pins at %.1f to %.1f ps, %.1f ps ahead of the registers" \
        [get_full_name $buffer] [[[[$block findInst [get_full_name $buffer]] findITerm A] getNet] getName] [llength $pins] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {$register_latency - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
set_dont_touch [lmap branch $branches { lindex $branch 0 }]


# port buffers: inputs under case analysis and the scan outputs stitched after placement were left
# without one, and sign-off wants a buffer between every port and its logic
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {![llength $cells] || [llength [lsearch -all -inline -not $cells BUF*]] == 0} continue
    lassign [center [$bterm getBBox]] x y
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$index]
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT"} {
        set inner [odb::dbNet_create $block port_buffer_net_$index]
        foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $inner }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        # The port's new net takes the old one's name. A logic net left with a port's name is written
        # as that port, which drives it back through the buffer.
        set name [$net getName]
        $net rename port_buffer_net_$index
        set outer [odb::dbNet_create $block $name]
        $bterm disconnect
        $bterm connect $outer
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $outer
    }
    incr index
}
global_connect
detailed_placement
utl::info FLW 42 "$index ports got a buffer"

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The test enables are left free here, so that shift paths get hold repair and the memory test's
# write data gets setup repair with the functional paths. Sign-off holds each mode by its own case analysis.
unset_case_analysis [get_ports {bist_en scan_en}]
unset_case_analysis [register_pins bist_en_q QN]
estimate_parasitics -placement

repair_timing_helper -setup

# routing took up to 12 ps of hold from port paths, so the tree step pads to 20 ps
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin 20 -verbose
set known [dict create]
foreach name $before { dict set known $name 1 }
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr hold_cells
}
set ::hold_buffer_cells $hold_cells
set ::hold_buffer_area $hold_area

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::stage_name cts
source [file join [file dirname [info script]] report_stage.tcl]
