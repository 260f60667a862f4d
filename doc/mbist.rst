Memory built-in self-test
=========================

All 89 SRAMs are tested by March C- at the core clock rate (727 ps). Five controllers on ``clk``
(``ssu_mbist``) drive the test buses. A sequencer (``ssu_mbist_seq``) drains the traffic, starts
the controllers, gathers the fail flags and restores the caches afterwards. Every SRAM wrapper
(``ssu_sram``) holds a collar that applies the bus to its macro, compares the read data and
keeps a sticky fail flag. The TAP starts the test and reads the results on ``tck``.

Controllers
-----------

.. list-table::
   :header-rows: 1

   * - Controller
     - Place
     - SRAMs
     - Fail index
     - ``MBIST_STATUS`` bits
   * - ``u_mbist0``
     - channel at the south edge of slice 0
     - 16 banks (256x32) and 4 descriptor copies (64x28) of ``u_slice0``
     - 0 to 19
     - 25:6
   * - ``u_mbist1``
     - channel at the south edge of slice 1
     - the same 20 SRAMs of ``u_slice1``
     - 20 to 39
     - 45:26
   * - ``u_mbist2``
     - channel at the south edge of slice 2
     - the same 20 SRAMs of ``u_slice2``
     - 40 to 59
     - 65:46
   * - ``u_mbist3``
     - channel at the south edge of slice 3
     - the same 20 SRAMs of ``u_slice3``
     - 60 to 79
     - 85:66
   * - ``u_mbist4``
     - north band
     - 8 data SRAMs (256x256) and the tag SRAM (256x32) of the shared cache
     - 80 to 88
     - 94:86

Controller :math:`c` is started by bit :math:`c` of ``MBIST_CTRL`` and reports on done bit
:math:`c + 1` of ``MBIST_STATUS``. Each controller sweeps addresses 0 to 255, one operation a
cycle, and its bus reaches all of its SRAMs at once. A 64x28 macro acts only on addresses 0 to 63
and is idle for the rest of each element.

.. list-table:: March C- as run
   :header-rows: 1

   * - Element
     - Order
     - Operations
     - Cycles
   * - 0
     - up
     - w0
     - 256
   * - 1
     - up
     - r0, w1
     - 512
   * - 2
     - up
     - r1, w0
     - 512
   * - 3
     - down
     - r0, w1
     - 512
   * - 4
     - down
     - r1, w0
     - 512
   * - 5
     - up
     - r0
     - 256

The data bit is written to, and expected in, every bit of the word. Counted from the cycle in
which it takes its start, a controller spends one cycle in that start, one clearing the collars'
fail flags (``bist_clear``), 2,560 cycles of operations and 8 cycles with ``bist_en`` still high
and no operation, in which the last reads are compared. It raises ``done`` 2,570 cycles after
the start (1.868 us at 727 ps). The schedule around the controllers is given under Schedule.

Collar
------

The test bus is registered once per level, by the controller's output registers at the top and by
the slice's boundary registers in a slice, and the collar applies it to its macro in the cycle in
which it arrives. The collar itself holds no register on the bus, which saves flops under the scan
budget. While ``bist_en`` is high the collar multiplexer takes the macro's ``ce``, ``we``, address
and write data from the bus. In the cycle after a read with ``bist_cmp`` set, the collar compares
``rd_out`` with the expected bit repeated over the word and sets its fail flag on any difference.
The flag stays set until ``bist_clear``, which the controller sends as the test starts.

Fail bit map
------------

Every macro has one fail index :math:`n`, and its result is bit :math:`6 + n` of
``MBIST_STATUS``. The table gives each macro by its wrapper in the final netlists (B43, B44),
with :math:`k` the slice, :math:`m` the bank, :math:`l` the lane and :math:`r` the cache row.
The macro itself is the wrapper's ``u_macro`` (for example
``u_slice3/u_lookup.u_bank_array.g_bank[12].u_sram.g_256x32.u_macro``).

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Controller
     - Fail index
     - ``MBIST_STATUS`` bit
   * - ``u_slice<k>/u_lookup.u_bank_array.g_bank[m].u_sram``, bank m of slice k
     - ``fakeram7_256x32``
     - ``u_mbist<k>``
     - 20k + m
     - 20k + m + 6
   * - ``u_slice<k>/u_desc_stage.g_copy[l].u_copy``, descriptor copy of lane l of slice k
     - ``fakeram7_64x28``
     - ``u_mbist<k>``
     - 20k + 16 + l
     - 20k + l + 22
   * - ``u_scache.g_data[r].u_sram``, shared cache data SRAM r (row r of each line)
     - ``fakeram7_256x256``
     - ``u_mbist4``
     - 80 + r
     - 86 + r
   * - ``u_scache.u_tag``, shared cache tag SRAM
     - ``fakeram7_256x32``
     - ``u_mbist4``
     - 88
     - 94

