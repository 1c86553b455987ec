Run 33: release run of releases 1.0 to 1.6
==========================================

Run 33 is the release run of release 1.6: a fresh clone of commit ``9fedcfa`` (release 1.6) with
an empty build folder. The hand-off sets of all seven releases were built first with two make
jobs of four threads each, and ``make signoff`` then ran each release's sign-off with
``--release`` and its own output folder, and each release's own checks, one at a time::

   make -j 2 backend handoff eco-handoff fast-handoff spare-handoff metal-handoff low-handoff low-sources \
        cdc-handoff cdc-sources
   make signoff SIGNOFF_OPTIONS="--release -j 10 --out build/release/kokyu_lin" \
                ... SIGNOFF_CDC_OPTIONS="--release -j 10 --out build/release/kokyu_lin_cdc"

The seven builds took 28 minutes, beside CI and four of the DRC draws below, and every DEF equals
the project's builds byte for byte, those of releases 1.0 to 1.5 also run 30's. ``make signoff`` gave
SIGNOFF PASS for releases 1.0 to 1.3, each with every own check passed, and was then stopped by
hand at the start of release 1.4's sign-off: each sign-off took 21 to 26 minutes here, against 14
to 22 in run 30, beside CI and the DRC draws, and the remaining four would have ended past the
session's time. Release 1.6's release sign-off then ran alone in the same clone and on its build,
followed by its own checks::

   SIGNOFF PASS kokyu_lin: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_cdc: 31 passed; not applicable: antenna, rebuilt, levels

``make -k cdc-checks`` then exited with 0, every own check of release 1.6 passed (spare check
with 7 used, release 1.5's digests, LEF abstract, layout compare, power bounds at -2.44% of
capture power and 1.074 mW of leakage, SRAM paths, clock tree, Vt share, outline, pins, views
within 1.0 ps, scan shift through nine chains of 8,801 flops, four-state runs, equivalence).
Release 1.6 passed every sign-off check with nothing open, its frozen start held with the changed layer
list, the seven planted faults caught and all 19 recorded figures within their band of run 31's.
Releases 1.4 and 1.5 were not signed off again in this run. Their DEFs equal run 30's, which
signed them off, and the spare check, which release 1.6 changed, passed again on both in the same
clone (``make metal-check-plan``, ``make low-check-plan``), as did release 1.4's table check.

=======  ================  ========  =======  ============  =========  =======  ==========
Release  DEF               Sign-off  Setup    Hold FF, SS   Power      IR drop  Mutants
=======  ================  ========  =======  ============  =========  =======  ==========
1.0      ``5e315ef894f2``  21 min    +24.8    +9.3, +30.0   62.2 mW    1.11%    28/30, 18
1.1      ``98cca1211045``  25 min    +32.2    +7.2, +25.2   63.2 mW    1.11%    28/30, 18
1.2      ``3150b822e3f3``  25 min    +25.5    +9.6, +27.3   65.9 mW    1.14%    28/30, 18
1.3      ``8f97cc0afc14``  26 min    +19.2    +9.1, +27.4   66.6 mW    1.14%    28/30, 18
1.4      ``d02a757eb5f7``  not run   \-       \-            \-         \-       \-
1.5      ``08b1b0b78060``  not run   \-       \-            \-         \-       \-
1.6      ``f420739ad6e5``  25 min    +21.3    +9.4, +29.2   52.3 mW    0.80%    27/30, 18
=======  ================  ========  =======  ============  =========  =======  ==========

Slack is in ps at SS (setup) and at FF and SS (hold) in ``func``. Power is the ``workload`` run
at TT with the SRAM macros' typical-only view. IR drop is the worse rail. Mutants are the default
draw, all and control (of 20). The sign-off time is each configuration's longest check. The DEF
column gives the first twelve hex digits of the SHA-256.

DRC of the change
-----------------

The sign-off's DRC samples 42 of the die's 208 windows and names none of them, and its default
draw holds none of the six windows that release 1.6's nets cross (``scripts/drc_windows.py``
reads each draw's windows from its clipped layouts). Draws with other seeds were started with
``--only drc`` and their own output folders on the layout of run 31, which run 33 rebuilt byte
for byte. Seeds 2 to 18 were read for their windows, the runs that added no window of the change
were stopped, and seeds 5, 7 and 8 ran to the end::

   PASS  drc          3 of 3 items passed, 3252 s   (seed 5)
   PASS  drc          3 of 3 items passed, 3119 s   (seed 7)
   PASS  drc          3 of 3 items passed, 3173 s   (seed 8)
   drc_windows: the change's nets cross 6 of 208 windows; 5 checked, 1 not: 0,13

Window 0,13 at the west edge, which holds group 6 (stage 1, its NAND2 and its ``clk_apb`` leaf),
was in none of the eighteen draws and is not checked.
