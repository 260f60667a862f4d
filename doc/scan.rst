Scan
====

Gatun-SSU has full scan on every register of the ``clk`` and ``pclk`` domains at both levels. The
TAP and its ``tck`` registers are outside scan, because they hold the test mode. Synthesis maps
every register to ``DFFHQNx1`` to ``DFFHQNx3``. After the floorplan each of these is replaced by
the scan flop of the same drive and threshold voltage (``SDFHx1`` to ``SDFHx3``) with SE on
``scan_en``. Repair later sizes some of them up, so the final layouts also hold ``SDFHx4``.
After the first global placement the flops are ordered by location, split into chains and
stitched, with lockup latches at the slice edges and at every change of clock. The stitch runs
again on the legal placement, before setup repair. It also writes a chain description that the
scan check and the shift simulation read.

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
     - eight chains, chain :math:`i` from ``scan_in[i]`` to ``scan_out[i]``
   * - top
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - 32 chains, chain :math:`k` from ``scan_in[k]`` to ``scan_out[k]``, south edge

Test signals
------------

The scan descriptions of run H2 read the values of ``scan_mode`` and ``scan_en`` from the shift
and capture constraints that the hand-off carries (layouts B43 and B44). The tester drives the clocks,
``tck`` and ``trst_n`` as given. In ``scan_mode`` ``rst_n`` and ``presetn`` reach the
flops directly (see Shift and capture).

.. list-table::
   :header-rows: 1

   * - Signal
     - Level
     - Shift
     - Capture
   * - ``scan_mode``
     - both
     - 1
     - 1
   * - ``scan_en``
     - both
     - 1
     - 0
   * - ``clk``
     - both
     - 10 ns
     - one pulse in a cycle that captures the ``clk`` domain, else low
   * - ``pclk``
     - top
     - 10 ns, with ``clk``
     - one pulse in a cycle that captures the ``pclk`` domain, else low
   * - ``tck``
     - top
     - low
     - low
   * - ``trst_n``
     - top
     - 0
     - 0

The shift and capture constraints still declare ``tck`` at 40 ns, so the TAP's own paths are timed
in those modes as well, and the H2 descriptions list it among the clocks of the top.

Chains
------

Each slice has eight chains. With :math:`F_s` scan flops in a slice, slice chain :math:`i` holds
exactly :math:`F_s/8` flops and runs from ``scan_in[i]`` to ``scan_out[i]`` without a lockup latch
or gate, since the top places the latches on its own side of the slice edge. The slice's banks
stand in two rows with a band between them, so the order runs through the west part above mid
height, down the west outer column, through the west part below mid height, along the band
between the bank rows from west to east and then through the east part in the same way. No chain
crosses a bank row. Long jumps are then removed by two-edge exchanges within 400 cells. The cuts
between chains stay at the exact equal positions and move, by up to 12 cells, only off a
synchronizer's first stage or onto a hop over 30 um. The slice's chains therefore have one length,
and the top's 2% budget is not spent on them.

The slice's scan outputs are driven straight from the chain tails. Its timing view is made in the
functional mode, where ``scan_en`` is 0, and an AND with ``scan_en`` there would make the outputs
constant, with no timing arc, and leave the top's exit lockup latches without an arrival in every
mode. In the slice's own functional mode the tails are timed against the scan port budget.

