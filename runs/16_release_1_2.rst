Run 16: release run of 1.0, 1.1 and 1.2
=======================================

Run 16 is ``make signoff`` from a fresh clone and an empty build folder at commit ``d420bcb``,
the release commit of 1.2, with ``--release`` and an output folder of its own for each
configuration::

   make signoff SIGNOFF_OPTIONS="--release -j 10 --out .../release16_1_0" \
                SIGNOFF_ECO_OPTIONS="--release -j 10 --out .../release16_1_1" \
                SIGNOFF_FAST_OPTIONS="--release -j 10 --out .../release16_1_2"

It rebuilt release 1.0 to GDS and its hand-off set, the ECO of release 1.1 and its hand-off
set, and the 4.8 GS/s grade from synthesis to its hand-off set, and ran the three whole
sign-offs and their own checks, in 63 minutes. All three gave SIGNOFF PASS with nothing open,
and make ended with exit 0.

::

   SIGNOFF PASS kokyu_lin: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_fast: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 201 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 10 s
   PASS  record       18 of 18 items passed, 0 s
   lef_match: PASS 262 pins, 2 supply pins, 15 obstructions, size 127.008 x 159.84
   scan_shift: PASS 9 chains, 8629 flops, 0 of them failing

The grade's part compared the lock, held release 1.1's ports, pin shapes, pin order and
outline, caught its two planted faults, met the outline goal and matched its 18 recorded
figures from run 15. Its own checks passed: the LEF abstract against release 1.1's, clock
insertion and skew, SLVT share, outline, pin matching, views against flat timing at SS, TT and
FF (worst 1.1 ps), scan shift through all nine chains, the four-state runs after reset, the
floorplan and scan check, and the equivalence proof of the final netlist against the RTL.
Releases 1.0 and 1.1 passed as in run 13, with their faults (9 and 1), goals and records.

The DEFs of all three equal those built in the project folder this session, byte for byte, and
those of releases 1.0 and 1.1 equal the ones that the session started with, so both releases
are unchanged.

Before and after
----------------

Both columns are from this run; leakage at SS is from ``make eco-leakage-ss`` and ``make
fast-leakage-ss`` on its build.

==================================  ===========================  ===========================
Figure                              Release 1.1                  Release 1.2
==================================  ===========================  ===========================
``clk_adc`` period                  888.8 ps                     833.3 ps
Setup slack, SS                     +32.2 ps                     +25.5 ps
Hold slack, FF                      +7.2 ps                      +9.6 ps
Clock insertion, SS (own check)     212.8 to 250.8 ps            230.0 to 248.0 ps
Clock skew, SS (own check)          38.0 ps                      18.0 ps
SLVT share                          10.6% of 58,336 cells        9.6% of 58,344 cells
Cells, synthesized                  50,837                       52,025
Cell area, utilization              8,698.5 um2, 56.9%           8,694.9 um2, 56.9%
Power (workload, TT)                63.2 mW                      65.9 mW
Leakage, SS                         1.165 mW                     1.139 mW
Static IR drop, VDD and VSS         0.95%, 1.11%                 0.97%, 1.14%
==================================  ===========================  ===========================

Utilization counts the cells and the four SRAMs against the core. The SRAMs' 0.516 mW of
leakage in both columns comes from their typical-only view and is an estimate.

What was not checked
--------------------

- DRC ran on the default 42 of 208 windows in all three parts.
- Mutant draws beyond the default one were not part of this run.
