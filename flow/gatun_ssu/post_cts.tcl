set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# far registers to nearer leaves and weak tree buffers upsized, before any balancing reads the tree
source [file join [file dirname [info script]] clock_leaves.tcl]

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

proc mean_arrival {pins} {
    set arrivals [lmap pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : [continue]}
    }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# slice trunk
# The slices' clock pins lie on one line at their bottom edges, above the clock entry. A repeater in the
# channel under each slice drives the next one up and a tap for its slice.
set slices [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "ssu_slice" ? [$inst getName] : [continue]} }]]
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set stops {}
foreach slice $slices {
    set box [[$block findInst $slice] getBBox]
    set below [$core yMin]
    foreach other $slices {
        set top [[[$block findInst $other] getBBox] yMax]
        if {$top <= [$box yMin] && $top > $below} { set below $top }
    }
    lassign [center [[[$block findInst $slice] findITerm clk] getBBox]] x y
    lappend stops [list $slice $x [expr {($below + [$box yMin]) / 2.0 / $dbu}]]
    [[$block findInst $slice] findITerm clk] connect $clock_net
}
set stops [lsort -real -decreasing -index 2 $stops]
set loads {}
set slice_cells {}
foreach stop $stops {
    lassign $stop slice x y
    set tap [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $slice/clk] -location [list [expr {$x + 3.0}] [expr {$y + 2.0}]] \
        -buffer_name ${slice}_clock -net_name ${slice}_clock]
    lappend slice_cells [get_full_name $tap]
    lappend loads [get_full_name $tap]/A
    set repeater [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins [get_pins $loads] -location [list $x $y] \
        -buffer_name slice_clock_trunk -net_name slice_clock_trunk]
    lappend slice_cells [get_full_name $repeater]
    set loads [list [get_full_name $repeater]/A]
}

# over the slices only m7 is free, so the trunk is held to m6 and m7, where the estimates then price it
set trunk_nets [lsort -unique [lmap cell $slice_cells { get_nets -of_objects [get_pins $cell/A] }]]
if {[info exists ::env(ESTIMATE_RULES_TCL)]} {
    route_on_top_layers $trunk_nets
}
estimate_parasitics -placement

# Each slice's own insertion (its registers' mean) is more than the top needs to reach its registers, so
# the register tree waits behind delay buffers at its root until its mean insertion is the latest slice
# pin's plus that of the slice. The earlier slices are then delayed to the same point.
source [file join [file dirname [info script]] slice_insertion.tcl]
lassign [slice_insertion slow] slice_early slice_late slice_mean
set registers [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
    expr {[[[$block findInst [get_name [get_cells -of_objects $pin]]] getMaster] isBlock] ? [continue] : $pin}
}]
set slice_pins [lmap slice $slices { get_pins $slice/clk }]
set latest [tcl::mathfunc::max {*}[lmap pin $slice_pins { get_property $pin arrival_max_rise }]]
set register_mean [mean_arrival $registers]
set register_target [expr {$latest + $slice_mean}]
utl::info FLW 55 [format "register tree %.1f ps, latest slice pin %.1f ps, slice insertion %.1f ps" $register_mean $latest $slice_mean]
set count 0
lassign [center [[$block findInst $::clock_register_root] getBBox]] x y
while {$register_mean < $register_target - 10.0 && $count < 16} {
    lappend slice_cells [get_full_name [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $::clock_register_root/A] \
        -location [list [expr {$x + 3.0 + $count}] $y] -buffer_name clock_registers_delay -net_name clock_registers_delay]]
    estimate_parasitics -placement
    set register_mean [mean_arrival $registers]
    incr count
}
utl::info FLW 56 [format "register tree at %.1f ps with %d delay buffers at its root" $register_mean $count]
set slice_target [expr {$register_mean - $slice_mean}]

# The delays at the slices' pins are SLVT buffers, since they stand in for trunk that the nearer slices
# lack, and must shrink from SS to FF as the trunk and the register tree do (SS/FF delay about 1.6 in
# the library's tables) rather than as RVT buffers (about 1.9). With BUFx4f RVT the pins met within
# 13 ps at SS but spread over 31 ps at FF, the slice with six delays first (layout B50). A BUFx16f SLVT
# adds about 12 ps at SS, so a pin within 6 ps of its target is nearest.
foreach slice $slices {
    set pin [get_pins $slice/clk]
    set count 0
    lassign [center [[[$block findInst $slice] findITerm clk] getBBox]] x y
    while {[get_property $pin arrival_max_rise] < $slice_target - 6.0 && $count < 24} {
        lappend slice_cells [get_full_name [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pin \
            -location [list [expr {$x + 6.0 + $count}] [expr {$y - 3.0}]] -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay]]
        estimate_parasitics -placement
        incr count
    }
    utl::info FLW 52 [format "%s clock pin at %.1f ps with %d delay buffers, target %.1f ps; at FF %.1f ps" \
        $slice [get_property $pin arrival_max_rise] $count $slice_target [get_property $pin arrival_min_rise]]
}
set_dont_touch [concat $slice_cells $::clock_register_root]

