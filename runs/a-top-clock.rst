A1 to A9: the top's clock distribution
======================================

S14 failed the top's port skew alone (40.9 ps against 36.35 ps at SS), and the own checks on its exports
found the slices' registers up to 58.3 ps off their partners at the top at FF and the top's hold cells at
8.87% of its cell area. The stock tree builder had the slices as sinks, balanced through the insertion
that their views state (258 ps mean at SS), and built 14 levels with a mean register insertion of 607 ps
at SS. These runs, on B34's placement in a scratch build, found why its balance did not survive routing
and what replaced it. Figures marked "extracted" are from the flow's own extraction of the routed design
(6_final.spef) read in a session of one corner.

Cause
-----

The router's estimates price a long clock wire by their own model. The first design (A1) ran a trunk of
repeaters up the column of slices, one in each channel, with a tap for each slice and for the registers
of each band, and delayed the earlier bands on the estimates. Each 122 um hop over a slice was estimated
at 105 ps (a pi model of 3.9 kohm), global routing gave 56 ps and extraction 53 ps. Routed, the bands
ended 263 ps apart. The same mispricing sits in every long net of the stock tree, which is why B34's
balance moved by tens of picoseconds once routed.

With the kit's extraction rules read before the tree is built, and the trunk held to M6 and M7 (the only
free layers over a slice), the estimate of a trunk hop fell to 52 ps. Both are the router's own settings and stand
in ``tools/estimates.tcl``; the top's tree stage and its global routing source it.

Design
------

``flow/gatun_ssu/cts.tcl`` takes the slices and SRAMs off the tree builder, puts the registers behind one
root buffer at the clock entry and gives the builder that net alone. ``post_cts.tcl`` builds a trunk from
the clock entry up the line of the slices' clock pins, with a repeater in each channel under a slice and a
tap for each slice, holds it to M6 and M7, and delays the register tree's root until its mean insertion
is the latest slice pin's plus the slice's own. The earlier slices get delay buffers up to the same point.
The SRAMs hang on the nearest tree net within 60 um through a buffer of their own, delayed to 50 ps ahead
of the registers where they arrive early. After routing, the ECO stage (``clock_balance.tcl``) reads each
slice pin's miss at SS and FF on the extracted wires and adds or removes delay buffers so that the worse
corner's miss is smallest.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result (top registers; slice pins against registers less slice insertion)
   * - B34
     - stock tree, slices as sinks
     - S14: port skew 40.9 ps SS, mean insertion 606.8 ps SS; boundary pairs up to 58.3 ps FF
   * - A1
     - trunk with band taps, delays on placement estimates
     - extracted: registers 519 to 782 ps SS (band of slice 3 had 21 delay buffers for 105 ps hops)
   * - A2
     - slices off the builder, hung on early tree nets
     - long clock nets estimated at twice their global-routing delay (trunk at 465 ps against 276 ps); not carried on
   * - A4
     - extraction rules read for the tree, slices as sinks
     - tree of 12 levels, register insertion estimated at 402 ps (730 ps in B34's tree stage); not measured routed
   * - A5
     - own slice trunk, register root delay, rules
     - 5845 hold buffers at global routing, where the trunk's hops read 56 ps against 75 estimated
   * - A6
     - trunk held to M6 and M7
     - CTS estimates: slices within 10 ps of their target; extracted registers -23/+29 ps about a 521 ps mean
   * - A7
     - ECO clock balance; SRAMs within 60 um
     - slices within 7 to 14 ps at SS and FF after the balance; ECO setup -0.0 ps; registers under two SRAM branches 57 ps late
   * - A8
     - SRAM branch behind a buffer of its own
     - registers -14/+26 ps about 476 ps (SS, extracted); two trunk hops went round the slices, 100 ps late
   * - A9
     - trunk layers set before global routing
     - registers -14/+24 ps about 477 ps (SS, extracted); slices at 208 to 228 ps against a 219 ps target

B38: the rebuilt top
--------------------

B38 is the top built from commit 5c688a1 (the new stitch and this clock distribution, on B37's slice),
routed and through its ECO stage. Its own final report (flow timing, derates in, one session with both
corners):

.. list-table::
   :header-rows: 1

   * - Figure
     - B34 (before)
     - B38 (after)
   * - Top register insertion at SS, mean
     - 606.8 ps (sign-off, port registers)
     - 501.6 ps (478.1 to 515.5)
   * - Top register insertion at FF, mean
     - 357.2 ps (sign-off, port registers)
     - 308.3 ps (282.1 to 325.7)
   * - Slice pins at SS
     - not read
     - 240.2 to 253.4 ps, against 243.5 ps (registers less 258.1 ps)
   * - Slice pins at FF
     - 248.3 ps at slice 3 (own check)
     - 122.7 to 153.4 ps, against 158.7 ps (registers less 149.6 ps)
   * - SRAM clocks against the register mean, SS
     - 10 to 28 ps ahead
     - 10.9 ps behind on average (454.9 to 570.1 ps)
   * - Setup and hold WNS after the ECO, SS
     - -0.0 / +4.9 ps
     - -0.0 / +23.0 ps
   * - Hold WNS after the ECO, FF
     - +3.3 ps
     - +8.3 ps
   * - Cells, cell area
     - 47,731, 6,054 um2
     - 44,513, 5,562 um2
   * - Hold cells of the top (own check)
     - 6,278, 8.87%
     - 3,443, 5.49%

The top's tree spends more of its insertion in wire than a slice's does, so it gains less from SS to FF
(0.61 of SS, against 0.58 inside a slice). Balanced at SS, the slices' registers run 5 to 36 ps ahead of
the top's at FF, slice 3 most. The ECO's balance weighs both corners but finds no buffer count that
improves the worse one. Sign-off's port skew, the boundary pairs and flat timing of these layouts are in
the record of the sign-off runs made from them.
