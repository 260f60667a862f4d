S1 to S3: whole sign-off runs of the slice
==========================================

Each run is ``signoff run signoff/ssu_slice.toml`` on the slice of the build named, with six or eight jobs.

S1 ran on a clean clone of commit 962403f (slice of ad5f895, before the collar and stitch fixes), without the
locked copy beside it, so lock was not applicable. The final netlist could not be read: the stitch had named a
net ``scan_out_gate_0`` after the cell that drives it, and rtl, structure, crossings, equiv, power, ir and the
final gate simulation stopped on it. Slack failed setup by 164.6 ps at SS (filter to result register) and the
mbist mode by 354 ps on the collar's bank write data. DRC, LVS, routing, grid, placement, bench, coverage and
mutants passed. Commits 5620e3c, 0c0dfed and cf1619a answer these.

S2 ran on run B11 (commit 73a3c58) and was stopped during its last timing checks, after structure had found a
loop and a fighting driver at ``res_vis[13]``: an output port buffer had left the logic net with the port's
name (fixed in cf1619a). Its slack misses were 6.3 ps of setup on ``cfg_wdata[5]`` and 0.8 ps of hold at FF on
``fill_data[61]``; ir read 1.66% (limit 0.5%) at the SRAM clock branch buffers on the short row ends beside the
descriptor SRAMs (moved in 7e93985).

S3 ran on run B13 (commit 7e93985, the layout that commits up to a6b25d8 rebuild unchanged). It was stopped
after 27 minutes in the timing audits of the func and shift modes, which had printed nothing, so that the top's
whole run could start within the session; clocks, sdc, constrained, exceptions, levels, goals, faults and
record have no verdict from it.

.. list-table::
   :header-rows: 1

   * - Check
     - S3 verdict
     - Figure
   * - lock, placement, size, grid, structure, design, coverage, lvs, crossings, equiv, routing, macros, bench,
       rtl, power, parasitics, electrical, gatesim, corners, drc, mutants
     - PASS
     - 49,916 of 124,000 planned cells; DRC on 53 of 264 windows
   * - slack
     - FAIL, 70 of 72
     - setup -2.7 ps at SS in func and mbist, ``cfg_wdata[24]`` to ``u_cfg.command_wdata[24]``, one endpoint;
       every hold and every other mode and corner met
   * - ir
     - FAIL
     - VDD 1.30%, VSS 1.33% against 0.5%, at ``u_desc_stage.g_copy[1]``'s SRAM
   * - antenna, frozen, rebuilt
     - N/A
     - no antenna rules in the kit; nothing frozen or rebuilt is configured
   * - clocks, sdc, constrained, exceptions, levels, goals, faults, record
     - not run to the end
     - stopped, see above

The drop of S3 sits at the descriptor SRAMs, whose power comes from their Liberty: 3.85 mW for each 64x28 and
3.94 mW for each 256x32 in ``power/instances.tsv``, against the specification's 0.8 mW and 1.8 mW. The sign-off
configuration can add macro power (``macro_mw``) but not lower what Liberty states, so the run is at 2 to 5
times the SRAM power that the drop target is specified at. The own IR sum takes the specification's SRAM
figures.
