KOKYU-LIN release 1.0
=====================

Release 1.0 is the implementation of ``kokyu_lin`` at commit ``15a392b``: the RTL and its
testbench, the constraints of the ``func`` and ``shift`` modes, the synthesis, scan, floorplan,
grid, placement, clock tree, routing, ECO and hand-off scripts, the sign-off configuration with
the locked limits, and the documents. ``make signoff`` rebuilds everything from that commit to
GDS and the hand-off set, and ``make handoff`` alone builds the set that chip integration takes
(integration notes, "Hand-off set").

Sign-off
--------

The release is signed off by two runs, each from a clean checkout and an empty build folder.

- Run 10, at commit ``e5dc2b5`` (the same RTL, constraints and flow), is the whole sign-off
  run recorded in ``runs/signoff.csv``: SIGNOFF PASS, and every own check passed.
- Run 11, at commit ``15a392b``, is the release run, ``signoff run --release`` with its own
  output folder: SIGNOFF PASS, 30 checks passed with nothing open, the locked limits compared
  and every recorded figure within its band of run 10's. Every own check passed.

Both rebuilt the same layout, byte for byte in the DEF. The whole run covers function (bench on RTL and on both
netlists, coverage, mutants), equivalence, crossings, timing in both modes at SS, TT and FF,
clocks, electrical rules, placement, routing, the grid and static IR drop, DRC, LVS, power,
the locked goals and the planted faults of the own checks. The own checks cover clock insertion
and skew, the SLVT share, the outline, pin matching, the views against flat timing at SS, TT
and FF, scan shift through all nine chains and the four-state run after reset.

What went unchecked
-------------------

- DRC ran on sampled windows: 42 of the die's 208 in each run, and 91 over three draws on this
  layout (run 10). The rest of the die was not checked by the deck.
- The SRAM (``fakeram_256x64``) has a typical-only timing view and no layout. Its timing arcs
  carry twice the derate, and its power and the 4 mW a SRAM in the drop analysis are
  estimates. In the GDS each SRAM is an empty cell at its LEF pins.
- Power leaves out glitches, since the activity comes from a run without cell delays.
- The sign-off command's comparison of the RTL with the synthesized netlist rests 2,287 of
  25,559 compare points on random cycles. The project's own equivalence proof of the placed
  netlist against the RTL ended with no difference and no undecided point.
- The four-state reset run with every clock-gate enable held low runs on RTL only. On the
  netlists the plain four-state run stands.
- The alignment of the four instances after a reset rests on the timed release of
  ``rst_adc_n`` at the chip. A one-instance testbench cannot show it.

Open weaknesses
---------------

- With a busy full-scale input the calibration loop wanders about four coarse steps of ``G1``
  and ``GD``, and ``A3`` is weakly observable (specification, "Convergence"). Firmware changes
  the steps and averages readbacks.
- ``AUTO_SCALE`` has no hysteresis.
- One mutant survivor of the second draw (an acknowledge that keeps its value through a
  ``clk_adc`` reset) changes only the number of wait states of the first transfer after that
  reset, which the interface leaves open. The other survivors reach no port (KOKYU-LIN
  testbench, "Mutant survivors").
- The locked limits plan 100,000 cells, twice the requirements' estimate of about 50,000. The
  design has 49,741 logic cells, so no item fails on it.
