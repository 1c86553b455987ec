KOKYU-LIN spare cells
=====================

Release 1.3 is release 1.2's 4.8 GS/s grade laid out again with groups of spare cells, so that
later changes of the grade can be made in metal alone. Function, registers, the 13-cycle
latency, constraints, ports, pin positions and order, outline, LEF abstract and supply pins are
release 1.2's, and 1.3 is signed off against the same bench, golden vectors and limits. Firmware
sees no change, and the chip places 1.3 where it placed 1.2.

The first change expected on this base is the dither scaling's hold window. Within 16 blocks
the shift can still change up to three times, because an increase is never held (specification,
"Dither scaling"). That fix is not part of 1.3, but the plan below is sized for it.

The metal-only change
---------------------

A metal-only change keeps every cell of 1.3's routed layout where it is, fill and taps included,
with its master unchanged. Only wires and vias change. The change may therefore:

- cut any signal wire on M1 to M7 and route new ones,
- take a spare's inputs off its group's tie net and onto the nets of the change,
- connect a spare's output to the pins it must drive.

It may not add, remove, move or resize a cell, and it may not change a cell's threshold, since
all of that lies in the base layers. The power grid (M8, M9 and the straps below) stays as it
is.

Sign-off of such a change takes 1.3's routed DEF as its frozen start, with
``keep = ["ports", "pins", "pin_order", "outline", "base_layers"]``, and holds the grid's top
layers (M8, M9 and the vias between them) under ``layers``. ``base_layers`` then fails on any
cell that is added, removed, moved or swapped, filler included. The function checks run on the
changed RTL, ``rtl`` compares the final netlist with the changed RTL, and ``equiv`` with the
changed RTL's synthesis. Both match renamed registers and prove clock gates as enables, so a
spare flop that keeps its name and takes an enable in front of D can be proved, and release
1.3 itself passes both with its 138 unused spare flops unmatched (run 19).

The frozen start is 1.3's routed DEF as make rebuilds it from the 1.3 commit. A newer placer or
router could rebuild it with one cell a site away, and ``base_layers`` would then compare the
change with that rebuild and pass while the masks no longer fit the base layers made from the
release. ``flow/spare_base.txt`` therefore holds two digests of 1.3's DEF, written by
``scripts/base_digest.py`` from run 19's build and matched by the release run's rebuild: the placement of every cell (name, master, place, orientation,
status, fill and taps included) and the supply wiring. ``make spare-check-base`` fails when a
rebuilt 1.3, or a change's layout, differs from them in either. The supply digest also holds
the straps and rails below M8, which ``layers`` cannot hold without holding the signal wiring
on the same layers.

A change's own flow runs only incremental global and detailed routing, extraction and timing
on 1.3's routed database. It runs no placement, no repair that sizes or adds cells, no tree
builder and no fill, since each of these would move or change a base-layer cell. Every input
that a change cuts from its driver, on a spare or a freed design cell, is tied to the nearest
group's tie net, and the spare check fails on any cell input in the layout that is open or on
a net without exactly one driver. A change's spare check must also take the list of spares
that it used, which then count as taken instead of tied and unloaded. The check has no such
list yet, and the first change adds it.

How spares join the logic
~~~~~~~~~~~~~~~~~~~~~~~~~

- A spare gate joins by having its inputs cut from the tie net and wired to their sources, and
  its output wired to its loads. The tie net keeps the group's other inputs.
- A spare buffer (BUFx2) splits a long net or adds delay for hold, at 13 to 15 ps a buffer at
  FF with a light load (Liberty, RVT FF table).
- An inverter on a path with little setup slack is the group's LVT INVx2, about 14 ps at SS
  with a light load, where the RVT INVx1 takes 24 to 29 ps (Liberty, SS tables). The grade's
  worst lane path keeps +25.5 ps (run 15), so a one-bit fix there fits only with the LVT
  inverter and a short wire. A path with less than about 20 ps of setup slack cannot take a
  spare gate at all, and its fix is a rewiring of design cells or a new layout.
