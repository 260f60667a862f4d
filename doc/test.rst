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
  13 cycles after its request pins, or with fewer than four lanes after the
  cycle in which the request queue head was free for it, if that is later
* at least 250 x ``LANES`` quads per thousand cycles in the workload run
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

The bank SRAM model counts the enabled cycles of all its instances, read and
write apart, in a package of its own that the testbench reads after every
clock edge, so the banks are watched without a reference into the design.
Outside a memory test, an edge with a bank write must write exactly four
banks and read none, because a fill beat writes a half-row into four banks and
no bank read is issued in a cycle with a fill beat to write. While the collars
take the MBIST bus, which reaches them one cycle after the slice pins, every
bank must be enabled exactly in the cycles in which ``bist_ce`` asks for an
operation, and written exactly when ``bist_we`` is also high.

The bank reads are also counted against the bank cycles of *Gatun-SSU
Specification* (Banks and Conflicts). For each retired quad the reference
schedules the taps of every tag pass in bank cycles and counts one read for
each bank that a bank cycle enables, including the second read of an entry
by a tap that waited behind a conflict. In every cycle in which no quad is
outstanding, the reads outside a memory test since the slice was last empty
must equal the sum for the quads retired since then. A result that more than
one descriptor version explains adds the range of their sums. The counts
restart in every cycle of a reset.

.. list-table:: Slice runs
   :header-rows: 1
   :widths: 16 48 36

   * - Run
     - Drives
     - Checks in addition
   * - ``workload``
     - 48 lines of 12 lights warmed up, then 2,000 hitting quads at full rate
     - no miss in the stream, latency, ``FIGURE`` against 250 x ``LANES``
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
       reference depth within one step of it, then after an invalidate 128
       quads over eight 16x16 tiles of the full-range content, each lane's
       reference equal to one of its own texels (the other zero for a zero)
       under ``less``, ``equal``, ``lequal``, ``greater``, ``notequal`` or
       ``gequal``
     - results, including the rounding boundary, and every key bit of both
       signs through the fill path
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
       share texels, 120 quads at a tile corner whose lanes start at texel
       -1, 0, 1 or 2 on each axis, half of them clamped so that all 16 taps
       read one texel
     - results (depths chosen so that a read of a new line changes every
       lane), each line missed exactly once after each reset (870 misses),
       shared bank entries within the hitting latency
   * - ``hold``
     - 48 lines of 12 lights warmed up, then 200 hitting quads of visibility
       ``ffffffff`` and ``00000000`` in turn, each followed by 1 to 6 idle
       cycles
     - no miss among them, latency; every byte of ``res_vis`` changes at
       each result and must hold in between
   * - ``random``, seeds 1 and 2
     - eight phases of mixed quads with descriptor writes and reads,
       invalidates and gaps, one reset and one clean March C- at random phases
     - all 20 flags low after the test, and the tags dropped after it

The full-range content replaces the atlas content of *Gatun-SSU Specification*
(Atlas Content) in the last phase of the depth run only, because that content
leaves bit 30 of a negative texel's key unchanged and holds no zero, infinity
or NaN. Its texel is the hash h of that section before the masking, except
that a texel whose h[27:24] is zero is one of eight patterns chosen by h[2:0]:
0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
0x7FFFFFFF and 0xFFFFFFFF. The fill model and the reference read the same
content, and the slice is invalidated before the content changes.

The sign-off bench check ran all eleven runs on the RTL of commit 2ed3fd0
(Verilator 5.046) and passed them in 44 s with the build, 2.7 s of it
simulation. The workload run gave ``FIGURE quads_per_kcycle 1000`` with
every hitting quad 12 cycles from request pins to result pins. Line coverage
was 99.74% (770 of 772) and branch coverage 97.97% (290 of 296). The lines
not reached are the ``scan_mode`` paths of the SRAM wrapper and the slice
reset, and the arms of the configuration unit for commands closer than the
specified spacing.

