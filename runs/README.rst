Runs
====

Every layout run of both levels that decided something, in order, and every whole sign-off run. Placed
timing (P runs) is at the slow corner (SS, 0.63 V, 100 C) with estimated wires, scan flops in, ideal clocks,
25 ps setup uncertainty and 5% derates, from each run's ``place_report.txt``. Routed timing (B runs) is the
flow's own after extraction, from each stage's figures file; hold is given at FF. S runs are whole runs of
the sign-off command.

Runs marked "working tree" were made on RTL that was not committed at the time; the nearest commit is
named. Their figures are kept because they decided the next change, not as results of that commit.

The hand-off views of the signed-off layouts and their read-back are in ``h1-handoff.rst`` (H1, and H2 for
release 1.0). R runs are ``signoff run --release``. The timing models held to flat timing, and the causes of
their differences, are in ``c1-model-correlation.rst`` (C1).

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
   * - P7
     - working trees between 055b519 and 1013af0
     - gatun_ssu
     - placed, setup repaired
     - -116.9 (all on scan paths)
     - -2.66
     - not read
     - not routed
     - not routed
     - 31,805
     - not read
     - not read
     - p7-top-placement
   * - B8
     - 609cdbf
     - ssu_slice
     - routed, extracted
     - -9.6
     - -0.2
     - -1.3 (FF)
     - none
     - 0
     - 59,492
     - 8,419
     - 64.2%
     - b8-both-levels-routed
   * - B8
     - 609cdbf
     - gatun_ssu
     - routed, extracted
     - -42.5
     - -1.9
     - +2.4 (FF)
     - 1,510
     - 2
     - 50,456
     - 6,280
     - 77.1%
     - b8-both-levels-routed
   * - B9
     - 542eb3b, working tree
     - gatun_ssu
     - routed, extracted
     - -14.7
     - -0.7
     - +5.3 (FF)
     - 873
     - 2
     - 49,424
     - 6,205
     - 77.1%
     - b8-both-levels-routed
   * - B11
     - 73a3c58
     - ssu_slice
     - routed, extracted
     - -1.3
     - -0.004
     - -1.1 (FF)
     - none
     - 0
     - 59,537
     - 8,418
     - 64.2%
     - b8-both-levels-routed
   * - B11
     - 73a3c58
     - gatun_ssu
     - routed, extracted
     - -0.0
     - 0
     - +9.9 (FF)
     - 1,182
     - 1
     - 49,125
     - 6,113
     - 77.0%
     - b8-both-levels-routed
   * - B12
     - 813d02b
     - gatun_ssu
     - routed, extracted
     - -48.2
     - -4.6
     - +6.3 (FF)
     - 1,285
     - 0
     - 51,711
     - 6,390
     - 77.2%
     - b8-both-levels-routed
   * - B13
     - 7e93985
     - ssu_slice
     - routed, extracted
     - +1.2
     - 0
     - +1.0 (FF)
     - none
     - 0
     - 59,351
     - 8,388
     - 64.0%
     - b8-both-levels-routed
   * - B14
     - c78b7e7
     - gatun_ssu
     - routed, extracted
     - -77.3
     - -0.75
     - +7.7 (FF)
     - 94
     - 0
     - 50,381
     - 6,160
     - 77.1%
     - b8-both-levels-routed
   * - S3
     - layout of B13
     - ssu_slice
     - whole sign-off (stopped in its audits)
     - -2.7 (sign-off)
     - -0.003
     - met
     - none
     - 0 (routing check)
     - 49,916 synthesized
     - not read
     - not read
     - s1-slice-signoff
   * - S4
     - layout of B14
     - gatun_ssu
     - whole sign-off, FAIL
     - -77.8 (sign-off)
     - not read
     - -5.4 (shift, SS)
     - 94
     - 0 (routing check)
     - 23,942 synthesized
     - 6,160
     - not read
     - s4-top-signoff
   * - B15
     - working tree before 1ece75c (reset bypass terms, no TAP change)
     - gatun_ssu
     - routed, extracted
     - -0.0 (flow, stale port reference; sign-off -13.6)
     - 0
     - +3.2 (FF)
     - 56
     - 0
     - 49,799
     - not kept
     - 77.0%
     - b15-top-closure
   * - B16
     - working tree before 1ece75c (TAP shadow change)
     - gatun_ssu
     - placed
     - -107.9
     - -0.22
     - -13.9
     - not judged
     - not judged
     - not kept
     - not kept
     - 75.9%
     - b15-top-closure
   * - B17
     - 1ece75c
     - gatun_ssu
     - routed, extracted
     - -21.2
     - -0.58
     - -2.8 (FF)
     - 50
     - 0
     - 48,661
     - 6,027
     - 77.0%
     - b15-top-closure
   * - B18
     - 091b4ec
     - ssu_slice
     - routed, extracted
     - +0.3
     - 0
     - -1.7 (FF)
     - not read
     - 0
     - 60,058
     - 8,442
     - 64.3%
     - b15-top-closure
   * - B18
     - 091b4ec
     - gatun_ssu
     - routed, extracted
     - -7.5
     - -0.066
     - +0.2 (FF)
     - 52
     - 0
     - 47,954
     - 6,150
     - 77.1%
     - b15-top-closure
   * - B19
     - working tree after 091b4ec (design repair with test ports free)
     - gatun_ssu
     - clock tree (stopped)
     - -104.4
     - -9.3
     - +0.1 (FF)
     - not routed
     - not routed
     - not read
     - not read
     - not read
     - b15-top-closure
   * - B20
     - working tree after 091b4ec (test-port trees at x4)
     - gatun_ssu
     - routed, extracted
     - -31.6
     - -1.5
     - -0.0 (FF)
     - 42
     - 0
     - 48,161
     - 6,105
     - 77.0%
     - b15-top-closure
   * - S5
     - layout of B18
     - ssu_slice
     - whole sign-off, OPEN
     - +4.5 (sign-off)
     - 0
     - -4.0 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 50,044 synthesized
     - 8,442
     - 64.3%
     - s5-slice-signoff
   * - S6
     - layout of B18, GDS of 4711d14
     - gatun_ssu
     - whole sign-off, FAIL (drc)
     - -3.2 (sign-off)
     - -0.032
     - -6.4 (FF, sign-off)
     - 52
     - 0 (routing check)
     - 23,267 synthesized
     - 6,150
     - 77.1%
     - s6-top-signoff
   * - B21
     - 08e0242
     - ssu_slice
     - routed, extracted
     - +4.9
     - 0
     - -2.1 (FF)
     - not read
     - 0
     - 59,348
     - 8,391
     - 64.1%
     - b21-grid-and-tree
   * - B21
     - working tree after 08e0242 (M8 and M9 dense)
     - gatun_ssu
     - routed, extracted
     - -66.7
     - -7.44
     - +10.0 (FF)
     - 57
     - 0
     - 49,467
     - 6,128
     - 77.0%
     - b21-grid-and-tree
   * - B22
     - working tree (tree wires at most 60 um)
     - gatun_ssu
     - routed, extracted
     - -117.1
     - -34.1
     - -42.0 (FF)
     - 67
     - 0
     - 53,880
     - 6,413
     - 77.2%
     - b21-grid-and-tree
   * - B25
     - working tree (B21 and held constant cells)
     - gatun_ssu
     - routed, extracted
     - -70.3
     - -9.13
     - +10.3 (FF)
     - 57
     - 0
     - 49,393
     - 6,127
     - 77.0%
     - b21-grid-and-tree
   * - B26
     - working tree (late leaves moved)
     - gatun_ssu
     - routed, extracted
     - -49.1
     - -14.2
     - -21.9 (FF)
     - 37
     - 0
     - 49,274
     - 6,127
     - 77.0%
     - b21-grid-and-tree
   * - B24
     - working tree (B26, no rule on the tree)
     - gatun_ssu
     - routed, extracted
     - -84.3
     - -25.6
     - +7.9 (FF)
     - 40
     - 0
     - 52,412
     - 6,354
     - 77.2%
     - b21-grid-and-tree
   * - B27
     - working tree copy (old M8 and M9)
     - gatun_ssu
     - routed, extracted
     - -0.0
     - 0
     - +2.3 (FF)
     - 59
     - 0
     - 48,347
     - 6,008
     - 77.0%
     - b21-grid-and-tree
   * - B28
     - working tree copy (M9 dense only)
     - gatun_ssu
     - routed, extracted
     - -0.0
     - 0
     - +3.4 (FF)
     - 59
     - 0
     - 48,347
     - 6,010
     - 77.0%
     - b21-grid-and-tree
   * - B29
     - working tree copy (B28, repair round with test ports free)
     - gatun_ssu
     - routed, extracted
     - -82.9
     - -0.15
     - +3.4 (FF)
     - 59
     - 0
     - 48,553
     - 6,037
     - 77.0%
     - b21-grid-and-tree
   * - B30
     - db757e2
     - gatun_ssu
     - routed, extracted
     - -0.0
     - 0
     - +3.4 (FF)
     - 59
     - 0
     - 48,347
     - 6,010
     - 77.0%
     - b21-grid-and-tree
   * - S7
     - layout of B21 (08e0242)
     - ssu_slice
     - whole sign-off, FAIL (slack)
     - -2.4 (sign-off)
     - -0.002
     - -2.9 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 50,044 synthesized
     - 8,391
     - 64.1%
     - s7-slice-signoff
   * - S8
     - layout of B30 (db757e2)
     - gatun_ssu
     - whole sign-off, FAIL (ir)
     - 0.0 (sign-off)
     - 0
     - -2.3 (FF, shift and capture, sign-off)
     - 59
     - 0 (routing check)
     - 23,267 synthesized
     - 6,010
     - 77.0%
     - s8-top-signoff
   * - B31
     - 96dadb3 (working tree)
     - ssu_slice
     - routed, supply pads drawn at the floorplan (rejected)
     - -16.6
     - -0.126
     - -1.5
     - none
     - 0
     - 59,366
     - 8,397
     - 64.1%
     - b31-supply-pads
   * - B31M
     - 96dadb3 (working tree)
     - gatun_ssu
     - routed, M7 over the slices in their macro grid (rejected)
     - -17.3
     - -5.60
     - +12.4
     - 33
     - 0
     - 47,492
     - 5,926
     - 76.9%
     - b31-supply-pads
   * - B31P
     - 96dadb3 (working tree)
     - gatun_ssu
     - routed, core M7 on the slices' pads, slice views before the ECO
     - -0.0
     - 0
     - +3.7
     - 59
     - 0
     - 48,350
     - 6,010
     - 77.0%
     - b31-supply-pads
   * - E1
     - 5aba80b
     - ssu_slice
     - ECO on the routed slice of B21
     - +5.3
     - 0
     - +4.8
     - none
     - 0
     - 59,358
     - 8,395
     - 64.1%
     - e1-eco-stages
   * - S9
     - layout of B21 with E1 (5aba80b)
     - ssu_slice
     - whole sign-off, FAIL (ir)
     - +6.9 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 50,044 synthesized
     - 8,395
     - 64.1%
     - s11-slice-signoff
   * - B32
     - 5aba80b (working tree)
     - gatun_ssu
     - routed on the ECO's slice views
     - -16.6
     - -0.026
     - +10.0
     - 59
     - 0
     - 44,626
     - 5,752
     - 76.8%
     - b31-supply-pads
   * - B33
     - 5aba80b (working tree)
     - gatun_ssu
     - routed, one extra M7 pair
     - -20.2
     - -1.39
     - +12.3
     - 38
     - 0
     - 48,184
     - 5,913
     - 76.9%
     - b31-supply-pads
   * - B34
     - fbdcd86
     - gatun_ssu
     - routed with both extra pairs and chain-end latches, then its ECO (E1)
     - -0.0
     - 0
     - +3.3
     - 37
     - 0
     - 47,731
     - 6,054
     - 77.0%
     - e1-eco-stages
   * - S11
     - slice of B34 (2ed3fd0)
     - ssu_slice
     - whole sign-off, PASS
     - +6.9 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 50,044 synthesized
     - 8,395
     - 64.1%
     - s11-slice-signoff
   * - S12
     - layout of B34 (4dacab9)
     - gatun_ssu
     - whole sign-off, stopped: no slice power
     - slack passed, figure not read
     - 0
     - slack passed, figure not read
     - not read
     - not run
     - 23,267 synthesized
     - 6,054
     - 77.0%
     - s11-slice-signoff
   * - S13
     - slice of B34 (4dacab9)
     - ssu_slice
     - whole sign-off, PASS
     - +6.9 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 50,044 synthesized
     - 8,395
     - 64.1%
     - s11-slice-signoff
   * - S14
     - layout of B34 (4dacab9)
     - gatun_ssu
     - whole sign-off, FAIL (port skew)
     - 0.0 (sign-off)
     - 0
     - +6.2 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 23,267 synthesized
     - 6,054
     - 77.0%
     - s14-top-signoff
   * - B35
     - 5c688a1 working tree
     - ssu_slice
     - routed with the scan mend and the clock-path limit, then its ECO
     - -14.8
     - -0.09
     - +5.1 (FF)
     - not read
     - 0
     - not read
     - not read
     - 64.1%
     - b35-slice-rebuilds
   * - B36
     - 5c688a1 working tree
     - ssu_slice
     - routed with the clock-path limit alone, then its ECO
     - -13.0
     - -0.07
     - +5.0 (FF)
     - not read
     - 0
     - not read
     - not read
     - 64.1%
     - b35-slice-rebuilds
   * - B37
     - 5c688a1
     - ssu_slice
     - rebuilt as B21, then its ECO
     - +5.3
     - 0
     - +4.8 (FF)
     - not read
     - 0
     - 59,358
     - 8,395
     - 64.1%
     - b35-slice-rebuilds
   * - A1-A9
     - 0855ddc working tree
     - gatun_ssu
     - clock distribution tried on B34's placement
     - see record
     - see record
     - see record
     - not read
     - not read
     - not read
     - not read
     - not read
     - a-top-clock
   * - B38
     - 5c688a1
     - gatun_ssu
     - new stitch and clock distribution, routed, then its ECO
     - -0.0
     - 0
     - +8.3 (FF)
     - not read
     - 0
     - 44,513
     - 5,562
     - 76.7%
     - a-top-clock
   * - S15
     - slice of B37 (5c688a1, clean checkout)
     - ssu_slice
     - whole sign-off from make signoff, PASS
     - +6.9 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 50,044 synthesized
     - 8,395
     - 64.1%
     - s15-clean-signoff
   * - S16
     - layout of B38 (5c688a1, clean checkout)
     - gatun_ssu
     - whole sign-off from make signoff, FAIL (a stale pending row alone)
     - 0.0 (sign-off)
     - 0
     - +5.7 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 23,267 synthesized
     - 5,562
     - 76.7%
     - s15-clean-signoff
   * - S17
     - layout of B38 (1de4ed2, the clean checkout of S16)
     - gatun_ssu
     - whole sign-off, PASS
     - 0.0 (sign-off)
     - 0
     - +5.7 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 23,267 synthesized
     - 5,562
     - 76.7%
     - s15-clean-signoff
   * - B41
     - scratch checkout of 98919ba with B39's inputs
     - ssu_slice
     - non-default rule on the SRAM branches, routed, then its ECO
     - +1.6
     - 0
     - +4.0 (FF)
     - not read
     - 0
     - not read
     - not read
     - not read
     - b41-slice-branches
   * - B42
     - scratch checkout of 98919ba
     - gatun_ssu
     - on B41's views, routed, then its ECO
     - -0.0
     - 0
     - +8.6 (FF)
     - 144 (global route)
     - 0
     - 44,437
     - 5,557
     - 76.7%
     - b41-slice-branches
   * - B43
     - af089e5
     - ssu_slice
     - one clock branch for each SRAM, limit, scan mend; routed, then its ECO
     - +5.1
     - 0
     - +5.0 (FF)
     - not read
     - 0
     - 60,216 routed
     - 8,449
     - 64.3%
     - b41-slice-branches
   * - B44
     - af089e5
     - gatun_ssu
     - on B43's views, routed, then its ECO
     - -0.0
     - 0
     - +10.1 (FF)
     - 30 (global route)
     - 0
     - 46,640
     - 5,704
     - 76.8%
     - b41-slice-branches
   * - B45
     - scratch checkout of ae6a9c4
     - gatun_ssu
     - setup margin of 10 ps in the top's repairs, on B43
     - -3.2
     - -0.006
     - +6.5 (FF)
     - 60 (global route)
     - 0
     - 47,340
     - 5,747
     - 76.8%
     - b41-slice-branches
   * - B46
     - scratch checkout of ae6a9c4
     - gatun_ssu
     - hold-cell recovery in the ECO stage, on B44's routed top
     - -0.0
     - 0
     - +10.1 (FF)
     - 30 (global route)
     - 0
     - 44,153
     - 5,490
     - 76.7%
     - b41-slice-branches
   * - S18
     - slice of B43 (af089e5, clean checkout)
     - ssu_slice
     - whole sign-off from make signoff, PASS
     - +3.2 (sign-off)
     - 0
     - +3.2 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 50,044 synthesized
     - 8,449
     - 64.3%
     - r1-release
   * - S19
     - layout of B44 (af089e5, clean checkout)
     - gatun_ssu
     - whole sign-off from make signoff, PASS
     - 0.0 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 23,267 synthesized
     - 5,704
     - 76.8%
     - r1-release
   * - B47
     - scratch checkout of a92471d
     - ssu_slice
     - at most two SRAM branches on a tree net
     - -9.1
     - -0.027
     - +5.0 (FF)
     - not read
     - 0
     - not read
     - not read
     - not read
     - b41-slice-branches
   * - B49
     - scratch checkout of a92471d
     - ssu_slice
     - at most three, BUFx12f branches
     - +0.1
     - 0
     - +4.3 (FF)
     - not read
     - 0
     - 58,767 routed
     - 8,338
     - 63.8%
     - b41-slice-branches
   * - B50
     - scratch checkout of a92471d
     - gatun_ssu
     - on B49, BUFx12f SRAM feeds, hold-cell recovery
     - -0.0
     - 0
     - +5.5 (FF)
     - not read
     - 0
     - 43,126
     - 5,411
     - 76.6%
     - b41-slice-branches
   * - R1
     - slice of B43 (af089e5, clean checkout)
     - ssu_slice
     - signoff run --release, PASS
     - +3.2 (sign-off)
     - 0
     - +3.2 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 50,044 synthesized
     - 8,449
     - 64.3%
     - r1-release
   * - R2
     - layout of B44 (af089e5, clean checkout)
     - gatun_ssu
     - signoff run --release, PASS
     - 0.0 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 23,267 synthesized
     - 5,704
     - 76.8%
     - r1-release
   * - B51
     - commit 45faf5b
     - gatun_ssu
     - far registers to a nearer leaf, weak tree buffers upsized
     - -0.0
     - not read
     - +12.8 (FF)
     - not read
     - 0
     - not read
     - not read
     - not read
     - b51-top-clock-leaves
   * - B52
     - scratch worktree on 45faf5b
     - gatun_ssu
     - SLVT delays at the slice pins
     - -3.8
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - not read
     - b51-top-clock-leaves
   * - B53
     - scratch worktree on 45faf5b
     - gatun_ssu
     - slice pins balanced on the slices' late register mean
     - +4.4
     - 0
     - +11.2 (FF)
     - not read
     - 0
     - not read
     - not read
     - not read
     - b51-top-clock-leaves
   * - B54
     - commit a376be4
     - gatun_ssu
     - B53 and empty leaves removed
     - +5.6
     - 0
     - +10.0 (FF)
     - 76 (global route)
     - 0
     - 44,137
     - 5,545
     - 76.7%
     - b51-top-clock-leaves
   * - B55
     - working tree on a376be4
     - gatun_ssu
     - ECO clock balance on late arrivals (not taken)
     - +5.3
     - 0
     - +10.0 (FF)
     - 76 (global route)
     - 0
     - 44,136
     - 5,546
     - 76.7%
     - b51-top-clock-leaves
   * - B56
     - working tree on 919d08a
     - gatun_ssu
     - slice insertion read at the pin's slew (not taken)
     - +1.9
     - 0
     - +4.7 (FF)
     - 42 (global route)
     - 0
     - 43,389
     - 5,498
     - 76.7%
     - b51-top-clock-leaves
   * - S22
     - layout of B49 (919d08a, clean checkout)
     - ssu_slice
     - make signoff, SIGNOFF PASS
     - +0.9 (sign-off)
     - 0
     - +3.2 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 58,767
     - 8,338
     - 63.8%
     - s22-clean-signoff
   * - S23
     - layout of B54 (919d08a, clean checkout)
     - gatun_ssu
     - make signoff, SIGNOFF PASS
     - +7.1 (sign-off)
     - 0
     - +9.4 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 44,137
     - 5,545
     - 76.7%
     - s22-clean-signoff
   * - B57
     - 96b2f9c (working checkout)
     - gatun_ssu
     - rebuilt on the slice views with the sign-off's parasitics; ECO
     - +5.1
     - 0
     - +0.3 (FF)
     - 48 (global route)
     - 0
     - 44,880
     - 5,597
     - 76.7%
     - b57-corrected-views
   * - B58
     - 42442d2 (working checkout)
     - gatun_ssu
     - ECO alone on B57, port hold up the path
     - +4.9
     - 0
     - +0.5 (FF)
     - 48 (global route)
     - 0
     - 44,910
     - 5,599
     - 76.7%
     - b57-corrected-views
   * - S24
     - layout of B49 (42442d2, working checkout)
     - ssu_slice
     - whole sign-off, SIGNOFF PASS
     - +0.9 (sign-off)
     - 0
     - +3.2 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 58,767
     - 8,338
     - 63.8%
     - s24-whole-signoff
   * - S25
     - layout of B58 (42442d2, working checkout)
     - gatun_ssu
     - whole sign-off, SIGNOFF FAIL on the record check alone
     - +2.4 (sign-off)
     - 0
     - +1.1 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 44,910
     - 5,599
     - 76.7%
     - s24-whole-signoff
   * - S26
     - layout of B58 (42442d2, working checkout)
     - gatun_ssu
     - whole sign-off with --record, SIGNOFF PASS
     - +2.4 (sign-off)
     - 0
     - +1.1 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 44,910
     - 5,599
     - 76.7%
     - s24-whole-signoff
   * - B59
     - 208d602 (working checkout)
     - gatun_ssu
     - from synthesis on the repaired MBIST status RTL; ECO
     - +5.0
     - 0
     - +10.2 (FF)
     - 58 (global route)
     - 0
     - 44,779
     - 5,596
     - 76.7%
     - b59-repaired-top
   * - S27
     - layout of B49 (9e13405, working checkout)
     - ssu_slice
     - whole sign-off, stopped after 34 min (every check run until then passed), because the slice testbench changed
     - not read
     - not read
     - not read
     - not read
     - not read
     - 58,767
     - 8,338
     - 63.8%
     - d1-status-copy-and-result-hold
   * - B60
     - 69cb79b
     - gatun_ssu
     - from the tree: scan flops back on their sites, SRAM branch delays ahead of the branch buffer; ECO
     - +2.3 (sign-off -0.6)
     - 0
     - +10.0 (FF)
     - 78 (global route)
     - 0
     - 44,366
     - 5,502
     - 76.7%
     - b59-repaired-top
   * - S28
     - layout of B49 (2774525, working checkout)
     - ssu_slice
     - whole sign-off with --record, SIGNOFF PASS
     - +0.9 (sign-off)
     - 0
     - +3.2 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 58,767
     - 8,338
     - 63.8%
     - d1-status-copy-and-result-hold
   * - B61
     - 941428c
     - gatun_ssu
     - ECO alone on B60, setup sizing with shared input nets watched
     - +4.3
     - 0
     - +10.4 (FF)
     - 78 (global route)
     - 0
     - 44,367
     - 5,502
     - 76.7%
     - b59-repaired-top
   * - S29
     - layout of B61 (941428c)
     - gatun_ssu
     - whole sign-off with --record, stopped after 13 min at a failed slack check (the rest until then passed)
     - -1.6 (sign-off)
     - -0.002
     - not read
     - not read
     - not read
     - 44,367
     - 5,502
     - 76.7%
     - b59-repaired-top
   * - B62
     - abbba01
     - gatun_ssu
     - ECO alone on B60, setup on SRAM-launched paths aiming at 10 ps
     - +5.7
     - 0
     - +10.4 (FF)
     - 78 (global route)
     - 0
     - 44,366
     - 5,502
     - 76.7%
     - b59-repaired-top
   * - S30
     - layout of B62 (abbba01, working checkout)
     - gatun_ssu
     - whole sign-off with --record, SIGNOFF PASS
     - +6.2 (sign-off; 0.0 at a borrowing lockup latch in shift)
     - 0
     - +4.6 (FF, sign-off)
     - not read
     - 0 (routing check)
     - 44,366
     - 5,502
     - 76.7%
     - b59-repaired-top
