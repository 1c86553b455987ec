Run 06: the project's own checks on bad inputs
==============================================

Every check that the project writes was run once on a damaged input and failed, and once where
it cannot run and failed. The damaged inputs were copies under ``build/``; nothing in the
repository was changed for them.

=============================  =========================================  ==============================
Check                          Bad input                                  What it printed
=============================  =========================================  ==============================
Floorplan and scan             placed DEF with ``raw_0[3]`` moved         raw_0[3] and dout_0[3] do not
(``check_floorplan.py``)       0.96 um east                               line up (27.804 against
                                                                          26.844 um); exit 1
Clock insertion and skew       placed database (no tree)                  17,208.7 ps insertion,
                                                                          7,348.3 ps skew; exit 1
SLVT share                     DEF with every RVT cell renamed SLVT       59.1%; exit 1
Outline                        a square DEF; an old layout with a newer   aspect and 56.9% utilization;
                               netlist                                    exit 1
Pin matching                   ``dout_2[5]`` moved one M5 track           misplaced and not matching
                                                                          ``raw_2[5]``; exit 1
Views against flat timing      SS flat table against the FF view          364 arcs, worst -184.9 ps
Scan shift                     one chain length off by one; a netlist     that chain fails; the trace
                               with a forked chain                        stops
Reset, enables held low (R7)   ``rst |`` removed from one gate enable in  ``dout_k`` and ``dith_k``
                               a copy of ``cal_sequencer.sv``             unknown after reset
Pin against strap (grid)       the pin file before run 05                 six pins named; stop
=============================  =========================================  ==============================

A missing input file makes each of them exit non-zero with "cannot check" or its own message.

One finding from these runs: the plain four-state run after reset passes the R7 fault, because
a rising edge from an unknown enable still loads the reset value. Only the run that holds every
gate enable low shows it, which is why ``make check-reset`` runs both. That run hooks onto the
``clock_gate`` module and so runs on RTL only; on the netlist the plain run stands.

The views check times the Liberty view with the view SDC's derates, because the views' clock to
output tables carry no derate. The view generator also drops exceptions that end on a register,
so ``rst_adc_n`` gets a plain setup arc against ``clk_apb`` in the views that flat timing bounds
by its maximum delay; the check removes port exceptions on the flat side to compare like with
like, and a chip that reads these views sees that arc.
