P6: the north band laid out from its data flow
==============================================

After P5 every failing top path was in the shared cache, whose logic was smeared around one block of eight
SRAMs. The north band now holds the eight data SRAMs in two rows of mirrored pairs whose pins face 14.15 um
channels. The channel width comes from the logic per data bit that must sit at a macro's pin edge (collar write
mux, a share of the observation fold, of the readout mux and of the read compare, half a write-bus repeater):
612 um2 for the four SRAMs on one channel at 45% density, plus the 3 um row halo each side. The tag SRAM faces
the control at the east end, the control region is 65 um wide and full band height, and the AXI pins and port
registers are on the north edge above it. The die stays 240.03 um wide (the slice's 216.27 um plus two
11.88 um channels) and 682.29 um tall.

Each top ``scan_in`` now also passes an AND with ``scan_en``, the entry and exit lockups are put beside the slice
pins on every stitch pass, and each chain's pclk flops form one stretch, so lockups fell from 136 to 66.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - P5 floorplan with the controllers' bist_en held
     - -1,182.8
     - -1,315.9
     - 4,198
   * - new north band, regions, AXI pins
     - -295.2
     - -84.0
     - 1,072
   * - scan entry AND, lockups at slice pins, clock stretches
     - -235.7
     - -36.0
     - 595

Worst groups of the last step: the MBIST region registers ``start_region``, ``capture_region`` and
``clear_region`` (-174 to -236 ps), ``cache_fail_flags`` (-233), ``u_rescol.g_port`` (-202, 220 endpoints),
``read_relay_data`` (-180), the collars' ``bist_fail`` (-160), ``u_scache.u_ctrl`` (-125 to -146). The north
band's single reset register feeds every collar and the control, and ``res_ready`` still reaches 44 loads. The
early sign-off check passed (lock, placement, exceptions, constrained, sdc 49 of 49). The chain check fails on 31
hops over 30 um, the longest 252 um, because the north band is ordered in rows that cross the SRAM block; chain
lengths are 1,392 to 1,441 (1.90%). Not run on this placement: the shift simulation, equivalence, global route.