At the top the flops are first grouped into clusters of one clock, in which every flop lies within
24 um of another. Each cluster is ordered in rows, untangled and split wherever a hop is still over
24 um, which leaves paths without a long hop. A path shorter than a share (the collar groups in the
SRAM pin channels, the controllers' groups in the channels, the ``pclk`` clusters) is a short path.
Two short paths whose sizes add up to a share make one share. Every other short path joins the long
path nearest to it, and a long path with the short paths that joined it is cut into shares of equal
size, each short path sharing a chain with a piece of its long path. A long path that cannot be cut
within the spread gives its rest to the nearest long path as a short one. Two pieces of one clock
other than ``clk`` never share a chain, because the jump between them would pass no lockup latch.
The long paths are taken round the column of slices by their angle about the core centre, the
longest (the cache control) last. A share is therefore one piece or two. The shares go to the
chains by mean height, the northernmost to slice 0's chains.

Top chain :math:`k` is built in this order:

#. ``scan_in[k]`` of the top
#. an AND with ``scan_en`` (``scan_in_gate_k``)
#. the head piece, where the share has two pieces
#. the entry lockup latch beside the slice pin (``scan_lockup_in_k``)
#. an AND with ``scan_en`` (``scan_in_gate_k_slice``) beside the slice pin
#. chain :math:`k - 8j` of slice ``u_slice`` :math:`j`, where :math:`j = \lfloor k/8 \rfloor`
#. the exit lockup latch beside the slice pin (``scan_lockup_out_k``)
#. an AND with ``scan_en`` (``scan_exit_gate_k``) beside the first cell of the tail piece
#. the tail piece
#. an AND with ``scan_en`` (``scan_out_gate_k``)
#. ``scan_out[k]`` of the top

Both ends of every piece meet a scan port or a lockup latch, so the jump between two clusters
always falls at a latch or a port and never on a hop between two flops. A ``pclk`` piece goes
ahead of the slice, behind the first half of its share's ``clk`` piece, so every chain starts and
ends on a ``clk`` flop. In B44 the 89 ``pclk`` flops (``u_apb`` and its reset synchronizer) form
three pieces, 34 flops on chain 29, 45 on chain 30 and 10 on chain 31. Of the 32 chains, 27 have a
head piece and all 32 a tail piece.

On the first pass, before the pins are placed, short paths stay off the chains, so that a far latch
or port does not pull them out of their channels in the global placement that follows. The pass
after detailed placement stitches every flop. Only where that pass finds no cut are short paths
joined to the nearest long one with a long hop, which the chain check then reports. The clusters
use 24 um rather than 30 um, because setup repair and legalization after the stitch move flops by
up to 6 um.

With :math:`F_t` top flops the mean top chain holds :math:`(F_t + 4F_s)/32` flops and no chain holds
more than 20 above it, so the limit of 1,500 flops a chain holds while
:math:`F_t + 4F_s \le 47{,}360`. The budget of *Gatun-SSU Specification* (section Flop Budget) keeps
the mean at 1,450 (10,200 flops a slice and 5,600 at the top). The final layouts hold
:math:`F_s = 10{,}032` (B43) and :math:`F_t = 5{,}328` (B44), a mean of 1,420.5.

A chain never ends on the first stage of a synchronizer (a register named ``meta`` in
``ssu_sync`` or ``ssu_reset_sync``), because such a flop samples an asynchronous input in
capture. Where a cut would leave one there, the cut moves.

Every scan input and output of the top passes an AND with ``scan_en`` (placed as ``AND2x2``). The
functional and capture modes hold ``scan_en`` at 0 by case analysis, so they hold every top scan
output at 0 and time no path from or to a scan port, without a timing exception. The same AND stands
behind each entry and exit lockup latch, and ahead of each entry latch and each latch at a change of
clock, beside the flop that drives it, so the functional modes do not time the wire of up to 463 um
(B44) to the latch (these were the top's critical endpoints at placement before, and pulled the flops
toward it). A latch passes no constant, and its path to the next scan cell starts on the falling
edge. Without the AND, the functional modes would time the hop from an exit latch to the tail's
first scan input in half a cycle (78 ps short at SS in run S4).

Registers clocked by neither ``clk`` nor ``pclk`` stay out of the chains. The two ``tck``
synchronizers in the TAP are plain flops in the RTL and become scan flops in the swap. Their
scan input is tied to their own D input, so they keep their function whatever ``scan_en`` is.

Lockup latches
--------------

A lockup latch is placed as a ``DLLx1_ASAP7_75t_R``, transparent while its clock is low, clocked by
the net of the cell that launches into it. It holds the launched bit through the high phase, so
the receiving flop gets half a cycle of hold margin against the skew between the two clock
branches, and the shift still takes one cycle per flop. A slice has no lockup latch. The top has
67 (H2 on B44, and the sign-off structure check of run S19 lists 67 latches):

.. list-table::
   :header-rows: 1

   * - Place
     - Names
     - Clock
     - Location in B44
   * - before each slice scan input (32)
     - ``scan_lockup_in_k``
     - ``clk``, or ``pclk`` on chains 29 to 31, whose head pieces end in ``pclk`` flops
     - 2 to 3 um outside the slice's south edge, within 5 um of the pin
   * - after each slice scan output (32)
     - ``scan_lockup_out_k``
     - ``clk``
     - 2 to 3 um outside the slice's south edge, within 5 um of the pin
   * - where a head piece steps from ``clk`` to ``pclk`` flops (3)
     - ``scan_lockup_29_head_69``, ``scan_lockup_30_head_58``, ``scan_lockup_31_head_78``
     - ``clk``, the clock of the flop before it
     - south band, beside the ``pclk`` flop after it, with an AND with ``scan_en`` beside the flop
       before it

Repair after the stitch sized 13 of the exit latches (``DLLx2``, ``DLLx3``, or other threshold
voltages), and the rest stand as placed.

No other hop between scan cells may be longer than 30 um. A connection from a scan port or a
lockup latch to the next scan cell is timed by the scan port budget or in shift at 10 ns, and is
reported separately.

Inversion
---------

The ASAP7 scan flops have only a QN output, and in shift QN takes the inverse of SI. Every flop of a
chain inverts once, and lockup latches do not invert. A chain of :math:`L` flops, slice flops
included, therefore gives ``scan_out[k]`` at shift cycle :math:`t` equal to ``scan_in[k]`` at cycle
:math:`t-L`, inverted when :math:`L` is odd. The chain description gives :math:`L` for every chain.
In B43 no slice chain inverts (1,254 is even), and in B44 18 of the 32 top chains do.

Shift and capture
-----------------

In shift ``scan_mode`` and ``scan_en`` are 1 and ``clk`` and ``pclk`` run together at 10 ns.
Scan inputs change early in the low phase of the clock. Every top chain ends on a ``clk`` flop of
its tail piece, so its scan output changes shortly after the rising edge.

A pattern shifts at least :math:`L_{max}` cycles (1,254 in a slice, 1,433 at the top in B44)
with ``scan_en`` at 1, lowers ``scan_en``, gives the capture pulse, raises ``scan_en`` again and
shifts the response out while the next pattern shifts in.

In capture ``scan_en`` is 0. Each capture cycle pulses exactly one of ``clk`` and ``pclk``,
never both. A ``clk`` pulse captures every ``clk`` flop of the top and of all four slices, and a
``pclk`` pulse the 89 ``pclk`` flops of ``u_apb`` and its reset synchronizer. A slice alone has only
``clk``. The capture constraints time each clock alone and check no hold time on the paths
between the two domains, which keep only the functional bound of 727 ps on their delay. A cycle
that pulsed both clocks would capture values that depend on the tester's skew between them.
``tck`` stays low and ``trst_n`` stays asserted in both scan modes.

``scan_mode`` has these effects on the function:

* ``ssu_reset_sync`` passes its reset port straight to its domain, so ``rst_n`` and ``presetn``
  reset the scan flops directly.
* Each SRAM collar holds an 8-bit observation register. In ``scan_mode`` it loads, on every
  ``clk`` edge and whatever ``rst_n`` does, the XOR fold of the macro's inputs after the collar
  multiplexer, where bit :math:`i` of ``{wdata, addr, we, ce}`` goes to bit :math:`i` mod 8.
  Outside ``scan_mode`` the reset clears it, and otherwise it holds. A single stuck input still
  flips one observed bit, and every functional input of every macro is observed by scan flops.
  ``scan_mode`` is tested ahead of the reset, because with the reset first, synthesis merged
  ``scan_mode`` into an enable beside the registered reset, and the ``mbist`` mode, which holds
  ``scan_mode`` at 0, still timed the test bus through the fold.
* In ``scan_mode`` the collar returns the observation register, repeated to :math:`W` bits, on
  ``rdata`` in place of the macro's read data. The registers behind the SRAMs (among them cycles 2
  and 8 of the slice pipeline) therefore load known, scan-controlled values. The macros themselves
  are tested by MBIST.

