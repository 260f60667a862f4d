Scan
====

Gatun-SSU has full scan on every register of the ``clk`` and ``pclk`` domains at both levels. The
TAP and its ``tck`` registers are outside scan, because they hold the test mode. Synthesis maps
every register to ``DFFHQNx1`` to ``DFFHQNx3``. After the floorplan each of these is replaced by
the scan flop of the same drive and threshold voltage (``SDFHx1`` to ``SDFHx3``) with SE on
``scan_en``. After the first global placement the flops are ordered by location, split into
chains and stitched, with lockup latches at the slice edges and at every change of clock. The
stitch runs again on the legal placement, before setup repair. It also writes a chain
description that the scan check and the shift simulation read.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Port
     - Direction
     - Function
   * - both
     - ``scan_mode``
     - in
     - test mode: reset synchronizers pass the reset ports, SRAM collars drive observation data
   * - both
     - ``scan_en``
     - in
     - shift when 1, capture when 0 (also SE of every clock gate)
   * - slice
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - eight chains
   * - top
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - 32 chains, south edge

Chains
------

Each slice has eight chains. With :math:`F_s` scan flops in a slice, slice chain :math:`i` holds
about :math:`F_s/8` flops and runs from ``scan_in[i]`` to ``scan_out[i]`` without a lockup latch,
since the top places the latches on its own side of the slice edge. The slice's banks stand in
two rows with a band between them, so the order runs through the west part above mid height, down
the west outer column, through the west part below mid height, along the band between the bank
rows from west to east and then through the east part in the same way. No chain crosses a bank
row. Long jumps are then removed by two-edge exchanges within 400 cells, and each cut between
chains may move by up to 12 cells to fall on the longest hop near it.

Each of the 32 top chains passes through exactly one slice chain. Top chain :math:`k` is built in
this order:

#. ``scan_in[k]`` of the top
#. a lockup latch on ``clk`` beside the slice pin
#. chain :math:`k - 8j` of slice ``u_slice`` :math:`j`, where :math:`j = \lfloor k/8 \rfloor`
#. a lockup latch on ``clk`` beside the slice pin
#. its share of the top's own flops
#. an AND of the chain tail with ``scan_en``
#. ``scan_out[k]`` of the top

The top's flops are taken in one loop round the column of slices: the north band, the east strip
and the east ends of the channels going south, the south band going west, then the west strip and
the channels' west parts going north. The loop is cut into 32 equal shares, and each share goes
to a chain of the slice nearest to it. With :math:`F_t` top flops every top chain holds
:math:`(F_t + 4F_s)/32` flops, rounded up or down, and the limit of 1,500 flops a chain holds
while :math:`F_t + 4F_s \le 48{,}000`. The budget of *Gatun-SSU Specification* (section Flop
Budget) keeps this figure at 1,450 (10,200 flops a slice and 5,600 at the top).

A chain never ends on the first stage of a synchronizer (a register named ``meta`` in
``ssu_sync`` or ``ssu_reset_sync``), because such a flop samples an asynchronous input in
capture. Where a cut would leave one there, the cut moves.

Every ``scan_out`` of both levels is driven by an ``AND2x2`` of the chain tail and ``scan_en``
(instance ``scan_out_gate_N``). The functional and capture modes hold ``scan_en`` at 0 by case
analysis, so they hold every scan output at 0 and time no chain tail against the port, without a
timing exception.

Registers clocked by neither ``clk`` nor ``pclk`` stay out of the chains. The two ``tck``
synchronizers in the TAP are plain flops in the RTL and become scan flops in the swap. Their
scan input is tied to their own D input, so they keep their function whatever ``scan_en`` is.

Lockup latches
--------------

A lockup latch is a ``DLLx1_ASAP7_75t_R``, transparent while its clock is low, clocked by the
net of the cell that launches into it. It holds the launched bit through the high phase, so the
receiving flop gets half a cycle of hold margin against the skew between the two clock
branches, and the shift still takes one cycle per flop. The top has latches in these places:

.. list-table::
   :header-rows: 1

   * - Place
     - Clock
     - Location
   * - before each slice scan input (32)
     - ``clk``
     - 2 um outside the slice edge, beside the pin
   * - after each slice scan output (32)
     - the slice's ``clk``
     - 2 um outside the slice edge, beside the pin
   * - where a share changes from ``clk`` to ``pclk`` flops or back
     - the clock of the flop before it
     - beside the flop after it

No other hop between scan cells may be longer than 30 um. A connection from a scan port to the
first cell, or from the last cell to a scan port, is timed by the scan port budget and is
reported separately.

Inversion
---------

