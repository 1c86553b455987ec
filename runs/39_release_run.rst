Run 39: one release run of releases 1.0 to 1.7
==============================================

Run 39 is a fresh clone of commit ``0a2b8c1``, whose sources are release 1.7's (``257b123``;
the later commit changes only the README, documents and run records), with an empty build
folder. One ``make signoff`` built all eight releases' hand-off sets one after another, then ran
each release's sign-off with ``--release`` and its own output folder, and each release's own
checks::

   make signoff SIGNOFF_OPTIONS="--release -j 10 --out build/release/kokyu_lin" \
                SIGNOFF_ECO_OPTIONS="--release -j 10 --out build/release/kokyu_lin_eco" \
                SIGNOFF_FAST_OPTIONS="--release -j 10 --out build/release/kokyu_lin_fast" \
                SIGNOFF_SPARE_OPTIONS="--release -j 10 --out build/release/kokyu_lin_spare" \
                SIGNOFF_METAL_OPTIONS="--release -j 10 --out build/release/kokyu_lin_metal" \
                SIGNOFF_LOW_OPTIONS="--release -j 10 --out build/release/kokyu_lin_low" \
                SIGNOFF_CDC_OPTIONS="--release -j 10 --out build/release/kokyu_lin_cdc" \
                SIGNOFF_REQUEST_OPTIONS="--release -j 10 --out build/release/kokyu_lin_request"

The command ran from 18:34 to 21:22 on 2026-12-22 (2 hours 37 minutes), the builds taking the
first 27 minutes, and exited with 0. Every DEF equals the project's earlier builds byte for
byte. The sign-off command's verdicts::

   SIGNOFF PASS kokyu_lin: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_low: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_cdc: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_request: 31 passed; not applicable: antenna, rebuilt, levels

Each run's record check compared its figures with the configuration's row in ``signoff.csv``
(18 of 18 items for releases 1.0 to 1.4, 19 of 19 for 1.5 to 1.7) and passed. The own checks
of every release ran and none failed: the log holds 156 check lines reading PASS and none
reading FAIL.
Release 1.1's own checks include the sign-off command's design and bench checks on the ECO's
release bench (``--only design,bench``), which passed and report SIGNOFF PARTIAL, as such a run
does. Release 1.7's own checks, in part::

   spare_check: PASS 1794 spares in 138 groups, 18 used and 1776 left, every rule met, reach 8.74 um of 10 um
   base_digest: PASS 348139 cells in release 1.5's places, supply wiring unchanged
   metal_compare: PASS 27 nets touched, every other net and every cell as in the start
   power_limits: PASS leakage ss 1.074 mW (bound 1.157); capture 54.019 mW against 55.369 mW, -2.44% (bound +2.0%), cells 40.601 against 41.940 mW, -3.19%, over 256 cycles
   clock_tree ss: PASS clk_adc 8723 sinks, insertion 223.4 to 245.3 ps, skew 21.9 ps (SRAMs 230.8 to 236.0); clk_apb 88 sinks, insertion 97.4 to 100.2 ps, skew 2.8 ps
   port_timing ff: PASS 484 arcs compared, worst +1.0 ps at scan_in[4] clk_adc setup, limit 10 ps
   scan_shift: PASS 9 chains, 8801 flops, 0 of them failing
   Verdict: EQUIVALENT (exit 0)

=======  ================  ========  =======  ============  =========  =======  ==========
Release  DEF               Sign-off  Setup    Hold FF, SS   Power      IR drop  Mutants
=======  ================  ========  =======  ============  =========  =======  ==========
1.0      ``5e315ef894f2``  11 min    +24.8    +9.3, +30.0   62.2 mW    1.11%    28/30, 18
1.1      ``98cca1211045``  12 min    +32.2    +7.2, +25.2   63.2 mW    1.11%    28/30, 18
1.2      ``3150b822e3f3``  12 min    +25.5    +9.6, +27.3   65.9 mW    1.14%    28/30, 18
1.3      ``8f97cc0afc14``  14 min    +19.2    +9.1, +27.4   66.6 mW    1.14%    28/30, 18
1.4      ``d02a757eb5f7``  12 min    +19.1    +9.1, +27.4   66.6 mW    1.14%    28/30, 18
1.5      ``08b1b0b78060``  15 min    +21.3    +9.4, +29.2   52.3 mW    0.80%    27/30, 18
1.6      ``f420739ad6e5``  15 min    +21.3    +9.4, +29.2   52.3 mW    0.80%    27/30, 18
1.7      ``99f5083ec99d``  16 min    +21.3    +9.4, +29.2   52.3 mW    0.80%    27/30, 18
=======  ================  ========  =======  ============  =========  =======  ==========

Slack is in ps at SS (setup) and at FF and SS (hold) in ``func``. Power is the ``workload`` run
at TT with the SRAM macros' typical-only view. IR drop is the worse rail. Mutants are the default
draw, all and control (of 20). The sign-off time is each configuration's longest check. The DEF
column gives the first twelve hex digits of the SHA-256. Every figure equals run 37's and the
README's table.

Each DRC check passed with no violation. Release 1.7's default draw checked 42 windows, one of
them crossed by the change's nets (``scripts/drc_windows.py``: 8 of 208 crossed, 1 checked),
as in run 38's default draw; the other seven crossed windows were checked by the four further
draws on run 37's build (runs record 37), whose DEF equals this one.

Not run
-------

- DRC draws other than each configuration's default draw.
- Mutant draws other than the default draw.
