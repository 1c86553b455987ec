Runs
====

Each row is a run that decided something; its record is the file named in the last column.
Slack is at SS with 5% OCV and 27 ps uncertainty; hold is the worst of SS and FF. Area is the
die area. A dash means that the stage did not give the figure.

===  ========================  ==========  ======  ====  ========  ========  ===============  ========  ===============================
Run  Stage reached             Netlist     WNS ps  TNS   Hold ps   Overflow  DRC              Die um2   Record
===  ========================  ==========  ======  ====  ========  ========  ===============  ========  ===============================
01   synthesis, 2 to 4 taps    trials      \-      \-    \-        \-        \-               \-        ``01_fir_taps.rst``
02   global placement, scan    4 taps      +26.8   0     \-        \-        \-               20,301    ``02_first_placement.rst``
03   clock tree (fenced)       3 taps      \-      \-    \-        \-        \-               18,683    ``03_clock_tree_regions.rst``
04   routed, GDS               4 taps      +16.1   0     +9.2      0         9 rtr, M6.W.2    20,301    ``04_first_route.rst``
05   routed, GDS               4 taps      +18     0     +10       0         0                20,301    ``05_layout_cleanup.rst``
06   own checks, bad inputs    \-          \-      \-    \-        \-        \-               \-        ``06_own_checks_bad_inputs.rst``
07   whole sign-off            4 taps      +18.1   0     +10.0     0         0                20,301    ``07_first_whole_signoff.rst``
08   partial sign-off          4 taps      +21.8   0     +9.3      0         0                20,301    ``08_grid_and_sram_clock.rst``
09   whole sign-off, PASS      4 taps      +21.8   0     +9.3      0         0                20,301    ``09_whole_signoff_pass.rst``
10   whole sign-off, PASS      4 taps      +24.8   0     +9.3      0         0, three draws   20,301    ``10_closure_signoff.rst``
11   release run, PASS         4 taps      +24.8   0     +9.3      0         0                20,301    ``11_release.rst``
12   ECO 1.1, sign-off PASS    1.1 ECO     +32.2   0     +7.2      8 (adj.)  0                20,301    ``12_eco_1_1.rst``
13   release run, 1.0 and 1.1  4 taps+ECO  +32.2   0     +7.2      8 (adj.)  0                20,301    ``13_release_1_1.rst``
14   bench of 1.1, function    1.1 ECO     \-      \-    \-        \-        \-               \-        ``14_bench_survivors.rst``
15   whole sign-off, PASS      4.8 GS/s    +25.5   0     +9.6      0         0                20,301    ``15_fast_grade.rst``
16   release run, 1.0 to 1.2   4.8 GS/s    +25.5   0     +9.6      0         0                20,301    ``16_release_1_2.rst``
17   DRC and mutant draws      4.8 GS/s    \-      \-    \-        \-        0, three draws   \-        ``17_fast_draws.rst``
18   spares, sign-off PASS     1.3 spares  +24.7   0     +9.4      0         0                20,301    ``18_spare_cells.rst``
19   whole sign-off, PASS      1.3 spares  +19.2   0     +9.1      0         0                20,301    ``19_spare_signoff.rst``
20   release run, 1.0 to 1.3   1.3 spares  +19.2   0     +9.1      0         0, three draws   20,301    ``20_release_1_3.rst``
21   metal-only change, 1.4    1.4 metal   +19.2   0     +9.1      0         0, router        20,301    ``21_metal_change.rst``
22   whole sign-off, PASS      1.4 metal   +19.1   0     +9.1      0         0                20,301    ``22_metal_signoff.rst``
23   release run, 1.0 to 1.4   1.4 metal   +19.1   0     +9.1      0         0                20,301    ``23_release_1_4.rst``
24   release sign-off of 1.4   1.4 metal   +19.1   0     +9.1      0         0, six draws     20,301    ``23_release_1_4.rst``
25   power analysis of 1.4     1.4 metal   \-      \-    \-        \-        \-               \-        ``25_power_analysis.rst``
26   layouts a to e of 1.5     1.5 power   +21.3   0     +9.4      0         0                20,301    ``26_low_layouts.rst``
27   whole sign-off, PASS      1.5 power   +21.3   0     +9.4      0         0, three draws   20,301    ``27_low_signoff.rst``
28   release run, all but 1.4  1.5 power   +21.3   0     +9.4      0         0                20,301    ``28_release_1_5.rst``
29   release sign-off of 1.4   1.4 metal   +19.1   0     +9.1      0         0                20,301    ``29_release_1_4.rst``
30   release run, 1.0 to 1.5   1.5 power   +21.3   0     +9.4      0         0                20,301    ``30_release_run.rst``
31   whole sign-off, frozen    1.6 metal   +21.3   0     +9.4      0         0, router        20,301    ``31_cdc_change.rst``
32   frozen check, PASS        1.6 metal   \-      \-    \-        \-        \-               \-        ``31_cdc_change.rst``
33   release run, 1.0 to 1.6   1.6 metal   +21.3   0     +9.4      0         0                20,301    ``33_release_run.rst``
34   metal change, 1.7         1.7 metal   +21.3   0     +9.4      0         0, router        20,301    ``34_request_change.rst``
35   whole sign-off, record    1.7 metal   +21.3   0     +9.4      0         \-               20,301    ``34_request_change.rst``
36   release run, 1.0 to 1.6   1.6 metal   \-      \-    \-        \-        \-               \-        ``37_release_run.rst``
37   release run, 1.0 to 1.7   1.7 metal   +21.3   0     +9.4      0         0                20,301    ``37_release_run.rst``
38   release sign-off of 1.7   1.7 metal   +21.3   0     +9.4      0         0, five draws    20,301    ``37_release_run.rst``
39   release run, 1.0 to 1.7   1.7 metal   +21.3   0     +9.4      0         0                20,301    ``39_release_run.rst``
===  ========================  ==========  ======  ====  ========  ========  ===============  ========  ===============================

