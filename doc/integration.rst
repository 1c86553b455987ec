Integration notes
=================

``kokyu_lin`` is one flat ASAP7 macro that the chip places four times, once per ADC channel. It
abuts the ADC back end on its south edge and the downconverter on its north edge. This note
lists what the chip needs to place, power, clock and time it. The views are built by
``make handoff`` (see the README).

Placement
---------

- Place the four instances in a row at the same orientation (R0), so that the lane columns and
  the pins line up with the ADC and downconverter pitch. Mirroring an instance reverses its
  lane order along x and is not allowed.
- The pin-order file (``flow/pin_order.csv``) gives every pin's edge, layer and position.
  ``raw_k[i]`` and ``dout_k[i]`` share an x position, so a straight vertical route joins the ADC
  bit, the block and the downconverter bit.
- The macro blocks M1 to M7 over its area; route over it only on M8 and M9 where the grid
  allows.

Power
-----

- Supplies are ``VDD`` and ``VSS``, on M9 straps that are the macro's pins. Connect them from the
  chip's M9 or from the bumps above. The block's own static IR drop is part of the 2% per rail;
  the chip's grid down to the M9 pins takes the rest, since the two drops add. The run records
  give the block's share.
- Each SRAM is taken at 4 mW for the drop analysis.

Clocks and resets
-----------------

- ``clk_adc`` is the sample clock divided by four, 1.125 GHz. It enters at mid-height of the
  west edge. The four instances' ``clk_adc`` pins should be balanced by the chip's tree; the
  block's own insertion delay is given in the Liberty views.
- ``clk_apb`` is 100 MHz and asynchronous to ``clk_adc``.
- ``rst_adc_n`` may be asserted asynchronously, but its release must be synchronous to
  ``clk_adc`` and reach all four instances before the same edge. The Liberty views carry its
  setup and hold. This keeps the four channels phase-coherent after every reset.
- ``apb_presetn`` is released synchronously to ``clk_apb``.

Timing
------

- Port budgets are those of the specification ("Timing targets"): ``raw_k`` 320 ps input,
  ``dith_k`` 320 ps output, ``dout_k`` and ``dout_valid`` 400 ps output, APB 5.0 ns, all
  counted from the mean clock arrival at the block's registers.
- Liberty views at SS, TT and FF are written from the routed block, one corner per session and
  without a driving cell on the clock, so that the chip's hold analysis sees the fast
  clock-to-output.
- In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is 1. The nine scan chains run
  from ``scan_in[i]`` to ``scan_out[i]``; chain 8 is on ``clk_apb``, the others on ``clk_adc``.
  The chains invert.

Firmware
--------

- After reset, load ``G2`` and ``GR`` from the foreground measurement, the FIR taps and the
  dither delay of the channel into the shadow set, then commit. Background calibration is
  enabled by ``CTRL.CAL_EN`` in a later commit.
- Lower ``STEP_G`` and ``STEP_A`` once the loop has converged, by reading the active set back,
  writing it to the shadow set with the smaller steps, and committing.
