KOKYU-LIN release 1.3
=====================

Release 1.3 is the implementation of ``kokyu_lin`` at commit ``52d14fc``: release 1.2's
4.8 GS/s grade laid out again with 138 groups of spare cells, so that later changes of the
grade can be made in metal alone. It drops into release 1.2's place on the chip. Function,
registers, the 13-cycle latency, constraints, ports, pin positions and order, outline, LEF
abstract and supply pins are release 1.2's, so firmware does not change, and 1.3 is signed off
against the same bench, golden vectors and limits.

The layout shares the grade's synthesis netlist and constraints and is built in
``build/spare/``. After the first global placement, ``flow/spare.tcl`` places the groups at
legal sites in twelve columns found from the floorplan's fences, no more than 16 um apart in
each column. Each group holds a scan flop on the ``clk_adc`` tree and in a scan chain, twelve
gates and buffers with their inputs on the group's tie cell, and the tie cell (the mix is in
``flow/spare_mix.csv``, the reasons in KOKYU-LIN spare cells). Every spare is fixed, gates and
ties are dont_touch, and no point of the standard-cell area lies more than 8.2 um from a spare.
The settings (``flow/spare_settings.tcl``) lower the placement density from 0.58 to 0.57 for the
sites that the spares hold. Releases 1.0, 1.1 and 1.2 stay as they were, and ``make`` rebuilds
their DEFs byte for byte.

Sign-off
--------

Release 1.3 has its own sign-off configuration, ``signoff/kokyu_lin_spare.toml``, with the
grade's locked limits and release 1.2's ports, pin shapes, pin order and outline held as a
frozen start.

- Run 19, at commit ``a6bc3fd`` (the same flow, settings and sources), is the whole sign-off
  recorded in ``runs/signoff.csv``: SIGNOFF PASS, and every own check passed.
- Run 20, at commit ``52d14fc``, is ``make signoff`` with ``--release`` and an output folder
  for each configuration, from a fresh clone and an empty build folder. It rebuilt and signed
  off release 1.0 (SIGNOFF PASS, 30 checks passed), release 1.1 (31), release 1.2 (31) and then
  1.3 (SIGNOFF PASS, 31 checks passed, nothing open, the locked limits compared, release 1.2's
  pins and outline held, the four planted faults caught, every recorded figure within its band
  of run 19's). Every own check of the four passed.

Both runs built the same layout of 1.3, byte for byte in the DEF, and the DEFs of releases 1.0,
1.1 and 1.2 came out as before. Two further DRC draws of 42 windows each passed on the same
layout (runs record 20).

The own checks of 1.3 are those of the grade (clock, SLVT share, outline, pins, views against
flat timing, scan shift through every chain, four-state reset, floorplan and scan, the LEF
abstract against release 1.1's, and the equivalence proof of the final netlist against the
grade's RTL), with two of its own: the spare check, which holds the layout to the plan (each
kind's count, the reach, every spare fixed, tied and unloaded, no spare in the function's logic,
no cell input open or driven more than once), and the digest check, which holds the placement
of every cell and the supply wiring to the committed digests of 1.3's layout. Each has a planted
fault in the configuration.

==================================  ======================  ======================
Figure                              Release 1.2 (run 20)    Release 1.3 (run 20)
==================================  ======================  ======================
Setup slack, SS                     +25.5 ps                +19.2 ps
Hold slack, FF                      +9.6 ps                 +9.1 ps
Clock insertion, SS                 230.0 to 248.0 ps       222.4 to 240.8 ps
Clock skew, SS                      18.0 ps                 18.4 ps
SLVT share                          9.6% of 58,344 cells    9.7% of 60,628 cells
Spare cells                         none                    1,794 in 138 groups
Utilization                         57.2%                   58.5%
Power (workload, TT)                65.9 mW                 66.6 mW
Leakage, SS                         1.139 mW                1.158 mW
Static IR drop, VDD and VSS         0.97%, 1.14%            0.97%, 1.14%
==================================  ======================  ======================

The spares by kind are in runs record 20.

What changes for the chip
-------------------------

- New views, with 1.3's own clock insertion in their arcs (Integration notes, "Release 1.3").
  The chip retimes with them and balances its ``clk_adc`` pins to the release it builds with.
- Each ``clk_adc`` scan chain is 17 or 18 flops longer, with the spare flops.
- Power and leakage rise a little (above). The macro's IR drop is release 1.2's, so the chip's
  share stays 1.03% on VDD and 0.86% on VSS.

A later metal-only change keeps 1.3's cells, abstract and base layers and is handed over as
the integration notes describe ("Later metal-only changes").

What went unchecked
-------------------

- DRC ran on three samples of 42 of the die's 208 windows, not on the whole die.
- The SRAM has a typical-only timing view and no layout, so paths through it, its hold at FF,
  its power and the drop are estimates, as in release 1.0.
- No metal-only change has yet been made on 1.3, so the plan's limits for such a change (its
  flow, the spare check's list of used spares) are untested.

Open weaknesses
---------------

- Setup slack at SS is 6.3 ps below release 1.2's, on the same FIR partial-product paths, and
  leakage at SS 19 uW higher, most of it from the repair's 312 more SLVT cells.
- A one-bit fix on a path with less than about 20 ps of setup slack cannot take a spare gate.
- The synchronous reset's buffer tree runs outside the lane fences, and one build of the plan's
  development left its buffers zig-zagging between the band and the strips (runs record 18).
  The released layout does not show it, but the flow does not prevent it.
- The hold-window fix that 1.3 is sized for is not part of it: the dither shift can still
  change up to three times in 16 blocks.
- The weaknesses of releases 1.0 to 1.2 that 1.3 does not touch stand (their notes).
