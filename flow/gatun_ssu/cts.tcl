# clock wires are estimated on m5, where the trunks run
set_wire_rc -clock -layer M5

# the slices are sinks of the tree with the insertion that their timing views state, which the
# tree builder adds to each slice clock pin when it balances them against the top's registers
source [file join [file dirname [info script]] slice_insertion.tcl]
foreach corner $::env(CORNERS) {
    lassign [slice_insertion $corner] early late mean
    utl::info FLW 50 [format "slice clock insertion at %s: %.1f to %.1f ps, register mean %.1f ps" $corner $early $late $mean]
}

# the lead that placement gives the slice clock pins stands in for this tree and is dropped
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ssu_slice"} continue
    unset_clock_latency [get_pins [$inst getName]/clk]
}

# the srams would go on the macro tree with the slices, so they leave the build here and
# post_cts.tcl hangs them on an early branch of the register tree
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    [$inst findITerm clk] disconnect
}
