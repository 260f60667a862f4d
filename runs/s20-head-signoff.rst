S20 and S21: sign-off of the layouts after the release (B49, B50)
=================================================================

``make signoff`` in the working checkout at commit 829eb89 (its later commits change only records and
documents), whose build held B49 and B50 from a rebuild of that commit (the same final DEFs as the scratch
runs). Every flow stage was up to date, so the whole sign-off ran at each level with ``--record``, then
the own checks. This is not a clean-checkout run.

* S20, ``ssu_slice`` (B49): SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults and
  record not applicable. Setup WNS func and mbist +0.9 ps at SS, +54.7 ps at TT, +85.3 ps at FF; hold
  +11.6, +8.0 and +3.2 ps; shift and capture setup +5,281.8 ps at SS. Port skew 14.8 ps at SS, 11.4 ps at
  TT, 10.1 ps at FF (bound 36.35 ps); clock slew at TT 43.8 ps at most. IR drop 0.448% VDD, 0.402% VSS;
  114.1 mW; 58,767 cells, 8,337.7 um2.