The map is for ``LANES`` = 4. Inside a slice the fail flags leave through the slice's own output
register as ``bist_fail[19:0]`` (banks in bits 15:0, copies in bits 19:16), and the top holds each
slice's 20 flags and the cache's 9 in capture registers in the region of their memories. The
simulations of the final netlists from the TAP, on the exports of runs S18 and S19 at commit
af089e5, put a fault into single macros and found exactly flags 0, 38, 53, 79, 83 and 88, and all
89 with every macro faulty.

TAP instructions
----------------

The instruction register has 4 bits and loads ``0001`` in Capture-IR. Test-Logic-Reset selects
``IDCODE``. Registers shift least significant bit first, and TDO changes on the falling edge of
``tck``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Register
     - Length
     - Capture-DR
     - Update-DR
   * - ``0001``
     - ``IDCODE``
     - 32
     - 0x0A55_0001
     -
   * - ``1000``
     - ``MBIST_CTRL``
     - 5
     - the last nonzero mask that the TAP passed to the ``clk`` side, whether or not a test
       started. A zero mask, or an Update-DR while a start is still crossing, leaves it
       unchanged. ``trst_n`` clears it, and Test-Logic-Reset entered with TMS keeps it.
     - a nonzero mask starts the controllers of its set bits (bit 4 is the top)
   * - ``1001``
     - ``MBIST_STATUS``
     - 95
     - bit 0 busy, bits 5:1 done of controllers 4 to 0, bits 94:6 fail flags
     -
   * - all others
     - ``BYPASS``
     - 1
     - 0
     -

A start is taken only when no earlier start is still crossing into ``clk``. The TAP holds the
request until the ``clk`` side returns it through a synchronizer, which takes a few ``tck``
cycles. A request that is already present when ``rst_n`` ends is ignored.
``MBIST_STATUS`` captures a copy of the status held on the ``tck`` side. The ``clk`` side
publishes its status after ``rst_n``, when a test starts and when it ends, and offers each
publication by a request that it holds until the TAP acknowledges it. A publication made while a
request is pending is offered again once the acknowledge has fallen. The copy loads once for each
request and never while the TAP controller is in Test-Logic-Reset, so the first ``tck`` edges after
``trst_n`` is released with TMS high load nothing. ``trst_n`` does not clear the copy, which keeps
the last status loaded and loads again for a request still pending. Once ``tck`` runs, the copy
equals the ``clk`` side's status after at most 9 rising ``tck`` edges taken outside
Test-Logic-Reset, counted from the last publication, the end of ``rst_n`` or the restart of
``tck``, whichever comes last, while ``clk`` runs at its functional rate. At power-up the copy is
unknown until its first load after ``rst_n``.

Start and read
--------------

#. Hold ``trst_n`` low for at least 5 ns, or clock ``tck`` five times with TMS high.
#. Shift ``1000`` into the instruction register and pass Update-IR.
#. Shift the 5-bit mask into the data register, controller 0 first, and pass Update-DR. A mask of
   ``11111`` tests all 89 SRAMs.
#. Wait at least 2,859 ``clk`` cycles (2.078 us) and the drain of the traffic, then poll the
   status.
#. Shift ``1001`` into the instruction register, then capture and shift out the 95-bit status. While
   bit 0 is 1 the test is still running. When it reads 0, each of bits 5:1 that was in the mask
   reads 1, and the test is complete.
#. Read each macro from bit :math:`6 + n` of the same status, with :math:`n` its fail index. A 0
   is a pass and a 1 is a failing macro, valid for the macros of the controllers in the mask.
   The done bits and fail bits of controllers outside the mask keep the values of their own last
   test.

Sequence in the core
--------------------

When a start arrives the sequencer clears the done bits of the selected controllers and their fail
flags in their regions, sets busy, holds the request ports and publishes the status. ``STATUS``
bit 2 (MBIST running) is 1 from the start until busy clears. It then drains the block, waiting
until every slice reports ``cfg_idle``, the shared cache is idle and no invalidate is running. The
shared cache is not idle while its tag sweep is pending or running. Miss permits stay up during the
drain, because a slice holding a quad on a miss that it has not yet sent can only drain once the
miss is accepted, so quads already accepted complete with correct results. When the controllers
start, the miss permits fall, and the sequencer waits for all of them to finish. It then captures
their fail flags, invalidates both cache levels and waits for the invalidate to end. Finally it
clears busy, sets the done bits, resumes traffic and publishes the status again.

