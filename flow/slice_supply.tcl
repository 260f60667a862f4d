# The slice's supply pins are pads where the top's M7 straps cross its M6 straps, so that the top's
# drop analysis draws each slice's current where the straps meet. With whole M6 straps as pins, it drew
# the current at each strap's ends and middle, up to 8.7 um of M6 away from an M7 strap.
set ::slice_supply_pitch 10.8
set ::slice_supply_width 0.544
set ::slice_supply_offset [dict create VSS 1.976 VDD 2.648]

# Two more pairs of M7 straps cross the descriptor SRAMs, one at their centres. Each SRAM draws 5.5 mA under
# a single M6 strap of each supply. Fed from the regular pads 4 to 7 um away it dropped 7.7 mV (run S9),
# with the pair at the centres 3.6 mV, and with both 3.1 mV.
set ::slice_supply_extra [list 5.6 9.139]
