Run 13: release run of 1.0 and 1.1
===================================

Run 13 is ``make signoff`` from a fresh clone and an empty build folder at commit
``7c55499``, the release commit of 1.1, with ``--release`` and an output folder of its own for
each configuration::

   make signoff SIGNOFF_OPTIONS="--release -j 10 --out .../release13_1_0" \
                SIGNOFF_ECO_OPTIONS="--release -j 10 --out .../release13_1_1"

It rebuilt release 1.0 to GDS and its hand-off set, the ECO of release 1.1 and its hand-off
set, and ran both whole sign-offs and both sets of own checks, in 42 minutes. Both gave
SIGNOFF PASS with nothing open, and make ended with exit 0.

::

   SIGNOFF PASS kokyu_lin: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  lock         1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 5 s
   PASS  record       18 of 18 items passed, 0 s
   eco_frozen: PASS 797 exceptions match the ECO build
   scan_shift: PASS 9 chains, 8629 flops, 0 of them failing

Release 1.0's part compared the lock, caught its nine planted faults and matched its 18
recorded figures from run 10; its DEF is byte for byte that of run 12's build of release 1.0.
The ECO's part compared the lock, caught its planted fault, met its goals and matched its 18
recorded figures from run 12; its DEF is byte for byte run 12's. The own checks of both
passed: clock insertion and skew, SLVT share, outline, pin matching, views against flat timing
at SS, TT and FF, scan shift through all nine chains, the four-state runs after reset, and for
the ECO also its equivalence proof against the patched RTL, the frozen-layout exception list
and release 1.0's bench on the patched RTL.

Before and after
----------------

==================================  =======================  =======================
Figure                              1.0 (this run)           1.1 (this run)
==================================  =======================  =======================
Setup slack, SS                     +24.8 ps                 +32.2 ps
Hold slack, FF                      +9.3 ps                  +7.2 ps
Static IR drop, worst rail          1.11%                    1.11%
Power (workload, TT)                62.2 mW                  63.2 mW
Cells placed                        56,008                   58,336
Clock skew, SS (own check)          30.8 ps                  38.0 ps
Cells added / removed / moved       \-                       3,113 / 785 / 0
Nets rerouted                       \-                       6,673
Mutants (default draw)              28/30, 18/20             28/30, 18/20
==================================  =======================  =======================

What was not checked
--------------------

- DRC ran on the default 42 of 208 windows in both parts.
- The mutant draws beyond the default one, and their two unexplained survivors, are in the
  testbench notes of release 1.1; they were not part of this run.
