====================
Gatun-SSU Interface
====================

This manual gives what is seen at the ports and registers of the top
``gatun_ssu`` and of the slice ``ssu_slice``. The arithmetic that turns a
lookup into a visibility, and the timing rules referred to below, are in
*Gatun-SSU Specification*. Every port of both levels is synchronous to the
clock named in its row, and every bus is little-endian (lane or port 0 in the
lowest bits).

Top Ports
=========

Port k (0 to 3) of the request and result buses occupies the slice fields
shifted by k, for example ``req_u[64k+63:64k]`` and ``res_vis[32k+31:32k]``.
Within a port, lane l of ``req_u`` and ``req_v`` is at ``[16l+15:16l]``, of
``req_depth`` at ``[32l+31:32l]``, of ``req_light`` at ``[6l+5:6l]`` and of
``res_vis`` at ``[8l+7:8l]``.

.. table:: Top ports

   ======================  =====  =====  =======  ==================================================
   Port                    Dir    Width  Clock    Function
   ======================  =====  =====  =======  ==================================================
   ``clk``                 in     1      none     core clock, 727 ps
   ``rst_n``               in     1      async    core and AXI link reset, active low
   ``pclk``                in     1      none     APB clock, 10 ns
   ``presetn``             in     1      async    APB reset, active low
   ``tck``                 in     1      none     TAP clock, 40 ns
   ``trst_n``              in     1      async    TAP reset, active low
   ``req_valid``           in     4      clk      a quad is offered on port k
   ``req_ready``           out    4      clk      port k takes a quad in this cycle if valid is high
   ``req_u``               in     256    clk      u of each lane, UNORM16
   ``req_v``               in     256    clk      v of each lane, UNORM16
   ``req_depth``           in     512    clk      reference depth of each lane, FP32 pattern
   ``req_light``           in     96     clk      light index of each lane
   ``req_tag``             in     32     clk      8-bit tag of each port, returned with the result
   ``res_valid``           out    4      clk      a result is offered on port k
   ``res_ready``           in     4      clk      the receiver takes the result in this cycle
   ``res_vis``             out    128    clk      visibility of each lane, 0 to 255
   ``res_tag``             out    32     clk      the request's tag
   ``m_axi_aclken``        in     1      clk      this ``clk`` cycle ends on an L2 clock edge
   ``m_axi_arvalid``       out    1      clk      read address valid
   ``m_axi_arready``       in     1      clk      read address ready
   ``m_axi_arid``          out    3      clk      MSHR index
   ``m_axi_araddr``        out    40     clk      ``atlas_base + line * 256`` modulo 2\ :sup:`40`
   ``m_axi_arlen``         out    8      clk      7
   ``m_axi_arsize``        out    3      clk      3'b101
   ``m_axi_arburst``       out    2      clk      2'b01 (INCR)
   ``m_axi_arcache``       out    4      clk      4'b0011
   ``m_axi_arprot``        out    3      clk      0
   ``m_axi_rvalid``        in     1      clk      read data valid
   ``m_axi_rready``        out    1      clk      read data ready
   ``m_axi_rid``           in     3      clk      ID of the beat
   ``m_axi_rdata``         in     256    clk      one row of eight texels, texel c at ``[32c+31:32c]``
   ``m_axi_rresp``         in     2      clk      response, anything but OKAY sets STATUS.AXI error
   ``m_axi_rlast``         in     1      clk      last beat of the burst
   ``apb_psel``            in     1      pclk     APB3 select
   ``apb_penable``         in     1      pclk     APB3 enable
   ``apb_pwrite``          in     1      pclk     APB3 write
   ``apb_paddr``           in     12     pclk     byte address
   ``apb_pwdata``          in     32     pclk     write data
   ``apb_prdata``          out    32     pclk     read data
   ``apb_pready``          out    1      pclk     transfer complete
   ``apb_pslverr``         out    1      pclk     transfer failed
   ``jtag_tms``            in     1      tck      TAP mode select
   ``jtag_tdi``            in     1      tck      TAP data in
   ``jtag_tdo``            out    1      tck      TAP data out, changes on the falling edge
   ``scan_en``             in     1      clk      scan shift enable
   ``scan_mode``           in     1      static   scan test mode
   ``scan_in``             in     32     clk      chain inputs
   ``scan_out``            out    32     clk      chain outputs
   ======================  =====  =====  =======  ==================================================

Request and Result Ports
------------------------

A quad is transferred on port k in every cycle in which ``req_valid[k]`` and
``req_ready[k]`` are both high. ``req_ready[k]`` is a register that follows
slice k's permit one cycle late. It is low from the sixth ``clk`` edge after
``rst_n`` falls until the slice has left reset, while the slice is busy with
an invalidate or its queue is full, and from 3 cycles after the start of an
MBIST test to 3 cycles after its end. A quad accepted in the five cycles
after ``rst_n`` falls is lost with the rest of the traffic.