- A spare flop is already on the ``clk_adc`` tree and in a scan chain, with SE on the
  ``scan_en`` tree. A change connects only its D pin (taken off the tie) and its QN output. QN
  keeps driving the next flop's SI, so the chain stays whole. Since the scan flop has only QN,
  the reader takes the inverted value or a spare inverter follows.
- Most of the sequencer's registers sit behind the set clock gates. A spare flop that must
  load only with its set keeps the free clock and gets a recirculating enable in front of D:
  an AO22 that takes the new value when the gate's enable is high and its own output (through
  a spare inverter on QN) otherwise, with a second inverter for the enable. This leaves the
  clock tree untouched. Moving the flop's clock pin onto a gated leaf net would also work in
  metal, but its arrival would then follow that branch, and its hold would need a new
  analysis.
- A change in the ``clk_apb`` domain moves a spare flop's CLK pin to a ``clk_apb`` leaf net.
  It takes the flop out of its ``clk_adc`` chain by joining the neighbours' QN and SI, and
  stitches it into the ``clk_apb`` chain between two of that chain's flops, so that no chain
  crosses clocks and the flop stays scanned. The west strip holds nine groups beside the APB
  logic. Sign-off times the shift mode at every corner, so the joined hops and the new clock
  wire are timed for hold at FF, and a hop that misses takes a spare buffer.
- A change that makes a chain shorter or longer reruns the project's scan shift check through
  all nine chains. The check reads the chains, and the inversion of every scan flop in them,
  from the netlist.

Hold at FF for a flop taken from the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balanced the spare flops with every other register, so a spare flop's clock
arrival lies within the tree's spread, which the own clock check measures on the routed layout
at FF: 135.0 to 148.8 ps, 13.8 ps (run 19). A direct wire from a register into a spare flop's
D keeps the launching flop's clock-to-output, about 27 ps at FF with a light load (Liberty, LVT
FF table), less the arrival difference, the 10 ps hold uncertainty, the flop's hold time of 3.6
to 6.8 ps and the on-chip variation. With 5% of derate on about 60 ps of unshared clock path on
each side, the variation costs about 7 ps. A direct path between flops at the two ends of the
spread then misses by about 7 to 11 ps, and takes one or two spare buffers. A path through one
or more spare gates needs fewer. Release 1.1's ECO needed 150 hold buffers for 254 new flops.
The hold-window fix's flags take their D from a spare AO22, so they are expected to need at most
one buffer each. Each group holds one buffer, and a neighbouring group's can be taken as well.

Mix
---

The mix follows this design's own changes.

Release 1.1 added 1,708 cells of logic to release 1.0's layout (counted from the DEFs of both
releases, instance by instance). Of these, 254 were scan flops (15%). The other 1,454, as
synthesis built them, were AND-OR and OR-AND gates (675, 46%), AND and OR gates (382, 26%),
inverters (211), full adders and majority gates (94), NOR2 (52), XOR and XNOR (16), NAND2 (14),
OAI21 (9) and one AOI22. In threshold, 1,209 of the 1,454 were RVT as synthesized. Repair then
added 1,205 setup buffers, 150 hold buffers (124 of them BUFx2 RVT) and 23 slew buffers.

The dither scaling's hold logic in the grade has 30 flops (the 6-bit hold count and the 6-bit
quiet count of each set, and the 6-bit shadow register). In the grade's synthesis netlist 76
cells drive only these registers: AND-OR and OR-AND gates 26, inverters 16, AND and OR 16, NOR2
12, NAND2 2, and one each of MAJx2, AOI21, OAI22 and XOR2. In the layout these are 86, all RVT,
with seven hold buffers, two inverters and a slew buffer added by repair. The 7-bit compare and
increment take 27 of them. A fix that also holds increases needs, by our estimate, one direction
flag per set (2 flops), about 8 to 12 gates (an XOR to clear the count when the direction
changes, two or three AND-OR gates, two NAND2 or NOR2, one or two inverters, and a gate a flag
for the reset, since the scan flop has no reset pin), the two enables above (an AO22 and two
inverters each) and one or two hold buffers.

Each group therefore holds:

