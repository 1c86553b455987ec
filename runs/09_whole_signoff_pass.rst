Run 09: whole sign-off from a clean build, passed
=================================================

``make signoff SIGNOFF_OPTIONS="--record -j 10"`` at commit ``3a46c76``, from an empty build
folder, rebuilt synthesis, floorplan, placement, scan, clock trees, routing, ECO, fill, GDS and
views, and ran the whole sign-off command and the project's checks in 28 minutes::

    PASS  ir           2 of 2 items passed, 1292 s
    SIGNOFF PASS kokyu_lin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_tree ss: PASS clk_adc 8299 sinks, insertion 210.9 to 242.5 ps, skew 31.6 ps (SRAMs 228.7 to 233.4)
    vt_share: PASS SLVT 9.3% of 55985 cells (LVT 20755, RVT 30034, SLVT 5196), limit 32%
    port_timing ss: PASS 486 arcs compared, worst +0.4 ps at scan_out[3] clk_adc late, limit 10 ps
    scan_shift: PASS 9 chains, 8375 flops, 0 of them failing

==============================  ==================  ==================
Figure                          Run 07              Run 09
==============================  ==================  ==================
Verdict                         FAIL (ir)           PASS
Setup, ``func``, SS             +18.1 ps            +21.8 ps
Hold, FF / SS                   +10.0 / +28.2 ps    +9.3 / +29.8 ps
Setup, ``shift``, SS            +4.53 ns            +4.53 ns
IR drop                         5.83%               1.25%
Register skew (sign-off)        27.9 ps             29.9 ps
Skew, all sinks, SS (own)       86.5 ps             31.6 ps
Port registers from the mean    6.5 ps              11.1 ps
Placed cells                    55,643              55,985
Wire length                     343,649 um          325,656 um
Power (workload)                62.06 mW            62.21 mW
==============================  ==================  ==================

Mutants: 28 of 30 and 18 of 20; the survivors are the three missing pipeline resets that
``tb/README.rst`` shows no legal reset can reach. Not judged by this run: the SRAM's timing and
power rest on its typical-only view, so every SRAM figure is an estimate; the DRC deck ran on 42
of the die's 208 windows; glitch power is left out.
