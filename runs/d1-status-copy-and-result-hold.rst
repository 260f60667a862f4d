D1: MBIST status copy and result hold
=====================================

Two faults were found by directed tests at the ports against the documents, after the top had been laid
out (B58). Both are repaired in the RTL, and the top is laid out again (B59 to B62,
``b59-repaired-top.rst``). The slice's layout is unchanged.

MBIST status copy (R2-14)
-------------------------

*Memory built-in self-test* (TAP instructions) says that the ``tck``-side copy of the status follows each
publication of the ``clk`` side once ``tck`` runs outside Test-Logic-Reset, and *Gatun-SSU
Specification* (a reset of one domain alone) that a test survives ``trst_n`` with its results readable.
The sequencer flipped one status toggle at each publication, and the TAP reloaded its copy only when the
synchronized toggle differed from the last one seen. Any even number of flips between two samples taken
outside Test-Logic-Reset cancelled out: a start and an end while ``tck`` was stopped or the TAP waited in
Test-Logic-Reset, an end and an ``rst_n``, or an end and the next start inside the synchronizer's latency.
``trst_n`` cleared the last-seen toggle and the copy, and the toggle is 0 exactly while a test runs, so
after ``trst_n`` in a test nothing was reloaded until the test ended.

The fix (a0a4804, 7a46558) is a four-phase request and acknowledge. The sequencer holds a status request
until the TAP acknowledges it and raises it again for any publication that came meanwhile, that of
``rst_n`` included. The acknowledge returns through a synchronizer that ``rst_n`` does not clear. The TAP
loads its copy once per request outside Test-Logic-Reset, and ``trst_n`` clears only the acknowledge. The
request rises 9 cycles after the last change of the status, so that a load on a request that the TAP still
sees from before a ``trst_n`` finds the status stable. Synthesis of the top went from 23,267 to 23,357
cells and from 5,542 to 5,548 registers. The 95 copy flops have no reset. The scan swap makes them scan
flops, and the stitch holds them outside the chains with the TAP's other ``tck`` flops (99 held outside
scan on B59).

The top testbench's ``mbist`` run goes on, after its own tests, with five steps in which the copy falls
behind, each read over the TAP (5db0bec). On the RTL as it stood (commit 9e13405) the run failed with::

   ERROR cycle 65881: MBIST_STATUS done 10000 after a test with tck stopped, expected 11111
   ERROR cycle 73474: MBIST_STATUS busy 0 in a test of controller 4 after trst_n
   ERROR cycle 84533: MBIST_STATUS done 10000 in test B started as test A ended, expected 00110
   ERROR cycle 91325: MBIST_STATUS done 11111 after rst_n with tck stopped, expected 00000
   ERROR cycle 101724: MBIST_STATUS done 11111 after a test run in Test-Logic-Reset, expected 00001

each with a matching fail-flag error, and every other run passed. With the repair, ``signoff run
--only lock,design,bench`` of the top at 2774525 passed 17 of 17 bench items (lock 3 of 3, design 14 of
14), with ``bench_quads_per_kcycle`` 4,005 and 39.9 s of simulation on a loaded machine (32.8 s before the
five steps, on a quieter one).

A separate directed testbench, kept outside the project, ran the five sequences of the finding on both RTL
versions:

.. list-table::
   :header-rows: 1

   * - Case
     - 9e13405 reads
     - Repaired RTL reads
   * - ``tck`` stopped during the test
     - busy 0, done 00001, one flag
     - done 11111, all four flags
   * - Update-DR straight to Test-Logic-Reset
     - done 00001
     - done 00011
   * - ``rst_n`` while ``tck`` is stopped
     - done 10111 with flags
     - all 95 bits 0
   * - B's start 2 cycles after A's end, read 1,591 cycles into B
     - busy 1, done 00000
     - busy 1, done 00110, flags of controllers 1 and 2
   * - ``trst_n`` 50 to 250 cycles into the test, read 989 cycles in
     - all 95 bits 0
     - busy 1, done 01111, flags

A random sequence of 60 steps mixing tests, ``tck`` stops, Test-Logic-Reset, ``trst_n`` and ``rst_n``
passed on the repaired RTL for 10 seeds and failed on the old one. The longest delay seen before the copy
followed was 6 ``tck`` edges, against the 9 that *Memory built-in self-test* gives.

The other crossings of the top were read for the same fault. The APB request toggle flips only after the
previous acknowledge has returned, and its reset comes at least one ``pclk`` cycle after a flip. The APB
acknowledge toggle can flip and return within one ``pclk`` period when ``rst_n`` follows a transfer, and
the running flag that falls with it through the same synchronizer then answers the transfer. The MBIST
start request and its acknowledge are levels. None needed a change.

Result hold with fewer than four lanes (R2-15)
----------------------------------------------

*Gatun-SSU Interface* (Slice Ports) says that ``res_vis`` and ``res_tag`` hold while ``res_valid`` is low.
With LANES 2 or 3 the result stage assembled a quad's passes in ``res_vis`` itself, so ``res_vis`` showed
the next quad's first lanes between results. The fix (9e13405) assembles the passes in a register of their
own and loads ``res_vis`` only when the result is sent. With four lanes the synthesized slice netlist is
byte-equal to the one laid out (MD5 0cf69a0b8aac27fee3690f2688f582fd), and ``signoff run --only equiv``
of the slice on the routed B49 netlist against the new RTL passed 6 of 6 items in 52 s, so the slice was
not laid out again.

The slice testbench counted lanes by ``LANES`` and did not work at two lanes (lanes 2 and 3 of every quad
were left at zero). It now counts four lanes in every quad and measures latency from the cycle in which the
request queue's head was free, and it has a ``hold`` run of 200 hitting results of alternating visibility,
1 to 6 idle cycles apart (9f6e322). ``make slice-bench-lanes`` builds it with a copy of the slice top and of
the reference package at two lanes and runs all 12 runs (af57d1b). On the old result stage 11 of them
failed on the hold rule, for example::

   test=hold: ERROR cycle 233: res_vis or res_tag changed while res_valid is low (0000ffe6 00, before 00000000 00)

and on the repaired one all passed, the workload at 500 quads per thousand cycles and 13 cycles from
request pins to result pins. With the testbench's ten-error stop removed, the ``hold`` run showed the fault
between every two of its 200 results (``ffff0000 30, before ffffffff 30``). The sign-off bench of the
four-lane slice still passed every run.

Weaknesses
----------

* The 9-cycle settle before the status request and the 9-edge bound rest on analysis. The hazard that the
  settle covers needs TMS low at the release of ``trst_n`` and real path delays, which zero-delay
  simulation cannot show, and removing the settle or resetting the acknowledge synchronizer is caught by
  no test.
* The two-publish step of the ``mbist`` run is narrow: B's request must reach the ``clk`` side just after
  A's end. On the old RTL it failed only with B's Update-DR at the computed cycle or up to 2 cycles
  earlier.
* ``trst_n`` clears ``start_mask`` with ``start_request``. A ``trst_n`` within about three ``clk`` cycles
  of a start reaching the ``clk`` side can let the sequencer read a mask that is changing. This is a
  hazard of the start path, not a lost publication, and is not repaired here.
* In ``make slice-bench-lanes`` the ``hold`` run fails first in its warm-up quads on the old RTL, and
  the reset run starts from unknown registers, not random ones. Coverage and mutants are not measured at
  two lanes.