=========  ======================  =====  ============================================
Kind       Cell                    Count  Reason
=========  ======================  =====  ============================================
flop       SDFHx1 LVT              1      the fix needs 2 flops in about 15 gates; the only
                                          flop the flow allows (LVT, scan)
inv        INVx1 RVT               1      inverters, enables, the scan flop's QN
inv_lvt    INVx2 LVT               1      an inverter fast enough for a lane's worst paths
nand2      NAND2x1 RVT             1      general logic
nor2       NOR2x1 RVT              2      the hold logic's reset gating is NOR2
and2       AND2x2 RVT              1      AND and OR are a quarter of release 1.1's logic
ao21       AO21x1 RVT              1      AND-OR gates are the largest family in both
oa21       OA21x2 RVT              1      the same, in OR-AND form
ao22       AO22x1 RVT              1      a multiplexer, for an enable in front of a flop
xor2       XOR2x1 RVT              1      compares and counts
buf        BUFx2 RVT               1      hold repair, as in release 1.1
tie_low    TIELOx1 RVT             1      ties the group's inputs
=========  ======================  =====  ============================================

Gates are RVT because both changes were mostly RVT as built and because RVT leaks about a
seventh of LVT at SS. A spare cannot change threshold later, so one inverter a group is LVT for
the paths that need speed. No SLVT spare is placed, so the SLVT share can only fall.

A group is 5.29 um of one row (1.43 um2). We tried two rows of half the length to keep the
group off long stretches of one row, but that build's placement repair left a setup miss of
-95 ps on the synchronous reset tree and took out one port buffer. One row is kept (runs
record 18).

Count, area and spacing
-----------------------

Groups stand in twelve columns, found by query from the floorplan's fences: the middle of each
half of the four lane columns, the middle of each SRAM channel (one column serves both channels
of a side), and the middle of each strip between the channels and the die edge. In each
column, the rows under it give free stretches (they stop at the SRAMs and their halos). Each
stretch gets a group 2.16 um inside either end, one at the band's centre (y 89.64 um) where the
stretch crosses the band, and groups evenly between these, no more than 16 um apart.

=========================================  =======  ======  ==================
Where                                      Columns  Groups  x (um)
=========================================  =======  ======  ==================
Lane columns, two a lane                   8        96      27.8 to 99.2
SRAM channels                              2        24      20.0, 107.1
Strips, north, between and south of SRAMs  2        18      8.6, 118.4
Total                                      12       138
=========================================  =======  ======  ==================

Columns are at most 11.3 um apart and rows at most 16 um, so no point is further than about
9.8 um from a group's centre, and less from its nearest cell. The spare check measures this on
the layout: the worst point of the standard-cell area is 8.2 um from the nearest spare, with a
mean of 3.6 um (run 19). Every lane column has 24 groups, the band has a row of eight
groups across the lane columns, each channel has three groups beside its SRAM, and the rows
2.16 um inside the south and north edges put twelve groups along each edge, beside the port
pins. The port registers themselves lie further in (the south input registers over the lower
third of the lanes, the north output registers between y 129.6 and 149.6 um), where the lane
columns' groups cover them.

138 groups of 13 cells are 1,794 cells and 197.2 um2, 2.3% of the grade's 8,694.9 um2 of cells
(release 1.2's layout, fill and taps left out). We keep the 10 um reach of the starting figure,
and the 16 um row pitch brings the area from 2.6% (a 13 um pitch, 158 groups) to 2.3%. With
this mix, the hold-window fix takes cells from about four groups, and 13 groups lie within
15 um of the hold registers (x 44.3 to 67.3 um, y 86.1 to 93.2 um), two of them among them. A
one-bit fix in a lane takes one group of the 24 in its column, and a fix repeated in all four
lanes takes one in each.

Ties, outputs, clock and scan
-----------------------------

- Every input of a spare gate, and the spare flop's D, sit on the group's own tie net, driven
  by the group's TIELO cell. A tied input keeps the gate in a defined state, and a net of one
  group is a few micrometres long, so a change that takes an input cuts a short wire. A gate
  that needs a constant 1 takes the group's inverter on the tie net.
- Outputs of spare gates are left open. With every input tied, an open output sits at a fixed
  level, draws nothing, and nothing can depend on it.
- The kit has no antenna rules, so sign-off's antenna check has nothing to judge (N/A, runs 18
  and 19), and a metal-only change cannot add a diode. A change therefore takes the nearest
  group, within about 15 um of the logic it joins, and keeps new wires short.
