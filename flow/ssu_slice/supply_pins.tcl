source [file join [file dirname [info script]] .. slice_supply.tcl]

set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half [expr {round($::slice_supply_width * $dbu / 2)}]

# the extra pads must stand over the descriptor SRAMs' centres
set pair [expr {([dict get $::slice_supply_offset VDD] - [dict get $::slice_supply_offset VSS]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
    set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
    set nearest [tcl::mathfunc::min {*}[lmap extra $::slice_supply_extra { expr {abs($extra + $pair - $centre)} }]]
    if {$nearest > 0.5} { error "[$inst getName] is centred at $centre um, $nearest um from the extra supply pads" }
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # rows of the pads: the M6 straps
    set rows {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            if {[$box getDX] < [$die dx] / 2} continue
            lappend rows [list [$box yMin] [$box yMax]]
        }
    }
    set rows [lsort -unique -integer -index 0 $rows]
    if {[llength $rows] == 0} { error "no M6 straps on $net_name" }

    set columns {}
    set offset [dict get $::slice_supply_offset $net_name]
    for {set x [expr {round($offset * $dbu)}]} \
        {$x + $half <= [$die xMax]} {incr x [expr {round($::slice_supply_pitch * $dbu)}]} {
        lappend columns $x
    }
    foreach extra $::slice_supply_extra {
        lappend columns [expr {round(($extra + $offset - [dict get $::slice_supply_offset VSS]) * $dbu)}]
    }

    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    }
    set term [lindex [$net getBTerms] 0]
    if {$term eq ""} { set term [odb::dbBTerm_create $net $net_name] }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    foreach row $rows {
        foreach x $columns {
            odb::dbBox_create $pin $m6 [expr {$x - $half}] [lindex $row 0] [expr {$x + $half}] [lindex $row 1]
        }
    }
    $pin setPlacementStatus FIRM
    puts "supply pins: $net_name [llength $rows] rows of [llength $columns] pads"
}
