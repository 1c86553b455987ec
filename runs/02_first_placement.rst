Run 02: first placement of the full design
==========================================

The first placement with four taps (``make place``) gave the outline and the stage slack that
the plan asked for before the RTL freeze.

The floorplan script derived the outline from the synthesized area::

    Outline: cells 7824.2 um2 (scan flops included), 4 SRAMs 2809.0 um2
    Outline: at 53% the core needs 20062.6 um2, so 127.008 x 159.840 um at 1:1.25
    Outline: starting utilization 52.4%

Placed timing at SS with scan flops, clock gates, 5% OCV and 27 ps uncertainty, ideal clocks:

===================  =========  ==========
Unit                 Endpoints  Worst (ps)
===================  =========  ==========
``u_recon`` (lanes)  1,416      26.8 to 31.9
``u_fir`` (lanes)    1,330      27.1 to 29.2
``u_correlator``     1,896      38.3
``u_sequencer``      862        43.3
``u_reg_file``       492        109.5
``u_dither``         206        111.6 to 145.0
``u_capture``        423        212.0 to 257.4
===================  =========  ==========

Worst setup slack was +26.8 ps against the target of -44 ps (5% of the period), with no
negative slack. The FIR wrap paths (review R11) kept at least 438 ps of slack from lane 3 into
lanes 0 to 2, because cycle 8 only re-registers the other lanes' ``y``. Each SRAM channel held
120 capture flops in 48 um2 of its 226.8 um2, which leaves room for about 1,800 hold buffers at
80% fill (review R14). The worst paths are the partial-product stages of the FIR and the cube,
which synthesis had shrunk to just meet the clock.

Not checked in this run: hold (ideal clocks), and routing.
