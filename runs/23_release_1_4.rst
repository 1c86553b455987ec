Runs 23 and 24: release runs of releases 1.0 to 1.4
===================================================

Run 23 is the release run at commit ``de28a92``, from a fresh clone of the project beside the
locked files, with an empty build folder. It took 121 minutes. It ran ``make signoff`` with
``--release -j 10`` and an output folder for each configuration (``SIGNOFF_OPTIONS``,
``SIGNOFF_ECO_OPTIONS``, ``SIGNOFF_FAST_OPTIONS``, ``SIGNOFF_SPARE_OPTIONS`` and
``SIGNOFF_METAL_OPTIONS``). It built the five releases from their sources, then ran each whole
sign-off and each configuration's own checks::

    SIGNOFF PASS kokyu_lin: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kokyu_lin_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS kokyu_lin_fast: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS kokyu_lin_spare: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL kokyu_lin_metal (not signed off): 20 passed; failed: design, bench, coverage,
      mutants, gatesim, rtl, macros, power, ir, goals, record

Releases 1.0 to 1.3 passed with nothing open and every own check passed. Release 1.4 failed for
two reasons outside its design. ``make signoff`` had built 1.4's layout and hand-off set, which
do not need the changed sources, but not the sources, so every check that reads the design's
files stopped with no file. And the clone was taken before run 22's record was committed, so the
release bar's record check found no row for ``kokyu_lin_metal``. The goals failed with the bench,
which gives their figures. Every own check of 1.4 passed in the same run (``make metal-checks``,
which builds the sources). Commit ``d59746b`` makes the hand-off set of 1.4 build its sources.

Run 24 is the release sign-off of 1.4 alone, in run 23's clone after a pull to ``d59746b``
(which also holds run 22's record), on run 23's build, with ``signoff run
signoff/kokyu_lin_metal.toml --release -j 10`` and an output folder of its own::

    PASS  frozen       9 of 9 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS kokyu_lin_metal: 31 passed; not applicable: antenna, rebuilt, levels

It passed with nothing open in 19.8 minutes: the locked limits compared, release 1.3's ports,
pins, outline and base layers held, M8, M9, V7 and V8 unchanged, the goals met (no cell added,
removed, resized or moved, 90 nets rerouted), the five planted faults caught and every recorded
figure within its band of run 22's.

Run 24 is therefore not from an empty build folder: it reused the layout that run 23 had built
from one, at a commit whose design files, flow and constraints are those of ``de28a92``. The
DEFs built by run 23 equal the project's builds byte for byte, and those of releases 1.0 to 1.3
equal the DEFs built before this session's work:

=======  ================  ==================  =====
Release  DEF, run 23       DEF, project build  Equal
=======  ================  ==================  =====
1.0      ``5e315ef894f2``  ``5e315ef894f2``    yes
1.1      ``98cca1211045``  ``98cca1211045``    yes
1.2      ``3150b822e3f3``  ``3150b822e3f3``    yes
1.3      ``8f97cc0afc14``  ``8f97cc0afc14``    yes
1.4      ``d02a757eb5f7``  ``d02a757eb5f7``    yes
=======  ================  ==================  =====

The first twelve hex digits of each file's SHA-256 are given.

Release 1.4 against release 1.3
-------------------------------

The clock latency and skew rows differ in what they count. The first is the sign-off's clocks
figures (``clock_latency_ns``, the mean arrival, and ``clock_skew_ns``, its spread over the
registers). The second is the project's clock check (``make spare-check-clock``, ``make
metal-check-clock``): the latest arrival of the rising edge at every register and SRAM clock pin,
and their spread, which the README gives.

Both columns are from runs 23 and 24, except the model's hold figures, which come from the model's
hold study at ``HOLD`` = 32 after the first 16 blocks, and the leakage, from ``make
spare-leakage-ss`` and ``make metal-leakage-ss`` on the same layouts.

==================================  =================  ======================
Figure                              Release 1.3        Release 1.4
==================================  =================  ======================
Setup slack, SS                     +19.2 ps           +19.1 ps
Hold slack, FF and SS               +9.1 ps, +27.4 ps  +9.1 ps, +27.4 ps
Setup slack, ``shift``, SS          +4.58 ns           +4.58 ns
Clock latency and skew, SS          213.3 ps, 16.5 ps  213.3 ps, 16.5 ps
Clock insertion and skew, all sinks 222.4 to 240.8 ps, 222.4 to 240.8 ps,
                                    18.4 ps            18.4 ps
Cells added/removed/resized/moved   \-                 0, 0, 0, 0
Nets rerouted                       \-                 90
Spares used by kind                 none               49 (below)
Spares left                         1,794              1,745 (138 ties)
Masks that differ from 1.3          \-                 M2 to M7, V1 to V6
Power, workload, TT                 66.6 mW            66.6 mW
Leakage, SS                         1.158 mW           1.157 mW
Static IR drop, VDD and VSS         0.97%, 1.14%       0.97%, 1.14%
Shift changes, mean / most, held    0.95 to 0.97 / 3   0 / 0
Shift changes, mean / most, busy    0.94 / 3           0 / 0
Shift changes, mean / most, moving  0.64 / 3           0.06 / 2
==================================  =================  ======================

Spares used by kind, of 138 each (276 NOR2): 1 flop, 2 INVx1, 2 INVx2 LVT, 6 NAND2, 10 NOR2,
7 AND2, 7 AO21, 3 OA21, 7 AO22, 4 BUFx2, no XOR2 and no tie cell. 1,607 gates and flops and the
138 ties are left, and the reach of the spares left is 8.16 um, as before.

DRC draws
---------

The sign-off's DRC runs the deck on 42 of the die's 208 windows of 10 um, drawn by seed, and its
report gives their number but not their places. Each draw leaves the clipped layout of its
windows in its folder, so ``scripts/drc_windows.py`` takes each window from the extent of the
cell contacts there, and lists the windows that the change's rerouted nets cross. On the project's
build of release 1.4, whose DEF equals this run's, the default draw of run 22 and further draws
with ``--only drc --seed N`` and an output folder each ran:

==================  =======  =================================  ======
Draw                Windows  Of them crossed by the change       Result
==================  =======  =================================  ======
run 22, default     42       9                                  clean
seed 2              42       7                                  clean
seed 3              42       9                                  clean
seed 4              42       12                                 clean
seed 5              42       13                                 clean
seed 6              42       11                                 clean
==================  =======  =================================  ======

The change's nets cross 40 windows, and the six draws checked 29 of them. Windows (3,5), (5,9),
(6,6), (6,7), (7,7), (8,4), (10,2), (10,4), (10,5), (11,3) and (11,4), counted in 10 um from the
die's lower left corner by column and row, were in no draw. A seventh draw was stopped to leave the
machine to this run. The draws do not decide which windows they take, so covering the last eleven
would need about as many draws again, and the report itself does not name its windows.

Not checked
-----------

- DRC on the eleven windows above and on the die's windows that no draw took.
- Antennas: the kit has no antenna rules.
- SRAM paths, hold at the SRAM pins, power, leakage and IR drop rest on the SRAM's typical-only
  view and are estimates.
- Anything at the chip level: the chip's retiming with the new views, its masks and its test
  patterns.
