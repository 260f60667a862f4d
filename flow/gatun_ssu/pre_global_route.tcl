# The slices' clock trunk stays on m6 and m7, over the slices, as its estimates assumed. Left to the
# router, two of its hops went round the slices and came 100 ps late (run A8).
if {[info exists ::env(ESTIMATE_RULES_TCL)]} {
    source $::env(ESTIMATE_RULES_TCL)
    set trunk_cells [lsearch -all -inline -not [lmap cell [get_cells -quiet {slice_clock_trunk* u_slice*_clock*}] { get_full_name $cell }] *_delay*]
    if {[llength $trunk_cells]} {
        route_on_top_layers [lsort -unique [lmap cell $trunk_cells { get_nets -of_objects [get_pins $cell/A] }]]
    }
}
