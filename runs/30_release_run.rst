Run 30: release run of releases 1.0 to 1.5
==========================================

Runs 28 and 29 signed off the six releases in two clones, and run 28 was stopped and resumed by
hand. Run 30 is one uninterrupted ``make signoff`` from a fresh clone of commit ``3bc6d9d`` with
an empty build folder. That commit holds release 1.5's design files, flow and constraints of
``446883a`` and the make-rule fix of ``f75adb9``. The hand-off sets were built first with two
make jobs of four threads each, and ``make signoff`` then ran each release's sign-off with its
own output folder and its own checks, one at a time::

   make -j 2 backend handoff eco-handoff fast-handoff spare-handoff metal-handoff low-handoff low-sources
   make signoff SIGNOFF_OPTIONS="--release -j 10 --out build/release/kokyu_lin" \
                SIGNOFF_ECO_OPTIONS="--release -j 10 --out build/release/kokyu_lin_eco" \
                ... SIGNOFF_LOW_OPTIONS="--release -j 10 --out build/release/kokyu_lin_low"

The six builds took 14 minutes and their DEFs equal runs 28 and 29 byte for byte. The whole run
took 2 hours 17 minutes and ``make signoff`` exited with 0::

   SIGNOFF PASS kokyu_lin: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS kokyu_lin_low: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was open in any configuration, and no own check failed. Release 1.5's own checks gave
the figures of run 28::

   power_limits: PASS leakage ss 1.074 mW (bound 1.157); capture 54.023 mW against 55.369 mW, -2.43% (bound +2.0%)
   sram_paths ss: PASS every path at the SRAM pins met
   sram_paths ff: PASS every path at the SRAM pins met
   clock_tree ss: PASS clk_adc 8726 sinks, insertion 223.4 to 245.3 ps, skew 21.9 ps (SRAMs 230.8 to 236.0)

=======  ================  ========  =======  ============  =========  =======  ==========
Release  DEF               Sign-off  Setup    Hold FF, SS   Power      IR drop  Mutants
=======  ================  ========  =======  ============  =========  =======  ==========
1.0      ``5e315ef894f2``  14 min    +24.8    +9.3, +30.0   62.2 mW    1.11%    28/30, 18
1.1      ``98cca1211045``  17 min    +32.2    +7.2, +25.2   63.2 mW    1.11%    28/30, 18
1.2      ``3150b822e3f3``  18 min    +25.5    +9.6, +27.3   65.9 mW    1.14%    28/30, 18
1.3      ``8f97cc0afc14``  18 min    +19.2    +9.1, +27.4   66.6 mW    1.14%    28/30, 18
1.4      ``d02a757eb5f7``  16 min    +19.1    +9.1, +27.4   66.6 mW    1.14%    28/30, 18
1.5      ``08b1b0b78060``  22 min    +21.3    +9.4, +29.2   52.3 mW    0.80%    27/30, 18
=======  ================  ========  =======  ============  =========  =======  ==========

Slack is in ps at SS (setup) and at FF and SS (hold) in ``func``. Power is the ``workload`` run
at TT with the SRAM macros' typical-only view. IR drop is the worse rail. Mutants are the default
draw, all and control (of 20). The sign-off times are each configuration's longest check; every
configuration's own checks followed its sign-off. The DEF column gives the first twelve hex
digits of the SHA-256. Every figure equals the README's column of its release. The sign-off's
DRC ran on its default draw of 42 of the die's 208 windows in each configuration.
