Run 22: whole sign-off of release 1.4
=====================================

Run 22 is the whole sign-off of ``signoff/kokyu_lin_metal.toml`` with ``--record``, at commit
``de28a92`` on the project's build of layout c of run 21. It gave SIGNOFF PASS with 30 checks
passed (N/A: antenna, since the kit has no antenna rules; rebuilt and levels, which the design
does not use; record, which this run wrote) in 18.6 minutes::

    PASS  equiv        6 of 6 items passed, 240 s
    PASS  frozen       9 of 9 items passed, 279 s
    PASS  mutants      3 of 3 items passed, 838 s
    PASS  gatesim      24 of 24 items passed, 909 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 52 s
    SIGNOFF PASS kokyu_lin_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

Partial runs before it had failed three checks, each fixed before this run (run 21 and the
commits in between). The equivalence check left 106 and then 51 multiplier registers undecided
against a resynthesis of the changed RTL; its reference is now the grade's netlist with the
change applied. The planted fault ``wire_moved`` failed its clean run because ``make
metal-compare`` tried to rebuild the layout in the fault's copy of the project; the compare now
runs on the files as they stand. The goals on the bench's figures had no figure in a run without
the bench.

=================================  ====================  ====================
Figure                             Release 1.3 (run 19)  Release 1.4 (run 22)
=================================  ====================  ====================
Setup slack, ``func``, SS          +19.2 ps              +19.1 ps
Hold slack, FF and SS              +9.1 ps, +27.4 ps     +9.1 ps, +27.4 ps
Setup slack, ``shift``, SS         +4.58 ns              +4.58 ns
Clock latency and skew, SS         213.3 ps, 16.5 ps     213.3 ps, 16.5 ps
Static IR drop, VDD and VSS        0.97%, 1.14%          0.97%, 1.14%
Power, workload, TT                66.6 mW               66.6 mW
Cells added/removed/resized/moved  \-                    0, 0, 0, 0
Nets rerouted                      \-                    90 (goal 90)
Frozen layers M8, M9, V7, V8       \-                    0 changes
Coverage, lines and branches       100%, 100%            100%, 100%
Mutants, all and control           28/30, 18/20          28/30, 18/20
Wire length                        345.0 mm              345.5 mm
=================================  ====================  ====================

The project's own checks passed on the same layout (``make metal-checks``): clock insertion and
skew at three corners, SLVT 9.7% of 60,628 cells, outline, pins, views within 1.5 ps of flat
timing, scan shift through all nine chains, the four-state run after reset on the changed RTL,
the grade's netlist and the final netlist, the LEF against release 1.1's, the spare check with
the used list (1,794 spares, 49 used, reach 8.16 um), the digest of 1.3's placement and supply,
the compare against 1.3 (90 nets touched, every other net and cell unchanged), the paths of the
change at SS and FF, and the equivalence proof against the changed RTL. Leakage at SS is
1.157 mW (release 1.3: 1.158 mW), from ``make metal-leakage-ss``.

The sign-off's DRC ran on its default draw of 42 of the die's 208 windows. Run 23 records the
further draws.
