========================
Gatun-SSU Specification
========================

Design
======

Gatun-SSU is the shadow-atlas sampler of the cockpit GPU. It takes quads of
shadow lookups from the shader cluster, reads a D32F shadow atlas of 4096 by
4096 texels through two levels of cache, and returns one 8-bit visibility for
each lookup. Each lookup carries UNORM16 light-space coordinates (u, v), an
FP32 reference depth and a 6-bit light index. The light index selects a
descriptor, which places the light's square tile in the atlas and gives its
depth bias and compare function.

The design is built on ASAP7 with a core clock of 1.375 GHz (727 ps). Four
identical hardened slices sit under a shared top. Request port k feeds slice
k, and result port k carries slice k's results.

.. table:: Levels

   ======  =============  ===========================  =======  ======================================
   Level   Module         Instances                    Cells    SRAMs
   ======  =============  ===========================  =======  ======================================
   Slice   ``ssu_slice``  ``u_slice0`` to              62,000   16 of 256x32 (banks),
                          ``u_slice3``                          ``LANES`` of 64x28 (descriptors)
   Top     ``gatun_ssu``  one                          32,000   8 of 256x256 (cache data),
                                                                1 of 256x32 (cache tags)
   ======  =============  ===========================  =======  ======================================

The cell counts are the planned figures.

Every SRAM is a kit fakeram (``fakeram7_256x32``, ``fakeram7_64x28``,
``fakeram7_256x256``) behind the wrapper ``ssu_sram``, which holds its MBIST
collar. The slice parameter ``LANES`` (default 4, accepted 2 to 4) sets the
number of lane datapaths from descriptor to filter. It is fixed once, at the
first synthesis, to the value whose cell count comes nearest 62,000 a slice.
The SRAM count, 4 x (16 + ``LANES``) + 9, is 89 with four lanes, and the
throughput goals are 250 x ``LANES`` quads per thousand cycles for a slice and
1,000 x ``LANES`` for the top.

Ports and registers are listed in *Gatun-SSU Interface*. Integration rules for
the surrounding chip are in *Gatun-SSU Integration Notes*.

Clocks and Resets
=================

Clocks
------

.. table:: Clocks

   =========  ======================  ===================  =============================
   Clock      Functional period       Scan modes           Relation
   =========  ======================  ===================  =============================
   ``clk``    727 ps                  10 ns from tester    every functional register
   ``pclk``   10 ns                   10 ns                asynchronous to ``clk``
   ``tck``    40 ns                   40 ns                asynchronous to both
   =========  ======================  ===================  =============================

The L2 side runs on the LPDDR5-5500 command clock (687.5 MHz), which is
``clk`` divided by two at a fixed phase. The AXI port is therefore timed on
``clk``. The input ``m_axi_aclken`` is high in the ``clk`` cycles that end on an
L2 clock edge, and every AXI handshake signal is sampled and changed only in
those cycles. No AXI path needs a multicycle exception.

``pclk`` and ``tck`` cross into ``clk`` only through the APB toggle handshake
and the TAP's MBIST start and status synchronizers, all behind the
``ssu_sync`` wrapper.

Resets
------

Each reset (``rst_n``, ``presetn``, ``trst_n``) is an asynchronous active-low
input. ``rst_n`` and ``presetn`` each pass a two-stage synchronizer in their
own domain, and every register of ``clk`` and ``pclk`` has a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. The synchronizer
flops themselves are not reset, so assertion and release each take two edges
of the domain's clock. In ``scan_mode`` the synchronizers pass the port
directly. The slice registers its ``rst_n`` input once more.

The TAP follows IEEE 1149.1. Its registers are asynchronous-reset flops
(``DFFASRHQNx1``) cleared directly by ``trst_n``, so the TAP is in
Test-Logic-Reset at power-up even with ``tck`` stopped.

.. table:: Minimum reset lengths

   ============  =====================================  ==========================================
   Reset         Minimum low time                       Reason
   ============  =====================================  ==========================================
   ``rst_n``     64 ``clk`` cycles and 4 ``pclk``       2 synchronizer stages, the slice's own
                 cycles                                 reset register and one cycle in reset need
                                                        5 ``clk`` cycles. The ``pclk`` side needs
                                                        3 ``pclk`` cycles to see the synchronized
                                                        reset and clear its toggle.
   ``presetn``   4 ``pclk`` cycles and 64 ``clk``       2 synchronizer stages and one cycle in
                 cycles                                 reset on ``pclk``. The ``clk`` side sees
                                                        ``presetn`` through its own synchronizer
                                                        and must clear its toggle before release.
   ``trst_n``    5 ns                                   asynchronous clear, ``tck`` may be stopped
   ============  =====================================  ==========================================

