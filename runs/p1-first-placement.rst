P1: first placement of both levels
==================================

The first synthesis of the full slice with four lanes gave 55,605 cells and 11,236 registers, and its placement
missed 727 ps by 218.5 ps with a total of -48.2 ns. The worst path ran from the cycle-9 texel register through
the ordered-key mapping and the 32-bit compare into ``u_filter.passed_q``, 892 ps of arrival against 665 ps
required, and 847 endpoints of ``u_req_queue.entry`` failed at about -150 ps behind the pop decision.

::

    u_lookup.out_texel[14]  ->  u_filter.passed_q[0]   arrival 892.2  required 665.4  slack -226.9
    synthesis estimate already missed by 132 ps, and the synthesis tool then relaxed the whole clock

The top was placed on a stand-in slice view and missed by 1.8 ns. Every worst path started at the core reset
synchronizer in the south band and reached registers across the whole 705 um column in one cycle, and the
resizer spent about 38,000 buffers on them.

Fixes that followed: the cycle-10 compare and the cycle-11 sum were reworked, the request queue's entries were
written on arrival instead of behind the pop decision, and the top's synchronized reset was given a two-stage
tree with one register per region (commit e641b32).
