KOKYU-LIN release 1.5
=====================

Release 1.5 is the implementation of ``kokyu_lin`` at the commit that the README names: the
4.8 GS/s grade laid out again with release 1.4's function at lower power. Each capture SRAM is
clocked only on the edges where it is enabled, the linear terms' delay stages and the dither
alignment line are rings of clock-gated entries, and eleven groups of registers that seldom load
are behind clock gates (KOKYU-LIN 1.5 power recovery plan; specification, "Clocking"). A
leakage-recovery pass after the routed ECO moves logic cells with slack to a higher threshold.
Everything that the chip and firmware see is release 1.4's: function bit for bit with the guard
rule, registers and their reset values, ``ID``, the 13-cycle latency, ports, pin positions and
order, outline, LEF abstract and supply pins. It drops into release 1.4's place on the chip.

The layout is built from its own synthesis in ``build/low/`` with the grade's flow and release
1.3's spare plan: 138 groups, the same mix, reach 8.16 um, all 1,794 spares unused. The change's
sources are patches on release 1.4's RTL and bench in ``low/``, applied after ``eco/`` and
``metal/``. Releases 1.0 to 1.4 stay as they were, and ``make`` rebuilds their DEFs byte for byte.

Sign-off
--------

Release 1.5 has its own sign-off configuration, ``signoff/kokyu_lin_low.toml``, with the locked
``signoff/kokyu_lin_low.limits.toml``: the grade's limits, power judged on the whole bench
``workload`` run in ``func`` at TT, and goals of at most 55.0 mW in all and at most 36.0 mW in
the standard cells. Release 1.4's routed DEF is its frozen start, with ports, pins, pin order and
outline kept. Every own check of release 1.3 runs on 1.5 (``make low-checks``), and
``make low-check-power`` holds leakage at SS to 1.157 mW and power over one capture's write
cycles to 2% above release 1.4's, measured by the same scripts on both layouts. Five planted
faults are in the configuration. Run 27 is the whole sign-off with ``--record``. Run 28 is the
release run, and run 30 signed off all six releases again in one ``make signoff`` (records in
``runs/``).

==================================  ======================  ======================
Figure                              Release 1.4 (run 24)    Release 1.5 (run 27)
==================================  ======================  ======================
Power, workload, TT                 66.6 mW                 52.3 mW
Standard cells (power less macros)  37.2 mW                 35.8 mW
SRAMs (typical view, estimate)      29.4 mW                 16.5 mW
Power over one capture, TT          55.4 mW                 54.0 mW
Leakage, SS                         1.157 mW                1.074 mW
Setup slack, SS                     +19.1 ps                +21.3 ps
Hold slack, FF and SS               +9.1 ps, +27.4 ps       +9.4 ps, +29.2 ps
Static IR drop, worst rail          1.14%                   0.80%
SLVT share                          9.7% of 60,628          6.7% of 61,404
Spares                              49 used, 1,745 left     0 used, 1,794 left
==================================  ======================  ======================

The SRAMs' figure rests on their typical-only view, which charges every clock edge: gating the
macros' clocks removes 12.9 mW there, which a real macro would not save in full. The standard
cells' 1.4 mW come from the rings, the gated groups and the leakage recovery, against a clock
tree that grew by 0.2 mW (runs 26 and 27).

Known limits
------------

- The standard cells' power is 0.19 mW inside its goal. Between two layouts of nearly the same
  RTL (run 26, layouts d and e) the clock tree's power moved by 0.57 mW, so a later layout may
  need another measure.
- The 138 spare flops stay on the ungated clock tree (0.2 mW), as the spare plan asks.
- SRAM timing and power rest on the macro's typical-only view and are estimates; the capture
  power and the workload's power leave out glitches.
- The weaknesses of releases 1.0 to 1.4 stand.
