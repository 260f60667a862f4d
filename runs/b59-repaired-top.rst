B59 to B62: the top laid out from the repaired RTL
==================================================

The MBIST status repair (``d1-status-copy-and-result-hold.rst``) changed the top's RTL, so the top was
synthesized and laid out again from the committed scripts (B59). The slice stayed B49: its synthesized
netlist is byte-equal, and its final DEF rebuilt MD5-equal (217750848c5d526c70f94c0424715b59). Two own
checks missed on B59, and sign-off paths of one SRAM pair on B60 and B61. Each fix is a change of the
flow, and B62 is the layout that ``make`` builds from commit abbba01.

B59, from synthesis
-------------------

Synthesis gave 23,357 cells (23,267 before). Placement read setup +20.0 ps at SS on estimated wires
(31,716 cells, 76.0%), against +18.7 ps for B57. After routing and the ECO the flow read setup +5.0 ps at
SS and hold +10.2 ps at FF (44,779 cells, 76.7%), against +4.9 and +0.5 ps on B58. The sign-off's slack
check on B59's export (``--only parasitics,slack,clocks,electrical``) passed 111 of 111 items, and flat
timing of both levels passed in every mode, with the boundary register pairs at FF within 19.9 ps (0 of
3,771 over 20 ps, against 153 on B58). The flat hold miss at ``m_axi_arready`` of B58 did not recur.

Two own checks missed:

* Scan: one hop of 34.0 um against 30 um, ``clear_region[4]`` to
  ``u_scache.g_queue[2].u_missq.crossing_line[13]``. The flop was where the stitch put it after
  placement, and the legalisation after the tree's repairs moved it 14.5 um.
* Clock-path slew: 205.8 ps at SS (129.9 ps at TT, 89.9 ps at FF) at ``sram_clock_delay10846/Y``, and
  155.1 ps at the clock pins of ``u_scache.g_data[6]`` and ``[7]``, against 85 ps. The branch of that
  data SRAM pair arrived early, so the tree stage put a BUFx4f delay behind its BUFx12f, and the BUFx4f
  then drove both SRAM clock pins.

The fixes (69cb79b) are both in the tree stage. It records each scan flop's site before the tree is
built, and after the last legalisation a flop whose hop to its scan neighbour is over 29 um goes back to
that site with every other cell held, so the chains keep their stitched order. The SRAM branch delays now
stand ahead of the branch buffer, which drives the pins.

B60, from the tree
------------------

The tree stage moved one flop back (``u_scache.u_readout.bus_data[62]``, 13.9 um, from a hop of
33.1 um) and left no hop over the limit. The branch of ``g_data[6]`` and ``[7]`` now arrives 52.5 ps ahead
of the registers, as the specification asks, where on B59 its slow BUFx4f had made it late. After routing
the flow read setup -12.4 ps at SS (TNS -216 ps) in the shared cache's readout registers, and the ECO
mended it to +2.3 ps (hold +10.0 ps at FF, 44,366 cells). Scan (32 chains of 1,406 to 1,432, spread 1.03%),
clock-path slew (worst 78.5 ps at SS, at ``clkbuf_3_3_0_clock_registers10440/A``; SRAM pins 59.3 ps) and
the threshold and hold-cell shares passed. The sign-off's slack check failed at one endpoint::

   fail setup/func/SS: -0.000629 ns (at least 0), u_scache.g_data[0].u_sram.g_256x256.u_macro/rd_out[18]
   to u_scache.u_readout.bus_data[18]$_DFFE_PP_/D; 1 of 15063 endpoints miss, by 0.000629 ns in all

with the same path in ``mbist`` and ``jtag``. The path runs from the north-west data SRAM through four
buffers of a long wire, one of them a BUFx2 (LVT) of 66 ps behind a buffer with two loads. The ECO sized
only cells with no shared net, so it had left that BUFx2, and stopped at +2.3 ps, which sign-off reads
2.9 ps lower.

B61, the ECO again
------------------

The ECO's setup sizing now takes a path cell whose output has one load even where its input net is
shared, and watches the other loads of that net (941428c). On B60's routed database it sized the BUFx2 to
a BUFx3 (SLVT) in its first round, and the readout register went from -12.4 ps to +6.1 ps. The flow read
setup +4.3 ps at SS and hold +10.4 ps at FF (44,367 cells). The sign-off's slack check failed again, at two
readout registers of the same SRAM pair::

   fail setup/func/SS: -0.001612 ns (at least 0), u_scache.g_data[1].u_sram.g_256x256.u_macro/rd_out[154]
   to u_scache.u_readout.upper_data[26]$_DFFE_PP_/D; 2 of 15063 endpoints miss, by 0.001816 ns in all