The sign-off mutant run on the same RTL passed both of its items. It caught
all 30 mutants drawn over all modules and all 20 of the control logic, with
one more in each draw proved equivalent, and left no survivor. The
shared-entry and negative-texel phases alone had left two survivors: a shared
entry of tap 8 (lane 2, tap 0) and tap 2 (lane 0, tap 2) scheduled as a
conflict, because lanes on one texel pair only taps of the same number, and
bit 30 stuck at 0 ahead of the inversion in the key of fill texel 0, which no
atlas texel shows. The corner quads and the full-range phase now catch them in
the hazard and depth runs, and the bank checks catch the chip enables of bank
15 (functional side) and bank 6 (macro pin) stuck at 1, which read in fill
cycles and during the memory test. The read count catches bank 0's chip enable
stuck at 1 in the issue of a bank cycle. That extra read is issued only when
stage 8 can take the data and never beside a fill write, so no result and no
other check shows it.

.. table:: Slice runs on the RTL of commit 2ed3fd0

   ================  =======  =======  ======
   Run               Cycles   Results  Misses
   ================  =======  =======  ======
   workload          3,434    2,048    48
   misses            20,399   344      680
   conflicts         14,269   404      582
   backpressure      50,163   390      1,406
   config            26,197   368      1,070
   depth             7,950    220      365
   reset             17,882   170      618
   mbist             2,794    0        0
   hazard            22,091   1,321    870
   random, seed 1    66,806   498      1,901
   random, seed 2    56,120   498      1,795
   ================  =======  =======  ======

Each new check of the hazard, depth, bank and pin-monitor rules was seen to
fail on a copy of the RTL with one planted fault and to pass on the RTL. The
hazard run fails on the RTL without the pin of the waiting bank read (design
review finding R2-7), with a wrong visibility in all four lanes of one quad.
With the shared entry of taps 8 and 2 scheduled as a conflict, the corner
quads reached the result pins 14 to 17 cycles after their requests. With bit
30 forced into the key of every negative texel 0 of a half-row, the full-range
phase read visibility ``9600ff00`` for tag 93 where ``96006700`` was expected.
With bank 15's functional chip enable tied high, every run with fills reported
a bank read in a cycle with a fill beat to write, and with bank 6's macro chip
enable tied high the ``mbist`` run also reported a bank enabled under
``bist_en`` while the bus asked for no operation. A copy with bank 0 enabled
in every issued bank cycle failed nine of the eleven runs on the read count.
In the ``misses`` run its first error counted 1,763 bank reads where the
retired quads needed 1,475. Only the ``workload`` run, whose bank cycles
enable all 16 banks, and the ``mbist`` run passed on it. A count that let a
shared entry be read once per tag pass failed eight runs on the RTL, so the
second read after a conflict is part of the rule.

The ``hold`` run belongs to the two-lane runs below and is not among the
sign-off bench check's runs.

Slice Testbench with Two Lanes
------------------------------

The sign-off bench check runs the slice at its default of four lanes and
allows no parameter override. ``make slice-bench-lanes`` therefore copies the
slice top and the reference package into the build folder with ``LANES`` set
to 2, which is all that differs from the committed files, and runs the
testbench on them in the four-state simulator: the eleven runs of the
sign-off bench check and the ``hold`` run. A run passes when the simulator
exits 0 and its last line is ``BENCH PASS``. A quad still has four lanes and
takes two passes, so the bank read count of the reference schedules each
pass on its own. The ``reset`` run starts there with every register
unknown instead of random.

On the RTL of commit 9e13405 all twelve runs passed in 6 s. The workload run
gave ``FIGURE quads_per_kcycle 500`` with every hitting quad 13 cycles after
a free queue head, and the ``hold`` run 13 cycles after its request pins.
With the result stage of the commit before it, which loads ``res_vis`` with
every pass, all runs but ``mbist`` failed on the hold rule. Counted without
the stop after ten errors, ``res_vis`` in the ``hold`` run changed once
between every two of its 200 results, to ``ffff0000`` after ``ffffffff`` and
to ``0000ffff`` after ``00000000``. With a bubble between the two passes of
every quad, the workload run failed on latency, and counted in the same way
its quads reached the result pins 14 to 21 cycles after a free queue head at
333 quads per thousand cycles against 500.

Scan Observation Testbench
--------------------------

``ssu_scan_observe_tb`` (``make scan-observe``) holds two copies of the slice
in the same state with ``scan_mode`` high, sticks one functional input of all
16 bank collars in the second copy (chip enable, write enable, each address
bit, or write data bit 0 or 31, at 0 and at 1), pulses one capture clock and
compares the observation registers of the two copies. Every one of the 384
faults must change them. In each capture it also checks that all 20 collars
return known read data equal to the fold of their functional inputs. It
forces the stuck input inside the design, so it runs in the simulator only
and not in the sign-off bench check, and it does not cover the nine SRAMs of
the shared cache, which use the same collar.