# sram groups, with one branch buffer for clock pins closer than 20 um (the two srams of a
# mirrored pair face one pin channel)
set srams [lmap inst [$block getInsts] {
    expr {[string match fakeram* [[$inst getMaster] getName]] && [[$inst findITerm clk] getNet] eq "NULL" ? $inst : [continue]}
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
            if {abs($x - $other_x) + abs($y - $other_y) < 20} { set near 1 }
        }
        if {$near} { lappend joined {*}$group } else { lappend rest $group }
    }
    set groups [linsert $rest end [linsert $joined end $inst]]
}

# tree nets of the clock's own polarity, with the place and late arrival of their driver
proc tree_taps {block} {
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
                if {![string match BUF* $master] && ![string match *INV* $master]} continue
                set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
                set child [$output getNet]
                if {$child eq "NULL"} continue
                set polarity [expr {[string match *INV* $master] ? !$inverted : $inverted}]
                if {!$polarity} { lappend taps [list $child [center [$inst getBBox]] [late_arrival $output]] }
                lappend next [list $child $polarity]
            }
        }
        set front $next
    }
    return $taps
}

proc register_latency {block} {
    set latencies [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[[[$block findInst [get_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : [continue]}
    }]
    return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

set taps [lmap tap [tree_taps $block] { expr {[string match *slice*clock* [[lindex $tap 0] getName]] ? [continue] : $tap} }]
set register_latency [register_latency $block]

# the srams are clocked this much ahead of the registers, so their input hold needs no
# buffers and their read path, which ends in a register, takes the difference
set sram_lead 50.0
set target [expr {$register_latency - $sram_lead}]
utl::info FLW 40 [format "register clock latency %.1f ps, sram target %.1f ps, %d tree nets to tap" \
    $register_latency $target [llength $taps]]

proc tap_driver_place {net x y} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [[$iterm getInst] getBBox]] }
    }
    return [list $x $y]
}

# the tree net within 150 um nearest the target, with a price on distance; the branch's wire hangs on a
# buffer of its own beside the net's driver, because on the tree net it made the net's slew 192 ps (run A6)
proc best_tap {taps position target} {
    set best {}
    set best_cost 1e12
    foreach tap $taps {
        lassign $tap net place arrival
        set distance [expr {abs([lindex $place 0] - [lindex $position 0]) + abs([lindex $place 1] - [lindex $position 1])}]
        if {$distance > 150.0} continue
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    return $best
}

# branch buffer just outside the group, on the side nearest its clock pins and inside the core
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set branch_delay 30.0
set branches {}
set index 0
foreach group $groups {
    set pins [lmap inst $group { $inst findITerm clk }]
    set xs [lmap iterm $pins { lindex [center [$iterm getBBox]] 0 }]
    set ys [lmap iterm $pins { lindex [center [$iterm getBBox]] 1 }]
    set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set sides {}
    foreach {x y} [list [expr {$pin_x - 4}] $pin_y [expr {$pin_x + 4}] $pin_y $pin_x [expr {$pin_y - 4}] $pin_x [expr {$pin_y + 4}] $pin_x $pin_y] {
        if {$x * $dbu < [$core xMin] || $x * $dbu > [$core xMax] || $y * $dbu < [$core yMin] || $y * $dbu > [$core yMax]} continue
        set blocked 0
        foreach macro $macros {
            set box [$macro getBBox]
            if {$x * $dbu > [$box xMin] - 2 * $dbu && $x * $dbu < [$box xMax] + 2 * $dbu
                && $y * $dbu > [$box yMin] - 2 * $dbu && $y * $dbu < [$box yMax] + 2 * $dbu} { set blocked 1 }
        }
        if {$blocked} continue
        lappend sides [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $x $y]
    }
    if {![llength $sides]} {
        utl::error FLW 43 "no free place for the clock branch of [lmap inst $group { $inst getName }]"
    }
    lassign [lindex [lsort -real -index 0 $sides] 0] distance x y

    set net [best_tap $taps [list $x $y] [expr {$target - 2 * $branch_delay}]]
    foreach iterm $pins { $iterm connect $net }
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [lmap iterm $pins { get_pins [[$iterm getInst] getName]/clk }] \
        -location [list $x $y] -buffer_name sram_clock_$index -net_name sram_clock_$index]

    # The branch's wire hangs on a buffer beside the tree net's driver, since on the tree net itself two
    # branches made the registers below it 55 ps late (run A7). A BUFx6f there left 88.9 ps of slew at SS
    # at the end of a 140 um feed (release run of commit af089e5).
    set feed [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [get_full_name $buffer]/A] \
        -location [tap_driver_place $net $x $y] -buffer_name sram_clock_feed_$index -net_name sram_clock_feed_$index]
    lappend branches [list $buffer $pins $x $y $feed]
    incr index
}
estimate_parasitics -placement

