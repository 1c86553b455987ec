KOKYU-LIN release 1.2
=====================

Release 1.2 is the implementation of ``kokyu_lin`` at commit ``d420bcb``: the 4.8 GS/s speed
grade, with release 1.1's function and ``clk_adc`` at 1.2 GHz (833.3 ps, the sample clock
divided by four). It drops into release 1.1's place on the chip. Ports, pin positions and order,
outline, LEF abstract and supply pins are release 1.1's, and so are the registers and the
13-cycle latency, so firmware does not change. Every other target is the specification's, as for
release 1.0.

The grade is release 1.1's patched RTL synthesized at 833.3 ps and laid out afresh by release
1.0's flow scripts in a build folder of their own, ``build/fast/`` (KOKYU-LIN 4.8 GS/s speed
grade). Its constraints are release 1.0's with the ``clk_adc`` period line changed and nothing
else. Its own settings (``flow/fast_settings.tcl``) make the shared band of the correlators and
the sequencer one row pair taller and one row pair higher and lower the placement density from
0.62 to 0.58, which cleared global routing. No RTL change, useful skew or threshold setting of
its own was needed. Releases 1.0 and 1.1 stay as they were, and ``make`` rebuilds their DEFs
byte for byte.

Sign-off
--------

The grade has its own sign-off configuration, ``signoff/kokyu_lin_fast.toml``, and is signed
off by two runs, each from a fresh clone and an empty build folder.

- Run 15, at commit ``92d1f49`` (the same flow, settings and sources), is the whole sign-off of
  the grade's configuration recorded in ``runs/signoff.csv``: SIGNOFF PASS, and every own check
  passed.
- Run 16, at commit ``d420bcb``, is ``make signoff`` with ``--release`` and an output folder for
  each configuration. It rebuilt and signed off release 1.0 (SIGNOFF PASS, 30 checks passed),
  release 1.1 (SIGNOFF PASS, 31) and then the grade (SIGNOFF PASS, 31 checks passed, nothing
  open, the locked limits compared, release 1.1's pins and outline held, both planted faults
  caught, every recorded figure within its band of run 15's). Every own check of the three
  passed.

Both runs built the same layout of the grade, byte for byte in the DEF, and the DEFs of releases
1.0 and 1.1 came out as before.

The grade's configuration covers function (release 1.1's bench and cases at 833.3 ps on the RTL
and on both netlists, coverage, mutants), equivalence with the synthesized netlist and with the
RTL, crossings, the frozen drop-in (release 1.1's ports, pin shapes, pin order and outline),
timing in both modes at SS, TT and FF, clocks, electrical rules, placement, routing, the grid and
static IR drop, DRC, LVS, power, the outline goal and two planted faults. The own checks add
the equivalence proof of the final netlist against the RTL, the LEF abstract against release
1.1's, and release 1.0's checks on the grade's layout and views (clock, SLVT share, outline,
pins, views against flat timing, scan shift through every chain, four-state reset, floorplan and
scan).

==================================  ===========================  ===========================
Figure                              Release 1.1 (run 16)         Release 1.2 (run 16)
==================================  ===========================  ===========================
``clk_adc`` period                  888.8 ps                     833.3 ps
Setup slack, SS                     +32.2 ps                     +25.5 ps
Hold slack, FF                      +7.2 ps                      +9.6 ps
Clock insertion, SS                 212.8 to 250.8 ps            230.0 to 248.0 ps
Clock skew, SS                      38.0 ps                      18.0 ps
SLVT share                          10.6% of 58,336 cells        9.6% of 58,344 cells
Utilization                         56.9%                        56.9%
Power (workload, TT)                63.2 mW                      65.9 mW
Leakage, SS                         1.165 mW                     1.139 mW
Static IR drop, VDD and VSS         0.95%, 1.11%                 0.97%, 1.14%
==================================  ===========================  ===========================

What changes for the chip
-------------------------

- ``clk_adc`` at 833.3 ps. The port budgets in ns are those of release 1.1, and the reset and
  functional scan budgets are half the new period.
- New views, with the grade's own clock insertion in their arcs (Integration notes, "Release
  1.2"): the chip balances its ``clk_adc`` pins to the grade that it builds with.
- The macro's own IR drop and power (above), so the chip's IR share for the grade is 1.03% on
  VDD and 0.86% on VSS.

What went unchecked
-------------------

- DRC ran on the sign-off's sampled windows (42 of 208) in the release run, and on two
  further draws of 42 after it (run 17), not on the whole die.
- The SRAM has a typical-only timing view and no layout, so paths through it, its hold at FF,
  its power and the drop are estimates, as in release 1.0.
- The mutant draws beyond the default one ran after the release (run 17). Each left exactly
  release 1.1's survivors of the same draw, which the testbench notes of release 1.1 explain.
- The sign-off command's RTL comparison rests 2,268 of 26,321 compare points on random cycles;
  the project's own equivalence proof of the final netlist against the RTL is complete.

Open weaknesses
---------------

- The worst setup path, a FIR partial product into its product, keeps +25.5 ps at SS; a later
  change in the FIR goes back to the levers held in reserve in the plan.
- The grade's global route needed a lower placement density and a taller band for the last
  one-track overflow in the sequencer band, which release 1.1's logic crowds.
- The weaknesses of releases 1.0 and 1.1 that the grade does not touch stand (their notes).
