# after detailed routing, at both levels: repair on extracted parasitics, route again, undo rounds that lose
# hold keeps 10 ps because a slice's hold reads 4 to 6 ps worse when it is timed flat inside the top
if {[info exists ::env(ROUTE_SDC_TCL)]} {
    source $::env(ROUTE_SDC_TCL)
}
repair_routed_timing -setup_margin 5 -hold_margin 10 -more_rounds -all_gains -extract_args [list -ext_model_file $::env(RCX_RULES)]
