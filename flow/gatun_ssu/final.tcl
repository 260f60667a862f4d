# the stock report reads the spef once for all corners, which leaves fast-corner hold a few ps off
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::stage_name final
source [file join [file dirname [info script]] report_stage.tcl]
