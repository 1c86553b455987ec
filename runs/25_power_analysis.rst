Run 25: power analysis of release 1.4
=====================================

Before release 1.5's RTL was changed, run 24's power table (``power/instances.tsv`` of the
sign-off's output) was grouped by unit, class and register group to find where release 1.4's
66.6 mW go; those tables decided the measures of the power plan. ``scripts/power_groups.py``,
written alongside release 1.5's first layout, gives the same tables from the sign-off's output
and is what the records quote. ``make metal-power`` runs it with the SS leakage and the capture
power, as ``make low-power`` does for release 1.5, so both layouts are measured by one script.

Release 1.4 is laid out in ``build/metal`` (the DEF equals run 23's build, ``d02a757eb5f7``),
and run 24's sign-off output holds its power table and pin activity from the bench's
``workload`` run (20,425 ns, TT, ``clk_adc`` at 0.834 ns in the bench). We ran the
``power-figures`` target on that layout and output. It gives the tables below, the leakage at SS
and the power over the write cycles of one capture. The whole target took 32 to 38 s.

Power in the workload
---------------------

The power table sums to 50.594 mW, and the sign-off adds the specification's 4 mW for each of the four
SRAMs, which gives the 66.594 mW of run 24. Every table below adds up to that figure, and the
script fails when it does not. The SRAM rows rest on the macro's typical-only view and are
estimates.

The view charges 1.345 pJ at every clock edge of the macro, whether it is enabled or not, so
the four SRAMs take 12.902 mW at their clock pins in a run without a single access. The other
pins add nothing in the workload, which has no capture and no read of the capture window.

Synthesis keeps the borders of the lane modules only. The logic of the correlator, the
sequencer, the register file and the APB side therefore sits in the top level, and only their
registers carry their unit's name. Buffers added by the layout (2,465 repair buffers, 3,711 hold
buffers and the port buffers) carry no unit name either and have a row of their own.

.. table:: Power by class, release 1.4, run 24, workload, TT

   ======================================  =====  ======  ======
   Class                                   Cells      mW   Share
   ======================================  =====  ======  ======
   SRAM internal, clock pin                    4  12.902   19.4%
   SRAM internal at other pins, switching      4   0.000    0.0%
   SRAM leakage                                4   0.516    0.8%
   SRAM fixed figure                           4  16.000   24.0%
   Clock tree (buffers, inverters, gates)    540   5.042    7.6%
   Registers, without spares                8634  15.958   24.0%
   Combinational logic                     49660  15.866   23.8%
   Spare cells                              1794   0.219    0.3%
   Leakage, standard cells                 60628   0.091    0.1%
   Total                                          66.594  100.0%
   of which leakage, cells and SRAMs               0.607    0.9%
   ======================================  =====  ======  ======

Every row but those of the SRAMs and the leakage row holds internal and switching power. The SRAM rows rest on the macro's typical view and are estimates.

.. table:: Power by unit, release 1.4, run 24, workload, TT

   =======================================  =====  =====  ============  ======  ======
   Unit                                     Cells  Flops  Registers mW      mW   Share
   =======================================  =====  =====  ============  ======  ======
   g_lane[0].u_capture                        191    180         0.050   0.050    0.1%
   g_lane[1].u_capture                        191    180         0.050   0.050    0.1%
   g_lane[2].u_capture                        191    180         0.050   0.050    0.1%
   g_lane[3].u_capture                        191    180         0.050   0.050    0.1%
   g_lane[0].u_dither                         346    103         0.261   0.317    0.5%
   g_lane[1].u_dither                         340    103         0.265   0.309    0.5%
   g_lane[2].u_dither                         349    103         0.266   0.313    0.5%
   g_lane[3].u_dither                         339    103         0.264   0.313    0.5%
   g_lane[0].u_fir                           5167    665         1.458   2.812    4.2%
   g_lane[1].u_fir                           5164    665         1.470   2.837    4.3%
   g_lane[2].u_fir                           5166    665         1.458   2.811    4.2%
   g_lane[3].u_fir                           5172    665         1.450   2.830    4.3%
   g_lane[0].u_recon                         4595    708         1.634   3.267    4.9%
   g_lane[1].u_recon                         4620    708         1.652   3.193    4.8%
   g_lane[2].u_recon                         4596    708         1.624   3.199    4.8%
   g_lane[3].u_recon                         4594    708         1.628   3.284    4.9%
   SRAM fixed figure (4 x 4 mW)                 0      0         0.000  16.000   24.0%
   capture SRAMs (typical view)                 4      0         0.000  13.417   20.1%
   clock tree                                 540      0         0.000   5.044    7.6%
   buffers added in layout                   6480      0         0.000   1.954    2.9%
   top level                                 8597      5         0.008   1.928    2.9%
   u_correlator                               948    948         1.898   1.898    2.9%
   u_sequencer                                659    659         0.335   0.335    0.5%
   spare cells                               1794      0         0.000   0.220    0.3%
   u_reg_file                                 272    272         0.086   0.086    0.1%
   apb (u_apb_slave, u_apb_cdc, u_rst_apb)    124    124         0.021   0.021    0.0%
   u_rst_adc                                    2      2         0.004   0.004    0.0%
   Total                                                                66.594  100.0%
   =======================================  =====  =====  ============  ======  ======

Clock buffers, inverters and gates count under the clock tree and spare cells under spares, wherever they sit in the hierarchy. A unit whose logic synthesis merged into the top level keeps only its registers' names, so its row holds its registers alone.


Leakage at SS
-------------

``make metal-leakage-ss``, also run by the target::

    leakage ss: 1.157 mW, of which SRAMs 0.516 mW (typical view, estimate), at the SPEF kokyu_lin_ss.spef

This equals the figure of run 24 in the README.

Power over one capture
----------------------

The final netlist of release 1.4 runs the bench's ``capture`` test in the simulator with the
kit's cell functions and the SRAM model, at the functional period of the grade. The dump opens a
quarter period before the first write edge of the first capture and holds exactly the 256
cycles in which the four SRAMs write words 0 to 255 (see the specification, "Capture buffer").
The window's check counts 256 write edges on all four lanes at once, none before or after, and no
error of the bench up to the window's end. The timer then reads the dump with the layout and the
TT SPEF. Every connected pin takes its activity from the dump, apart from the pins on the free
running ``clk_adc`` net, which take the clock's own::

    capture_window: PASS 256 write edges on all four lanes from 3903.328 to 4116.832 ns, period 0.8340 ns, no bench error
    capture_power tt: PASS 55.369 mW, cells 41.940 mW, SRAMs 13.429 mW (typical view, estimate), over 256 cycles from 3903.328 to 4116.832 ns, 239503 pins from the dump or a clock, at the SPEF kokyu_lin_tt.spef

==========================  ==========  ============
Group                       Capture mW  Earlier, mW
==========================  ==========  ============
Sequential                      18.065        16.504
Combinational                   18.285        16.744
Clock                            5.591         5.151
SRAMs (typical view)            13.429        13.428
Total                           55.369        51.827
Cells (total less SRAMs)        41.940        38.399
==========================  ==========  ============

The capture column is the window from 3,903.328 to 4,116.832 ns. The other column is a scratch
run of the same test and netlist, not part of the target: a window of 256 cycles from 3,477.154
to 3,690.658 ns, which ends about 255 cycles before the first write. The capture adds about
3.5 mW in the cells, where the capture stages and the nets to the SRAM pins now load and toggle
every cycle. The SRAMs' view gives the same figure in both windows, because it charges the clock
pin at every edge and a write adds only 0.013 pJ for each pin that toggles.
With the specification's 16 mW for the SRAMs, the capture window comes to 71.4 mW.

The activity is that of a zero-delay simulation, as is the sign-off's, so glitches are not
counted in either figure.


Items above 1 mW
----------------

==========================================  ======  ==============================================  ===============================================
Item                                        mW      Cause                                           What could lower it
==========================================  ======  ==============================================  ===============================================
SRAM fixed figure (class and unit)          16.000  The specification's 4 mW for each SRAM, which   Nothing in the design. Only a measured figure
                                                    the sign-off adds to the table.                 for the macro could replace it.
SRAM internal at the clock pin (class),     12.902  The macro clock comes from the free-running     A clock gate in front of each macro, opened by
capture SRAMs 13.417 (unit)                         tree, and the view charges 1.345 pJ at every    the registered chip enable. In the workload
                                                    edge, enabled or not.                           nearly all 12.9 mW go, for four gates of about
                                                                                                    1 uW. The macro output then holds its last
                                                                                                    word, which the specification allows, since
                                                                                                    it leaves the output unknown after a cycle
                                                                                                    without a read. The figure rests on the
                                                                                                    typical-only view.
Registers (class)                           15.958  6,343 of the 8,634 flops are clocked every      Rings for the two delay lines and gates for 18
                                                    cycle. The clock pin alone takes about 1.5 uW   seldom-changing groups, about 1.7 mW, and
                                                    a flop (9.46 mW in all, estimated), and 55      0.65 mW more in the clock tree (see the review
                                                    groups of 4,882 flops load a new sample in      below).
                                                    most cycles.
Combinational logic (class)                 15.866  The multipliers and adders of the FIR (four     Fewer taps or narrower operands. Both change
                                                    taps a lane), the reconstruction (gains,        the arithmetic, and the output must stay bit
                                                    square, cube, cubic term) and the correlator.   exact, so the taps are the only real lever
                                                    6,184 full adders take 3.33 mW. Every operand   (the requirements accept 2 to 4 taps, and a
                                                    changes with each sample.                       tap is about a quarter of the FIR's 11.3 mW).
                                                                                                    Glitches are not counted here.
Clock tree (class and unit)                 5.042   277 leaf buffers on the free-running            Each sink that moves behind a gate saves about
                                                    ``clk_adc`` tree take 4.04 mW for about 6,530   0.6 uW here, as well as its own pin, while the
                                                    sinks, about 0.6 uW a sink.                     gate is closed. The rings and gates above move
                                                                                                    about 1,200 sinks, about 0.65 mW.
``g_lane[k].u_recon``, four units           3.193   Registers 1.63 mW a lane, of which the stage 3  The ring of four entries for the delay line,
                                            to      to 6 delay line of the linear terms takes       about 0.25 mW a lane before its own cost.
                                            3.284   0.38 mW. The rest is the gain, square, cube
                                                    and cubic multiplies, new every sample.
``g_lane[k].u_fir``, four units             2.811   Four taps of 18 by 20 bit products, split in    Fewer taps (a function change). The four
                                            to      four partial products each and summed over two  products' low 16 bits could be kept as one sum
                                            2.837   stages: registers 1.46 mW a lane, logic 1.35.   and a zero flag, 46 flops fewer a lane (about
                                                                                                    0.11 mW a lane), if stage 10 still meets
                                                                                                    833 ps.
``g_lane[*].u_fir.product_s10[][]``         1.500   608 flops hold the four 38-bit products of      As the line above.
(register group)                                    each lane, 36% of them change each cycle.
``g_lane[*].u_fir.y_s8[][]`` (register      1.039   320 flops: each lane registers the four y       Sharing one register between the lanes that
group)                                              values that its taps need, so every y is        take the same value would save most of them,
                                                    registered four times. The copies are kept      but it moves the crossing wire back into the
                                                    apart on purpose, so that the lane-crossing     product stage. We would not do it.
                                                    wire ends in a register.
Buffers added in layout (unit)              1.954   2,465 repair buffers (1.29 mW), 3,711 hold      Fewer hold buffers on the short paths and
                                                    buffers (0.47 mW), 242 port buffers (0.19 mW)   fewer repair buffers. Both are settings of the
                                                    and 62 slew buffers.                            layout, and neither was tried.
Top level (unit)                            1.928   The logic of the correlator, sequencer,         Cannot be split from the table, since
                                                    register file and APB side, and release 1.4's   synthesis flattens these modules.
                                                    lane compare.
``u_correlator`` (unit)                     1.898   Its 948 flops only: the squares and cubes of    The two alignment copies of ``signed_t8``
                                                    four lanes' residue each cycle. The             (72 flops, 0.21 mW) could be a ring of two,
                                                    accumulators are gated to their half block      at most 0.1 mW. Nothing else.
                                                    already.
==========================================  ======  ==============================================  ===============================================


Clock-gating review
-------------------

Every register group of release 1.4 is listed below with the share of ``clk_adc`` cycles in
which its output changes and the share in which its clock pin sees an edge. The APB side's
groups are measured against ``clk_apb``. A group counts as gated when it is clocked in fewer
than 95% of the cycles. We sorted the 192 groups into six kinds:

- New data most cycles (55 groups, 4,882 flops, 12.67 mW). Pipeline stages that take a new
  sample in every cycle and change in 28% to 50% of them. An enable would be high in every
  cycle, so a gate saves nothing. Only fewer bits or stages lower them.
- Delay lines (17 groups, 828 flops, 2.10 mW). The linear terms, the near flag and the sign of
  ``u_recon`` pass unchanged through stages 3 to 6, and the dither codes through the eleven
  entries of ``u_dither.line_q``. Rebuilt as rings, each entry loads once a turn through its own
  gate and a pointer selects the entry to read, so the clock pin and the output of an entry
  switch once in four or eleven cycles. Before their own cost the rings save 1.01 mW in
  ``u_recon`` and 0.46 mW in ``u_dither``: the clock and output power falls by three quarters or
  ten elevenths, while the data pins still see every sample. A gate per entry, a pointer and a
  read multiplexer cost about 0.05 mW a lane for the ring of four and 0.025 mW for the ring of
  eleven, so about 0.8 and 0.36 mW remain. The read multiplexer lengthens the path out of stage
  6, and the latency stays 13 cycles.
- Seldom-changing groups (18 groups, 388 flops, 0.57 mW). They change in under 1% of the
  cycles but are clocked in all of them. These are the sequencer's thresholds and totals, the
  set pulse's shift register, the capture addresses, the dead band, the scale hold, the set
  block, the block count, the correlator's tags and the dither lane's copy of delay, shift and
  enable. A gate opened by the event named in the table saves 0.55 mW in all. Each gate costs
  0.47 to 0.99 uW (the closed gates of the sign-off table), an enable term and a timing path
  into the gate.
- Gated now (42 groups, 2,291 flops, 0.28 mW). The coefficient sets, taps, capture data, read
  data, sums and accumulators are behind gates already.
- Alignment copies (2 groups, 72 flops, 0.21 mW). The correlator's copies of ``signed_t8`` at
  stages 9 and 10 carry new data every cycle. A ring would save at most 0.1 mW, and we would
  leave them.
- Control flops, counters and synchronizers (58 groups, 173 flops, 0.15 mW). A gate costs about
  as much as the 1.5 uW that one flop takes, so we would leave them. ``u_sequencer.pos_q``
  changes in 11% of the cycles because it counts.

The 138 spare flops are clocked too and take 0.21 mW, with about 0.08 mW of the clock tree. A
gate for each spare group, held closed by its tie cell, would save most of it, but a metal change
that takes a spare flop would then also have to open that gate.

In all, the SRAM clock gates, the two rings, the 18 gates and the sinks that leave the clock
tree come to about 15 mW of the 66.6 mW, most of it in the SRAMs' view. These estimates come
from the workload's activity. Captures, reads of the capture window or a set change in every
block would open the gates more often.

In the table, the Saving column gives a ring group's share before the ring's own cost, and a
gated group's saving less one gate a lane.

.. table:: Clock-gating review of the register groups, release 1.4, workload, TT

   ======================================  =====  =====  =======  =======  =====  ========================================  =========  =============================
   Group                                   Flops     mW  Changes  Clocked  Gated  Finding                                   Saving mW  Cost
   ======================================  =====  =====  =======  =======  =====  ========================================  =========  =============================
   g_lane[*].u_fir.product_s10[][]           608  1.500    35.9%   100.0%  no     new data most cycles
   g_lane[*].u_fir.y_s8[][]                  320  1.039    46.2%   100.0%  no     new data most cycles
   g_lane[*].u_fir.part_hh_s9[][]            288  0.693    34.8%   100.0%  no     new data most cycles
   g_lane[*].u_fir.part_hl_s9[][]            304  0.676    29.0%   100.0%  no     new data most cycles
   g_lane[*].u_fir.part_lh_s9[][]            304  0.657    28.1%   100.0%  no     new data most cycles
   g_lane[*].u_fir.part_ll_s9[][]            304  0.649    28.0%   100.0%  no     new data most cycles
   g_lane[*].u_dither.line_q[][]             220  0.579    49.6%   100.0%  no     ring of 11 (dither line)                      0.462  11 gates, pointer, mux a lane
   g_lane[*].u_dither.lfsr_q[]               124  0.320    49.7%   100.0%  no     new data most cycles
   g_lane[*].u_recon.c3_s4[]                  84  0.309    49.5%   100.0%  no     new data most cycles
   g_lane[*].u_recon.q_s2[]                   88  0.299    44.2%   100.0%  no     new data most cycles
   g_lane[*].u_recon.raw_q[]                  64  0.268    48.3%   100.0%  no     new data most cycles
   u_correlator.cube_s12[][]                  92  0.256    47.8%   100.0%  no     new data most cycles
   g_lane[*].u_fir.sum_high_s11[]             92  0.242    44.9%   100.0%  no     new data most cycles
   g_lane[*].u_recon.y[]                      80  0.212    46.2%   100.0%  no     new data most cycles
   g_lane[*].u_fir.rounded_s12[]              84  0.210    45.3%   100.0%  no     new data most cycles
   g_lane[*].u_recon.linear_y_s6[]            80  0.209    46.2%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.138  4 gates, pointer, mux a lane
   g_lane[*].u_recon.square_low_s1[]          76  0.201    47.8%   100.0%  no     new data most cycles
   u_correlator.cube_low_s11[][]              76  0.199    42.2%   100.0%  no     new data most cycles
   g_lane[*].u_recon.linear_y_s4[]            80  0.198    46.2%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.131  4 gates, pointer, mux a lane
   u_correlator.cube_high_s11[][]             72  0.198    46.7%   100.0%  no     new data most cycles
   g_lane[*].u_recon.linear_y_s5[]            80  0.197    46.2%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.130  4 gates, pointer, mux a lane
   g_lane[*].u_recon.linear_y_s3[]            80  0.197    46.2%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.130  4 gates, pointer, mux a lane
   g_lane[*].u_recon.t1_s2[]                  80  0.192    39.5%   100.0%  no     new data most cycles
   g_lane[*].u_recon.cube_lh_s3[]             72  0.188    47.5%   100.0%  no     new data most cycles
   g_lane[*].u_recon.e1_s2[]                  52  0.181    49.4%   100.0%  no     new data most cycles
   g_lane[*].u_recon.cube_hl_s3[]             72  0.179    40.4%   100.0%  no     new data most cycles
   g_lane[*].u_recon.cubic_hl_s5[]            80  0.178    30.6%   100.0%  no     new data most cycles
   g_lane[*].u_recon.t2_s2[]                  64  0.175    41.4%   100.0%  no     new data most cycles
   g_lane[*].u_recon.t[]                      64  0.174    48.4%   100.0%  no     new data most cycles
   g_lane[*].u_recon.cubic_lh_s5[]            76  0.174    31.9%   100.0%  no     new data most cycles
   u_correlator.signed_tl_s8[][]              60  0.173    49.2%   100.0%  no     new data most cycles
   g_lane[*].u_recon.cubic_hh_s5[]            72  0.173    39.3%   100.0%  no     new data most cycles
   g_lane[*].u_recon.cube_hh_s3[]             64  0.172    48.2%   100.0%  no     new data most cycles
   g_lane[*].u_recon.linear_t_s6[]            64  0.172    48.2%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.114  4 gates, pointer, mux a lane
   g_lane[*].u_recon.square_high_s1[]         64  0.164    43.3%   100.0%  no     new data most cycles
   g_lane[*].u_recon.t4_s6[]                  56  0.163    40.5%   100.0%  no     new data most cycles
   g_lane[*].u_recon.linear_t_s5[]            64  0.162    48.2%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.106  4 gates, pointer, mux a lane
   g_lane[*].u_recon.linear_t_s4[]            64  0.161    48.2%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.106  4 gates, pointer, mux a lane
   g_lane[*].u_recon.linear_t_s3[]            64  0.161    48.2%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.105  4 gates, pointer, mux a lane
   u_correlator.square_s10[][]                56  0.159    40.9%   100.0%  no     new data most cycles
   g_lane[*].u_recon.gr_high_s1[]             72  0.159    30.5%   100.0%  no     new data most cycles
   g_lane[*].u_fir.dout[]                     64  0.159    48.3%   100.0%  no     new data most cycles
   g_lane[*].u_recon.t3_s2[]                  52  0.154    48.6%   100.0%  no     new data most cycles
   g_lane[*].u_recon.t5_s2[]                  56  0.143    41.8%   100.0%  no     new data most cycles
   g_lane[*].u_recon.gd_high_s1[]             56  0.137    40.3%   100.0%  no     new data most cycles
   g_lane[*].u_recon.e1_s1[]                  52  0.133    49.4%   100.0%  no     new data most cycles
   g_lane[*].u_recon.g1_high_s1[]             52  0.129    40.9%   100.0%  no     new data most cycles
   g_lane[*].u_recon.cube_ll_s3[]             48  0.124    46.1%   100.0%  no     new data most cycles
   u_correlator.square_low_s9[][]             48  0.123    46.5%   100.0%  no     new data most cycles
   g_lane[*].u_recon.g2_high_s1[]             48  0.118    42.6%   100.0%  no     new data most cycles
   u_correlator.signed_t8_s10[][]             36  0.114    49.3%   100.0%  no     alignment copy, leave
   u_correlator.signed_t8_s8[][]              36  0.109    49.3%   100.0%  no     new data most cycles
   g_lane[*].u_recon.g1_low_s1[]              44  0.107    37.9%   100.0%  no     new data most cycles
   g_lane[*].u_recon.cubic_ll_s5[]            44  0.101    33.7%   100.0%  no     new data most cycles
   u_correlator.square_high_s9[][]            40  0.096    39.1%   100.0%  no     new data most cycles
   u_correlator.signed_t8_s9[][]              36  0.094    49.3%   100.0%  no     alignment copy, leave
   g_lane[*].u_recon.gr_low_s1[]              36  0.092    41.2%   100.0%  no     new data most cycles
   u_correlator.cub_sum_s13[]                 25  0.086    49.1%   100.0%  no     new data most cycles
   g_lane[*].u_capture.lane_data_q[]         212  0.070     0.0%     0.5%  yes    gated now, keep
   g_lane[*].u_recon.g2_low_s1[]              28  0.069    39.5%   100.0%  no     new data most cycles
   g_lane[*].u_dither.dith[]                  20  0.063    49.6%   100.0%  no     new data most cycles
   u_sequencer.lin_threshold_q[]              41  0.062     0.0%   100.0%  no     gate: set cycle (active dead band)            0.060  1 gate, enable term
   u_sequencer.cub_threshold_q[]              41  0.062     0.0%   100.0%  no     gate: set cycle (active dead band)            0.060  1 gate, enable term
   u_sequencer.lin_total_q[]                  41  0.058     0.0%   100.0%  no     gate: sum copy at the block end               0.058  1 gate, enable term
   u_sequencer.cub_total_q[]                  41  0.057     0.0%   100.0%  no     gate: sum copy at the block end               0.057  1 gate, enable term
   g_lane[*].u_recon.gd_low_s1[]              20  0.055    38.9%   100.0%  no     new data most cycles
   g_lane[*].u_dither.code[]                  20  0.054    49.5%   100.0%  no     new data most cycles
   u_correlator.lin_sum_s9[]                  17  0.053    49.3%   100.0%  no     new data most cycles
   g_lane[*].u_recon.set_stage[]              32  0.048     0.2%   100.0%  no     gate: set pulse or any stage set              0.044  4 gates, enable term
   g_lane[*].u_capture.sram_addr_q[]          32  0.048     0.0%   100.0%  no     gate: capture write or read                   0.044  4 gates, enable term
   g_lane[*].u_capture.lane_addr_q[]          32  0.048     0.0%   100.0%  no     gate: capture write                           0.044  4 gates, enable term
   u_correlator.acc_cub_p[]                   40  0.048    14.4%    51.6%  yes    gated now, keep
   u_correlator.acc_cub_n[]                   40  0.046    14.0%    49.0%  yes    gated now, keep
   u_correlator.acc_lin_p[]                   40  0.041     9.2%    51.6%  yes    gated now, keep
   u_correlator.acc_lin_n[]                   40  0.040     9.0%    49.0%  yes    gated now, keep
   u_reg_file.dead_band_q[]                   20  0.030     0.0%   100.0%  no     gate: its APB write                           0.029  1 gate, enable term
   u_sequencer.pos_q[]                        18  0.030    11.0%   100.0%  no     control or counter, leave
   u_sequencer.set_block_q[]                  16  0.024     0.0%   100.0%  no     gate: set cycle                               0.023  1 gate, enable term
   g_lane[*].u_dither.delay_q[]               16  0.024     0.0%   100.0%  no     gate: set pulse (with shift_q, enable_q)      0.020  4 gates, enable term
   u_sequencer.block_cnt_q[]                  16  0.024     0.0%   100.0%  no     gate: block end                               0.023  1 gate, enable term
   u_correlator.opens_tag[]                   13  0.020     0.4%   100.0%  no     gate: tag in or any bit set                   0.019  1 gate, enable term
   u_correlator.half_tag[]                    13  0.018     0.2%   100.0%  no     gate: tag in or any bit set                   0.018  1 gate, enable term
   g_lane[*].u_recon.s_neg                     4  0.013    49.5%   100.0%  no     new data most cycles
   u_reg_file.cap_addr_q[]                     8  0.012     0.0%   100.0%  no     gate: capture write                           0.011  1 gate, enable term
   u_reg_file.rd_addr_q[]                      8  0.012     0.0%   100.0%  no     gate: capture read                            0.011  1 gate, enable term
   g_lane[*].u_dither.shift_q[]                8  0.011     0.0%   100.0%  no     gate: set pulse, delay_q's gate               0.011  none more
   g_lane[*].u_recon.s_neg_s1                  4  0.011    49.5%   100.0%  no     new data most cycles
   g_lane[*].u_recon.s_neg_s5                  4  0.010    49.5%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.007  4 gates, pointer, mux a lane
   g_lane[*].u_recon.s_neg_s2                  4  0.010    49.5%   100.0%  no     new data most cycles
   g_lane[*].u_recon.s_neg_s4                  4  0.010    49.5%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.007  4 gates, pointer, mux a lane
   g_lane[*].u_recon.s_neg_s3                  4  0.010    49.5%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.007  4 gates, pointer, mux a lane
   g_lane[*].u_recon.s_neg_s6                  4  0.010    49.5%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.007  4 gates, pointer, mux a lane
   u_reg_file.scale_hold_q[]                   6  0.009     0.0%   100.0%  no     gate: its APB write                           0.008  1 gate, enable term
   g_lane[*].u_recon.near                      4  0.006     0.9%   100.0%  no     control or counter, leave
   u_correlator.near_s8[]                      4  0.006     0.9%   100.0%  no     control or counter, leave
   g_lane[*].u_recon.near_s6                   4  0.006     0.9%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.005  4 gates, pointer, mux a lane
   g_lane[*].u_recon.near_s5                   4  0.006     0.9%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.005  4 gates, pointer, mux a lane
   g_lane[*].u_recon.near_s3                   4  0.006     0.9%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.005  4 gates, pointer, mux a lane
   g_lane[*].u_recon.near_s4                   4  0.006     0.9%   100.0%  no     ring of 4 (recon stages 3 to 6)               0.005  4 gates, pointer, mux a lane
   g_lane[*].u_capture.rd_valid_q              4  0.006     0.0%   100.0%  no     control or counter, leave
   g_lane[*].u_dither.enable_q                 4  0.006     0.0%   100.0%  no     gate: set pulse, delay_q's gate               0.006  none more
   valid_count[]                               4  0.006     0.1%   100.0%  no     control or counter, leave
   g_lane[*].u_capture.read_q                  4  0.006     0.0%   100.0%  no     control or counter, leave
   g_lane[*].u_capture.sram_we_q               4  0.006     0.0%   100.0%  no     control or counter, leave
   g_lane[*].u_capture.sram_ce_q               4  0.006     0.0%   100.0%  no     control or counter, leave
   g_lane[*].u_capture.lane_we_q               4  0.006     0.0%   100.0%  no     control or counter, leave
   u_reg_file.rd_en_q[]                        4  0.006     0.0%   100.0%  no     control or counter, leave
   g_lane[*].u_fir.low_zero_s11                4  0.006     0.0%   100.0%  no     control or counter, leave
   g_lane[*].u_fir.h_q[][]                   288  0.005     0.0%     0.6%  yes    gated now, keep
   u_correlator.sum_cub_p[]                   40  0.004     0.0%     0.6%  yes    gated now, keep
   u_apb_slave.rdata_q[]                      32  0.004     1.6%   100.0%  no     control or counter, leave
   u_correlator.sum_cub_n[]                   40  0.004     0.0%     0.6%  yes    gated now, keep
   u_correlator.sum_lin_p[]                   40  0.003     0.0%     0.6%  yes    gated now, keep
   u_correlator.sum_lin_n[]                   40  0.003     0.0%     0.6%  yes    gated now, keep
   g_lane[*].u_capture.sram_wdata_q[]        212  0.002     0.0%     0.5%  yes    gated now, keep
   u_apb_slave.req_wdata_q[]                  20  0.002     2.4%   100.0%  no     control or counter, leave
   g_lane[*].u_capture.rd_data_q[]           212  0.002     0.0%     0.5%  yes    gated now, keep
   u_rst_adc.stage2_q                          1  0.002     0.0%   100.0%  no     control or counter, leave
   u_reg_file.g_coef[].g_reg.value_q[]       162  0.002     0.0%     0.5%  yes    gated now, keep
   u_correlator.near_s9                        1  0.002     3.3%   100.0%  no     control or counter, leave
   u_apb_cdc.cmd_valid_q                       1  0.002     0.8%   100.0%  no     control or counter, leave
   u_reg_file.rsp_valid_q                      1  0.002     0.8%   100.0%  no     control or counter, leave
   u_apb_slave.req_addr_q[]                   12  0.002     1.2%   100.0%  no     control or counter, leave
   u_reg_file.cap_we_q                         1  0.002     0.0%   100.0%  no     control or counter, leave
   u_reg_file.cap_done_q                       1  0.002     0.0%   100.0%  no     control or counter, leave
   u_reg_file.cap_last_q                       1  0.002     0.0%   100.0%  no     control or counter, leave
   u_reg_file.cap_drain_q                      1  0.002     0.0%   100.0%  no     control or counter, leave
   u_reg_file.acc_ovf_q                        1  0.002     0.0%   100.0%  no     control or counter, leave
   u_sequencer.decide_q                        1  0.002     0.2%   100.0%  no     control or counter, leave
   u_apb_cdc.busy_q                            1  0.002     0.8%   100.0%  no     control or counter, leave
   u_sequencer.set_pulse_q                     1  0.002     0.2%   100.0%  no     control or counter, leave
   u_reg_file.cap_armed_q                      1  0.002     0.0%   100.0%  no     control or counter, leave
   u_sequencer.block_end_q                     1  0.002     0.2%   100.0%  no     control or counter, leave
   u_sequencer.apply_q                         1  0.002     0.0%   100.0%  no     control or counter, leave
   dout_valid                                  1  0.002     0.0%   100.0%  no     control or counter, leave
   u_correlator.acc_sat                        1  0.002     0.0%   100.0%  no     control or counter, leave
   u_reg_file.cap_busy_q                       1  0.002     0.0%   100.0%  no     control or counter, leave
   u_reg_file.commit_q                         1  0.002     0.0%   100.0%  no     control or counter, leave
   u_apb_cdc.armed_q                           1  0.002     0.0%   100.0%  no     control or counter, leave
   u_rst_adc.stage1_q                          1  0.001     0.0%   100.0%  no     control or counter, leave
   u_apb_cdc.ack_q                             1  0.001     0.8%   100.0%  no     control or counter, leave
   u_apb_cdc.u_req_sync.stage2_q               1  0.001     0.8%   100.0%  no     control or counter, leave
   u_sequencer.pending_q                       1  0.001     0.0%   100.0%  no     control or counter, leave
   u_sequencer.act_q[]                       114  0.001     0.0%     0.6%  yes    gated now, keep
   u_sequencer.nxt_q[]                       114  0.001     0.0%     0.6%  yes    gated now, keep
   u_correlator.near_q                         1  0.001     0.0%   100.0%  no     control or counter, leave
   u_apb_cdc.u_req_sync.stage1_q               1  0.001     0.8%   100.0%  no     control or counter, leave
   u_sequencer.lin_pos_q                       1  0.001     0.0%   100.0%  no     control or counter, leave
   u_sequencer.cub_pos_q                       1  0.001     0.0%   100.0%  no     control or counter, leave
   u_sequencer.cub_neg_q                       1  0.001     0.0%   100.0%  no     control or counter, leave
   u_sequencer.lin_neg_q                       1  0.001     0.0%   100.0%  no     control or counter, leave
   g_lane[*].u_recon.a3_q[]                   72  0.001     0.0%     0.6%  yes    gated now, keep
   g_lane[*].u_recon.g1_q[]                   72  0.001     0.0%     0.6%  yes    gated now, keep
   g_lane[*].u_recon.gd_q[]                   72  0.001     0.0%     0.6%  yes    gated now, keep
   g_lane[*].u_recon.g2_q[]                   72  0.001     0.0%     0.6%  yes    gated now, keep
   g_lane[*].u_recon.gr_q[]                   72  0.001     0.0%     0.6%  yes    gated now, keep
   u_apb_slave.timer_q[]                       6  0.001    11.2%   100.0%  no     control or counter, leave
   u_sequencer.g_tap[].g_used.nxt_tap_q[]     72  0.001     0.0%     0.6%  yes    gated now, keep
   u_sequencer.g_tap[].g_used.act_tap_q[]     72  0.001     0.0%     0.6%  yes    gated now, keep
   u_reg_file.rsp_rdata_q[]                   32  0.001     0.1%     0.9%  yes    gated now, keep
   u_apb_cdc.cmd_wdata_q[]                    20  0.000     0.2%     0.9%  yes    gated now, keep
   u_apb_slave.hold_q[]                        2  0.000    14.4%   100.0%  no     control or counter, leave
   u_apb_slave.link_q[]                        2  0.000     9.6%   100.0%  no     control or counter, leave
   u_apb_cdc.cmd_addr_q[]                     12  0.000     0.1%     0.9%  yes    gated now, keep
   u_sequencer.act_dead_band_q[]              20  0.000     0.0%     0.6%  yes    gated now, keep
   u_sequencer.nxt_dead_band_q[]              20  0.000     0.0%     0.6%  yes    gated now, keep
   u_apb_slave.done_q                          1  0.000     9.6%   100.0%  no     control or counter, leave
   u_apb_cdc.u_ack_sync.stage2_q               1  0.000     9.7%   100.0%  no     control or counter, leave
   u_apb_slave.req_q                           1  0.000     9.6%   100.0%  no     control or counter, leave
   u_apb_cdc.u_ack_sync.stage1_q               1  0.000     9.7%   100.0%  no     control or counter, leave
   u_apb_slave.error_q                         1  0.000     0.0%   100.0%  no     control or counter, leave
   u_apb_cdc.u_adc_reset_sync.stage2_q         1  0.000     0.1%   100.0%  no     control or counter, leave
   u_rst_apb.stage2_q                          1  0.000     0.0%   100.0%  no     control or counter, leave
   u_apb_slave.rsp_error_q                     1  0.000     0.0%   100.0%  no     control or counter, leave
   u_apb_cdc.u_adc_reset_sync.stage1_q         1  0.000     0.1%   100.0%  no     control or counter, leave
   u_rst_apb.stage1_q                          1  0.000     0.0%   100.0%  no     control or counter, leave
   u_apb_slave.req_write_q                     1  0.000     0.1%   100.0%  no     control or counter, leave
   u_sequencer.nxt_quiet_q[]                   6  0.000     0.0%     0.6%  yes    gated now, keep
   u_sequencer.act_scale_hold_q[]              6  0.000     0.0%     0.6%  yes    gated now, keep
   u_sequencer.act_quiet_q[]                   6  0.000     0.0%     0.6%  yes    gated now, keep
   u_sequencer.nxt_scale_hold_q[]              6  0.000     0.0%     0.6%  yes    gated now, keep
   u_reg_file.block_log2_q[]                   5  0.000     0.0%     0.5%  yes    gated now, keep
   u_reg_file.step_g_q[]                       4  0.000     0.0%     0.5%  yes    gated now, keep
   u_reg_file.step_a_q[]                       4  0.000     0.0%     0.5%  yes    gated now, keep
   u_reg_file.delay_q[]                        4  0.000     0.0%     0.5%  yes    gated now, keep
   u_reg_file.shift_min_q[]                    2  0.000     0.0%     0.5%  yes    gated now, keep
   u_reg_file.rsp_error_q                      1  0.000     0.0%     0.9%  yes    gated now, keep
   u_apb_cdc.cmd_write_q                       1  0.000     0.0%     0.9%  yes    gated now, keep
   u_correlator.near_flag                      1  0.000     0.0%     0.6%  yes    gated now, keep
   u_reg_file.cal_en_q                         1  0.000     0.0%     0.5%  yes    gated now, keep
   u_reg_file.dither_en_q                      1  0.000     0.0%     0.5%  yes    gated now, keep
   u_reg_file.auto_scale_q                     1  0.000     0.0%     0.5%  yes    gated now, keep
   ======================================  =====  =====  =======  =======  =====  ========================================  =========  =============================
