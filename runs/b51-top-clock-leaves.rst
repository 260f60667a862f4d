B51 to B54: the top's clock leaves and the slices' insertion
============================================================

S21 (``s20-head-signoff.rst``) failed the top's sign-off on one clock pin, ``scan_lockup_out_25/CLK`` at
78.9 ps at TT against 60 ps: the tree builder had put two exit lockup latches of different slices, 120 um
apart, on one leaf buffer 40 um west of them. The own checks on the same exports missed flat setup
(-21.3 ps at SS, func, mbist and jtag) and boundary pairs (288 of 3,771 over 20 ps at FF, worst 47.3 ps).
All four top layouts below stand on the slice of B49 (unchanged), at six threads. Timing is the flow's own
after extraction at SS and FF; flat timing and boundary pairs are the own check
``scripts/check_flat_timing.tcl`` on the exports of ``signoff run --only parasitics`` of each layout, in func.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top after its ECO (SS setup / SS hold / FF hold)
     - Flat timing and boundary pairs (own check)
   * - B51
     - commit 45faf5b: a register more than 40 um from its leaf moves to the nearest leaf of the same tree
       within half the distance and 10 ps of arrival; a tree buffer whose loads read over 65 ps on the
       placement estimate is upsized one step (``flow/gatun_ssu/clock_leaves.tcl``)
     - -0.0 / +25.2 / +12.8 ps; 33 registers moved, 9 buffers upsized; worst clock-tree pin 68.2 ps at SS
       (77.0 ps on B50)
     - not run: the own clock-slew check stopped on ``clkbuf_leaf_104``, a leaf left without a load and so
       without parasitics. ``signoff run --only clocks``: 55 of 56 items passed; the one failure was the
       pending row of the TT clock slew, which nothing missed any more
   * - B52
     - B51 and the delay buffers at the slices' clock pins as ``BUFx16f`` SLVT instead of ``BUFx4f`` RVT
       (scratch worktree)
     - -3.8 / not read; the slices' pins at FF 141.1 to 152.8 ps (122.4 to 153.1 ps on B50)
     - setup -11.2 ps at SS, hold +8.6 ps at FF; boundary pairs 405 over 20 ps, worst 51.0 ps
   * - B53
     - B52 and each slice pin balanced on the mean late arrival of the slice's registers (scratch worktree)
     - +4.4 / +24.0 / +11.2 ps; +5.2 ps in the final stage, before the ECO
     - setup +3.4 ps at SS, hold +5.7 ps at FF; boundary pairs 27 over 20 ps, worst 40.1 ps
       (``scan_lockup_out_4`` to a register of ``u_slice0``)
   * - B54
     - B53 and a leaf left without a load removed (commit a376be4)
     - +5.6 / +22.5 / +10.0 ps; +6.7 ps in the final stage, before the ECO
     - setup +4.3 ps at SS, hold +4.5 ps at FF, in every mode; boundary pairs 31 over 20 ps, worst 40.2 ps
       (``scan_lockup_out_4`` to a register of ``u_slice0``)

Cause of the flat misses
------------------------

With the SLVT delays (B52) the slices' pins shrank from SS to FF as the trunk does, and their spread at
FF fell from 31 ps to 2.6 ps at the tree's own reading; yet flat setup and the boundary pairs grew worse.
A probe of B52's flat timing read the mean clock arrival at the registers: the slices' 540.4 ps against the
top's 496.4 ps at SS, and 324.2 ps against 306.3 ps at FF. So the slices' registers were late, not early
as the pending rows had said. The tree balanced each slice pin with the slice's mean insertion from its
views, which ``flow/views.tcl`` measured midway between the early and the late arrival (266.0 ps at SS on
B49), while the top's own registers are balanced on late arrivals, whose slice mean reads 287.8 ps at SS
and 170.4 ps at FF. B53 balances on the late mean: the register tree took seven root delays (mean 534.8 ps
at SS after the tree), and flat setup and hold were met.

B54
---

B54 is what commit a376be4 builds: made in the working checkout with ``build/`` empty, at six threads, from
synthesis of both levels (the slice came out as B49: setup +0.1 ps at SS after its ECO, hold +7.2 ps at SS
and +4.3 ps at FF). The run removed the empty leaf ``clkbuf_leaf_104`` (message FLW-0065). Figures of the
top, the flow's own on the extracted final layout:

* After the tree (placement estimate): setup -31.8 ps at SS, repaired at routing; register insertion 536.9 ps
  mean at SS (spread 46.8 ps), slice pins 246.0 to 254.0 ps at SS and 149.1 to 151.5 ps at FF.