The ASAP7 scan flops have only a QN output, and in shift QN takes the inverse of SI. Every flop of
a chain inverts once, and lockup latches do not invert. A chain of :math:`L` flops, slice flops
included, therefore gives
``scan_out[k]`` at shift cycle :math:`t` equal to ``scan_in[k]`` at cycle :math:`t-L`,
inverted when :math:`L` is odd. The chain description gives :math:`L` for every
chain.

Shift and capture
-----------------

In shift ``scan_mode`` and ``scan_en`` are 1 and ``clk`` and ``pclk`` run together at 10 ns.
Scan inputs change early in the low phase of the clock, and scan outputs are valid late in the
low phase, before the next rising edge, since the output latches are transparent then.

In capture ``scan_en`` is 0. Each capture cycle pulses exactly one of ``clk`` and ``pclk``,
never both, because the paths between the two domains are clock-domain crossings that the capture
constraints do not time. The capture constraints time each clock alone. ``tck`` stays low and
``trst_n`` stays asserted in both scan modes.

``scan_mode`` has these effects on the function:

* ``ssu_reset_sync`` passes its reset port straight to its domain, so ``rst_n`` and ``presetn``
  reset the scan flops directly.
* Each SRAM collar holds an 8-bit observation register. In ``scan_mode`` it loads, on every
  ``clk`` edge, the XOR fold of the macro's inputs after the collar multiplexer, where bit
  :math:`i` of ``{wdata, addr, we, ce}`` goes to bit :math:`i` mod 8. A single stuck input
  therefore still flips one observed bit, and every functional input of every macro is
  observed by scan flops.
* In ``scan_mode`` the collar returns the observation register, repeated to :math:`W` bits, on
  ``rdata`` in place of the macro's read data. The registers behind the SRAMs (among them cycles
  2 and 8 of the slice pipeline) therefore load known, scan-controlled values. The macros themselves are tested by MBIST.

``scan_en`` drives the SE pin of every scan flop and clock gate and one input of every scan
output gate. Design repair in the placement's resize step buffers it as a tree, because the net
breaks the maximum slew and capacitance of its driver.

Chain description
-----------------

The stitch writes the chain description as JSON. The fields are:

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``design``
     - module name of the level
   * - ``chains[].chain``
     - chain number :math:`k`, with ports ``scan_in[k]`` and ``scan_out[k]``
   * - ``chains[].length``
     - flops from scan input to scan output, slice chains included
   * - ``chains[].cells[]``
     - the names of the cells that the stitch itself places on the chain, in shift order: at
       the top the entry lockup latch, the slice instance and the exit lockup latch, and empty
       in a slice

Verification
------------

``scripts/scan_check.py`` traces every chain in the DEF from its scan input port through the
nets, follows repair buffers and inverters between scan cells, passes through the scan output gate,
crosses a slice with the length from the slice's chain description, and compares each chain
with the stitch's description. A held flop (SI on its own D) is not a chain load. It fails on a wrong chain count, a broken chain or a
fork, a scan flop on no chain, lengths more than 2% from the mean, a chain over 1,500 flops, a hop
over 30 um that does not touch a lockup latch, a clock change or slice edge without a lockup
latch, a lockup latch anywhere else or on the wrong clock, and a chain that ends on a
synchronizer's first stage. Hops are measured between cell centres.

``scripts/shift_sim.py`` builds a testbench for a netlist from its chain description and runs it
with the kit's cell models. It shifts a pseudo-random stream of :math:`2L_{max} + 64` bits into
every chain and compares every scan output bit after the first :math:`L` cycles with the
stream delayed by :math:`L` and inverted for odd :math:`L`. An unknown output bit is a miss.

Results
-------

The figures come from the placements made with the flow of commit 0acd4fb on the RTL of commit
77a7244.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - chains
     - 8
     - 32
   * - scan flops
     - 10,032
     - 5,279, besides 4 held ``tck`` flops
   * - lengths
     - 1,236 to 1,274 (1.59% spread)
     - 1,393 to 1,442 (1.83% spread)
   * - lockup latches
     - none
     - 148
   * - longest hop
     - 26.2 um, none over 30 um
     - 163 um, 21 hops over 30 um, mostly in the shared cache's part of the north band and where
       the loop passes a channel
   * - chain check
     - pass
     - fail: besides the long hops, every chain differs from its description
   * - shift simulation
     - pass, 10,864 bits compared over 2,612 cycles
     - not run

The top's 148 latches are the 64 at the slice edges and 84 at changes of clock, where ``pclk``
flops stand among ``clk`` flops in the south band. At 1,442 the longest chain keeps 58 flops of
margin to the limit of 1,500.
