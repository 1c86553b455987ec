KOKYU-LIN release 1.4
=====================

Release 1.4 is the implementation of ``kokyu_lin`` at commit ``d59746b``: release 1.3's
4.8 GS/s layout with the dither scaling's decrease rule changed in metal alone. A decrease of the
dither shift now also waits for ``HOLD`` set cycles without a sample whose dither-free residue is
in the guard zone, so that a level held at the edge of the stage-2 range keeps its shift instead
of stepping down into the range and up again (specification, "Dither scaling"). Everything else
is release 1.3's: registers and their reset values, the 13-cycle latency, constraints, ports, pin
positions and order, outline, LEF abstract, supply pins and clock tree. It drops into release
1.3's place on the chip.

The change is made on release 1.3's routed database in ``build/metal/``, with 49 of its 1,794
spare cells in seven groups and new wiring on M2 to M7 (KOKYU-LIN release 1.4 change plan). Every
cell of 1.3, fill and taps included, keeps its place and master, and the placement and supply
digests of 1.3 still match. The change's sources are patches on release 1.1's RTL, model and
testbench in ``metal/``, with ``metal/change.csv`` listing every pin that the change connects.
Releases 1.0 to 1.3 stay as they were, and ``make`` rebuilds their DEFs byte for byte.

Sign-off
--------

Release 1.4 has its own sign-off configuration, ``signoff/kokyu_lin_metal.toml``, with the
grade's locked limits, release 1.3's routed DEF as the frozen start (ports, pins, pin order,
outline and base layers kept, M8, M9, V7 and V8 held), and goals of no cell added, removed,
resized or moved and at most 90 nets rerouted.

- Run 22, at commit ``de28a92``, is the whole sign-off recorded in ``runs/signoff.csv``: SIGNOFF
  PASS, 30 checks passed, and every own check passed.
- Run 23, at the same commit, is ``make signoff`` with ``--release`` and an output folder for
  each configuration, from a fresh clone and an empty build folder. It rebuilt and signed off
  releases 1.0 to 1.3 as before, built 1.4 and passed every own check of the five, but 1.4's
  sign-off failed: ``make signoff`` had not built 1.4's changed sources, and the clone lacked
  run 22's record. Commit ``d59746b`` builds the sources with the hand-off set.
- Run 24, at ``d59746b``, is the release sign-off of 1.4 alone in run 23's clone and on its
  build: SIGNOFF PASS, 31 checks passed, nothing open, the five planted faults caught and every
  recorded figure within its band of run 22's.

Runs 22 and 23 built the same layout of 1.4, byte for byte in the DEF, and the DEFs of releases
1.0 to 1.3 came out as before. Run 24 did not rebuild the layout, so 1.4's release sign-off is
not from an empty build folder.

The own checks of 1.4 are those of release 1.3, with the spare check reading the change's list
of used spares, the digest check holding the layout to 1.3's placement and supply wiring, the
equivalence proof against the changed RTL, and three more: the compare of the layout with 1.3's
(no cell, special net or untouched wire changed), the timing of every path that the change made
or loaded at SS and FF, and the four-state run after reset on the final netlist. Five planted
faults are in the configuration.

==================================  ======================  ======================
Figure                              Release 1.3 (run 20)    Release 1.4 (run 24)
==================================  ======================  ======================
Setup slack, SS                     +19.2 ps                +19.1 ps
Hold slack, FF and SS               +9.1 ps, +27.4 ps       +9.1 ps, +27.4 ps
Clock insertion, SS                 222.4 to 240.8 ps       222.4 to 240.8 ps
Cells added/removed/resized/moved   \-                      0, 0, 0, 0
Nets rerouted                       \-                      90
Spares used, left                   0, 1,794                49, 1,745 (138 ties)
Masks that differ from 1.3          \-                      M2 to M7, V1 to V6
Power, workload, TT                 66.6 mW                 66.6 mW
Leakage, SS                         1.158 mW                1.157 mW
Static IR drop, VDD and VSS         0.97%, 1.14%            0.97%, 1.14%
Shift changes, mean / most (model)  0.95 to 0.97 / 3        0 / 0
==================================  ======================  ======================

Masks
-----

``make metal-handoff`` writes ``kokyu_lin_masks.txt`` beside the hand-off set, from a layer by
layer compare of 1.3's and 1.4's GDS. The masks that differ are M2, M3, M4, M5, M6 and M7 and the
vias V1 to V6. Every base layer, M1, V0, M8, M9, V7 and V8 are release 1.3's.

Known limits
------------

- A held level keeps the shift that its climb reached, one above the lowest clear shift after a
  double rise, so its dither is half of what the range allows (design review, row M3). The rule
  1.4+settle of the model's hold study removes this and fits the spares left near the sequencer.
- A level that moves away from the edge and back still climbs twice in a row on its return, so
  "most" is 2 for it in the hold study.
- The change routed every touched net anew, also the 27 that only gained a load, so six metal and
  six via masks are new where the change's own wires would have needed fewer.
- The sign-off's DRC samples a fifth of the die's windows in each draw, and its report does not
  name them. Six draws passed on 1.4's layout and, by the windows' clipped layouts, checked 29 of
  the 40 windows that the change's nets cross (runs record 23).
- The weaknesses of releases 1.0 to 1.3 stand.
