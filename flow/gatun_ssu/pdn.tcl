add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the column of the slices' supply pads
source [file join [file dirname [info script]] .. slice_supply.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::slice_supply_pitch * $dbu)}]
set columns {}
set slice_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ssu_slice"} continue
    lappend slice_x [[$inst getBBox] xMin]
    if {[$inst getOrient] ne "R0"} { error "[$inst getName] is placed [$inst getOrient], and its supply pads are given for R0" }
    set pad [expr {[[$inst getBBox] xMin] + round([dict get $::slice_supply_offset VSS] * $dbu)}]
    lappend columns [expr {($pad - [[$block getCoreArea] xMin]) % $pitch}]
}
set columns [lsort -unique -integer $columns]
if {[llength $columns] != 1} { error "the slices' supply pads fall on [llength $columns] columns of the M7 pitch" }
set m7_offset [expr {double([lindex $columns 0]) / $dbu}]
set slice_x [lsort -unique -integer $slice_x]
if {[llength $slice_x] != 1} { error "the slices stand at [llength $slice_x] different x positions" }

# rails and the low straps of the top's own cells, then M7 to M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 straps stand on the slices' supply pads, so their offset follows the slices' column.
add_pdn_stripe -grid core -layer M7 -width $::slice_supply_width -pitch $::slice_supply_pitch \
    -offset $m7_offset -starts_with GROUND \
    -spacing [expr {[dict get $::slice_supply_offset VDD] - [dict get $::slice_supply_offset VSS] - $::slice_supply_width}]
foreach extra $::slice_supply_extra {
    add_pdn_stripe -grid core -layer M7 -width $::slice_supply_width -pitch $::slice_supply_pitch \
        -offset [expr {($slice_x + round($extra * $dbu) - [[$block getCoreArea] xMin]) / double($dbu)}] \
        -number_of_straps 1 -starts_with GROUND \
        -spacing [expr {[dict get $::slice_supply_offset VDD] - [dict get $::slice_supply_offset VSS] - $::slice_supply_width}]
}
# M9 carries power only, so it takes the widest strap that the deck allows (2 um) at the closest
# pitch that its 1 um spacing leaves. Straps of 1.6 um at 12.5 um dropped 6.6% with the slices at
# their run's power. M8 keeps its pitch: at 6 um over the M7 routes, the top placed and built its
# tree 135 ps later and missed setup by 70 ps (runs B25 and B27).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants V6 cuts further apart than the default array
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts likewise
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices take the M7 straps on their M6 pads. The core's M5 straps stop 1 um short of them, because
# a strap ending at a slice's edge stood closer to the route into its bottom pins than M5 allows.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ssu_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# srams take the M5 straps on their M4 rails
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_256x32} \
    -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
