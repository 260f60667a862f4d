# The repairs after the tree legalise their new cells by moving placed ones, chained flops among them:
# on layout B59 a miss queue flop moved 14 um and left a scan hop of 34 um against the 30 um limit.
# A flop whose hop to its scan neighbour has grown over the limit goes back to the site that it had
# when the tree was built, with every other cell held, so the chains and their order stay as stitched.

proc scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc scan_sites {block} {
    set sites [dict create]
    foreach inst [$block getInsts] {
        if {[scan_flop $inst]} { dict set sites [$inst getName] [$inst getLocation] }
    }
    return $sites
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the flop that feeds a scan input, through the buffers and delay cells of hold repair
proc scan_source {flop} {
    set net [[$flop findITerm SI] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[scan_flop $driver]} { return $driver }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc scan_long_hops {block limit} {
    set hops {}
    foreach inst [$block getInsts] {
        if {![scan_flop $inst]} continue
        set source [scan_source $inst]
        if {$source eq ""} continue
        lassign [scan_center $source] xa ya
        lassign [scan_center $inst] xb yb
        set length [expr {abs($xa - $xb) + abs($ya - $yb)}]
        if {$length > $limit} { lappend hops [list $source $inst $length] }
    }
    return $hops
}

proc scan_hops_restore {block sites {limit_um 29.0}} {
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$limit_um * $dbu}]
    set movable [dict create]
    foreach hop [scan_long_hops $block $limit] {
        lassign $hop source flop length
        set best ""
        set moved 0
        foreach inst [list $source $flop] {
            lassign [dict get $sites [$inst getName]] x y
            lassign [$inst getLocation] xn yn
            set distance [expr {abs($x - $xn) + abs($y - $yn)}]
            if {$distance > $moved} {
                set best $inst
                set moved $distance
            }
        }
        set text [format "%s to %s, %.1f um" [$source getName] [$flop getName] [expr {double($length) / $dbu}]]
        if {$best eq ""} {
            utl::warn FLW 71 "scan hop $text, and neither flop moved since the tree was built"
            continue
        }
        utl::info FLW 70 [format "scan hop %s: %s goes back %.1f um" $text [$best getName] [expr {double($moved) / $dbu}]]
        $best setLocation {*}[dict get $sites [$best getName]]
        dict set movable $best 1
    }
    if {![dict size $movable]} { return 0 }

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
    foreach hop [scan_long_hops $block $limit] {
        lassign $hop source flop length
        utl::warn FLW 72 [format "scan hop %s to %s still %.1f um" [$source getName] [$flop getName] [expr {double($length) / $dbu}]]
    }
    return [dict size $movable]
}
