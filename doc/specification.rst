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

The cell counts are the planned estimates.

Every SRAM is a kit fakeram (``fakeram7_256x32``, ``fakeram7_64x28``,
``fakeram7_256x256``) behind the wrapper ``ssu_sram``, which holds its MBIST
collar. The slice parameter ``LANES`` (accepted 2 or 4) sets the number of
lane datapaths from descriptor to filter. It was fixed at the first synthesis
of the slice (commit a56a1ce, the project's synthesis script at the slow
corner) to the value whose cell count came nearest the estimate of 62,000:

.. table:: First synthesis of the slice by ``LANES``

   =========  =======  =========
   ``LANES``  Cells    Registers
   =========  =======  =========
   4          50,449   9,725
   3          45,397   9,380
   2          37,016   8,082
   =========  =======  =========

``LANES`` is therefore 4, its default. The gap to the estimate is left as it
is, because no logic is added to reach a size.

A slice takes each quad in ceil(4 / ``LANES``) passes (see *Pipeline*), so
without bank conflicts or line crossings it retires 1,000 / ceil(4 /
``LANES``) quads per thousand cycles. The requirement of one quad every 4 /
``LANES`` cycles is therefore met with 2 and 4 lanes but not with 3, which
would give 500 quads per thousand cycles against 750. With four lanes the
SRAM count, 4 x (16 + ``LANES``) + 9, is 89, and the throughput goals are
1,000 quads per thousand cycles for a slice and 4,000 for the top.

Ports and registers are listed in *Gatun-SSU Interface*. Integration rules for
the surrounding chip are in *Gatun-SSU Integration Notes*, and the
verification of the design in *Gatun-SSU Test Plan*.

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
and the MBIST start and status handshakes, all behind the ``ssu_sync``
wrapper.

Resets
------

Each reset (``rst_n``, ``presetn``, ``trst_n``) is an asynchronous active-low
input. ``rst_n`` and ``presetn`` each pass a two-stage synchronizer in their
own domain (``u_reset_core`` and ``u_reset_apb``), and every register of
``clk`` and ``pclk`` has a synchronous reset, because no ASAP7 scan flop has
an asynchronous reset. The synchronizer flops themselves are not reset, so
assertion and release each take two edges of the domain's clock. In
``scan_mode`` the synchronizers pass the port directly. Wide data registers
(request and result payloads, fill data, held APB fields, beat data) have no
reset. Each is qualified by a valid or state bit that has one.

The synchronized core reset reaches its loads through a tree of plain flops
without reset, so that no reset net crosses the die in one cycle. Every
destination is exactly three registers behind ``u_reset_core``, and all
registers of one level hold the same value in every cycle, so any copy of a
level can serve any load.

