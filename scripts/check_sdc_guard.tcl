# Reads each mode's constraints on a synthesized netlist and prints how each read ended.
# GUARD_TOP: top module; GUARD_NETLISTS: netlists to read; GUARD_MODES: mode and SDC pairs; FLOW_HOME: the flow.
set library_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach size {256x32 64x28 256x256} {
    read_liberty $library_dir/fakeram7_$size.lib
}
foreach netlist $::env(GUARD_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(GUARD_TOP)
set ::clock_tree_built 1
foreach {mode sdc} $::env(GUARD_MODES) {
    if {[catch {read_sdc $sdc} message]} {
        puts "result $mode error [lindex [split $message \n] 0]"
    } else {
        puts "result $mode read"
    }
}
