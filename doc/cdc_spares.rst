.. Written by scripts/metal_plan.py (make cdc-plan); do not edit.

======================  =====  =====  =============  =========================  ============================================  ===
Spare                   Group  Kind   Position (um)  Function                   Joins                                         um
======================  =====  =====  =============  =========================  ============================================  ===
``spare_g006_flop_0``   6      flop   5.94, 136.08   held synchronizer stage 1  ``hold7646``                                  0.3
``spare_g006_nand2_0``  6      nand2  7.67, 136.08   held synchronizer stage 1  ``_20612_``                                   7.9
``spare_g007_and2_0``   7      and2   8.64, 146.61   no request while held      ``u_apb_cdc.u_ack_sync.stage2_q$_SDFF_PP1_``  1.9
``spare_g007_flop_0``   7      flop   5.94, 146.61   held synchronizer stage 2  ``u_apb_slave.timer_q[4]$_SDFF_PP0_``         0.4
``spare_g007_nand2_0``  7      nand2  7.67, 146.61   held synchronizer stage 2  ``_12413_``                                   0.6
``spare_g019_ao21_0``   19     ao21   20.30, 143.64  command held               ``_20592_``                                   9.2
``spare_g019_flop_0``   19     flop   17.28, 143.64  command held               ``hold9265``                                  4.9
======================  =====  =====  =============  =========================  ============================================  ===
