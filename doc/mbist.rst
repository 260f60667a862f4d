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
   * - ``u_mbist0`` to ``u_mbist3``
     - channel at the south edge of slice 0 to 3
     - 16 banks (256x32) and 4 descriptor copies (64x28) of that slice
   * - ``u_mbist4``
     - north band
     - 8 data SRAMs (256x256) and the tag SRAM (256x32) of the shared cache

Each controller sweeps addresses 0 to 255, one operation a cycle, and its bus reaches all of its
SRAMs at once. A 64x28 macro acts only on addresses 0 to 63 and is idle for the rest of each
element.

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

The data bit is written to, and expected in, every bit of the word. A controller takes one cycle
to clear the fail flags, 2,560 cycles of operations and 8 cycles for its last reads to be
compared, about 1.9 us. The peak of the schedule is all five controllers at once.

Collar
------

The test bus is registered once per level, by the controller's output registers at the top and
by the slice's boundary registers in a slice, and the collar applies it to its macro in the
cycle in which it arrives. The collar itself holds no register on the bus, which saves flops
under the scan budget. While ``bist_en`` is high the collar multiplexer takes the macro's ``ce``, ``we``, address and write data from the bus.
In the cycle after a read with ``bist_cmp`` set, the collar compares ``rd_out`` with the expected
bit repeated over the word and sets its fail flag on any difference. The flag stays set until
``bist_clear``, which the controller sends as the test starts.

Fail bit map
------------

.. list-table::
   :header-rows: 1

   * - Fail index
     - SRAM
   * - 20k + m, m = 0 to 15
     - bank m of slice k
   * - 20k + 16 + l, l = 0 to 3
     - descriptor copy of lane l of slice k
   * - 80 + r, r = 0 to 7
     - shared cache data SRAM r (row r of each line)
   * - 88
     - shared cache tag SRAM

The map is for ``LANES`` = 4. Fail index n is bit 6 + n of the ``MBIST_STATUS`` register.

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
     - the last start mask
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
``MBIST_STATUS`` captures a copy of the status held on the ``tck`` side. That copy is reloaded
whenever the ``clk`` side publishes a change: after reset, when a test starts and when it ends.
``tck`` must run for the copy to follow, and the copy is not reloaded while the TAP controller is in
Test-Logic-Reset. The first ``tck`` edges after ``trst_n`` is released, with TMS high, therefore
load no status register, and the copy follows in Run-Test/Idle, two edges before any Capture-DR.

Start and read
--------------

#. Hold ``trst_n`` low for at least 5 ns, or clock ``tck`` five times with TMS high.
#. Shift ``1000`` into the instruction register and pass Update-IR.
#. Shift the 5-bit mask into the data register, controller 0 first, and pass Update-DR. A mask of
   ``11111`` tests all 89 SRAMs.
#. Wait about 2,600 ``clk`` cycles plus the time needed to drain the traffic, then poll the
   status.
#. Shift ``1001`` into the instruction register, then capture and shift out the 95-bit status. While
   bit 0 is 1 the test is still running. When it reads 0, each of bits 5:1 that was in the mask
   reads 1, and every fail bit of the tested SRAMs reads 0 for a good part. The done bits and fail
   bits of controllers outside the mask keep the values of their own last test.

Sequence in the core
--------------------

When a start arrives the sequencer clears the done bits of the selected controllers and their fail
flags in their regions, sets busy, and publishes the status 6 cycles after the start is seen.
``STATUS`` bit 2 (MBIST running) is 1 from the start until busy clears. Every outer ``req_ready``
falls 3 cycles after the start. After 16 cycles the sequencer waits until every slice reports
``cfg_idle``, the shared cache is idle and no invalidate is running. The shared cache is not idle
while its tag sweep is pending or running, so a test started within the 256-cycle sweep after
``rst_n`` waits for its end. Miss permits stay up during this drain, because a slice holding a quad
on a miss that it has not yet sent can only drain once the miss is accepted, so quads already
accepted complete with correct results. Two cycles after the drain ends the sequencer starts the
selected controllers together, the miss permits fall, and it waits for all controllers to finish.
Their fail flags are captured from the collars 3 cycles after the run, into registers in the region
of their memories. The sequencer then invalidates both cache levels and waits for the invalidate to
end. Finally it clears busy, sets the done bits of the selected controllers, resumes traffic and
publishes the status again.

The status is published only at these two points, so a read during a test shows the flags of the
start (cleared for the selected controllers). The fail flags of a test become visible once busy
has cleared.

After a test
------------

The test overwrites every SRAM, so nothing cached or configured survives it:

* the slice tag arrays and the shared cache tags are invalid;
* the descriptor copies hold the test's last data and must be written again through ``DESC[n]``,
  which ``STATUS`` bit 1 (descriptors lost) shows until it is cleared by writing 1;
* the done bits and fail flags keep their values until the next start of their own controller or
  ``rst_n``.
