P5: setup repair at placement and the top's regions
===================================================

The placement stage ran no timing repair before its report, so the slice's worst paths in P3 and P4 were short
in logic and long in wire, with x1 drivers on 9 to 18 fF nets, and two placements of one RTL differed by up to
145 ps. Placement now ends with the scan stitch on the legal placement, setup repair with the flow's own margins
and a legalisation; hold is left to the clock tree. The slice's func constraints also hold the bist_en
register's output, whose input is the bist_en port held at 0, so the collar's scan-observation paths drop out of
the functional mode as they do at the port.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - WNS (ps)
     - TNS (ns)
     - Note
   * - before (RTL 77a7244)
     - ssu_slice
     - -184.3
     - -8.7
     - no repair at placement
   * - P5 step 1
     - ssu_slice
     - +23.0
     - 0
     - setup repair added
   * - P5 step 3
     - ssu_slice
     - +27.9
     - 0
     - bist_en register held; worst u_filter.pass_low_q to u_result.res_vis
   * - before (RTL 77a7244)
     - gatun_ssu
     - -1,638.4
     - -612.1
     -
   * - P5 step 4
     - gatun_ssu
     - -1,238.9
     - -1,652.0
     - regions, bands sized by content, repair

Repair in the slice resized 38,029 cells, inserted 917 buffers and removed 1,168, for 1.5% less area in 9 s.
The slice's chains became 8 of 1,236 to 1,274 flops with no hop over 30 um (longest 26.2 um), and the shift
simulation passed (8 chains, 2,612 cycles, 10,864 bits).

At the top, 18 placement regions guide the port units to their slice's height, the relays to each slice's
north-east corner, the controllers to the channel under their slice and the shared cache to the north band.
The regions guide global placement only and are removed afterwards, because legalisation kept every other cell
out of their rows. The stock 10 um macro halo closed the 11.88 um channels and is 0 at the top. The request
ports, the result ports' outputs, ``scan_out`` and the slice pins left the failing list. Every failing group is
now in the shared cache:

::

    u_scache.g_data    2,217 endpoints  -1,239 ps   u_mbist4.bist_en through the collar selects to the observe registers
    u_scache.u_tag        53            -948
    u_scache.u_ctrl      227            -938
    u_scache.g_queue     643            -877
    u_scache.u_readout   318            -846
    u_rescol.g_port      474            -520

A map of the placed cells showed the eight data SRAMs as one block in the west two thirds of the north band,
the cache logic smeared along its west edge and under it, and the region east of it nearly empty. The north band
is being laid out again from its data flow, with the SRAM pairs facing pin channels and the control at the east
end. Unchecked: the top's chain check fails (21 hops over 30 um and a description mismatch), and the top's early
check with the new func constraints has not run.
