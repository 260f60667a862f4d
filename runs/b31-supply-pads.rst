B31: the slices' supply pins and the top's drop
===============================================

Run S8 failed static drop at the top: 4.16% on VDD and 3.73% on VSS against 2.5%, at the slices'
centres. The drop analysis draws a hardened block's current at its pin shapes, one point for each
rectangle. The slice's abstract gave each supply as its twenty whole M6 straps, each with a small
rectangle at both ends, so each slice's current was drawn at the ends and middle of every strap.
The current CSV of S8 shows it: along a VDD strap of slice 3 the current flows from the M7 vias
at 14.552, 111.752, 122.552 and 219.752 um into the points at 11.920, 120.174 and 228.428 um,
2.4 to 8.7 um of 0.288 um M6 away.

Diagnosis runs of the drop analysis on copies of the S8 layout, by hand and outside the repository,
located the drop by feeding the grid on all of one layer:

.. list-table::
   :header-rows: 1

   * - Fed at
     - VDD drop
   * - the bumps, as S8
     - 4.16% (29.1 mV)
   * - all of M9
     - 2.49%
   * - all of M8
     - 2.42%
   * - all of M7
     - 1.97%
   * - the bumps, slice pins as pads under the M7 straps
     - 1.57%
   * - the bumps, pads, M7 straps drawn in the slices' macro grid
     - 1.56% (VSS 1.35%)

So 13.8 mV of the 29.1 mV fell below M7, most of it along the M6 straps to the current points, and
11.7 mV in spreading from the bumps through M9. M7 straps placed over the current points in the
slices' macro grid read 4.72%, because that grid took the core's M7 straps out of the slices.

The slice's supply pins are now the pads where the top's M7 straps cross its M6 straps: 20 by 20
for each supply, 0.544 by 0.288 um, on 10.8 um from the slice's origin (``flow/slice_supply.tcl``).
Drawn at the floorplan, they changed the slice's tree and routing, and its routed setup fell from
+4.9 to -16.6 ps at SS, so they are drawn just before the final database is written
(``PRE_FINAL_REPORT_TCL``), and the slice's flow figures equal B21's. The top derives the offset of
its core M7 straps from the slices' placement (2.0 um, as before). With the M7 straps in the
slices' macro grid instead (run B31M), the top's routed setup was -17.3 ps (TNS -5.6 ns); with the
core's straps on the pads (run B31P) it was -0.0 ps, hold +10.5 ps at SS and +3.7 ps at FF, 48,350
cells, as in B30. Both used the slice's views from before its ECO. With the ECO's views the same
top (run B32) routed at -16.6 ps (TNS -26 ps, three input endpoints), which the top's ECO stage then
mended (run record E1).
``--only power,ir`` runs give the slices no power, so the drop with the slices' power comes from a
whole run.

The whole run S9 of the slice, with the pads as its supply pins, then fed the slice's own grid at
the pads alone, and the slice's drop rose from 0.40% to 1.10% on VDD and 1.13% on VSS against 0.5%,
all of it at the four descriptor SRAMs. Each draws 5.5 mA under a single M6 strap of each supply,
4 to 7 um from the nearest pad; no other instance dropped more than 2.9 mV. Two more pad columns
with an M7 pair above each were tried on the slice's final layout (``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - Extra M7 pairs (VSS strap centre from the slice's origin)
     - VDD drop
     - VSS drop
   * - none (S9)
     - 1.102%
     - 1.134%
   * - 9.139 um, at the descriptors' centres
     - 0.511%
     - 0.430%
   * - the same pair with VDD first
     - 0.468%
     - 0.530%
   * - 9.139 um, straps 1.088 um wide
     - 0.487%
     - 0.430%
   * - 9.139 um and 5.6 um
     - 0.448%
     - 0.430%

The last is kept (``flow/slice_supply.tcl``): the slice has 22 pad columns, and the top draws the
two extra M7 pairs over the slices' column for the whole die height.

The top was rebuilt with the extra pairs. With one pair (run B33) it routed at -20.2 ps (TNS
-1.39 ns) at SS; with both and the chain-end latches of commit c2db55f (run B34) at -0.0 ps, hold
+2.4 ps at SS and +1.7 ps at FF, 47,686 cells, overflow 37 before global routing's repair, and its
ECO stage took hold to +4.9 and +3.3 ps (47,731 cells). The top's flow swings by 20 ps between
rebuilds whose inputs differ only slightly, so the ECO stage, not the flow, holds its last ps.