The status is published only at these two points, so a read during a test shows the flags of the
start (cleared for the selected controllers). The fail flags of a test become visible once busy
has cleared.

Schedule
--------

The sequencer runs a test in the steps below. The cycles are counted on ``clk`` from the cycle in
which the sequencer sees the start, two ``clk`` edges after the request from the TAP arrives (the
two stages of ``ssu_sync``). They come from the RTL of ``ssu_mbist`` and ``ssu_mbist_seq`` and the
relay registers of ``gatun_ssu``, and hold for every mask. Only the drain depends on traffic, and
the column From assumes a drain of one cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - From
     - Content
   * - start and settle
     - 17
     - 0
     - done bits of the mask cleared, busy set, fail flags of the mask cleared in their regions
       (3 cycles on), status published (request 14 cycles on), ``req_ready`` low 3 cycles on
   * - drain
     - 1 or more
     - 17
     - until every slice reports ``cfg_idle``, the shared cache is idle and no invalidate runs
   * - start to the controllers
     - 3
     - 18
     - sequencer start register, relay and region register, in whose cycle the controllers take
       the start
   * - clear
     - 1
     - 21
     - ``bist_en`` and ``bist_clear`` on the bus, the collars clear their fail flags
   * - March C-
     - 2,560
     - 22
     - 10 operations for each of 256 addresses, one a cycle
   * - compare tail
     - 8
     - 2,582
     - ``bist_en`` high with no operation, until the last read has reached its fail flag
   * - done back
     - 3
     - 2,590
     - ``done``, relay and south register
   * - capture and invalidate
     - 265
     - 2,593
     - capture pulse through relay and region register, flags held from cycle 2,596; invalidate
       of both cache levels, most of it the shared cache's clear of 256 tag addresses
   * - finish
     - 1
     - 2,858
     - busy cleared, done bits of the mask set, status published, requests taken again
       (``req_ready`` high 3 cycles on, through the relay that lowered it)

With a drain of one cycle, busy clears after 2,859 cycles, 2.078 us at 727 ps. The operations
alone take 1.861 us. The status request rises 9 cycles later and then needs two ``tck`` edges
through the synchronizer and one more to load the copy, up to about 127 ns at 40 ns. The capture and invalidate step does not depend on
traffic, because no request is taken and no miss is outstanding after the drain. The drain lasts
as long as the quads already accepted need to finish, their misses to the L2 included. It also
waits for an invalidate that is running, and a test started within the 256-cycle tag sweep after
``rst_n`` waits for the end of the sweep.

The final-netlist simulation of the slice (own check on the S18 export, commit af089e5) measured
2,570 cycles from the controller's start to its ``done``, as counted above.

Power at the peak
-----------------

The peak of the schedule is the 2,560 operation cycles with the mask ``11111``, when all five
controllers run at once. The project's own IR check took it on the exports of the clean-checkout
sign-off runs S18 (slice) and S19 (top) at commit af089e5. It sets every SRAM at its rate of
*Gatun-SSU Specification* (section Layers and Power), keeps the logic at its workload power, and
scales each level's drop from the workload's by power. The top's macros are its nine SRAMs and
the four slices.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (S18)
     - Top (S19)
   * - workload power at TT, of it in macros
     - 114.3 mW, 77.7 mW
     - 514.5 mW, 496.7 mW
   * - power at the MBIST peak
     - 68.7 mW, SRAMs 32.0 mW
     - 338.3 mW, SRAMs 45.8 mW, four slices
   * - drop at the peak, VDD
     - 1.88 mV
     - 7.10 mV
   * - drop at the peak, VSS
     - 1.69 mV
     - 5.83 mV

Added over both levels the drop at the peak is 8.98 mV (1.28%) on VDD and 7.52 mV (1.07%) on VSS,
against 21.0 mV (3.0% of 0.700 V) per rail, and the check passed. The same check gave 2.49% on VDD
at 1.25 times the workload. Both are estimates, because the SRAM powers are given rates and the
drops are the workload's scaled by power.

After a test
------------

The test overwrites every SRAM, so nothing cached or configured survives it:

* the slice tag arrays and the shared cache tags are invalid;
* the descriptor copies hold the test's last data and must be written again through ``DESC[n]``,
  which ``STATUS`` bit 1 (descriptors lost) shows until it is cleared by writing 1;
* the done bits and fail flags keep their values until the next start of their own controller or
  ``rst_n``.
