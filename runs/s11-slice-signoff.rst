S9, S11 and S13: whole sign-off of the slice after the ECO
============================================================

Both runs are ``signoff run signoff/ssu_slice.toml -j 6 --record`` on the slice of run B21 with the
ECO stage of run E1 (flow figures setup +5.3 ps at SS, hold +6.1 ps at SS and +4.8 ps at FF, 59,358
cells, 64.1% utilization, die 216.54 x 110.43 um).

S9 (commit 5aba80b, supply pins as 20 by 20 pads) failed on ir alone: the grid fed at the pads read
1.102% on VDD and 1.134% on VSS against 0.5%, at the descriptor SRAMs (run record B31). Every other
check passed, slack among them (72 of 72).

S11 (commit 2ed3fd0, the two extra pad columns) ran to the end in 52 minutes and passed::

    PASS  electrical   25 of 25 items passed, 606 s
    PASS  slack        72 of 72 items passed, 609 s
    PASS  ir           2 of 2 items passed, 810 s
    PASS  drc          3 of 3 items passed, 915 s
    PASS  mutants      2 of 2 items passed, 1044 s
    PASS  clocks       20 of 20 items passed, 3132 s
    SIGNOFF PASS ssu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - func, mbist
     - +6.9 ps
     - +4.8 ps
     - +64.9 ps
     - +7.4 ps
     - +94.1 ps
     - +3.5 ps
   * - shift, capture
     - +5328.5 ps
     - +4.8 ps
     - +5512.3 ps
     - +7.4 ps
     - +5591.6 ps
     - +3.5 ps

Static drop was 0.448% on VDD (3.14 mV at descriptor copy 3) and 0.430% on VSS, fed at the 440 pads
of each supply, with the slice drawing 115.48 mW at TT, of which its SRAMs 77.7 mW at their Liberty
power. Coverage was 99.74% of lines and 97.97% of branches. S11 ran the testbench of its commit, on
which the mutant check caught 28 of 30 and 17 of 20. The testbench of commit f53949c catches all of
them (30 of 30 and 20 of 20, ``--only design,bench,coverage,mutants`` on the same RTL); the layout
checks do not read the testbench.

S11 ran from a clean checkout of its commit, with the layout in the shared build folder. After it,
the slice's ECO stage was given a routing step for rounds that keep no change (commit cbc925a)
and run again: the DEF, netlist and timing views came out identical, and only the GDS's
time stamps changed.

The top's whole run S12, started after S11, gave each slice no power (58.9 mW in all, its drop
1.36% without the slices' current). S11 had run in a separate checkout of commit 2ed3fd0, and the
testbench changed after it (commit f53949c); which of the two kept the top's power check from taking
S11's figure was not found. S12 was stopped before its DRC, and the slice was signed off again. S13
(commit 4dacab9, the checkout itself, beside a clean-clone test run) passed every check with the same
figures as S11, mutants now 30 of 30 and 20 of 20 with none surviving, and took 63 minutes.
