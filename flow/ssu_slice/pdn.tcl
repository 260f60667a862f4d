add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps and M6 straps that the top lands on
# The M5 straps have half the platform's pitch and the next width up, so that a rail meets a strap
# within 1.35 um and each crossing with M6 takes four cuts in place of two. The platform's straps
# dropped 5.9 mV in the busy rows under the north edge.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# bank srams take the M5 straps on their M4 rails
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x32 \
    -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# descriptor srams
# Each draws 5.5 mA from 88 um2 under a single M6 strap of each supply, so it gets its own M5 straps
# (18 pairs at 0.768 um) across every M4 rail. They stop 0.95 um short of the east edge, where the pins
# of these MY-placed copies are, to leave pin access free.
define_pdn_grid -name descriptors -voltage_domains CORE -macro -cells fakeram7_64x28 \
    -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid descriptors -layer M5 -width 0.216 -spacing 0.072 -pitch 0.768 -offset 0.192 -number_of_straps 18
add_pdn_connect -grid descriptors -layers {M4 M5}
add_pdn_connect -grid descriptors -layers {M5 M6}
