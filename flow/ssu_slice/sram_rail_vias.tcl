# The SRAM views carry no layout, so in the GDS the M4 pad of a via onto a 96 nm rail stands alone,
# and the deck forbids M4 of a height that is an even multiple of its 24 nm minimum. Such pads are
# redrawn 72 nm high with one row of cuts across the strap, which a real rail would still cover.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]

proc rail_via {block via} {
    set m4 [[ord::get_db_tech] findLayer M4]
    set v4 [[ord::get_db_tech] findLayer V4]
    set name "[$via getName]_pad72"
    set redrawn [$block findVia $name]
    if {$redrawn ne "NULL"} { return $redrawn }
    set redrawn [odb::dbVia_create $block $name]
    set columns {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq $m4} {
            odb::dbBox_create $redrawn $m4 [$box xMin] -36 [$box xMax] 36
        } elseif {$layer eq $v4} {
            if {[list [$box xMin] [$box xMax]] in $columns} continue
            lappend columns [list [$box xMin] [$box xMax]]
            odb::dbBox_create $redrawn $v4 [$box xMin] -12 [$box xMax] 12
        } else {
            odb::dbBox_create $redrawn $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $redrawn
}

set redrawn_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} continue
            set tall 0
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $m4 && [$box getDY] % 48 == 0} { set tall 1 }
            }
            if {!$tall} continue
            lassign [$sbox getViaXY] x y
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire [rail_via $block $via] $x $y $shape
            incr redrawn_count
        }
    }
}
utl::info FLW 60 "redrew $redrawn_count M4 pads on SRAM rails at 72 nm"
