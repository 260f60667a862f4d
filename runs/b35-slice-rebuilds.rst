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

Open: the slice's scan hops and its clock-path slew stay in ``signoff/pending``. Both need the slice's
SRAM clock branches rebuilt (a stronger branch cell, the descriptor group split, a branch at the pins) and
the slice closed again after it, which this session did not reach.
