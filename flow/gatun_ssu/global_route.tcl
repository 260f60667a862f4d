set ::stage_name global_route
source [file join [file dirname [info script]] report_stage.tcl]
