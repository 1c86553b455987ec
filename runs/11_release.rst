Run 11: release run for 1.0
===========================

``make signoff SIGNOFF_OPTIONS="--release -j 10 --out ..."`` at commit ``15a392b``, in a fresh
clone beside the locked limits and with an empty build folder, rebuilt everything to GDS and
the hand-off set, and ran the sign-off command with the release bars and then the project's own
checks, in 31 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 78 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kokyu_lin: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was open: there is no ``signoff/pending`` and no ``tb/pending``. The locked limits were
compared (``lock``), and every recorded figure lay within its band of ``runs/signoff.csv`` from
run 10 (``record``). The routed DEF is byte for byte run 10's, so the DRC draws and the margins
of run 10 hold for the release. Every own check passed with the same lines as in run 10:

    clock_tree ss: PASS clk_adc 8299 sinks, insertion 211.1 to 241.9 ps, skew 30.8 ps
    vt_share: PASS SLVT 9.3% of 56008 cells (LVT 20764, RVT 30009, SLVT 5235), limit 32%
    port_timing tt: PASS 484 arcs compared, worst -1.8 ps at scan_in[7] clk_adc setup, limit 10 ps
    scan_shift: PASS 9 chains, 8375 flops, 0 of them failing

==============================  ==================  ==================  ==================
Figure                          README (run 10)     Run 11              Difference
==============================  ==================  ==================  ==================
Setup, ``func``, SS             +24.8 ps            +24.8 ps            none
Hold, FF                        +9.3 ps             +9.3 ps             none
IR drop, VDD / VSS              0.95% / 1.11%       0.95% / 1.11%       none
Power (workload, TT)            62.2 mW             62.2 mW             none
Clock, SS (own check)           241.9 ps, 30.8 ps   241.9 ps, 30.8 ps   none
Views against flat timing       1.8 ps              1.8 ps              none
DRC (default draw)              0 in 42 windows     0 in 42 windows     none
Mutants, default draw           28/30, 18/20        28/30, 18/20        none
==============================  ==================  ==================  ==================

The hand-off manifest of this run called the GDS "merged with the cells and SRAMs". The SRAM
has no layout and stays an empty cell, so the manifest's wording was corrected after the
release commit; no file of the set changed. Not judged here, as in run 10: the SRAM's figures
are estimates from its typical-only view, DRC covers sampled windows (91 of 208 over three
draws on this layout), and glitch power is left out.
