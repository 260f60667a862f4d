B21 to B30: both grids, constant nets and the top's tree
=======================================================

These runs took the DRC, IR and slew misses of run S6. Every figure is from the flow's own reports,
at THREADS = 6, or from ``signoff run --only`` on the run's layout. B27 to B29 ran in a copy of the
working tree with its own build folder, each differing from the committed flow as the table says.

SRAM rail vias
--------------

S6 failed DRC on 2,658 markers of M4.W.3, all at the slices' SRAMs. The SRAM views carry no layout,
so in the GDS the M4 pad of each grid via onto a 96 nm rail stood alone, and the deck forbids M4
that is an even multiple of 24 nm high. ``flow/ssu_slice/sram_rail_vias.tcl`` runs after the grid
and redraws the 6,542 pads 72 nm high with one row of cuts::

   [INFO FLW-0060] redrew 6542 M4 pads on SRAM rails at 72 nm

Two draws of the slice's DRC windows (``--only drc --seed 1`` and ``--seed 2``, 53 windows each)
passed on B21, and so did the whole run S7.

Top grid
--------

The top's drop in S6 (6.59% on VDD, 5.25% on VSS) lay in the M8 and M9 mesh, since top cells far
from the slices read 5.3% too. B21 widened both layers to 2 um (the deck's widest) on a 6 um pitch.
``--only ir`` on B21 read 1.05% and 1.07%, and on B28 1.46% and 1.30%, but those runs left out the
power check, and with it the slices' power: their worst points lay at top cells, not at the slices.
The whole run S8 on B30 (the grid of B28) reads 4.16% on VDD and 3.73% on VSS at the slices'
centres, each slice drawing its run's 115.3 mW, against 2.5%. The dense M9 took a third off S6's
drop, and the rest stays open. Its top, though, placed differently and built its tree
135 ps later (register mean 731.8 ps at SS after the tree, against 596.8 ps in B27), and routed at
-66.7 ps. B25 repeated B21 with the held constant cells (-70.3 ps). B27, with the old M8 and M9,
routed at -0.0 ps. It also had the tree-net walk that passes CKINVDC inverters, which moves the
SRAM branches' taps, but its placement, made before the tree, already differed from B25's (31,302
against 31,373 cells), so the grid is the likely cause; the two were not run apart. B28 kept only
M9 dense: it routed at -0.0 ps with hold +3.4 ps at
FF. B30 is B28 built from the committed flow, and gives the same figures.

Constant nets
-------------

Timing repair sizes down the drivers of nets that case analysis holds constant, while sign-off
judges the slew of every net. After the tree, a design repair with ``scan_mode`` and ``scan_en`` free
mends them. In B21 later repairs sized the same cells down again, and sign-off counted 114 slew
pins (worst 572 ps). The 354 cells that the test ports alone drive are now held after that repair.
In the router's own estimate with the test ports free, B26 kept 17 slew pins, on nets such as an
OR4 whose output a test port holds through one input. B29 tried one more round of the repair after
routing with the test ports free: it buffered the read path of a cache SRAM with delay cells and
missed setup by 82.9 ps, and was set aside.

Top tree
--------

Between the slices only M7 crosses, so global routing can lay a branch far longer than the tree
builder's estimate. In B21 a 115 um branch ran 243 um, and the result registers behind it came
50 ps late. B22 bounded every tree wire at 60 um (``-distance_between_buffers``): the tree grew
200 ps deeper and the top routed at -117.1 ps. B26 moved late leaves to earlier branches after a
global route in the tree stage: -49.1 ps, with hold -21.9 ps. B24 did the same with no
non-default rule on the tree: -84.3 ps. None was kept. B28's tree, with M8 at its old pitch, did
not show the long branch.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the committed flow
     - Top setup WNS / TNS (ps / ns)
     - Hold WNS at FF (ps)
     - Overflow
     - Kept
   * - B21
     - SRAM rail vias, M8 and M9 at 2 um on 6 um, slew repair after the tree
     - -66.7 / -7.44
     - +10.0
     - 57
     - vias and M9
   * - B22
     - B21 and tree wires at most 60 um
     - -117.1 / -34.1
     - -42.0
     - 67
     - no
   * - B25
     - B21 and held constant cells
     - -70.3 / -9.13
     - +10.3
     - 57
     - held cells
   * - B26
     - B25 and late leaves moved on global routes
     - -49.1 / -14.2
     - -21.9
     - 37
     - no
   * - B24
     - B26 with no non-default rule on the tree
     - -84.3 / -25.6
     - +7.9
     - 40
     - no
   * - B27
     - B25 with the old M8 and M9, and the tree-net walk through CKINVDC
     - -0.0 / 0
     - +2.3
     - 59
     - no
   * - B28
     - B27 with M9 at 2 um on 6 um
     - -0.0 / 0
     - +3.4
     - 59
     - yes
   * - B29
     - B28 and a repair round after routing with the test ports free
     - -82.9 / -0.15
     - +3.4
     - 59
     - no
   * - B30
     - none (commit 01c5278)
     - -0.0 / 0
     - +3.4
     - 59
     - yes

The slice is the same in all of them (B21): setup +4.9 ps at SS, hold -1.5 ps at SS and -2.1 ps at
FF in the flow, 59,348 cells routed, 64.1% utilization. B26 and B24 are the working tree between
commits 08e0242 and 01c5278.