The flow's timer, in the ECO's own setting on the same database, read that path at +5.3 ps. Its data path
(337.5 against 336.4 ps), capture clock (472.7 against 472.6 ps) and reconvergence credit (42.7 against
42.6 ps) agree with sign-off within about 1 ps, and the SRAM's own delay (239.8 ps, with its 10% derate) is
equal. The launch clock at the SRAM's pin is 622.7 ps in the flow and 630.0 ps at sign-off. It runs through
a branch buffer that drives the clock pins of two data SRAMs (51.4 fF, 77 ps of slew), and the extraction
of its nets differs little (the branch net 1.48 against 1.36 fF, the feed 15.5 against 16.1 fF), so the
difference lies in how the two timers take that heavily loaded stage. It was not traced further.

B62, the ECO with an SRAM margin
--------------------------------

Endpoints whose worst path starts at an SRAM now aim at 10 ps in the ECO, the others at 5 ps as before
(abbba01). Of the 57 endpoints under 10 ps on B61, 35 started at an SRAM. On B60's routed database the ECO
left every SRAM-launched endpoint at 7.3 ps or more, and the flow read setup +5.7 ps at SS and hold
+10.4 ps at FF (44,366 cells, 5,502.4 um2, 76.7%). The final DEF's MD5 is
bbe57e0ee1f76f9769d9cb28ba869a58.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup SS (ps)
     - Flow hold FF (ps)
     - Sign-off slack
     - Longest scan hop
     - Clock-path slew SS
     - Cells
   * - B58
     - +4.9
     - +0.5
     - met (S26)
     - 23.8 um
     - 99.4 ps
     - 44,910
   * - B59
     - +5.0
     - +10.2
     - met (111 of 111)
     - 34.0 um
     - 205.8 ps
     - 44,779
   * - B60
     - +2.3
     - +10.0
     - -0.6 ps at one endpoint
     - under 30 um
     - 78.5 ps
     - 44,366
   * - B61
     - +4.3
     - +10.4
     - -1.6 ps at two endpoints
     - under 30 um
     - not measured
     - 44,367
   * - B62
     - +5.7
     - +10.4
     - met (S30)
     - 28.2 um
     - 78.5 ps
     - 44,366

S28 and S30
-----------

The slice's whole sign-off on B49 with the new RTL and testbench (S28, ``--record``) gave SIGNOFF PASS, 28
checks passed, with the same figures as S24: setup +0.9 ps and hold +3.2 ps (FF), 114.1 mW. The top's on
B62 (S30, ``--record``) gave::

   PASS  slack        111 of 111 items passed, 683 s
   PASS  crossings    18 of 18 items passed, 141 s
   PASS  gatesim      24 of 24 items passed, 1357 s
   PASS  mutants      2 of 2 items passed, 3091 s
   SIGNOFF PASS gatun_ssu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.2 ps at SS in func, mbist and jtag, hold +10.2 ps at SS and +4.6 ps at FF, port skew 13.5 ps at SS
against 36.35 ps, 513.6 mW, IR drop 1.554% on VDD, coverage 99.82% of lines and 98.88% of branches. The
worst setup figure, 0.0 ps in shift at SS, is the lockup latch ``scan_lockup_in_6``, which borrows 26.6 ps
of its 4.95 ns. ``make -k signoff-checks`` on the two exports passed the threshold mix (top 16.3% SLVT),
hold cells (top 3.38%), scan (longest hop 28.2 um), shift (10,544 and 48,234 bits), MBIST on both final
netlists, the reset check, skew (38.6 ps at SS through the hierarchy), clock-path slew (top 78.5 ps at SS)
and the IR sum (2.50% on VDD at 1.25 times the workload's power). It missed:

* flat hold -3.0 ps at FF in func, mbist and jtag, ``res_ready[2]`` into
  ``u_rescol.g_port[2].u_port.port_data[19]``. Flat timing counts port budgets from the mean of both
  levels' registers (285.6 ps at FF), and the capture register's clock comes 51.5 ps later;
* 2 of 3,771 boundary register pairs over 20 ps at FF, 21.5 ps at ``u_slice3/bist_fail[14]`` and 20.0 ps
  at ``u_slice0/req_light[3]``;
* the top's hand-off model at its reset inputs (+443.6 ps at SS on ``rst_n``), as before. Every other arc
  of the top's model agreed within 0.68 ps, and the slice's within 0.84 ps.

B59 had met the first two (hold +1.0 ps, no pair over 20 ps), so they move with the layout by a few ps.
They stand in ``signoff/pending``.

The flow's own shift figure at SS reads -0.0 ps on B59 to B61, as it did not on B58 (+94.9 ps before the
ECO). The sign-off's shift setup at SS on B59 was met, worst +3.63 ns (a recovery check of ``trst_n``),
so the flow's figure comes from a path that sign-off does not time this way; it was not traced further.
