B7: the slice through the clock tree, routing and GDS
=====================================================

The slice of RTL eab3f13 (48,995 cells, 10,032 registers) was taken from placement through the clock tree,
global and detailed routing, fill and the GDS merge, with six threads. Clock wires are estimated on M5. The 20
SRAM clock pins are disconnected before the tree and then hung, in 9 groups (8 bank pairs and the descriptor
column), on a BUFx12f each, driven from the tree net that lands about 50 ps ahead of the registers. A first try
with one buffer per bank row clocked the SRAMs 270 to 500 ps late through the wire's resistance, and hold repair
then left -155 ps at FF on the banks' wd_in. After the tree the SDC is read again with the tree marked built, and
setup and then hold (padded to 20 ps) are repaired.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
     - Cells
   * - placement, ideal clock
     - -184.3
     - +0.3
     - not read
     - not read
     - 54,803
   * - tree and repair
     - -0.1
     - +27.4
     - +89.7
     - +11.1
     - 57,769
   * - global route and repair
     - +1.2
     - +27.5
     - +91.3
     - +3.5
     - 57,964
   * - routed, extracted per corner
     - +8.0
     - +8.7
     - +107.9
     - -0.2
     - 57,964

Register clock latency at the end spans 237.8 to 254.1 ps at SS (16.4 ps) and 147.8 to 165.7 ps at FF. The SRAM
pins lead the register mean by 51.7 ps at SS and 39.4 ps at FF, 30 to 82 ps by group, because the tree has only
six levels to tap. Hold cells are 217.8 um2, 2.56% of cell area. Global route ends 22 tracks over the adjusted
capacity on 22 edges, all with free tracks; detailed routing ends with 0 violations, and the kit has no antenna
rules. From tree to GDS takes about two minutes.

The sign-off command's slack, electrical and clocks checks were run on this database with a copy of the slice's
configuration: electrical passes 25 of 25 and clocks passes (skew 16.6 ps, insertion 231 ps, clock-pin slew
24.5 ps). Slack fails 6 of 72 items:

::

    hold   FF, every mode   -2.2 ps   cfg_wdata[15] -> u_cfg.command_wdata[15]
    setup  mbist, SS        -408 ps   bist_data_q -> observation fold -> u_sram.observe[*], 615 endpoints
    setup  mbist, TT         -35 ps   bist_data_q -> bank wd_in, 22 endpoints

The observation registers load only in scan mode, so the mbist path needs a constraint with a written reason
or a register stage. A run that also freed the bist_en register during the flow's repair saw these paths but ended
at -41 ps; it was not routed. A hold margin at the global-route repair, for the port hold miss, is untried.
