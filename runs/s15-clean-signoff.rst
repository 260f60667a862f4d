S15 to S17: make signoff from a clean checkout
==============================================

``make signoff`` ran on a clean clone of commit 5c688a1 with ``build/`` empty, at six threads. It
rebuilt both levels from the RTL (synthesis, the layout flow and both ECO stages), ran the whole
sign-off at each level with ``--record`` (S15, S16) and stopped there, in 2 h 6 min 34 s, exit 2. The
layouts came out as the working build's: the slice as B37 (bit for bit B21 with its ECO) and the top as
B38, with the same final DEF of the top (the same MD5) and the same flow figures.

* S15, ``ssu_slice``: SIGNOFF PASS, 27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and
  record not applicable (the clone has no lock folder beside it).
* S16, ``gatun_ssu``: SIGNOFF FAIL on the clocks check alone. Every port-skew item passed; the check failed
  only because ``signoff/pending`` still listed port skew, which nothing missed any more. 27 checks passed,
  DRC, LVS, IR, slack, electrical, crossings, bench, coverage and mutants among them.

Two faults of the Makefile showed. The own checks never ran, because ``signoff`` stopped after the top's
failed run (commit 87c301a runs them whatever the verdict), and run by hand they stopped at the first that
missed, flat timing (commit c766dfc gives each its own target). They were then run on S15's and S16's
exports in the same clone at commit c766dfc. S17 is the top's whole sign-off again at commit 1de4ed2,
whose only change for it is the pending row taken out.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Slice, S15
     - Top, S16 (S14 before)
   * - Setup WNS func/mbist/jtag, SS / TT / FF
     - +6.9 / +64.9 / +94.1 ps
     - 0.0 / +74.5 / +133.8 ps (0.0 / +12.0 / +67.2)
   * - Hold WNS func/mbist/jtag, SS / TT / FF
     - +4.8 / +7.4 / +3.5 ps
     - +20.5 / +15.7 / +5.7 ps (+13.2 / +9.4 / +6.2)
   * - Setup WNS shift, capture at SS
     - +5,328.5 ps
     - +47.3, +205.3 ps
   * - Port skew at SS / TT / FF (limit 36.35 ps)
     - 11.7 / 10.6 / 10.4 ps
     - 9.3 / 13.4 / 19.6 ps (40.9 / 23.1 / 14.7)
   * - Mean clock arrival at the port registers, SS
     - 303.6 ps
     - 468.6 ps (606.8)
   * - Clock-pin slew at TT (limit 60 ps)
     - 32.9 ps
     - 46.7 ps (28.3)
   * - Static drop VDD / VSS
     - 0.448 / 0.430% (limit 0.5%)
     - 1.536 / 1.273% (limit 2.5%)
   * - Power, workload at TT
     - 115.5 mW
     - 518.9 mW with the slices
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 19 of 20, survivor 98 (collar observation reset)
   * - Die area (goal)
     - 23,913 um2 (24,000)
     - 164,019 um2 (165,000)

.. list-table:: Own checks on the exports of S15 and S16
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both levels
     - FAIL: setup -27.5 ps at SS (func, mbist, jtag) on m_axi_rdata to beat_data; hold -2.2 ps at FF on
       m_axi_aclken to the AXI address registers; shift and capture setup met
   * - Boundary register pairs at FF (20 ps)
     - FAIL: 804 of 3,771 over, worst 38.8 ps at slice 0 (S14: 1,216, 58.3 ps)
   * - Skew through the hierarchy (120 ps)
     - PASS: 67.1 ps at SS, 49.3 ps at FF
   * - Skew inside a slice (60 ps)
     - PASS: 24.0 ps at SS, 20.2 ps at FF
   * - Clock-path slew (85 ps at SS)
     - FAIL: the slice has no limit in its constraints, and its SRAM branches reach 158.4 ps; the top's own
       pins reach 77.6 ps
   * - IR sum at 1.25 times the workload / MBIST peak (3%)
     - PASS: 2.48% / 1.29% VDD (estimates)
   * - SLVT share (28%)
     - PASS: top 15.6%, slice 8.7%, whole design 9.8%
   * - Hold cells on the final layouts (7%)
     - PASS: top 5.49%, slice 3.22%, whole design 3.54%
   * - Scan chains on the final layouts
     - slice FAIL: two hops of 41.0 and 37.7 um; top PASS: 32 chains of 1,402 to 1,436, longest hop 24.0 um
   * - Shift simulation of the final netlists
     - PASS at both levels
   * - MBIST simulation of the final netlists
     - PASS at both levels (slice 26 cases; top 8 cases through the TAP, a failing macro caught)
   * - Four-state reset
     - PASS

S17
---

S17 ran the top's whole sign-off in the same clone at commit 1de4ed2, with ``--record`` and its own output
folder, on S16's layout and S15's slice. It took 49 min and ended SIGNOFF PASS, 28 checks passed (lock,
frozen, antenna, rebuilt, faults and record not applicable), with the figures of S16: clocks 55 of 55,
port skew 9.3 ps at SS, slack 111 of 111. Both levels are therefore signed off by the sign-off command on
the layouts of commit 5c688a1, while the own checks above still miss.
