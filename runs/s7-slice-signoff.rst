S7: whole sign-off of the slice
===============================

``signoff run signoff/ssu_slice.toml -j 6 --record`` on the slice of run B21 (commit 08e0242, whose
slice layout later commits keep). It ran to the end in 56 minutes, 44 of them in the timing audits,
and wrote the slice's figures to ``runs/signoff.csv``.

::

    PASS  lvs          7 of 7 items passed, 179 s
    PASS  crossings    6 of 6 items passed, 552 s
    PASS  electrical   25 of 25 items passed, 696 s
    FAIL  slack        62 of 72 items passed, 700 s
    PASS  ir           2 of 2 items passed, 842 s
    PASS  drc          3 of 3 items passed, 1044 s
    PASS  mutants      2 of 2 items passed, 1178 s
    PASS  clocks       20 of 20 items passed, 3360 s
    SIGNOFF FAIL ssu_slice (not signed off): 27 passed; failed: slack; not applicable: frozen,
        antenna, rebuilt, levels, faults, record

Every check but slack passes, DRC among them with the redrawn SRAM rail vias. Slack fails on three
input paths, each by under 3 ps:

* setup -2.4 ps at SS in func and mbist, ``cfg_wdata[9]`` to ``u_cfg.command_wdata[9]`` (one endpoint)
* hold -0.5 ps at SS in every mode, ``fill_line[3]`` to ``fill_line_q[3]`` (one endpoint)
* hold -2.9 ps at FF in every mode, ``fill_data[44]`` to ``fill_data_q[44]`` worst (five endpoints)

Only the last stood in ``signoff/pending`` when the run started, so the verdict is FAIL and not
OPEN. The other two are listed now. The flow's own timing of the layout read +4.9 ps setup at SS
and -1.5 ps and -2.1 ps hold at SS and FF. The repair after routing reports that more hold margin
would cost the setup margin at those ends (RCX-0992).

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (layout of B18)
     - S7 (layout of B21)
   * - Setup WNS, SS
     - +4.5 ps
     - -2.4 ps (one endpoint)
   * - Hold WNS, SS / FF
     - met / -4.0 ps (83 endpoints)
     - -0.5 ps (one) / -2.9 ps (five)
   * - Static drop
     - 0.30% VDD, 0.33% VSS
     - 0.40% (2.77 mV), worst rail
   * - DRC
     - pass on the windows drawn
     - pass on the windows drawn
   * - Cells placed, utilization
     - 60,058, 64.3%
     - 59,348, 64.1%
   * - Clock skew, latency at SS
     - 28.5 ps, 302 ps
     - 22.7 ps, 304 ps
   * - Power, workload at TT
     - 115.4 mW
     - 115.3 mW, of which SRAMs 77.7 mW at their Liberty power