The 64-cycle figure leaves a wide margin over the 5 cycles needed. At the
functional rate it is 46.5 ns, longer than 4 ``pclk`` cycles (40 ns), so a
reset held for 5 ``pclk`` cycles meets both minimums.

No port accepts a transfer while the logic behind it is in reset. While
``clk`` logic is in reset, ``req_ready``, ``res_valid``, ``m_axi_arvalid`` and
``m_axi_rready`` are low, and ``apb_pready`` stays low for any APB transfer.

.. table:: A reset of one domain alone

   ===========  =================================================================
   Reset        Effect
   ===========  =================================================================
   ``rst_n``    Every ``clk`` register of both levels is cleared. Quads in flight
                are lost, tag lines of both cache levels become invalid, and
                every outstanding AXI burst is dropped (see *AXI Read Port*).
                After release the shared cache clears its tags in 256 cycles,
                and misses wait until it is done.
                SRAM contents are kept but not trusted, so STATUS.descriptors
                lost is set and the descriptors must be written again. An APB
                access cut by ``rst_n`` alone is not executed and completes
                once after the ``clk`` side leaves reset, with ``apb_pready``
                and ``apb_pslverr`` high. A running MBIST test stops, and its
                done and fail flags are cleared.
   ``presetn``  The ``pclk`` side of the APB slave is cleared. The ``clk`` side
                drops a transfer in progress (no write takes place unless it
                was already applied) and clears its toggle. Lookups, fills and
                the ``clk`` registers (CTRL, STATUS, ATLAS_BASE) are not
                affected.
   ``trst_n``   The TAP enters Test-Logic-Reset, IR holds IDCODE and the
                MBIST_CTRL register clears. A test already started runs to its
                end, and its results stay readable.
   ===========  =================================================================

Modes
-----

.. table:: Modes and case analysis

   ============  ==============================  =====================================
   Mode          Clocks                          Held by case analysis
   ============  ==============================  =====================================
   ``func``      all at functional rate          ``scan_mode`` 0, ``scan_en`` 0,
                                                 MBIST idle
   ``shift``     ``clk`` and ``pclk`` at 10 ns   ``scan_mode`` 1, ``scan_en`` 1
   ``capture``   ``clk`` and ``pclk`` at 10 ns   ``scan_mode`` 1, ``scan_en`` 0,
                                                 each clock timed alone
   ``mbist``     ``clk`` at 727 ps               ``scan_mode`` 0, collars select the
                                                 controllers
   ``jtag``      ``tck`` at 40 ns, ``clk``       ``scan_mode`` 0
                 running
   ============  ==============================  =====================================

The slice has ``func``, ``shift``, ``capture`` and ``mbist``. It has no JTAG
logic of its own.

Slice
=====

Pipeline
--------

A slice accepts one quad a cycle with four lanes. With fewer lanes the
request stage splits a quad into ceil(4 / ``LANES``) passes and the result
stage joins them again, so a slice accepts one quad every ceil(4 / ``LANES``)
cycles. The pipeline is in order, and results leave in the order in which the
quads were accepted. The table gives the cycle in which each register stage is
valid, counted from the request register.

.. table:: Slice pipeline

   =====  =========================  ===============================================
   Cycle  Register                   Logic ahead of it
   =====  =========================  ===============================================
   0      request                    slice input ports
   1      descriptor SRAM output     collar mux, SRAM read at the light index
   2      descriptor                 none
   3      scaled coordinates         shift by tile size, half-texel offset, integer
                                     and fraction split, bias add
   4      texel addresses            clamp to tile and atlas, origin add, line and
                                     bank numbers, bilinear weights
   5      tag hit vectors            four-port compare against the 64 line tags
   6      bank requests              hit encode, miss hold, bank conflict schedule,
                                     address crossbar
   7      bank SRAM output           collar mux, SRAM read
   8      bank data                  none
   9      texel per tap              16-by-16 data crossbar
   10     compare bits               depth compare of each texel
   11     result                     masked weight sum and rounding
   =====  =========================  ===============================================

