# The router's estimates price long clock wires by their own model unless extraction rules are read. With
# the rules, and the slices' trunk held to the layers that it takes over the slices, the trunk's hops were
# estimated at 52 ps each against 53 ps extracted, where the stock estimate gave 105 ps (runs A1 and A5).
set_extraction_rules_file -flow $::env(RCX_RULES)

proc route_on_top_layers {nets} {
    set_net_routing -layers M6-M7 $nets
}