Run 12's eight gcell edges are over the adjusted capacity of the ECO's incremental global
route (seven by one track, one by two) and under the full capacity; detailed routing left no
violation. Run 16's figures are the 4.8 GS/s grade's, run 20's are release 1.3's and runs 23 and
24's release 1.4's; the older releases gave their earlier figures again in each. Run 23 failed
release 1.4's sign-off for want of its sources and record, and run 24 repeated that sign-off
alone on run 23's build. Run 28's figures are release 1.5's; its record says which releases it
signed off, and run 29 signed off release 1.4, which run 28 had left out. Run 30 signed off
all six in one ``make signoff``, with release 1.5's figures in its row. Run 31 failed only the
layer hold of M1, which the configuration then dropped, and run 32 checked the hold alone; run
33 signed off all seven, with release 1.6's figures in its row. Run 34's figures are those of
the ``--only`` runs on layout d. Run 35's report was lost, so its row gives only what those runs
and its recorded figures show, and run 36's clone was lost before its figures were copied out.
Run 37's figures are release 1.6's, which equal release 1.7's, and run 38 signed 1.7 off on run 37's
build after run 37's sign-off of 1.7 stopped on an option. Run 39 signed off all eight in one
``make signoff``, with release 1.7's figures in its row. Run 21's figures
are those of a sign-off run with ``--only slack,electrical`` on its first layout.

``signoff.csv`` holds the main figures of the last recorded whole sign-off run of each
configuration: run 10 for release 1.0 (``kokyu_lin``), run 12 for the ECO of release 1.1
(``kokyu_lin_eco``), run 15 for the 4.8 GS/s grade (``kokyu_lin_fast``), run 19 for release
1.3 with spare cells (``kokyu_lin_spare``), run 22 for release 1.4 (``kokyu_lin_metal``), run
27 for release 1.5 (``kokyu_lin_low``), run 31 for release 1.6 (``kokyu_lin_cdc``) and run 35
for release 1.7 (``kokyu_lin_request``).
``kokyu_lin.png`` is run 10's routed layout from ``make picture``, ``kokyu_lin_eco.png`` run
12's, ``kokyu_lin_fast.png`` run 15's, ``kokyu_lin_spare.png`` run 19's, ``kokyu_lin_metal.png``
run 22's, ``kokyu_lin_low.png`` run 26's layout e, which run 27 signed off, and
``kokyu_lin_cdc.png`` run 31's and ``kokyu_lin_request.png`` run 37's, each scaled to 360
pixels wide.
