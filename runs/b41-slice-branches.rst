B41 to B44: a clock branch for each slice SRAM
==============================================

B39 (``b35-slice-rebuilds.rst``) had closed a slice with the clock-path limit in its constraints, the scan
mend after the placement's setup repair and the SRAMs in pairs on ``BUFx24`` branches, but four SRAM clock
pins (banks 10 to 13) stayed at 110.6 to 113.7 ps at SS. These runs were made in a scratch checkout of
commit 98919ba with B39's inputs, at six threads; B43 and B44 are what commit af089e5 builds. Slews below
are the flow's own, read on each final database and its extraction (``6_final.spef``) in a session of the
slow corner alone; sign-off's figures come from the release run.

Cause
-----

The SRAM pins sit on the bank's outer edge, which in the north row is the core's north edge. The inner
banks of that row (10 to 13) face a neighbouring bank on either side, so their branch buffer stands in the
crossbar band, about 50 um below the pins, and the wire climbs the pair channel on M5. Read on B41, the
branch of banks 10 and 11 is a ``BUFx24`` with 49.9 ps of slew at its output, 57.0 fF of load (two
fakeram clock pins of 25 fF and 7.0 fF of wire, 55.5 um), and 48.9 ps of wire delay to the pins, where
the slew is 115.6 ps. The wire's resistance against the two pins' capacitance is most of that.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice after its ECO (SS setup / SS hold / FF hold)
     - SRAM clock pins at SS, worst
     - Top on it, after its ECO (SS setup / SS hold / FF hold)
   * - B41
     - B39's inputs and a non-default rule of three times the width on M4 to M6 for the branch nets
     - +1.6 / +7.3 / +4.0 ps
     - 115.6 ps (banks 10 to 13 at 110.3 to 115.6 ps, the rest at most 57.2 ps)
     - B42: -0.0 / +23.3 / +8.6 ps
   * - B43
     - one ``BUFx24`` branch for each SRAM, no routing rule (commit af089e5)
     - +5.1 / +7.5 / +5.0 ps
     - 66.2 ps (bank 13); banks 10 to 13 at 63.0 to 66.2 ps
     - B44: -0.0 / +23.7 / +10.1 ps

