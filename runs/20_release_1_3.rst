Run 20: release run of releases 1.0 to 1.3
==========================================

Run 20 is the release run of release 1.3 at commit ``52d14fc``, from a fresh clone beside the
project with an empty build folder. It ran ``make signoff`` with ``--release`` and an output
folder for each configuration (``SIGNOFF_OPTIONS``, ``SIGNOFF_ECO_OPTIONS``,
``SIGNOFF_FAST_OPTIONS`` and ``SIGNOFF_SPARE_OPTIONS``, each ``--release -j 10 --out ...``). It
rebuilt every release from the sources, signed off each and ran each one's own checks, in 89
minutes, and ended with exit 0::

   SIGNOFF PASS kokyu_lin: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_fast: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 308 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 14 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kokyu_lin_spare: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was open. For release 1.3 the lock was compared, release 1.2's ports, pin shapes, pin
order and outline were held, the four planted faults were caught, and every recorded figure lay
within its band of run 19's. Every own check of the four releases passed. For 1.3 these were the
spare check (1,794 spares in 138 groups, reach 8.16 um), the placement digest (352,615 cells in
1.3's places, supply wiring unchanged), the LEF abstract against release 1.1's, the equivalence
proof of the final netlist against the grade's RTL, clock insertion and skew, SLVT share,
outline, pins, views against flat timing, the scan shift through nine chains of 8,767 flops, the
four-state reset and the floorplan and scan check.

The four DEFs of run 20 equal the project's builds byte for byte, and those of releases 1.0,
1.1 and 1.2 equal the DEFs that the project built at the start of the work on 1.3, so the
older releases are unchanged. Release 1.3's DEF is run 19's.

Before and after
----------------

Both columns come from run 20. Leakage is ``make fast-leakage-ss`` and ``make
spare-leakage-ss`` in run 20's clone, clock figures are the own clock check, and utilization is
the sign-off's (cells and SRAMs over the core).

==================================  ======================  ======================
Figure                              Release 1.2             Release 1.3
==================================  ======================  ======================
Setup slack, SS                     +25.5 ps                +19.2 ps
Hold slack, FF                      +9.6 ps                 +9.1 ps
Hold slack, SS                      +27.3 ps                +27.4 ps
Clock insertion, SS                 230.0 to 248.0 ps       222.4 to 240.8 ps
Clock skew, SS                      18.0 ps                 18.4 ps
SLVT share                          9.6% of 58,344 cells    9.7% of 60,628 cells
Cells placed                        58,344                  60,628
Spare cells                         none                    1,794 (below)
Cell area                           8,694.9 um2             8,940.8 um2
Utilization                         57.2%                   58.5%
Power (workload, TT)                65.9 mW                 66.6 mW
Leakage, SS                         1.139 mW                1.158 mW
Static IR drop, VDD and VSS         0.97%, 1.14%            0.97%, 1.14%
==================================  ======================  ======================

=========  ======================  =====  ===================================
Kind       Cell                    Count  Worst distance to one of the kind
=========  ======================  =====  ===================================
flop       SDFHx1 LVT              138    11.46 um
inv        INVx1 RVT               138    10.79 um
inv_lvt    INVx2 LVT               138    10.63 um
nand2      NAND2x1 RVT             138    10.40 um
nor2       NOR2x1 RVT              276    9.85 um
and2       AND2x2 RVT              138    9.90 um
ao21       AO21x1 RVT              138    10.18 um
oa21       OA21x2 RVT              138    10.48 um
ao22       AO22x1 RVT              138    10.85 um
xor2       XOR2x1 RVT              138    11.34 um
buf        BUFx2 RVT               138    11.75 um
tie_low    TIELOx1 RVT             138    11.94 um
=========  ======================  =====  ===================================

The plan's reach is to the nearest spare of any kind (8.16 um). The distance to the nearest
cell of one given kind is up to 11.9 um, since each group holds one or two of a kind.

Further DRC draws
-----------------

On the project's build of 1.3, whose DEF equals run 20's, two further DRC draws ran beside the
release run, each on another 42 of the die's 208 windows, with ``--only drc --seed 2`` and
``--seed 3`` and an output folder of its own. Both passed. With run 20's default draw the deck
has run on three samples of 42 windows of 1.3.