- Spare flops are on the ``clk_adc`` tree, connected to the clock port's net ahead of the tree
  builder, which balances them with the rest. A flop on the tree is ready for hold at FF, and
  taking it into use changes neither the tree nor its skew. It costs 138 clock pins and their
  wire.
- Spare flops are in the scan chains. They are placed before the chains are stitched by
  location, so each is stitched in with its neighbours, and the shift test checks every spare
  flop along with the design's. A change then connects D and QN only. Each ``clk_adc`` chain
  grows from about 1,068 to about 1,086 flops.

Protection
----------

The spares are placed after the first global placement, at legal sites in free rows, with a
FIRM status. Global placement, detailed placement, the clock tree builder, repair and fill
move no FIRM cell, and fill fills around them. Spare gates and tie cells, and the tie nets,
are dont_touch, so that no repair removes, resizes or buffers them. The flops are left free of
dont_touch, because the tree builder stops on a dont_touch register, and since their D is
constant and their output feeds only a scan input, no repair has a reason to touch them. The
spare check confirms after every build that each spare is fixed, tied and unloaded.

Cost
----

=================================  ===================  ===================  ===================
Figure                             1.2 (run 15)         Expected             1.3 (run 19)
=================================  ===================  ===================  ===================
Cells, fill and taps left out      58,344               about 60,150         60,628
Cell area                          8,694.9 um2          8,892 um2            8,940.8 um2
Leakage at SS                      1.139 mW             +7.2 uW (+0.6%)      1.158 mW
``clk_adc`` registers              8,549                8,687                8,687
Power (workload, TT)               65.9 mW              +0.14 mW             66.6 mW
Setup slack, SS                    +25.5 ps             unchanged            +19.2 ps
=================================  ===================  ===================  ===================

- Leakage is the spares' Liberty state mean at SS: 52.3 nW a group, of which 25.3 nW is the
  LVT flop and 9.7 nW the LVT inverter. With every input tied low it is about a tenth less.
- The spare flops' clock pins take about 0.7 fJ a cycle each (Liberty), about 0.14 mW for the
  138 flops at 1.2 GHz, which is about 0.2% of the grade's workload power, and more than the
  leakage.
- Timing was not expected to move, since spares are fixed before the placer spreads the logic
  around them, and each gate is tied and unloaded. Run 19 gave 6.3 ps less setup slack than the
  grade on the same class of path (a FIR partial product), and its repair left 312 more SLVT
  cells, which with the spares' own 7.2 uW make the 19 uW of added leakage. Run 18's build of
  the same plan without the LVT inverters gave +24.7 ps, so the loss lies within the spread
  between builds.
- The shared band is 15.12 um tall in the grade (y 82.08 to 97.20 um), where the
  specification's floorplan has release 1.0's 12.96 um. The grade needed that height and a
  density of 0.58 to clear global routing. Its rows across the lane columns hold 653.3 um2 of
  cells in 1,235.8 um2 (53.1%), and the eight band groups add 11.4 um2 (54.0%). The spares take
  2.3% of the grade's cell area on fixed sites, so the target density is lowered by that share,
  to 0.57, to leave the same free area around each movable cell. At 0.58 a build overflowed
  global routing by one track at one band edge and at the mouth of the lane 0 channel. At 0.57
  it routed with no overflow (runs record 18), as did the final layout (run 19).
- The IR drop follows the power, to which the spares add their leakage and the flops' clock
  pins, about 0.2%. Sign-off measured 0.97% on VDD and 1.14% on VSS, as for the grade (run
  19), so the chip's share of the 2% stays 1.03% on VDD and 0.86% on VSS.
