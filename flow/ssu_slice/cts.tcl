# clock wires are estimated on m5, where the trunks run
set_wire_rc -clock -layer M5

# the tree builder would put the srams on a macro tree of their own, clocked far ahead of the
# registers; they leave the build here and post_cts.tcl hangs them on an early branch
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst findITerm clk] disconnect
}