* Final stage, before the ECO: setup +6.7 ps at SS. After the ECO: setup +5.6 ps at SS and +147.9 ps at FF,
  hold +22.5 ps at SS and +10.0 ps at FF; register insertion 535.5 ps mean at SS (spread 45.3 ps) and
  325.0 ps at FF; slice pins 235.9 to 251.6 ps at SS and 141.4 to 152.9 ps at FF; skew through the
  hierarchy 45.3 ps at SS and 47.4 ps at FF (flow's reading). 44,137 cells, 5,545.1 um2, 76.7%; router
  violations 0.

Own checks on the exports of ``signoff run --only parasitics`` at both levels (slice B49, top B54):

* ``check_flat_timing.tcl``: setup +4.3 ps at SS in func, mbist and jtag (+209.1 ps in shift and capture),
  hold +20.2 ps at SS and +4.5 ps at FF in func, mbist and jtag (+5.8 ps in shift and capture); flat timing
  is met in every mode. Boundary pairs: 31 of 3,771 over 20 ps at FF, worst 40.2 ps. The check fails on
  the pairs alone.
* ``check_clock_slew.tcl``: PASS in every mode at SS, TT and FF; worst 79.9 ps at SS at the register tree
  buffer ``clkbuf_6_0__f_clock_registers9932`` (85.8 ps on B50), against 85 ps.
* ``signoff run --only clocks`` on B54: 55 of 56 items passed, and the one failure was the pending row of
  the TT clock slew, which nothing missed any more (the row is taken out). Clock slew at TT 47.6 ps at
  most (``u_scache.u_readout.pass[3]``, 5,608 pins, limit 60 ps); port skew of ``clk`` 11.8, 14.8 and
  16.5 ps at SS, TT and FF in func (limit 36.35 ps), mean insertion at the port registers 500.1 ps at SS.
* A probe of the same flat timing at FF (a throwaway script, not kept) read the mean arrival at each
  slice's registers: 330.0, 321.7, 318.9 and 327.0 ps for ``u_slice0`` to ``u_slice3``. The worst pairs
  join registers from opposite tails: ``scan_lockup_out_4`` at 300.1 ps with a ``u_slice0`` register at
  340.3 ps, ``u_scache.g_queue[1].u_missq.crossing_line[0]`` at 343.6 ps with ``u_slice1/miss_valid`` at
  319.7 ps. The slice pins, within 2.4 ps at FF after the tree, spread 11.5 ps after routing and the ECO.

B55: the ECO's clock balance on late arrivals, not taken
--------------------------------------------------------

The ECO stage's clock balance (``flow/gatun_ssu/clock_balance.tcl``) reads a pin's arrival from its
properties, which give the latest arrival over every scene and the earliest over every scene: its FF
figure is an early arrival (derated by 0.95), which it adds to the slices' insertion, a late mean. On B54
it read the slices 18.5 to 22.1 ps late at FF, took one delay buffer out at ``u_slice1`` and ``u_slice2``,
and the slice pins, 149.3 to 155.4 ps at FF before it, spread from 141.4 to 152.9 ps after it.

B55 (working tree on commit a376be4, the ECO stage alone on B54's routed top, six threads) read the late
arrival of each pin in the functional scene of each corner (``report_arrival -scene``). The balance then
read the slices -5.3 to +0.8 ps at FF and +3.8 to +9.6 ps at SS, and changed nothing. After the ECO: setup
+5.3 ps at SS, hold +22.5 ps at SS and +10.0 ps at FF; slice pins 246.8 to 257.3 ps at SS and 149.3 to
155.4 ps at FF; 44,136 cells.

The own checks on its exports (``signoff run --only parasitics``) were worse than B54's: flat setup -4.8 ps
at SS in func, mbist and jtag (+4.3 ps on B54), boundary pairs 176 over 20 ps at FF (31 on B54), worst
40.2 ps. The same probe read the slices' register means at FF as 330.0, 332.6, 330.1 and 327.0 ps. The
flat timing puts a slice's registers 177.1 ps behind its pin at FF (``u_slice0``: 330.0 against 152.9 ps),
where the slice's views give a late mean of 170.4 ps; the old reading's early arrivals happened to make up
for that. The change was not taken: a balance on the views' insertion needs an insertion that agrees with
the flat timing first (not yet found: the clock slew at a slice's pin in the top against the slew that the
slice's own constraints give its clock port is a candidate, not checked).

B56: the slices' insertion read at the slew of their pins, not taken
--------------------------------------------------------------------

A cause of B55's offset was looked for in the views. ``flow/views.tcl`` measures the slice's late register
mean with the clock port as its constraints leave it, with no transition (6.5 ps at ``clkbuf_0_clk/A`` at
FF), while in flat timing of B54 the slew there is 16.8 to 18.9 ps at FF and 19.8 to 23.7 ps at SS. A
probe session on the slice's final database (a throwaway script) read the late mean against a transition
set at the clock port:

.. list-table::
   :header-rows: 1

   * - Port transition
     - 0 ps
     - 10 ps
     - 20 ps
     - 30 ps
     - 40 ps
   * - Late register mean at SS
     - 287.8 ps
     - 291.7 ps
     - 295.4 ps
     - 298.9 ps
     - 301.9 ps
   * - Late register mean at FF
     - 170.4 ps
     - 173.3 ps
     - 175.5 ps
     - 177.3 ps
     - 178.8 ps

B56 (working tree on commit 919d08a, six threads, from the top's tree) wrote this table with the views and
read each slice's insertion from it at the slew that the top's tree gives the slice's pin, in the tree's
delays, the stage figures and the ECO's balance (late arrivals per scene, as B55). The top read its slice
pins at 13.6 to 15.8 ps of slew at SS and 9.6 to 11.7 ps at FF, so the insertion rose by 5 to 6 ps at SS
and 3 ps at FF; the register tree took eight root delays (558.0 ps mean at SS after the tree, 536.9 ps on
B54). Setup after routing -10.3 ps and in the final stage -16.4 ps at SS; after the ECO +1.9 ps at SS, hold
+25.6 ps at SS and +4.7 ps at FF; 43,389 cells.

Own checks on its exports: flat setup +3.4 ps at SS and hold +3.4 ps at FF in every mode, clock slew
passes, but boundary pairs 146 over 20 ps at FF, worst 43.3 ps. The probe read the slices' register means
at FF as 341.2, 333.1, 341.4 and 339.1 ps, against 333.4 ps for the top's registers by the flow's reading:
``u_slice0`` sat 177.1 ps behind its pin, as on B54, where the table gave 173.2 ps at the pin's 9.6 ps. The
slice's insertion in flat timing thus does not follow the slew that the top's own timing reads at the pin
(9.6 ps there, 17.2 ps at the slice's first buffer in flat timing), and the offset between the flow's
timing and the flat check's is not found yet. Not taken; the flow stays at commit a376be4's.
