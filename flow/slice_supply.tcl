# The slice's supply pins are pads where the top's M7 straps cross its M6 straps, so that the top's
# drop analysis draws each slice's current where the straps meet. With whole M6 straps as pins, it drew
# the current at each strap's ends and middle, up to 8.7 um of M6 away from an M7 strap.
set ::slice_supply_pitch 10.8
set ::slice_supply_width 0.544
set ::slice_supply_offset [dict create VSS 1.976 VDD 2.648]
