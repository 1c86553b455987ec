Run 28: release run of releases 1.0 to 1.5
==========================================

Run 28 is the release run of release 1.5, from a fresh clone beside the project with an empty
build folder. It started at commit ``17b913a`` at 10:32 and ran ``make signoff`` with
``--release`` and an output folder for each configuration (``SIGNOFF_OPTIONS`` to
``SIGNOFF_LOW_OPTIONS``, each ``--release -j 10 --out ...``). It rebuilt all six releases from
their sources in 40 minutes and signed off releases 1.0, 1.1 and 1.2 with their own checks::

   SIGNOFF PASS kokyu_lin: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_fast: 31 passed; not applicable: antenna, rebuilt, levels

Each whole sign-off took 25 to 32 minutes here, against 18 to 20 in earlier release runs, so the
six would not have ended in the time available. At the start of release 1.3's sign-off the make
run was stopped, and the remaining sign-offs ran with the same commands and options in the same
clone, one at a time, release 1.5 first::

   signoff run signoff/kokyu_lin_low.toml --release -j 10 --out build/release/kokyu_lin_low
   make -k low-checks
   signoff run signoff/kokyu_lin_spare.toml --release -j 10 --out build/release/kokyu_lin_spare
   make -k spare-checks

Both passed::

   SIGNOFF PASS kokyu_lin_low: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_spare: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.4's sign-off (``signoff run signoff/kokyu_lin_metal.toml --release`` and ``make -k
metal-checks``) started at 13:52 and was stopped at once, because it could not end in the time
left. Run 28 therefore does not sign off release 1.4. Its layout, hand-off set and sources
were rebuilt in this run and its DEF equals run 23's. Its last release sign-off was run 24, and
run 29 signed it off afterwards from a fresh clone. Every own check of releases 1.0, 1.1, 1.2,
1.3 and 1.5 passed.

While release 1.0 was being signed off, the clone was pulled to ``446883a`` and release 1.5's
sources were built again (``make low-sources``). That commit adds the bench run ``ring_phases``
(run 27) and changes only ``low/tb.patch`` and ``low/design.json``, which no other release reads
and which neither synthesis nor layout reads, so the layouts built at ``17b913a`` are
``446883a``'s. Releases 1.5 and 1.3 were therefore signed off at ``446883a``, the release
commit, and release 1.3 reads none of the changed files. Release 1.5's sign-off::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 358 s
   PASS  bench        16 of 16 items passed, 449 s
   PASS  drc          3 of 3 items passed, 1582 s
   PASS  gatesim      24 of 24 items passed, 1622 s
   PASS  mutants      3 of 3 items passed, 1714 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 178 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kokyu_lin_low: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was open for release 1.5: the lock compared, release 1.4's ports, pins, pin order and
outline held, both power goals met (52.3 mW of 55.0, 35.81 mW of 36.0 in the standard cells),
the five planted faults caught and every recorded figure within its band of run 27's. Every own
check of release 1.5 passed (``make low-checks``): the spare check (1,794 spares in 138 groups,
none used, reach 8.16 um), the placement digest (348,139 cells in release 1.5's places, supply
wiring unchanged), the LEF abstract against release 1.1's, SS leakage and capture power against
their bounds, the SRAM paths at SS and FF, the equivalence proof of the final netlist against
the changed RTL, clock insertion and skew over every sink, SLVT share, outline, pins, views
against flat timing at SS, TT and FF (worst 1.0 ps), the scan shift through nine chains of 8,802
flops, the four-state reset and the floorplan and scan check.

The six DEFs of run 28 equal the project's builds byte for byte, and those of releases 1.0 to
1.4 equal run 23's (first twelve hex digits of the SHA-256):

=======  ================  ================  =====
Release  DEF, run 28       DEF, run 23       Equal
=======  ================  ================  =====
1.0      ``5e315ef894f2``  ``5e315ef894f2``  yes
1.1      ``98cca1211045``  ``98cca1211045``  yes
1.2      ``3150b822e3f3``  ``3150b822e3f3``  yes
1.3      ``8f97cc0afc14``  ``8f97cc0afc14``  yes
1.4      ``d02a757eb5f7``  ``d02a757eb5f7``  yes
1.5      ``08b1b0b78060``  \-                \-
=======  ================  ================  =====

Before and after
----------------

The release 1.5 column comes from run 28 and its own checks. In the release 1.4 column the
sign-off figures are run 24's, power by class and unit is a ``--only power`` run of release
1.4's configuration on the project's build (whose DEF equals run 23's, and which gives run 24's
66.6 mW again), capture power is run 28's ``make low-check-power``, which runs both layouts, and
the clock and SRAM path figures are ``make metal-check-clock`` and ``scripts/sram_paths.tcl`` on
the project's build. Leakage at SS is ``make metal-leakage-ss`` of run 23 and ``make
low-check-power`` of run 28. The clock check counts every register and SRAM clock pin.

