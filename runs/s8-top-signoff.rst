S8: whole sign-off of the top
=============================

``signoff run signoff/gatun_ssu.toml -j 6 --record`` on the top of run B30 (commit db757e2, feed
points of that layout), with the slice of run B21 as its hardened block. It ran to the end in
62 minutes, of which DRC took 3,690 s on 345 windows, and wrote the top's figures to
``runs/signoff.csv``.

::

    PASS  crossings    18 of 18 items passed, 610 s
    PASS  bench        17 of 17 items passed, 661 s
    OPEN  electrical   26 of 31 items passed, 725 s
    OPEN  slack        107 of 111 items passed, 733 s
    PASS  lvs          7 of 7 items passed, 862 s
    FAIL  ir           0 of 2 items passed, 1248 s
    PASS  clocks       55 of 55 items passed, 3152 s
    PASS  mutants      2 of 2 items passed, 3385 s
    PASS  drc          3 of 3 items passed, 3690 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL gatun_ssu (not signed off): 25 passed; failed: ir; open: slack, electrical,
        levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup and hold are met at every corner in func, mbist and jtag (setup 0.0 ps at SS, from
``u_scache.u_readout.upper_data[89]`` to a scan lockup latch, and hold +1.8 ps at SS). Shift and capture miss hold by
2.3 ps at FF on one endpoint, ``presetn`` to ``u_reset_apb.meta``. Port skew now passes (20.9 ps
against 36.35 ps), and so does DRC, with the slices' redrawn rail vias. Slew fails at SS on
21 pins (worst 387 ps), down from 47 in S6.

IR fails: 4.16% on VDD and 3.73% on VSS at the slices' centres, against 2.5%. Its pending row had
been taken out on the strength of ``--only ir`` runs on B21 and B28, which left out the power check
and with it the slices' power, so the run fails where it would have been open. The row is back
with this run's figures. The slice's own run S7 failed on slack, so ``levels`` stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 (layout of B18)
     - S8 (layout of B30)
   * - Setup WNS, SS, functional modes
     - -3.2 ps (17 endpoints)
     - 0.0 ps
   * - Hold WNS, FF, functional modes
     - -6.4 ps (25 endpoints)
     - +5.5 ps
   * - Hold WNS, shift and capture
     - -1.2 ps
     - -2.3 ps (one endpoint)
   * - Static drop VDD / VSS
     - 6.59% / 5.25%
     - 4.16% / 3.73%
   * - DRC markers judged
     - 2,658 (M4.W.3)
     - 0
   * - Slew pins over, SS
     - 47
     - 21
   * - Port skew at SS
     - 61.0 ps
     - 20.9 ps
   * - Power, workload at TT
     - not read
     - 520.6 mW, of which macros 499.4 mW
