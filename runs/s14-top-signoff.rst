S14: whole sign-off of the top
==============================

``signoff run signoff/gatun_ssu.toml -j 8 --record`` on the top of run B34 with its ECO (commit
4dacab9), the slice of S13 as its hardened block. It ran to the end in 52 minutes and wrote the
top's figures to ``runs/signoff.csv``::

    PASS  electrical   31 of 31 items passed, 475 s
    PASS  slack        111 of 111 items passed, 482 s
    PASS  ir           2 of 2 items passed, 867 s
    FAIL  clocks       52 of 55 items passed, 2413 s
    PASS  mutants      2 of 2 items passed, 2709 s
    PASS  drc          3 of 3 items passed, 3076 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL gatun_ssu (not signed off): 28 passed; failed: clocks; not applicable: frozen,
        antenna, rebuilt, faults, record

Setup and hold are met in every mode at every corner (setup 0.0 ps at SS on an SRAM observation
path, hold +13.2 ps at SS and +6.2 ps at FF from ``m_axi_arready``). The presetn hold of S8 and the
slew misses are gone (worst slew 301.3 ps against 320 ps). Static drop is 1.53% on VDD and 1.33% on
VSS with each slice drawing its run's 115.5 mW (520.8 mW in all), and ``levels`` passes on S13.

Port skew fails at SS in func, mbist and jtag: 40.9 ps against 36.35 ps, 257 of 1,691 port
registers over the bound, the latest ``u_scache.u_ctrl.state[4][1]`` at 647.7 ps against a mean of
606.8 ps. S8's tree (B30) had 20.9 ps; the tree of B34 came out wider at the ports, and the ECO
stage does not touch the tree. The miss was not in ``signoff/pending`` when the run started, so
the verdict is FAIL and not OPEN; it is listed now.

The mutant check passes with three survivors, none given a better test yet: an inverted constant
bit of the APB read data under reset (``ssu_apb_slave.sv:78``), the shared cache's idle stuck at 1
(``ssu_scache.sv:218``), and a slice SRAM collar's reset of its observation register stuck off
(``ssu_sram.sv:133``).

S12, started before S13 on the same layout, was stopped after its gate simulation, because its
power check gave the slices no power (run record S11).

.. list-table::
   :header-rows: 1

   * - Figure
     - S8 (layout of B30)
     - S14 (layout of B34 with its ECO)
   * - Setup WNS, SS, every mode
     - 0.0 ps
     - 0.0 ps
   * - Hold WNS, FF, every mode
     - -2.3 ps (shift and capture)
     - +6.2 ps
   * - Slew pins over, SS
     - 21
     - 0
   * - Static drop VDD / VSS
     - 4.16% / 3.73%
     - 1.53% / 1.33%
   * - Port skew at SS
     - 20.9 ps
     - 40.9 ps
   * - Cells routed
     - 48,347
     - 47,731

Own checks on the exports of S13 and S14: flat setup -10.3 ps at SS on the AXI read-data inputs
(budgets from the mean of both levels' registers), flat hold met in every mode (+6.4 ps at FF);
1,216 of 3,771 boundary register pairs over 20 ps at FF (worst 58.3 ps, slice 3); skew through the
hierarchy 69.0 ps at SS and 60.7 ps at FF; IR sum 2.47% on VDD at 1.25 times the workload's power
and 1.29% at the MBIST peak (met); shift simulation of both netlists and MBIST through the TAP on
both netlists pass; the top's hold cells 8.87% of its cell area (not met); 11 scan hops over 30 um
at the top and 2 in the slice; the clock-slew check has no limit to check.
