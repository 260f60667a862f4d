# Parasitics of a final layout, extracted as the sign-off extracts them, for the timing views of both levels.
#
# The flow's own extraction (6_final.spef) gave the slice 8% more wire capacitance than the sign-off's
# parasitics (89.9 against 83.1 pF on layout B49), and views written from it differed from flat timing by up
# to 17 ps at SS. The views are therefore written from this extraction, which reads the final DEF with the
# platform's rules, as the sign-off does.
#
# EXTRACT_LEFS: technology LEF first, then the cells', macros' and blocks' LEFs; EXTRACT_DEF: the layout;
# EXTRACT_SPEF: the result; EXTRACT_RULES: the platform's extraction rules; EXTRACT_RC: the platform's
# setRC.tcl, whose via resistances (in kilohm) the technology LEF does not hold; EXTRACT_PORT_NETS, if set,
# renames nets as the hand-off's views do (port_nets.tcl).

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
if {[info exists ::env(EXTRACT_PORT_NETS)]} {
    source [file join [file dirname [info script]] port_nets.tcl]
}

# via resistance per cut, in ohm, from the platform's RC settings; the top via (V9) has none there and is
# taken as the one below it
set vias {}
set rc [open $::env(EXTRACT_RC)]
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> via kilohm]} {
        dict set vias $via [expr {$kilohm * 1000.0}]
    }
}
close $rc
if {![dict exists $vias V1]} { error "no via resistance in $::env(EXTRACT_RC)" }
if {![dict exists $vias V9] && [dict exists $vias V8]} { dict set vias V9 [dict get $vias V8] }
set tech [ord::get_db_tech]
dict for {via ohms} $vias {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} { error "the technology has no layer $via" }
    $layer setResistance $ohms
    puts "extract: $via [format %.1f $ohms] ohm a cut"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
