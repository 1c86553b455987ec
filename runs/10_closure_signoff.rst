Run 10: whole sign-off at the locked outline, grid and views fixed
==================================================================

``make signoff SIGNOFF_OPTIONS="--record -j 10"`` at commit ``e5dc2b5``, in a fresh clone with an
empty build folder, rebuilt synthesis, floorplan, placement, scan, clock trees, routing, ECO,
fill, GDS and the hand-off set, then ran the whole sign-off command and the project's own
checks in 32 minutes::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 64 s
    SIGNOFF PASS kokyu_lin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The outline joined the locked limits as a goal, and passed at 20,301 um2 against at most
20,301. The clone lay outside the project's parent folder, so the run found no locked limits
to compare (``lock`` N/A). ``signoff run --only lock`` in the project itself passed (2 of 2).
The layout is byte for byte the one of the trial build that the DRC and IR runs below used
(same DEF), because every stage runs with a pinned thread count.

Grid beside the SRAMs
---------------------

The grid generator warned once for each SRAM that one M2 rail beside it had no via up within
two strap pitches. At the lane 0 SRAM this was 21 um of VDD rail at y 24.83 um, from x 0 to
21.07 um. That warning is kept as printed with the tools (``tools/logs/run10_grid_warning.txt``).

The rows stop 1.08 um from each SRAM, and the SRAM grid used the same halo. The rail between
the last row and the halo therefore lay on the halo's edge, where the core's M5 straps ended,
and that 21 um of rail was fed only from its far end. The SRAM grid's halo is now one row
narrower (0.81 um) in y, so the straps cover the rail and drop vias onto it. The warning is
gone, and the VDD drop fell from 1.25% to 0.95%. The worst point of both rails is now at the
lane 3 SRAM.

Reset arc in the views
----------------------

The Liberty views carried setup and hold arcs from ``rst_adc_n`` against ``clk_apb``. The model
generator ignores exceptions, so the wire into the ``clk_apb`` reset synchronizer, which flat
timing bounds by one ``clk_adc`` period with no hold check, became a plain check against an
asynchronous clock. A chip reading the views would then time a false cross-clock path, and a
Liberty arc cannot express the flat bound. The views now carry no arc there (the flop's check
is disabled where the models are written), and the views check leaves that wire out on the flat
side too, so a view that carries the arc again fails. The chip's constraint that replaces it is
in the integration notes: ``rst_adc_n`` must reach each pin within 850 ps of its launching
``clk_adc`` edge, since inside the block the wire takes 24 ps and the flop's setup 14 ps at SS
(flat slack 177 ps with the 444 ps budget).

The views, parasitics and constraints are now one hand-off set (``make handoff``), and the views
check reads exactly those files, with the drivers of the hand-off constraints on both sides.
Worst difference over 484 arcs: 1.7 ps at SS, 1.8 ps at TT, 1.3 ps at FF.

DRC under three draws
---------------------

``signoff run --only drc --seed N`` ran with seeds 2 and 3, each into its own folder, on the same
layout. Each drew 42 of the die's 208 windows. Window centres on the 13 x 16 grid were read
from the window layouts: the three draws share 13 to 15 windows pairwise, and together cover
91 windows (44% of the die).

=========  =======  ==========  ====================================
Draw       Windows  Violations  Markers of rules that stock blocks break
=========  =======  ==========  ====================================
default    42       0           19,497 in 13 rules
seed 2     42       0           19,486 in 12 rules
seed 3     42       0           19,297 in 13 rules
=========  =======  ==========  ====================================

No marker is a violation, so nothing in the layout changed for them, and the timing margins
below hold as they are.

Margins by class
----------------

The worst ten paths were read in a timer session on this run's database with the hand-off
parasitics, one corner at a time. Its setup figure is 5 ps below sign-off's own extraction
(+19.5 against +24.8 ps); hold agrees within 0.1 ps.

Setup at SS, ``clk_adc``:

