C1: the timing models against flat timing
==========================================

``scripts/check_model.py`` times a level twice at each corner under the same port constraints (the level's
``func`` hand-off constraints, port budgets counted from the clock at the port, no port drivers): flat, on
the sign-off's final netlist and parasitics (``signoff run --only parasitics,slack`` exports), and through
the level's Liberty model in a wrapper with the same ports. It reports the worst difference, model minus
flat, over the ports of each arc class: setup and hold of each input, late and early clock to output of each
output, and the max and min clock tree path (the model's table at the slew on its clock pin, plus the
driver's delay there, against the latest and earliest register). The bound is 5 ps in every class
(specification, *Timing Models*).

Inputs: slice layout B49 (final DEF MD5 217750848c5d526c70f94c0424715b59, the same on every rebuild of
this session), its sign-off exports, and the hand-off constraints that ``make handoff`` resolves from them.

The slice's models before
-------------------------

The views of commit 1ac4c24 (``flow/views.tcl`` read the flow's ``6_final.spef``; ``flow/handoff/views.tcl``
extracted again in laypnr) gave the same differences, worst per class:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
     - Clock tree, max
     - Clock tree, min
   * - SS
     - -17.19 ps (``req_depth[70]``)
     - +13.23 ps
     - -11.40 ps (``res_vis[18]``)
     - -8.97 ps
     - -18.52 ps
     - +4.90 ps
   * - TT
     - +13.54 ps (``cfg_wdata[6]``)
     - +12.60 ps
     - +11.23 ps (``cfg_rdata[17]``)
     - -11.37 ps
     - -15.84 ps
     - +2.95 ps
   * - FF
     - +12.40 ps (``cfg_wdata[6]``)
     - +11.10 ps
     - +13.97 ps (``cfg_rdata[17]``)
     - -12.46 ps
     - -13.90 ps
     - +2.16 ps

The check fails at every corner. The mean differences are small (setup -3.6 ps, hold +3.5 ps at SS), the
tails are not.

Causes
------

Probes on the same layout at SS, each a model written in a session of its own and then checked:

* A model written from the sign-off's own parasitics (``parasitics/SS.spef``) with the derates set: setup,
  hold and both clock-to-output classes within 0.84 ps; the clock tree arcs -14.74 ps (max) and +7.49 ps
  (min).
* The same without derates, checked against flat timing without derates: every class within 0.84 ps, the
  clock tree arcs 0.00 ps.

So two causes, and nothing else of size:

1. **Extraction.** The views read laypnr's extraction, the sign-off reads OpenROAD's. On B49 laypnr put
   89.9 pF on the slice's wires against the sign-off's 83.1 pF (the clock net 4.89 against 5.81 fF), with
   resistance within 2%. Setting the cut resistances of the platform before laypnr's extraction changed
   nothing. ``flow/extract.tcl`` runs OpenROAD on the final DEF with the platform's rules and via
   resistances; its SPEF equals the sign-off's line for line apart from the date line. Both views scripts
   now read it.
2. **Derates on the clock tree path arcs.** The model writer leaves the constraints' derates out of its
   delay arcs and of the clock tree path arcs, and puts them into the setup and hold arcs. The instantiating
   level's timer derates the delay arcs as it derates any cell, so that those match flat timing; the clock
   tree path arcs are read as written (for example by the top's flow, ``flow/gatun_ssu/slice_insertion.tcl``)
   and so were 5% short. ``flow/clock_tree_arcs.tcl`` rewrites each of their tables after
   ``write_timing_model`` from the timer: at each slew of the index, the earliest early and latest late
   arrival of that edge at the registers, from the edge at the port.

The source latency is set to 0 in both views scripts, and the views are written without port drivers, one
corner a session; neither showed any difference. The port drivers do: with the hand-off constraints'
``BUFx2`` kept on every port (``--keep-drivers``), the corrected model still differs by -5.96 ps (setup) and
+6.86 ps (hold) at ``req_depth[6]`` at SS, because a Liberty pin holds one capacitance where the pin leads
to a long wire inside the slice. That is the instantiating level's own delay calculation of its driver, and
the check leaves drivers out.

The slice's models after
------------------------

``check-model-views`` (the views that the top's flow and sign-off read) and ``check-model-slice`` (the
hand-off models), on the exports of ``signoff run --only parasitics,slack`` of B49, worst per class:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
     - Clock tree, max
     - Clock tree, min
   * - SS
     - -0.01 ps
     - +0.01 ps
     - -0.84 ps (``res_vis[15]``)
     - -0.43 ps
     - 0.00 ps
     - 0.00 ps
   * - TT
     - -0.01 ps
     - +0.01 ps
     - -0.68 ps (``scan_out[0]``)
     - -0.35 ps
     - 0.00 ps
     - 0.00 ps
   * - FF
     - -0.01 ps
     - +0.00 ps
     - -0.52 ps (``scan_out[0]``)
     - -0.32 ps
     - 0.00 ps
     - 0.00 ps

Both sets give the same figures to the hundredth: the two scripts now make the same model from the same
inputs. MODEL CHECK PASS.

The top's model
---------------

``check-model-top`` on B58 (the exports of S25 and S24; the top's hand-off model is written with the slices'
hand-off models in place, and its clock tree arcs count each slice's own at the slew on its pin), worst per
class:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
     - Clock tree, max
     - Clock tree, min
   * - SS
     - **+456.26 ps** (``rst_n``)
     - -0.01 ps
     - -0.61 ps
     - -0.69 ps
     - 0.00 ps
     - +0.68 ps
   * - TT
     - **+342.20 ps** (``rst_n``)
     - +0.01 ps
     - -0.46 ps
     - -0.52 ps
     - 0.00 ps
     - +0.53 ps
   * - FF
     - **+278.08 ps** (``rst_n``)
     - +0.01 ps
     - -0.53 ps
     - -0.34 ps
     - 0.00 ps
     - +0.72 ps

MODEL CHECK FAIL, on three ports alone: ``rst_n`` as above, ``presetn`` +69.9 / +54.0 / +45.2 ps and
``trst_n`` +84.4 / +66.4 / +57.2 ps at SS / TT / FF. Every other arc of the 1,477 inputs and 248 outputs, and
every clock tree arc of ``clk``, ``pclk`` and ``tck`` (the TAP's inverted registers with arcs of their own),
agrees within 0.72 ps. The three are the asynchronous reset inputs, which the constraints bound with
``set_max_delay -ignore_clock_latency`` (727 ps for ``rst_n`` and ``presetn``, 2,000 ps for ``trst_n``). The
model's setup arcs on them are those of a synchronous input, with the clock's insertion into the registers
subtracted, and the exception leaves the latency out on the model's pin too: the model is optimistic there
by about the insertion. A Liberty arc can't hold such an exception. Integration should time these three
inputs against the hand-off constraints' bounds on the netlist and SPEF, not on the model; this is listed in
``signoff/pending``.

The first version of the rewrite merged the TAP's registers behind an inverter on ``tck`` with the others;
the writer gives those their own negative_unate arcs, and the check then read ``tck``'s arcs 5.3 to 9.8 ps
off. Both now go by sense.

The check seen to fail
----------------------

Two bad models of the same layout, checked at SS against the same exports:

* written without derates: setup +22.38 ps and hold +22.61 ps at ``req_depth[1]``, clock tree -14.74 and
  +7.49 ps: FAIL;
* written without parasitics: setup -105.03 ps, hold +120.00 ps, clock to output +271.15 ps: FAIL.

The insertion that the top reads
--------------------------------

``flow/views.tcl`` also writes the mean of the slice's registers' late arrivals, which the top's clock tree
balances on. With the sign-off's extraction it reads 291.3 ps at SS and 174.4 ps at FF, against 287.8 ps and
170.4 ps before. The earlier record's offset (the flow at 170.4 to 173.2 ps, flat timing at 177.1 ps on B54
at FF) is thus 4.0 ps of extraction; the rest is the slew that the top's tree delivers at the slice's clock
pin, which the model's tables take as their index and the mean, written at an ideal edge, does not.
