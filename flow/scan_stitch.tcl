set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 21 "scan stitch: no port $name" }
    return [$bterm getNet]
}

# A new net must not take its driver's name: a written netlist then holds the name twice.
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
proc untangle {ordered {limit_um 28}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set limit [expr {$limit_um * $dbu}]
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

proc synchronizer_input {inst} {
    return [regexp {(^|[./])meta(\\?\[\d+\\?\])?(\$|$)} [$inst getName]]
}

# Cut an ordered list into equal runs. A cut moves by up to 12 cells only to fall on a hop longer than a
# scan hop may be, or off a synchronizer's first stage, which never ends a run. The top's chains take the
# slice chains' lengths as they are, so these stay within one flop of each other where they can.
proc cut {ordered count} {
    set limit [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set total [llength $ordered]
    set runs {}
    set start 0
    for {set index 1} {$index <= $count} {incr index} {
        set end [expr {($total * $index) / $count}]
        if {$index < $count} {
            set chosen -1
            foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
                set at [expr {$end + $step}]
                if {$at <= $start || $at >= $total || [synchronizer_input [lindex $ordered [expr {$at - 1}]]]} continue
                if {$chosen < 0} { set chosen $at }
                if {[hop [lindex $ordered [expr {$at - 1}]] [lindex $ordered $at]] > $limit} {
                    set chosen $at
                    break
                }
            }
            if {$chosen > 0} { set end $chosen }
        }
        lappend runs [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }
    return $runs
}

# Threads a run of flops from a net; a lockup latch on the launching clock goes in wherever the clock changes.
proc thread {flops previous label} {
    upvar cells cells

    # a synchronizer's first stage may feed only its second, so it never stands before a lockup latch
    for {set index 2} {$index < [llength $flops]} {incr index} {
        set last [lindex $flops [expr {$index - 1}]]
        set before [lindex $flops [expr {$index - 2}]]
        if {[clock_root [lindex $flops $index]] ne [clock_root $last] && [synchronizer_input $last]
            && [clock_root $before] eq [clock_root $last]} {
            set flops [lreplace $flops [expr {$index - 2}] [expr {$index - 1}] $last $before]
        }
    }

    # The latch stands beside the flop after it. An AND with scan_en beside the flop before it keeps the
    # functional modes from timing the long wire between them, as ahead of the entry latch.
    set clock ""
    set index 0
    foreach flop $flops {
        set root [clock_root $flop]
        if {$clock ne "" && $root ne $clock} {
            set launch [lindex $flops [expr {$index - 1}]]
            set gate [scan_cell scan_in_gate_${label}_$index AND2x2_ASAP7_75t_R {*}[center $launch]]
            [$gate findITerm A] connect $previous
            [$gate findITerm B] connect [port_net scan_en]
            set previous [output_net $gate Y scan_in_gate_${label}_${index}_y]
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
    drive_port "scan_out\[$chain\]" [output_net $gate Y scan_out_gate_${chain}_y]
}

proc describe {chain length cells} {
    set names [lmap name $cells { format {{"name": "%s"}} [string map {\\ \\\\ \" \\\"} $name] }]
    return [format {{"chain": %d, "length": %d, "cells": [%s]}} $chain $length [join $names ", "]]
}

proc union_root {name key} {
    upvar $name parent
    while {[dict get $parent $key] ne $key} { set key [dict get $parent $key] }
    return $key
}

proc any_within {first second limit} {
    foreach a $first {
        foreach b $second {
            if {[hop $a $b] <= $limit} { return 1 }
        }
    }
    return 0
}

# Flops of one clock in clusters, in which each flop lies within the limit of another. All flops in a
# square of half the limit lie within the limit of each other, so only nearby squares are compared.
proc clusters {insts limit} {
    set size [expr {$limit / 2}]
    set squares [dict create]
    foreach inst $insts {
        lassign [center $inst] x y
        dict lappend squares [list [expr {$x / $size}] [expr {$y / $size}] [clock_root $inst]] $inst
    }
    set parent [dict create]
    foreach key [dict keys $squares] { dict set parent $key $key }
    dict for {key members} $squares {
        lassign $key column row clock
        for {set dx 0} {$dx <= 3} {incr dx} {
            for {set dy -3} {$dy <= 3} {incr dy} {
                if {abs($dx) + abs($dy) > 3 || ($dx == 0 && $dy <= 0)} continue
                set other [list [expr {$column + $dx}] [expr {$row + $dy}] $clock]
                if {![dict exists $squares $other]} continue
                set a [union_root parent $key]
                set b [union_root parent $other]
                if {$a ne $b && [any_within $members [dict get $squares $other] $limit]} { dict set parent $a $b }
            }
        }
    }
    set groups [dict create]
    dict for {key members} $squares { dict lappend groups [union_root parent $key] {*}$members }
    return [dict values $groups]
}

# splits an ordered list wherever a hop is longer than the limit
proc split_long {ordered limit} {
    set parts {}
    set part [lrange $ordered 0 0]
    foreach a [lrange $ordered 0 end-1] b [lrange $ordered 1 end] {
        if {[hop $a $b] > $limit} {
            lappend parts $part
            set part {}
        }
        lappend part $b
    }
    lappend parts $part
    return $parts
}

proc mean_height {insts} {
    set sum 0.0
    foreach inst $insts { set sum [expr {$sum + [lindex [center $inst] 1]}] }
    return [expr {$sum / max(1, [llength $insts])}]
}

# Cuts the segments into shares of one piece or two, each within spread flops of the mean. A segment
# shorter than a share makes one with another short segment where their sizes add up, or else with a
# piece of the nearest longer segment. The longer segments are taken in turn round the column of slices,
# ending with the longest, and each is cut into shares of nearly equal size. Where that cannot hold the
# spread, what is left of one completes a share or starts one that the next completes. With short_paths
# join, short segments join the nearest longer one with a long hop, and with drop they stay off the
# chains. Returns an empty list where no cut is found.
proc pieces {segments count spread short_paths} {
    set total [llength [concat {*}$segments]]
    set mean [expr {double($total) / $count}]
    set high [expr {int(floor($mean + $spread))}]
    set long {}
    set short {}
    foreach segment $segments {
        if {[llength $segment] >= $high} { lappend long $segment } else { lappend short $segment }
    }
    if {![llength $long]} { return {} }
    if {$short_paths eq "drop"} {
        set total [llength [concat {*}$long]]
        set mean [expr {double($total) / $count}]
        if {[llength $short]} { utl::warn FLW 27 "scan stitch: [llength [concat {*}$short]] flops of short paths left off the chains on this pass" }
        set short {}
    }
    set low [expr {int(ceil($mean - $spread))}]
    set high [expr {int(floor($mean + $spread))}]
    set size [expr {int(round($mean))}]

    set core [[ord::get_db_block] getCoreArea]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set keyed {}
    foreach segment $long {
        set x [expr {[tcl::mathop::+ 0.0 {*}[lmap flop $segment { lindex [center $flop] 0 }]] / [llength $segment]}]
        set angle [expr {atan2($x - $middle_x, [mean_height $segment] - $middle_y)}]
        lappend keyed [list [expr {$angle < 0 ? $angle + 2 * acos(-1) : $angle}] [llength $segment] $segment]
    }
    set keyed [lsort -real -index 0 $keyed]
    set lengths [lmap entry $keyed { lindex $entry 1 }]
    set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
    set long [lmap entry [concat [lrange $keyed [expr {$longest + 1}] end] [lrange $keyed 0 $longest]] { lindex $entry 2 }]

    # Where more short segments stand than shares can take, or where asked, the smallest join the
    # nearest longer segment with a long hop, which the chain check then reports.
    set room [expr {$short_paths eq "join" ? 0 : $count - [llength $long]}]
    # a short segment of a share's size is one, and two whose sizes add up to one make a share
    set shares {}
    set pool {}
    foreach segment [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $short] {
        if {[llength $segment] >= $low} { lappend shares [list $segment] } else { lappend pool $segment }
    }
    set single {}
    while {[llength $pool]} {
        set first [lindex $pool 0]
        set pool [lrange $pool 1 end]
        set best -1
        set index 0
        foreach other $pool {
            set sum [expr {[llength $first] + [llength $other]}]
            if {$sum >= $low && $sum <= $high && ($best < 0 || abs($sum - $mean) < abs([llength $first] + [llength [lindex $pool $best]] - $mean))} {
                set best $index
            }
            incr index
        }
        if {$best >= 0} {
            lappend shares [list $first [lindex $pool $best]]
            set pool [lreplace $pool $best $best]
        } else {
            lappend single $first
        }
    }

    set attached [dict create]
    set taken 0
    set joined 0
    foreach segment $single {
        set best ""
        set index 0
        foreach candidate $long {
            foreach flop $candidate {
                set distance [hop [lindex $segment 0] $flop]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
            }
            incr index
        }
        set index [lindex $best 1]
        if {$taken < $room} {
            dict lappend attached $index $segment
            incr taken
        } else {
            lset long $index [concat [lindex $long $index] $segment]
            incr joined
        }
    }
    if {$joined} { utl::warn FLW 26 "scan stitch: $joined short paths joined to longer ones with a long hop" }

    # An open share holds one piece and takes a second of size - piece flops, or of any size that keeps
    # it within the spread where a segment has no more.
    set open {}
    set index 0
    foreach segment $long {
        if {[dict exists $attached $index]} {
            foreach piece [dict get $attached $index] { lappend open $piece }
        }
        set rest $segment
        set waiting {}
        foreach piece $open {
            set need [expr {$size - [llength $piece]}]
            if {[llength $rest] < $need && [llength $rest] >= $low - [llength $piece]} { set need [llength $rest] }
            if {[llength $rest] >= $need} {
                lappend shares [list $piece [lrange $rest 0 [expr {$need - 1}]]]
                set rest [lrange $rest $need end]
            } else {
                lappend waiting $piece
            }
        }
        set open $waiting
        set length [llength $rest]
        if {$index == [llength $long] - 1} {
            set parts [expr {$count - [llength $shares] - [llength $open]}]
            if {[llength $open] || $parts < 1 || $length < $parts * $low || $length > $parts * $high} { return {} }
            set used $length
        } else {
            set parts [expr {int(round($length / $mean))}]
            if {$parts >= 1 && $length >= $parts * $low && $length <= $parts * $high} {
                set used $length
            } else {
                set parts [expr {int($length / $mean)}]
                set used [expr {$parts * int($mean)}]
            }
        }
        for {set part 0} {$part < $parts} {incr part} {
            set start [expr {($used * $part) / $parts}]
            set end [expr {($used * ($part + 1)) / $parts}]
            lappend shares [list [lrange $rest $start [expr {$end - 1}]]]
        }
        if {$used < $length} {
            set left [lrange $rest $used end]
            set fits -1
            set position 0
            foreach piece $open {
                set sum [expr {[llength $piece] + [llength $left]}]
                if {$sum >= $low && $sum <= $high} {
                    set fits $position
                    break
                }
                incr position
            }
            if {$fits >= 0} {
                lappend shares [list [lindex $open $fits] $left]
                set open [lreplace $open $fits $fits]
            } else {
                lappend open $left
            }
        }
        incr index
    }
    if {[llength $open] || [llength $shares] != $count} { return {} }
    return $shares
}

# Index of the longer path nearest to a short one that may share with it, other than skip. Where fit
# is given, groups whose size would then allow no share count within it are passed by where others can.
proc nearest_group {long segment skip {attached {}} {low 0} {high 0}} {
    set clock [clock_root [lindex $segment 0]]
    set best ""
    set index 0
    foreach candidate $long {
        if {$index != $skip && ($clock eq "clk" || [clock_root [lindex $candidate 0]] eq "clk")} {
            set penalty 0
            if {$high > 0} {
                set extras [lindex $attached $index]
                set size [expr {[llength $candidate] + [llength [concat {*}$extras]] + [llength $segment]}]
                if {max(1, [llength $extras] + 1, int(ceil(double($size) / $high))) > int(floor(double($size) / $low))} { set penalty 1 }
            }
            foreach end [list [lindex $segment 0] [lindex $segment end]] {
                foreach flop $candidate {
                    set distance [expr {[hop $end $flop] + $penalty * 1e12}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
                }
            }
        }
        incr index
    }
    return [expr {$best eq "" ? -1 : [lindex $best 1]}]
}

# Each short path forms a share with a piece of the longer path nearest to it, and two short paths
# whose sizes add up to a share make one. A longer path and its short ones are then cut into shares of
# equal size, so no share leans on another path. A longer path that cannot be cut within the spread
# gives its rest to the longer path nearest to it as a short one. Two pieces of one clock other than clk
# never meet in a share, because the jump between them would pass no lockup latch. Returns an empty list
# where no cut keeps the spread.
proc grouped_shares {segments count spread} {
    set total [llength [concat {*}$segments]]
    set mean [expr {double($total) / $count}]
    set low [expr {int(ceil($mean - $spread))}]
    set high [expr {int(floor($mean + $spread))}]
    set long {}
    set short {}
    foreach segment [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $segments] {
        if {[llength $segment] >= $low} { lappend long $segment } else { lappend short $segment }
    }
    if {![llength $long]} { return {} }

    set shares {}
    set single {}
    while {[llength $short]} {
        set first [lindex $short 0]
        set short [lrange $short 1 end]
        set best -1
        set index 0
        foreach other $short {
            set sum [expr {[llength $first] + [llength $other]}]
            if {$sum >= $low && $sum <= $high && ([clock_root [lindex $first 0]] eq "clk" || [clock_root [lindex $other 0]] eq "clk")
                && ($best < 0 || abs($sum - $mean) < abs([llength $first] + [llength [lindex $short $best]] - $mean))} {
                set best $index
            }
            incr index
        }
        if {$best >= 0} {
            lappend shares [list $first [lindex $short $best]]
            set short [lreplace $short $best $best]
        } else {
            lappend single $first
        }
    }

    # short paths join the nearest longer path that they may share with
    set attached [lrepeat [llength $long] {}]
    foreach segment $single {
        set index [nearest_group $long $segment -1]
        if {$index < 0} { return {} }
        lset attached $index [concat [lindex $attached $index] [list $segment]]
    }

    # A group with more short paths than shares hands its last one on. A group whose size allows no
    # share count within the spread gives the end of its longer path to the nearest group.
    for {set round 0} {$round < 8 * $count} {incr round} {
        set broken -1
        set index 0
        foreach group $long extras $attached {
            set size [expr {[llength $group] + [llength [concat {*}$extras]]}]
            if {max(1, [llength $extras], int(ceil(double($size) / $high))) > int(floor(double($size) / $low))} {
                set broken $index
                break
            }
            incr index
        }
        if {$broken < 0} break
        set group [lindex $long $broken]
        set extras [lindex $attached $broken]
        set size [expr {[llength $group] + [llength [concat {*}$extras]]}]
        set parts [expr {int(floor($size / $mean))}]
        if {[llength $extras] > $parts || $parts < 1} {
            set rest [lindex $extras end]
            lset attached $broken [lrange $extras 0 end-1]
        } else {
            set keep [expr {[llength $group] - ($size - int(round($parts * $mean)))}]
            if {$keep < 1} { return {} }
            set rest [lrange $group $keep end]
            lset long $broken [lrange $group 0 [expr {$keep - 1}]]
        }
        set index [nearest_group $long $rest $broken $attached $low $high]
        if {$index < 0} { return {} }
        lset attached $index [concat [lindex $attached $index] [list $rest]]
    }

    # share counts: the nearest to the mean, then moved by one where the total asks for it
    set wanted [expr {$count - [llength $shares]}]
    set counts {}
    set ranges {}
    set index 0
    foreach group $long {
        set size [expr {[llength $group] + [llength [concat {*}[lindex $attached $index]]]}]
        set least [expr {max(1, [llength [lindex $attached $index]], int(ceil(double($size) / $high)))}]
        set most [expr {int(floor(double($size) / $low))}]
        if {$least > $most} { return {} }
        lappend ranges [list $least $most $size]
        lappend counts [expr {min($most, max($least, int(round($size / $mean))))}]
        incr index
    }
    while {[tcl::mathop::+ {*}$counts] != $wanted} {
        set step [expr {[tcl::mathop::+ {*}$counts] < $wanted ? 1 : -1}]
        set best ""
        set index 0
        foreach range $ranges parts $counts {
            lassign $range least most size
            set next [expr {$parts + $step}]
            if {$next >= $least && $next <= $most} {
                set deviation [expr {abs(double($size) / $next - $mean)}]
                if {$best eq "" || $deviation < [lindex $best 0]} { set best [list $deviation $index] }
            }
            incr index
        }
        if {$best eq ""} { return {} }
        set index [lindex $best 1]
        lset counts $index [expr {[lindex $counts $index] + $step}]
    }

    # each short path takes the piece of its longer path nearest to it
    set index 0
    foreach group $long parts $counts {
        set extras [lindex $attached $index]
        set size [expr {[llength $group] + [llength [concat {*}$extras]]}]
        set keyed {}
        foreach extra $extras {
            set best ""
            set position 0
            foreach flop $group {
                set distance [hop [lindex $extra 0] $flop]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $position] }
                incr position
            }
            lappend keyed [list [lindex $best 1] $extra]
        }
        set slots [lrepeat $parts {}]
        foreach entry [lsort -integer -index 0 $keyed] {
            lassign $entry position extra
            set want [expr {min($parts - 1, $position * $parts / max(1, [llength $group]))}]
            set chosen -1
            for {set offset 0} {$offset < $parts && $chosen < 0} {incr offset} {
                foreach slot [list [expr {$want + $offset}] [expr {$want - $offset}]] {
                    if {$chosen < 0 && $slot >= 0 && $slot < $parts && ![llength [lindex $slots $slot]]} { set chosen $slot }
                }
            }
            lset slots $chosen [list $extra]
        }
        set start 0
        for {set part 0} {$part < $parts} {incr part} {
            set share_size [expr {($size * ($part + 1)) / $parts - ($size * $part) / $parts}]
            set extra [lindex $slots $part]
            set piece_size [expr {$share_size - [llength [concat {*}$extra]]}]
            if {$piece_size < 1} { return {} }
            set piece [lrange $group $start [expr {$start + $piece_size - 1}]]
            incr start $piece_size
            if {[llength $extra]} {
                lappend shares [list $piece [lindex $extra 0]]
            } else {
                lappend shares [list $piece]
            }
        }
        if {$start != [llength $group]} { return {} }
        incr index
    }
    if {[llength $shares] != $count} { return {} }
    return $shares
}

# A share's piece of another clock goes ahead of the slice, behind the first half of its clk piece, so
# that every chain starts and ends on clk flops, which the scan port budgets time. The change of clock
# passes a lockup latch. No chain ends on a synchronizer's first stage.
proc arrange {share} {
    if {[llength $share] == 1} {
        set head {}
        set tail [lindex $share 0]
    } else {
        lassign $share head tail
        if {[clock_root [lindex $tail 0]] ne "clk" && [clock_root [lindex $head 0]] eq "clk"} {
            lassign [list $tail $head] head tail
        }
        if {[clock_root [lindex $head 0]] ne "clk" && [llength $tail] > 1} {
            set half [expr {[llength $tail] / 2}]
            set head [concat [lrange $tail 0 [expr {$half - 1}]] $head]
            set tail [lrange $tail $half end]
        }
    }
    if {[synchronizer_input [lindex $tail end]]} { set tail [lreverse $tail] }
    return [list $head $tail]
}

# Setup repair moves cells along late paths after the stitch, flops among them, and a flop that moved
# can leave a scan hop over 30 um. mend_scan_chains, called after that repair, takes the run of flops
# that moved out of its chain and puts it between the two neighbouring flops of its clock nearest to it,
# in its own chain where one fits. Only the scan inputs around the run change, and buffers that repair
# put on a net left without loads go too.
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    $iterm disconnect
    $iterm connect $net
    drop_unloaded $old
}

proc scan_output {flop} {
    return [output_net $flop QN scan_mend_[string map {\\ {} [ _ ] _ . _ $ _} [$flop getName]]]
}

# first cell on the path from a flop to a lockup latch: the AND with scan_en, or a buffer of repair
proc latch_root {latch flop} {
    set net [[$latch findITerm D] getNet]
    set root ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} return
        if {$driver eq $flop} { return $root }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]] && ![string match scan_in_gate_* [$driver getName]]} return
        set root $driver
        set net [[$driver findITerm A] getNet]
    }
}

proc mend_scan_chains {{limit_um 28}} {
    if {![info exists ::env(SCAN_CHAINS_JSON)]} return
    set block [ord::get_db_block]
    set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
    set handle [open $::env(SCAN_CHAINS_JSON)]
    set text [read $handle]
    close $handle
    regexp {"design": "([^"]*)"} $text -> design
    set chains {}
    set lengths {}
    set numbers {}
    foreach line [split $text \n] {
        if {![regexp {"chain": (\d+), "length": (\d+)} $line -> number length]} continue
        set names [lmap {-> name} [regexp -all -inline {"name": "((?:[^"\\]|\\.)*)"} $line] { string map {\\\\ \\ \\\" \"} $name }]
        lappend chains [lmap name $names { $block findInst $name }]
        lappend lengths $length
        lappend numbers $number
    }

    set moved 0
    set passed {}
    for {set round 0} {$round < 64} {incr round} {
        set found ""
        set chain 0
        foreach cells $chains {
            for {set i 0} {$i < [llength $cells] - 1 && $found eq ""} {incr i} {
                set a [lindex $cells $i]
                set b [lindex $cells [expr {$i + 1}]]
                if {[string match SDFH* [[$a getMaster] getName]] && [string match SDFH* [[$b getMaster] getName]]
                    && [hop $a $b] > $limit && [lsearch -exact $passed [list $a $b]] < 0} { set found [list $chain $i] }
            }
            if {$found ne ""} break
            incr chain
        }
        if {$found eq ""} break
        lassign $found chain i

        # Repair may have moved a few chained flops together, so runs of up to 12 flops on either side of
        # the long hop are tried, the wrong way round too.
        set cells [lindex $chains $chain]
        set best ""
        set runs {}
        for {set size 1} {$size <= 12} {incr size} {
            lappend runs [list [expr {$i + 1}] [expr {$i + $size}]] [list [expr {$i - $size + 1}] $i]
        }
        foreach run $runs {
            lassign $run start end
            if {$start < 0 || $end > [llength $cells] - 2} continue
            set run_cells [lrange $cells $start $end]
            set before [expr {$start > 0 ? [lindex $cells [expr {$start - 1}]] : ""}]
            set after [lindex $cells [expr {$end + 1}]]
            if {[lsearch -not -glob [lmap inst $run_cells { [$inst getMaster] getName }] SDFH*] >= 0} continue
            set clock [clock_root [lindex $run_cells 0]]
            if {[lsearch -not -exact [lmap inst $run_cells { clock_root $inst }] $clock] >= 0} continue
            set flop_before [expr {$before ne "" && [string match SDFH* [[$before getMaster] getName]]}]
            if {$flop_before && [clock_root $before] ne $clock} continue

            # The cell after the run takes over the scan input net of its first flop, or the output of
            # the flop before it. Where a lockup latch follows the run, the input of the AND or buffer
            # that leads to it moves to the flop before, so no functional net gets the long wire to the
            # latch. That flop must not be a synchronizer's first stage.
            set root ""
            if {[string match SDFH* [[$after getMaster] getName]]} {
                if {[clock_root $after] ne $clock || ($flop_before && [hop $before $after] > $limit)} continue
            } elseif {[string match DLL* [[$after getMaster] getName]] && $flop_before && ![synchronizer_input $before]} {
                set root [latch_root $after [lindex $run_cells end]]
                if {$root eq "" || [hop $before $root] > $limit} continue
            } else {
                continue
            }
            set head [lindex $run_cells 0]
            set tail [lindex $run_cells end]
            set target 0
            foreach others $chains {
                for {set j 0} {$j < [llength $others] - 1} {incr j} {
                    set u [lindex $others $j]
                    set v [lindex $others [expr {$j + 1}]]
                    if {[lsearch -exact $run_cells $u] >= 0 || [lsearch -exact $run_cells $v] >= 0} continue
                    if {![string match SDFH* [[$u getMaster] getName]] || ![string match SDFH* [[$v getMaster] getName]]} continue
                    foreach reverse {0 1} {
                        set first [hop $u [expr {$reverse ? $tail : $head}]]
                        set second [hop [expr {$reverse ? $head : $tail}] $v]
                        if {$first > $limit || $second > $limit || [clock_root $u] ne $clock || [clock_root $v] ne $clock} continue
                        set cost [expr {$first + $second - [hop $u $v] + ($target == $chain ? 0 : $limit) + $reverse * $limit / 2}]
                        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $start $end $target $j $reverse $root] }
                    }
                }
                incr target
            }
        }
        if {$best eq ""} {
            utl::warn FLW 28 "scan mend: no place within $limit_um um for the flops beside [[lindex $cells $i] getName]"
            lappend passed [lrange $cells $i [expr {$i + 1}]]
            continue
        }

        lassign $best -> start end target j reverse root
        set run_cells [lrange $cells $start $end]
        set before [expr {$start > 0 ? [lindex $cells [expr {$start - 1}]] : ""}]
        set after [lindex $cells [expr {$end + 1}]]
        if {$root ne ""} {
            attach [$root findITerm A] [scan_output $before]
        } elseif {$before ne "" && [string match SDFH* [[$before getMaster] getName]]} {
            attach [$after findITerm SI] [scan_output $before]
        } else {
            attach [$after findITerm SI] [[[lindex $run_cells 0] findITerm SI] getNet]
        }
        if {$reverse} { set run_cells [lreverse $run_cells] }
        set u [lindex $chains $target $j]
        set v [lindex $chains $target [expr {$j + 1}]]
        set previous $u
        foreach flop [concat $run_cells [list $v]] {
            attach [$flop findITerm SI] [scan_output $previous]
            set previous $flop
        }

        lset chains $chain [lreplace $cells $start $end]
        set j [lsearch -exact [lindex $chains $target] $u]
        lset chains $target [linsert [lindex $chains $target] [expr {$j + 1}] {*}$run_cells]
        if {$target != $chain} {
            lset lengths $chain [expr {[lindex $lengths $chain] - [llength $run_cells]}]
            lset lengths $target [expr {[lindex $lengths $target] + [llength $run_cells]}]
        }
        incr moved
    }

    set descriptions {}
    foreach cells $chains length $lengths number $numbers {
        lappend descriptions [describe $number $length [lmap inst $cells { $inst getName }]]
    }
    set handle [open $::env(SCAN_CHAINS_JSON) w]
    puts $handle [format "{\"design\": \"%s\", \"chains\": \[\n%s\n\]}" $design [join $descriptions ",\n"]]
    close $handle
    utl::info FLW 29 "scan mend: $moved runs of flops put back between near neighbours"
}