=======  ======================================  ======================================
Slack    From                                    To
=======  ======================================  ======================================
+19.5    lane 1 recon ``a3_q[12]``               lane 1 recon ``cubic_hl_s5[17]``
+20.0    lane 1 FIR ``h_q[3][1]``                lane 1 FIR ``part_ll_s9[3][18]``
+20.0    lane 1 recon ``a3_q[12]``               lane 1 recon ``cubic_hl_s5[19]``
+20.8    lane 2 recon ``a3_q[1]``                lane 2 recon ``cubic_ll_s5[8]``
+20.9    lane 0 recon ``e1_s2[1]``               lane 0 recon ``cube_hl_s3[17]``
+20.9    lane 0 FIR ``h_q[0][10]``               lane 0 FIR ``part_hl_s9[0][17]``
+21.1    lane 3 FIR ``y_s8[3][14]``              lane 3 FIR ``part_lh_s9[3][18]``
+21.2    lane 0 FIR ``y_s8[2][5]``               lane 0 FIR ``part_ll_s9[2][18]``
+21.2    lane 0 recon ``e1_s2[4]``               lane 0 recon ``cube_ll_s3[8]``
+21.6    lane 2 FIR ``h_q[2][1]``                lane 2 FIR ``part_ll_s9[2][18]``
=======  ======================================  ======================================

All ten are one-cycle partial products of a multiply: the FIR's tap times sample (stage 9,
five paths), the cubic coefficient times the cube (recon stage 5, three) and the cube of the
residue (recon stage 3, two), spread over all four lanes. The crossings have 709 ps and more,
the reset's wire 177 ps, and ``clk_apb`` 4.5 ns.

Hold at FF: the worst ten (+9.4 to +10.2 ps) are all scan links, from one flop's output to the
next flop's scan input in the same or the neighbouring lane. Among functional paths, the worst
are:

==============================  ======  ==========================================
Class                           Slack   Worst endpoint
==============================  ======  ==========================================
Register to register (D pins)   +14.1   lane 3 dither ``lfsr_q[11]``
SRAM inputs                     +13.8   lane 0 SRAM ``addr_in[7]``
Input ports                     +12.1   ``apb_presetn`` to the APB reset flop
``raw_k`` ports                 +19.5   ``raw_0[7]`` to lane 0 ``raw_q[7]``
Output ports                    +43.1   ``dout_3[6]``
==============================  ======  ==========================================

The ECO's hold repair left 3,438 buffers. Traced to their sinks (a scratch script on this
run's database), they feed 2,147 scan inputs, 536 other register inputs, 85 inputs of port
and crossing registers, 24 SRAM input pins and the two reset synchronizers. So the buffers
sit on the SRAM inputs and port registers that need them, and those classes keep 12 to 20 ps.
The shared +9.3 ps at FF is the scan links'.

Figures
-------

==============================  ==================  ==================
Figure                          Run 09              Run 10
==============================  ==================  ==================
Verdict                         PASS                PASS
Faults (own checks)             N/A, none listed    9 of 9 caught
Die area goal                   \-                  20,301 um2, passed
Rails without a via up (grid)   4                   0
IR drop, VDD / VSS              1.25% / 1.11%       0.95% / 1.11%
Setup, ``func``, SS             +21.8 ps            +24.8 ps
Hold, FF / SS                   +9.3 / +29.8 ps     +9.3 / +30.0 ps
Setup, ``shift``, SS            +4.53 ns            +4.53 ns
Views against flat timing       0.4 ps, 486 arcs    1.8 ps, 484 arcs
Clock, SS (own check)           242.5 ps, 31.6 ps   241.9 ps, 30.8 ps
Register skew (sign-off)        29.9 ps             28.7 ps
Placed cells                    55,985              56,008
Wire length                     325,656 um          325,880 um
Power (workload, TT)            62.21 mW            62.23 mW
Mutants, default draw           28/30, 18/20        28/30, 18/20
==============================  ==================  ==================

Under ``--seed 2`` the mutants gave 28 of 30 and 17 of 20; the testbench notes give every
survivor of both draws with its reason. Not judged by this run: the SRAM's timing and power
rest on its typical-only view, so every SRAM figure is an estimate; the DRC deck ran on 91 of
the die's 208 windows over three draws; glitch power is left out. The sign-off command's comparison of the RTL with the synthesized
netlist notes that 2,287 of 25,559 compare points (FIR partial-product registers) rest on
20,000 random cycles and not on a proof (2,277 in run 09). The project's own equivalence proof
of the placed netlist against the RTL (``make equiv``, part of CI) ended with no difference
and no undecided point on this layout's placed netlist.
