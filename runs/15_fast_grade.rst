Run 15: the 4.8 GS/s grade, first flow and whole sign-off
=========================================================

The grade is release 1.1's RTL synthesized at 833.3 ps and laid out by release 1.0's flow in
``build/fast``, with constraints that differ from the release's in the ``clk_adc`` period
line only. Synthesis estimated the period missed by 5 ps (52,029 cells, 8,634 registers, area
10,211.6 um2), where release 1.1's RTL at 888.8 ps met its period with 1 ps to spare (50,841
cells). Placement then gave +24.3 ps at 833.3 ps, against release 1.0's +24.5 ps at 888.8 ps,
so the shorter period was closed by synthesis and the flow's own repair, and no RTL change,
useful skew or threshold setting of the grade's own was needed.

Global routing
--------------

Every build up to the last stopped at the route stage's gate, which refuses detailed routing
while any gcell edge is over its adjusted capacity. Each time one or two M6 edges in the shared
band, where the correlators and the sequencer sit, were one track over and still had free
tracks. Release 1.1 adds the dead-band compare and the hold count to the sequencer, and the nets
at the edges were its logic and the repair buffers of its paths.

====  ==========================================  ========  ==========================  =======
Try   Floorplan and placement                     Place ps  Overflow (edges, where)     GR ps
====  ==========================================  ========  ==========================  =======
a     release 1.0's (band 12.96 um at 0.55)       +24.3     2, band at x 42 to 48       +7.6
b     band 15.12 um                               +25.8     2, band at x 69 to 74       \-
c     b, routability-driven placement             +20.5     1, x 36.5 on the trunk row  +16.6
d     c, band centre at 0.56                      +20.3     1, band at x 36.5           +20.0
e     d, M6 adjustment 0.15                       +20.3     1, unchanged                \-
f     d, placement density 0.58                   +17.5     1                           \-
g     band 15.12 um at 0.56, density 0.58         +24.3     0                           +14.3
====  ==========================================  ========  ==========================  =======

Place is the setup slack of the placement stage's estimate, and GR the setup slack on the
global routes before their repair (SS, the layout tool's timer); a dash is a figure that the
stage did not print. In c the band's lower edge lay on the row of the ``clk_adc`` trunk at mid-height, which moved
the overflow there; d moves the band up one row pair. In e the lower adjustment changed the
layer's capacity by 0.1% and left the edge as it was, so it was dropped. The routability-driven
placer also took out the port buffer of ``scan_in[3]`` once (the place stage's port check
stopped the build; c to f ran with a temporary step that gave such a port a new buffer, which
was not kept) and did not clear the overflow, so g drops it and keeps the lower density,
which spreads the sequencer's cells across the band. g is the grade's setting
(``flow/fast_settings.tcl``): band 15.12 um from y 82.08 to 97.20 um, density 0.58.

Build g routed with no violation, and the ECO stage left setup at +20.7 ps (the layout tool's
timer, SS) and hold at +9.8 ps. A second build in another folder gave the same DEF byte for byte.

Whole sign-off
--------------

Run 15 is the whole sign-off of ``kokyu_lin_fast`` on build g, with ``--record``, at commit
``92d1f49`` (15 minutes)::

   PASS  frozen       4 of 4 items passed, 205 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  drc          3 of 3 items passed, 771 s
   PASS  ir           2 of 2 items passed, 856 s
   PASS  mutants      3 of 3 items passed, 871 s
   PASS  faults       2 of 2 items passed, 7 s
   SIGNOFF PASS kokyu_lin_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

The worst setup path at SS runs from a FIR partial product to its product
(``g_lane[1].u_fir.part_ll_s9[1][11]`` to ``product_s10[1][34]``), the class that the plan
named as the risk. Every own check passed on the grade.

==================================  ===========================  ===========================
Figure                              Release 1.1 (run 12)         Grade (run 15)
==================================  ===========================  ===========================
``clk_adc`` period                  888.8 ps                     833.3 ps
Setup slack, SS                     +32.2 ps                     +25.5 ps
Hold slack, FF                      +7.2 ps                      +9.6 ps
Static IR drop, VDD and VSS         0.95%, 1.11%                 0.97%, 1.14%
Power (workload, TT)                63.2 mW                      65.9 mW
Cells placed                        58,336                       58,344
SLVT share                          10.6%                        9.6%
Clock insertion and skew, SS        up to 250.8 ps, 38.0 ps      230.0 to 248.0 ps, 18.0 ps
Views against flat timing           within 2.3 ps                within 1.1 ps
Mutants (default draw)              28/30, 18/20                 28/30, 18/20
==================================  ===========================  ===========================

The mutant draw of the grade's configuration is release 1.1's (survivors 12, 29, 99 and 100,
which the testbench notes of release 1.1 explain). The LEF check of the grade against release
1.1's abstract passed with every pin, both supply pins and the 15 obstructions equal.

What was not checked
--------------------

- DRC ran on the default 42 of 208 windows.
- Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only view and are
  estimates.
- The mutant draws beyond the default one were not run on the grade's configuration here; its
  RTL and bench are release 1.1's, whose draws 2 to 5 the testbench notes of release 1.1 cover.
  Run 17 ran them later.
