Run 04: first routed pass and scratch sign-off
==============================================

The first pass through clock tree, routing, ECO, fill and GDS took about four minutes at four
threads. Global routing overflowed at the mouths of the SRAM channels with the stock capacity
adjustment; the route stage now uses 0.20 on M2 to M7, with 0.05 on M3 and 0.10 on M5, and
global routing then had no overflow.

=================  ======  =====  =========  ========  ==========
Stage              WNS ps  TNS    Hold ps    Overflow  Router DRC
=================  ======  =====  =========  ========  ==========
Clock tree         +19.8   0      +10.0      -         -
Global route       +15.1   0      +10.0      0         -
Detailed route     +16.1   0      +8.4       -         9
ECO                +16.1   0      +9.2       -         9
=================  ======  =====  =========  ========  ==========

A sign-off run of the timing and layout groups, with a scratch configuration, on the routed
layout just before (the same flow on the three-tap netlist) failed three items::

    FAIL  electrical   fail port_buffers: 127 ports meet logic with no buffer or pad between
    FAIL  slack        fail setup/shift/SS: -4.351 ns (at least 0), rst_adc_n to
                       u_apb_cdc.u_adc_reset_sync.stage1_q$_DFF_P_/D

and the KLayout deck found rule M6.W.2 on about 90 grid shapes at strap crossings. The nine
router violations were M5 spacing between edge pins and M5 supply straps. Causes and fixes are
in the next record.
