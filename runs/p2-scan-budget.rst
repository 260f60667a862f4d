P2: scan flop budget
====================

The first stitch of the placed slice put 11,241 flops on 8 chains of 1,405 to 1,406. The top's 32 chains each
hold one slice chain and a 1/32 share of the top's flops, so with 7,992 top flops a top chain would hold
(4 x 11,650 + 7,992) / 32 = 1,706 flops, over the limit of 1,500. The plan's chain scheme cannot meet the
limit at that size, whatever the order of the flops.

Changes that followed (commits 1af13d8 and a56a1ce), none of which removes function:

.. list-table::
   :header-rows: 1

   * - Change
     - Flops before
     - Flops after
   * - request skid buffers dropped (the permit handshake already absorbs the transfers in flight)
     - 3,484 in ``u_reqdist``
     - 1,164
   * - collar observation register cut to 8 bits, bist bus registered once per level
     - 49 a collar
     - 11 a collar
   * - slice cycle-8 register with one spare entry, as the plan states, stage-7 copy dropped
     - 7,128 in ``u_lookup``
     - 5,478
   * - top level
     - 7,992
     - 5,349
   * - slice
     - 11,650
     - 9,725

With 9,968 slice flops and 5,497 top flops (commits 13214ff and b9929d5) a top chain holds
(4 x 9,968 + 5,497) / 32 = 1,418 flops. The same placement, run P2, also missed 727 ps by 239 ps in the slice
and by 971 ps at the top, where the paths still started at the reset synchronizer or crossed the column in
one cycle. The scan check of that slice failed on 2 hops over 30 um at one isolated flop, and the shift
simulation passed (8 chains, 2,876 cycles, 11,767 bits compared).
