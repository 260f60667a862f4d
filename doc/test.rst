====================
Gatun-SSU Test Plan
====================

Gatun-SSU is verified at both levels by self-checking testbenches written from
*Gatun-SSU Specification* and *Gatun-SSU Interface*, by two Murphi models of
the miss and fill protocol, and by the project's check scripts for the targets
that the sign-off command does not measure. The bit-exact reference model
writes the vectors in ``tests/cases`` (descriptors, quads, depth cases and
single compares), and every testbench run first checks its own arithmetic
against them.

Testbenches
===========

Both testbenches run in the simulator with ``+test=NAME`` and ``+seed=N``, take
the ``clk`` period from ``+period_ns`` (727 ps by default), end on a watchdog
if a run hangs, and print ``BENCH PASS`` or ``BENCH FAIL`` as their last line.
Neither reaches inside the design, so the SRAM read rule is checked by an
assertion in the RTL. The workload run of each level prints
``FIGURE quads_per_kcycle`` as 1000 x (quads retired - 1) / (cycle of the last
retirement - cycle of the first) over a hitting stream without conflicts or
crossings.

Slice Testbench
---------------

``ssu_slice_tb`` drives the slice pins directly. It sends requests with a
permit lag of 0, 1 or 2 cycles, answers misses with a fill model that serves
one line at a time in order of the misses, with a chosen delay and gaps, and
drives the configuration and MBIST buses. In every run its pin monitor checks:

* each result against the reference arithmetic, for any descriptor version
  written between the quad's request and its result, the same in all lanes,
  and a quad sent 2 or more cycles after a write must use the new word
* results in acceptance order, and a hitting quad on the result pins at most
  13 cycles after its request pins
* ``res_valid`` and ``miss_valid`` only two cycles after their ready
* no second miss for a line whose fill is pending, and no miss for a line that
  no quad in flight needs
* every descriptor read answered after the same fixed number of cycles (at
  most 10) with the last word written
* ``cfg_idle`` low while a quad sent 3 or more cycles earlier is in flight
* ``res_valid``, ``miss_valid``, ``req_ready`` and ``cfg_rvalid`` low from the
  third cycle of a reset

.. list-table:: Slice runs
   :header-rows: 1
   :widths: 16 48 36

   * - Run
     - Drives
     - Checks in addition
   * - ``workload``
     - 48 lines of 12 lights warmed up, then 2,000 hitting quads at full rate
     - no miss in the stream, latency, ``FIGURE`` against 1,000
   * - ``misses``
     - 60 quads over 48 lines, each sent 1 to 4 times with fills delayed 4
       to 30 cycles, then 120 quads over more than 64 lines, then the first
       set again
     - each of the 48 lines missed exactly once, more than 64 lines in the
       second set
   * - ``conflicts``
     - nine footprint kinds (one bank quarter at four entries or in four
       lines, a lane pair in conflict, crossings in x, in y and in both with
       up to 16 lines, both tile edges, one texel in every lane), atlas-edge
       quads, 32 tile-corner vectors
     - results
   * - ``backpressure``
     - three passes with request lag 0, 1 and 2, results ready 50 to 90%
       with stalls of up to 24 cycles, miss permit 60%, fills delayed 1 to 40
       cycles with gaps
     - results and the permit rules under load
   * - ``config``
     - reads of all 64 descriptors, a read behind a write of the same light,
       writes and reads under traffic, invalidates when idle, in traffic and
       during a fill
     - read data and latency, ``cfg_busy`` within 12 cycles, every line held
       before an invalidate misses again
   * - ``depth``
     - the 34 depth vectors twice, 8 quads whose weight sum is exactly 32768
     - results, including the rounding boundary
   * - ``reset``
     - four resets of 64 cycles in traffic, the last during a fill, then the
       first request in the first cycle that ``req_ready`` allows
     - ``req_ready`` within 32 cycles, no result or miss of a quad from before
       the reset, descriptors kept across the reset
   * - ``mbist``
     - March C- on the MBIST bus with a fault in bank 5
       (``+sram_fault``, ``+fault_flag=5``)
     - only flag 5 rises, and ``bist_clear`` clears it
   * - ``random``, seeds 1 and 2
     - eight phases of mixed quads with descriptor writes and reads,
       invalidates and gaps, one reset and one clean March C- at random phases
     - all 20 flags low after the test, and the tags dropped after it

