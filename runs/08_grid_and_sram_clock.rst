Run 08: SRAM supply path and SRAM clock arrival
===============================================

Run 07 left two misses. Both were traced in the run 07 database and fixed in the grid and
clock-tree scripts.

Drop. A replay of the sign-off drop analysis on run 07 reproduced 5.83% and gave the current
map over the lane-0 SRAM: its 10.2 mA went up through V4 and V5 and left the strip sideways on
M6, because M6 and M8 run in parallel and the only stacks to M8 were the core's, between its
M6 pairs. The SRAM grid now stacks from M5 to M8 over the macro, with the core's seven-row limit
that keeps the M6 patch inside rule M6.W.2; its M5 straps are at half the core pitch (2.688 um);
and M8 straps are at 10.8 um in place of 21.6 um. The lane-0 current now climbs inside the strip.

=======================================================  ========
Grid trial (VDD, replay of the sign-off drop analysis)   Drop
=======================================================  ========
Run 07 grid                                              5.83%
Stacks to M8 over the SRAM only                          3.14%
Stacks, M8 at 5.4 um                                     0.87%
Stacks, M8 at 10.8 um, SRAM M5 at 2.688 um (applied)     1.04%
=======================================================  ========

We took the applied variant over the 5.4 um one because it needs half as many stacks in the
core, and so fewer M6 and M7 patches.

SRAM clock. The leaves sit at different depths, so no fixed tree level suits every SRAM: one
level above the nearest leaf gave 152.8 to 220 ps at SS, and the nearest leaf itself 180 to
245 ps, against registers at 200 to 225 ps. Each SRAM keeps its own buffer at the pin; once the
tree is timed, the script moves the buffer's input to the tree net within 30 um that brings the
SRAM nearest the registers' mean arrival. All four landed within 3.2 ps of it.

==========================  ====================  ====================
Figure                      Run 07                Run 08
==========================  ====================  ====================
IR drop VDD / VSS           5.83% / 5.73%         1.25% / 1.11%
Skew, all sinks, SS         86.5 ps               31.6 ps
Skew, all sinks, TT / FF    63.5 / 51.2 ps        25.0 / 21.0 ps
Setup, SS                   +18.1 ps              +21.8 ps
Hold, FF                    +9.97 ps              +9.32 ps
Hold into the SRAMs, FF     \-                    +15.5 ps
DRC markers, router         0, 0                  0, 0
==========================  ====================  ====================

The figures in the second column come from a partial sign-off run (ir, power, drc, routing,
slack, clocks, electrical) and the project's checks on this layout; the whole run that follows is
run 09. The worst VDD point is now a core row just below the lane-2 SRAM, on an M2 rail that the
grid generator reports without a via up (once for each SRAM). Cutting the SRAM grid's vertical
halo to 0.54 um cleared that warning and gave 0.95% in a trial, but was not applied.
