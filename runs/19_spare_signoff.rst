Run 19: whole sign-off of release 1.3
=====================================

Run 19 is the whole sign-off of ``kokyu_lin_spare`` on build e of run 18, the layout after the
spare plan's review, with ``--record``, at commit ``a6bc3fd``. It ran as ``make spare-signoff``
in the project (19 minutes with the own checks)::

   PASS  frozen       4 of 4 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  slack        36 of 36 items passed, 250 s
   PASS  rtl          7 of 7 items passed, 580 s
   PASS  mutants      3 of 3 items passed, 995 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  faults       4 of 4 items passed, 15 s
   SIGNOFF PASS kokyu_lin_spare: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check held release 1.2's ports, pin shapes, pin order and outline. The four planted
faults were caught: a spare flop unfixed and moved (spare check), the same move against the
placement digest, a pin moved in the LEF abstract, and RVT cells renamed to SLVT. The worst
setup path at SS is again a FIR partial product (``g_lane[1].u_fir.h_q[1][10]`` to
``part_hl_s9[1][18]``), and the worst hold at SS runs from a spare flop's QN into the next
flop's scan input (+27.4 ps).

Every own check passed:

- spare check: 1,794 spares in 138 groups with the plan's mix, all fixed, tied and unloaded, no
  cell input open or driven more than once, reach 8.16 um (mean 3.63 um)
- placement digest: written from this build (``flow/spare_base.txt``) and matched
- LEF abstract against release 1.1's: 262 pins, 2 supply pins, 15 obstructions, equal
- equivalence proof of the final netlist against the grade's RTL: equivalent
- clock: ``clk_adc`` 8,691 sinks, SS 222.4 to 240.8 ps (skew 18.4 ps), TT 167.2 to 181.8 ps
  (14.6 ps), FF 135.0 to 148.8 ps (13.8 ps)
- SLVT 9.7% of 60,628 cells; outline; pins; views against flat timing within 1.5 ps at every
  corner; scan shift through nine chains of 8,767 flops; four-state reset; floorplan and scan
- leakage at SS (``make spare-leakage-ss``): 1.158 mW, 0.516 mW of it in the SRAMs (estimate)

==================================  ======================  ======================
Figure                              1.2 (run 15)            1.3 (run 19)
==================================  ======================  ======================
Setup slack, SS                     +25.5 ps                +19.2 ps
Hold slack, FF                      +9.6 ps                 +9.1 ps
Clock insertion and skew, SS        230.0 to 248.0, 18.0    222.4 to 240.8, 18.4
Cells placed                        58,344                  60,628 (1,794 spares)
SLVT share                          9.6%                    9.7%
Power (workload, TT)                65.9 mW                 66.6 mW
Leakage, SS                         1.139 mW                1.158 mW
Static IR drop, VDD and VSS         0.97%, 1.14%            0.97%, 1.14%
==================================  ======================  ======================

The spares leak 7.2 uW at SS by their Liberty figures. The rest of the 19 uW comes from the
repair, which left 312 more SLVT cells than in the grade, and the setup slack is 6.3 ps lower,
on the same class of path. The spares hold sites in the lane columns that the grade's FIR cells
used, and in run 18's build d the same layout without the LVT inverters gave +24.7 ps, so the
difference lies within the spread between builds of the same plan. Not checked: DRC beyond
the sign-off's default draw of 42 windows.
