Run 26: layouts of release 1.5
==============================

Release 1.5 is the 4.8 GS/s grade laid out again from release 1.4's RTL with the power plan's
measures (KOKYU-LIN 1.5 power recovery plan). Each layout below ran the grade's flow with release
1.3's spare plan in ``build/low/`` with eight threads, from synthesis to the hand-off set, and was
judged from the flow's timing reports, the global route's congestion report and the sign-off's
power run on the routed layout (``signoff run --only power``, the whole ``workload`` run at TT).
A whole layout took 3 to 6.5 minutes, so each was taken to the end rather than stopped at global
route.

==========  ===================================  =========  ========  ========  ========  ========  ======
Layout      Change                               Setup ps   Hold ps   Power mW  Cells mW  Leak. SS  SLVT
==========  ===================================  =========  ========  ========  ========  ========  ======
1.4         release 1.4 (runs 24, 25)            +19.1 (s)  +9.1 (s)  66.6      37.2      1.157     9.7%
a           gated SRAMs, rings, two groups       +16.6      +8.7      \-        \-        \-        9.8%
a2          SRAM feed through the gate           overflow on 2 gcell edges, stopped at global route
b           routability-driven placement         +17.6      +9.7      52.53     36.01     \-        \-
c           dither cells padded instead          +15.4      +8.7      52.06     35.54     1.143     8.3%
d           three more groups, leakage recovery  +2.6 (s)   +9.4 (s)  51.51     34.99     1.038     5.8%
            at 20 ps
e           entries as registers, recovery at    see run 27
            35 ps
==========  ===================================  =========  ========  ========  ========  ========  ======

Setup and hold are the flow's figures after the routed ECO, at SS and FF, except where (s) marks
the sign-off's. Power is the sign-off's at the workload, with the limits' 16 mW for the SRAMs;
cells is power less the SRAM macros. Leakage is ``make low-leakage-ss`` in mW.

Layout a
--------

The first layout routed clean, but its tree report put the four SRAM clock pins 50 to 56 ps
after the registers' mean arrival at SS::

    tree clk_adc ss: 8721 registers, insertion 211.2 to 226.3 ps, mean 217.6, skew 15.0
    tree clk_adc ss: SRAM clock pins at 269.0, 272.5, 271.6, 270.6 ps

The flow takes the SRAM clock pins off the tree before it is built and hangs each back on a
leaf net, then moves its buffer to the tree net whose arrival suits it. Behind the new gate the
SRAM pin's net holds nothing but the SRAM, so the move found no other net, and the gate's own
delay came on top of the leaf's. The tree builder itself balances the registers behind gates
with the rest of the tree, so only the SRAMs were late. The SRAM feed now moves the gate's clock
input over the whole ``clk_adc`` tree instead (``flow/cts.tcl``); ungated SRAMs take the same
steps as before, and release 1.3's DEF rebuilt byte for byte.

Layout a2
---------

With the SRAM pins at 214 to 222 ps, global route overflowed two gcell edges by one track at the
south edge of lane 0 (x 31.4 um, y 0.6 to 1.7 um). Each lane's dither logic had moved from the
middle of its column (y about 40 um in release 1.4) to its pins on the south edge (y 0.3 to 7 um
in three lanes): in release 1.4 the eleven-stage shift line stretched from the sent code at the
pins to the aligned code in the lane, while the ring's entries all hang on the sent code's
register, so the placer pulls the whole unit to the pins.

Layout b
--------

Routability-driven placement removed the overflow, but spread the cells: 469 flops came out of
repair at the largest size (``SDFHx4``) against 199 in release 1.4, most in the FIR's partial
products and lane copies, and the FIR's registers took 0.24 mW more. Standard cells came to
36.01 mW, over the goal.

Layout c
--------

Padding the dither units' cells by two sites on each side (``flow/low_settings.tcl``) spread
them from the edge without touching the rest, and global route found no overflow. The flops at
the largest size fell to 246, and the standard cells to 35.54 mW. The plan's review, made after
layouts a and b, found the margin of 0.25 to 0.45 mW that it predicted within a layout's
spread (design review, row L7).

Layout d
--------

Three more seldom-loaded groups were gated: the sequencer's totals, which load in the cycle after
the correlators copy their sums; the block counter and the set block; and each lane's set pulse
line. The leakage-recovery pass then gave every logic cell with over 20 ps of slack its next
higher threshold where every path through it kept 20 ps. On the routed ECO it moved 1,771 cells
from SLVT to LVT and 9,844 from LVT to RVT in 138 s, and took SS leakage from 1.14 to 1.04 mW,
SLVT to 5.8% and the flow's worst slack from 15.4 to 14.5 ps. The sign-off's whole run on this
layout gave 51.51 mW and 34.99 mW for the cells, but two faults:

- Setup slack came out at +2.6 ps, on the path from the ``clk_adc`` reset synchronizer to the
  register file's read data, 12.6 ps below the flow's figure for the same layout. The recovery
  had brought many paths close to its margin, and the flow's and the sign-off's timing differ by
  that much on some of them. The margin is now 35 ps.
- The RTL check stopped: the rings' entries were unpacked arrays written by one process per
  entry through their own gated clocks, which its reader took as memories (``$mem_v2``) that it
  cannot model. Each entry is now a register of its own in its generate block, read through a
  packed array.

Layout e, with both fixes, is the release's layout; run 27 is its whole sign-off.

Layout picture
--------------

``runs/kokyu_lin_low.png`` is layout e from ``make picture``, scaled to 360 pixels wide.
