# clock insertion inside the slice, as its views for a corner state it, in ps: the earliest and latest
# sink at the sharpest clock edge of the model, and the mean of its registers' late arrivals
proc slice_insertion {corner} {
    set variable [string toupper $corner]_LIB_FILES
    set view [lsearch -inline [split $::env($variable)] *ssu_slice_$corner.lib]
    if {$view eq ""} { error "no slice view among $variable" }
    set channel [open $view]
    set text [read $channel]
    close $channel

    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text found]} { error "$view has no clk pin" }
    set start [lindex $found 1]
    set end [string first "pin(" $text $start]
    set text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set result {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp -indices "timing_type\\s*:\\s*$type\\s*;" $text found]} { error "$view has no $type arc on clk" }
        set open [string first "values" $text [lindex $found 1]]
        set close [string first ")" $text $open]
        lappend result [lindex [regexp -all -inline {[-+0-9.eE]+} [string range $text $open+6 $close]] 0]
    }

    # the mean of the registers' late arrivals, on the scale of the top's own arrivals (see flow/views.tcl)
    set mean_file [file join [file dirname $view] ssu_slice_insertion_late_$corner.txt]
    if {![file exists $mean_file]} { error "no $mean_file beside the slice's view" }
    set channel [open $mean_file]
    lappend result [string trim [read $channel]]
    close $channel
    return $result
}
