# Clock-path slew of the register tree, mended where the tree builder left long wires.
#
# 1. Far sinks. Sink clustering put registers that stand alone, such as the lockup latches at the
#    slices' scan ports, on a leaf buffer up to 110 um away: on layout B50 two exit lockup latches of
#    different slices shared one leaf 40 um west of both, and one of them read 78.9 ps of slew at TT
#    against sign-off's 60 ps (run S21). A register more than 40 um from its leaf buffer moves to the
#    nearest leaf of the same tree within half that distance whose arrival differs by at most 10 ps,
#    so its insertion stays where the tree builder balanced it.
# 2. Weak drivers. The tree builder sized a level-5 buffer of the top's register tree as BUFx5 for
#    140 um of wire, and the buffer at its end read 85.8 ps at SS (exports of run S21), where the placement
#    estimate of that net read 67.2 ps. The leaf nets read 50 to 65 ps on the estimate and met sign-off's
#    60 ps at TT on the routed layout. A tree buffer whose loads see more than 65 ps on the estimate takes
#    the next larger size, up to BUFx16f.

proc clock_leaf_center {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc clock_pin_of {iterm} {
    get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
    return $arrival
}

# the tree builder's leaf buffers with the registers that they drive, keyed by the tree's root net name
proc clock_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} $name -> tree]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        lappend leaves [list $inst $tree [clock_leaf_center [$inst getBBox]] $net [llength [$net getITerms]]]
    }
    return $leaves
}

proc clock_leaf_far_sinks {block {far 40.0} {window 10.0}} {
    estimate_parasitics -placement
    set leaves [clock_leaves $block]
    set moved 0
    foreach leaf $leaves {
        lassign $leaf inst tree place net
        set arrival [clock_arrival [get_pins [$inst getName]/Y]]
        if {$arrival eq ""} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
            lassign [clock_leaf_center [$iterm getBBox]] x y
            set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
            if {$distance <= $far} continue
            set best ""
            set best_distance [expr {$distance / 2.0}]
            foreach other $leaves {
                lassign $other other_inst other_tree other_place other_net
                if {$other_inst eq $inst || $other_tree ne $tree} continue
                set other_distance [expr {abs($x - [lindex $other_place 0]) + abs($y - [lindex $other_place 1])}]
                if {$other_distance >= $best_distance} continue
                set other_arrival [clock_arrival [get_pins [$other_inst getName]/Y]]
                if {$other_arrival eq "" || abs($other_arrival - $arrival) > $window} continue
                set best $other_net
                set best_distance $other_distance
            }
            if {$best eq ""} {
                utl::info FLW 61 [format "%s stays %.1f um from its leaf %s: no leaf within half the distance and %.0f ps" \
                    [[$iterm getInst] getName] $distance [$inst getName] $window]
                continue
            }
            $iterm disconnect
            $iterm connect $best
            set driver [lindex [lmap term [$best getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
            utl::info FLW 60 [format "%s moves from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
                [$inst getName] $distance [[$driver getInst] getName] $best_distance]
            incr moved
        }
    }
    # a leaf left with no load goes, or its net would stand in the layout without a sink
    foreach leaf $leaves {
        lassign $leaf inst tree place net
        if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} continue
        utl::info FLW 65 "[$inst getName] drives nothing now and is taken out"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    return $moved
}

proc clock_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [clock_pin_of $iterm]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max_rise]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    return $worst
}

proc clock_upsize_drivers {block {limit 65.0}} {
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
    set db [ord::get_db]
    set changed 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set swaps {}
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} continue
            set slew [clock_load_slew $net]
            if {$slew <= $limit} continue
            set index [lsearch -exact $sizes $size]
            if {$index < 0 || $index == [llength $sizes] - 1} {
                utl::info FLW 63 [format "%s (%s) drives %.1f ps and has no larger size" [$inst getName] $master $slew]
                continue
            }
            set larger [$db findMaster [lindex $sizes [expr {$index + 1}]]_$flavor]
            if {$larger eq "NULL"} continue
            lappend swaps [list $inst $larger $slew]
        }
        if {![llength $swaps]} break
        foreach swap $swaps {
            lassign $swap inst larger slew
            utl::info FLW 62 [format "%s: %s to %s, its loads at %.1f ps" [$inst getName] [[$inst getMaster] getName] [$larger getName] $slew]
            $inst swapMaster $larger
            incr changed
        }
    }
    return $changed
}

set moved [clock_leaf_far_sinks [ord::get_db_block]]
set resized [clock_upsize_drivers [ord::get_db_block]]
estimate_parasitics -placement
utl::info FLW 64 "$moved registers moved to a nearer leaf, $resized tree buffers resized"
