Run 05: edge pins against straps, grid patches, port buffers, shift bound
=========================================================================

Run 04 left four faults. Each was traced to its cause, fixed in the flow, and judged on the
rebuilt layout with the sign-off command's own checks (scratch configurations, their own
output folders).

Router violations at the edge pins. The M5 strap pitch (5.4 um) was off the M5 track grid, so
strap pairs drifted across the pin columns; some pins sat under a strap, the grid generator cut
those straps short, and the router could not reach the pin. The pitch is now 5.376 um, seven
pin pitches, so each strap pair meets every lane's pins at the same place. Lanes 1 and 3 and
``dout_valid`` moved by whole tracks in the pin-order file, keeping ``raw_k[i]`` and
``dout_k[i]`` at equal x. ``flow/pdn.tcl`` now stops when a pin lies within 0.072 um of a
strap; on the old pin file it named six pins.

M6.W.2. The via stacks from M5 to M8 left an M6 patch as tall as the via array under the 1.2 um
M8 strap (1.146 um against 0.64 um). Limiting that connection to seven rows gives 0.52 um. It
halves the cuts per crossing; the drop is judged in the whole sign-off run.

Ports without a buffer. ``flow/place.tcl`` buffers every port; ``scan_en`` gets its buffer
after the repair that builds its tree. Case analysis hid that tree from repair, so eight
scan-enable pins came out up to 90 ps over the 320 ps slew limit; the placement now repairs it
once more without the case analysis and with a 20% slew margin.

Shift-mode bound. The crossing bounds were 888.8 ps in both modes, while the shift mode gives
``rst_adc_n`` 5 ns of input delay. Each mode's SDC now sets the ``clk_adc`` period that bounds
its crossings.

==============================  =========================  ======================
Item                            Run 04                     Run 05
==============================  =========================  ======================
Router violations               9                          0
DRC (KLayout deck, M6.W.2)      90 markers                 none
Ports without buffer            127                        0
Shift setup, ``rst_adc_n``      -4.351 ns                  +4.53 ns
Setup / hold (func, SS / FF)    +22.2 / +8.8 ps            +18 / +10 ps
Electrical                      12 of 13                   13 of 13
==============================  =========================  ======================

The outline was frozen at 127.008 x 159.840 um (20,301 um2) in ``flow/settings.tcl``; it now
gives 52.4% starting utilization. Not run here: LVS, IR drop, power; they come with the whole
run.
