P7: the top's functional paths met at placement
===============================================

P6 left the top at -235.7 ps. Two causes were found. The RTL fed every north-band destination from one
reset register and let ``res_ready`` reach 44 loads; commit 055b519 gives each unit its own reset copy three
registers behind the synchronizer, splits the result port's load enable into five byte groups and makes the
descriptor relay load every cycle. The larger cause was in placement. Global placement keeps every cell that
no region names out of all regions, and the regions covered the north band's pin channels, the control column
and both side strips, so collar compares, cache control and relays landed in the few strips left over. The
``cache_fail_flags[7]`` capture path ran down the west strip and back up the east one through 20 buffers
(-225 ps). Commit 1013af0 lets each unassigned cell join the region of the cells it connects to, puts the cache
control in a region under the L2 port registers and moves the L2 handshake pins over it, and hands SLVT cells
back to LVT where their paths keep 20 ps.

The runs below were made on working trees between 055b519 and 1013af0, in which the scan stitch was also
changing; runs 3 to 5 differ by those stitch changes alone.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Failing D pins
     - Cells
     - SLVT of top cells
   * - P6 (commit 56332dd)
     - -235.7
     - -36.0
     - 595
     - many
     - 39,211
     - 31.2%
   * - new RTL, first placement changes
     - -260.1
     - -31.4
     - 614
     - many
     - 40,780
     - 35.1%
   * - region fix, threshold recovery
     - -117.1
     - -7.07
     - 193
     - yes
     - 34,004
     - 5.9%
   * - further region rules
     - -116.9
     - -2.66
     - 46
     - 0
     - 31,805
     - 1.3%

In the last run every failing endpoint was a scan path, and the worst functional slacks were +19.5 ps at a D pin
(``u_ctrl.lookup_line``), +42.7 ps at an output and +21.6 ps at a slice input. The scan paths were the entry
lockup latches to the slices' ``scan_in`` pins, which a latch's falling-edge launch fails at 727 ps whatever the
placement, and hops from exit latches. Commit 0c0dfed reorders the chains so that no hop leaves a cluster, and
the next commit moves the AND with ``scan_en`` behind the entry latch so that the functional modes hold the
slice pin at 0.

The functional paths, not the headline WNS, close at placement here, so the placed-setup target of the top is
still recorded as not met in the README.
