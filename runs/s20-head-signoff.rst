S20 and S21: sign-off of the layouts after the release (B49, B50)
=================================================================

``make signoff`` in the working checkout at commit 829eb89 (its later commits change only records and
documents), whose build held B49 and B50 from a rebuild of that commit (the same final DEFs as the scratch
runs). Every flow stage was up to date, so the whole sign-off ran at each level with ``--record``, then
the own checks. This is not a clean-checkout run.

* S20, ``ssu_slice`` (B49): SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults and
  record not applicable. Setup WNS func and mbist +0.9 ps at SS, +54.7 ps at TT, +85.3 ps at FF; hold
  +11.6, +8.0 and +3.2 ps; shift and capture setup +5,281.8 ps at SS. Port skew 14.8 ps at SS, 11.4 ps at
  TT, 10.1 ps at FF (bound 36.35 ps); clock slew at TT 43.8 ps at most. IR drop 0.448% VDD, 0.402% VSS;
  114.1 mW; 58,767 cells, 8,337.7 um2.
* S21, ``gatun_ssu`` (B50): SIGNOFF FAIL on the clocks check alone, 28 checks passed; frozen, antenna,
  rebuilt, faults and record not applicable. Clock slew at TT: 78.9 ps at ``scan_lockup_out_25/CLK``
  against 60 ps, 1 of 5,608 clock pins, in every mode. The tree builder put two exit lockup latches of
  different slices, at (46.1, 15.9) and (46.2, 138.2) um, on one leaf buffer at (7.7, 89.4) um, about
  200 um of wire; on B44 (S19) the worst clock pin read 53.6 ps at TT. Everything else passes: setup WNS
  func, mbist and jtag 0.0 ps at SS, +88.5 ps at TT, +142.6 ps at FF; hold +24.5, +16.3 and +4.4 ps;
  shift and capture setup +239.5 ps at SS. Port skew of ``clk`` 10.5, 14.1 and 16.1 ps (bound 36.35 ps);
  mean insertion at the port registers 479.7 ps at SS. IR drop 1.522%; 513.5 mW; 43,126 cells,
  5,410.6 um2.

So the layouts after the release fix the slice's SRAM branch slew but not yet the top's clock slew, and
the release (af089e5) stays the signed-off layout of both levels. ``runs/signoff.csv`` holds S20's and
S21's figures.

Own checks on S20's and S21's exports (same ``make signoff``, 1 h 32 min in all, exit 2):

* PASS: skew through the hierarchy 72.6 ps at SS and 49.9 ps at FF; slice skew; slice clock-path slew
  (``check-slew-slice``: every slice pin within 85 ps at SS, TT and FF); IR sum 2.46% VDD at 1.25 times
  the workload and 1.27% at the MBIST peak; threshold mix (top 17.8%, slice 9.3%, whole design 10.6% of
  278,194 cells); hold cells (top 2.84%, slice 2.73%, whole design 2.75%); scan at both levels; shift and
  MBIST simulations of both final netlists; reset.
* FAIL: flat timing, setup -21.3 ps at SS in func, mbist and jtag (hold met: +0.3 ps at FF); boundary pairs,
  288 of 3,771 over 20 ps at FF, worst 47.3 ps (``scan_lockup_out_4`` to slice 0); flat clock-path slew, one
  pin over 85 ps at SS, 85.8 ps at the top's register tree buffer ``clkbuf_6_0__f_clock_registers9932``
  (the lockup latch of S21's miss reads 83.3 ps at SS).
