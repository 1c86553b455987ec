Runs 36 to 38: release runs of releases 1.0 to 1.7
==================================================

Run 36 was a ``make signoff`` from a fresh clone of commit ``1cc6096`` (release 1.6's sources and
records) with an empty build folder, the first that reached every release of 1.6 end to end. It
exited with 0 after SIGNOFF PASS for all seven releases with ``--release`` and every own check.
Its clone and build folder were lost before its figures were copied out, so nothing else of it
is recorded here, and run 37 repeats it with release 1.7 added.

Run 37 is a fresh clone of commit ``257b123`` (release 1.7) with an empty build folder. The
hand-off sets of all eight releases were built first with two make jobs of four threads each,
and ``make signoff`` then ran each release's sign-off with ``--release`` and its own output
folder, and each release's own checks, one at a time::

   make -j 2 backend handoff eco-handoff fast-handoff spare-handoff metal-handoff low-handoff low-sources \
        cdc-handoff cdc-sources request-handoff request-sources
   make signoff SIGNOFF_OPTIONS="--release -j 10 --out build/release/kokyu_lin" \
                ... SIGNOFF_REQUEST_OPTIONS="--release --record -j 10 --out build/release/kokyu_lin_request"

The eight builds took 12.5 minutes, beside CI, and every DEF equals the project's earlier builds
byte for byte (release 1.7's ``99f5083ec99d``). ``make signoff`` ran for 1 hour 44 minutes::

   SIGNOFF PASS kokyu_lin: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_low: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_cdc: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command refuses ``--record`` with ``--release``, so release 1.7's sign-off did not
start, and ``make signoff`` exited with 1 for that alone. The own checks of all eight releases
ran and passed, release 1.7's included (``make -k request-checks``)::

   spare_check: PASS 1794 spares in 138 groups, 18 used and 1776 left, every rule met, reach 8.74 um of 10 um
   base_digest: PASS 348139 cells in release 1.5's places, supply wiring unchanged
   metal_compare: PASS 27 nets touched, every other net and every cell as in the start
   power_limits: PASS leakage ss 1.074 mW (bound 1.157); capture 54.019 mW against 55.369 mW, -2.44% (bound +2.0%), cells 40.601 against 41.940 mW, -3.19%, over 256 cycles
   clock_tree ss: PASS clk_adc 8723 sinks, insertion 223.4 to 245.3 ps, skew 21.9 ps (SRAMs 230.8 to 236.0); clk_apb 88 sinks, insertion 97.4 to 100.2 ps, skew 2.8 ps
   port_timing ff: PASS 484 arcs compared, worst +1.0 ps at scan_in[4] clk_adc setup, limit 10 ps
   scan_shift: PASS 9 chains, 8801 flops, 0 of them failing
   Verdict: EQUIVALENT (exit 0)

Run 38 is release 1.7's sign-off with ``--release`` alone, in the same clone and on its build,
without ``--record``. The record check compared its figures with the row that run 35 wrote::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kokyu_lin_request: 31 passed; not applicable: antenna, rebuilt, levels

In the same clone, ``make request-masks`` listed M2 to M5 and V1 to V4 as the only layers that
differ from release 1.6's GDS, and ``make request-waits`` passed (every plain transfer 7 wait
states at both periods and 20 phases, as in release 1.6).

=======  ================  ========  =======  ============  =========  =======  ==========
Release  DEF               Sign-off  Setup    Hold FF, SS   Power      IR drop  Mutants
=======  ================  ========  =======  ============  =========  =======  ==========
1.0      ``5e315ef894f2``  11 min    +24.8    +9.3, +30.0   62.2 mW    1.11%    28/30, 18
1.1      ``98cca1211045``  13 min    +32.2    +7.2, +25.2   63.2 mW    1.11%    28/30, 18
1.2      ``3150b822e3f3``  11 min    +25.5    +9.6, +27.3   65.9 mW    1.14%    28/30, 18
1.3      ``8f97cc0afc14``  11 min    +19.2    +9.1, +27.4   66.6 mW    1.14%    28/30, 18
1.4      ``d02a757eb5f7``  13 min    +19.1    +9.1, +27.4   66.6 mW    1.14%    28/30, 18
1.5      ``08b1b0b78060``  13 min    +21.3    +9.4, +29.2   52.3 mW    0.80%    27/30, 18
1.6      ``f420739ad6e5``  13 min    +21.3    +9.4, +29.2   52.3 mW    0.80%    27/30, 18
1.7      ``99f5083ec99d``  15 min    +21.3    +9.4, +29.2   52.3 mW    0.80%    27/30, 18
=======  ================  ========  =======  ============  =========  =======  ==========

Slack is in ps at SS (setup) and at FF and SS (hold) in ``func``. Power is the ``workload`` run
at TT with the SRAM macros' typical-only view. IR drop is the worse rail. Mutants are the default
draw, all and control (of 20). The sign-off time is each configuration's longest check. The DEF
column gives the first twelve hex digits of the SHA-256. The figures of releases 1.0 to 1.6 equal
their columns in the README's table. Release 1.7's five surviving mutants are release 1.5's
and 1.6's, none of them in the crossing.

DRC of the change
-----------------

The nets of release 1.7's change cross 8 of the die's 208 DRC windows (``scripts/drc_windows.py``
on the routed DEF and the change's resolved connections). Run 38's default draw held one of
them. Draws with seeds 2 to 40 were started with ``--only drc`` and their own output folders on
run 37's build and stopped once their windows could be read. Seeds 31, 21, 10 and 7 together
hold the other seven, and these four ran to the end with two threads each::

   PASS  drc          3 of 3 items passed, 688 s   (seed 31)
   PASS  drc          3 of 3 items passed, 714 s   (seed 21)
   PASS  drc          3 of 3 items passed, 684 s   (seed 10)
   PASS  drc          3 of 3 items passed, 693 s   (seed 7)
   drc_windows: the change's nets cross 8 of 208 windows; 8 checked, 0 not:

Window 0,13, which no draw of release 1.6 reached, is in seed 31's. The five draws checked 135
distinct windows, 210 window runs in all.

Not run
-------

- Further mutant draws of release 1.7: only the default draw ran.
- No bench run stops ``clk_adc`` inside its own reset (design review, row Q2).
