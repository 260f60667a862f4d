set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 21 "scan stitch: no port $name" }
    return [$bterm getNet]
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# a new scan cell stands where it is put until placement moves it
proc scan_cell {name master x y} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $inst
}

proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old eq $net} return
    $bterm disconnect
    $bterm connect $net
    # the rtl ties scan outputs low; drop the tie cell once nothing else reads it
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set terms [$old getITerms]
        set ties [lmap iterm $terms { expr {[string match TIE* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]} }]
        if {[llength $ties] == [llength $terms]} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $old
        }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hop {a b} {
    lassign [center $a] xa ya
    lassign [center $b] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# port name of the clock that reaches a register, through gates and buffers
proc clock_root {inst} {
    set pin CLK
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set inst $driver
        set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    }
    return ""
}

# rows of 5 um, each taken the other way from the one before
proc rows {insts direction} {
    set pitch [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set row [expr {$direction * ($y / $pitch)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# columns of 10 um, west to east or east to west, the first one going down
proc columns {insts direction} {
    set pitch [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set column [expr {$direction * ($x / $pitch)}]
        lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Where the order jumps further than a scan hop may, reverse the stretch up to a nearby jump or
# short hop whose ends lie close to those of the first, as a two-edge exchange does.
proc untangle {ordered} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set limit [expr {28 * $dbu}]
    set count [llength $ordered]
    for {set pass 0} {$pass < 4} {incr pass} {
        set changed 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set a [lindex $ordered $i]
            set b [lindex $ordered [expr {$i + 1}]]
            set old [hop $a $b]
            if {$old <= $limit} continue
            set best ""
            for {set j [expr {max(0, $i - 400)}]} {$j < min($count - 1, $i + 400)} {incr j} {
                if {abs($j - $i) < 2} continue
                set c [lindex $ordered $j]
                set d [lindex $ordered [expr {$j + 1}]]
                if {$j > $i} {
                    set first [hop $a $c]
                    set second [hop $b $d]
                } else {
                    set first [hop $c $a]
                    set second [hop $d $b]
                }
                if {$first > $limit || $second > $limit} continue
                set gain [expr {$old + [hop $c $d] - $first - $second}]
                if {$gain > 0 && ($best eq "" || $gain > [lindex $best 1])} { set best [list $j $gain] }
            }
            if {$best eq ""} continue
            set j [lindex $best 0]
            if {$j > $i} {
                set ordered [concat [lrange $ordered 0 $i] [lreverse [lrange $ordered [expr {$i + 1}] $j]] [lrange $ordered [expr {$j + 1}] end]]
            } else {
                set ordered [concat [lrange $ordered 0 $j] [lreverse [lrange $ordered [expr {$j + 1}] $i]] [lrange $ordered [expr {$i + 1}] end]]
            }
            incr changed
        }
        if {!$changed} break
    }
    return $ordered
}

# Splits an ordered list into one stretch for each clock, in the order in which the clocks first appear,
# so that a share that mixes clocks needs one lockup latch for each change of clock.
proc clock_runs {ordered} {
    set runs [dict create]
    foreach flop $ordered { dict lappend runs [clock_root $flop] $flop }
    return [dict values $runs]
}

# Cut an ordered list into equal runs. Each cut may move by up to 12 cells, less than 1% of a chain, to
# fall on the longest hop near it, and never leaves a run ending on a synchronizer's first stage.
proc cut {ordered count} {
    set total [llength $ordered]
    set runs {}
    set start 0
    for {set index 1} {$index <= $count} {incr index} {
        set end [expr {($total * $index) / $count}]
        if {$index < $count} {
            set best -1
            set chosen $end
            for {set at [expr {$end - 12}]} {$at <= $end + 12} {incr at} {
                if {$at <= $start || $at >= $total} continue
                if {[regexp {(^|[./])meta(\\?\[\d+\\?\])?(\$|$)} [[lindex $ordered [expr {$at - 1}]] getName]]} continue
                if {$best < 0} { set chosen $at }
                set length [hop [lindex $ordered [expr {$at - 1}]] [lindex $ordered $at]]
                if {$length > $best} {
                    set best $length
                    set chosen $at
                }
            }
            set end $chosen
        }
        lappend runs [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }
    return $runs
}

# Threads a run of flops from a net; a lockup latch on the launching clock goes in wherever the clock changes.
proc thread {flops previous label} {
    upvar cells cells
    set clock ""
    set index 0
    foreach flop $flops {
        set root [clock_root $flop]
        if {$clock ne "" && $root ne $clock} {
            set latch [scan_cell scan_lockup_${label}_$index DLLx1_ASAP7_75t_R {*}[center $flop]]
            [$latch findITerm CLK] connect [port_net $clock]
            [$latch findITerm D] connect $previous
            set previous [output_net $latch Q scan_${label}_lockup_$index]
            lappend cells [$latch getName]
        }
        set clock $root
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN scan_${label}_$index]
        lappend cells [$flop getName]
        incr index
    }
    return $previous
}

# The chain's last net reaches scan_out through an AND with scan_en, so that the functional modes'
# case analysis on scan_en holds every scan output at 0 and times no chain tail against the port.
proc finish {net chain near} {
    set gate [scan_cell scan_out_gate_$chain AND2x2_ASAP7_75t_R {*}[center $near]]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [port_net scan_en]
    drive_port "scan_out\[$chain\]" [output_net $gate Y scan_out_gate_$chain]
}

proc describe {chain length cells} {
    set names [lmap name $cells { format {{"name": "%s"}} [string map {\\ \\\\ \" \\\"} $name] }]
    return [format {{"chain": %d, "length": %d, "cells": [%s]}} $chain $length [join $names ", "]]
}

# lockups inside a chain follow the order, so the previous pass's go
foreach inst [$block getInsts] {
    if {![regexp {^scan_lockup_\d+_\d+$} [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

set scan_clocks [expr {[info exists ::env(SCAN_CLOCKS)] ? $::env(SCAN_CLOCKS) : "clk pclk"}]
set flops {}
set held 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    [$inst findITerm SI] disconnect
    # flops of any other clock keep their function by loading their own data in shift
    if {[lsearch -exact $scan_clocks [clock_root $inst]] < 0} {
        [$inst findITerm SI] connect [[$inst findITerm D] getNet]
        incr held
        continue
    }
    lappend flops $inst
}

set chains [llength [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
set slices [lsort -dictionary -index 0 [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "ssu_slice" ? [list [$inst getName] $inst] : [continue]} }]]
set descriptions {}

if {![llength $slices]} {
    # The banks stand in two rows with a band between them, so the order runs down the west part,
    # along the band at mid height and through the east part, without crossing a bank row.
    set banks [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? $inst : [continue]} }]
    set west [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] xMin }]]
    set east [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] xMax }]]
    set middle [expr {([tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] yMax }]] + [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] yMin }]]) / 2}]
    foreach part {west_outer_upper west_inner_upper west_outer west_inner_lower band east_inner_upper east_outer east_inner_lower} { set zone($part) {} }
    set west_split [expr {$west / 2}]
    set east_split [expr {($east + [[$block getCoreArea] xMax]) / 2}]
    foreach flop $flops {
        lassign [center $flop] x y
        set upper [expr {$y >= $middle}]
        if {$x < $west} {
            if {$x < $west_split} { lappend zone(west_outer) $flop } elseif {$upper} { lappend zone(west_inner_upper) $flop } else { lappend zone(west_inner_lower) $flop }
        } elseif {$x > $east} {
            if {$x >= $east_split} { lappend zone(east_outer) $flop } elseif {$upper} { lappend zone(east_inner_upper) $flop } else { lappend zone(east_inner_lower) $flop }
        } else {
            lappend zone(band) $flop
        }
    }
    set ordered [concat [rows $zone(west_inner_upper) 1] [rows $zone(west_outer) -1] [rows $zone(west_inner_lower) 1] \
        [columns $zone(band) 1] [rows $zone(east_inner_upper) 1] [rows $zone(east_outer) -1] [rows $zone(east_inner_lower) 1]]
    set chain 0
    foreach run [cut [untangle $ordered] $chains] {
        set cells {}
        finish [thread $run [port_net "scan_in\[$chain\]"] $chain] $chain [lindex $run end]
        lappend descriptions [describe $chain [llength $run] $cells]
        incr chain
    }
} else {
    # The top's flops are taken in one loop round the column of slices: the north band, the east strip
    # and the east ends of the channels going south, the south band going west, then the west strip and
    # the channels' west parts going north. Each chain's share is one stretch of that loop.
    set first [lindex $slices 0 1]
    set last [lindex $slices end 1]
    set column_west [[$first getBBox] xMin]
    set column_east [[$first getBBox] xMax]
    set column_top [[$first getBBox] yMax]
    set column_bottom [[$last getBBox] yMin]
    set split [expr {$column_west + 0.62 * ($column_east - $column_west)}]
    foreach part {north east south west} { set zone($part) {} }
    foreach flop $flops {
        lassign [center $flop] x y
        if {$y > $column_top} {
            lappend zone(north) $flop
        } elseif {$y < $column_bottom} {
            lappend zone(south) $flop
        } elseif {$x >= $split} {
            lappend zone(east) $flop
        } else {
            lappend zone(west) $flop
        }
    }
    # pclk flops stand among clk flops in the south band; each clock there is taken as one stretch, and
    # hops are shortened within a clock only, since a change of clock passes a lockup latch anyway
    set segments [list [concat [rows $zone(north) -1] [rows $zone(east) -1]]]
    lappend segments {*}[clock_runs [columns $zone(south) -1]] [rows $zone(west) 1]
    set ordered {}
    foreach segment $segments { lappend ordered {*}[untangle $segment] }

    # shares go to the chains of the slice nearest them
    set shares [cut $ordered $chains]
    set heights [lmap share $shares { expr {[tcl::mathop::+ 0 {*}[lmap flop $share { lindex [center $flop] 1 }]] / max(1, [llength $share])} }]
    set order [lsort -integer -decreasing -indices $heights]

    set slice_chains [expr {$chains / [llength $slices]}]
    set clock [port_net clk]
    set inner [dict create]
    set handle [open $::env(SCAN_BLOCK_CHAINS)]
    foreach entry [regexp -all -inline {"chain": \d+, "length": \d+} [read $handle]] {
        regexp {(\d+)\D+(\d+)} $entry -> number length
        dict set inner $number $length
    }
    close $handle

    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [lindex $slices [expr {$chain / $slice_chains}]] slice_name slice
        set bit [expr {$chain % $slice_chains}]
        set cells {}

        # Lockups stand outside the slice's south edge, beside its scan pins, and go back there on every
        # pass, because the entry latch gives the slice pin only the half cycle after it opens.
        set slice_in [$slice findITerm "scan_in\[$bit\]"]
        set slice_out [$slice findITerm "scan_out\[$bit\]"]
        set below [expr {[[$slice getBBox] yMin] - 2 * $dbu}]
        set entry [scan_cell scan_lockup_in_$chain DLLx1_ASAP7_75t_R [[$slice_in getBBox] xMin] $below]
        $entry setLocation [[$slice_in getBBox] xMin] $below
        [$entry findITerm CLK] connect $clock

        # The scan input reaches the latch through an AND with scan_en, so that the functional modes' case
        # analysis holds the chain head at 0, as at the scan outputs.
        set gate [scan_cell scan_in_gate_$chain AND2x2_ASAP7_75t_R [[$slice_in getBBox] xMin] $below]
        $gate setLocation [[$slice_in getBBox] xMin] $below
        [$gate findITerm A] connect [port_net "scan_in\[$chain\]"]
        [$gate findITerm B] connect [port_net scan_en]
        $slice_in disconnect
        [$entry findITerm D] connect [output_net $gate Y scan_in_gate_$chain]
        $slice_in connect [output_net $entry Q scan_lockup_in_q_$chain]

        set exit [scan_cell scan_lockup_out_$chain DLLx1_ASAP7_75t_R [[$slice_out getBBox] xMin] $below]
        $exit setLocation [[$slice_out getBBox] xMin] $below
        [$exit findITerm CLK] connect $clock
        [$exit findITerm D] connect [output_net $slice "scan_out\[$bit\]" scan_slice_out_$chain]
        lappend cells [$entry getName] $slice_name [$exit getName]

        set share [lindex $shares [lindex $order $chain]]
        finish [thread $share [output_net $exit Q scan_lockup_out_q_$chain] $chain] $chain [expr {[llength $share] ? [lindex $share end] : $exit}]
        lappend descriptions [describe $chain [expr {[dict get $inner $bit] + [llength $share]}] $cells]
    }
}

if {[info exists ::env(SCAN_CHAINS_JSON)]} {
    set handle [open $::env(SCAN_CHAINS_JSON) w]
    puts $handle [format "{\"design\": \"%s\", \"chains\": \[\n%s\n\]}" [$block getName] [join $descriptions ",\n"]]
    close $handle
}
utl::info FLW 20 "scan stitch: [llength $flops] flops in $chains chains, $held held outside scan"
