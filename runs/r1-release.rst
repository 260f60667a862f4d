S18, S19, R1 and R2: release 1.0 from a clean checkout of commit af089e5
========================================================================

Release 1.0 is commit af089e5 (slice B43, top B44). A clean clone of it, with ``build/`` linked to an empty
folder and ``../shared/lock`` beside the clone (so that the lock check compares), ran ``make signoff`` at
six threads: synthesis, the layout flow and both ECO stages of both levels, the whole sign-off of each
level with ``--record`` (S18, S19), and then every own check on the layouts that sign-off exported. It took
2 h 1 min 6 s and exited 2, because own checks miss (below). Both final DEFs came out as the working
build's B43 and B44 (the same MD5). Then ``signoff run --release`` ran at each level in the same clone, with
an output folder of its own (R1, R2).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssu_slice`` (S18)
     - ``gatun_ssu`` (S19)
   * - Verdict
     - SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable
     - SIGNOFF PASS, 29 checks passed; frozen, antenna, rebuilt, faults and record not applicable
   * - Setup WNS func and mbist (and jtag), SS / TT / FF
     - +3.2 / +55.1 / +83.6 ps
     - 0.0 / +84.6 / +148.8 ps
   * - Hold WNS func and mbist (and jtag), SS / TT / FF
     - +7.3 / +9.2 / +3.2 ps
     - +23.4 / +15.5 / +9.6 ps
   * - Setup WNS shift / capture at SS
     - +5,291.3 / +5,291.3 ps
     - +44.3 / +193.0 ps
   * - Port skew of ``clk``, func, SS / TT / FF (limit 36.35 ps)
     - 18.5 / 17.6 / 16.8 ps
     - 13.1 / 14.3 / 15.8 ps
   * - Mean insertion of ``clk`` at the port registers, SS / TT / FF
     - 320.4 / 232.2 / 182.4 ps
     - 492.2 / 373.9 / 309.4 ps
   * - Clock slew at TT, worst clock pin (limit 60 ps)
     - 47.9 ps
     - 53.6 ps
   * - Static IR drop, VDD / VSS (limit 0.5% slice, 2.5% top)
     - 0.448% / 0.402%
     - 1.543% / 1.267%
   * - Power on the workload, TT
     - 114.3 mW
     - 514.5 mW (each slice at 114.3 mW)
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.74% / 97.97%
     - 99.69% / 98.01%
   * - Throughput on the bench
     - 1,000 quads per kcycle
     - 4,005 quads per kcycle
   * - Die area (goal)
     - 23,913 um2 (24,000)
     - 164,019 um2 (165,000)
   * - Cells placed and routed, cell area
     - 60,216, 8,449.2 um2
     - 46,640, 5,704.4 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0

Own checks
----------

Run by ``make signoff`` on the exports of S18 and S19 (``build/signoff``) and on the final DEFs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``check-flat``)
     - FAIL: setup -26.2 ps at SS in func, mbist and jtag; hold -1.2 ps at FF in func, mbist and jtag; shift
       and capture met (+15.5 ps setup at SS, +5.2 ps hold at FF). Boundary register pairs: 518 of 3,771 over
       20 ps at FF, worst 37.2 ps (``u_slice3/req_light[18]``, from ``u_reqdist.g_port[3]`` to
       ``u_slice3/u_req_queue``); 804 and 38.8 ps on S15 and S16
   * - Skew through the hierarchy (``check-skew-flat``, limit 120 ps, each slice 60 ps)
     - PASS: 74.2 ps late and 64.7 ps early at SS, 59.2 and 47.6 ps at FF; each slice 30.9 ps
   * - Slice skew (``check-skew-slice``, limit 60 ps)
     - PASS: 30.9 ps at SS and FF
   * - Clock-path slew (``check-slew-slice``, ``check-slew-flat``, limit 85 ps)
     - FAIL: the slice's SRAM clock pins reach 66.9 ps at SS, but seven pins on one tree net
       (``clknet_2_2_0_clk``, six SRAM branch buffers and a leaf buffer) reach 88.3 to 97.3 ps at SS and
       86.2 to 87.6 ps at TT and FF; the top's registers reach 64.3 ps, but the input of the tag SRAM's branch
       buffer (``sram_clock_410380``, 140 um from its feed) reaches 88.9 ps at SS
   * - IR sum of both levels (``check-ir-sum``, limit 3% per rail)
     - PASS: 2.49% VDD and 2.09% VSS at 1.25 times the workload's power; 1.28% and 1.07% at the MBIST peak
       (slice 68.7 mW, top 338.3 mW with its four slices)
   * - Threshold mix (limit 28% SLVT)
     - PASS: top 16.9%, slice 9.9%, whole design 11.1% of 287,504 cells
   * - Hold cells (limit under 7% of cell area)
     - FAIL: top 8.20% (5,270 cells); slice 2.70%, whole design 3.50%
   * - Scan on the final DEFs
     - PASS: slice 8 chains of 1,254, longest hop 27.2 um; top 32 chains of 1,406 to 1,433 (1.02%), 67 lockup
       latches, longest hop 27.5 um
   * - Shift simulation of the final netlists
     - PASS: slice 8 chains, 10,544 bits compared; top 32 chains, 48,304 bits compared
   * - MBIST simulation of the final netlists
     - PASS: slice 26 cases (clean, a failing macro in each of its 20 SRAMs, five flipped march elements;
       2,570 cycles from start to done); top through the TAP on both levels' netlists, 8 cases (clean, a
       faulty macro in each controller region, every macro faulty)
   * - Reset, four-state
     - PASS

Release runs
------------

``signoff run --release`` at each level, in the same clone after ``make signoff``, one at a time, each
with its own output folder (``build/release``), so that the own checks could read S18's and S19's exports
meanwhile. The record check, which ``--record`` had left out in S18 and S19, compared every main figure
with ``runs/signoff.csv`` as S18 and S19 had written it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Duration, exit
     - Verdict
   * - R1
     - ``ssu_slice``
     - 50 min 5 s, exit 0
     - SIGNOFF PASS, 29 checks passed (record 15 of 15); frozen, antenna, rebuilt, levels and faults not
       applicable. Figures as S18's.
   * - R2
     - ``gatun_ssu``
     - 45 min 27 s, exit 0
     - SIGNOFF PASS, 30 checks passed (record 16 of 16, levels 1 of 1); frozen, antenna, rebuilt and faults
       not applicable. Figures as S19's: setup 0.0 ps and hold +9.6 ps, port skew 21.4 ps at most (shift,
       SS), IR drop 1.543%, 514.5 mW, mutants 30 of 30 and 20 of 20.

Release 1.0 is therefore signed off by the sign-off command at both levels in every mode and corner, and
not signed off by the project, because the own checks above miss flat timing, the boundary pairs, the
clock-path slew and the top's hold cells.