``scan_en`` drives the SE pin of every scan flop and clock gate and one input of every scan AND
gate at the top. Design repair in the placement's resize step buffers it as a tree, because the net
breaks the maximum slew and capacitance of its driver.

Chain description
-----------------

The stitch writes a chain description of each level as JSON, which the chain check and the shift
simulation read. The fields are:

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
     - the name of every scan cell in shift order: flops, lockup latches and, at the top, the
       slice instance, which stands for its own chain

``make handoff`` traces the chains again from each level's hand-off netlist with
``scripts/scan_description.py`` and writes the scan description beside the other views
(``scan_chains.json`` and ``scan_chains.txt`` in ``build/handoff/ssu_slice`` and
``build/handoff/gatun_ssu``). It holds the test signals with their values in shift and capture,
the clocks of the two modes' constraints, and for each chain its ports, length, parity, lockup
latches and cells in shift order. Each cell carries its type (flop, lockup or block), instance,
library cell, clock root and polarity against the bit shifted in. A slice stands in the top's
description as one block with its chain number and length. Each chain is also compared with the
stitch's description.

Verification
------------

``scripts/scan_check.py`` traces every chain in the DEF from its scan input port through the
nets. It follows every repeater between scan cells (each cell with one signal input and one
output in its LEF, in ASAP7 the ``BUF``, ``HB``, ``INV`` and ``CKINVDC`` cells) and counts the
inverters, passes through the scan AND gates, crosses a slice with the length from the slice's
chain description, and compares each chain with the stitch's description. A held flop (SI on its
own D) is not a chain load. It fails on a wrong chain count, a broken chain or a fork, a scan flop
on no chain, lengths more than 2% from the mean, a chain over 1,500 flops, a hop over 30 um that
does not touch a lockup latch, a clock change or slice edge without a lockup latch, a lockup latch
anywhere else or on the wrong clock, a chain that ends on a synchronizer's first stage, and an odd
number of inverters between two scan cells, which would break the rule of one inversion per flop.
Hops are measured between cell centres.

