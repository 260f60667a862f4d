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
* every descriptor read answered exactly 4 cycles after ``cfg_valid`` at the
  pins, with the last word written
* ``res_vis``, ``res_tag``, ``miss_line`` and ``cfg_rdata`` unchanged in every
  cycle in which their valid is low
* ``cfg_idle`` low while a quad sent 3 or more cycles earlier is in flight
* ``res_valid``, ``miss_valid``, ``req_ready`` and ``cfg_rvalid`` low from the
  third cycle of a reset, and ``req_ready`` rising exactly 2 cycles after
  ``rst_n`` rises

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
     - the 34 depth vectors twice, 8 quads whose weight sum is exactly 32768,
       16 quads with a negative texel in every lane's footprint and a
       reference depth within one step of it
     - results, including the rounding boundary
   * - ``reset``
     - from a random power-up state, with the design's assertions off until
       the first reset acts, four resets of 64 cycles in traffic, the last
       during a fill, then the first request in the first cycle that
       ``req_ready`` allows
     - no result or miss of a quad from before the reset, descriptors kept
       across the reset
   * - ``mbist``
     - March C- on the MBIST bus with a fault in bank 5
       (``+sram_fault``, ``+fault_flag=5``)
     - only flag 5 rises, and ``bist_clear`` clears it
   * - ``hazard``
     - from a reset before every case, 64 resident lines, then with
       ``res_ready`` low 1 to 10 quads on one slot followed by a quad on two
       new lines whose fills arrive at once (a bank read waiting for stage
       8), a pass on the victim candidate slot and a new line in both lane
       orders, 200 hitting quads with a 20-cycle result stall, a quad on 16
       new lines with every slot valid (sent twice), 100 quads whose lanes
       share texels
     - results (depths chosen so that a read of a new line changes every
       lane), each line missed exactly once after each reset (870 misses),
       shared bank entries within the hitting latency
   * - ``random``, seeds 1 and 2
     - eight phases of mixed quads with descriptor writes and reads,
       invalidates and gaps, one reset and one clean March C- at random phases
     - all 20 flags low after the test, and the tags dropped after it

The sign-off bench check ran all eleven runs on the RTL of commit eab3f13
with the testbench of commit 625382b (Verilator 5.046) and passed them in
40 s with the build. The workload run gave ``FIGURE quads_per_kcycle 1000``
with every hitting quad 12 cycles from request pins to result pins. Line
coverage was 99.74% (770 of 772) and branch coverage 97.97% (290 of 296).
The lines not reached are the ``scan_mode`` paths of the SRAM wrapper and the
slice reset, and the arms of the configuration unit for commands closer than
the specified spacing. The sign-off mutant run, made before the shared-entry
and negative-texel phases were added, caught 28 of 30 data mutants and 16 of
20 control mutants. Its survivors were a slower schedule of shared entries
and a key bit of negative texels, which those phases now catch, and three
mutants visible only in ``scan_mode`` or as extra SRAM reads that no register
takes.

.. table:: Slice runs at commit 625382b

   ================  =======  =======  ======
   Run               Cycles   Results  Misses
   ================  =======  =======  ======
   workload          3,434    2,048    48
   misses            20,399   344      680
   conflicts         14,269   404      582
   backpressure      50,163   390      1,406
   config            26,197   368      1,070
   depth             6,878    92       333
   reset             17,882   170      618
   mbist             2,794    0        0
   hazard            21,959   1,201    870
   random, seed 1    66,806   498      1,901
   random, seed 2    56,120   498      1,795
   ================  =======  =======  ======

Each new check of the hazard, depth and pin-monitor rules was seen to fail on
a copy of the RTL with one planted fault. The hazard run fails on the RTL
without the pin of the waiting bank read (design review finding R2-7), with a
wrong visibility in all four lanes of one quad.

Top Testbench
-------------

``gatun_ssu_tb`` drives the four request ports and takes the four result
ports with chosen valid and ready rates, and serves the AXI port from an L2
model that answers each burst after a random delay and interleaves the beats
of every burst that is due. The L2 model returns beats only for reads it has
accepted, drops its bursts while ``rst_n`` is low, and can be told to hold
every beat or to serve another ID first. The testbench also holds an APB master on ``pclk`` and a TAP driver on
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
* no L2 read of a line while another line of its shared-cache set has a burst
  outstanding, or within 16 cycles of that burst's last beat (the readout of
  the set)
