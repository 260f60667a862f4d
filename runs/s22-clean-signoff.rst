S22 and S23: make signoff from a clean checkout of commit 919d08a
=================================================================

A clean clone of commit 919d08a, with ``build/`` linked to an empty folder and the lock folder beside the
clone (so that the lock check compares), ran ``make signoff`` at six threads: synthesis, the layout flow
and both ECO stages of both levels, the whole sign-off of each level with ``--record`` (S22 for
``ssu_slice``, S23 for ``gatun_ssu``), and then every own check on the layouts that sign-off exported. It
took 2 h 41 min 2 s and exited 2, because one own check misses (boundary pairs, below). The machine was
shared during the run: a clean-clone ``make test`` (29 min 26 s, exit 0) and the layout runs B56 ran
beside it, so the duration is longer than the run alone takes (2 h 1 min for the release run R1/R2).

Commit 919d08a differs from a376be4 only in records and ``signoff/pending``. The final DEFs came out as the
working build's: the slice as B49 (MD5 217750848c5d526c70f94c0424715b59) and the top as B54
(10d4c79f5a8a6104d911a9dc29ffd538).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssu_slice`` (S22)
     - ``gatun_ssu`` (S23)
   * - Verdict
     - SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable
     - SIGNOFF PASS, 29 checks passed; frozen, antenna, rebuilt, faults and record not applicable
   * - Setup WNS func and mbist (and jtag), SS / TT / FF
     - +0.9 / +54.7 / +85.3 ps
     - +7.1 / +97.7 / +149.2 ps
   * - Hold WNS func and mbist (and jtag), SS / TT / FF
     - +11.6 / +8.0 / +3.2 ps
     - +21.4 / +16.2 / +9.4 ps
   * - Setup WNS shift and capture, SS / TT / FF
     - +5,281.8 / +5,468.9 / +5,574.3 ps
     - +210.1 / +380.2 / +474.7 ps
   * - Hold WNS shift and capture, SS / TT / FF
     - +11.6 / +8.0 / +3.2 ps
     - +27.8 / +18.1 / +11.1 ps
   * - Port skew of ``clk``, func, SS / TT / FF (limit 36.35 ps)
     - 14.8 / 11.4 / 10.1 ps
     - 11.8 / 14.8 / 16.5 ps
   * - Mean insertion of ``clk`` at the port registers, func, SS
     - 313.3 ps
     - 500.1 ps
   * - Clock slew at TT, worst clock pin (limit 60 ps)
     - 43.8 ps
     - 47.6 ps (5,608 pins)
   * - IR drop VDD / VSS
     - 0.448% / 0.402% (limit 0.5%)
     - 1.509% / 1.335% (limit 2.5%)
   * - Power, workload at TT
     - 114.1 mW
     - 513.8 mW
   * - Cells, cell area
     - 58,767 cells, 8,337.7 um2
     - 44,137 cells, 5,545.1 um2, utilization 76.7%
   * - Mutants, coverage
     - 30 of 30 and 20 of 20; lines 99.74%, branches 97.97%
     - 30 of 30 and 20 of 20; lines 99.69%, branches 98.01%
   * - Bench
     - 1,000 quads per kcycle
     - 4,005 quads per kcycle

The slice's column is not S22's own: apart from the verdict, it was copied from S20 (commit 168b236, the
same slice layout), and S22's report.json was not kept (the machine that held the run has been replaced).
S22's own figures that survive are those that its ``--record`` wrote to ``runs/signoff.csv``: setup
+0.939 ps and hold +3.218 ps (the worst over modes and corners), 114.111 mW, 8,337.66 um2 of cells, 50,044
synthesized cells, 83,972 timed endpoints, all equal to the column above. Whole sign-off runs of the same
slice layout in a later session (S24, ``runs/s24-whole-signoff.rst``) give the figures of their own report.
The top's column is S23's own.

Own checks
----------

On the exports of S22 and S23, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``check-flat``)
     - FAIL on the boundary pairs alone. Setup +4.3 ps at SS in func, mbist and jtag, +209.1 ps in shift and
       capture; hold +20.2 ps at SS and +4.5 ps at FF in func, mbist and jtag, +5.8 ps at FF in shift and
       capture. Boundary pairs at FF: 31 of 3,771 over 20 ps, worst 40.2 ps (``scan_lockup_out_4`` to
       ``u_slice0``); the other 30 read 21.9 to 28.7 ps
   * - Skew through the hierarchy (``check-skew-flat``)
     - PASS: 48.3 ps at SS and 43.6 ps at FF over 45,367 registers (limit 120 ps); each slice 24.9 ps and
       21.0 ps (limit 60 ps)
   * - Slice skew (``check-skew-slice``)
     - PASS: 24.9 ps at SS, 21.0 ps at FF
   * - Clock-path slew (``check-slew-slice``, ``check-slew-flat``)
     - PASS at SS, TT and FF in every mode: slice worst 73.8 ps at SS (an SRAM branch input), top worst
       79.9 ps at SS (a register tree buffer), limit 85 ps
   * - IR sum
     - PASS: 2.45% VDD at 1.25 times the workload's power, 1.26% at the MBIST peak (limit 3%)
   * - Threshold mix
     - PASS: SLVT 18.0% of the top's cells, 9.3% of the slice's, 10.7% of the whole design's 279,205
   * - Hold cells
     - PASS: top 2.86%, slice 2.73%, whole design 2.75% of cell area (limit under 7%)
   * - Scan
     - PASS: slice 8 chains of 1,254, longest hop 27.2 um; top 32 chains of 1,402 to 1,434 (1.30% from the
       mean), 66 lockup latches, longest hop 27.6 um, none over 30 um
   * - Shift simulation of the final netlists
     - PASS: 10,544 bits on 8 chains (slice) and 48,368 bits on 32 chains (top)
   * - MBIST on the final netlists
     - PASS: slice and top, every case
   * - Reset
     - PASS

The boundary pairs stay listed in ``signoff/pending``; their attempts are in ``a-top-clock.rst`` (A1 to
A9 and B38), ``b41-slice-branches.rst`` (B44) and ``b51-top-clock-leaves.rst`` (B52
to B56), where B53 read 27 over 20 ps (worst 40.1 ps) and the committed flow B54 reads 31.
