# Port budgets count from the register nearest the mean clock arrival, which the constraints pick
# when they are read. The tree moves in repair, so they are read again on the tree as it stands.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# test enables free, as after the clock tree
unset_case_analysis [get_ports {bist_en scan_en}]
unset_case_analysis [register_pins bist_en_q QN]
