# each step prints a READBACK line that the caller parses; the tool's own messages fall between them

proc step {name script} {
    puts "READBACK BEGIN $name"
    if {[catch {uplevel 1 $script} message]} {
        puts "READBACK ERROR $name: [string map {\n { }} $message]"
    }
    puts "READBACK END $name"
}

foreach lef $lefs {
    step "lef $lef" { read_lef $lef }
}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $libs $corner] {
        step "liberty $corner $lib" { read_liberty -corner $corner $lib }
    }
}

# every abstract of the hand-off defines its own cell
foreach {library cell} $models {
    step "model $library/$cell" {
        if {![llength [get_lib_cells -quiet $library/$cell]]} { error "no cell $cell in library $library" }
    }
}
foreach macro $macros {
    step "macro $macro" {
        if {[[ord::get_db] findMaster $macro] eq "NULL"} { error "no LEF macro $macro" }
    }
}

step "netlist $netlist" {
    read_verilog $netlist
    link_design $top
}
puts "READBACK INSTANCES [llength [get_cells *]]"
puts "READBACK NETS [llength [get_nets *]]"

# The annotation report covers the first corner alone, so each corner's file is read on a fresh link in
# that corner's place. A driver whose net has no load has no wire either, and the extraction writes nothing for it.
foreach corner $corners {
    step "spef $corner [dict get $spefs $corner]" {
        link_design $top
        read_spef -corner [lindex $corners 0] [dict get $spefs $corner]
    }
    step "annotation $corner" {
        with_output_to_variable report { report_parasitic_annotation -report_unannotated }
        puts $report
        set loaded {}
        set unloaded 0
        foreach line [split $report \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin]} { set pin [get_ports -quiet $name] }
            set net [get_nets -quiet -of_objects $pin]
            set loads -1
            if {[llength $net] == 1} {
                set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
            }
            if {$loads == 0} { incr unloaded } else { lappend loaded $name }
        }
        puts "READBACK UNANNOTATED $corner LOADED [llength $loaded] [lrange $loaded 0 9]"
        puts "READBACK UNANNOTATED $corner UNLOADED $unloaded"
    }
}

# every corner's parasitics in its own corner, under the constraints of every mode
step "link" { link_design $top }
foreach corner $corners {
    step "parasitics $corner" { read_spef -corner $corner [dict get $spefs $corner] }
}

foreach {mode file} $sdcs {
    step "sdc $mode $file" { read_sdc -mode $mode $file }
}