.. table:: Core reset tree

   =====  ===================================  ==============  =============================================
   Level  Register                             Region          Loads
   =====  ===================================  ==============  =============================================
   1      ``reset_root_q``                     south band      ``reset_north_q``, ``reset_column_q``
   2      ``reset_north_q``                    north band      ``cache_reset_north`` and the copies in
                                                               ``u_scache``
   2      ``reset_column_q``                   under slice 2   every other level 3 register
   3      ``cache_reset_north``                north band      ``u_mbist4``, its region registers, the cache
                                                               fail flags and the north band relays
   3      ``u_scache.reset_control_q``         north band      the shared cache's control
   3      ``u_scache.reset_readout_q``         north band      the readout, except its fill stages
   3      ``u_scache.reset_tag_q``             north band      the tag SRAM collar
   3      ``u_scache.g_data[r].reset_data_q``  beside data     the collar of data SRAM r
                                               SRAM r
   3      ``reset_south_q``                    south band      ``clk`` side of ``u_apb``, ``u_mbist_seq``
   3      ``reset_slice_q[k]``                 beside slice k  ``u_slice``\ k, result port k, miss queue k
                                                               and fill stage k of the shared cache, the
                                                               relays of the column (slice 1's copy)
   3      ``reset_west_q[k]``                  west strip      request port k and its hold register
   3      ``reset_test_q[k]``                  beside slice k  ``u_mbist``\ k, its region registers and
                                                               slice k's fail flags
   =====  ===================================  ==============  =============================================

The slice registers its ``rst_n`` input once more. An assertion or a release
of ``rst_n`` therefore reaches the registers of the top at the sixth ``clk``
edge after the port changes and those of the slices at the seventh, with one
cycle of uncertainty from the synchronizer. The tree delays the reset window
and never shortens it, so every ``clk`` register is in reset for as many
cycles as the port is low. The tree flops are ordinary scan flops without a
bypass, so in capture every region's reset comes from the scan load.

No port accepts a transfer while the logic behind it is in reset.
``req_ready``, ``res_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` are
registers that reset to 0, so they are low from the sixth ``clk`` edge after
``rst_n`` falls until the logic behind them has left reset. A transfer made
in the five cycles before is lost with the rest of the traffic. ``req_ready``
rises at the eighth ``clk`` edge after ``rst_n`` rises, one edge later with
the synchronizer's uncertainty. At power-up the same outputs hold their
power-up values until the sixth edge, which is why the L2 must ignore the read
port while ``rst_n`` is low. The ``pclk`` side sees through its synchronizer
that the ``clk`` side is in reset, so ``apb_pready`` falls up to three
``pclk`` edges after it, by the rule given in *Gatun-SSU Interface* (APB
Registers).

The TAP follows IEEE 1149.1. Its registers except the MBIST status copy are
asynchronous-reset flops (``DFFASRHQNx1``) cleared directly by ``trst_n``, so
the TAP is in Test-Logic-Reset at power-up even with ``tck`` stopped. The two
``tck`` synchronizers of the TAP, its status copy and the synchronizer of the
status acknowledge on ``clk`` have no reset. Their outputs are used only in ways
that leave every TAP output at its reset value until ``tck`` runs.

.. table:: Minimum reset lengths

   ============  =====================================  ==========================================
   Reset         Minimum low time                       Reason
   ============  =====================================  ==========================================
   ``rst_n``     64 ``clk`` cycles and 4 ``pclk``       One cycle in reset clears every ``clk``
                 cycles                                 register, since the tree keeps the
                                                        length. The ``pclk`` side needs up to 3
                                                        ``pclk`` cycles to see the ``clk`` side
                                                        in reset and restart the toggle pair.
   ``presetn``   4 ``pclk`` cycles and 64 ``clk``       2 synchronizer stages and one cycle in
                 cycles                                 reset on ``pclk``, then 3 ``clk`` cycles
                                                        for the ``clk`` side to see it and clear
                                                        its toggle before release.
   ``trst_n``    5 ns                                   asynchronous clear, ``tck`` may be stopped
   ============  =====================================  ==========================================

At the functional rate 64 ``clk`` cycles are 46.5 ns, longer than 4 ``pclk``
cycles (40 ns), so a reset held for 5 ``pclk`` cycles meets both minimums.

.. table:: A reset of one domain alone

   ===========  =================================================================
   Reset        Effect
   ===========  =================================================================
   ``rst_n``    Every ``clk`` register of both levels is cleared. Quads in flight
                are lost, tag lines of both cache levels become invalid, and
                every outstanding AXI burst is dropped (see *AXI Read Port*).
                After release the shared cache clears its tags in 256 cycles,
                and misses and the drain before an MBIST test wait until it is
                done. SRAM contents are kept but not trusted, so
                STATUS.descriptors lost is set and the descriptors must be
                written again. An APB access cut by ``rst_n`` alone completes
                once after the ``clk`` side leaves reset, with ``apb_pready``
                and ``apb_pslverr`` high. It is not executed after reset. A
                write takes place only if the ``clk`` side had applied it
                before the reset. An access
                that starts while the ``clk`` side is in reset waits and is
                executed normally after it. A running MBIST test stops, and
                its done and fail flags are cleared.
   ``presetn``  The ``pclk`` side of the APB slave returns to idle with
                ``apb_pready`` low. The ``clk`` side drops an access that it
                has not yet accepted, finishes one that it has (a write may
                take place), discards its acknowledge and clears its toggle.
                No access is replayed. Lookups, fills and the ``clk``
                registers (CTRL, STATUS, ATLAS_BASE) are not affected.
   ``trst_n``   The TAP enters Test-Logic-Reset, IR holds IDCODE and the
                MBIST_CTRL register clears. A ``trst_n`` before the ``clk``
                side has taken a start, which it does a few ``clk`` cycles
                after the ``tck`` edge that leaves Update-DR, may cancel it,
                and MBIST_STATUS busy shows whether the test runs. A test
                already started runs to its end, and its results stay
                readable.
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
request stage splits a quad into ceil(4 / ``LANES``) passes, and pass p
carries request lanes p x ``LANES`` to p x ``LANES`` + ``LANES`` - 1. Each
pass follows the one before it by one cycle through every stage, and the
result stage holds the earlier passes and sends the quad with its last one.
The pipeline is in order, and results leave in the order in which the quads
were accepted. The table gives the cycle in which each register stage is
valid, counted from the request register.

.. table:: Slice pipeline

   =====  ==============================  ===============================================
   Cycle  Register                        Logic ahead of it
   =====  ==============================  ===============================================
   0      request (or request queue       slice input ports
          head)
   1      descriptor SRAM output,         collar mux, SRAM read at the light index
          payload beside it
   2      descriptor and payload, two     ordered key of the reference depth
          entries
   3      scaled coordinates, fractions,  shift by tile size, half-texel offset, integer
          reference key                   and fraction split, bias add with saturation,
                                          a flag per axis for the tile's last texel
   4      texel addresses, with a spare   clamp to the tile, origin add, clamp to the
          entry                           atlas
   5      tag hit vectors                 four-port compare of the compare-line
                                          register against the 64 line tags
   6      bank read request               hit encode, miss hold, bank conflict schedule,
                                          address crossbar
   7      bank SRAM output                collar mux, SRAM read
   8      bank data, two entries          none
   9      texel per tap                   16-by-16 data crossbar
   10     half-compare bits, fractions    compare of the upper and of the lower 16 key
          and their product               bits of the reference with each texel key,
                                          fx x fy
   11     result                          pass bit from the halves, weight terms, sum
                                          and rounding to 8 bits
   =====  ==============================  ===============================================

A quad that hits every line it needs, has no bank conflict and crosses no line
edge reaches the result register 11 cycles after its request register, 12
cycles from its request pins to its result pins. The limit is 12 register to
register, and the spare cycle is kept for a split that placement may need.
With two lanes such a quad takes 13 cycles pin to pin, and the bank data of
its second pass is registered one cycle after that of the first.
The bilinear weights are formed in cycles 10 and 11 from the two 8-bit
fractions carried through the lookup, which keeps them out of the lookup's
side band.

The tag compare does not take its line from the cycle-4 register. A
compare-line register, loaded in the same cycle as the cycle-4 register with
the line of the next pass (or the first line of the next footprint), feeds the
compare directly. It is held in four copies, one per group of 16 slots, so
that no line flop drives more than 16 slot compares and no multiplexer stands
between the register and the compare. Assertions check that the copies agree
and that copy 0 holds the first line of a newly loaded footprint.

The 32-bit depth compare is split over cycles 10 and 11. Cycle 10 registers
three bits per tap: whether the function passes on the upper 16 key bits,
whether it passes on the lower 16 bits, and whether the upper halves are
equal. Cycle 11 takes the lower result when the upper halves are equal and
the upper result otherwise, which gives the full unsigned compare.

SRAM Read Rule
--------------

A fakeram's read data is valid on its output pins for exactly one cycle after
the read, and with ``ce_in`` low the pins carry undefined data. A read is
therefore issued only when the register behind it can take the data in the
next cycle. No stage relies on an SRAM output keeping its value through
back-pressure on the result port, a miss, a bank conflict, a line crossing, a
fill that wins a bank or a descriptor write. A read during a write of the same
address returns the old word.

The registers of cycles 2 and 8 each hold two entries, one of them the spare
for the read already in flight when a hold starts.

* A descriptor read is issued only if the cycle-2 register, after this
  cycle's departure and counting the read arriving now, holds at most one
  entry. The decision uses registered state only.
* A bank cycle waits in the read request register until it is issued. It is
  issued in a cycle with no fill beat in the write request register and in
  which the entries reserved in stage 8 (data held plus the read at the SRAM
  outputs), less the entry leaving stage 8 in that cycle, are at most one.
  Stage 5 sends a new bank cycle only into an empty read request register or
  in the cycle in which its read is issued.

Because the stage-8 decision is taken in the cycle of the read from the
occupancy of that cycle, one spare entry sustains one quad a cycle. An
assertion in the RTL checks that bank read data is always taken in the cycle
after its read.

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

A slice takes one-cycle configuration commands without a ready, so commands
must reach its pins at least 2 cycles apart. The result of closer commands is
undefined. A write is written into all ``LANES`` copies in one cycle, one
cycle after the command is at the pins. It takes the SRAM ports from lookups
for that cycle, and the lookup read is issued again in the next cycle. A read
returns lane 0's copy on ``cfg_rvalid`` and ``cfg_rdata`` exactly 4 cycles
after ``cfg_valid`` at the pins. Commands given while ``bist_en`` is high are
not executed on the SRAMs, and a read then returns undefined data.

Each quad sees either the old or the new descriptor, the same one in all its
lanes. For quads already inside a slice when the write arrives the order is
free, and a quad on the request pins 2 or more cycles after the write was on
the configuration pins uses the new word. With fewer than four lanes a write
is held while a quad is between its passes, so both passes see one version.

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

The tag array holds 64 lines in flops, each with an 18-bit line address, a
valid bit and a pending bit. It is fully associative with one compare port
per lane. The compare matches a slot whose valid or pending bit is set, so a
line is never allocated twice.

A lane's footprint covers 1, 2 or 4 lines. A quad takes K tag passes, K = 4
if any lane crosses both an x and a y line edge, 2 if any lane crosses one,
and 1 otherwise. The quad stays in the cycle-4 register for K cycles, and all
lanes step together. A lane with fewer lines is idle in the later passes, and
each tap belongs to the pass of its own line.

.. table:: Line compared in each tag pass

   ====  =======================================================
   Pass  Line of a lane
   ====  =======================================================
   0     (x0, y0)
   1     (x1, y0) if the lane crosses in x, otherwise (x0, y1)
   2     (x0, y1)
   3     (x1, y1)
   ====  =======================================================

A pass stays at stage 5 until every active lane's line is valid. A missing
line is allocated one per cycle, lowest-numbered missing lane first, and every
lane of the pass with the same line takes the same slot. The slot gets the
line address with pending set and valid clear, and the line takes the lowest
free miss table entry (there are ``LANES``, since only the held pass
allocates). Requests leave lowest entry first, at most one a cycle, under the
permit of *Slice Boundary*, so the requests of a pass leave in lane order. No
second request is made for a pending line.

The victim register holds one candidate slot, chosen in the cycle before it is
used. A slot is pinned while it is pending, while it is matched by the pass
held at stage 5, and while the bank cycle waiting in the read request register
reads it. The last set is recorded as the bank cycle enters that register and
is released when the read is issued, because the cycle can wait there after
its pass has left stage 5 for as long as stage 8 is full. A fill into such a
slot would otherwise return the new line's texels. An allocation takes the candidate only if it is not pinned in that
cycle, and otherwise waits one cycle. In a cycle with an allocation, or while
the candidate is pinned, the candidate moves to the next slot after it
(wrapping) that is neither pinned nor the candidate. Victims therefore go
round the slots in order. The order restarts at slot 0 after reset, an
invalidate and the end of an MBIST test. At most 12 slots are pinned (4
pending, 4 at stage 5 and 4 read by the waiting bank cycle), so a free slot
always exists.

The fill bus delivers one line at a time as its 16 half-rows in order (beat 0
to 15), possibly with gaps. Beat {row, half} carries texels 4 x half to
4 x half + 3 of that row and writes banks {row[1:0], 0 to 3} at entry
{slot, row[2], half}. A beat is written only if its line has a miss table
entry whose request has left and the beat is that entry's next expected one.
Any other beat is ignored, including a beat for a line that the slice has no
pending miss for and a repeated or out-of-order beat. A beat on the fill pins
in cycle f is written into the banks at the end of cycle f + 3, counting the
slice's boundary register. After beat 15 the line is valid, and its first read
is issued one cycle later at the earliest. A slice always accepts a fill beat.
A cycle with a fill beat to write issues no bank read, which makes a fill win
over a gather read of the same bank.

An invalidate (``cfg_invalidate``) makes the slice stop taking requests
(``req_ready`` low from 2 cycles after the command at the pins), let every
accepted quad finish, wait at least 5 cycles and until it is idle (no quad
inside, no miss outstanding, no fill pending), clear every valid and pending
bit and resume. ``cfg_busy`` is high from 2 cycles after the command until
the cycle after the tag clear, and ``req_ready`` rises one cycle after
``cfg_busy`` falls. A second ``cfg_invalidate`` during the sequence is
absorbed by it. The fall of ``bist_en`` starts the same sequence.

Protocol Rules from the Models
------------------------------

The miss and fill protocol was model-checked in Murphi before its RTL was
written (see *Gatun-SSU Test Plan*). The models led to these rules, which the
RTL follows.

* The victim is never a pending slot or a slot of the held pass, and no victim
  is taken before every line of the held pass has been compared once. The tag
  model as first written broke this. A crossing quad needed lines A and B with
  B valid in slot 0. A was compared and missed, then B was compared and hit
  slot 0, and in the same cycle slot 0 was taken as A's victim because the hit
  was not yet registered. A was filled into slot 0, and the quad read slot 0
  for both lines. The RTL compares every line of a pass in one cycle on entry
  to stage 5 and pins the matches, so the race cannot occur there. The rule
  must hold again if the compare is ever spread over cycles.
* An allocation is visible to the next cycle's victim decision of the same
  pass, so one line gets exactly one miss.
* A bank read is issued only if stage 8 has room counting every read already
  issued and not yet in stage 8.
* In the shared cache a miss for a line whose readout has started is not
  merged into that MSHR. It waits at the head of its queue until the MSHR is
  free and is then looked up again, normally as a hit with a second readout.
  The slice mask is frozen when the readout starts. A merge after the start
  made the late slice receive beat 1 without beat 0.
* A miss to a set held by any non-free MSHR of another line waits, and the
  set's tag is invalidated when an MSHR is allocated, before the first R beat
  of the new line can be written.

* The slots of a pass stay pinned for as long as the pass can still read
  them. In the RTL a bank cycle can wait in the read request register after
  its pass has left stage 5, so its slots are pinned until the read is issued
  (finding R2-7 of *Gatun-SSU Design Review*).

Banks and Conflicts
-------------------

Texel (x, y) of the line in tag slot s is stored in bank ``{y[1:0], x[1:0]}``
at entry ``{s[5:0], y[2], x[2]}``. The four taps of a footprint therefore
always read four different banks. Taps are numbered 4 x lane + tap. A tap
waits for a later bank cycle if a lower-numbered tap that is still waiting
needs the same bank at a different entry (a bank conflict). Taps that read the
same entry of a bank share the read. Each bank cycle of a pass goes down
stages 6 to 8 as its own item, and the cycle-9 register collects the taps of
every bank cycle and tag pass of a quad before it leaves. A half-row fill
writes four different banks in one cycle.

A bank's chip enable is asserted only in cycles in which that bank is read or
written, so that idle banks draw no access power. A bank cycle enables the
banks that its taps read, each once, and no other bank. A fill beat enables
only the four banks that it writes. Taps share a read only within one bank
cycle. A tap that waited behind a conflict therefore reads its entry again,
even if a tap of an earlier bank cycle of the same pass read that entry.

The banks hold each texel as its ordered key, not as its FP32 pattern. The
key is formed on the fill path, between the fill boundary register and the
fill write register, so the fill bus and the shared cache carry raw patterns
and the cycle-10 compare is a plain unsigned compare of two keys. MBIST
writes and reads the banks through the collar and does not see the mapping.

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

Every sender of the design uses the c - 2 case. The slice loads ``res_valid``
and ``miss_valid`` into its output registers only while its registered copy of
the ready is high, and the top's request port loads the west-edge register
only while its registered copy of the slice's ``req_ready`` is high. Each
receiver counts as follows, with a departure in the same cycle not credited.

.. table:: Permit of each receiver

   ======================  ==========================  ==========================================
   Receiver                Storage                     Ready in the next cycle while
   ======================  ==========================  ==========================================
   slice request queue     input register and 4        the queue has room for 4 more quads after
                           entries (6 with fewer than  this cycle's arrival and departure, no
                           four lanes)                 invalidate is in progress and ``bist_en``
                                                       is low
   top result port k       output register and 4       entries held, the output register and the
                           entries                     arrival of this cycle are at most 2
   shared cache miss       crossing register and 8     entries held (queue, crossing register and
   queue, slices 0 and 1   entries                     the arrival of this cycle) are at most 5
   shared cache miss       as above and one relay      entries held, relay included, are at most
   queue, slices 2 and 3   each way                    3
   ======================  ==========================  ==========================================

The relays on the miss bus of slices 2 and 3 add one cycle each way, so up to 5
transfers can follow a fall of the permit instead of 3. In general the bound
is 8 - 3 - 2 x LAG, with LAG the number of relay pairs. The miss permit is low
in reset and while the MBIST controllers run, but stays up during the drain
before a test. The lower bound of slices 2 and 3 only shortens their bursts of
misses, which the fill rate of one line every 16 cycles hides.

Top
===

Requests and Results
--------------------

The outer request and result ports use the usual valid and ready handshake
(a transfer in every cycle with both high). Request port k has no buffer of
its own. Its ``req_ready`` is a register that holds the slice's permit as it
was at the slice pins one cycle earlier, cleared while an MBIST test holds the
port. An outer transfer in cycle c loads the west-edge register, which is
valid at the slice pins in cycle c + 1 for exactly one cycle, so the slice
sees valid only two cycles after a permit (the c - 2 case). Every outer
transfer makes exactly one slice transfer, and nothing waits in the top. A
port's 288 payload bits enter slice k at its own height.

Result port k has an output register, which is also the top side of the
crossing, and four entries of 40 bits with 3-bit read and write pointers.
Every result from the slice is written into the entry at the write pointer,
also one that goes on to the output register in the same cycle, so the write
enables depend only on the slice's ``res_valid`` and the write pointer. The
output register loads when it is free (``res_valid`` low or ``res_ready``
high). It takes the slice's result directly when no entry is held and the
oldest entry otherwise, and the read pointer advances with each load. The
outer ``res_ready`` therefore only decides whether the output register loads
and the read pointer moves, and reaches no entry, pointer or permit. The
output register loads in five byte groups. Each group has its own registered
copy of ``res_valid``, reset and loaded exactly like ``res_valid``, and loads
while its copy is low or ``res_ready`` is high. ``res_ready`` then drives five
group enables, the ``res_valid`` register and the read pointer instead of one
enable over 40 flops, and the port behaves as with a single enable. The
outer ``res_valid``, ``res_vis`` and ``res_tag`` come from the output
register. They are held while ``res_valid`` is high and ``res_ready`` low, and
may change while ``res_valid`` is low. With the outer ``res_ready`` always
high a slice returns one result a cycle.

The port holds 5 results and gives the slice its permit by the count in
*Slice Boundary*, so at most 3 transfers follow a permit computed low and the
port never overflows. A write into a full set
of entries happens only with the output register free, and the oldest entry
is then read in the same cycle as the write at its index.

Results of one port leave in the order in which its quads were accepted, and
the order across ports is free. A hitting quad without conflicts or crossings
leaves the result port 14 cycles after the cycle in which its request port
accepted it.

.. table:: Latency port to port

   =====  ===================================================
   Cycle  Register
   =====  ===================================================
   0      transfer at the outer request port
   1      west-edge register, driving the slice pins
   2      slice request register (slice cycle 0)
   13     slice result register (slice cycle 11)
   14     result output register, driving the outer port
   =====  ===================================================

A slice at its limit of 12 cycles would give 15, within the 16 allowed.

Column Pipeline
---------------

Every control signal and bus that runs between the south band, the slices
and the north band passes one register in each region on its way, so that no
path crosses more than about two slice heights in one cycle. Relays that
serve the whole column stand near slice 1, halfway between the bands, and are
reset with slice 1's region. No multicycle exception is used.

.. table:: Registers on the buses of the column

   =============================  ==============================================  ==========================
   Path                           Registers                                       Cycles
   =============================  ==============================================  ==========================
   configuration command, clk     a chain up the east strip from slice 3 to       4 from execution to every
   side of ``u_apb`` to the       slice 0, and 1 to 3 delay stages at slices 1    slice's pins
   slices                         to 3
   ``cfg_rvalid``, ``cfg_rdata``  a relay near slice 1 and the receiving          2
   of slice 0 back                register in ``u_apb``
   ``cfg_busy``, ``cfg_idle``     one register per slice region, which ORs busy   5 - k from slice k
   back                           and ANDs idle with the region to its north
   request hold to the west-edge  a relay and one register per port               ``req_ready`` falls 3
   registers                                                                      cycles after a test starts
   hold, clear request, clear     a relay near slice 1 and a north band register  2 each way, 1 for the AXI
   busy, idle, AXI error between  (the AXI error has the relay only)              error
   south band and shared cache
   ``atlas_base`` to the read     a relay and a north band copy, without reset    2
   address
   controller start, fail clear   a relay and a register in each controller's     2
   and capture                    region
   controller done back           a relay and a south band register               2
   miss bus of slices 2 and 3     a relay each way                                1 each way
   fill bus                       a chain of the four north-edge registers down   slice k gets a half-row k
                                  the east strip, slice 0 first                   cycles after slice 0
   =============================  ==============================================  ==========================

The order in which slices see the buses is therefore fixed.

* A configuration write or invalidate reaches all four slices in the same
  cycle, 4 cycles after the ``clk`` side of ``u_apb`` executes it. The data
  registers of slices 1 to 3 load 1 to 3 cycles before the valid arrives and
  hold, because two commands are always more than 4 cycles apart at the top
  (each needs a full toggle handshake through two synchronizers). A read goes
  to slice 0 only, and its answer is in ``u_apb`` 10 cycles after the read
  executes. The relay's data register loads in every cycle, and ``u_apb``
  takes the data only with the relay's valid, which comes in the same cycle
  as the data of the read. Slice 0's ``cfg_rvalid`` then drives one flop
  instead of 28 enables.
* A fill half-row reaches slice k k cycles after slice 0. Every bit of a
  half-row moves through a stage together and the bus has no ready, so the
  fill protocol is unchanged. A slice can see its fill pins change while its
  ``fill_valid`` is low, when a half-row for a slice further south passes.

Shared Cache
------------

``u_scache`` holds 256 direct-mapped lines of 256 bytes (64 KB). A line's set
is ``L[7:0]`` and its tag is ``L[17:8]``, held with a valid bit (bit 10) in
the 256x32 tag SRAM. Row r of a line is stored in data SRAM r at the set's
entry. The tag SRAM's contents survive ``rst_n``, so the tags are cleared by a
sweep after every reset.

Each slice's misses enter a crossing register and an eight-entry queue whose
head is a register. One request is granted a cycle, round-robin over the four
heads from the slice after the last one granted, while no tag lookup is in
flight, no tag clear is pending or running and no MBIST controller runs. A
head is eligible in one of two cases:

* merge: an MSHR holds the same line in a state from REQUEST to READY. The
  slice is added to that MSHR's slice mask and the head leaves without a
  lookup.
* lookup: no MSHR other than a FREE one holds the same set, and an MSHR is
  free. The head leaves and a lookup reads the tag, compares it in the next
  cycle and, on a miss, writes the set's tag invalid.

A head that is neither waits without blocking the other slices. A head is not
granted in the cycle after it became the head, nothing is granted in the cycle
after a lookup, and a granted head leaves its queue one cycle after the grant.
Lookups that follow each other are therefore granted every 4 cycles, merges of
different slices one a cycle and merges of one slice one every 3 cycles. None
of these limits throughput, since the fill bus takes 16 cycles a line.

.. table:: MSHR states

   ===========  ===========================================  ================================
   State        Meaning                                      Leaves when
   ===========  ===========================================  ================================
   FREE         unused                                       a lookup allocates it
   REQUEST      miss, read address not yet presented         it is loaded into the AR register
   ISSUE        presented on AR, ARID is the MSHR index      AR handshake
   WAIT         burst outstanding                            its eighth beat is written
   VALIDATE     line complete in the data SRAMs              its tag write gets the tag port
   READY        shared-cache hit, or line validated          the readout takes it
   READOUT      line being sent on the fill bus              its row 7 is read, then FREE
   ===========  ===========================================  ================================

An MSHR is allocated for a hit as well, so a readout also holds its set. The
tag port serves one user a cycle, in this order: lookup read, lookup
invalidate, VALIDATE writes (lowest MSHR first), tag clear. The read address
is prepared one cycle ahead from the lowest-numbered MSHR in REQUEST.

The readout takes READY MSHRs round-robin by index and sends one line at a
time. It reads row 0 to 7, one row every other cycle, and sends each row as
half 0 (texels 0 to 3) and then half 1, so ``fill_beat`` runs from 0 to 15 in
order. A beat write into the same data SRAM takes precedence, and the read
moves one cycle later, which leaves a gap on the fill bus. The slice mask is
taken when the readout starts, and ``fill_valid[k]`` is high only for slices
in it. The first half-row is at slice 0's pins 4 cycles after the readout
starts. The shared cache and the AXI port can deliver one line every 16
cycles, which matches the fill bus.

The 256 tags are cleared by a sweep, one word a cycle, after ``rst_n``, after
an invalidate and after every MBIST test. A sweep waits until every MSHR is
FREE and no lookup is in flight. Arbitration is held from the cycle after the
clear is requested, so no MSHR is allocated and no merge made meanwhile. Every
MSHR that is not FREE moves on without a grant, so the wait is bounded by the
bursts already issued. Misses that arrive meanwhile queue under the permit
rule and are served after the sweep. A second invalidate during a sweep causes
one more sweep.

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

Every AXI handshake signal is sampled and changed only in cycles with
``m_axi_aclken`` high. ``m_axi_rready`` is a register, low in reset and high
from the first enabled cycle after it. R beats of different IDs may
interleave. Each accepted beat is registered and written one cycle later into
data SRAM j at the set's entry, where j is its MSHR's beat count, so beat j of
an ID's burst is row j of the line. An RRESP other than OKAY, or an RLAST that
disagrees with the beat count, sets the sticky STATUS.AXI error bit, and the
data is used as returned. A beat whose ID names an MSHR that is not in WAIT is
dropped and also sets STATUS.AXI error, so an L2 that kept a burst across
``rst_n`` is visible.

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
* ``apb_prdata`` changes only in the cycle in which ``apb_pready`` rises, and
  reads 0 after a write, a failed access or an access cut by ``rst_n``.
  ``presetn`` reaches the slave through two synchronizer stages and clears
  it, so it reads 0 from the third rising ``pclk`` edge of the reset until
  the first transfer after the reset completes.
* Until that third rising edge the reset has not reached the slave, and its
  outputs follow its earlier state, or its power-up state at power-up. An
  access set up while the slave is still leaving ``presetn`` counts, for the
  rules of ``rst_n``, as starting when the slave takes it up.
* A transfer cut by ``presetn`` is dropped and never replayed. A transfer cut
  by ``rst_n`` alone completes once after the ``clk`` side leaves reset, with
  ``apb_pready`` and ``apb_pslverr`` high, and is not executed after reset. A
  write answered so takes place only if the ``clk`` side had applied it before
  the reset.

An access takes 5 to 7 ``pclk`` cycles from ``apb_penable`` to
``apb_pready``. A descriptor read waits for slice 0's answer, 10 ``clk``
cycles after it executes, which adds at most one ``pclk`` cycle. A write to
DESC reaches every slice 4 ``clk`` cycles after it executes, far sooner than
its ``apb_pready`` returns through the ``pclk`` synchronizer, so a quad
accepted after that ``apb_pready`` sees the new descriptor. From the start of
an MBIST test to its end, CTRL and DESC accesses answer ``apb_pslverr`` with no
effect.

An invalidate (CTRL bit 0, or the end of an MBIST test) sends
``cfg_invalidate`` to all four slices in one cycle and the clear request to
the shared cache. The ``clk`` side holds it for at least 12 cycles, which
covers the command chain to the slices, the slices' own 2 cycles to raise
``cfg_busy`` and the merged busy chain back. STATUS.invalidate busy is
therefore high for at least 13 cycles, and until no slice reports
``cfg_busy`` and the shared cache has finished its sweep. A request that
arrives during an invalidate is kept and issued once the first one ends,
because a slice must not get a second invalidate while one is in progress.

TAP
---

The TAP follows IEEE 1149.1 on ``tck`` with an asynchronous ``trst_n``. The
instruction register has 4 bits and resets to IDCODE. The block has no pads,
so it has no boundary-scan register. Its instructions are listed in
*Gatun-SSU Interface*. The MBIST start crosses into ``clk`` through a
synchronizer reset by ``rst_n``. The status crosses into ``tck`` by a
four-phase request and acknowledge (*Memory built-in self-test*, TAP
instructions).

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

Each controller drives a collar bus (enable, chip enable, write enable, 8-bit
address, one background data bit, a compare flag and a clear) from its output
registers. The bus is registered once per level, by the controller at the top
and by the slice's boundary registers in a slice, and the collar applies it
to its macro in the cycle in which it arrives. In the cycle after a read with
the compare flag set, the collar compares the read data with the background
bit. The expected word is a solid background, so the compare checks that the
word is all ones or all zeros. A mismatch sets the macro's sticky fail flag.

A test is started from the TAP (MBIST_CTRL with a nonzero mask at
Update-DR), by any set of controllers at once, and runs in these steps.

#. The TAP holds its start request level with the mask. The ``clk`` side
   synchronizes it with ``ssu_sync`` (reset by ``rst_n``) and takes a rising
   edge as a start, only when no test runs and the mask is nonzero. For the
   first three cycles after ``rst_n`` the ``clk`` side only samples the
   level, so a request left from before the reset never starts a test.
#. Start. The done bits of the selected controllers are cleared, their fail
   flags are cleared in their regions, busy is set, STATUS.MBIST running rises
   and the request that offers MBIST_STATUS rises 14 cycles after the start is
   seen. Every outer
   ``req_ready`` falls 3 cycles after the start.
#. Drain. After 16 cycles the sequencer waits until every slice reports
   ``cfg_idle``, the shared cache is idle (queues empty, no lookup, every
   MSHR FREE, no R beat in its register, no tag sweep pending or running,
   readout and fill registers empty) and no invalidate is busy. A test
   started during the tag sweep that follows ``rst_n`` therefore runs only
   after the sweep has ended. Miss permits stay up during the drain, because
   a slice holding a quad on a miss that it has not yet sent can only drain
   once the miss is accepted.
#. Run. The selected controllers start together, 2 cycles after the drain
   ends, and raise ``bist_en`` of their collars. The shared cache takes no
   miss while they run. Each controller sends one cycle of clear, 2,560
   operations one a cycle, and 8 cycles with ``bist_en`` still high, so that
   the last compare reaches the fail flag.
#. End. The fail flags of the selected controllers are captured from the
   collars 3 cycles after the run ends, into registers in the region of their
   memories. An invalidate of both levels is issued and STATUS.descriptors
   lost is set, whichever controllers ran. Once the invalidate has ended,
   busy falls, the done bits of the selected controllers are set, requests
   are accepted again and MBIST_STATUS is published. The done bits of the
   other controllers keep their values.

The fail flags are published only at the start (cleared) and at the end of a
test, so a status read during a test shows the flags of the start. Done bits
and fail flags stay until the next start of their own controller or ``rst_n``,
so a test of some controllers leaves the results of the others readable. Quads
already accepted complete with correct results, and no request is accepted
during the test. While ``bist_en`` is high a slice issues no functional SRAM
access, and when it falls the slice clears its tags. The descriptors must be
written again before the next lookup.

The march takes 2,560 cycles (1.86 us) after the drain; with its clear and its
compare tail a controller runs 2,570 cycles, and a test with a drain of one
cycle holds busy for 2,859 cycles (2.08 us), as *Memory built-in self-test*
(Schedule) counts them. The schedule's power peak is all five controllers
running at once.

Scan
====

Scan is full scan, except the TAP and its ``tck`` registers, which hold the
test mode. Scan flops are inserted after the floorplan, stitched by location
after the first global placement and stitched again on the legal placement.
Each slice has eight chains of exactly equal length, and its scan outputs are
driven straight from the chain tails. Each of the top's 32 chains is one
slice chain plus a share of the top's own flops, in one piece ahead of the
slice, one behind it, or both. The shares are cut within 20 flops of their
mean, so every chain is within 2% of the mean by construction. Each top
``scan_in`` enters and each top ``scan_out`` leaves through an AND with
``scan_en``, so a top scan output is 0 outside shift. The chains, lockup
latches and the chain description are given in *Scan*.

A chain passes a lockup latch (``DLLx1``) wherever it enters or leaves a slice
and wherever it changes clock. No other scan hop is longer than 30 um. Clock
gates are ``ICGx1`` cells behind the ``ssu_clock_gate`` wrapper, with SE tied
to ``scan_en``.

In the capture mode only one of ``clk`` and ``pclk`` is pulsed in each capture
cycle, and the capture-mode constraints time each clock alone. A capture that
pulsed both would time the asynchronous crossings as if they were
synchronous.

The SRAMs are tested by MBIST, not by scan. So that their functional inputs
are still observed, each collar holds an 8-bit observation register. In
``scan_mode`` it loads the XOR fold of the macro's inputs after the collar mux
on every ``clk`` edge, whatever ``rst_n`` does, where input bit i of ``{wdata,
addr, we, ce}`` goes to bit i mod 8. Outside ``scan_mode`` the reset clears
it, and otherwise it holds. ``scan_mode`` is tested ahead of the reset so that
the case analysis of the ``mbist`` mode, with ``scan_mode`` at 0, removes the
path from the test bus through the fold. A single stuck input still flips one
observed bit. In ``scan_mode`` the wrapper's read data returns this register
repeated to the word width, so the registers behind the SRAMs (among them
cycles 2 and 8) load known, scan-controlled values.

``scan_mode`` is static in operation, but a pulse of it during a lookup has a
defined outcome, by which the collars are checked at the ports. A register
behind an SRAM that loads in a cycle with ``scan_mode`` high takes the
observation register in place of the read data. A bank read taken by the
cycle-8 register in such a cycle gives each of its taps, as its texel key, the
observation register of its bank repeated to 32 bits, and the quad's
visibility is formed from those keys by the normal compare and filter. For a
hitting quad without conflicts or crossings the read data is at the SRAM
outputs in cycle 9 of the latency from port to port (slice cycle 7, see
*Requests and Results*). The reset clears every observation register, so a
bank read taken in the first cycle with ``scan_mode`` high after ``rst_n``
gives every tap the key 0, whatever the power-up state and the captures before
the reset. An earlier cycle with ``scan_mode`` high would load the fold first.
With ``rst_n`` high the bypass of the reset synchronizers leaves every reset
inactive.

Flop Budget
-----------

A top chain holds one slice chain and a 1/32 share of the top's flops, so
with F\ :sub:`s` flops in a slice and F\ :sub:`t` at the top every top chain
holds (4 F\ :sub:`s` + F\ :sub:`t`) / 32 flops. The limit of 1,500 a chain
is held with margin by keeping that figure at most 1,450, which allows at
most 10,200 flops a slice and 5,600 at the top.

The first stitch held about 11,650 flops a slice and 7,990 at the top, 1,706
a chain. These changes brought the counts under the budget, and none of them
removes function:

* The two-entry skid buffer of each request port is gone. Under the permit
  handshake the outer ``req_ready`` is the registered copy of the slice's
  permit, and an outer transfer goes straight into the west-edge register
  (about 2,300 flops).
* The cycle-8 register has one spare entry, as the SRAM read rule needs,
  instead of two. The read is decided in the cycle in which it is issued,
  from that cycle's occupancy, so one spare sustains one quad a cycle.
* The collar's observation register is 8 bits instead of up to 32, and the
  collar no longer registers the test bus, which each level registers once.
  This left 11 flops a collar (744 fewer a slice).

.. table:: Flops per level

   =========  ======  ========================================================
   Level      Flops   Run
   =========  ======  ========================================================
   slice      10,032  scan flops of the placement of commit 0c0dfed, 8 chains
                      of 1,254
   top        5,279   scan flops of the same placement, besides 4 held ``tck``
                      flops and 65 lockup latches
   top chain  1,419   (4 x 10,032 + 5,279) / 32, measured 1,399 to 1,435
   =========  ======  ========================================================

The placement of commit 0c0dfed stitched the RTL of commit ad5f895. The top
RTL of commit 055b519 adds 49 registers (reset copies, the result port's
valid copies and the readout's one-hot row select), and its synthesis holds
5,542 registers of every kind, 58 under the top's budget. The slice figure
leaves 168 flops of room. Of the slice's growth since the first budget, 216
flops are the compare-line copies, 32 the split depth compare and 64 the slot
record of the waiting bank read.

Floorplan and Physical Design
=============================

Top Floorplan
-------------

The top is one column of four slices in R0, slice 0 at the north, between a
north band and a south band. Every gap between slices, between a slice and a
band and between a slice and the west or east die edge is a channel of at
most 12 um.

.. table:: Top regions

   ==========  ================================================================
   Region      Contents
   ==========  ================================================================
   north band  the eight 256x256 SRAMs in two rows of four as mirrored pairs
               around a shared pin channel, their collars in the channels, the
               tag SRAM at the east end of the upper row, and east of it the
               cache column with the L2 port registers at the north edge, the
               MSHR control under them and the queues, readout and ``u_mbist4``
               below
   west strip  ``u_reqdist`` in a lane at the die edge, port k's pins and
               registers at slice k's height
   east strip  ``u_rescol`` in a lane at the die edge and the result pins at
               each slice's height. The fill, miss and configuration buses run
               south from the north band here to the east end of each slice's
               north edge.
   channels    ``u_mbist0`` to ``u_mbist3`` against the south edge of their
               slice, clock buffers
   south band  ``u_apb``, ``u_tap``, reset synchronizers, clock entry at the
               middle of the south edge, scan pins
   ==========  ================================================================

The MSHR states and lookup (``u_scache.u_ctrl``) stand directly under the L2
port registers, because ``m_axi_aclken`` reaches all 24 MSHR state registers
with 306 ps left after its input delay. For the same reason the L2 handshake
pins (``m_axi_aclken``, ``m_axi_arvalid``, ``m_axi_arready``,
``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid``, ``m_axi_rlast`` and
``m_axi_rresp``) take the 8 um at the west end of the L2 pin range, over the
MSHR states and the tag SRAM, and the address and data pins take the rest.
The tag SRAM is flush with the top of the upper SRAM row, with its pins
facing the cache column, so the tag lookup is beside the MSHR control.

Each data SRAM's collar takes the outer half of the rows on its own side of
the pin channel. The collar's read compare and the readout's select bit for
that SRAM stand along its read pins, and the rest of the collar along its
write and address pins. The middle 4 um of each pin channel belongs to no
unit, which leaves rows beside the pins for the readout's merge of the data
SRAM outputs. The port units of the strips keep to a lane of 4.32 um at the
die edge, and the rest of each side channel is left to the logic and wires
that run along the column.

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

The mean cell area is an estimate for a mix of about one flop in four. A 2:1
core of 24,240 um\ :sup:`2` is 220 by 110 um. The floorplan script sets the
outline from the synthesized netlist instead (cell area with the growth of the
scan flop swap, plus 6%, plus the macros, over 0.63, at 2:1). The second
placement of the slice by the flow (52,768 synthesized cells) gave a die of
218.5 by 111.5 um at 62.9% utilization. A row of eight banks is 67 um long and 42 um
high without its pin channels, so the two rows take about 67 by 84 um of the
core and leave room for the crossbars between them.

The die is the slice width plus two 12 um channels, 244 um wide. A single
row of eight 256x256 SRAMs (266 um) would not fit that width, so the north
band holds two rows of four (133 um by 168 um without the pin channel). The
die height is four slices (440 um), five channels of at most 12 um, the north
band (about 190 um) and the south band, about 700 um in all.

Placement
---------

Placement at both levels ends with the scan stitch on the legal placement,
setup repair with no extra margin and a final detailed placement, so the
placed timing report counts sizing and buffering. Hold is repaired only after
the clock tree is built.

At the top the units are guided by placement regions during global placement
and released after it, because legalization would otherwise keep every other
cell out of their rows. The regions follow the data flow: request port k on
the west strip and result port k on the east strip at slice k's height, the
fill, link and miss relays of slice k at its north-east corner, controller k
and its region registers in the channel under slice k, the shared cache and
``u_mbist4`` in the north band, and ``u_apb``, ``u_tap``, ``u_mbist_seq`` and
the reset synchronizers in the south band. The column relays stand in the
channel between slices 1 and 2. The bands are sized from their content at
50% density and at least 5.4 um. The stock placement halo around the slices
is set to 0, because a 10 um halo would fill the 11.88 um channels.

Global placement keeps every cell that is not a member of a region out of all
regions. Cells that no rule names therefore join the region of the cells that
they connect, in up to four passes, where those lie in one region or in one
group of neighbouring regions (a data SRAM's collar regions, or the L2 port,
MSHR control and cache regions), and the region with most connections wins.
Nets of more than 32 pins are not counted, and a cell on a data SRAM's read
pins counts for that SRAM's read compare. Cells between two groups stay
outside every region.

At the top, hold repair waits for the clock tree, and the setup repair at
placement runs without the hold margin and without its final pass. With the
slices' clock pins leading by their insertion (see *Clock Tree*), that pass
placed hold buffers on setup paths that share an endpoint. After repair every
SLVT cell goes back to LVT where its own worst path and those of its drivers
keep 20 ps of slack, and stays SLVT otherwise.

.. table:: Placed timing (slow corner, estimated wires, ideal clocks)

   =====  =========  ============  =======================================
   Level  Setup WNS  Utilization   Run
   =====  =========  ============  =======================================
   slice  +27.9 ps   62.1%         slice placement with the flow of commit
                                   0acd4fb
   top    -116.9 ps  not recorded  top placement of the work for commit
                                   1013af0 (run 4, working tree)
   =====  =========  ============  =======================================

Every failing endpoint of that top run (46, TNS -2.66 ns) is a scan path timed
in ``func``: the entry lockup latches into the slices' ``scan_in`` pins, whose
capture clock carries the slice's insertion as a lead, and hops into flops of
the north band. No D pin, output or functional slice input fails, and the
worst functional endpoint has +19.5 ps.

Layers and Power
----------------

Slices route signals on M1 to M6 and take power on M6. The top routes
signals up to M7 and may cross the slices on M7. M8 and M9 carry power only.
The top's grid has M7, M8 and M9 straps and is fed from bumps on a 50 um
grid, VDD and VSS in a checkerboard. The slice's supply pins are the pads
where the top's M7 straps cross its M6 straps: 20 by 20 pads of 0.544 by
0.288 um for each supply, on a 10.8 um pitch from the slice's origin, VSS at
1.976 um and VDD at 2.648 um. The top sets the offset of its M7 straps from
the slices' placement so that a strap stands on every pad, and all slices
stand on one column of that pitch. The drop analysis draws a hardened
block's current at its pin shapes, so with the whole M6 straps as pins it
drew each slice's current at the ends and middle of each strap, up to
8.7 um of M6 away from the nearest M7 strap. The die
holds 5 by 14 bumps with every 16 um pad on it. Each bump is modelled as three
feed points across its pad on each M9 strap under it, and the M8 and M9 straps
are sized for about 3 W/mm\ :sup:`2` over the bank rows.

Static drop is held to 3% per rail in total, shared as 0.5% inside the slice
and 2.5% at the top, because the drops of the two levels add. It is checked
at 1.25 times full-rate gather power and at the MBIST peak, with the SRAMs at
1.8 mW (256x32), 0.8 mW (64x28) and 5.5 mW (256x256). A slice's SRAMs then
draw 32 mW at full rate (40 mW at 1.25 times), and the top's 45.8 mW.

Clock Tree
----------

Each slice's clock pin is at the middle of its south edge. Before the top's
tree is built, the slice clock pins and the top's SRAM clock pins are taken
off ``clk``, and the top's registers are put behind one root buffer
(``BUFx16f``) at the clock entry. The tree below that buffer is built with a
skew bound of 40 ps, and ``pclk`` and ``tck`` get trees of their own. A
register more than 40 um from its leaf buffer then moves to a leaf at most
half as far whose arrival is within 10 ps of its own leaf's, and a tree
buffer whose loads see more than 65 ps on the placement estimate takes the
next larger size.

The slices get a repeater trunk of their own from the clock entry. A
``BUFx16f`` in the channel under each slice drives the next one up and a tap
(``BUFx12f``) for that slice's pin, and the trunk is routed on M6 and M7, the
only layers free over a slice. The slice's timing views are written from the
routed slice with its tree propagated, so every arc carries the slice's
insertion, and the mean insertion of its registers is read from a file beside
the views. The root of the top's register tree takes delay buffers
(``BUFx4f``) until the top's register mean is within 10 ps of the latest slice
pin's arrival plus that insertion. Each slice pin then takes delay buffers
until it is at most 6 ps earlier than the top's register mean less the
slice's insertion, so that the slices' registers and the top's arrive
together. These are SLVT ``BUFx16f`` cells, because they stand in for trunk
and must scale from SS to FF as the trunk does. After routing, the ECO stage
reads each slice pin at SS and FF on the extracted wires and adds or takes out
delay buffers so that the worse of its two misses is smallest. The slice's own
tree is built on its ``clk`` pin with the same skew bound, after its SRAMs are
taken off the clock. Skew is held to 60 ps within a slice and 120 ps across
the hierarchy.

Until the tree is built, the functional constraints give each slice clock pin
a lead equal to the slice's mean register insertion, read from a file beside
the views, so that placement times the boundary as the tree will build it.
The lead is removed before the tree is built, and the constraints are read
again once it stands.

Every SRAM is clocked from an early branch, about 50 ps ahead of the
registers that drive it, so its 50 ps input hold needs no buffers, and its
read path, which ends in a register, absorbs the difference. Once the tree
stands, each branch buffer (``BUFx12f``) is hung on the tree net that brings
its clock pins nearest the register mean less 50 ps, with a price on
distance. At the top, clock pins within 20 um share a branch, which gives
five (each mirrored pair of data SRAMs, whose clock pins face one pin
channel, and the tag SRAM alone). A top branch takes its tree net, within
150 um, through a second ``BUFx12f`` beside the net's driver, and takes delay
buffers while its pins arrive more than 10 ps early. In the slice each of the
20 SRAMs has a branch of its own, and no tree net drives more than three
branch buffers.

The two registers of each slice boundary crossing are held within 20 ps of
each other at the fast corner, checked in flat timing. These paths then need
almost no hold buffers.

Every pin of the clock network is held to a transition of 85 ps at the slow
corner. This covers tree buffers and inverters, clock gates and muxes, and the
clock pins of registers, latches, SRAMs and slices. The limit is set for all
clocks by ``set_max_transition -clock_path`` in each level's interface
constraints, so the layout flow reads it with the other constraints.

Sign-off allows 60 ps at clock pins at the typical corner. At input slews of
10 to 80 ps and loads that give 20 to 80 ps at the typical corner, the slower
edge of the tree cells' transition tables is 1.3 to 1.6 times as long at the
slow corner, and 1.5 times for the large buffers (``BUFx10`` to ``BUFx24``)
that make up most of the tree. The wire adds a share that is the same at every
corner, so a routed clock pin scales by less. The slice of run S13 has its
slowest register clock pin at 32.8 ps at the typical corner and 43.9 ps at the
slow one, 1.34 times. The rule takes 1.4, and 60 ps times 1.4 is rounded up to
85 ps. A pin whose slew comes mostly from its wire can pass 85 ps at the slow
corner and still exceed 60 ps at the typical one, so sign-off's own limit is
checked as well. The kit characterizes its cells for input slews of 5 to 320
ps and the SRAM views for clock slews of 9 to 227 ps at every corner, so both
limits lie well inside every table. The same 85 ps applies at the typical and
fast corners, where it cannot bind first, because the fast corner's tables are
0.7 to 0.8 times the typical ones.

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
   Throughput      1,000 quads per thousand cycles a slice, 4,000 at the top
   Scan            at most 1,450 flops a top chain against the limit of 1,500
   Static drop     0.5% slice, 2.5% top
   Skew            60 ps slice, 120 ps hierarchy
   Clock slew      85 ps at SS on every clock-network pin, 60 ps at TT at
                   clock pins
   Threshold       SLVT at most 28% of cells
   ==============  ==============================================================


Timing Constraints
------------------

Each level has one constraint file per mode, which sets the clocks and the
case analysis and reads the level's interface file (clock-path slew limit,
derates, drivers, loads and port delays by interface). Cells and nets are
derated by 5%, and the SRAMs by 10%, because their Liberty views hold one
table for every corner.
The top's functional-rate modes also read its reset file. No blanket false
path and no clock group is used.

.. table:: Case analysis by mode

   ===========  ===============================================  =====================================
   Mode         Slice                                            Top
   ===========  ===============================================  =====================================
   ``func``     ``scan_mode``, ``scan_en``, ``bist_en`` at 0,    ``scan_mode``, ``scan_en`` at 0,
                the ``bist_en`` register at 0                    the controllers' ``bist_en``
                                                                 registers at 0
   ``shift``    ``scan_mode``, ``scan_en`` at 1                  ``scan_mode``, ``scan_en`` at 1
   ``capture``  ``scan_mode`` at 1, ``scan_en`` at 0             ``scan_mode`` at 1, ``scan_en`` at 0
   ``mbist``    ``scan_mode``, ``scan_en`` at 0, ``bist_en``     ``scan_mode``, ``scan_en`` at 0
                at 1
   ``jtag``     not a slice mode                                 ``scan_mode``, ``scan_en`` at 0
   ===========  ===============================================  =====================================

Case analysis stops at a register, so ``func`` also holds the registers that
only test modes change. The slice's ``bist_en`` register loads only the
``bist_en`` port, and the top's controllers keep their ``bist_en`` outputs at
the reset value while no test runs, which ``func`` assumes. Without these
cases the collars' test side would be timed as functional logic. The scan
flops have only a QN output, so the case is set to 1 on QN. The slice's repair
after the clock tree frees the ``bist_en`` port and register, so that the test
bus paths of the ``mbist`` mode are repaired with the functional ones. Each
top ``scan_in`` and ``scan_out`` passes an AND with ``scan_en`` (see *Scan*),
so every top mode with ``scan_en`` at 0 holds them at 0 and times no chain
against a scan port. The slice's scan outputs come straight from the chain
tails, because its timing view is made in ``func``, where an output held at 0
would have no arc and would leave the top's exit lockup latches without an
arrival in every mode. In the slice's own ``func`` the chain tails are timed
against the scan port budget. The MBIST selection at the top is controller
state, not a port, so the top's ``mbist`` and ``jtag`` modes leave the
controllers free and carry the functional constraints otherwise. The crossings
between the top's clocks are bounded in every mode with ``set_max_delay
-ignore_clock_latency`` and have their hold check cut: ``pclk`` to ``clk``,
``clk`` to ``pclk`` and ``tck`` to ``clk`` at 727 ps, because each feeds a
synchronizer or a register qualified by one, and ``clk`` to ``tck`` at 2,000
ps, because the done and fail flags it carries are stable from 9 cycles
before the status request rises until the copy has loaded them, or the
request is raised again. In ``func``, ``mbist`` and ``jtag`` the asynchronous reset
ports are bounded the same way, ``rst_n`` and ``presetn`` at 727 ps and
``trst_n`` at 2,000 ps. In ``shift`` and ``capture`` they are ordinary inputs
at 40% of their clock, since ``scan_mode`` takes them past the synchronizers.

The slice's port budgets are derived from the crossing between two registers.
Every slice port has a register on each side with only a wire between (the
top's register, a channel of at most 12 um, and the slice's register within
about 20 um of its pin). The path has one period less the setup uncertainty,
727 - 25 = 702 ps. Each side needs a clock-to-output of 50 to 70 ps, a port
buffer of about 20 ps, a few ps of wire and a setup of about 40 ps, about
100 ps on the top side and 70 ps inside. Where both wires are alike the period
is split evenly, 351 ps rounded to 350. The north buses and the slice's
``rst_n`` come from the north and south bands over up to about 510 um of
repeated wire, about 250 ps at SS on top of the register, so the top gets 70%
of the 702 ps (490 ps) and the slice keeps 212 ps, still three times what its
side needs. Minimum delays are 0, because the two registers of a crossing are
held within 20 ps of each other at FF.

.. table:: Slice port budgets (input and output delay)

   ==================================  ===================  ===================
   Ports                               ``func``, ``mbist``  ``shift``, ``capture``
   ==================================  ===================  ===================
   ``req_*`` (west)                    350 ps               40% of 10 ns
   ``res_*`` (east)                    350 ps               40% of 10 ns
   ``miss_*``, ``fill_*``, ``cfg_*``   490 ps               40% of 10 ns
   (north)
   ``bist_*`` (south)                  350 ps               40% of 10 ns
   ``rst_n`` (south)                   490 ps               40% of 10 ns
   ``scan_*`` (south)                  350 ps               40% of 10 ns
   ==================================  ===================  ===================

Every mode's constraint file loads ``constraints/sdc_guard.tcl`` first and
brackets its constraints with ``sdc_guard::begin`` and ``sdc_guard::end``.
Between them, a port, pin, cell, net, clock or library-cell list that a
constraint names stops the read with an error if it matches nothing, or if
one pattern of the list matches nothing on its own; without the guard the
timer only warns, and the constraint holds nothing. The registers that the
case analysis names are found by their RTL variable (``register_pins
bist_en_q QN`` in the slice, ``register_pins u_mbist?.bist_en QN 5`` at the
top), which takes the register's cell whatever tag synthesis gives its kind
and stops unless the count matches. The hand-off constraints carry the same
guard.

Timing Models
~~~~~~~~~~~~~

The top's flow and sign-off time each slice through the slice's timing
model, and chip integration receives a model of each level (``make
handoff``). Each model, at SS, TT and FF, is held to flat timing of the same
routed netlists and sign-off parasitics under the same port constraints
(the ``func`` hand-off constraints, port budgets from the clock at the port,
no port drivers), a top with its slices' netlists and parasitics in place.
Every arc class (setup and hold of each input, late and early clock to
output of each output, the min and max clock tree path) agrees within 5 ps
at every port. This is tighter than 5 ps or 1% of the arc, whichever is
larger. ``scripts/check_model.py`` judges it in ``make signoff`` (the
slice's views that the top reads, and both hand-off models) and in ``make
handoff``.

The models are written from the parasitics that the sign-off extracts
(``flow/extract.tcl``), and their clock tree path arcs carry the
constraints' derates (``flow/clock_tree_arcs.tcl``), because the model
writer leaves the derates out of them. Its delay arcs are also written
without derates; the instantiating level's derates apply to them as to any
cell, which is how flat timing sees them.

Verification
============

Reference Model
---------------

A Python model of the lookup arithmetic and the atlas layout comes with the
design, with a self-test of values worked out by hand from the rules. It
writes the directed and random quad vectors used by both testbenches.

Atlas Content
-------------

The testbenches and the reference model use one atlas content, served for any
atlas base. The texel at (X, Y) is the 32-bit pattern below, with all
arithmetic modulo 2\ :sup:`32`::

   h = X * 0x9E3779B1 + Y * 0x85EBCA77 + 0x165667B1
   h = h ^ (h >> 15)
   h = h * 0x2C1B3C6D
   h = h ^ (h >> 12)
   texel = 0x3E000000 + (h & 0x01FFFFFF)
   if (h >> 28) == 0: texel = texel | 0x80000000

Texels are floats in [0.125, 0.5), about one in sixteen negated. Texel (0, 0)
is 0x3E6D8125. No texel is a zero, an infinity or a NaN, and no negative texel
has a magnitude of 2 or more, so bit 30 of a negative texel's key never
changes. The single compares that the reference model writes cover such
texels, and each testbench checks its own compare against them. The last
phase of the slice testbench's depth run replaces this content with the
full-range content of *Gatun-SSU Test Plan* (Slice Testbench), whose texels
range over all 32-bit patterns and include these special values, and sends
them through the fill path, the banks and the compare of the slice. The slice
is invalidated before the content changes and again before it changes back.


The testbench runs, the protocol models and the project's check scripts are
described in *Gatun-SSU Test Plan*.
