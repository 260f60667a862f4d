Scan
====

Gatun-SSU has full scan on every register of the ``clk`` and ``pclk`` domains at both levels. The
TAP and its ``tck`` registers are outside scan, because they hold the test mode. Synthesis maps
every register to ``DFFHQNx1`` to ``DFFHQNx3``. After the floorplan each of these is replaced by
the scan flop of the same drive and threshold voltage (``SDFHx1`` to ``SDFHx3``) with SE on
``scan_en``. After the first global placement the flops are ordered by location, split into
chains and stitched, and lockup latches are inserted where the statement of work asks for them.
The stitch also writes a chain description that the scan check and the shift simulation read.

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
:math:`\lfloor F_s/8 \rfloor` or :math:`\lceil F_s/8 \rceil` flops. A slice chain runs from
``scan_in[i]`` straight to ``scan_out[i]`` and contains no lockup latch, since the top places the
latches on its own side of the slice edge.

Each of the 32 top chains passes through exactly one slice chain. Top chain :math:`k` is built in
this order:

#. ``scan_in[k]`` of the top
#. its share of the top's own flops, ordered by location
#. a lockup latch beside the slice pin
#. chain :math:`k - 8j` of slice ``u_slice`` :math:`j`, where :math:`j = \lfloor k/8 \rfloor`
#. a lockup latch beside the slice pin
#. ``scan_out[k]`` of the top

The shares are sized from the slice chain lengths in the slice's chain description, so that all
32 top chains differ by one flop at most. Chains :math:`8j` to :math:`8j+7` take the top flops nearest to slice
j: the top flops are sorted from north to south and cut into four groups of the sizes that those
shares need. With :math:`F_t` top flops the top chains hold
:math:`(F_t + 4F_s)/32` flops each, rounded up or down. The limit of 1,500 flops a chain
therefore holds while :math:`F_t + 4F_s \le 48{,}000`.

Within a level (at the top, within each group) the flops are ordered by a serpentine over
horizontal or vertical stripes. Pitches from 2 to 8 um are tried in both directions. Every
candidate order is repaired by reversing segments (2-opt) and by moving runs that are cut off by
long hops to a place where both of their ends meet near flops. The order with the fewest hops over
30 um is kept, then the one with the shortest wire. At the top the flops of one clock are ordered
together, so a chain changes clock at most once inside its share. Each chain is entered at the end
nearer to its scan input. A chain never ends on the first stage of a synchronizer (a register named
``meta`` in ``ssu_sync`` or ``ssu_reset_sync``), because such a flop samples an asynchronous input
in capture. Where a cut would leave one there, the nearest earlier flop is moved to the end.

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
     - the clock of the top flop before it, or ``clk`` with an empty share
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
inverted when :math:`L` is odd. The chain description gives :math:`L` and this parity for every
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
* Each SRAM collar holds an observation register of :math:`\min(W, 32)` bits, where :math:`W` is
  the SRAM width. In ``scan_mode`` it loads, on every ``clk`` edge, the XOR of the write data
  folded to 32 bits with ``{addr, we, ce}`` in its low bits, all taken after the collar
  multiplexer. So every functional input of every macro is observed by scan flops.
* In ``scan_mode`` the collar returns the observation register, repeated to :math:`W` bits, on
  ``rdata`` in place of the macro's read data. The registers behind the SRAMs (among them cycles
  2 and 8 of the slice pipeline) therefore load known, scan-controlled values. The macros themselves are tested by MBIST.

``scan_en`` drives the SE pin of every scan flop and clock gate (11,241 pins in the trial slice
placement). Design repair in the placement's resize step buffers it as a tree, because the net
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
   * - ``chains[].inverting``
     - true when the length is odd
   * - ``chains[].cells[]``
     - the cells in shift order, each with ``type`` (``flop``, ``lockup`` or ``block``),
       ``name``, ``clock`` and its centre ``x``, ``y`` in um; a block also gives its
       ``chain`` and ``length``

Verification
------------

``scripts/scan_check.py`` traces every chain in the DEF from its scan input port through the
nets, crosses a slice with the length from the slice's chain description, and compares each chain
with the stitch's description cell by cell. It fails on a wrong chain count, a broken chain or a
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

The figures come from a trial global placement of the slice (64,012 cells, 11,241 scan flops),
stitched outside the flow. The top has not been placed yet, so nothing has been run on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
   * - chains
     - 8
   * - lengths
     - 1,405 to 1,406 (0.06% from the mean)
   * - longest hop
     - 49.2 um, with 2 hops over 30 um, both at one isolated flop
       (``u_filter.passed_q[9]``, 35 um from its nearest flop)
   * - longest port connection
     - 218.4 um
   * - shift simulation
     - pass, 11,767 bits compared over 2,876 cycles

With :math:`F_s` = 11,241 the 1,500-flop limit leaves room for 3,036 top flops in all, about 95
a chain.
