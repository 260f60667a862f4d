S6: whole sign-off of the top
=============================

``signoff run signoff/gatun_ssu.toml -j 8 --record`` on the top of run B18, its GDS with the slice's own
cells restored (commit 4711d14), and the slice of run S5. It ran to the end in 44 min 42 s and wrote the
top's figures to ``runs/signoff.csv``. A first start of the same run was stopped at LVS, which found the
slice drawn with the top's via cell, and is not counted.

::

    PASS  equiv, rtl, crossings (18 of 18), structure, lvs (7 of 7), routing, gatesim, bench, coverage,
          mutants, power, sdc, constrained, exceptions, corners, macros, grid, placement, size
    FAIL  drc          3 of 4 items passed, 2675 s
            fail rule/M4.W.3: 2658 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (173.84, 248.02) in gatun_ssu ...
    OPEN  ir           drop/VDD 6.5894 %, drop/VSS 5.2497 % (at most 2.5), at u_slice1 and u_slice3
    OPEN  slack        setup -3.2 ps at SS (17 endpoints), hold -6.4 ps at FF (25), shift hold -1.2 ps
    OPEN  clocks       port_skew 61.0 ps at SS (at most 36.35), 107 of 1691 port registers
    OPEN  electrical   47 pins over the slew limit at SS, worst 546 ps on the inverted scan_mode net
    OPEN  levels       the slice's run S5 says OPEN
    SIGNOFF FAIL gatun_ssu (not signed off): 23 passed; failed: drc; open: ir, slack, clocks,
        electrical, levels

The DRC markers are 0.096 um M4 pieces inside the slices. Run S4 had none, and the slice's M5 straps
were widened to 0.216 um since, which is the likely cause; the slice's own run S5 drew other windows of
its deck and passed. The drop at the top counts each slice at its own run's 115.4 mW, of which the SRAMs
take 77.7 mW at their Liberty power. Both stand in ``signoff/pending``; the DRC row was added after this
run, which therefore ends FAIL and not OPEN.

Own checks on the exports of S5 and S6 (``make signoff-checks``, commands run one by one): flat setup
-9.1 ps at SS and hold -2.6 ps at FF in func, mbist and jtag; 752 of 3,771 boundary pairs over 20 ps at
FF (worst 47.0 ps); skew through the hierarchy 98.6 ps at SS; IR sum 8.61% VDD at 1.25 times gather
power; hold cells 10.02% of the top's area; shift simulation of every chain passes at both levels
(10,544 and 48,752 bits); four-state reset passes. The own clock-slew check found no limit to judge and
now fails for it.