Its seed-1 run saw all 384 faults and checked 7,680 collar captures, 2,240 of
them with an unknown macro output. On a copy of the RTL with the address left
out of the fold it missed 256 faults, with the fold removed all 384, and with
the read data no longer replaced in capture it failed on unknown read data.

MBIST on the Final Netlist
--------------------------

``tb/gate/ssu_slice_mbist_gate_tb.sv`` runs the slice's final netlist, as the sign-off run exports
it, under the top's MBIST controller (``ssu_mbist``, RTL), with the project's SRAM models. It runs
March C- on every address of all 20 macros and checks the fail flags after the test and after
``bist_en`` falls, and that they are never unknown. ``tb/gate/mbist_gate_sim.py`` runs it clean, with
each macro faulty in turn (the models' fault hook inverts bit 0 of every read), and with the
expected read data of each March element inverted, which every macro must flag; ``make
signoff-checks`` runs it. On the export of run S7 all 26 cases passed in 39 s: the clean run kept
every flag clear, each faulty macro raised its own flag alone, and each inverted element raised all
20. Expecting the wrong flag for a faulty bank failed it (``bist_fail 00020 at capture, expected
00080``). It runs without timing, covers neither the nine SRAMs of the shared cache nor the TAP and
sequencer of the top's netlist, and models a fault only as an inverted read bit.

``tb/gate/gatun_ssu_mbist_gate_tb.sv`` runs the top's and slices' final netlists together, with no
RTL. Through the TAP it reads IDCODE and the status after reset, loads the start mask ``11111``,
polls busy until it clears and reads the 95-bit status twice. It checks every done bit and all 89
fail flags, that ``req_ready`` falls during the test and returns after it, and that ``jtag_tdo`` is
never unknown. ``tb/gate/mbist_top_gate_sim.py`` runs eight cases from ``make signoff-checks``:
clean, one faulty macro in each controller region (a data SRAM and the tag SRAM of the shared cache,
and a bank or descriptor copy in each slice), each of which must raise exactly its own flag, and
every macro faulty at once. On the exports of runs S7 and S8 all eight passed in 45 s. Busy read set at
the poll 2,641 clk cycles after the start and clear at the poll 3,247 cycles after it. A case that expected flag 84 for a fault in data
SRAM 3 failed (flag 83 read 1 and flag 84 read 0). The expected read data comes from the netlist's
own controllers here, so the element inversion of the slice's run has no counterpart. Partial start
masks, traffic in flight at the start and the status read over APB are not run on the netlist.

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
  from the sixth ``clk`` edge of a reset, ``apb_pready`` by the rule of
  *Gatun-SSU Interface* (sampled at the falling ``pclk`` edge), and no
  transfer while MBIST runs
* ``apb_prdata`` 0 from the third rising ``pclk`` edge of ``presetn``, and
  otherwise unchanged at every falling ``pclk`` edge at which ``apb_pready``
  is low, by the APB slave rules of *Gatun-SSU Specification*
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
       and misses, then full-rate hits against result stalls of 1 to 24
       cycles
     - results under load, in order against the reference model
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
       end; an access started 4 ``pclk`` cycles into a long ``rst_n``; a
       write in the first ``pclk`` cycle after ``rst_n``
     - bursts dropped, one completion of a cut write with ``apb_pslverr``
       after the reset, the descriptor unchanged wherever the reset reaches
       the ``clk`` side before the access phase (offsets 0 to 20) and old or
       new after it, the late access waiting and taking effect without
       ``apb_pslverr``, the first write after reset read back
   * - ``reset_apb``
     - from a random power-up state, ``presetn`` alone in each of six
       ``pclk`` cycles of a descriptor write, with traffic
     - no hang, descriptor old or new (a cut write may take place), a write
       cut before its access phase not executed
   * - ``reset_all``
     - from a random power-up state, all resets together from power-up at their minimum lengths, ``rst_n``
       alone with quads waiting, ``presetn`` alone with lookups, ``trst_n`` in
       a shift, all together again with an access in the first cycle after,
       then a quad of light 16 alone on all four ports with ``scan_mode``
       high for the cycle of its bank read, after the last reset and again
       after that capture and ``rst_n`` alone
     - ID and IDCODE after each reset, descriptors kept across ``presetn``,
       the captured quads' visibility formed from texel key 0 at every tap
   * - ``mbist``
     - a test of all five controllers started through the TAP with fills in
       flight and faults in the macros named by ``+sram_fault``, then a test
       of the shared cache's controller alone (controller 4) started while the
       L2 model holds a fill back, so that its drain outlasts a status read,
       then controller 4 alone started idle, and again with ``tck`` stopped
       in Update-DR across an ``rst_n`` and restarted 8 cycles after it, so
       that the test starts within the tag sweep. Then five steps in which
       the ``tck`` side's status copy falls behind: all five controllers
       run with ``tck`` stopped low in Run-Test/Idle, restarted 300 cycles
       after the end with three edges in Run-Test/Idle; controller 4 alone
       with an 8 ns ``trst_n`` pulse 151 cycles after its Update-DR; test A
       (controllers 0 to 3) with test B (0, 3 and 4) waiting in Pause-DR,
       its Update-DR placed from the ports' timing of the test before so
       that B starts as A ends; ``rst_n`` for 64 cycles with ``tck``
       stopped, restarted 500 cycles after ``req_ready`` returns;
       controller 0 with the TAP held in Test-Logic-Reset from its
       Update-DR until four edges after the end
     - No quad in flight while a test runs, STATUS.MBIST running seen, and
       lines read again after each test. After the first, done 11111 and
       exactly the fail bits listed by ``+fail_bits``. During the second,
       busy 1, done 01111, flags 80 to 88 clear and the slice flags kept.
       After it, done 11111, the flags of the first test and
       STATUS.descriptors lost. The test started in the sweep must end no
       sooner than 256 cycles after ``rst_n`` rises plus the idle test's
       ``req_ready`` low time less 16 cycles, and leaves done 10000 and
       only the listed flags of 80 to 88. The five steps read, in order:
       busy 0, done 11111 and every listed flag, with STATUS 0x2 after the
       test; busy 1, done 01111 and the slice flags 1,042 cycles into the
       test; busy 1, done 00110 and the flags of controllers 1 and 2 1,647
       cycles into B, with ``req_ready`` low again within 60 cycles of A's
       end; all 95 bits 0; busy 0, done 00001 and the listed flags of
       controller 0.
   * - ``tap_reset``
     - power-up with ``tck`` stopped and traffic, then ``tck`` started;
       BYPASS, an unused instruction, ``trst_n`` with ``tck`` running
     - no test starts, IDCODE, IR capture xx01, BYPASS delay, MBIST_STATUS
       all low
   * - ``depth``
     - the 34 depth vectors spread over the ports, 8 quads of 32 lanes whose
       weight sum is exactly 32768, and 8 exact-lane quads, one per port in
       turn, with light 44 (equal, bias 0), fractions 0 and each lane's depth
       equal to the texel of its tap 0, chosen in each lane's quarter of the
       tile for the longest run of low ones (quads 0 to 3) or low zeros
       (quads 4 to 7)
     - results, 128 for each rounding lane, 255 for every exact lane, which
       any changed depth bit turns into 0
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
       set (T6). Slot tags: lights 37 and 38, whose lines differ only in line
       bit 5, with light 37 filling the 64 slots of every slice in victim
       order, light 38 asking for the twins in the same order, then light 37
       again. Miss entries: one quad whose four lanes miss four lines at
       once, an invalidate, then each of three of those lines alone.
     - the number of L2 reads of each line, beats interleaved, the free-set
       miss served first, results, every slot's tag compared against a line
       that differs in bit 5 alone, both ways

The sign-off configuration runs ``mbist`` with faults in bank 7 of every
slice and in data SRAM 7 of the shared cache (``+sram_fault=[7].u_sram
+fail_bits=7,27,47,67,87``). ``+fail_bits`` takes a comma-separated list of
fail flag numbers. A fault without the list, or a list that does not parse,
fails the run.

The sign-off bench check passed all twelve runs on the RTL and testbench of
commit 055b519 (run on the working tree before that commit), 25.5 s for the
runs, with ``FIGURE quads_per_kcycle 4005`` and a worst latency of 14 cycles
port to port. The sign-off mutant run on the same tree caught 28 of 30
mutants over all modules, where 26 are required, and one more was proved
equivalent. Of the control logic it caught 19 of 20, where 14 are required.
The new scenarios were each seen to catch a mutant made by hand that the
earlier runs missed:

.. table:: Mutants caught by the new scenarios

   ==========================================  ===================================
   Mutant                                      Caught by
   ==========================================  ===================================
   slice 3 tag bit of slot 42, bit 5, stuck    ``protocol``, slot tags
   at 0 in the compare
   slice 3 miss table fill term stuck at 1     ``protocol``, miss entries, and
                                               ``misses`` and ``backpressure``
   request port 2, lane 2 depth bit 3 stuck    ``depth``, exact lanes
   at 0
   data SRAM 7 collar compare stuck at 0       ``mbist``, fail bit 87 missing
   slice 3 ``bist_ce`` inverted                ``mbist``, fail bit 67 missing
   shared cache fail flags captured in every   ``mbist``, second test
   cycle
   ==========================================  ===================================

The ``mbist`` run fails on the RTL of commit 962403f, whose sequencer cleared
every done bit at any start::

   ERROR cycle 31343: MBIST_STATUS done 00000 while the shared cache's test waits for the drain, expected 01111
   ERROR cycle 40586: MBIST_STATUS done 10000 after the shared cache's test, expected 11111

The step with two publishes is narrow. B's request must reach the ``clk``
side just after A's end, because a request that arrives while a test runs
is not taken. Placed 3 cycles earlier, B does not start and the
``req_ready`` check fails.

Two checks answer mutants 14 and 28 of the sign-off draw. The ``apb_prdata``
rule of every run catches a changed bit of the read data's reset value in
every run that resets ``presetn``. The test started in the tag sweep holds
the drain rule of *Gatun-SSU Specification* (MBIST). What follows the
drain of a test is the same whether or not it waited, and in a test started
idle the drain ends 13 cycles after ``req_ready`` falls, so a test whose
drain waited for the sweep cannot end sooner than 256 cycles after ``rst_n``
rises plus the idle test's ``req_ready`` low time less 16 cycles. On the RTL
of commit 19398fb the idle test held ``req_ready`` low for 2,858 cycles, and
the test started in the sweep lowered it 41 cycles after ``rst_n`` rose and
raised it after 3,108, against the bound of 3,098. Each check was seen to
fail on a copy of that RTL with the mutant applied by hand, and the runs
took 26 s together in the simulator, against 25.5 s before.

A sign-off run of the design, bench and mutant checks alone on the working
tree at commit 19398fb, with these checks, passed all 12 runs (25.9 s of
simulation, ``FIGURE quads_per_kcycle 4005``). Its mutant check drew the
same mutants, caught all 30 over all modules, among them 14 (in
``workload``) and 28 (in ``mbist``), with mutant 8 again proved equivalent,
and caught 19 of the 20 in control logic, with mutant 108 proved equivalent.
Mutant 98 survived it, before the ``scan_mode`` reads were added.

The ``scan_mode`` reads of the ``reset_all`` run answer mutant 98, the reset
of the observation register of bank 9's collar in slice 1, by the rule for a
``scan_mode`` pulse in *Gatun-SSU Specification* (Scan). Light 16 compares for
equality against reference key 0 (depth ``FFFFFFFF``, bias 0), which no atlas
texel's key matches. Its quad has four lanes at fractions of one half that
together read all 16 banks in one bank cycle, so a lane gives 255 only if its
four taps read the key 0 of cleared observation registers, 191 if one of them
reads another value, and 0 if the pulse misses the read. The quad first
misses its line and is then sent alone on all four ports in one cycle, with
``scan_mode`` high in cycle 9 counted from the transfer. The first such read
follows the run's last reset, so from the random power-up state only
``rst_n`` has cleared the registers. The second follows that capture and
``rst_n`` alone.

.. table:: Mutants of the sign-off draw applied by hand

   ======================================  ===================================================
   Mutant                                  First error
   ======================================  ===================================================
   14, ``apb_prdata`` bit 23 set by        ``apb_prdata 00800000 under presetn, expected 0``
   ``presetn``                             in ``apb`` and ``reset_all``, the two runs tried
   28, shared cache idle stuck at 1        ``mbist``: the test started in the sweep ended
                                           2,899 cycles after ``rst_n``
   98, bank 9 observation register reset   ``reset_all``: ``result port 1 tag 7b: visibility
                                           ffbfffff after a bank read in scan_mode, expected
                                           ffffffff from texel key 0``, at the read from the
                                           random start, and again at the read after the
                                           capture (tag 7d)
   ======================================  ===================================================

Mutant 98 was applied to a copy of the RTL of the working tree at commit
98919ba, in that one register alone, and ``reset_all`` was run in the
simulator with the sign-off run's plusargs (random start, seed 5). From a
zero start (``+verilator+rand+reset+0``) the first read passed and the read
after the capture failed with the same error for tag 7d. The unchanged RTL
passed both starts. A copy of the testbench that raised ``scan_mode`` one
cycle early or one cycle late failed on the unchanged RTL with visibility
``00000000`` on every port, so the pulse meets the read only in the cycle
that the rule gives. A sign-off bench check on the working tree with the
reads passed all 12 runs in 54.6 s, 23.5 s of it simulation (``reset_all``
1.60 s for 21,143 cycles), against 53.1 s, 22.6 s and 1.23 s for 20,242
cycles before on the same tree without them. The sign-off mutant check has
not been run with the reads.

The earlier check on the RTL of commit d123c46 with the testbench of commit
5fb7e15 (Verilator 5.046) passed in 19.6 s for the runs and 56.5 s with the
build. In ``reset_clk`` 51 of the 139 offsets cut the write, every one with
``apb_pslverr``, and in ``protocol`` 27 beats switched ID inside a burst.
Line coverage of that run was 99.57% (1,607 of 1,614) and branch coverage
97.59% (687 of 704), and coverage has not been measured since. Each new check
was seen to fail on a copy of the RTL or of the testbench with one planted
fault, except the random start, whose fault was also caught from a zero start.
T1 is a sweep, and which of its delays met the readout is not visible at the
ports.

This point of the top is open:

* In a short simulation of the top RTL of commit 055b519 from a random start
  state (seeds 1 to 3), the slices' assertion on the compare-line copies in
  ``ssu_lookup`` stopped every seed at time 0, because those copies have no
  reset and the assertion no disable condition. With assertions off, seeds 1
  and 3 passed, and seed 2 reported ``req_ready[2]`` at its power-up value in
  the first cycle, with ``rst_n`` low from time 0. The specification allows
  power-up values until the reset has passed the tree, so the check's
  reference register is at fault there, and the run stays a miss until the
  check is changed.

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
       stitched on a walk from each scan input port to a scan output port,
       chain lengths within 2% and at most 1,500, hops of at most 30 um
   * - ``scripts/scan_check.py``
     - every chain traced through the DEF against the stitch's chain
       description, through every repeater, crossing a slice by its own
       description: chain count, forks and breaks, lengths within 2% and at
       most 1,500, hops over 30 um away from a lockup latch, lockup latches
       at every slice edge and clock change and nowhere else, no chain ending
       on a synchronizer's first stage, an even number of inverters between
       two scan cells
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

``make test`` runs both testbenches, the slice testbench with two lanes, the
flow of both levels at full size through detailed routing and the ECO stage,
the early sign-off checks, the equivalence jobs, the floorplan check, the
chain check, the shift simulation, the threshold mix, the hold-buffer share,
the constraint guard and the routed-result check of both levels. ``make
signoff`` adds the whole sign-off of each level and the checks on its
exported layouts: flat timing and the boundary register pairs, skew,
clock-path slew, the IR sum, the timing models against flat timing, and the
scan, shift, MBIST and reset simulations of the final netlists. The figures
of the current layouts, each with the run that gave it, are in the README's
table of targets, and ``runs/`` keeps every run that decided something.

Unmeasured Targets
==================

Some rules of the design are held by analysis and have no test that can
fail on them:

* the MBIST status request's settle of 9 ``clk`` cycles, which covers a
  load of the copy on a request seen from before a ``trst_n`` released with
  TMS low, and the 9-edge bound in which the copy follows, of which the
  testbenches saw at most 6 edges;
* a ``trst_n`` within about three ``clk`` cycles of an MBIST start reaching
  the ``clk`` side, which can let the sequencer read a start mask that is
  changing.

The slice testbench with two lanes runs in the four-state simulator only,
so line and branch coverage and mutants are not measured at two lanes, and
its reset run starts from unknown registers rather than random ones.
