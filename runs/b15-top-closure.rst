B15 to B20: both levels after the S4 sign-off run
=================================================

These runs took the misses of run S4 one by one. Every figure below is from the flow's own
reports or from ``signoff run --only`` on the run's layout, at THREADS = 6.

Exit lockup latches
-------------------

Every setup miss of S4 at SS (-77.8 ps, 80 endpoints) and every miss of the placed top (-39.9 ps,
the open item of the placement issue) started at an exit lockup latch. The latch opens on the
falling edge, so its hop to the tail's first scan input had half a cycle in the functional modes.
An AND with ``scan_en`` now stands behind each exit latch, as behind the entry latches, and case
analysis holds the hop at 0 (``flow/scan_stitch.tcl``). The placed top of B15 met setup (WNS -0.0 ps,
TNS 0).

Port budgets after routing
--------------------------

B15's routed top read -0.0 ps in the flow and -13.6 ps (270 endpoints) in sign-off. The flow's
repair after routing kept the reference register of the port budgets that the constraints picked
after the clock tree. Reading the constraints again on the routed tree (``route_sdc.tcl`` at each
level, and in the final reports) made the flow's figures agree with sign-off within 5 ps: B17 read
-21.2 ps in the flow and -26.2 ps in sign-off.

Resets and crossings
--------------------

The crossing entries of the top and the held ``u_slice*/scan_in`` pins of ``[[inserted]]`` cleared
the unlisted crossings and the equivalence of the slices' scan inputs. Three findings of the
crossing check changed the RTL (R2-11 and R2-12 of the design review): the TAP status shadow
loaded in Test-Logic-Reset, and the scan bypass of the reset synchronizers was mapped with a
consensus term. B16 then placed at -107.9 ps, because a miss queue's count logic read the copy of
the reset tree beside slice 2. With the last copies kept apart (R2-13), B17 placed at -0.0 ps.
B17's crossings failed only where the stitch put a lockup latch behind ``u_reset_apb.meta``. The
stitch now never puts a lockup latch behind a synchronizer's first stage, and B18's crossings
pass every item.

Test-mode resets, IR and slews
------------------------------

Delay cells behind ``rst_n`` (one HB4xp67) and ``trst_n`` (two) cleared the hold miss of 5.4 ps and
the removal miss of 11.2 ps in shift and capture. The slice's grid got M5 straps at half the pitch
and a macro grid over the descriptor SRAMs, and its drop fell from 1.30% / 1.33% to 0.30% / 0.34%.
The top's bumps now fill the die (5 by 14 on the 50 um grid, each pad on the die), and feed points
lie only where a pad meets a strap.

B19 ran a design repair with the test ports free after the tree, to mend the 546 ps slew on
``scan_mode`` that an INVxp33 drives. Post-tree setup read -104.4 ps (TNS -9.3 ns, against -92.6 ps and -3.9 ns
in B18), and the run was stopped. B20 held the test ports' buffer trees at x4 instead. It routed at -31.6 ps (TNS
-1.5 ns), and was set aside. The slews stay open.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top placed WNS (ps)
     - Top routed WNS / TNS, flow (ps / ns)
     - Sign-off --only slack, top (ps)
   * - B15
     - exit gates, reset bypass terms, test-mode reset delays
     - -0.0
     - -0.0 / 0 (stale reference)
     - setup -13.6 (270), hold +6.7
   * - B16
     - TAP shadow held in Test-Logic-Reset
     - -107.9
     - not judged
     - not run
   * - B17
     - reset copies kept apart, constraints read again after routing
     - -0.0
     - -21.2 / -0.58
     - setup -26.2 (27), hold -6.2 (21)
   * - B18
     - slice grid and port-budget rereading, no lockup behind a first stage
     - -0.0
     - -7.5 / -0.066
     - setup -3.2 (17), hold -6.4 (25)
   * - B19
     - design repair with test ports free
     - -0.0
     - stopped after the tree (-104.4 / -9.3)
     - not run
   * - B20
     - test-port trees held at x4
     - -0.0
     - -31.6 / -1.5
     - not run

The slice of B18 reads, in ``signoff run --only slack,electrical,ir,drc``: setup +4.5 ps at SS,
hold -4.0 ps at FF on 83 input endpoints (``fill_data``), electrical, IR and DRC pass. Its flow
reads +0.3 ps and -1.7 ps. B18 is the layout of the whole runs S5 and S6.
