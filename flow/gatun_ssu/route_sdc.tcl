# Port budgets count from the register nearest the mean clock arrival, which the constraints pick
# when they are read. The tree moves in repair, so they are read again on the tree as it stands.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# collar selects free for setup repair, as after the clock tree
unset_case_analysis [register_pins u_mbist?.bist_en QN 5]