* ``req_ready``, ``res_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` low
  from the fifth ``clk`` edge of a reset, ``apb_pready`` by the rule of
  *Gatun-SSU Interface* (sampled at the falling ``pclk`` edge), and no
  transfer while MBIST runs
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
     - from a random power-up state, ``rst_n`` alone with bursts outstanding,
       then the same lines; ``rst_n`` in each of 139 ``clk`` offsets from the
       setup phase of a descriptor write to two ``pclk`` cycles after its
       end; an access started 4 ``pclk`` cycles into a long ``rst_n``
     - bursts dropped, one completion of a cut write with ``apb_pslverr``
       after the reset, descriptor old or new, the late access waiting and
       taking effect without ``apb_pslverr``
   * - ``reset_apb``
     - from a random power-up state, ``presetn`` alone in each of six
       ``pclk`` cycles of a descriptor write, with traffic
     - no hang, descriptor old or new (a cut write may take place), a write
       cut before its access phase not executed
   * - ``reset_all``
     - from a random power-up state, all resets together from power-up at their minimum lengths, ``rst_n``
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
     - the 34 depth vectors spread over the ports, 8 quads of 32 lanes whose
       weight sum is exactly 32768
     - results, 128 for each rounding lane
   * - ``random``, seed 1
     - the 320 quad vectors and 240 random quads at random rates, four
       descriptor writes under traffic
     - results
   * - ``protocol``
     - from empty caches each: a line missed at each of 41 delays after its
       burst is released (T1), two lines of one set missed together, also
       with a hit waiting (T2), a set reused by another line and a third
       slice's miss of the first (T3), four bursts whose beats alternate
       between IDs (T5), a miss to a free set while another waits on a busy
       set (T6)
     - the number of L2 reads of each line, beats interleaved, the free-set
       miss served first, results

The sign-off bench check ran all twelve runs on the RTL of commit d123c46
with the testbench of commit 5fb7e15 (Verilator 5.046) and passed them,
19.6 s for the runs and 56.5 s with the build. The workload run gave
``FIGURE quads_per_kcycle 4005`` and a worst latency of 14 cycles port to
port. In ``reset_clk`` 51 of the 139 offsets cut the write, every one with
``apb_pslverr``, and in ``protocol`` 27 beats switched ID inside a burst.
Line coverage was 99.57% (1,607 of 1,614) and branch coverage 97.59% (687 of
704). Each new check was seen to fail on a copy of the RTL or of the
testbench with one planted fault, except the random start, whose fault was
also caught from a zero start. T1 is a sweep, and which of its delays met the
readout is not visible at the ports.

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
     - Top ``protocol`` run, a sweep of 41 miss delays after the burst is
       released, each line read from L2 once.
   * - T2
     - Two slices miss two lines of one set in the same cycle, also with the
       first line waiting in READY.
     - Top ``protocol`` run, twice (the second with a hit waiting), and the
       set check of every top run.
   * - T3
     - A line is filled, another line of its set is then missed, and a third
       slice's miss for the first line must go to L2 again.
     - Top ``protocol`` run (the first line read twice, the second once).
   * - T4
     - ``rst_n`` with bursts outstanding, then the same sets and ARIDs.
     - Top ``reset_clk`` run.
   * - T5
     - Beats of two IDs interleaved.
     - Top ``protocol`` run (four IDs, beats alternating) and every top run
       with misses.
   * - T6
     - A third slice's miss to another set is served while a second waits on
       a busy set.
     - Top ``protocol`` run.
   * - S1
     - A crossing quad with one line resident in the only victim candidate
       slot.
     - Slice ``hazard`` run, as a pass with lanes on the candidate slot and
       lanes on a new line in both lane orders. A crossing lane compares its
       two lines in different tag passes, so the crossing form reduces to the
       waiting-read case of S2.
   * - S2
     - A quad hits slot k, the next quad misses with slot k next in the
       victim order, and the first is held by a result stall and a bank
       conflict.
     - Slice ``hazard`` run (the read waiting for stage 8, design review
       finding R2-7).
   * - S3
     - Every lane of a quad misses one line, and a second quad needs the line
       while its fill is delayed 30 cycles.
     - Slice ``misses`` run (quads repeated with fills delayed 4 to 30
       cycles, each line missed once) and the one-miss check of every run.
   * - S4
     - Result port stalled for 20 cycles under a hitting stream.
     - Slice ``hazard`` run (a 20-cycle stall after 60 results), slice
       ``backpressure`` run and the RTL assertion on stage-8 room.
   * - S5
     - A quad whose lanes need 16 different lines while 64 other lines are
       valid.
     - Slice ``hazard`` run, after all 64 slots are filled. No fault was
       planted to show that this check fails.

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

Results of the Checks
=====================

``make test`` runs the chain check, the shift simulation, the threshold mix
and the hold-buffer share on both placed levels. The figures below come from
the placements made with the flow of commit 0acd4fb (RTL of commit 77a7244).

.. table:: Check results on the placed levels

   ================  ==================================  ==================================
   Check             Slice                               Top
   ================  ==================================  ==================================
   chain check       pass: 8 chains of 1,236 to 1,274    fail: 32 chains of 1,393 to 1,442
                     flops (1.59%), longest hop 26.2 um  flops (1.83%), 148 lockup latches,
                                                         21 hops over 30 um (longest 163 um),
                                                         every chain differing from its
                                                         description
   shift simulation  pass: 10,864 bits over 2,612        not run
                     cycles
   threshold mix     pass: SLVT 9.8%                     not run
   ================  ==================================  ==================================

Unmeasured Targets
==================

The committed flow stops at placement, so these targets have no measured
figure yet: setup and hold with extracted parasitics, skew, clock-path slew,
flat timing and the boundary register pairs, hold-buffer area after hold
repair, static IR drop of either level, routing, DRC and LVS. The top's setup
at placement fails (*Gatun-SSU Specification*, section Placement), and its
chains fail the chain check. Neither level has a shift or MBIST simulation on
a final netlist, and the new testbench runs have not been repeated in the
four-state simulator. The clock-path slew check has nothing to hold until a
mode's constraints set the limit.
