B57 and B58: the top rebuilt on the corrected slice views
=========================================================

The slice's views now read the sign-off's parasitics and carry derated clock tree arcs (commit 96b2f9c,
``runs/c1-model-correlation.rst``). The slice's layout is unchanged (B49, final DEF MD5
217750848c5d526c70f94c0424715b59 on every rebuild of this session, at six threads and once by mistake at
four), but the figures that the top's flow reads from its views moved: the mean register insertion
(``SLICE_INSERTION``) from 266.0 to 269.4 ps at SS, and the late register mean, which the top's tree balances
on, from 287.8 to 291.3 ps at SS and from 170.4 to 174.4 ps at FF. The top's flow is chaotic in these inputs,
and its layout moved far more than the 3.5 to 4.0 ps.

Before the views changed, a rebuild of both levels from synthesis with the guarded constraints (commit
1ac4c24, working checkout, ``build/`` empty, six threads, 21 min 32 s) gave final DEFs MD5-equal to B49 and
B54.

B57
---

Working checkout at commit 96b2f9c, the top rebuilt from its floorplan at six threads (20 min 52 s with the
slice's views). Figures of the flow on the extracted final layout:

* Final stage, before the ECO: setup -0.0 ps at SS, hold +0.1 ps at FF; global route overflow 48 (routed
  clean: router violations 0). Register insertion 560.0 ps mean at SS (535.5 ps on B54), spread 35.4 ps;
  slice pins 264.5 to 274.8 ps at SS.
* The ECO's clock balance: the slices' pins missed their targets by -4.2 to +6.1 ps at SS and +24.9 to
  +28.2 ps at FF at the same time; one delay buffer less on each left -20.3 to -10.1 ps at SS and +15.3 to
  +18.6 ps at FF.
* After the ECO: setup +5.1 ps at SS, hold +0.3 ps at FF; 44,880 cells, 5,596.7 um2, 76.7%.

``signoff run --only parasitics,slack`` (its own ``--out``): setup +2.4 ps, hold +1.0 ps. The own flat check
on those exports with the slice's: setup +2.1 ps at SS (func, mbist, jtag), hold **-5.7 ps at FF** in every
mode (B54: +4.5 ps), boundary pairs 153 of 3,771 over 20 ps at FF, worst 27.7 ps (B54: 31, 40.2 ps).

The hold miss is on the short paths from the AXI input ``m_axi_arready`` into ``u_scache.u_ctrl.state[5][0]``
and its neighbours. Flat timing picks the port's reference register among both levels' registers and so
5.4 ps earlier than sign-off does (285.5 against 290.9 ps at FF); the capture register sits at 351.7 ps, on
a late leaf of the top's tree. The ECO had left the endpoints at 0.4 ps in its own reading: "no delay cell
keeps the watched slacks", since the same registers take setup paths with no room.

B58
---

The ECO stage alone on B57's routed top, working checkout, commit 42442d2 (flow/gatun_ssu/eco.tcl): port
hold is tried also behind the input port's buffer, ahead of all its loads, and before a pin further up the
worst hold path whose paths have setup to spare (the plain 5 ps setup margin kept there). Six runs of the
ECO stage led there. The first stopped on the dont_touch port net (RSZ-3017); behind the port buffer,
``m_axi_arready``'s setup had no room ("no delay cell keeps its setup"); up the path, runs that asked for
25 ps and then 15 ps of setup through a pin found none on ``m_axi_arready``'s path (10.8 to 14.7 ps where the
report shows it), one of them after stopping on a pin of a port's net. B58 asks for 10 ps and keeps 5 ps.

* ECO: 64 cells changed in two rounds, among them 9 delay cells placed up a hold path and 20 behind port
  buffers (``m_axi_rdata[229]``, ``m_axi_rdata[144]`` and request inputs, each from under 15 ps of hold to
  13.8 to 23.2 ps); ``m_axi_arready``'s endpoints stay at 0.4 ps, no pin of their worst hold path taking a
  delay cell (114 endpoints under the 15 ps port-hold aim were left so, all at 0.4 ps or more in the
  flow's reading).
* After the ECO: setup +4.9 ps at SS, hold +0.5 ps at FF; 44,910 cells, 5,598.7 um2, 76.7%; final DEF MD5
  6dd367ef09ce7c2bc3f3c66673821c47.
* ``signoff run --only parasitics,slack``: setup +2.4 ps, hold +1.1 ps.
* Own flat check: setup +2.1 ps at SS (func, mbist, jtag), +113.7 ps (shift), +214.3 ps (capture); hold
  +4.1 ps at SS, **-5.7 ps at FF** in every mode, on the same endpoints; boundary pairs 153 over 20 ps at FF,
  worst 27.7 ps (``scan_lockup_out_20`` against ``u_slice2``'s ``entry[412]``; slice 0's results into the
  result collection at 23 to 25 ps).
* The top's hand-off model against flat timing: every arc within 0.72 ps, except setup at the reset inputs
  (``rst_n`` +456.3 ps at SS, ``presetn`` +69.9, ``trst_n`` +84.4), which ``set_max_delay
  -ignore_clock_latency`` bounds and the model's arcs can't.

B58 is the layout of this session. The flat hold miss, the boundary pairs and the reset inputs' model arcs
are listed in ``signoff/pending``. Both show where the next work lies: the capture registers of
``u_scache``'s AXI inputs on a late leaf, and the slices' pins balanced at two corners by one trunk.
