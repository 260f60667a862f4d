===========================
Gatun-SSU Integration Notes
===========================

Gatun-SSU is delivered as the hardened top ``gatun_ssu`` with its four
slices inside. The port list is in *Gatun-SSU Interface*, and the behaviour
behind it in *Gatun-SSU Specification*. This page gives what the chip around
the block must provide.

Ports and Edges
===============

.. table:: Pin edges

   ========  ==============================================================
   Edge      Ports
   ========  ==============================================================
   west      ``req_*``, port k's pins at the height of slice k
   east      ``res_*``, port k's pins at the height of slice k
   north     ``m_axi_*``
   south     ``apb_*``, ``jtag_*``, ``scan_*``, clocks and resets, with the
             clock pins at the middle of the edge
   ========  ==============================================================

The shader cluster sits next to the west edge. Port budgets are 290 ps for
requests, 330 ps for results, 365 ps for AXI, 4 ns for APB and 40% of the
period for JTAG and scan, in both directions, counted from the mean clock
arrival at the block's port registers. The block has no pads, and every port
is a digital pin on the block edge.

Clocks
======

.. table:: Clocks

   =========  ===========  ====================================================
   Clock      Period       Source
   =========  ===========  ====================================================
   ``clk``    727 ps       core clock, twice the LPDDR5-5500 command clock, and
                           10 ns from the tester in scan
   ``pclk``   10 ns        APB clock, asynchronous to ``clk``
   ``tck``    40 ns        JTAG clock, asynchronous to both
   =========  ===========  ====================================================

``pclk`` may stop between APB transfers. It must run during a transfer and
while ``rst_n`` or ``presetn`` is held.

The block's insertion of ``clk`` is its own: a trunk of repeaters from the
clock pin in the south edge feeds each slice, and the tree of the top's
registers waits behind delay buffers at its root until its registers and the
slices' registers arrive together. Sign-off of release 1.0 (run S19, layout B44)
measured the mean arrival of ``clk`` at the block's port registers at 492.2 ps
at SS, 373.9 ps at TT and 309.4 ps at FF, with a port skew of 13.1, 14.3 and
15.8 ps against its bound of 36.35 ps; ``pclk`` arrives at 105.0, 80.7 and
68.0 ps and ``tck`` at 105.1, 78.5 and 63.9 ps. The port budgets are counted
from the mean arrival at the port registers, so the chip's clock is balanced
against that arrival, not against the clock pin. The reference that sign-off
used at each corner is written into the hand-off constraints (see below).

The L2 side of the AXI port runs at half the ``clk`` rate with a fixed phase.
The chip must drive ``m_axi_aclken`` high in exactly the ``clk`` cycles that
end on an L2 clock edge, with the port budget of the AXI interface. The block
then samples and changes every AXI handshake signal only in those cycles,
and the link needs no multicycle exception.

Resets
======

Each reset is asynchronous and active low. The chip must hold each one low
for at least its minimum length:

.. table:: Reset lengths

   ============  ===============================================
   Reset         Minimum low time
   ============  ===============================================
   ``rst_n``     64 ``clk`` cycles and 4 ``pclk`` cycles
   ``presetn``   4 ``pclk`` cycles and 64 ``clk`` cycles
   ``trst_n``    5 ns, with ``tck`` running or stopped
   ============  ===============================================

Both clocks named for a reset must run while it is held, because the
synchronous resets act only on clock edges. Any reset may be given alone and
at any time. The block's ports close at the sixth ``clk`` edge after ``rst_n``
falls, when the reset has passed the synchronizer and the three levels of the
block's reset tree. A quad accepted before that is lost with the rest of the
traffic. After ``rst_n`` the descriptors must be written again, as
STATUS.descriptors lost shows, and the block sweeps its shared-cache tags for
256 cycles before it serves a miss. ``presetn`` alone leaves lookups running.

AXI Link Reset
--------------

``rst_n`` is also the reset of the AXI link, so the L2 port must be reset
whenever ``rst_n`` asserts, and must ignore the read port while ``rst_n`` is
low. For the first five or six ``clk`` cycles of a reset, and at power-up,
the block's AXI outputs still hold their earlier or power-up values. A read
burst outstanding when ``rst_n`` asserts must never be delivered afterwards,
because the block reuses the same ARID values after reset and would take the
old beats as new data. A beat that arrives for an ARID with no burst
outstanding is dropped and sets STATUS.AXI error, so such a fault of the link
is visible.

Atlas Updates
=============

The block's caches are not coherent with L2. The chip may change the atlas in
L2, or ATLAS_BASE, only while no lookup is in flight, and must then write CTRL
bit 0 before the next lookup, because otherwise the block goes on using lines
cached before the change.

Test
====

In ``scan_mode`` the reset synchronizers pass the reset ports directly, so the
tester controls the resets. In the capture mode the tester must pulse only one
of ``clk`` and ``pclk`` in each capture cycle, because the two domains are
asynchronous in function and the capture timing covers each clock alone. The
TAP and its ``tck`` registers are outside scan. Every ``scan_out`` pin is 0
while ``scan_en`` is low, and every ``scan_in`` pin is gated with ``scan_en``
before its first scan cell. The 32 chains hold 1,406 to 1,433 flops, with
67 lockup latches, in run B44, and each chain's cells and length are given by
its chain description (see *Scan*).

MBIST is started and read through the TAP. A test drains the block first and
stops requests until it ends, so it may be started with traffic running. The
fail flags are published at the start and at the end of a test only, so the
status is read once the busy bit has cleared. A test of some controllers
leaves the done bits and fail flags of the others as they were. A test started
soon after ``rst_n`` runs only once the shared cache's 256-cycle tag sweep has
ended. After a test the descriptors must be written again.

