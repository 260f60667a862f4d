S5: whole sign-off of the slice
===============================

``signoff run signoff/ssu_slice.toml -j 6 --record`` on the slice of run B18 (commits 091b4ec to
08eaf6a; the slice's layout did not change between them). It ran to the end in 49 minutes, 33 of
them in the timing audits, and wrote the slice's figures to ``runs/signoff.csv``.

::

    PASS  equiv        6 of 6 items passed, 383 s
    PASS  crossings    6 of 6 items passed, 464 s
    PASS  routing      6 of 6 items passed, 482 s
    PASS  electrical   25 of 25 items passed, 713 s
    OPEN  slack        68 of 72 items passed, 718 s
    PASS  ir           2 of 2 items passed, 831 s
    PASS  drc          3 of 3 items passed, 1032 s
    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  clocks       20 of 20 items passed, 2962 s
    PASS  sdc          38 of 38 items passed, 2963 s
    SIGNOFF OPEN ssu_slice (not signed off): 27 passed; open: slack; not applicable: frozen,
        antenna, rebuilt, levels, faults, record

Every check but slack passes. Setup is met in every mode and corner (+4.5 ps at SS in func and
mbist, on ``fill_data[4]``). Hold misses at FF in every mode by 4.0 ps, on 83 input endpoints
(``fill_data[27]`` to ``fill_data_q[27]`` worst, 0.158 ns in all), which ``signoff/pending`` lists.
The flow's own timing of the same layout read +0.3 ps setup and -1.7 ps hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (layout of B13)
     - S5 (layout of B18)
   * - Setup WNS, SS
     - -2.7 ps
     - +4.5 ps
   * - Hold WNS, FF
     - +2.2 ps
     - -4.0 ps (83 endpoints)
   * - Static drop VDD / VSS
     - 1.30% / 1.33%
     - 0.30% / 0.33%
   * - Cells placed, utilization
     - 59,351, 64.0%
     - 60,058, 64.3%
   * - Clock skew, latency at SS
     - 29.4 ps by the own skew check, latency not read
     - 28.5 ps by sign-off, 302 ps
   * - Power, workload at TT
     - not read
     - 115.4 mW (SRAMs 77.7 mW at their Liberty power)
   * - Audits
     - stopped after 27 minutes
     - clocks, sdc, constrained and exceptions pass

Not done in this run: the scan-hop and floorplan checks of the project, which are not part of the
sign-off command (the slice has one hop of 42.4 um, listed as ``slice_scan``).
