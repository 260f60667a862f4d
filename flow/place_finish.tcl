source [file join [file dirname [info script]] scan_stitch.tcl]

# setup repair on the placed design, so that its report counts sizing and buffering;
# hold is left alone until the clock tree is built
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 40 "placement violations after setup repair [check_placement -verbose]"