A result is transferred in every cycle in which ``res_valid[k]`` and
``res_ready[k]`` are both high, and ``res_vis`` and ``res_tag`` are held
unchanged until then. While ``res_valid[k]`` is low they may change. Results
of a port leave in the order in which its quads were accepted. A hitting quad
without bank conflicts or line crossings leaves 14 cycles after its request
was accepted when ``res_ready`` is high.

AXI Read Port
-------------

Every AXI handshake signal is sampled and changed only in ``clk`` cycles with
``m_axi_aclken`` high. At most eight reads are outstanding, one per ARID. R
beats of different IDs may interleave, and beat j of a burst is row j of the
line. ``m_axi_arvalid`` and ``m_axi_rready`` are low from the sixth ``clk``
edge after ``rst_n`` falls until the core has left reset. Before that, and
at power-up, they hold their previous or power-up values. The L2 port must be
reset with ``rst_n`` and ignore the read port while ``rst_n`` is low, and a
burst outstanding at reset must never be delivered afterwards. A beat for an
ARID with no burst outstanding is dropped and sets STATUS.AXI error.

Slice Ports
===========

All slice ports are on ``clk`` and are registered inside the slice, except
``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``, which the scan
stitch connects. The request, result and miss interfaces use the permit
handshake of *Gatun-SSU Specification* (section Slice Boundary). A transfer
takes place in every cycle in which valid is high, and the sender may raise
valid in cycle c only if ready was high in cycle c - 2. The fill,
configuration and MBIST buses have no ready.

.. table:: Slice ports

   ======================  =====  ===========  =========================================================
   Port                    Dir    Width        Function
   ======================  =====  ===========  =========================================================
   ``clk``                 in     1            core clock
   ``rst_n``               in     1            synchronized reset from the top, registered once more
   ``req_valid``           in     1            a quad arrives
   ``req_ready``           out    1            registered permit
   ``req_u``, ``req_v``    in     64 each      lane l at ``[16l+15:16l]``
   ``req_depth``           in     128          lane l at ``[32l+31:32l]``
   ``req_light``           in     24           lane l at ``[6l+5:6l]``
   ``req_tag``             in     8            returned with the result
   ``res_valid``           out    1            a result leaves
   ``res_ready``           in     1            registered permit from the top
   ``res_vis``             out    32           lane l at ``[8l+7:8l]``
   ``res_tag``             out    8            the request's tag
   ``miss_valid``          out    1            a line request leaves
   ``miss_ready``          in     1            registered permit from the shared cache
   ``miss_line``           out    18           line address ``{Y[11:3], X[11:3]}``
   ``fill_valid``          in     1            a fill beat for this slice
   ``fill_line``           in     18           line of the beat
   ``fill_beat``           in     4            ``{row[2:0], half}``, half 0 is texels 0 to 3
   ``fill_data``           in     128          texel i of the half-row at ``[32i+31:32i]``
   ``cfg_valid``           in     1            one-cycle descriptor command
   ``cfg_write``           in     1            the command is a write
   ``cfg_addr``            in     6            light index
   ``cfg_wdata``           in     28           descriptor word
   ``cfg_rvalid``          out    1            read data of lane 0's copy is valid
   ``cfg_rdata``           out    28           read data
   ``cfg_invalidate``      in     1            one-cycle command, drop every tag line
   ``cfg_busy``            out    1            an invalidate is in progress
   ``cfg_idle``            out    1            nothing in flight, no miss outstanding, queue empty
   ``bist_en``             in     1            collars select the controller
   ``bist_ce``             in     1            controller chip enable
   ``bist_we``             in     1            controller write enable
   ``bist_addr``           in     8            address, 64-deep macros act on 0 to 63 only
   ``bist_data``           in     1            background bit, replicated over the word
   ``bist_cmp``            in     1            compare this read's data in the next cycle
   ``bist_clear``          in     1            clear the fail flags
   ``bist_fail``           out    16 + LANES   sticky flags, ``[15:0]`` banks, ``[16+l]`` descriptor
                                               copy of lane l
   ``scan_en``             in     1            scan shift enable
   ``scan_mode``           in     1            scan test mode
   ``scan_in``             in     8            chain inputs
   ``scan_out``            out    8            chain outputs
   ======================  =====  ===========  =========================================================

The slice behaves at these ports as follows.

