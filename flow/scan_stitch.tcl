set block [ord::get_db_block]
set db [ord::get_db]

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

proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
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

# serpentine order: columns 10 um wide, up one column and down the next, so a chain starts
# and ends near the south edge where the scan pins are
proc serpentine {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set column [expr {10 * $dbu}]
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set index [expr {$x / $column}]
        set along [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $index $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc stitch {flops first_net last_port label} {
    set previous $first_net
    set index 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN scan_${label}_$index]
        incr index
    }
    drive_port $last_port $previous
}

set flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]

# a second pass after detailed placement orders the chains again by the final locations
foreach flop $flops { [$flop findITerm SI] disconnect }
set chains [llength [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
set slices [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "ssu_slice" ? $inst : [continue]} }]]
set length [expr {int(ceil(double([llength $flops]) / $chains))}]

if {![llength $slices]} {
    set ordered [serpentine $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set segment [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        stitch $segment [port_net "scan_in\[$chain\]"] "scan_out\[$chain\]" $chain
    }
} else {
    # top chain j runs through slice j/8 chain j%8, leaves it through a lockup latch and takes
    # a share of the top's own flops near that slice before its scan_out pin
    set slice_chains [expr {$chains / [llength $slices]}]
    set clock [port_net clk]
    set latch [$db findMaster DLLx1_ASAP7_75t_R]
    set by_height [lmap entry [lsort -integer -decreasing -index 0 [lmap flop $flops { list [[$flop getBBox] yMin] $flop }]] { lindex $entry 1 }]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set slice [lindex [lsort -dictionary -index 0 [lmap inst $slices { list [$inst getName] $inst }]] [expr {$chain / $slice_chains}] 1]
        set bit [expr {$chain % $slice_chains}]
        set slice_out [output_net $slice "scan_out\[$bit\]" scan_slice_out_$chain]
        set lockup [$block findInst scan_lockup_$chain]
        if {$lockup eq "NULL"} { set lockup [odb::dbInst_create $block $latch scan_lockup_$chain] }
        [$lockup findITerm CLK] connect $clock
        [$lockup findITerm D] connect $slice_out
        set lockup_out [output_net $lockup Q scan_lockup_q_$chain]
        set segment [serpentine [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
        stitch $segment $lockup_out "scan_out\[$chain\]" $chain
    }
}
utl::info FLW 20 "scan stitch: [llength $flops] flops in $chains chains of up to $length"