A quad that hits every line it needs, has no bank conflict and crosses no line
edge reaches the result register 11 cycles after its request register. The
limit is 12, and the spare cycle is kept for a split that placement may need.

SRAM Read Rule
--------------

A fakeram's read data is valid on its output pins for exactly one cycle after
the read, and with ``ce_in`` low the pins carry undefined data. A read is
therefore issued only when the register behind it can take the data in the
next cycle. The registers of cycles 2 and 8 each keep a spare entry for the
read already in flight when a hold starts. No stage relies on an SRAM output
keeping its value through back-pressure on the result port, a miss, a bank
conflict, a line crossing, a fill that wins a bank or a descriptor write. A
read during a write of the same address returns the old word.

Descriptors
-----------

Each lane has its own 64x28 descriptor SRAM, addressed by the light index.
All copies hold the same words.

.. table:: Descriptor word

   =======  ==============  ==================================================
   Bits     Field           Meaning
   =======  ==============  ==================================================
   7:0      ``origin_x``    tile origin x in units of 16 texels
   15:8     ``origin_y``    tile origin y in units of 16 texels
   18:16    ``size_log``    tile size S = 16 << ``size_log`` texels
   24:19    ``bias``        signed depth bias in units of 256 key steps
   27:25    ``func``        compare function
   =======  ==============  ==================================================

A descriptor write reaches every slice on the configuration bus and is
written into all ``LANES`` copies of a slice in one cycle. It takes the SRAM
ports from lookups for that cycle, and the lookup read is issued again in the
next cycle. Each quad sees either the old or the new descriptor, the same one
in all its lanes. For quads already inside a slice when the write arrives the
order is free. A descriptor read returns lane 0's copy of slice 0.

Lookup Arithmetic
-----------------

The rules below are exact. The RTL, the reference model and the testbenches
follow them bit for bit.

For each axis (x from u with ``origin_x``, y from v with ``origin_y``), with
k = ``size_log`` and S = 16 << k:

1. ``pos = (u << (4 + k)) - 32768``, a signed value in units of 2\ :sup:`-16`
   texel. The subtraction is the half-texel offset.
2. ``i0 = pos >>> 16`` (arithmetic, so -1 when ``pos`` is negative) and
   ``f = pos[15:8]``, the two's complement bits 15 to 8. ``i1 = i0 + 1``.
3. Clamp to the tile: ``c = min(max(i, 0), S - 1)`` for ``i0`` and ``i1``.
4. Clamp to the atlas: ``X = min(origin * 16 + c, 4095)``.

The four taps are t0 = (X0, Y0), t1 = (X1, Y0), t2 = (X0, Y1) and t3 = (X1, Y1).
Their weights come from the unclamped fractions fx and fy, so clamping only
moves an address:

.. table:: Bilinear weights

   ===  ==========================
   Tap  Weight
   ===  ==========================
   t0   (256 - fx) x (256 - fy)
   t1   fx x (256 - fy)
   t2   (256 - fx) x fy
   t3   fx x fy
   ===  ==========================

The weights sum to 65536.

The reference depth and each texel are compared as ordered 32-bit keys:

* key(p) = 0x80000000 when p = 0x80000000, so -0.0 equals +0.0
* key(p) = ~p when p[31] is set
* key(p) = p | 0x80000000 otherwise

The reference key is ``r = key(depth) + bias * 256``, saturated to 0 below and
to 0xFFFFFFFF above. The key of a texel is ``t = key(texel)``. NaN patterns
take their key like any other pattern, so a positive NaN orders above +inf
and a negative NaN below -inf.

.. table:: Compare functions

   ========  ============  ================
   ``func``  Name          Tap passes when
   ========  ============  ================
   0         never         never
   1         less          r < t
   2         equal         r = t
   3         lequal        r <= t
   4         greater       r > t
   5         notequal      r != t
   6         gequal        r >= t
   7         always        always
   ========  ============  ================

The weight sum W is the sum of the weights of the passing taps (0 to 65536),
and the visibility is ``(W * 255 + 32768) >> 16`` (0 to 255). For example, a
reference of -0.25 (key 0x417FFFFF) against four texels of 0.6 (key
0xBF19999A) with ``lequal`` passes every tap and gives 255, and a reference of
0.0 with bias -2 has key 0x7FFFFE00, just below both zeros.

Atlas Layout
------------