.. table:: Slice port timing

   ==============================  ============================================================
   Event at the pins               Response
   ==============================  ============================================================
   ``rst_n`` rises                 ``req_ready`` rises 2 cycles later
   ``rst_n`` low                   ``req_ready``, ``res_valid``, ``miss_valid`` and
                                   ``cfg_rvalid`` low from the third cycle of reset
   ``cfg_valid`` with              all copies written 1 cycle later; a quad on the request pins
   ``cfg_write``                   2 or more cycles after the command uses the new word, and a
                                   read of the same light 2 or more cycles after it returns
                                   the new word
   ``cfg_valid`` without           ``cfg_rvalid`` and ``cfg_rdata`` exactly 4 cycles later
   ``cfg_write``
   two configuration commands,     at least 2 cycles apart, otherwise the result is undefined
   ``cfg_invalidate`` included
   ``cfg_invalidate``              ``req_ready`` low and ``cfg_busy`` high from 2 cycles
                                   later until the slice is idle and the tags are clear
   ``bist_en`` high                no functional SRAM access, ``req_ready`` low,
                                   configuration commands not executed
   ``bist_en`` falls               the tags are cleared, as by an invalidate
   ``bist_*`` command              acts on the macros one cycle later (boundary register)
   fill beat                       written 3 cycles later if its line is pending and it is the
                                   next beat, otherwise ignored
   ==============================  ============================================================

``res_vis``, ``res_tag``, ``miss_line`` and ``cfg_rdata`` hold their last
values while their valid is low. ``cfg_idle`` is a register, high when the
request queue and every stage are empty, no miss is outstanding and no fill
is pending. The fill bus sends the 16 beats of a line in order, possibly with
gaps, and one line at a time. Slices 1 to 3 can see their fill pins change
while ``fill_valid`` is low, as half-rows for slices further south pass.

APB Registers
=============

Registers are 32 bits wide at byte addresses. An access to any other address,
including an address that is not a multiple of 4, completes with
``apb_pslverr`` high and has no effect, and so does a write to ID. Bits not
listed read 0. Every transfer has wait states while it crosses into ``clk``
and back, 5 to 7 ``pclk`` cycles from ``apb_penable`` to ``apb_pready`` and up
to one more for a read of DESC.
``apb_pready`` is low while the ``clk`` side is in reset. It may still rise
at the first three rising ``pclk`` edges after the ``clk`` side has entered
reset, which happens at the latest at the seventh ``clk`` edge after ``rst_n``
falls, and is low from the fourth such edge until the ``clk`` side has left
reset.
From the start of an MBIST test to its end, accesses to CTRL and DESC answer
``apb_pslverr`` with no effect.

.. table:: Register map

   ============  ==================  ========  ===========  ==============================================
   Address       Name                Access    Reset        Content
   ============  ==================  ========  ===========  ==============================================
   0x000         ID                  RO        0x0A550001   block identity
   0x004         CTRL                W         0            writing 1 to bit 0 invalidates both cache
                                                            levels, and reads return 0
   0x008         STATUS              RO, W1C   0x00000002   see below
   0x00C         ATLAS_BASE_LO       RW        0            ``[31:8]`` hold atlas base bits 31:8,
                                                            ``[7:0]`` read 0
   0x010         ATLAS_BASE_HI       RW        0            ``[7:0]`` hold atlas base bits 39:32
   0x100 + 4n    DESC[n], n 0 to 63  RW        none         descriptor of light n in ``[27:0]``
   ============  ==================  ========  ===========  ==============================================

.. table:: STATUS

   ====  ==================  ======  ========================================================
   Bit   Name                Access  Meaning
   ====  ==================  ======  ========================================================
   0     invalidate busy     RO      an invalidate of both cache levels is in progress
   1     descriptors lost    W1C     set by ``rst_n`` and at the end of every MBIST test
   2     MBIST running       RO      a test holds the SRAMs
   3     AXI error           W1C     an R beat had a response other than OKAY, an RLAST
                                     that disagreed with the beat count, or an ID with no
                                     burst outstanding
   ====  ==================  ======  ========================================================

A write to DESC[n] goes to all copies in every slice, and reaches all four
slices in the same cycle. A read of DESC[n] returns the copy of lane 0 in
slice 0. Writing 1 to CTRL bit 0 keeps STATUS.invalidate busy high for at least
13 ``clk`` cycles. After a second such write during an invalidate it stays
high until the last sweep has ended. The shared cache's tag sweep after
``rst_n`` does not set it. The reset values are those after ``rst_n``.
``presetn`` alone does not change any register.

The caches are not coherent with L2. The atlas in L2 and ATLAS_BASE may be
changed only while no lookup is in flight, and CTRL bit 0 must then be
written before the next lookup. Otherwise lines cached before the change are
used.

TAP Instructions
================

The instruction register has 4 bits and holds IDCODE after Test-Logic-Reset.