B41's rule did not reach the wires: the router wrote every segment of those nets as ``TAPER``, at the
default width, so the slews stayed as B39's. With one branch for each SRAM (B43), each climbing wire
carries one pin of 25 fF, and the worst SRAM clock pin fell to 66.2 ps at SS, under the 85 ps limit; on
B37, without the limit, the worst was 133.3 ps on the same reading (158.4 ps in sign-off's).

Other figures of B43 and B44 (the flow's own, and the own checks on their final DEFs):

* Slice B43: 60,216 cells, 8,449.2 um2, 64.3% utilization; register insertion 335.9 ps mean at SS (323.4 ps
  on B37) and 190.2 ps at FF (178.5 ps); SRAM clocks 205.2 to 318.9 ps at SS, 57.4 ps ahead of the
  register mean on average. Scan: 8 chains of 1,254, longest hop 27.2 um, none over 30 um (41.0 um on
  B37). Placed setup +17.2 ps, as B37's.
* Top B44: 46,640 cells, 5,704.4 um2, 76.8%; top register insertion 526.1 ps mean at SS and 327.1 ps at
  FF; skew through the hierarchy (flow's reading) 26.9 ps at SS and 63.6 ps at FF; boundary pairs (flow's
  reading, slice register mean by the views) 0 of 32 slice pins over 20 ps at SS and 16 over at FF,
  4.9 to 35.2 ps. Scan: 32 chains of 1,406 to 1,433 with the slices' own (1.02% from the mean), 67 lockup
  latches, longest hop 27.5 um. Routed with no violations. Whole design 287,504 cells.
* Hold cells on the final layouts (own check): slice 2.70%, whole design 3.50%, but the top 8.20%
  (5,270 cells, 467.9 um2), against 5.49% on B38 and the limit of 7%. Threshold mix: top SLVT 16.9%,
  slice 9.9%, whole design 11.1%.
* B42, the top on B41, had 6.79% hold cells, 32 chains of 1,401 to 1,439 and a longest hop of 25.1 um.

The top's hold cells
--------------------

The top's repair at global routing added 2,236 hold buffers on B44 against 1,049 on B38: 97 endpoints
missed hold before it (worst -8.6 ps at ``u_scache.u_ctrl.beat_id[2]``), the worst stopped at -0.5 ps
(``u_rescol.g_port[0].u_port.port_data[27]``) after its tenth pass, and the remaining passes added
about 1,900 buffers to endpoints within the hold margin. The slice's views changed under the top: built
to the clock-path limit, the slice's tree aims at a slew of 65.4 ps at its registers and inserts 12 ps
more, and the hold required at its inputs in the FF view rose by 2 to 24 ps (the maximum of each input
bus's table: ``req_depth`` 135.6 to 151.5 ps, ``res_ready`` 111.8 to 136.0 ps). Traced forward from each hold cell of the final top DEF to the first cell that is not one (a throwaway script), most of them end at the request distribution's registers, ``u_reqdist``, behind the ``req_*`` inputs: 3,384 of 5,270 on B44 against 2,035 of 3,443 on B38; ``u_scache`` takes 486 on both and ``u_rescol`` 391 against 213. Not yet tried: a hold
margin at global routing that follows what the final stage needs, or an ECO step that takes back hold
buffers whose paths keep their margin without them.

B45: the top with a setup margin
--------------------------------

The top closes only in its ECO stage: B44 read -0.0 ps at SS after the tree, -26.2 ps after routing, -5.9 ps
in its final stage and -0.0 ps after the ECO. The slice keeps 10 ps of setup margin in its repairs and the
top none, so B45 (scratch checkout of commit ae6a9c4, on B43's slice) set the top's ``SETUP_SLACK_MARGIN`` to
10 ps. The repairs did not reach the margin: -0.0 ps after the tree and after routing, -11.0 ps (TNS
-357 ps) in the final stage, and -3.2 ps (TNS -6 ps) after the ECO, with hold +19.4 ps at SS and +6.5 ps at
FF, 47,340 cells and hold cells at 7.29% of the top's cell area. Not taken.

B46: hold cells taken back in the ECO stage
-------------------------------------------

Most of B44's hold cells came from repair on estimated wires, up to a margin of 10 ps at global routing.
The top's ECO stage (``flow/gatun_ssu/hold_recovery.tcl``, after the clock balance) now tries each hold
cell on the extracted wires of the routed design: one whose loads keep at least 23 ps of hold in every
scene (func, shift and capture at SS and FF) is taken out, and kept out if they still hold 15 ps and setup
stays at the margin or no worse; otherwise it is put back before the same loads. The changed nets are
routed again and extracted before the ECO's setup and hold rounds.

B46 (scratch checkout of commit ae6a9c4, B43's slice and B44's routed top) took out 2,487 of 5,266 hold
cells and put 991 of its trials back. Routed with no violations; after the ECO setup -0.0 ps at SS, hold
+23.7 ps at SS and +10.1 ps at FF, as B44. The top's hold cells fell to 2,783 cells and 253.8 um2, 4.62%
of its 5,490.2 um2 (8.20% on B44); whole design 2.97%. Scan: 32 chains of 1,406 to 1,433, longest hop
27.5 um. Threshold mix: top SLVT 17.7%, whole design 11.1%. 44,153 top cells. This is the commit after the
release's; sign-off has not run on it.

B47 to B50: the tree nets that feed the SRAM branches
-----------------------------------------------------

The own clock-slew check of the release run (``r1-release.rst``) found every register and SRAM clock pin
within 85 ps at SS, but the slice's tree net ``clknet_2_2_0_clk`` carried six ``BUFx24`` branch buffers
and a leaf buffer and reached 97.3 ps at their inputs, and at the top the input of the tag SRAM's
``BUFx12f`` branch, 140 um from its ``BUFx6f`` feed, reached 88.9 ps. Made in the scratch checkout of
commit a92471d, at six threads; slews are the flow's own reading at SS on each final database (on B43
and B44 it read 95.8 ps and 90.0 ps where sign-off's read 97.3 and 88.9).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - B47
     - slice: at most two branch buffers on a tree net
     - slice after its ECO -9.1 ps at SS: bank 12 took an early net (184.6 ps against registers at 347.5 ps)
       and its address path missed; the top was not built on it
   * - B49
     - slice: at most three on a tree net, and ``BUFx12f`` branches (half the input load of ``BUFx24``)
     - slice after its ECO: setup +0.1 ps SS, hold +7.2 ps SS and +4.3 ps FF; worst clock pin 72.3 ps at SS
       (an SRAM branch input), SRAM clock pins at most 71.1 ps; 58,767 cells; scan longest hop 27.2 um
   * - B50
     - top on B49, feed ``BUFx12f``, with the hold-cell recovery of B46
     - placed -5.5 ps (TNS -15 ps); routed -4.1 ps; final stage -0.0 ps; after the ECO setup -0.0 ps SS,
       hold +24.3 ps SS and +5.5 ps FF; worst clock pin 77.0 ps at SS (a register tree buffer); hold cells
       1,655 before the ECO's recovery took out 1,056 of 2,702 (2.84% of the top's 5,410.6 um2; whole
       design 2.75%); 43,126 top cells, 278,194 in the whole design; scan 32 chains of 1,402 to 1,434,
       66 lockup latches, longest hop 27.6 um; boundary pairs (flow's reading) 2 of 32 slice pins over
       20 ps at SS and 9 at FF, -19.2 to 48.5 ps

B49 and B50 are what the commit after the release's records builds; sign-off and the own checks on
sign-off's exports have not run on them.