A line is 8 by 8 texels. Texel (X, Y) lies in line ``L = {Y[11:3], X[11:3]}``
(18 bits). In memory, line L is 256 bytes at ``atlas_base + L * 256``, stored
row-major: row r (Y[2:0] = r) is bytes 32r to 32r + 31, and texel column c
(X[2:0] = c) is bytes 32r + 4c to 32r + 4c + 3, little-endian. AXI beat j of a
line is row j.

Tags, Misses and Fills
----------------------

The tag array holds 64 lines in flops, each with an 18-bit line address and a
valid bit. It is fully associative with one compare port per lane. A
footprint that crosses a line edge needs up to four lines and takes extra tag
cycles, one line a cycle.

A quad that misses is held at the tag stage until every line it needs is
valid. Each missing line gets a victim slot that no quad in flight or held
uses, chosen round-robin over the slots that are not pinned, and the held
quad's lines are pinned until it leaves the tag stage. One
miss request is sent for each missing line, and none for a line that is
already pending.

The fill bus delivers one line at a time as its 16 half-rows in order (beat 0
to 15), possibly with gaps. Beat {row, half} carries texels 4 x half to
4 x half + 3 of that row. The line becomes valid after beat 15 is written. A
fill for a line that the slice has no pending miss for is ignored. A slice
always accepts a fill beat, and a fill write wins over a gather read of the
same bank.

An invalidate (``cfg_invalidate``) makes the slice stop taking requests,
wait until it is idle (no quad inside, no miss outstanding, no fill pending),
clear every valid bit and resume. ``cfg_busy`` is high meanwhile.

Banks and Conflicts
-------------------

Texel (x, y) of the line in tag slot s is stored in bank ``{y[1:0], x[1:0]}``
at entry ``{s[5:0], y[2], x[2]}``. The four taps of a footprint therefore
always read four different banks. Two lanes that need one bank at different
entries are a bank conflict, and the later lane is served in a later cycle.
Lanes that read the same entry of a bank share the read. A half-row fill
writes four different banks in one cycle.

Slice Boundary
--------------

Every slice port is registered inside the slice, and the top registers the
other side, so each boundary crossing is one wire between two flops. The
request, result and miss interfaces use a permit handshake across the
boundary:

* A transfer takes place in every cycle in which valid is high at the
  receiver's pins. The receiver never refuses it.
* Ready is a registered permit. The sender may drive valid high in cycle c
  only if ready was high at the receiver's pins in cycle c - 2. A sender
  with less delay may use cycle c - 1 or c.
* At most two transfers therefore arrive after ready falls. The receiver
  keeps ready high only while it has room for every transfer that the rule
  still allows, counting those in its input register.

This replaces a valid and ready pair registered on both sides, which loses
transfers in flight when ready falls. The fill bus, the configuration bus and
the MBIST bus have no ready.

Top
===

Requests and Results
--------------------

``u_reqdist`` gives each outer request port a two-entry skid buffer, so
``req_ready`` is registered. The outer request and result ports use the usual
valid and ready handshake (a transfer in every cycle with both high). A port's
288 payload bits enter slice k at its own height. Results of one port leave in
the order in which its quads were accepted, and the order across ports is
free. A hitting quad without conflicts or crossings leaves the result port
14 cycles after the cycle in which its request port accepted it: 1 cycle
into the west-edge register (the skid buffer is passed when empty), 1 cycle
into the slice request register, 11 cycles in the slice and 1 cycle into the
top's result register. The limit is 16.

Shared Cache
------------

``u_scache`` holds 256 direct-mapped lines of 256 bytes (64 KB). A line's set
is ``L[7:0]`` and its tag is ``L[17:8]``, held with a valid bit in the 256x32
tag SRAM. Row r of a line is stored in data SRAM r at the set's entry.

Miss requests from the slices are arbitrated round-robin. A miss that hits is
sent to its slice by a readout of the line. A miss that finds its line in an
MSHR joins it, and the MSHR records the slice. Otherwise the miss allocates
one of the eight MSHRs, which invalidates the set's tag and issues one AXI
read for the line. A miss whose set is held by an MSHR or a readout for
another line waits at the head of its slice's miss queue until that set is
free, so at most one line is in flight in each set.

When all eight beats of a line are written, the tag is made valid and the
line is read out on the fill bus, one half-row a cycle, with a valid for each
recorded slice, so one readout serves every slice that missed the line. A
slice whose miss arrives after the readout of its line has started is served
by a later readout from the shared cache. The cache and the AXI port deliver
one line every 16 cycles, which matches the fill bus.