All ten runs passed in Verilator 5.046 on commit 1b7c8c3. The workload run
gave ``FIGURE quads_per_kcycle 1000`` with every hitting quad 12 cycles from
request pins to result pins. The misses run missed each of the 48 lines once
and 583 distinct lines in all, and the mbist run ended with ``bist_fail``
0x00020.

Top Testbench
-------------

``gatun_ssu_tb`` drives the four request ports and takes the four result
ports with chosen valid and ready rates, and serves the AXI port from an L2
model that answers each burst after a random delay and interleaves the beats
of every burst that is due. The L2 model drops its bursts while ``rst_n`` is
low. The testbench also holds an APB master on ``pclk`` and a TAP driver on
``tck`` that can stop the clock. In every run it checks:

* each result against the reference arithmetic, in order per port, with the
  descriptor rule of *Gatun-SSU Interface* (Requests That Meet)
* a hitting quad at most 16 cycles from acceptance to result
* AXI outputs changing only in ``m_axi_aclken`` cycles, AR held until
  ``m_axi_arready``, the fixed AR fields, an address on a line of the atlas,
  no ARID reused while outstanding
* every line read from L2 needed by some accepted quad, and no line read again
  unless another line of its shared-cache set, an invalidate, a test or
  ``rst_n`` came between
