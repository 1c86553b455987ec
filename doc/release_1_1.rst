KOKYU-LIN release 1.1
=====================

Release 1.1 is the implementation of ``kokyu_lin`` at commit ``7c55499``. It adds two features to the background calibration of ``kokyu_lin``: a dead band that
keeps a coefficient still while its block sum lies within a register-set threshold
(``DEAD_BAND``), and a hold count that lets the automatic dither scaling decrease the shift
only after a register-set number of quiet blocks (``SCALE_HOLD``). Both belong to the shadow
set and apply through ``COMMIT``. At their reset values the sample path, the loop, the scaling
and every register offset of release 1.0 behave as in release 1.0, and release 1.0's bench
passes unchanged on the new RTL.

The change was made as a functional ECO on release 1.0's routed layout (KOKYU-LIN 1.1
engineering change). Release 1.0 stays as it was: ``make`` still rebuilds its database from the
same RTL and scripts, and the ECO is a set of patches in ``eco/``, a synthesis that follows the
release's, a comparison that finds the 27 register inputs whose logic changed, and one layout
script (``flow/eco_change.tcl``) that brings their new cones and 254 new flops into the routed
database. Ports, pins, pin order, outline, the clock tree and the place of every cell that stays
are release 1.0's.

Sign-off
--------

The release has its own sign-off configuration, ``signoff/kokyu_lin_eco.toml``, and is signed
off by two runs, each from a fresh clone and an empty build folder.

- Run 12, at commit ``cf4ac67`` (the same RTL, patches, flow and layout script), is the whole
  sign-off of the ECO configuration recorded in ``runs/signoff.csv``: SIGNOFF PASS, and every
  own check passed.
- Run 13, at commit ``7c55499``, is ``make signoff`` with ``--release`` and an output folder for
  each configuration. It rebuilt and signed off release 1.0 (SIGNOFF PASS, 30 checks passed)
  and then the ECO (SIGNOFF PASS, 31 checks passed, nothing open, the locked limits compared,
  the goals on the size of the change met, every recorded figure within its band of run 12's).
  Every own check of both passed.

Both runs built the same ECO layout, byte for byte in the DEF, and release 1.0's database came
out as before. The ECO configuration covers function (bench on the patched RTL and on both
netlists, coverage, mutants), equivalence of the ECO's netlist with the patched RTL's
synthesis and with the RTL, crossings, the frozen layout (ports, pins, pin order, outline,
placement, clock tree), timing in both modes at SS, TT and FF, clocks, electrical rules,
placement, routing, the grid and static IR drop, DRC, LVS, power and the goals. The own checks
add the equivalence proof of the ECO's final netlist against the patched RTL, the frozen-layout
exception list against the build, release 1.0's bench on the patched RTL, and the checks of
release 1.0 on the ECO's layout and views (clock, SLVT share, outline, pins, views against flat
timing, scan shift through every chain with the new flops, four-state reset).

=================================  =======================  =======================
Figure                             Release 1.0 (run 13)     Release 1.1 (run 13)
=================================  =======================  =======================
Setup slack, SS                    +24.8 ps                 +32.2 ps
Hold slack, FF                     +9.3 ps                  +7.2 ps
Static IR drop, VDD / VSS          0.95% / 1.11%            0.95% / 1.11%
Power (workload, TT)               62.2 mW                  63.2 mW
Cells placed                       56,008                   58,336
Cells added / removed / moved      \-                       3,113 / 785 / 0
Nets rerouted                      \-                       6,673
=================================  =======================  =======================

What changed for firmware
-------------------------

- Two registers, ``DEAD_BAND`` at 074 and ``SCALE_HOLD`` at 078, read back once active at 0B4
  and 0B8 (interface, "Coefficient set").
- Firmware tells the releases apart by a read of 074 after a read of ``ID`` (interface,
  "Coefficient set").
- The recommended settings (specification, "Convergence" and "Dither scaling"): converge with
  the dead band off, then commit the averaged coefficients with steps 4 and 6 and dead bands of
  three times the block-sum noise, and ``HOLD`` = 32.

Targets of the change
---------------------

- ``G1`` and ``GD`` at rest on the busy input: within 0.75 of a coarse step over 1,000 blocks
  at the recommended settings (release 1.0: nine steps at the coarse steps, 2.5 at steps 4 and
  6). With coarse steps and the dead band alone they hold for 96 blocks but reach two steps
  over 1,000, so the finer steps are part of the recommendation. These are model figures.
- A level at the edge of the stage-2 range: about one change of the dither shift in 16 blocks
  on average at ``HOLD`` = 32 (release 1.0: 15 in 16), from the model. Counted within any
  16-block window the target is missed: an increase is never held, and the block after one
  still sees the old shift in its first ``32 + D`` cycles, so the shift can change three
  times around one step. Only a change of the specification (a hold on increases, or a near
  flag that skips those cycles) would meet that reading.
- The size of the change, as goals of the ECO configuration: cells added at most 3,500, cells
  moved 0, nets rerouted at most 7,500 (run 12: 3,113, 0 and 6,673).

What went unchecked
-------------------

- DRC ran on the sign-off's sampled windows (42 of 208), not on the whole die.
- The SRAM has a typical-only timing view and no layout, so its timing, its power and the drop
  are estimates, as in release 1.0.
- The quiet-block count is not readable, and its clearing rules act only while the shift is at
  its minimum, so the bench cannot observe them; the reference model checks them internally.
- The convergence and hold figures come from the model with one ADC seed per case.
- The sign-off command's RTL comparison rests 2,266 of 26,321 compare points on random cycles;
  the project's own equivalence proof of the ECO's final netlist against the patched RTL is
  complete.

Open weaknesses
---------------

- The global route of the ECO left eight gcell edges over the adjusted capacity (seven by
  one track, one by two), under the full capacity; detailed routing was clean.
- The ECO adds 1,405 repair buffers to 1,708 cells of new logic, mostly on the new 42-bit
  compare, whose inputs the change had to place in the crowded sequencer band.
- Two mutant survivors of the draws beyond the sign-off's default one change a port, each by
  one wait state of a transfer, which the interface leaves open: release 1.0's acknowledge
  without its reset (seed 2) and the slave's wait after the acknowledge cut to two
  ``clk_apb`` cycles (seed 5). The testbench notes of release 1.1 give the case analysis.
  After the release, run 14 added the case that catches a third survivor, seed 4's 105.
- The weaknesses of release 1.0 that the change does not touch stand (release 1.0's note).
