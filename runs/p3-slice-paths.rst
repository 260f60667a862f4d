P3 and P4: slice paths after the flop cuts
==========================================

Run P3 placed the slice of commit a56a1ce: -231.7 ps, -6.6 ns. The worst groups were the collar's compare of
the read word against the expected background (-232 ps, the expected bit fanned out to a badly buffered XOR per
bit), the cycle-10 compare (-164 to -182 ps), the reference key's bias add (-127 ps) and output registers of
the north edge placed far from their pins (``cfg_busy`` -85 ps, ``miss_line`` -76 ps).

Run P4 (commit 1b7c8c3, after d735247) moved the ordered-key mapping of the texels to the fill path, wrote the
collar mismatch as a reduction selected by the background bit, and added the bias on key bits 13:8 with a carry
select above. The worst path moved into the lookup's tag compare.

.. list-table::
   :header-rows: 1

   * - Group
     - P3
     - P4
   * - collar ``bist_fail``
     - -231.7
     - -28.8
   * - filter cycle 10
     - -181.8
     - -160.1
   * - ``u_transform.out_reference``
     - -126.6
     - met
   * - north-edge outputs
     - -84.5
     - met
   * - lookup tag compare
     - met
     - -161.3
   * - WNS / TNS
     - -231.7 / -6.6 ns
     - -161.3 / -17.7 ns

A further RTL round (commit 13214ff) gave the tag compare four registered copies of its line and split the
cycle-10 compare into halves. Two placements of the same lookup RTL on that round then differed by up to 145 ps
in the lookup's groups (-7 and -151 ps at ``loaded_lanes_ready``). The failing paths are short in logic and long
in wire, with x1 drivers on 9 to 18 fF nets: the placement stage runs no timing repair before its report, so
these figures are pessimistic by the sizing that the later stages do. Unchecked: no seed sweep was run, and the
thread count was 3 or 4 in these runs against 6 in the flow's default.
