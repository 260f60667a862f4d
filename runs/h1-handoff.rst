H1: hand-off views of the signed-off layouts
============================================

``make handoff`` ran in the clean checkout of S15 to S17 (commit c766dfc), on the layouts of B37 and B38
and the sign-off exports of S15 and S16, whose constraints give each corner's reference register. Every
flow stage was up to date, so nothing was rebuilt. It wrote 347 MB for the slice and 516 MB for the top
into ``build/handoff``: GDS, LEF, Liberty at SS, TT and FF, the netlist with scan, SPEF at each corner,
12 and 15 stand-alone constraint files (each mode at each corner) and the scan descriptions.

The read-back, each level in a fresh timer session with the other level's abstracts beside it, passed::

    ssu_slice: lef steps 3, liberty steps 57, model steps 3, netlist steps 1, failed 0
    ssu_slice: SPEF at SS, TT and FF, unannotated nets with loads 0 (83 drivers without any load)
    ssu_slice: constraint files 12, warnings while reading them 0
    gatun_ssu: lef steps 8, liberty steps 57, model steps 3, netlist steps 1, failed 0
    gatun_ssu: SPEF at SS, TT and FF, unannotated nets with loads 0 (214 drivers without any load)
    gatun_ssu: constraint files 15, warnings while reading them 0
    HANDOFF READBACK PASS

The scan descriptions trace the chains from the hand-off netlists: 8 chains of 1,254 flops at the slice
and 32 chains at the top, each with two lockup latches at the slice edge (and two chains with one more
at a change of clock), every one in the stitch's
order. The SRAMs have no layout in the kit, so their cells are empty in both GDS files. The views were
not read by a chip-level flow.

H2: hand-off views of release 1.0
---------------------------------

``make handoff`` ran again in the clean checkout of the release (commit af089e5), on the layouts of B43
and B44 and the exports of S18 and S19, while R2 ran; it took 3 min 22 s. It wrote
348 MB for the slice and 531 MB for the top into ``build/handoff``, with the same set of files as H1. The
read-back passed::

    ssu_slice: lef steps 8, liberty steps 57, model steps 3, macro steps 1, netlist steps 1, failed 0
    ssu_slice: linked 60236 instances, 61722 nets
    ssu_slice: SPEF at SS, TT and FF, unannotated nets with loads 0 (82 drivers without any load)
    ssu_slice: constraint files 12, warnings while reading them 0
    gatun_ssu: lef steps 8, liberty steps 57, model steps 3, macro steps 1, netlist steps 1, failed 0
    gatun_ssu: linked 46653 instances, 50853 nets
    gatun_ssu: SPEF at SS, TT and FF, unannotated nets with loads 0 (233 drivers without any load)
    gatun_ssu: constraint files 15, warnings while reading them 0
    HANDOFF READBACK PASS

The top's scan description traces 32 chains of 1,406 to 1,433 flops from the hand-off netlist, 29 with two
lockup latches and 3 with three (67 in all), every one in the stitch's order; the slice's, 8 chains of
1,254. The views were not read by a chip-level flow.