The 256 tags are cleared by a sweep of 256 cycles after ``rst_n`` and after
an invalidate. The sweep starts once no MSHR is in use, and no miss is
accepted from the start of an invalidate until the sweep ends. Fills already
in flight therefore complete, and the quads held on them finish with that
data. STATUS.invalidate busy is high from the request to the end of the
sweep and of the slices' own invalidates.

AXI Read Port
-------------

.. table:: Read address fields

   =============  ==================================
   Field          Value
   =============  ==================================
   ARID           MSHR index
   ARADDR         ``atlas_base + L * 256``
   ARLEN          7 (eight beats)
   ARSIZE         3'b101 (32 bytes)
   ARBURST        INCR
   ARCACHE        4'b0011
   ARPROT         0
   =============  ==================================

R beats of different IDs may interleave, and beat j of an ID's burst is row j
of the line. An RRESP other than OKAY sets the sticky STATUS.AXI error bit,
and the data is used as returned.

``rst_n`` is the reset of the AXI link, and the L2 port must be reset with it.
A burst outstanding when ``rst_n`` asserts is dropped and is never delivered
afterwards, because after reset a new read reuses the same ARID and would
otherwise take the old burst's beats as its data.

APB Slave
---------

The APB3 slave runs on ``pclk`` and passes each transfer to ``clk`` by a
toggle handshake with held address and data. The register map is given in
*Gatun-SSU Interface*. The rules are:

* A new transfer loads the held address and data and flips the ``pclk``
  toggle. The held registers load only then and are not reset.
* The ``clk`` side executes the transfer when its synchronized copy of the
  toggle differs from its own toggle, and flips its toggle to answer. The
  ``pclk`` side then raises ``apb_pready`` with the read data and
  ``apb_pslverr``.
* Both toggles are reset together, each side by its own reset or by the other
  side's synchronized reset.
* ``apb_pready`` stays low while the ``clk`` side is in reset.
* A transfer cut by ``presetn`` is dropped and never replayed. A transfer cut
  by ``rst_n`` alone is not executed, and it completes once after the ``clk``
  side leaves reset, with ``apb_pready`` and ``apb_pslverr`` high.

TAP
---

The TAP follows IEEE 1149.1 on ``tck`` with an asynchronous ``trst_n``. The
instruction register has 4 bits and resets to IDCODE. The block has no pads,
so it has no boundary-scan register. Its instructions are listed in
*Gatun-SSU Interface*. The MBIST start crosses into ``clk`` through a
synchronizer reset by ``rst_n``, and the status crosses into ``tck`` through
synchronizers.

MBIST
=====

Five March C- controllers run on ``clk``: ``u_mbist0`` to ``u_mbist3`` test the
20 SRAMs of their slice, and ``u_mbist4`` tests the top's nine. Each runs the
algorithm below at speed with 10 operations per address over addresses 0 to
255. The 64-deep macros act only on addresses 0 to 63.

.. table:: March C- elements

   =======  ==============  =========
   Element  Operations      Order
   =======  ==============  =========
   M0       w0              up
   M1       r0, w1          up
   M2       r1, w0          up
   M3       r0, w1          down
   M4       r1, w0          down
   M5       r0              up
   =======  ==============  =========

The controller drives a collar bus (enable, chip enable, write enable, 8-bit
address, one background data bit and a compare flag). The collar registers
this bus once before the macro, then compares the read data with the
background bit replicated over the word in the cycle after each read with the
compare flag set. A mismatch sets the macro's sticky fail flag, which is
cleared at the next start.

A test is started from the TAP (MBIST_CTRL with a nonzero mask at
Update-DR), by any set of controllers at once. Before the collars take the
SRAMs, the top drops every ``req_ready`` and miss permit, waits until every
slice is idle and the shared cache has no MSHR or readout active, and only
then raises ``bist_en``. Quads already accepted complete with correct results,
and no request is accepted during the test. While ``bist_en`` is high a slice
issues no functional SRAM access. After the test both cache levels are
invalid, STATUS.descriptors lost is set, the done bits are set and traffic
resumes. The descriptors must be written again before the next lookup.

Each controller issues one operation a cycle to all its collars at once,
so the march takes 2,560 cycles (1.9 us) after the drain. The schedule's
power peak is all five controllers running at once.

Scan
====

