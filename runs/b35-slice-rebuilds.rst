B35 to B37: the slice rebuilt with the scan mend and the clock-path limit
=========================================================================

Two changes meant for the slice were tried on its own placement: a mend after the placement's setup
repair that puts back the runs of chained flops that the repair moved (the two scan hops of 41.0 and
37.7 um in chain 5), and the clock-path slew limit of 85 ps at SS in its interface constraints. Neither
was taken.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Placed setup
     - Routed setup (SS)
     - After the ECO stage (SS / FF hold)
   * - B35
     - mend and limit
     - +17.2 ps, hops within 27.2 um
     - -14.6 ps
     - -14.8 ps, TNS -94 ps / +5.1 ps
   * - B36
     - limit alone
     - +17.2 ps (B21's placement)
     - -18.6 ps
     - -13.0 ps, TNS -69 ps / +5.0 ps
   * - B37
     - neither (commit 5c688a1's slice inputs)
     - +17.2 ps
     - +4.9 ps
     - +5.3 ps / +4.8 ps, as B21 with its ECO

The limit changes nothing up to the clock tree. The repair after detailed routing reads it, mends the
SRAM clock branches that exceed it (158 ps at SS on the descriptor SRAMs, 127 to 134 ps on banks 10 to
13), and the routing that follows leaves internal paths (``u_filter.corner_q``, ``u_lookup.s5_unmatched``)
and the ``cfg_wdata`` inputs short by up to 13 ps, which the ECO stage's sizing cannot recover. B36's first
build came from a routing stage whose stamp did not cover the constraints, so taking the limit out again
kept the stale routing; the route stages now hash the layout constraints (commit 1b8bdac), and B37
rebuilt B21's slice exactly (+4.9 ps routed, +5.3 ps after the ECO, the same chain order).

B39, made after these in a scratch checkout of commit 0143de1 and not taken into it, added to B35's
inputs a branch cell of ``BUFx24`` in place of ``BUFx12f`` and split the slice's SRAM groups into pairs
(the four descriptor SRAMs had shared one branch). The slice closed: +3.7 ps setup routed and +5.1 ps
after its ECO, hold +5.3 ps at SS and +4.9 ps at FF, with no scan hop over 30 um. The own clock-slew check
on its final netlist and parasitics still finds four SRAM clock pins over 85 ps at SS, at banks 10 to 13
(110.6 to 113.7 ps, down from 158.4 ps), whose branch buffer stands 50 um from the pins on the only free
side. Its register clock pins reach at most 66.0 ps at SS and 45.3 ps at TT. The top rebuilt on B39's
views in the same scratch checkout (B40) routed at -16.7 ps of setup at SS and ended its ECO stage at
-21.1 ps (TNS -0.14 ns), with the slices balanced within 17 ps at SS and FF, so B39 would also need the
top closed again.

Open: the slice's scan hops and its clock-path slew stay in ``signoff/pending``. Both need the slice's
SRAM clock branches rebuilt as in B39, the branches of banks 10 to 13 brought to their pins or widened, and
the slice signed off again with the top rebuilt on it.