.. table:: Instructions

   ==========  ==============  ======  ===============================================================
   IR          Register        Length  Content
   ==========  ==============  ======  ===============================================================
   4'b0001     IDCODE          32      0x0A550001
   4'b1000     MBIST_CTRL      5       start mask for controllers 0 to 4 (0 to 3 slices, 4 top). An
                                       Update-DR with a nonzero mask starts them.
   4'b1001     MBIST_STATUS    95      ``[0]`` busy, ``[5:1]`` done of controllers 0 to 4,
                                       ``[94:6]`` fail flags of macros 0 to 88
   others      BYPASS          1       0
   ==========  ==============  ======  ===============================================================

.. table:: MBIST fail flag index (LANES = 4)

   ==============  ===================================================
   Index           Macro
   ==============  ===================================================
   20k + m         slice k, bank m (m 0 to 15)
   20k + 16 + l    slice k, descriptor copy of lane l
   80 + r          shared cache data SRAM r (r 0 to 7)
   88              shared cache tag SRAM
   ==============  ===================================================

A start clears the done bits and fail flags of the controllers in its mask
only. Its end sets the done bits of those controllers and loads their fail
flags. The done bits and fail flags of every other controller keep their
values through the test, until the next start of their own controller or
``rst_n``, which clears them all. The ``clk`` side publishes the status word
only at the start of a test (busy set, the selected done bits and fail flags
cleared) and at its end (busy clear, results set), so MBIST_STATUS shows no
flag found during a test before the test ends. For example, a start of
controller 4 alone (mask bit 4) after a test of all five controllers reads
busy 1 and done ``01111`` (bits 5:1, controller 4 first) with the slices' fail
flags unchanged while it runs, and busy 0 and done ``11111`` after it.

Requests That Meet
==================

The table gives the outcome wherever requests meet on one address or
resource. Where the order is free, either order is correct and the
testbench must accept both.

.. table:: Outcomes

   ===================================  ==========================================================
   Case                                 Outcome
   ===================================  ==========================================================
   Two slices miss one line             One MSHR, one AXI read and one readout with a valid for
                                        each slice that joined before the readout began. A slice
                                        that misses after that waits until the readout ends and
                                        is served by a later readout from the shared cache. The
                                        order of the two misses is free.
   A slice misses a line twice          One miss request. The second quad waits on the same fill.
   A miss whose shared-cache set is     The miss is held at the head of its queue until the set
   held for another line                is free, without holding the other slices' misses. The
                                        line in flight completes and is read out first.
   A fill and a gather read on one      The fill write wins. No bank read is issued in a cycle
   bank                                 with a fill beat to write, and the read waits one cycle.
   Two lanes on one bank                Same entry: one read serves both. Different entries: a
                                        bank conflict, and the later lane is served in a later
                                        cycle.
   Interleaved R beats of two IDs       Each beat is written as row j of its ID's line, so the
                                        order is free.
   A fill for a line not pending in     The slice ignores it.
   the slice
   Descriptor write during lookups      Each quad sees the old or the new descriptor, the same in
                                        all its lanes. Order is free for quads inside the slice
                                        when the write arrives. A quad accepted after the write's
                                        ``apb_pready`` sees the new descriptor.
   Descriptor write and a lookup read   The write takes the SRAM port, and the lookup read is
   in one cycle                         issued again in the next cycle.
   Invalidate during fills              Requests stop, the fills and readouts in flight complete,
                                        quads held on them finish with that data, and then every
                                        tag of both levels is cleared. STATUS.invalidate busy is
                                        high until both levels are clear. A second invalidate
                                        while one is in progress clears the tags once more.
   MBIST start with traffic in flight   Requests stop 3 cycles after the start. Miss permits stay
                                        up until the slices and the shared cache have drained, so
                                        accepted quads complete with correct results before
                                        ``bist_en`` rises. After the test both cache levels are
                                        invalid and STATUS.descriptors lost is set.
   APB and TAP read MBIST status        Both only read. STATUS.MBIST running and MBIST_STATUS
                                        busy come from one bit, and MBIST_STATUS follows it by
                                        the status request and acknowledge, so it may lag by up
                                        to 9 ``tck`` edges taken outside Test-Logic-Reset. A read
                                        while a test runs shows the flags as published at its
                                        start.
   APB access cut by ``rst_n`` alone    Completes once after reset ends, with ``apb_pready`` and
                                        ``apb_pslverr`` high. A write takes place only if the
                                        ``clk`` side had applied it before the reset.
   APB access cut by ``presetn``        Dropped and never replayed. A write takes place only if
                                        the ``clk`` side had applied it before the reset.
   Results of different ports           The order is free.
   ===================================  ==========================================================
