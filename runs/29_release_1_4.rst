Run 29: release sign-off of release 1.4
=======================================

Run 28 signed off releases 1.0 to 1.3 and 1.5 but stopped release 1.4's sign-off for time. Run
29 completes that release run. It is a fresh clone of commit ``f75adb9`` with an empty build
folder, which holds release 1.5's sources, flow and constraints of ``446883a`` and a fix of the
make rules of release 1.4.

The first attempt stopped at once. ``make -j 2 metal-handoff eco-handoff`` in the empty build
folder failed because release 1.4's change plan and its equivalence reference read release
1.3's routed DEF and the grade's synthesized netlist without making them::

   FileNotFoundError: [Errno 2] No such file or directory: 'build/spare/back/6_final.def'
   FileNotFoundError: [Errno 2] No such file or directory: 'build/fast/flow/synth/kokyu_lin.v'

``make signoff`` had hidden this, because it makes release 1.3's hand-off set first. Commit
``f75adb9`` makes the stamps of those inputs depend on the targets that build them, and redoes
the recorded synthesis on its inputs' content. With it the same command built releases 1.0, 1.1,
1.3 and 1.4 and the grade's netlist in 9 minutes, two make jobs of four threads each. The DEFs
equal run 23's and run 28's (first twelve hex digits of the SHA-256):

=======  ================  ================
Release  DEF, run 29       DEF, runs 23, 28
=======  ================  ================
1.0      ``5e315ef894f2``  ``5e315ef894f2``
1.1      ``98cca1211045``  ``98cca1211045``
1.3      ``8f97cc0afc14``  ``8f97cc0afc14``
1.4      ``d02a757eb5f7``  ``d02a757eb5f7``
=======  ================  ================

Release 1.4 was then signed off with the commands of run 28::

   signoff run signoff/kokyu_lin_metal.toml --release -j 10 --out build/release/kokyu_lin_metal
   make -k metal-checks

The sign-off passed with nothing open in 20 minutes::

   PASS  frozen       9 of 9 items passed, 258 s
   PASS  drc          3 of 3 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1066 s
   PASS  mutants      3 of 3 items passed, 1119 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 39 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kokyu_lin_metal: 31 passed; not applicable: antenna, rebuilt, levels

The lock compared, release 1.3's ports, pins, pin order, outline and base layers held with M8,
M9, V7 and V8 unchanged, the goals were met (no cell added, removed, resized or moved, 90 nets
rerouted), the five planted faults were caught and every recorded figure matched run 22's. Every
own check of release 1.4 passed: the spare check (49 used, 1,745 left, reach 8.16 um), the
placement digest (352,615 cells in release 1.3's places, supply wiring unchanged), the LEF
abstract against release 1.1's, the committed table of used spares against the built one, the
comparison with release 1.3's DEF (90 nets touched), the equivalence proof, the change's paths at
SS and FF, clock, SLVT, outline, pins, views against flat timing, the scan shift through nine
chains of 8,767 flops and the four-state reset on both netlists.

==================================  ======================  ======================
Figure                              Run 24                  Run 29
==================================  ======================  ======================
Power, workload, TT                 66.59 mW                66.59 mW
Setup slack, ``func``, SS           +19.1 ps                +19.1 ps
Hold slack, FF and SS               +9.1 ps, +27.4 ps       +9.1 ps, +27.4 ps
Static IR drop, VDD and VSS         0.97%, 1.14%            0.97%, 1.14%
Mutants, default draw               28/30, 18/20            28/30, 18/20
Clock insertion and skew, SS        222.4 to 240.8, 18.4    222.4 to 240.8, 18.4
Wire length                         345.5 mm                345.5 mm
==================================  ======================  ======================

With runs 28 and 29 every release, 1.0 to 1.5, has passed a release sign-off with ``--release``
and its own output folder from a fresh clone and an empty build folder, with the design files,
flow and constraints of ``446883a`` (run 28's record gives the commit of each of its sign-offs).
The two runs used two clones, so they are not one uninterrupted ``make signoff``.
The sign-off's DRC ran on its default draw of 42 of the die's 208 windows, not on the whole die,
and no further draw was run here.
