Runs 34 and 35: release 1.7, the APB request crossing mended in metal
======================================================================

Release 1.6 left one window open: a request that the ``clk_adc`` side had sampled but not yet
taken when ``clk_adc`` stopped survived a reset of ``clk_apb`` in its synchronizer, was taken at
the restart with the request word that the reset left (a read of ``ID``), and the next transfer
took that read's acknowledge. Run 34 is the mend, from the RTL change to the layout that run 35
signed off; the plan is the release 1.7 change plan (``doc/request_change.rst``).

RTL and bench
-------------

The change (``request/rtl.patch``) takes a request only when three successive samples agree,
adds the synchronized request to ``held_q`` and gives the slave a live flag that its reset
clears and its next request sets. No register of the ``clk_adc`` side can tell a restart from a
running clock, and every register has a synchronous reset, so the first two edges after a
restart decide on old samples; the three parts make each such decision safe. The bench's new run
``apb_reset_dropped`` (``request/tb.patch``, written from the interface description) stops
``clk_adc`` 1 to 4 of its edges into a G2 write, resets ``clk_apb``, and restarts ``clk_adc`` at
eleven points around a G1 write or read. On release 1.6's RTL it fails::

   BENCH FAIL apb_reset_dropped: stop at 1, G1 write, restart 1.875 cycles before the access edge: ended with PSLVERR 0 after 7 wait cycles and PRDATA 00010004 (ID's value), G1 then reads 00008164 with PSLVERR 0, expected 00014536, so the write was not performed
   clk_apb reset before clk_adc took the G2 write, then a G1 write: performed at 18 restarts, PSLVERR at 0, no PSLVERR but not performed at 4, G2 write landed at 24 points, 28 points failed.

and on the changed RTL it passes at both ``clk_adc`` periods, every restart giving a performed
transfer (44 of 44 for each variant).

A review of the plan (design review, rows Q1 to Q6) found that the first mapping of ``held_q``
took the synchronized request without its reset, so the layout's ``held_q`` would read 1 in a
reset of ``clk_adc`` where the RTL's read 0. ``held_q`` now resets to 1 in the RTL and its spare
gate takes ``req_seen | rst``; this also ends a lock-up of releases 1.6 and earlier after a reset
of ``clk_adc`` with the clock stopped inside it (row Q2), which no bench run exercises
(release note of release 1.7, "Known limits").

Transfer length
---------------

``make request-waits`` ran a read of ``ID``, a write and a read of ``G1`` and a read of the
capture window twice at each of 20 phases, on release 1.6's RTL and on the changed RTL::

   transfer_waits: build/request/checks/waits/request_0.8333.log read_window: wait states [7] against [7] over 20 phases
   transfer_waits: build/request/checks/waits/request_0.8889.log read_window: wait states [7] against [7] over 20 phases
   transfer_waits: PASS no transfer is longer than before

The same check at a ``clk_adc`` period of 1.0 ns fails (``read_window: wait states [8] against [7]
over 20 phases``, ``FAIL 20 transfers are longer than before``). In the worst phase the window
read's acknowledge reaches the ``clk_apb`` edge that samples it with 0.84 ns to spare at 0.8333
ns and 0.22 ns at 0.8889 ns, in the RTL without the crossing's own delays.

Layouts
-------

Each layout is release 1.6's routed database with the connections of ``request/change.csv`` made
and the touched nets routed anew, every other wire held (``flow/metal.tcl``):

=====  ====================================  =====  ==========  ====================================
Try    Reset branches, top routing layer     Nets   Router DRC  Masks that differ from 1.6
=====  ====================================  =====  ==========  ====================================
a      nearest (``net1533``, ``net2494``),   27     0           M2 to M7, V1 to V6
       M7
b      nearest, M5                           27     0           M2 to M7, V1 to V6
c      named (``net1530``, ``net1532``), M7  27     0           M2 to M6, V1 to V5
d      named, M5, ``held_q`` reset mended    27     0           M2 to M5, V1 to V4
=====  ====================================  =====  ==========  ====================================

A net that gains a load is routed whole again, so in a and b the two nearest reset branches,
which reached M6 and M7 in release 1.6, lost those wires and changed the upper masks. Try c took
branches whose wires stay below M6; three new routes still climbed to M6. With M5 as the top
layer of the change (d), M6, M7 and their vias keep release 1.6's masks. Release 1.6's and release
1.4's routed DEFs, rebuilt with the changed stage and no top layer set, are byte for byte as
before (``f420739ad6e5``, ``d02a757eb5f7``).

Own checks of layout d (``make -k request-checks``)::

   spare_check: PASS 1794 spares in 138 groups, 18 used and 1776 left, every rule met, reach 8.74 um of 10 um
   base_digest: PASS 348139 cells in release 1.5's places, supply wiring unchanged
   metal_compare: PASS 27 nets touched, every other net and every cell as in the start
   power_limits: PASS leakage ss 1.074 mW (bound 1.157); capture 54.019 mW against 55.369 mW, -2.44% (bound +2.0%)
   clock_tree ss: PASS clk_adc 8723 sinks, insertion 223.4 to 245.3 ps, skew 21.9 ps (SRAMs 230.8 to 236.0)
   scan_chains: 9 chains of 1087, 1090, 1090, 1090, 1090, 1090, 1090, 1090, 84 flops
   scan_shift: PASS 9 chains, 8801 flops, 0 of them failing
   Verdict: EQUIVALENT (exit 0)

The first run of these checks stopped at the four-state reset run on the reference netlist, which
declared the reset inverse's wire twice (``scripts/metal_reference.py``, as it had for release
1.4, whose own check reads another netlist); the script now declares it once.

Run 35 was the whole sign-off of layout d with ``--record`` (``signoff run
signoff/kokyu_lin_request.toml --record -j 12``), which wrote release 1.7's row of
``runs/signoff.csv``. Its report and log were lost with the build folder before they were read,
so its verdict is not recorded here. Before it, runs with ``--only`` had passed structure,
frozen, equiv, crossings, slack (setup +21.3 ps, hold +9.4 ps), lock, design, bench, coverage and
mutants (the same five survivors as release 1.5, none in the change). Run 38 signed off release
1.7 on the build of run 37, a fresh clone, and its record check found all 19 figures of that
row within their band (``runs/37_release_run.rst``).