# lockups inside a chain and their gates follow the order, so the previous pass's go
foreach inst [$block getInsts] {
    if {![regexp {^scan_(lockup|in_gate)_\d+(_head)?_\d+$} [$inst getName]]} continue
    set net [[$inst findITerm [expr {[$inst findITerm Q] ne "NULL" ? "Q" : "Y"}]] getNet]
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
    # A slice's scan outputs come straight from the chain tails. Its timing view is made in the functional
    # mode, where an AND with scan_en would be constant, and the top's exit lockup latch would then have
    # no arrival in any mode.
    set chain 0
    foreach run [cut [untangle $ordered] $chains] {
        set cells {}
        drive_port "scan_out\[$chain\]" [thread $run [port_net "scan_in\[$chain\]"] $chain]
        lappend descriptions [describe $chain [llength $run] $cells]
        incr chain
    }
} else {
    # The top's flops are grouped into clusters of one clock, in which every flop lies within a scan hop
    # of another, and each cluster is ordered into paths without a longer hop. Pieces of these paths make
    # the shares, and a share holds at most two pieces: one ahead of the slice's entry lockup latch and
    # one behind its exit lockup latch. So the jump between two clusters always falls at a lockup latch
    # or a scan port, and the islands of flops between the north band's SRAMs need no long hop.
    # Setup repair and legalization after the stitch moved flops by up to 6 um, so the top keeps its
    # hops within 24 um.
    set limit [expr {24 * $dbu}]
    set groups [clusters $flops $limit]
    set segments {}
    foreach cluster $groups {
        lappend segments {*}[split_long [untangle [rows $cluster 1] 24] $limit]
    }

    # Before the pins are placed the order is rough, and the far lockup or port of a short path would pull
    # its flops out of place in the global placement that follows. Those flops stay off the chains until
    # the pass after detailed placement. Shares within 20 flops of the mean keep the chains within 1.5%.
    if {[[$block findBTerm "scan_in\[0\]"] getFirstPinPlacementStatus] eq "NONE"} {
        set shares [pieces $segments $chains 20 drop]
        if {![llength $shares]} { set shares [pieces $segments $chains 40 drop] }
        if {![llength $shares]} { set shares [pieces $segments $chains 20 join] }
    } else {
        set shares [grouped_shares $segments $chains 20]
        if {![llength $shares]} { set shares [pieces $segments $chains 20 attach] }
        if {![llength $shares]} { set shares [pieces $segments $chains 20 join] }
    }
    if {![llength $shares]} { utl::error FLW 22 "scan stitch: no cut of the top's flops into $chains shares" }
    utl::info FLW 25 "scan stitch: [llength $groups] clusters, [llength $segments] paths, [llength [lsearch -all [lmap share $shares { llength $share }] 2]] shares of two pieces"
    set heights [lmap share $shares { mean_height [concat {*}$share] }]
    set order [lsort -real -decreasing -indices $heights]

    set slice_chains [expr {$chains / [llength $slices]}]
    set clock [port_net clk]
    set inner [dict create]
    set handle [open $::env(SCAN_BLOCK_CHAINS)]
    foreach entry [regexp -all -inline {"chain": \d+, "length": \d+} [read $handle]] {
        regexp {(\d+)\D+(\d+)} $entry -> number length
        dict set inner $number $length
    }
    close $handle

    # gates of an earlier pass beside the entry and exit latches are made again
    foreach inst [$block getInsts] {
        if {![regexp {^(scan_in_gate_\d+_(slice|lockup)|scan_exit_gate_\d+)$} [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    foreach inst [$block getInsts] {
        if {![regexp {^scan_lockup_end_\d+$} [$inst getName]]} continue
        set net [[$inst findITerm Q] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [lindex $slices [expr {$chain / $slice_chains}]] slice_name slice
        set bit [expr {$chain % $slice_chains}]
        set cells {}
        lassign [arrange [lindex $shares [lindex $order $chain]]] head tail

        # Lockups stand outside the slice's south edge, beside its scan pins, and go back there on every
        # pass, because the entry latch gives the slice pin only the half cycle after it opens.
        set slice_in [$slice findITerm "scan_in\[$bit\]"]
        set slice_out [$slice findITerm "scan_out\[$bit\]"]
        set below [expr {[[$slice getBBox] yMin] - 2 * $dbu}]
        set pin_x [[$slice_in getBBox] xMin]

        # The scan input and the entry latch reach their next cell through ANDs with scan_en, so that the
        # functional modes' case analysis holds them at 0, as at the scan outputs. The second AND stands behind
        # the latch, because a latch passes no constant to the slice pin and its half-cycle path would be timed.
        set gate [scan_cell scan_in_gate_$chain AND2x2_ASAP7_75t_R $pin_x $below]
        if {[llength $head]} {
            $gate setLocation {*}[center [lindex $head 0]]
        } else {
            $gate setLocation $pin_x $below
        }
        [$gate findITerm A] connect [port_net "scan_in\[$chain\]"]
        [$gate findITerm B] connect [port_net scan_en]
        set previous [output_net $gate Y scan_in_gate_${chain}_y]
        set entry_clock $clock
        if {[llength $head]} {
            set previous [thread $head $previous ${chain}_head]
            set entry_clock [port_net [clock_root [lindex $head end]]]

            # The wire to the entry latch can run 400 um. Without an AND with scan_en beside the head's last
            # flop, the functional modes time it from that flop's output, and setup repair pulls the flop
            # off its neighbours toward the latch.
            set last [lindex $head end]
            set gate [scan_cell scan_in_gate_${chain}_lockup AND2x2_ASAP7_75t_R {*}[center $last]]
            $gate setLocation {*}[center $last]
            [$gate findITerm A] connect $previous
            [$gate findITerm B] connect [port_net scan_en]
            set previous [output_net $gate Y scan_in_gate_${chain}_lockup_y]
        }

        set entry [scan_cell scan_lockup_in_$chain DLLx1_ASAP7_75t_R $pin_x $below]
        $entry setLocation $pin_x $below
        [$entry findITerm CLK] connect $entry_clock
        [$entry findITerm D] connect $previous
        set gate [scan_cell scan_in_gate_${chain}_slice AND2x2_ASAP7_75t_R $pin_x $below]
        $gate setLocation $pin_x $below
        [$gate findITerm A] connect [output_net $entry Q scan_lockup_in_q_$chain]
        [$gate findITerm B] connect [port_net scan_en]
        $slice_in disconnect
        $slice_in connect [output_net $gate Y scan_in_gate_${chain}_slice_y]

        set exit [scan_cell scan_lockup_out_$chain DLLx1_ASAP7_75t_R [[$slice_out getBBox] xMin] $below]
        $exit setLocation [[$slice_out getBBox] xMin] $below
        [$exit findITerm CLK] connect $clock
        [$exit findITerm D] connect [output_net $slice "scan_out\[$bit\]" scan_slice_out_$chain]
        lappend cells [$entry getName] $slice_name [$exit getName]

        # The exit latch opens on the falling edge, so its path to the next scan input has half a cycle.
        # An AND with scan_en behind it, beside that input, holds the path at 0 under the functional
        # modes' case analysis, as behind the entry latch; shift mode times it.
        set gate [scan_cell scan_exit_gate_$chain AND2x2_ASAP7_75t_R {*}[center [expr {[llength $tail] ? [lindex $tail 0] : $exit}]]]
        [$gate findITerm A] connect [output_net $exit Q scan_lockup_out_q_$chain]
        [$gate findITerm B] connect [port_net scan_en]
        set previous [output_net $gate Y scan_exit_gate_${chain}_y]
        set previous [thread $tail $previous $chain]
        set last [expr {[llength $tail] ? [lindex $tail end] : $exit}]

        # The scan outputs are timed on clk. A tail that ends on another clock gets a lockup latch on clk
        # beside its last flop, or the port path would fall under the crossing's 727 ps bound.
        if {[llength $tail] && [clock_root $last] ne "clk"} {
            set latch [scan_cell scan_lockup_end_$chain DLLx1_ASAP7_75t_R {*}[center $last]]
            [$latch findITerm CLK] connect $clock
            [$latch findITerm D] connect $previous
            set previous [output_net $latch Q scan_lockup_end_q_$chain]
        }
        finish $previous $chain $last
        lappend descriptions [describe $chain [expr {[dict get $inner $bit] + [llength $head] + [llength $tail]}] $cells]
    }
}

if {[info exists ::env(SCAN_CHAINS_JSON)]} {
    set handle [open $::env(SCAN_CHAINS_JSON) w]
    puts $handle [format "{\"design\": \"%s\", \"chains\": \[\n%s\n\]}" [$block getName] [join $descriptions ",\n"]]
    close $handle
}
utl::info FLW 20 "scan stitch: [llength $flops] flops in $chains chains, $held held outside scan"