==================================  ======================  ======================
Figure                              Release 1.4             Release 1.5
==================================  ======================  ======================
Power, workload, TT                 66.6 mW                 52.3 mW
Standard cells (power less macros)  37.2 mW                 35.8 mW
SRAM clock pins (estimate)          12.9 mW                 0.0 mW
Power over one capture, TT          55.37 mW                54.02 mW (-2.4%)
Capture, standard cells             41.94 mW                40.61 mW (-3.2%)
Leakage, SS                         1.157 mW                1.074 mW
Static IR drop, VDD and VSS         0.97%, 1.14%            0.80%, 0.70%
Setup slack, ``func``, SS           +19.1 ps                +21.3 ps
Hold slack, FF and SS               +9.1 ps, +27.4 ps       +9.4 ps, +29.2 ps
Setup slack, ``shift``, SS          +4.58 ns                +4.60 ns
Clock insertion, SS, every sink     222.4 to 240.8 ps       223.4 to 245.3 ps
Clock skew, SS, every sink          18.4 ps                 21.9 ps
SRAM clock pins, SS                 232.6 to 239.7 ps       230.8 to 236.0 ps
Clock insertion and skew, FF        135.0 to 148.8, 13.8    135.6 to 148.3, 12.7
SRAM pins, worst hold at FF         +15.1 ps                +14.4 ps
SRAM pins, worst setup at SS        +457.2 ps               +469.5 ps
SLVT share                          9.7% of 60,628 cells    6.7% of 61,404 cells
Cells, synthesized                  52,025                  52,153
Clock tree cells                    540                     770
Spare cells                         49 used, 1,745 left     none used, 1,794 left
Cell area                           8,940.8 um2             9,083.5 um2
Wire length                         345.5 mm                371.9 mm
==================================  ======================  ======================

The SRAM figures rest on the macro's typical-only view. Its view charges 1.345 pJ on every clock
edge with no condition on ``ce_in``, so gating the macros' clocks removes 12.9 mW from the
figure. A real macro draws far less on an idle edge, and this saving is an estimate. The
standard cells' 1.4 mW are the real saving of the release.

Power by class
~~~~~~~~~~~~~~

``make low-power`` groups the sign-off's per-instance report (``scripts/power_groups.py``):

======================================  ============  ============  =========
Class                                   1.4 mW        1.5 mW        Change
======================================  ============  ============  =========
SRAM internal, clock pin (estimate)     12.902        0.000         -12.902
SRAM leakage                            0.516         0.516         0
SRAM fixed figure of the limits         16.000        16.000        0
Clock tree (buffers, inverters, gates)  5.042         5.251         +0.209
Registers, without spares               15.958        14.115        -1.843
Combinational logic                     15.866        16.159        +0.293
Spare cells                             0.219         0.207         -0.012
Leakage, standard cells                 0.091         0.076         -0.015
Total                                   66.594        52.323        -14.270
======================================  ============  ============  =========

The registers save 1.84 mW: the rings load one entry in four (linear terms) or eleven (dither
codes) instead of every stage, and the seldom-loaded groups are clocked only when they load.
The clock tree's 230 more cells, the new gates and their buffers, cost 0.21 mW, and the rings'
read multiplexers and the enables 0.29 mW in the logic.

Power by unit
~~~~~~~~~~~~~

=======================================  ======  ======  =======
Unit                                     1.4 mW  1.5 mW  Change
=======================================  ======  ======  =======
Reconstruction lanes (4)                 12.943  11.950  -0.993
FIR lanes (4)                            11.290  11.199  -0.091
Dither lanes (4)                         1.252   0.886   -0.366
Capture lanes (4), without SRAMs         0.200   0.104   -0.096
Sequencer                                0.335   0.059   -0.276
Correlator                               1.898   1.885   -0.013
Register file, APB, resets               0.111   0.111   0
Top level                                1.928   1.934   +0.006
Buffers added in layout                  1.954   2.219   +0.265
Clock tree                               5.044   5.253   +0.209
Spare cells                              0.220   0.208   -0.012
SRAMs, typical view (estimate)           13.417  0.516   -12.901
SRAM fixed figure                        16.000  16.000  0
Total                                    66.594  52.323  -14.270
=======================================  ======  ======  =======

Not checked
-----------

- Release 1.4's release sign-off and its own checks, which were stopped (above).
- SRAM timing, power, leakage and IR drop rest on the macro's typical-only view; glitch power
  is left out.
- DRC ran on the sign-off's draw of 42 of the die's 208 windows in this run (and two more draws
  on the same DEF in run 27), not on the whole die.
