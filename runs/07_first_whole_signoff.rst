Run 07: first whole sign-off from a clean build
===============================================

``make signoff SIGNOFF_OPTIONS="--record -j 10"`` from an empty build folder rebuilt synthesis,
floorplan, placement, scan, clock trees, routing, ECO, fill, GDS and views, and ran the whole
sign-off command and the project's checks, in 26 minutes. The command passed 27 checks and
failed one::

    FAIL  ir           0 of 2 items passed, 1266 s
            fail drop/VDD: 5.8317 % (at most 2), 40.8 mV at g_lane[0].u_capture.u_sram.u_macro (8.36, 47.088)
            fail drop/VSS: 5.7306 % (at most 2), 40.1 mV at g_lane[0].u_capture.u_sram.u_macro (8.36, 46.704)
    SIGNOFF FAIL kokyu_lin (not signed off): 27 passed; failed: ir

The project's clock check failed at the slow corner::

    clock_tree ss: FAIL clk_adc 8299 sinks, insertion 152.8 to 239.3 ps, skew 86.5 ps (SRAMs 152.8 to 220.0)

Every other own check passed: SLVT 8.1% of 55,643 cells, outline 127.008 x 159.840 um at
52.4% starting utilization, 262 pins matched, 486 view arcs per corner within 0.4 ps of flat
timing, nine scan chains shifted (8,375 flops), and no unknown control output after reset.

Diagnosis. The drop peaks on the lane-0 SRAM. The SRAM's M4 pins are crossed by M5 straps that
join the core's M6 straps above the macro, but M8 is reached from M5 only by the via stacks
between the M6 pairs of the core grid, so the SRAM's current runs along the M6 straps out of the
strip before it can climb. The clock skew comes from the SRAM clock pins, which hang one level
above their nearest leaf: the SRAM nearest the root is clocked 86 ps before the latest register.
The sign-off command's own clock check counts registers only and passed.

Figures: setup +12.6 ps and hold +10.1 ps at the end of the ECO stage; sign-off slack passed in
both modes at every corner. The figures are in ``runs/signoff.csv``.