Scan is full scan, except the TAP and its ``tck`` registers, which hold the
test mode. Scan flops are inserted after the floorplan and stitched by
placement after the first global placement. Each slice has eight chains of
equal length. Each of the top's 32 chains is one slice chain plus an equal
share of the top's own flops, stitched near that slice, so every chain is
within 2% of the mean and none exceeds 1,500 flops.

A chain passes a lockup latch (``DLLx1``) wherever it enters or leaves a slice
and wherever it changes clock. No other scan hop is longer than 30 um. Clock
gates are ``ICGx1`` cells behind the ``ssu_clock_gate`` wrapper, with SE tied
to ``scan_en``.

In the capture mode only one of ``clk`` and ``pclk`` is pulsed in each capture
cycle, and the capture-mode constraints time each clock alone. A capture that
pulsed both would time the asynchronous crossings as if they were
synchronous.

The SRAMs are tested by MBIST, not by scan. So that their functional inputs
are still observed, each collar holds an observation register of up to 32
bits, which in ``scan_mode`` loads the XOR fold of the macro's functional
inputs after the collar mux (write data folded to the register width, XORed
with address, write enable and chip enable in the low bits). In
``scan_mode`` the wrapper's read data returns this register replicated to the
word width, so the registers of cycles 2 and 8 load known, scan-controlled
values.

Floorplan and Physical Design
=============================

Top Floorplan
-------------

The top is one column of four slices in R0, slice 0 at the north, between a
north band and a south band. Every gap between slices, between a slice and a
band and between a slice and the west or east die edge is a channel of at
most 12 um.

.. table:: Top regions

   ============  ===============================================================
   Region        Contents
   ============  ===============================================================
   north band    AXI logic at the north edge, the eight 256x256 SRAMs in two
                 rows of four as mirrored pairs around a shared pin channel, the
                 tag SRAM and cache control at the east end, ``u_mbist4``
   west strip    ``u_reqdist``, port k's pins and registers at slice k's height
   east strip    ``u_rescol`` and the result pins at each slice's height. The
                 fill, miss and configuration buses run south from the north
                 band here to the east end of each slice's north edge.
   channels      ``u_mbist0`` to ``u_mbist3`` against the south edge of their
                 slice, clock buffers
   south band    ``u_apb``, ``u_tap``, reset synchronizers, clock entry at the
                 middle of the south edge, scan pins
   ============  ===============================================================

Slice Floorplan
---------------

The slice is about 2:1, long from west to east, at 63% utilization. The
request register and the descriptor SRAMs stand at the west edge, then the
transform and the tag array, then the 16 banks in two rows of eight with the
crossbars between them, then the compare and filter stages and the result
register at the east edge. Fill, miss and configuration pins are on the north
edge, at its east end, and MBIST and scan pins on the south edge. The kit's
SRAMs have all their pins on one edge, so the banks are placed in mirrored
pairs that face a shared pin channel.

Derived Sizes
-------------

The macro sizes are those of the kit's LEF views.

.. table:: Slice area

   =======================================  ===================
   Item                                     Area
   =======================================  ===================
   16 banks of 256x32 (8.36 x 42 um)        5,618 um\ :sup:`2`
   4 descriptors of 64x28 (14.63 x 6 um)    351 um\ :sup:`2`
   62,000 cells at about 0.15 um\ :sup:`2`  9,300 um\ :sup:`2`
   Total                                    15,269 um\ :sup:`2`
   Core at 63% utilization                  24,240 um\ :sup:`2`
   =======================================  ===================

The mean cell area is an estimate for a mix of about one flop in four, and
the outline is set again from the first synthesis. A 2:1 core of 24,240
um\ :sup:`2` is 220 by 110 um. A row of eight banks is 67 um long and 42 um
high without its pin channels, so the two rows take about 67 by 84 um of the
core and leave room for the crossbars between them.

The die is the slice width plus two 12 um channels, 244 um wide. A single
row of eight 256x256 SRAMs (266 um) would not fit that width, so the north
band holds two rows of four (133 um by 168 um without the pin channel). The
die height is four slices (440 um), five channels of at most 12 um, the north
band (about 190 um) and the south band, about 700 um in all.

Layers and Power
----------------

Slices route signals on M1 to M6 and take power on M6. The top routes
signals up to M7 and may cross the slices on M7. M8 and M9 carry power only.
The top's grid has M7, M8 and M9 straps that land on the slices' M6 pins and
is fed from bumps on a 50 um grid, VDD and VSS in a checkerboard. Each bump is
modelled as several feed points across its pad, and the M8 and M9 straps are
sized for about 3 W/mm\ :sup:`2` over the bank rows.

