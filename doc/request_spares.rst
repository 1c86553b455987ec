.. Written by scripts/metal_plan.py (make request-plan); do not edit.

======================  =====  =====  =============  =================  ================================================  ====
Spare                   Group  Kind   Position (um)  Function           Joins                                             um
======================  =====  =====  =============  =================  ================================================  ====
``spare_g008_and2_0``   8      and2   8.64, 157.41   request word live  ``_14539_``                                       10.7
``spare_g008_flop_0``   8      flop   5.94, 157.41   request word live  ``u_apb_slave.req_wdata_q[10]$_SDFFE_PP0P_``      6.0
``spare_g008_nand2_0``  8      nand2  7.67, 157.41   request word live  ``u_apb_slave.req_write_q$_SDFFE_PP0P_``          9.9
``spare_g019_and2_0``   19     and2   19.98, 143.64  request taken      ``_12757_``                                       8.8
``spare_g019_ao21_0``   19     ao21   20.30, 143.64  command held       ``_20592_``                                       9.2
``spare_g019_nor2_0``   19     nor2   19.33, 143.64  request taken      ``g_lane[0].u_fir.part_hl_s9[3][15]$_SDFF_PP0_``  14.5
``spare_g019_nor2_1``   19     nor2   19.66, 143.64  request taken      ``hold6848``                                      5.7
``spare_g020_flop_0``   20     flop   17.28, 157.41  request sample 3   ``g_lane[0].u_fir.part_hl_s9[3][15]$_SDFF_PP0_``  5.5
``spare_g020_nand2_0``  20     nand2  19.01, 157.41  request sample 3   ``_20165_``                                       7.7
``spare_g031_ao21_0``   31     ao21   28.13, 143.64  command held       ``_20592_``                                       16.9
``spare_g031_flop_0``   31     flop   25.11, 143.64  request sample 4   ``hold7953``                                      10.9
``spare_g031_nand2_0``  31     nand2  26.84, 143.64  request sample 4   ``g_lane[0].u_fir._07817_``                       1.6
======================  =====  =====  =============  =================  ================================================  ====
