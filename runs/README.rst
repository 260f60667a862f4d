Runs
====

Every layout run of both levels that decided something, in order. Timing is at the slow corner (SS, 0.63 V,
100 C) with estimated wires after placement, scan flops in, ideal clocks, 25 ps setup uncertainty and 5%
derates. No run has reached global routing yet, so overflow and router DRC counts are not available. Figures
come from each run's ``place_report.txt`` and ``place_endpoints.txt``.

Runs marked "working tree" were made on RTL that was not committed at the time; the nearest commit is
named. Their figures are kept because they decided the next change, not as results of that commit.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells placed
     - Cell area (um2)
     - Utilization
     - Record
   * - P1
     - working tree before c7b45b5
     - ssu_slice
     - placed
     - -218.5
     - -48.2
     - 19.1
     - not routed
     - not routed
     - 64,854
     - 9,498
     - 63.2%
     - p1-first-placement
   * - P1
     - working tree before c7b45b5, stand-in slice
     - gatun_ssu
     - placed
     - -1,815.9
     - -3,531.3
     - 52.2
     - not routed
     - not routed
     - 76,121
     - 8,924
     - 76.6%
     - p1-first-placement
   * - P2
     - working tree between 1af13d8 and a56a1ce
     - ssu_slice
     - placed
     - -238.9
     - -39.2
     - 3.9
     - not routed
     - not routed
     - 58,649
     - 8,418
     - 62.9%
     - p2-scan-budget
   * - P2
     - working tree between 1af13d8 and a56a1ce
     - gatun_ssu
     - placed
     - -971.0
     - -599.8
     - 24.7
     - not routed
     - not routed
     - 53,789
     - 6,262
     - 75.1%
     - p2-scan-budget
   * - P3
     - a56a1ce
     - ssu_slice
     - placed
     - -231.7
     - -6.6
     - 8.1
     - not routed
     - not routed
     - 56,023
     - 8,165
     - 62.9%
     - p3-slice-paths
   * - P4
     - 1b7c8c3
     - ssu_slice
     - placed
     - -161.3
     - -17.7
     - 1.4
     - not routed
     - not routed
     - 54,326
     - not read
     - 62.9%
     - p3-slice-paths
   * - P4
     - 1b7c8c3
     - gatun_ssu
     - placed
     - -1,514.6
     - -607.5
     - 23.4
     - not routed
     - not routed
     - 50,155
     - 6,045
     - 75.0%
     - p4-top-ports
   * - P5
     - RTL 77a7244, flow 0acd4fb
     - ssu_slice
     - placed, setup repaired
     - +27.9
     - 0
     - -1.5
     - not routed
     - not routed
     - 55,117
     - 7,937
     - 62.1%
     - p5-placement-repair
   * - P5
     - RTL 77a7244, flow 0acd4fb
     - gatun_ssu
     - placed, setup repaired
     - -1,238.9
     - -1,652.0
     - 22.8
     - not routed
     - not routed
     - 50,972
     - 6,510
     - 77.3%
     - p5-placement-repair
   * - P6
     - 56332dd (flow of that commit, RTL as 5fb7e15)
     - gatun_ssu
     - placed, setup repaired
     - -235.7
     - -36.0
     - 25.1
     - not routed
     - not routed
     - 39,211
     - 5,161
     - 76.5%
     - p6-north-band
   * - B7
     - 56332dd (RTL as eab3f13)
     - ssu_slice
     - routed, extracted
     - +8.0 (SS), +107.9 (FF)
     - 0
     - +8.7 (SS), -0.2 (FF)
     - 22 tracks over the adjusted capacity, all with free tracks
     - 0
     - 57,964
     - 8,502
     - 64.7%
     - b7-slice-routed