# second pick, with the branch delay that the first one showed
foreach branch $branches {
    lassign $branch buffer pins x y feed
    set input [[$block findInst [get_full_name $feed]] findITerm A]
    set sram_arrival [expr {[tcl::mathop::+ {*}[lmap iterm $pins { late_arrival $iterm }]] / [llength $pins]}]
    set driver [lindex [lmap term [[$input getNet] getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    set delay [expr {$driver eq "" ? $sram_arrival : $sram_arrival - [late_arrival $driver]}]
    set net [best_tap $taps [list $x $y] [expr {$target - $delay}]]
    $input disconnect
    $input connect $net
    lassign [tap_driver_place $net $x $y] feed_x feed_y
    [$block findInst [get_full_name $feed]] setLocation [expr {int($feed_x * $dbu)}] [expr {int($feed_y * $dbu)}]
}
estimate_parasitics -placement

# Delay buffers go ahead of the branch buffer while its pins are more than half a buffer early, so
# that the BUFx12f still drives the sram clock pins. Behind it, a BUFx4f drove the two clock pins of a
# data sram pair with 205.8 ps of slew at SS (layout B59).
set sram_delays {}
foreach branch $branches {
    lassign $branch buffer pins x y
    set input [get_pins [get_full_name $buffer]/A]
    set count 0
    while {[tcl::mathop::+ {*}[lmap iterm $pins { late_arrival $iterm }]] / [llength $pins] < $target - 10.0 && $count < 8} {
        lappend sram_delays [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $input -location [list $x [expr {$y + 1.0 + $count}]] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay]
        estimate_parasitics -placement
        incr count
    }
}

foreach branch $branches {
    lassign $branch buffer pins
    set arrivals [lmap iterm $pins { late_arrival $iterm }]
    utl::info FLW 41 [format "%s on %s drives %d sram clock pins at %.1f to %.1f ps, %.1f ps ahead of the registers" \
        [get_full_name $buffer] [[[[$block findInst [get_full_name $buffer]] findITerm A] getNet] getName] [llength $pins] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {$register_latency - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
set_dont_touch [concat [lmap branch $branches { lindex $branch 0 }] [lmap branch $branches { lindex $branch 4 }] $sram_delays]

# test-mode reset delay
# In shift and capture the board resets are timed as inputs, and their hold and removal checks
# are false in the flow's functional constraints. Delay cells behind each port cover the clock
# tree's late leaves, 5 ps short for rst_n and 11 ps for trst_n without them.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set delays {}
foreach {port count} {rst_n 1 trst_n 2} {
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    lassign [center [[$block findBTerm $port] getBBox]] x y
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $delay_master ${port}_delay_$index]
        $cell setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block ${port}_delay_net_$index]
        [$cell findITerm Y] connect $net
        lappend delays ${port}_delay_$index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# port buffers wherever placement left a port wired straight to logic (inputs under case analysis,
# scan ports stitched after placement), because sign-off wants a buffer between every port and its logic
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk tck}} continue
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
set_dont_touch [get_cells $delays]

# Repair after routing once merged a port buffer into the logic behind it. A net between a port and
# its one buffer is held, so every port keeps its buffer. Ports that drive a tree stay free for repair.
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk tck}} continue
    if {[llength [$net getITerms]] != 1} continue
    lappend port_nets [$net getName]
}
set_dont_touch [get_nets $port_nets]

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The controllers' collar selects are freed, so that the memory test's write data to the cache SRAMs
# gets setup repair with the functional paths. Sign-off holds each mode by its own case analysis.
unset_case_analysis [register_pins u_mbist?.bist_en QN 5]
estimate_parasitics -placement
repair_timing_helper -setup

# Timing repair sizes down the drivers of nets that case analysis holds constant, since they carry
# no transition in its timing, while sign-off judges the slew of every net. A design repair with the
# test ports free mends them (an INVxp33 on the inverted scan_mode net reached 546 ps).
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Later repairs would size them down again (run B21), so every cell whose inputs all come from the
# test ports keeps the size that it has now.
set constant_nets [dict create]
foreach port {scan_mode scan_en} { dict set constant_nets [[$block findBTerm $port] getNet] 1 }
set held {}
set front [dict keys $constant_nets]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
            set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? [$term getNet] : [continue]} }]
            set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? [$term getNet] : [continue]} }]
            if {![llength $outputs] || [lsearch -exact $outputs NULL] >= 0} continue
            set free 0
            foreach input $inputs { if {$input eq "NULL" || ![dict exists $constant_nets $input]} { set free 1 } }
            if {$free} continue
            $inst setDoNotTouch 1
            lappend held [$inst getName]
            foreach output $outputs {
                if {![dict exists $constant_nets $output]} { dict set constant_nets $output 1; lappend next $output }
            }
        }
    }
    set front $next
}
utl::info FLW 44 "[llength $held] cells driven by the test ports alone keep their size"

# functional paths get the flow's hold margin. A 20 ps pad here, as in the slice, put two or three
# hold cells on each request and read-data input bit, and the repair after global routing took most
# of them out again.
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# shift paths get hold repair with scan_en free. It stays held for setup repair, because its path
# to scan_out crosses the die and is timed only at the shift rate.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0
set_case_analysis 0 [get_ports scan_en]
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
scan_hops_restore $block $::scan_sites
check_placement -verbose
estimate_parasitics -placement

set ::stage_name cts
source [file join [file dirname [info script]] report_stage.tcl]