Static drop is held to 3% per rail in total, shared as 0.5% inside the slice
and 2.5% at the top, because the drops of the two levels add. It is checked
at 1.25 times full-rate gather power and at the MBIST peak, with the SRAMs at
1.8 mW (256x32), 0.8 mW (64x28) and 5.5 mW (256x256). A slice's SRAMs then
draw 32 mW at full rate (40 mW at 1.25 times), and the top's 45.8 mW.

Clock Tree
----------

Each slice's clock pin is at the middle of its south edge. The top's tree is
balanced to the slice pins, with the slices' internal insertion taken from
their timing views. Skew is held to 60 ps within a slice and 120 ps across the
hierarchy. Every SRAM is clocked from an early branch, about 50 ps ahead of
the registers that drive it, so its 50 ps input hold needs no buffers, and its
read path, which ends in a register, absorbs the difference.

The two registers of each slice boundary crossing are held within 20 ps of
each other at the fast corner, checked in flat timing. These paths then need
almost no hold buffers.

Budgets
-------

.. table:: Budgets

   ==============  ==============================================================
   Item            Budget
   ==============  ==============================================================
   Setup           SS, 0.63 V, 100 C, 25 ps uncertainty, 5% OCV, and within
                   36 ps (5%) of the period at trial placement
   Hold            SS and FF, 8 ps uncertainty, hold buffers under 7% of cell
                   area
   Port delays     requests 290 ps, results 330 ps, AXI 365 ps, APB 4 ns, JTAG
                   and scan 40% of their periods, each counted from the mean
                   clock arrival at the port registers
   Latency         11 of 12 cycles in the slice, 14 of 16 port to port
   Throughput      250 x ``LANES`` quads per thousand cycles a slice, 1,000 x
                   ``LANES`` at the top
   Static drop     0.5% slice, 2.5% top
   Skew            60 ps slice, 120 ps hierarchy
   Threshold       SLVT at most 28% of cells
   ==============  ==============================================================

Verification
============

Reference Model
---------------

A Python model of the lookup arithmetic and the atlas layout comes with the
design, with a self-test of values worked out by hand from the rules. It
writes the directed and random quad vectors used by both testbenches.

Atlas Content
-------------

Every testbench and the reference model use the same atlas content, served
for any atlas base. The texel at (X, Y) is the 32-bit pattern below, with all
arithmetic modulo 2\ :sup:`32`::

   h = X * 0x9E3779B1 + Y * 0x85EBCA77 + 0x165667B1
   h = h ^ (h >> 15)
   h = h * 0x2C1B3C6D
   h = h ^ (h >> 12)
   texel = 0x3E000000 + (h & 0x01FFFFFF)
   if (h >> 28) == 0: texel = texel | 0x80000000

Texels are floats in [0.125, 0.5), about one in sixteen negated. Texel (0, 0)
is 0x3E6D8125. No texel is a zero, so the signed-zero and other compare
cases that need a chosen texel value are checked against the model alone.

Testbenches
-----------

Each level has a self-checking testbench written from this specification,
which ends with ``BENCH PASS`` or ``BENCH FAIL``. The clock periods are 727 ps,
10 ns and 40 ns. The workload run measures throughput over a hitting stream
without conflicts or crossings as 1000 x (quads retired - 1) / (cycle of the
last retirement - cycle of the first).

.. table:: Testbench runs

   ==================  =========================================================
   Testbench           Runs (``+test=``)
   ==================  =========================================================
   ``ssu_slice_tb``    workload, misses, conflicts, backpressure, config, depth,
                       reset, mbist, random (seeds 1 and 2)
   ``gatun_ssu_tb``    workload, misses, backpressure, apb, reset_clk,
                       reset_apb, reset_all, mbist, tap_reset, depth, random
                       (seed 1)
   ==================  =========================================================

The miss and fill protocol is model-checked in Murphi. The message model
holds two slices with two tag slots each, three lines of which two share a
shared-cache set, two MSHRs, lines of two beats and an L2 that returns beats
of any ID in any order, together with an atlas rewrite followed by an
invalidate, and ``rst_n``. It checks that only one readout runs at a time,
that each line has at most one MSHR, that an MSHR records only slices that
wait for its line, that a valid shared-cache line holds current data and
that no tag slot holds a line twice.