``scripts/shift_sim.py`` builds a testbench for a netlist from its chain description and runs it
with the kit's cell models. It shifts a pseudo-random stream of :math:`2L_{max} + 64` bits into
every chain and compares every scan output bit after the first :math:`L` cycles with the
stream delayed by :math:`L` and inverted for odd :math:`L`. An unknown output bit is a miss.

The equivalence job holds ``scan_en`` at 0 and compares the stitched top with its RTL. The RTL
connects each slice's ``scan_in`` to the top's ``scan_in`` ports, while the layout drives those
pins through the chains, the ANDs and the entry latches, so both sides tie the 32 slice
``scan_in`` pins to 0. These pins and the top's ``scan_out``, which the RTL ties low, are all
that the job leaves out. The top's ``scan_in`` ports stay free inputs, and every top register is
compared with its SI cone masked by SE. The entry latches and the ANDs that feed only the slices'
``scan_in`` pins are therefore left to the chain check and the shift simulation.

Results
-------

The scan descriptions come from run H2, which wrote the hand-off views of the final layouts, B43
(slice) and B44 (top). The chain checks, the shift simulations and the equivalence ran on the same
layouts with the exports of the clean-checkout sign-off runs S18 (slice) and S19 (top), the own
checks at commit af089e5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (B43)
     - Top (B44)
     - Run
   * - chains
     - 8
     - 32
     - H2
   * - scan flops
     - 10,032
     - 5,328 (5,239 on ``clk``, 89 on ``pclk``), besides 4 held ``tck`` flops
     - H2, S19
   * - lengths, min / max / mean
     - 1,254 / 1,254 / 1,254.0
     - 1,406 / 1,433 / 1,420.5, at most 1.02% from the mean
     - H2, S18, S19
   * - chains of odd length (inverting)
     - none
     - 18
     - H2
   * - lockup latches
     - none
     - 67
     - H2, S19
   * - chains in the stitch's order
     - 8 of 8
     - 32 of 32
     - H2
   * - hops between scan cells
     - 10,024, longest 27.2 um, none over 30 um
     - 5,266, longest 27.5 um, none over 30 um
     - S18, S19
   * - connections at lockup latches
     - none
     - 65 hops, longest 463.2 um
     - S19
   * - connections from or to scan ports
     - 16, longest 204.5 um
     - 64, longest 825.5 um
     - S18, S19
   * - chain check
     - pass
     - pass
     - S18, S19
   * - shift simulation of the final netlist
     - pass, 10,544 bits over 2,572 cycles
     - pass, 48,304 bits over 2,930 cycles
     - S18, S19
   * - equivalence with ``scan_en`` at 0
     - pass
     - pass, slice ``scan_in`` pins at 0
     - S18, S19
   * - setup WNS at SS, shift and capture
     - +5,291.3 ps
     - +44.3 ps shift, +193.0 ps capture
     - S18, S19

The connections at the top's lockup latches and scan ports are timed in shift at 10 ns and
buffered by repair, and S19 met them. At 1,433 the longest top chain keeps 67 flops of margin to
the limit of 1,500, and the shortest (1,406) is 14 flops inside the 2% limit. A placement with more
or smaller flop groups in the channels can leave no cut within the tolerance. The stitch then
joins short paths with long hops, which the chain check reports.
