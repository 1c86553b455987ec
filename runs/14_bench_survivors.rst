Run 14: bench of release 1.1 after the last mutant survivors
===========================================================

After the release run, the bench of release 1.1 got one more case for a mutant survivor of
the extra draws: ``field_resets`` now ends with a second ``clk_adc`` reset while the input is
held at full scale with the dither off and the stage-2 gains at their maximum, and reads the
sums inside block 0. It catches seed 4's survivor 105 (lane 3 ``cube_high_s11`` kept through
a reset), whose kept value had been zero in the busy traffic of the first reset. Seed 5's
survivor 101 (the slave's wait after the acknowledge cut from three ``clk_apb`` cycles to two)
changes only the number of wait states of a transfer, which the interface leaves open; the
testbench notes of release 1.1 give the case analysis against a reset of ``clk_adc``. No RTL,
layout or release 1.0 test changed.

The function group of the ECO configuration was run again on the committed build of the ECO
(``signoff run signoff/kokyu_lin_eco.toml --only function -j 10``, 8 minutes)::

   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  mutants      3 of 3 items passed, 207 s
   PASS  gatesim      24 of 24 items passed, 492 s

=========  ====================  ====================
Draw       Before (run 13)       After
=========  ====================  ====================
default    28/30, 18/20          28/30, 18/20
seed 4     28/30, 18/20          28/30, 19/20
seed 5     30/30, 18/20          30/30, 18/20
=========  ====================  ====================

The seed rows come from ``--only mutants --seed N`` runs on a copy of the project with the
new bench. Seeds 2 and 3 were not run again after this change. The layout checks of run 13
stand, since the netlists and the layout are the same.
