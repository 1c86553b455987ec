Run 03: clock tree with the lane fences in place
================================================

The first clock tree was built with the lane columns still fenced. The tree builder could
place its buffers only outside the fences, so every clock buffer landed in the SRAM strips,
and the leaves reached the lane registers over long wires:

=====================  ===============  ===============
Figure                 Fences kept      Fences removed
=====================  ===============  ===============
``clk_adc`` skew (SS)  about 110 ps     15.5 ps
Clock-pin slew (SS)    138 ps           under 50 ps
=====================  ===============  ===============

By the time of the tree every lane cell already sits in its column, so the fences have done
their work. ``flow/cts.tcl`` removes them before the tree. The tree is built from a root
buffer at the centre of the lane columns, and each SRAM clock pin hangs one level above its
nearest leaf through a strong buffer, because its 25 fF pin on a leaf gave 90 ps of slew.
