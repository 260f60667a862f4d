# the stock report reads the spef once for all corners, which leaves fast-corner hold a few ps off
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# port budgets from the routed tree's mean arrival
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set ::stage_name final
source [file join [file dirname [info script]] report_stage.tcl]
