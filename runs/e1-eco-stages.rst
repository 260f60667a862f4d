E1: ECO stages on the routed slice and top
==========================================

S7 missed slack on the slice by at most 2.9 ps on three input paths, and S8 missed hold on the top
in shift and capture (``presetn`` to the APB reset synchronizer) and slew at SS on one net that a
test port holds constant. The repair after routing could not reach them: it keeps hold below its
margin where more would cost setup, it times the top in func alone, where the reset ports carry no
hold check, and with the test ports under case analysis it never sees the held net's slew.

Each level now has an ECO stage on its routed database (``make slice-eco``, ``make top-eco``, in
``flow/*/eco.tcl``). It reads the final database with each corner's parasitics, finds the
endpoints under a margin by query, and mends each with sizing, a buffer or delay cells before the
pin, taking no watched slack below its margin or below where it was. Changed cells are legalised
with the rest locked and routed again, in up to three rounds, and the flow's final report and the
GDS are written to a results folder of their own, which the views, the top, sign-off and the
routed check read. The slice stage aims at 5 ps of hold at SS and FF and 5 ps of setup (15 ps on
paths from input ports, which read up to 10 ps worse at sign-off). The top stage also reads the
shift and capture constraints in scenes of their own for the ports' hold (15 ps), and a scene with
every test port free for slew (90% of the 320 ps limit).

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing)
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Setup WNS, SS
     - +4.9 ps
     - +5.3 ps
     - -0.0 ps
     - -0.0 ps
   * - Hold WNS, SS
     - -1.5 ps
     - +6.1 ps
     - +2.4 ps
     - +4.9 ps
   * - Hold WNS, FF
     - -2.1 ps
     - +4.8 ps
     - +1.7 ps
     - +3.3 ps
   * - Cells changed
     - 
     - 189
     - 
     - 53
   * - Router violations
     - 0
     - 0
     - 0
     - 0

On the slice, 120 registers and 59 buffers were resized and 10 buffers added; the three paths of
S7 read +22.8 ps (``cfg_wdata[9]`` setup), +27.7 ps and +6.6 ps (hold) at sign-off. On the top, four
OR4 and one inverter driving held nets were upsized (the inverter's ``dont_touch`` from the tree
step is lifted for the edit), one buffer was added for slew, and delay cells were put before port
endpoints in the test modes. ``--only slack,electrical`` on the top's ECO result passes every item.

Two faults of the top stage were found on the way. A slew edit tried to buffer after a driver held
with ``dont_touch`` (RSZ-3003). A round that kept no change ended without detailed routing, so the
nets of trial buffers taken out again had no wires, and the final report's extraction stopped on
16 open nets (RCX-0577). Such a round is now routed, and the stage fails if any signal net is left
without wires. The slice's stage had the same round structure; in its runs every round kept
changes, so it was not affected.
