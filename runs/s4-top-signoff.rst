S4: whole sign-off run of the top, and the own checks after it
===============================================================

``signoff run signoff/gatun_ssu.toml -j 8`` ran on the top of run B14 (commit c78b7e7) with the slice of run
B13 as its hardened macro, its views from the routed slice and its GDS merged. The power sources were the
78 VDD and 78 VSS feed points of ``signoff/gatun_ssu_power.toml``. It took 49 minutes 41 seconds, most of it
in the timing audits and the deck (345 of 1,725 windows).

Verdict: SIGNOFF FAIL, 21 checks passed: lock, placement, size, design, grid, parasitics, corners, coverage,
bench (4,005 quads per kcycle), power (59.7 mW), routing, macros, lvs, gatesim, exceptions, clocks,
constrained, sdc, mutants, drc and goals. Antenna, frozen, rebuilt and faults were not applicable.

::

    FAIL  slack        96 of 111 items passed
          fail setup/func/SS: -0.077843 ns, scan_lockup_out_8/Q to u_scache.g_queue[3].u_missq.crossing_line[4]/SI
          fail removal/shift/SS: -0.006388 ns, trst_n to u_tap.status_shadow[19]/RESETN
          fail hold/shift/SS: -0.005415 ns, rst_n to u_reset_core.meta/D
    FAIL  ir           drop/VDD: 2.5319 % (at most 2.5), 17.7 mV at load_slew27009 (175.635, 675.27); VSS passes
    FAIL  electrical   19 pins over the slew limit, worst u_slice0/scan_mode 0.3612 ns (at most 0.3198)
    FAIL  structure    68 latches, 16 constant outputs, 2 nets with several drivers not listed
    FAIL  crossings    505 unlisted crossings in func; reset/rst_n: stage 1 feeds reset_column_q and reset_north_q
    FAIL  equiv, rtl   the slices' 32 scan_in pins differ; 52 collar observation registers undecided (rtl)
    FAIL  levels       no run of its own has judged the slice's GDS (S3 was stopped)
    ERROR record       runs/signoff.csv has no row for gatun_ssu

Structure was answered in commit a95d3ea: the lockups, the AXI read attributes that the interface fixes and
the two burst bits that share their constant nets are listed under ``[[allow]]`` with reasons, and a run of
``--only structure`` on the same layout then passed. The rest stands in ``signoff/pending``.

The own checks ran on the layouts and parasitics that S3 and S4 exported (``make signoff-checks`` runs them):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both levels, five modes at SS and FF
     - setup -85.4 ps at SS in func, mbist and jtag; hold -10.7 ps (SS) and -11.1 ps (FF) in shift and
       capture; func at FF: setup met, hold +10.2 ps. Fails.
   * - boundary register pairs, func at FF
     - 3,771 pairs over 2,365 crossings, 563 over 20 ps, worst 49.5 ps (u_slice1's scan, MBIST and request
       pins). Fails.
   * - skew through the hierarchy
     - clk 45,367 registers at FF, late skew 50.1 ps (limit 120 ps); each slice 20.4 ps (limit 60 ps). Passes.
   * - skew in the slice alone
     - 29.4 ps at SS, 20.4 ps at FF (limit 60 ps). Passes.
   * - SLVT share (final DEFs)
     - top 19.3%, slice 8.8%, whole design 10.6% (limit 28%). Passes.
   * - hold cells (final DEFs)
     - top 6.35%, slice 3.29%, whole design 3.76% of cell area (limit under 7%). Passes.
   * - chains on the routed DEFs
     - slice 8 x 1,254, longest hop 24.3 um, passes; top 1,409 to 1,433 (0.88%) with 15 hops over 30 um,
       fails.
   * - shift simulation of the final netlist
     - slice 10,544 bits on 8 chains, passes; top 48,304 bits on 32 chains of 1,409 to 1,433 flops
       through the slices' final netlist, passes
   * - four-state reset, RTL, TCK stopped
     - passes after commit 893ec53 (req_ready 1111 seven cycles after reset, STATUS 0x2)

Not run: the IR sum over both levels (check_ir_sum.py needs report.json of a completed slice run), the clock
slew check, and the MBIST simulation of the final netlists.
