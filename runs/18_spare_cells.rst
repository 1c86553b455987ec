Run 18: release 1.3, the grade laid out with spare cells
========================================================

Release 1.3 is the 4.8 GS/s grade's synthesis netlist and constraints, laid out again in
``build/spare`` with groups of spare cells placed after the first global placement
(``flow/spare.tcl``). Every build below shares the grade's netlist (52,025 cells), and each was
judged at placement and global routing before it went further.

Builds
------

=====  ===============================================  ========  =========  ==============================
Build  Spares and placement                             Place ps  Groups     Global route
=====  ===============================================  ========  =========  ==============================
a      11 cells a group, LVT gates, 13 um row pitch,    +23.8     158,       0 overflow; routed, ECO
       one row, density 0.58                                      209.6 um2  stage +17.4 ps, hold +9.8
b      13 cells, RVT gates, 16 um pitch, one row,       +25.2     138,       1 edge over in the band
       density 0.58                                               195.2 um2  (x 36.5, y 87.8); lane 0
                                                                             channel mouth at 102%
c      b in two rows of half the length                 -95.2     138        2 edges over, 4 after repair
d      b, density 0.57                                  +22.5     138        0 overflow, tightest 91%;
                                                                             ECO stage +19.5, hold +9.6
e      d with one LVT INVx2 a group (after the          +19.3     138,       0 overflow, tightest 88%;
       review), packed past fence edges                           197.2 um2  ECO stage +12.2, hold +9.6
=====  ===============================================  ========  =========  ==============================

Place is the setup slack of the placement stage's estimate and the ECO stage's figures are the
layout tool's timer after routing (SS, hold at FF). Build a's mix was a first guess. The plan's
mix (``doc/spare_cells.rst``) comes from release 1.1's added logic and the dither scaling's hold
logic, and its 16 um pitch keeps every point within 10 um of a spare with fewer groups.

In b the band's overflow sat 1.5 um below a band group, and the channel mouth below the lane 0
SRAM, where the SRAM's hold buffers gather, reached 102% of what detailed routing can fill. The
groups are 5.2 um of one row, so c tried two rows of 2.6 um. Its placement repair took out the
port buffer of ``scan_in[5]`` (the place stage's port check stopped it). The place stage now
gives a port whose buffer timing repair removed a new one, held with dont_touch, a step that
changes nothing in releases 1.0 and 1.2, whose places were rebuilt byte for byte. With the
buffer back, c's synchronous reset tree went wrong: repair buffers outside the lane fences
zig-zagged between the band (y 82) and the strips beside the lower SRAMs (y 24), and the
worst path spent about 630 ps in them. The two-row groups were dropped.

d keeps one-row groups and lowers the target density by the spares' share of the cell area
(2.2%) from 0.58 to 0.57, so that the movable cells find the free area they had in the grade.
It routed with no overflow and no violation, and run 18 is its whole sign-off.

e is the layout after the plan's review (rows P1 to P13 of the design review). One RVT
inverter a group became an LVT INVx2. The groups grew from 5.24 to 5.29 um, and the east channel
groups no longer fitted centred in rows that end at the SRAM halo, so the placement script now
packs a group past the fixed cells from the west, site by site. The first such build failed
the place stage's region check, because 12 spares stood across a fence edge. Fence edges are
now obstacles of no width, and each spare joins the fence that it stands in. e is the layout of
run 19.

Whole sign-off of build d
-------------------------

Run 18 is the whole sign-off of ``kokyu_lin_spare`` on build d, with ``--record``, at commit
``02f5959`` (19 minutes with the own checks)::

   PASS  frozen       4 of 4 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  slack        36 of 36 items passed, 237 s
   PASS  rtl          7 of 7 items passed, 823 s
   PASS  mutants      3 of 3 items passed, 987 s
   PASS  faults       3 of 3 items passed, 16 s
   SIGNOFF PASS kokyu_lin_spare: 30 passed; not applicable: antenna, rebuilt, levels, record

Antenna is not applicable because the kit has no antenna rules. Every own check passed,
among them the spare check (1,794 spares in 138 groups, reach 8.2 um), the LEF check against
release 1.1's abstract, the equivalence proof of the final netlist against the grade's RTL and
the scan shift through all nine chains (8,767 flops). Build e replaced build d after the
review, so run 19 recorded the figures in ``signoff.csv`` again.

==================================  ======================  ======================
Figure                              1.2 (run 15)            Build d (run 18)
==================================  ======================  ======================
Setup slack, SS                     +25.5 ps                +24.7 ps
Hold slack, FF                      +9.6 ps                 +9.4 ps
Power (workload, TT)                65.9 mW                 66.3 mW
Static IR drop, worst rail          1.14%                   1.14%
Cells placed                        58,344                  60,338
``clk_adc`` skew at FF (own check)  17.1 ps                 18.2 ps
==================================  ======================  ======================

Not checked on build d: DRC beyond the sign-off's default draw of 42 windows.

Own checks on bad inputs
------------------------

The spare check was run on a cut-down copy of the grade's routed DEF with 144 groups of the mix
added, and on single faults planted in copies of it. The copies were made for this run and are
not kept. Each fault failed as it should:

=====================================================  ====  =========================================
Fault                                                  Exit  Printed
=====================================================  ====  =========================================
none                                                   0     PASS 1728 spares in 144 groups
a spare flop unfixed and moved (the planted fault)     1     spare_g000_flop_0 is not fixed
a spare gate input taken off its tie net               1     input B is not connected
a logic cell's input moved onto a spare's output       1     output Y drives ..., shares net ...
one spare of a group deleted                           1     143 xor2 spares, expected 144
a group moved away from its place                      1     reach 10.60 um ... exceeds 10 um
a logic input moved onto a spare flop's QN             1     QN reaches ... not a scan input
a second chain's input moved onto a spare flop's QN    1     QN reaches 2 scan inputs
a logic cell's input disconnected (release 1.3 DEF)    1     input A ... is not connected
the LVT cell LEF left out                              2     cannot check: no LEF describes ...
the NETS section removed                               2     cannot check: ... has no NETS section
``spare_groups`` set twice in the settings             2     cannot check: ... 2 times, not once
the grade's DEF, which has no spares                   1     168 problems
=====================================================  ====  =========================================

The digest check failed on a copy of 1.3's DEF with one spare moved one site (placement
differs, exit 1), on a copy with one supply wire moved (supply wiring differs, exit 1) and on a
truncated DEF (cannot check, exit 2), and passed on the DEF it was written from.