* ``req_ready``, ``res_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` low
  from the fifth ``clk`` edge of a reset, ``apb_pready`` low from the fourth
  ``pclk`` edge, and no transfer while MBIST runs
* progress, with no quad accepted or retired for 20,000 cycles a failure

.. list-table:: Top runs
   :header-rows: 1
   :widths: 16 48 36

   * - Run
     - Drives
     - Checks in addition
   * - ``workload``
     - all four ports in one atlas region, warmed up, then 600 hitting quads
       a port at full rate
     - no L2 read in the stream, ``FIGURE`` against 4,000
   * - ``misses``
     - 160 quads a port, the same quad on all ports in lockstep, over lights
       whose tiles share shared-cache sets 20 and 21
     - at least 64 distinct lines read
   * - ``backpressure``
     - random valid (40 to 100%) and ready (20 to 90%) rates per port, hits
       and misses
     - results under load
   * - ``apb``
     - reset values, every register, 10 unmapped addresses, the descriptor
       broadcast, writes under lookups, an invalidate during fills, an AXI
       error response
     - ``apb_pslverr``, broadcast to every copy, STATUS bits and W1C, a line
       read once more after the invalidate
   * - ``reset_clk``
     - ``rst_n`` alone with bursts outstanding, then the same lines;
       ``rst_n`` in each ``pclk`` cycle of a descriptor write
     - bursts dropped, one completion of the cut write with ``apb_pslverr``
       after the reset, descriptor old or new
   * - ``reset_apb``
     - ``presetn`` alone in each of six ``pclk`` cycles of a descriptor write,
       with traffic
     - no hang, descriptor old or new, a write cut before its access phase
       not executed
   * - ``reset_all``
     - all resets together from power-up at their minimum lengths, ``rst_n``
       alone with quads waiting, ``presetn`` alone with lookups, ``trst_n`` in
       a shift, all together again with an access in the first cycle after
     - ID and IDCODE after each reset, descriptors kept across ``presetn``
   * - ``mbist``
     - a test of all five controllers started through the TAP with fills in
       flight, a fault named by ``+sram_fault`` and ``+fail_bit``
     - no quad in flight while it runs, STATUS.MBIST running seen, done
       11111, exactly the expected fail bit, lines read again after it
   * - ``tap_reset``
     - power-up with ``tck`` stopped and traffic, then ``tck`` started;
       BYPASS, an unused instruction, ``trst_n`` with ``tck`` running
     - no test starts, IDCODE, IR capture xx01, BYPASS delay, MBIST_STATUS
       all low
   * - ``depth``
     - the 34 depth vectors spread over the ports
     - results
   * - ``random``, seed 1
     - the 320 quad vectors and 240 random quads at random rates, four
       descriptor writes under traffic
     - results

All eleven runs failed in Verilator 5.046 on commit 1b7c8c3 with the
testbench files as they stand. The workload run measured
``FIGURE quads_per_kcycle 4005`` and a worst latency of 14 cycles, but reported
visibility mismatches from its warm-up on. The depth run also reported an ARID
reused while its burst was outstanding, the random run stopped on the progress
check, and the reset_all run on the watchdog. The mbist run stops at once,
because its plusargs in the design description give ``+sram_fault`` without
``+fail_bit``. The causes have not been found yet, so the top level has no
passing testbench run.

Protocol Models
===============

Two Murphi models checked the miss and fill protocol before its RTL was
written, as described in *Miss and fill protocol models*. ``make model`` runs
both outside CI, each within 300 s. The message model holds two slices, two
MSHRs, three lines of which two share a shared-cache set, and an L2 that
returns beats of any ID in any order, with an atlas rewrite, an invalidate and
``rst_n``. It checks ownership, data, order and progress. The tag and bank
model follows one slice's stages 4 to 8 cycle by cycle with two slots and a
quad of one or two lines.

.. table:: Model runs (two threads)

   ===============  ========  ======  ======================================
   Model            States    Time    Result
   ===============  ========  ======  ======================================
   ``messages.m``   465,632   19 s    no error, all five cover points reached
   ``tags.m``       30,352    17 s    no error, all four cover points reached
   ===============  ========  ======  ======================================

The tag model as first written found the victim race of design review finding
R2-6, and the rules that the models led to are in *Gatun-SSU Specification*
(section Protocol Rules from the Models). The models leave out the miss
port's permit timing, the ``m_axi_aclken`` cycles, the shared cache's
multi-cycle lookup, the readout's row reads, ``rresp`` errors, MBIST, new
misses while an invalidate is pending, and in the slice the four compare
ports and multi-pass quads. Each counterexample is a bench scenario:

.. list-table:: Counterexamples as bench scenarios
   :header-rows: 1
   :widths: 8 42 50

   * - ID
     - Scenario
     - Covered by
   * - T1
     - A slice misses a line after its readout has started and must get a
       second full readout.
     - Not covered as a directed case. The top ``misses`` run sends the same
       quads on all ports in lockstep, so late misses can occur, but no run
       forces or detects one.
   * - T2
     - Two slices miss two lines of one set in the same cycle, also with the
       first line waiting in READY.
     - Exercised without direction by the top ``misses`` run, whose lights
       share sets 20 and 21. The wait for the set is not asserted, only the
       data.
   * - T3
     - A line is filled, another line of its set is then missed, and a third
       slice's miss for the first line must go to L2 again.
     - Exercised without direction by the top ``misses`` run. Not directed.
   * - T4
     - ``rst_n`` with bursts outstanding, then the same sets and ARIDs.
     - Top ``reset_clk`` run.
   * - T5
     - Beats of two IDs interleaved.
     - Every top run with misses, since the L2 model interleaves the beats of
       all due bursts.
   * - T6
     - A third slice's miss to another set is served while a second waits on
       a busy set.
     - Exercised by the top ``misses`` run under its progress check. Not
       directed.
   * - S1
     - A crossing quad with one line resident in the only victim candidate
       slot.
     - Exercised without direction by the slice ``misses`` and ``conflicts``
       runs (crossings over more than 64 lines). Not directed.
   * - S2
     - A quad hits slot k, the next quad misses with slot k next in the
       victim order, and the first is held by a result stall and a bank
       conflict.
     - Not covered as a directed case. The slice ``backpressure`` and
       ``random`` runs mix stalls, conflicts and evictions at random. This is
       the case of the unpinned waiting read noted in the specification
       (section Protocol Rules from the Models).
   * - S3
     - Every lane of a quad misses one line, and a second quad needs the line
       while its fill is delayed 30 cycles.
     - Slice ``misses`` run (quads repeated with fills delayed 4 to 30
       cycles, each line missed once) and the one-miss check of every run.
   * - S4
     - Result port stalled for 20 cycles under a hitting stream.
     - Slice ``backpressure`` run (stalls of 1 to 24 cycles) and the RTL
       assertion on stage-8 room.
   * - S5
     - A quad whose lanes need 16 different lines while 64 other lines are
       valid.
     - Partly, by the slice ``conflicts`` run (crossings in both axes with
       up to 16 lines). No run fills all 64 slots first.

Check Scripts
=============

The project's scripts hold the targets that the sign-off command does not
measure. Each prints its figures, ends on a PASS or FAIL line and exits 1 on a
miss or on a missing or unreadable input.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Holds
   * - ``scripts/check_floorplan.py``
     - the placed DEF and the flow's settings to the floorplan: slice
       utilization 63% within 3 points and aspect 1.8 to 2.2, macro count,
       slot and orientation, empty pin-channel keep-outs, pin edges, routing,
       pin and supply layers, top channels of at most 12 um, every scan flop
       stitched, chain lengths within 2% and at most 1,500, hops of at most
       30 um
   * - ``scripts/scan_check.py``
     - every chain traced through the DEF against the stitch's chain
       description, crossing a slice by its own description: chain count,
       forks and breaks, lengths within 2% and at most 1,500, hops over 30 um
       away from a lockup latch, lockup latches at every slice edge and clock
       change and nowhere else, no chain ending on a synchronizer's first
       stage
   * - ``scripts/shift_sim.py``
     - a shift simulation of a netlist through every chain, comparing every
       scan output bit with the stream delayed by the chain length and
       inverted for odd lengths
   * - ``scripts/check_reset.py``
     - a four-state simulation of the top from power-up with ``tck`` stopped:
       every control output known and inactive late in reset and known after
       it, ``req_ready`` reaching 1111, a STATUS read with MBIST not running
   * - ``scripts/check_vt_mix.py``
     - SLVT at most 28% of cells, per level and over the hierarchy
   * - ``scripts/check_hold_buffers.py``
     - hold cells under 7% of cell area, per level and over the hierarchy
   * - ``scripts/check_timing.py`` with ``check_clock_skew.tcl``
     - skew of 60 ps within a slice and 120 ps through the hierarchy
   * - ``scripts/check_timing.py`` with ``check_clock_slew.tcl``
     - the clock-path slew limit of each mode's constraints at every clock
       pin, at both corners
   * - ``scripts/check_timing.py`` with ``check_flat_timing.tcl``
     - flat setup and hold across the hierarchy in every mode, and the two
       registers of each slice crossing within 20 ps at FF
   * - ``scripts/check_ir_sum.py``
     - both levels' static drop added on each rail, within 3% at 1.25 times
       gather power and at the MBIST peak

The reset check was run on the RTL of commit 1b7c8c3 with the four-state
simulator. Its own checks passed (``req_ready`` 1111 from cycle 6, STATUS
0x00000002), but the script failed, because concurrent assertions in
``ssu_lookup`` are evaluated before the slice's registered reset is known and
make the simulator exit 1.

Unmeasured Targets
==================

The flow stops at placement, so these targets have no measured figure yet:
setup and hold with extracted parasitics, skew, clock-path slew, flat timing
and the boundary register pairs, hold-buffer area after hold repair, static IR
drop of either level, routing, DRC and LVS. The top has not been stitched, so
its chains have not been checked or shifted, and neither level has a shift or
MBIST simulation on a final netlist. The top's throughput and latency have no
passing run. The clock-path slew check has nothing to hold until a mode's
constraints set the limit.