Floorplan and Power
===================

The block routes signals up to M7, and M8 and M9 carry power only. Its power
grid is fed from bumps on a 50 um grid, VDD and VSS in a checkerboard. The
static drop allowed inside the block is 3% per rail, of which 2.5% is the
top's and 0.5% the slices'. It holds at 1.25 times full-rate gather power and
at the MBIST peak, when all five controllers run at once. In release 1.0 the
sign-off runs measured 1.543% on VDD and 1.267% on VSS at the top (S19, the
workload at 514.5 mW with each slice at 114.3 mW) and 0.448% and 0.402% inside
a slice (S18). The project's own sum of both levels, with the drops scaled by
power, is 2.49% on VDD and 2.09% on VSS at 1.25 times the workload and 1.28%
and 1.07% at the MBIST peak (338.3 mW), which leaves 0.51% of VDD and 0.91% of
VSS of the block's 3% at the worst point, besides whatever the chip's own grid
drops ahead of the bumps.

Hand-off Views
==============

``make handoff`` writes, for each level, into ``build/handoff/ssu_slice`` and
``build/handoff/gatun_ssu``: the merged GDS (the top's with the slices' cells),
a LEF abstract, Liberty at SS, TT and FF (each corner written in a session of
its own, from constraints without ``set_driving_cell``), the final netlist with
scan, SPEF at each corner, and the constraints of each mode at each corner.
The constraints stand alone. They source no script of an installed tool, and
their port budgets are written against the reference register that sign-off
picked at that corner, named by its clock pin. The scan description of each
chain (ports, cells in shift order, lockup latches, length, and the test
signals in shift and capture) is traced from the netlist. A read-back in
fresh timer sessions, also run by ``make handoff``, checks that the LEF and
Liberty load, that every constraint matches objects and that the SPEF
annotates every net with loads. The SRAMs have no layout in the kit, so their
cells are empty in the GDS.

The Liberty models are written from the parasitics that the sign-off extracts
(OpenROAD on the final DEF), each corner in a session of its own, with no port
drivers and the clock's source latency at 0. Their delay arcs carry no derate:
apply the specification's OCV derates (0.95 early, 1.05 late on cells and
nets) to the block's cell, as to any cell, and the clock-to-output arcs then
equal flat timing. The setup and hold arcs already hold the derates of the
block's inside. The min and max clock tree path arcs on each clock pin carry
the derated insertion, from the clock's edge at the pin to the earliest and
latest register, as flat timing gives it; they are not path delays. Drive each
input as the instantiating level does: a pin holds one capacitance, and on a
pin that leads to a long wire inside the block a weak driver's delay differs
from flat timing by several picoseconds (``BUFx2`` on every port: up to 7 ps
at SS on the slice).

``scripts/check_model.py`` holds each model to flat timing of the same
layout (``make handoff`` and ``make signoff`` run it). On the slice's layout
B49, every arc of its models agrees with flat timing within 0.84 ps at SS, TT
and FF, against a bound of 5 ps (``runs/c1-model-correlation.rst``).

Not Signed Off
==============

Release 1.0 (commit af089e5) passes the sign-off command at both levels, but
the project's own checks on its layouts miss these items (run S18 and S19's
exports, recorded with the release):

* Flat timing across the hierarchy: setup -26.2 ps at SS in the functional
  modes on the AXI read data paths into the shared cache, and hold -1.2 ps at
  FF on the slices' result outputs into the result collection, with port
  budgets counted from the mean of both levels' registers. The
  slices' registers arrive up to 37 ps before the top's at FF, because the
  top's tree, longer in wire, gains less from SS to FF than a slice's.
* Boundary register pairs: 518 of 3,771 differ by more than 20 ps at FF,
  worst 37.2 ps at slice 3, from the same cause.
* Clock-path slew: one slice tree net that feeds six SRAM branch buffers
  reaches 97.3 ps at SS, and the input of the top's tag SRAM branch, 140 um from
  its feed, 88.9 ps, against 85 ps. Register and SRAM clock pins are within it.
* Hold cells of the top: 8.20% of its cell area against 7%, most of them on
  the request inputs into the request distribution.

The layouts of commit 919d08a (slice run B49, top run B54) passed the sign-off
command at both levels from a clean checkout (runs S22 and S23) and met every
own check but the boundary register pairs (31 of 3,771 over 20 ps at FF,
worst 40.2 ps).

The current layouts are the slice of run B49 and the top of run B62, which
commit abbba01 builds. In a working checkout both pass every check of the
sign-off command (S28, S30). These own checks miss on B62
(``runs/b59-repaired-top.rst``):

* Flat timing: hold -3.0 ps at FF in func, mbist and jtag from
  ``res_ready[2]`` into the result collection. Flat timing counts the port's
  budget from the mean of both levels' registers, and the capture register's
  clock comes 51.5 ps after it at FF; sign-off meets hold on that path.
* Boundary register pairs: 2 of 3,771 differ by more than 20 ps at FF, worst
  21.5 ps.
* The top's model at its reset inputs: ``rst_n``, ``presetn`` and ``trst_n``
  are bounded by ``set_max_delay -ignore_clock_latency``, which a Liberty arc
  can't hold; the model is up to 444 ps optimistic there at SS. Time these
  three inputs against the hand-off constraints on the netlist and SPEF.

B62 has had no clean-checkout run and no run of ``signoff run --release``;
release 1.0 remains the released layout.
