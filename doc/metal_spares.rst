.. Written by scripts/metal_plan.py (make metal-plan); do not edit.

========================  =====  =======  =============  =====================  ===============================================  ====
Spare                     Group  Kind     Position (um)  Function               Joins                                            um
========================  =====  =======  =============  =====================  ===============================================  ====
``spare_g037_and2_0``     37     and2     38.02, 60.48   lane 0 guard zone      ``g_lane[0].u_recon.t[12]$_SDFF_PP0_``           3.7
``spare_g037_ao21_0``     37     ao21     38.34, 60.48   lane 0 guard zone      ``g_lane[0].u_recon._05357_``                    3.4
``spare_g037_ao22_0``     37     ao22     39.04, 60.48   lane 0 guard zone      ``g_lane[0].u_recon.t[15]$_SDFF_PP0_``           6.1
``spare_g037_buf_0``      37     buf      40.18, 60.48   lane 0 guard zone      ``g_lane[0].u_recon.t[15]$_SDFF_PP0_``           5.8
``spare_g037_nand2_0``    37     nand2    37.04, 60.48   lane 0 guard zone      ``g_lane[0].u_recon.y[10]$_SDFF_PP0_``           5.2
``spare_g037_nor2_0``     37     nor2     37.37, 60.48   lane 0 guard zone      ``g_lane[0].u_recon.y[10]$_SDFF_PP0_``           5.0
``spare_g037_nor2_1``     37     nor2     37.69, 60.48   lane 0 guard zone      ``g_lane[0].u_recon.t[15]$_SDFF_PP0_``           6.7
``spare_g062_and2_0``     62     and2     58.43, 75.06   lane 1 guard zone      ``g_lane[1].u_recon._05515_``                    5.0
``spare_g062_ao21_0``     62     ao21     58.75, 75.06   lane 1 guard zone      ``g_lane[1].u_recon._05515_``                    4.9
``spare_g062_ao22_0``     62     ao22     59.45, 75.06   lane 1 guard zone      ``g_lane[1].u_recon.t[15]$_SDFF_PP0_``           6.0
``spare_g062_buf_0``      62     buf      60.59, 75.06   lane 1 guard zone      ``g_lane[1].u_recon.t[15]$_SDFF_PP0_``           5.6
``spare_g062_nand2_0``    62     nand2    57.46, 75.06   lane 1 guard zone      ``g_lane[1].u_recon._05516_``                    5.2
``spare_g062_nor2_0``     62     nor2     57.78, 75.06   lane 1 guard zone      ``g_lane[1].u_recon._05516_``                    5.0
``spare_g062_nor2_1``     62     nor2     58.10, 75.06   lane 1 guard zone      ``g_lane[1].u_recon.t[15]$_SDFF_PP0_``           6.8
``spare_g063_and2_0``     63     and2     58.54, 89.64   shift decrease held    ``_14536_``                                      4.6
``spare_g063_ao21_0``     63     ao21     58.86, 89.64   shift decrease held    ``_13743_``                                      0.8
``spare_g063_ao22_0``     63     ao22     59.56, 89.64   shift decrease held    ``u_sequencer.nxt_q[19]$_SDFF_PP0_``             4.2
``spare_g063_inv_0``      63     inv      57.08, 89.64   shift decrease held    ``_13166_``                                      2.7
``spare_g063_inv_lvt_0``  63     inv_lvt  57.35, 89.64   shift decrease held    ``u_sequencer.act_q[63]$_SDFF_PP0_``             2.7
``spare_g063_nand2_0``    63     nand2    57.56, 89.64   shift decrease held    ``_15346_``                                      0.5
``spare_g063_oa21_0``     63     oa21     59.18, 89.64   shift decrease held    ``_13743_``                                      0.6
``spare_g074_and2_0``     74     and2     68.63, 75.06   quiet count cleared    ``u_sequencer.nxt_quiet_q[0]$_SDFF_PP0_``        10.0
``spare_g074_ao21_0``     74     ao21     68.96, 75.06   quiet count cleared    ``u_sequencer.nxt_quiet_q[1]$_SDFF_PP0_``        10.4
``spare_g074_ao22_0``     74     ao22     69.66, 75.06   quiet count cleared    ``_19580_``                                      13.8
``spare_g074_nand2_0``    74     nand2    67.66, 75.06   guard of any lane      ``_17575_``                                      8.8
``spare_g074_nor2_0``     74     nor2     67.99, 75.06   guard of any lane      ``g_lane[2].u_fir.part_lh_s9[0][9]$_SDFF_PP0_``  1.9
``spare_g074_nor2_1``     74     nor2     68.31, 75.06   guard of any lane      ``g_lane[2].u_recon.t[15]$_SDFF_PP0_``           18.2
``spare_g074_oa21_0``     74     oa21     69.28, 75.06   quiet count cleared    ``u_sequencer.nxt_quiet_q[5]$_SDFF_PP0_``        11.9
``spare_g075_and2_0``     75     and2     68.63, 89.64   quiet count cleared    ``u_sequencer.nxt_quiet_q[3]$_SDFF_PP0_``        1.5
``spare_g075_ao21_0``     75     ao21     68.96, 89.64   guard window register  ``_19796_``                                      1.6
``spare_g075_ao22_0``     75     ao22     69.66, 89.64   shift decrease held    ``u_sequencer.nxt_q[18]$_SDFF_PP0_``             4.6
``spare_g075_flop_0``     75     flop     65.93, 89.64   guard window register  ``hold6886``                                     1.3
``spare_g075_inv_0``      75     inv      67.28, 89.64   guard window register  ``hold6886``                                     1.3
``spare_g075_inv_lvt_0``  75     inv_lvt  67.45, 89.64   guard window register  ``_12791_``                                      28.2
``spare_g075_oa21_0``     75     oa21     69.28, 89.64   quiet count cleared    ``hold6886``                                     2.9
``spare_g085_and2_0``     85     and2     78.84, 60.48   lane 2 guard zone      ``g_lane[2].u_recon.t[13]$_SDFF_PP0_``           2.3
``spare_g085_ao21_0``     85     ao21     79.16, 60.48   lane 2 guard zone      ``g_lane[2].u_recon.t[11]$_SDFF_PP0_``           0.4
``spare_g085_ao22_0``     85     ao22     79.87, 60.48   lane 2 guard zone      ``g_lane[2].u_recon.t[15]$_SDFF_PP0_``           3.9
``spare_g085_buf_0``      85     buf      81.00, 60.48   lane 2 guard zone      ``g_lane[2].u_recon.t[15]$_SDFF_PP0_``           3.3
``spare_g085_nand2_0``    85     nand2    77.87, 60.48   lane 2 guard zone      ``g_lane[2].u_recon.t[14]$_SDFF_PP0_``           3.4
``spare_g085_nor2_0``     85     nor2     78.19, 60.48   lane 2 guard zone      ``g_lane[2].u_recon.t[14]$_SDFF_PP0_``           3.1
``spare_g085_nor2_1``     85     nor2     78.52, 60.48   lane 2 guard zone      ``g_lane[2].u_recon.t[15]$_SDFF_PP0_``           4.8
``spare_g108_and2_0``     108    and2     100.01, 45.90  lane 3 guard zone      ``g_lane[3].u_recon.t[13]$_SDFF_PP0_``           3.1
``spare_g108_ao21_0``     108    ao21     100.33, 45.90  lane 3 guard zone      ``g_lane[3].u_recon.t[13]$_SDFF_PP0_``           2.8
``spare_g108_ao22_0``     108    ao22     101.03, 45.90  lane 3 guard zone      ``g_lane[3].u_recon.t[15]$_SDFF_PP0_``           0.7
``spare_g108_buf_0``      108    buf      102.17, 45.90  lane 3 guard zone      ``g_lane[3].u_recon.t[15]$_SDFF_PP0_``           0.6
``spare_g108_nand2_0``    108    nand2    99.04, 45.90   lane 3 guard zone      ``g_lane[3].u_recon.t[14]$_SDFF_PP0_``           4.0
``spare_g108_nor2_0``     108    nor2     99.36, 45.90   lane 3 guard zone      ``g_lane[3].u_recon.t[14]$_SDFF_PP0_``           3.6
``spare_g108_nor2_1``     108    nor2     99.68, 45.90   lane 3 guard zone      ``g_lane[3].u_recon.t[15]$_SDFF_PP0_``           2.0
========================  =====  =======  =============  =====================  ===============================================  ====
