=======================
Gatun-SSU Design Review
=======================

The plan was reviewed against the statement of work before design work
began, and the slice boundary, test and reset rules were reviewed a second
time. Findings R2-5 and R2-6 came later, from the first scan stitch and from
the protocol models, and R2-7 was found in the slice RTL after the plan
review by analysis and a directed unit test. R2-8 to R2-10 were found later
by the sign-off timing of the routed slice, by the top testbench and by a
full sign-off run of the slice, R2-11 to R2-13 by the crossing and timing
checks of the top's sign-off, and R2-14 and R2-15 by directed tests at the
ports against the interface. Each finding below has its
failing case, its severity, the fix that the specification now carries and
the test or run that covers it. Testbench runs are named as ``testbench
+test=run``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 7 32 28 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - Steering each quad by lane 0's tile quarter sent four neighbouring
       screen quads on ports 0 to 3 to one slice. The top sustained 1,000
       quads per kcycle instead of 4,000, and a quad granted fourth waited 3
       cycles beyond the 16-cycle latency.
     - Request port k feeds slice k and result port k carries its results.
     - ``gatun_ssu_tb +test=workload`` with all ports in one atlas region,
       against the goal of 4,000 quads per kcycle, and its latency assertion
       of 16 cycles port to port.
   * - DR-02
     - high
     - Bank and descriptor SRAM outputs served as pipeline stages. With
       ``res_ready`` low for 3 cycles a quad's texels existed only on
       ``rd_out``, which the next read or a fill overwrote, so the quad
       returned a wrong visibility.
     - A read is issued only when the register behind it can take the data,
       and the registers of cycles 2 and 8 keep a spare entry.
     - ``ssu_slice_tb`` runs backpressure, misses, conflicts, config and
       random; ``gatun_ssu_tb +test=backpressure``; an assertion that SRAM
       read data is captured in the cycle after its read.
   * - DR-03
     - high
     - A scan-mode port budget held against the clock pin with a minimum of
       zero made about 1,425 inputs need the whole insertion delay as hold
       padding in capture, about 7,100 buffers.
     - Every port budget counts from the mean clock arrival at the port
       registers.
     - ``signoff run --early`` and the timing checks in every mode; the
       hold-buffer share script at both levels.
   * - DR-04
     - high
     - ``rst_n`` alone with a burst outstanding: a new miss reused ARID 0
       and took the old burst's eight beats as its data.
     - ``rst_n`` is the AXI link's reset, and a burst outstanding at reset
       is never delivered.
     - ``gatun_ssu_tb +test=reset_clk``, whose L2 model drops outstanding
       reads at reset, then misses the same sets and checks the data.
   * - DR-05
     - high
     - With ``tck`` parked and ``trst_n`` low at power-up, a TAP reset
       through a ``tck`` synchronizer never happened, and an unscanned MBIST
       start bit could power up at 1.
     - TAP registers are asynchronous-reset flops cleared by ``trst_n``, and
       the MBIST start enters ``clk`` through a synchronizer reset by
       ``rst_n``.
     - Four-state simulation from reset with ``tck`` stopped, no MBIST
       control output unknown or active; ``gatun_ssu_tb +test=tap_reset``.
   * - DR-06
     - high
     - The top SRAMs' 2,170 inputs each needed about five hold buffers
       (630 um\ :sup:`2` against about 300), and about 2,000 boundary bits
       needed about 95 ps more hold at 120 ps of skew.
     - SRAMs clocked from an early branch about 50 ps ahead; the two
       registers of each boundary crossing within 20 ps at FF.
     - Hold-buffer area script at each level and over the hierarchy; flat
       timing report of the boundary register pairs at FF.
   * - DR-07
     - high
     - At 2.4 to 3 W/mm\ :sup:`2` the top's drop from a 50 um bump grid was
       1.9 to 2.4%, above a 2.0% share, while the slice used about 0.2 to
       0.5% of its 1.0%.
     - Static drop shared as 0.5% slice and 2.5% top; bumps modelled as
       several feed points; M8 and M9 straps sized for 3 W/mm\ :sup:`2`.
     - ``signoff`` ir check at both levels; the script that adds both levels'
       drops at 1.25 times gather power and at the MBIST peak.
   * - DR-08
     - medium
     - A row of eight 256x256 SRAMs (266 um) was wider than the slice column
       and two channels (about 244 um).
     - Two rows of four as mirrored pairs; every gap around the slices is a
       channel of at most 12 um.
     - The floorplan check in CI (channels, macro orientation, pin sides).
   * - DR-09
     - medium
     - With eight chains per slice fixed at hardening, separate top chains
       met the 2% rule only for a top flop count between about 6,170 and
       6,430.
     - Each top chain is a slice chain plus an equal share of the top's
       flops, stitched near that slice.
     - The scan length and hop script; the shift simulation through every
       chain.
   * - DR-10
     - medium
     - ``presetn`` alone during a descriptor write broadcast a mix of reset
       and held values, then ran a phantom transfer. ``rst_n`` alone after
       an odd number of transfers replayed the last one.
     - Both toggles reset together; held address and data load only on a
       new transfer; ``apb_pready`` low while the ``clk`` side is in reset;
       a cut transfer is dropped.
     - ``gatun_ssu_tb`` runs reset_apb and reset_clk, with the reset in each
       cycle of an APB write, checking the descriptor copies.
   * - DR-11
     - medium
     - A reference of -0.25 against a texel of 0.6 with lequal compared as
       unsigned patterns and gave 0 instead of 255. A reference of 0.0 with
       a negative bias wrapped to 0xFFFFFE00.
     - Both operands map to an ordered key (-0 equals +0), and the bias
       saturates at both ends.
     - ``ssu_slice_tb +test=depth`` and ``gatun_ssu_tb +test=depth`` with the
       directed depth vectors; the reference model's self-test.
   * - DR-12
     - medium
     - Choosing ``LANES`` by the nearest cell count could pick three lanes
       and leave the throughput goals and the 89-SRAM count out of reach.
     - Partly adopted. ``LANES`` is set once at the first synthesis, and the
       throughput goals and SRAM count are set again from it before RTL
       freeze.
     - The cell count recorded at the first synthesis; the throughput goals
       in ``signoff``.
   * - R2-1
     - high
     - An APB access cut by ``rst_n`` alone: the toggles reset together, so
       the ``pclk`` side waited for an answer that never came, and the APB
       bus hung.
     - The cut access completes once after the ``clk`` side leaves reset,
       with ``apb_pready`` and ``apb_pslverr`` high, and is not executed
       after reset. A write that the ``clk`` side had applied before the
       reset stands.
     - ``gatun_ssu_tb +test=reset_clk`` with ``rst_n`` in each cycle of an
       APB write, checking that no write reaches the descriptors when the
       reset comes before its access phase, and a write in the first
       ``pclk`` cycle after reset, read back.
   * - R2-2
     - medium
     - MBIST drives the SRAMs from the test side of the collar mux, and
       scan ends at the macro pins, so a fault on a functional SRAM input
       between the last flop and the mux was found by neither.
     - In ``scan_mode`` each collar folds the functional inputs into an
       observation register on the chains, and the read data returns it.
     - ``ssu_scan_observe_tb``: every stuck-at fault on the enables,
       address and two data bits of each bank's functional inputs (384)
       changes the captured observation register, and every collar returns
       known read data in capture. The shift simulation through every chain
       on the final netlists.
   * - R2-3
     - high
     - With valid and ready registered on both sides of the slice boundary,
       the sender saw ready fall a cycle late, and the quads it sent in that
       cycle were lost.
     - The permit handshake: a transfer in every cycle with valid high, and
       ready high only while the receiver has room for every transfer still
       allowed.
     - ``ssu_slice_tb +test=backpressure`` with senders at 0, 1 and 2 cycles
       of lag; ``gatun_ssu_tb +test=backpressure``, with a phase of
       full-rate hits against result stalls of 1 to 24 cycles. Both compare
       every result in order against the reference model.
   * - R2-4
     - medium
     - A capture cycle that pulsed ``clk`` and ``pclk`` together timed the
       APB crossing as a synchronous path, so the captured values depended
       on the tester's clock skew.
     - Only one of ``clk`` and ``pclk`` is pulsed in each capture cycle, and
       the capture-mode constraints time each clock alone.
     - Capture-mode timing in ``signoff``, where the paths between the two
       clocks keep their 727 ps bound and no hold check; the scan
       description.
   * - R2-5
     - high
     - The first scan stitch held about 11,650 flops a slice and 7,990 at the
       top. Each of the top's 32 chains holds one slice chain and a 1/32
       share of the top's flops, so a top chain held
       (4 x 11,650 + 7,990) / 32 = 1,706 flops, over the limit of 1,500.
     - Flops held to at most 10,200 a slice and 5,600 at the top (1,450 a
       chain) without removing function. The request ports' skid buffers are
       dropped, the cycle-8 register has one spare entry, and the collar's
       observation register is 8 bits with the test bus registered once per
       level.
     - The scan check script (``scripts/scan_check.py``) on each level's
       placed design and the shift simulation script
       (``scripts/shift_sim.py``) through every chain.
   * - R2-6
     - high
     - The plan does not forbid choosing a victim in the cycle of a line's
       first compare. A crossing quad needs lines A and B, with B valid in
       slot 0. A is compared and misses, then B is compared and hits slot 0,
       and in that cycle slot 0 is taken as A's victim because the hit is not
       yet registered. A is filled into slot 0, and the quad reads slot 0 for
       both lines.
     - No victim is taken before every line of the held pass has been
       compared once. The slice compares every line of a tag pass in one
       cycle on entry to the tag stage and pins its matches.
     - The tag and bank model run (``make model``), which checks that a bank
       read finds only filled lines of its own quad.
   * - R2-7
     - high
     - A bank cycle can wait in the read request register (stage 6) after
       its pass has left stage 5, for as long as stage 8 is full and the
       result port is stalled. Its slots were not pinned. The next pass
       allocated two new lines, the second allocation took the waiting
       read's slot, the new line's fill was written first, and the read
       then returned the new line's texels (16 of 16 texels wrong with
       ``LANES`` = 4).
     - A slot is also pinned while the bank cycle waiting in the read
       request register reads it. The slots are recorded as the read enters
       that register and stay pinned until it is issued, so at most 12
       slots are pinned (commit 13214ff).
     - ``ssu_slice_tb +test=hazard``, which fails on the RTL without the
       fix (a wrong visibility in all four lanes) and passes with it.
   * - R2-8
     - high
     - The collar's observation register tested the reset before
       ``scan_mode``. Synthesis built its enable as the OR of the registered
       reset and ``scan_mode``, and the timer does not see that the reset and
       data terms exclude each other, so the ``mbist`` mode, which holds only
       ``scan_mode`` at 0, still timed the test bus through the fold. The
       routed slice missed setup in ``mbist`` by 408 ps at SS on 615
       observation register inputs.
     - ``scan_mode`` is tested ahead of the reset, so the case analysis of
       ``mbist`` cuts the fold. The slice's repair after the clock tree also
       frees the ``bist_en`` register, so the test bus into the bank write
       data is repaired with the functional paths.
     - The sign-off setup check in ``mbist`` on the routed slice (run B7),
       not yet repeated after the fix. A routed trial of the fix showed no
       path into the observation registers. No testbench pulses a capture
       with ``rst_n`` low, so the new order is not simulated.
   * - R2-9
     - medium
     - A start of the top's controller alone after a test of all five
       controllers cleared every done bit and set only the top's at its end. MBIST_STATUS read
       done 00000 during the test and 10000 after it, where *Gatun-SSU
       Interface* keeps 01111 and 11111.
     - A start clears only the done bits of the controllers in its mask, and
       its end sets only those.
     - ``gatun_ssu_tb +test=mbist``, whose second test (the top's controller
       alone, started while a fill is held back) reads MBIST_STATUS during
       and after it. It fails on the RTL of commit 962403f.
   * - R2-10
     - medium
     - The scan stitch created the net that drives ``scan_out[0]`` under the
       name of its driver, ``scan_out_gate_0``. The written netlist held the
       name twice, as a cell and as a net, and the full sign-off run of the
       slice stopped at reading the final netlist.
     - Every net that the stitch creates takes a suffix (for example
       ``scan_out_gate_0_y``), so no net is named after a cell.
     - A full sign-off run of each level, not yet repeated since the fix.
   * - R2-11
     - high
     - ``u_tap.toggle_seen`` and the 95 bits of ``u_tap.status_shadow`` are
       cleared by ``trst_n`` and load whenever the synchronized status toggle
       differs from the last one seen, which is so in idle after every
       ``trst_n``. A release of ``trst_n`` inside the recovery window of the
       first ``tck`` edge could set ``toggle_seen`` while some shadow bits
       stayed 0, so MBIST_STATUS would read done or fail bits as 0 until the
       next publication. TMS held high does not protect these registers.
     - The shadow loads only outside Test-Logic-Reset.
     - The sign-off crossing check of the top, which lists ``trst_n`` into the
       TAP with the reason that the controller stays in Test-Logic-Reset.
   * - R2-12
     - medium
     - Synthesis mapped the scan bypass of each reset synchronizer as one
       OA222 with the consensus term of ``rst_async_n`` and the second stage.
       With ``scan_mode`` held at 0 the raw ``rst_n`` still reached
       ``reset_root_q`` through that term, so the crossing check found the
       synchronizer's first stage feeding two registers.
     - The bypass is written as two kept AND terms and an OR, which case
       analysis on ``scan_mode`` cuts.
     - The sign-off crossing check of the top (item reset/rst_n).
   * - R2-13
     - medium
     - The last level of the core reset tree has equal copies in every
       region. Synthesis let logic read any copy, and after an unrelated RTL
       change a miss queue's count logic read a copy beside slice 2, so
       placement pulled its gates south and the placed top missed setup by
       108 ps on 16 repeaters.
     - The copies of the last level are kept apart in synthesis, so that
       each unit reads the copy that the specification gives it.
     - The top's placement stage: run B16 (before the fix) and run B17.
   * - R2-14
     - high
     - The ``clk`` side flipped one status toggle at each publication, and
       the TAP reloaded MBIST_STATUS only when the synchronized toggle
       differed from the last one seen. Two publications between two samples
       taken outside Test-Logic-Reset cancelled out: a test started and
       ended while ``tck`` was stopped read the status from before it, and
       so did a test spent with the TAP in Test-Logic-Reset, an ``rst_n``
       with ``tck`` stopped, or an end and the next start within the
       synchronizer's latency. A ``trst_n`` during a test cleared the copy
       until the test ended. A failing part could read as it read before.
     - The ``clk`` side holds a status request until the TAP acknowledges it
       and raises it again for a publication that came meanwhile. The
       acknowledge crosses back through a synchronizer that ``rst_n`` does
       not clear, the copy loads once for each request outside
       Test-Logic-Reset, and ``trst_n`` clears only the acknowledge.
     - ``gatun_ssu_tb +test=mbist``, its five status copy steps; the
       sign-off crossing check of the top.
   * - R2-15
     - medium
     - With fewer than four lanes the result stage assembled a quad's passes
       in ``res_vis`` itself, so ``res_vis`` showed lanes of the next quad's
       first pass while ``res_valid`` was low. In a two-lane run of 200
       results of alternating visibility it changed between every two of
       them. The four-lane slice sends each quad in one pass and was not
       affected.
     - The passes are assembled in a register of their own, and ``res_vis``
       loads only when the result is sent. The four-lane netlist is
       unchanged.
     - ``make slice-bench-lanes`` (the slice testbench with two lanes, its
       ``hold`` run and the hold rule in every run); the sign-off
       equivalence check of the slice.
