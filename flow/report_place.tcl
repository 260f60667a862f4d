source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(PLACED_DIR)
write_def $out/placed.def
write_verilog $out/placed.v

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}

set report [open $out/place_report.txt w]
puts $report "stage placed ([file tail $::env(RESULTS_DIR)]), slow corner, estimated wires, ideal clocks"
puts $report [format "setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "hold wns %.1f ps" [worst_slack -min]]
puts $report [format "cells %d, cell area %.1f um2, macro area %.1f um2, tap area %.1f um2" $cells $cell_area $macro_area $tap_area]
puts $report [format "core %.1f um2, utilization %.1f%%" $core_area [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
close $report

report_checks -path_delay max -group_path_count 5000 -slack_max 0 -format end > $out/place_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/place_worst_path.txt
