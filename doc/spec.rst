KOKYU-LIN specification
=======================

KOKYU-LIN linearizes one channel of a quad 4.5 GS/s pipelined ADC. The channel's sample
clock is divided by four to give ``clk_adc`` (1.125 GHz), and every ``clk_adc`` cycle the
block takes four samples, one per lane, and returns four corrected 16-bit samples after a
fixed latency. We harden it on ASAP7 as one flat macro, ``kokyu_lin``, which the chip places
four times. Firmware reaches it over APB4 on ``clk_apb`` (100 MHz), which is asynchronous to
``clk_adc``.

Each lane's sub-ADC adds a large pseudorandom dither at its first stage. For every sample the
block rebuilds the input from the stage codes with calibrated weights, removes the stage-1
residue amplifier's cubic error and the dither, and runs a polyphase FIR across the four
lanes. A background loop correlates the dither sign with the corrected stage-1 residue and
steps the stage-1 gain, the dither weight and the cubic coefficient until the correlations
have zero mean.

The ports, registers and APB behaviour are given in the interface description (KOKYU-LIN
interface, all sections). This document gives the arithmetic, the calibration loop, the
capture buffer, reset behaviour, and the floorplan and clocking. The Python model
(``model/kokyu_model.py``) follows this document bit for bit and is the reference for the
testbench.

Sample format
-------------

A raw sample on ``raw_k`` is ``{c1[3:0], c2[2:0], r[8:0]}``. All three fields are two's
complement: the stage-1 code ``c1`` (-8 to 7), the stage-2 code ``c2`` (-4 to 3) and the
back-end residue ``r`` (-256 to 255). At nominal weights the sample is
``x = c1*2^12 + c2*2^9 + r``.

The stage-1 residue at nominal weights is

    ``e1 = c2*2^9 + r``

with both fields sign-extended before the add. ``e1`` is a 13-bit signed value from -2304 to
1791. A concatenation ``{c2, r}`` is wrong for every negative ``r``.

Lanes and cycles
----------------

Lane ``k`` (0 to 3) carries samples ``4n+k`` of the channel, where ``n`` counts ``clk_adc``
cycles. We call ``n`` the sample's input cycle: the input register captures ``raw_k`` for
sample ``n`` at the rising edge that starts cycle ``n``.

Cycle 0 is the first cycle after a reset of ``clk_adc``. ``rst_adc_n`` is sampled by two
plain flops, and the synchronous reset they produce clears every register. If ``rst_adc_n``
is first sampled high at edge ``E``, the input register captures sample 0 at edge ``E+2``.

Coefficients and formats
------------------------

Every coefficient is a signed Q2.16 number held in 18 bits (value ``C/2^16``, -2 to just
below 2). Each scales its term at a fixed power-of-two weight, because one scale for all
terms cannot hold both a stage gain near ``2^12`` and a cubic coefficient near ``7.6e-8``.

=========  ======================  ============  =========  ==========================
Name       Term                    Term weight   Reset      Product and truncation
=========  ======================  ============  =========  ==========================
``G1``     stage-1 code ``c1``     ``2^12``      1.0        ``T1 = (G1*c1) >>> 2``
``G2``     stage-2 code ``c2``     ``2^9``       1.0        ``T2 = (G2*c2) >>> 5``
``GR``     back-end residue ``r``  1             1.0        ``T3 = (GR*r) >>> 14``
``A3``     ``e1^3``                ``2^-24``     0          ``T4``, below
``GD``     dither code ``d``       ``2^5``       1.0        ``T5 = (GD*d) >>> 9``
``H0-H3``  FIR taps                1             H0 = 1.0   below
=========  ======================  ============  =========  ==========================

``>>>`` is an arithmetic shift right, which truncates toward minus infinity. Every product
is exact before its shift. The results ``T1`` to ``T5`` are in quarter output LSBs (two
fraction bits).

The cubic term is a chain of three multiplies with no multiply ahead of it:

- ``q = e1*e1``, exact (at most 5,308,416, 23 bits unsigned)
- ``u = q*e1``, exact (35 bits signed), then ``c3 = u >>> 14`` (21 bits signed)
- ``T4 = (A3*c3) >>> 24``

The weight works out as ``A3/2^16 * e1^3 * 2^-24``, in quarter LSBs ``2^-14 * 2^-24``. A cubic
error of 0.5% at ``|e1| = 256`` (``7.6e-8`` in absolute terms) needs ``A3 = 1.27``, and 0.5%
at full residue (``|e1| = 2048``) needs ``A3 = 0.02``. The Q2.16 range covers both.

The corrected sample and the dither-free stage-1 residue are

    ``t = T2 + T3 + T4 - T5``

    ``y = T1 + t``

Both are exact. ``|T1| <= 2^18`` and ``|t| < 2^15``, so ``t`` is held in 16 bits and ``y``
in 20 bits, and neither can overflow for any input or coefficient. ``d`` is the aligned
dither code of the sample (see Dither), a 5-bit signed value.

Polyphase FIR
-------------

Lane ``k`` at input cycle ``n`` computes

    ``S = sum over j < FIR_TAPS of H[j] * Y(4n+k-j)``

where ``Y(4n+k) = y`` of lane ``k`` at cycle ``n``, and for ``k-j < 0`` the term reaches back
to lane ``k-j+4`` at cycle ``n-1``. ``S`` is exact (38-bit products, 40-bit sum). Its value in
output LSBs is ``S/2^18``. The output rounds to nearest with ties away from zero and then
saturates:

- ``o = (S + 2^17 - (S < 0 ? 1 : 0)) >>> 18``
- ``dout = min(max(o, -32768), 32767)``

For example ``S = -2^17`` (-0.5) gives -1 and ``S = 2^17 - 1`` gives 0.

``FIR_TAPS`` is a parameter of the top level, 2 to 4. Taps ``H[j]`` for ``j >= FIR_TAPS`` do
not exist. Samples before cycle 0 count as ``y = 0``; every pipeline register resets to zero,
and a zero raw sample with a zero dither code gives ``y = 0`` exactly.

Latency
-------

The latency is fixed at L = 13 cycles from the input register to the output register, on
every lane, every instance and after every reset. The output register holds the output of
sample ``n`` during cycle ``n+13``. No FIFO or variable delay sits on the sample path.

``dout_valid`` is low in reset and rises when the output register first holds the output of
sample 0, that is at the edge that starts cycle 13. It stays high until the next reset of
``clk_adc``. The output of sample 0 uses ``y = 0`` for the terms that reach back to cycle -1.

The pipeline, by cycle after the input register:

=====  ==========================================================
Cycle  Work
=====  ==========================================================
0      input register, aligned dither code
1-2    ``q = e1^2`` in two stages, the linear products
3-4    ``u = q*e1`` in two stages
5-6    ``A3*c3`` in two stages, linear terms delay-matched
7      ``t`` and ``y``
8      other lanes' ``y`` registered again in the destination lane
9-10   FIR products in two stages
11     FIR sum
12     round and saturate
13     output register
=====  ==========================================================

Every multiply gets two stages, because only about 772 ps of the 888.8 ps cycle are left for
logic at the slow corner, and a single partial product already takes most of that. Cycle 8
carries only the wire between lanes.

The logic time comes from the worst setup path of release 1.0's routed layout (run 10 of the
run records), a partial product of the cubic coefficient in lane 1 (``a3_q[12]`` to
``cubic_hl_s5[17]``). From the cycle we take 27 ps of uncertainty, 82.8 ps from clock to output
of the launching LVT scan flop and 16.7 ps of setup, and add back 9.6 ps of clock pessimism
removal (KOKYU-LIN 4.8 GS/s speed grade, "Budgets at 833.3 ps"). The path spends 752.4 ps in
logic and keeps +19.5 ps in a timer session with the hand-off parasitics. Sign-off, which
extracts afresh, gave a worst setup slack of +24.8 ps on the same layout (runs 10 and 11). In
the 4.8 GS/s grade a stage has about 716 ps of the 833.3 ps cycle, and the grade's worst path,
a FIR partial product, keeps +25.5 ps in sign-off (run 15).

Dither
------

Each lane has a 31-bit Fibonacci LFSR with the polynomial ``x^31 + x^28 + 1``. One step
shifts the state left by one and puts ``s[30] ^ s[27]`` into bit 0. The LFSR takes five steps
every cycle, and the raw code is the five new bits, ``state[4:0]`` after the steps, read as a
signed 5-bit number (-16 to 15). The LFSR resets to its lane's seed:

====  ============
Lane  Seed
====  ============
0     ``0x1234567``
1     ``0x2345678``
2     ``0x3456789``
3     ``0x456789A``
====  ============

The code sent in cycle 0 is taken after the first five steps from the seed.

The code sent in cycle ``n`` is

- zero when ``DITHER_EN`` is 0, else
- ``ds = raw >>> shift``, where ``shift`` is the active dither shift (0 to 3), and
- ``~ds`` (bitwise inverse, so ``-ds-1``) in the second half of the block, else ``ds``.

The second-half inversion chops the dither's polarity twice a block. An input component that
follows the LFSR sequence itself, and not the injected dither, then adds with opposite signs in
the two halves and cancels in the step decision. This is the loop's decorrelation of the input
from the dither.

``dith_k`` carries the code sent in cycle ``n`` during cycle ``n``. The ADC injects it, and
the sample that contains it arrives ``D`` cycles later, with ``D`` from 6 to 12 set by
``DITHER_DELAY``. The block pairs the sample with input cycle ``m`` with the code sent in
cycle ``m - D``, where ``D`` is the delay in effect for sample ``m``. Codes from before cycle
0 are zero. This aligned code is ``d`` in the arithmetic above, and its sign is
``s = +1`` for ``d >= 0`` and ``-1`` for ``d < 0``.

Blocks and coefficient sets
---------------------------

A block is ``2^B`` cycles, with ``B`` from ``BLOCK_LOG2`` (8 to 18). A position counter
``pos`` runs from 0 in cycle 0, counts every cycle, and wraps to 0 after ``2^B - 1``; a block
starts at each ``pos = 0``. A block's second half is ``pos >= 2^(B-1)``. A 16-bit block
counter counts blocks from 0 and wraps.

All settings that change the sample path or the loop form one set: ``G1``, ``G2``, ``GR``,
``A3``, ``GD``, the taps, ``DITHER_DELAY``, the minimum dither shift, ``BLOCK_LOG2``,
``CTRL`` and ``STEP``, and from release 1.1 the dead band (``DEAD_BAND``) and the scale hold
(``SCALE_HOLD``). Firmware writes a shadow copy of the set and commits it with one bit.
The active set changes only at the set cycle, ``pos = 32`` of a block, so that every sample
is computed with one whole set, old or new. What it changes to is decided eight cycles
earlier, at the decision cycle ``pos = 24``:

- The sample whose input cycle is the set cycle is the first that uses the new set, in every
  term and every stage that it passes.
- A sent dither code uses the set of its send cycle; the FIR taps of an output are those of
  the output's own sample ``n``, while ``Y`` of cycle ``n-1`` keeps the set it was computed
  with.

At a set cycle:

- If a commit is pending at the decision cycle, the active set becomes the shadow set as it
  is in that cycle. The decision cycle takes the pending commit; a COMMIT written after it is
  a new one and applies in the next block. ``COMMIT_PENDING`` reads 1 from the write until
  the set cycle that applies it, and ``SET_BLOCK`` takes the block counter. The steps and the scaling of the last
  block are dropped, and the active dither shift becomes the committed minimum shift.
- Otherwise, if the active ``CAL_EN`` is 1, the coefficients take their steps (see
  Calibration), and, if the active ``AUTO_SCALE`` is 1, the dither shift may change (see
  Dither scaling). The two are independent.

The ``clk_adc`` side performs each register write in one cycle (interface description, "APB
behaviour"). A COMMIT performed in a cycle with ``pos`` up to 22 is taken at that block's
decision cycle, and one performed later applies in the next block. A shadow write performed up
to ``pos = 23`` is in the set that the decision cycle takes. These bounds follow from the
registers between the write and the decision, and are those of release 1.0.

Steps and scaling are computed at the decision cycle from the block before the current one
(the sums are complete by ``pos = 16``). Block boundaries and set cycles run whether or not calibration is enabled.
A new ``B`` applies from its set cycle, so the block in which it takes effect ends after
``2^B_new`` cycles.

Calibration
-----------

We calibrate stage 1 in the background: its gain (``G1`` together with ``GD``) and its cubic
error (``A3``). The stage-2 gain is not observable from a stage-1 dither with a busy input,
so ``G2`` and ``GR`` are set by firmware from a foreground measurement. The reason is in
`Observability of the stage-2 gain`_.

Correlators
~~~~~~~~~~~

For each sample the correlators take

- ``tl = sat14(t >>> 2)``, the residue in whole LSBs clamped to -8192 to 8191,
- ``t8 = sat8(t >>> 6)``, clamped to -128 to 127, and its cube ``t8^3`` (22 bits),
- the linear product ``s*tl`` and the cubic product ``s*t8^3``.

Each product goes to the accumulator of its kind and of the half-block of the sample's input
cycle. The four accumulators are 40-bit signed and saturating:

========  =========================  ===================
Name      Sum over the block         Half
========  =========================  ===================
LIN_P     ``s*tl``, four lanes        first half
LIN_N     ``s*tl``, four lanes        second half
CUB_P     ``s*t8^3``, four lanes      first half
CUB_N     ``s*t8^3``, four lanes      second half
========  =========================  ===================

When the last sample of a block has been added, the four sums are copied to the readback
registers and the accumulators restart from zero with the next block. A sum that would leave
the 40-bit range is held at -2^39 or 2^39-1 and sets the sticky ``ACC_OVF`` flag.

``s*t8^3`` is at most ``2^21`` in size a lane, so four lanes add at most ``2^23`` a cycle,
and a half block of at most ``2^17`` cycles (``B = 18``) adds at most ``2^40``. The cap on
``B`` keeps every sum inside the 41 bits of the saturating add, so no accumulator can wrap.
With ``B`` of 17 or less no sum can reach the 40-bit range, so ``ACC_OVF`` can set only at
``B = 18``, after at least 65,536 cycles of a residue held at full scale with one dither sign
(for example with ``DITHER_EN`` 0, so that ``s`` is +1). The linear sums stay far inside it.

Steps
~~~~~

At a set cycle with calibration on, from the readback sums of the previous block:

- ``CL = LIN_P + LIN_N``. If ``CL > TL``, ``G1`` and ``GD`` each increase by ``2^STEP_G``
  (in Q2.16 LSBs); if ``CL < -TL`` they decrease by it; otherwise they keep their values.
- ``CC = CUB_P + CUB_N``. If ``CC > TC``, ``A3`` decreases by ``2^STEP_A``; if ``CC < -TC`` it
  increases; otherwise it keeps its value.
- Every result saturates to the Q2.16 range.

``TL`` and ``TC`` are the dead bands of the linear and the cubic sum, set in ``DEAD_BAND`` as a
4-bit mantissa ``M`` and a 6-bit exponent ``E`` each: the threshold is ``M * 2^E``, held at
``2^40`` when it is larger. The dead band keeps a coefficient still while its block sum is
within the noise of the input, so it stops the wander at rest but also stops convergence once
the error's signal falls inside it. With ``M = 0`` the threshold is zero, and the steps are
those of release 1.0. ``CL`` and ``CC`` lie between ``-2^40`` and ``2^40 - 2``, so a threshold
of ``2^40`` holds the coefficient in every block, whatever the sums, also with ``ACC_OVF``
set. A sum held at its saturation value is compared as it stands.

Why the signs: with the dither weight too small, ``t`` keeps a part ``(GD_true - GD)*d`` that
has the sign of ``s``, so ``CL > 0`` and ``GD`` must rise. ``G1`` moves with ``GD`` because the
dither DAC is a fixed fraction (1/128) of the stage-1 DAC, so both weights scale with the same
interstage gain. The loop observes only ``GD`` and keeps ``G1 - GD`` constant, so firmware loads
their true difference, and an error in the dither DAC's ratio stays in ``G1``. A positive cubic residue in ``t`` correlates with ``s`` through the cube, so
``CC > 0`` asks for a smaller ``A3``. The linear and cubic sums are coupled, but the update is
stable (the model's coupling study).

Block 0's decision cycle sees zero sums and no sample near the range.

Convergence
~~~~~~~~~~~

The loop is a sign-sign LMS: each block decides one step of a fixed size. A block sum carries
noise from the input residue, about ``sigma_u*sqrt(N)`` for ``N`` samples, against a signal of
``32*dGD*E|d|`` a sample, so the time to converge and the wander at rest depend on the input.
The model's studies (reference model notes, "Calibration studies", each table with its
command) give:

- With the input held within a few LSB of the stage-1 residue centre and ``B = 10``, ``G1`` and
  ``GD`` converge from 2% low in about 18 blocks at ``STEP_G = 6`` and then hold within one
  step. A held level of 128 LSB or a sine of a few hundred LSB wanders by four to seven steps.
- With a busy input near full scale, coarse steps (6 and 8) bring ``G1`` and ``A3`` in from 2%
  and about 10% within 96 blocks of ``B = 16``; the loop then wanders by about four steps.
  Committing the mean of several active readbacks with smaller steps (2 and 4) then holds it
  within one step (each readback of one block, as the integration notes describe in "Registers
  and firmware"), at 72.9 dB against 85.0 dB with exact coefficients.
- ``A3`` needs a residue that covers the stage-1 range (a full-range slow sine or ramp). With an
  idle input the cubic sum follows the ``GD`` error, partly because ``t8`` is truncated, and
  ``A3`` drifts by many steps while ``GD`` converges. No input tried holds ``A3`` within one
  step at any ``B`` up to 18; the best hold is within three steps.

Firmware therefore starts with coarse steps, waits until both ``G1`` and ``A3`` have settled,
and then commits the mean of several readbacks with smaller steps. While the input is idle,
firmware can commit ``STEP_A = 0`` (steps of one Q2.16 LSB), which keeps the drift of ``A3``
to about one LSB a block.

The dead band of release 1.1 removes most of the wander at rest but cannot speed up
convergence. One block's noise on the busy input is worth about 540 Q2.16 LSB of ``G1`` at
``B = 16``, some eight coarse steps, and a dead band set before the loop has converged stops it
short (six coarse steps low at one noise unit, and ``A3`` then runs off on small inputs). We
recommend this sequence:

- converge with ``DEAD_BAND = 0`` and coarse steps, as above;
- commit the mean of the last eight active values with steps 4 and 6, and dead bands of three
  times the block-sum noise, ``TL = 3 * rms(tl) * sqrt(N)`` and ``TC = 3 * rms(t8^3) *
  sqrt(N)`` with ``N = 2^(B+2)``, taken from a capture at rest.

For the busy full-scale input at ``B = 16`` these are ``13 * 2^17`` and ``15 * 2^26``
(``DEAD_BAND`` = 6BD1D). The model's dead-band study gives, over 1,000 blocks at rest:

=====================================  ============  ============
Setting                                ``G1``, max   ``A3``, max
=====================================  ============  ============
Steps 6/8, no dead band (release 1.0)  9             10
Steps 6/8, dead band 6BD1D             2             3
Steps 4/6, no dead band                2.5           3.25
Steps 4/6, dead band 6BD1D             0.75          0.5
=====================================  ============  ============

Figures are the largest offset from the right value in coarse steps (64 LSB for ``G1`` and
``GD``, 256 for ``A3``). With coarse steps and the dead band the loop does not move at all over
96 blocks, but the few noise steps left still add up over 1,000 blocks, so the finer steps are
part of the recommendation.

Dither scaling
~~~~~~~~~~~~~~

A sample is near the end of the stage-2 range when ``e1 > 1663`` or ``e1 < -2175``. A sample is
in the guard zone when its dither-free residue is at least 4096 or below -6144 (``t`` in quarter
LSBs, 1024 and -1536 LSB). The guard zone is the near range moved inward by more than the
dither's largest swing (480 LSB up and 512 LSB down at shift 0), so a level outside the zone
cannot come near the range at any shift, and a level inside it may do so at a lower shift.

At a set cycle with ``AUTO_SCALE`` on and no commit taken at the decision cycle, the dither
shift changes as follows:

- any sample near the range among those whose input cycles lie in the previous block, and shift
  below 3: shift increases by one;
- no sample near the range in the previous block, no sample in the guard zone in the guard
  window, shift above the set's minimum shift, and the quiet-block count reaching ``HOLD``:
  shift decreases by one.

The guard window of a decision cycle holds the samples whose input cycles run from position 17
of the block before to position 16 of the decision's own block. ``t`` is registered seven
cycles after the input register, and the window closes at the decision cycle (position 24). The
first window after a reset of ``clk_adc`` starts at cycle 0.

``HOLD`` is ``SCALE_HOLD[5:0]``, and a value of 0 acts as 1. The quiet-block count is the
number of set cycles in a row without a sample near the range and without a sample in the guard
zone, while the shift is above the minimum. At each of these set cycles:

- a sample near the range or a sample in the guard zone sets the count to 0. Only the first
  can increase the shift;
- with neither, and the shift above the minimum, the count goes up by one. If the count then
  equals ``HOLD`` (or ``HOLD`` is 0), the shift decreases by one and the count returns to 0;
- with the shift at the minimum the count stays 0.

The count is therefore at most ``HOLD - 1`` between set cycles. It returns to 0 at every set
cycle at which ``AUTO_SCALE`` is 0 and no commit is taken, at every set cycle that applies a
commit (whatever the committed ``AUTO_SCALE`` or ``HOLD``), and at a reset of ``clk_adc``. A
reset of ``clk_apb`` leaves the count and the guard window alone. A commit thus always starts a
new count, so a new ``HOLD`` never meets a count made under the old one. The count is not
readable. With ``HOLD`` = 1 every set cycle with the shift above the minimum and neither a
sample near the range in the previous block nor one in the guard zone in the window decreases
the shift.

Releases 1.1 to 1.3 have no guard zone: a block without a sample near the range counts as quiet.
An input held at the edge of the stage-2 range then lowered the shift every ``HOLD`` blocks into
a shift at which it came near the range, and the shift rose again at once, up to three changes
in 16 blocks. With the guard zone, a level at the edge keeps the shift that its climb reached,
and the shift comes down once the input has been outside the zone for ``HOLD`` blocks. Increases
are those of release 1.3, so the first increase after a quiet stretch comes at the same set
cycle. The block after an increase still sees the old shift in its first ``32 + D`` cycles, so
the shift can still rise twice in a row on its way up.

The model's hold study runs 1,040 blocks of ``B = 8`` with
the right coefficients, ``CAL_EN`` 0 and minimum shift 0, for levels of 1300, 1400, 1550, -1900
and -2050 LSB at the range edge, the busy input, and a level of 1400 LSB that moves to 0 and
back. At ``HOLD`` = 32, after the first 16 blocks:

==========================================  ================  ===========
Figure                                      Releases 1.1-1.3  Release 1.4
==========================================  ================  ===========
Shift changes per 16 blocks, mean, held     0.95 to 0.97      0
Shift changes in any 16 blocks, most, held  3                 0
Blocks near the range per 1,000, held       29.3 to 30.3      0
Shift changes in any 16 blocks, moving      3                 2
Blocks near the range per 1,000, moving     19.5              2.0
==========================================  ================  ===========

The moving level's two changes are the climb after its return, one of them the second rise
above. We recommend ``HOLD`` = 32. The guard zone has two costs. A held level keeps the shift
that its climb reached, which is one above the lowest clear shift when the climb rose twice in a
row (in the study 1400 and -1900 LSB keep shift 2 where 1 is clear, and 1550 LSB keeps 3 where 2
is clear), so its dither is half of what the range allows. A level inside the zone
but clear of the range at a lower shift (from 1024 to about 1183 LSB and from -1536 to about
-1663 LSB) keeps its shift too. The busy input keeps shift 2, where releases 1.1 to 1.3 spent
92% of blocks. The price of a long hold is that the dither stays reduced for up to ``HOLD``
blocks per step after the input leaves the guard zone (1.9 ms per step at ``B = 16``).

Observability of the stage-2 gain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dither enters only at stage 1. With a busy input the stage-2 residue ``r`` is spread evenly
whatever the code ``d``, so the mean of ``s*r`` is close to zero and does not change with the
stage-2 coefficients. A stage-2
gain error adds a sawtooth in ``e1`` with a period of ``2^9``; the dither only translates
``e1``, and a translated sawtooth has the same mean. Any correlation of ``s`` with ``t`` then
sees the stage-2 weights only through ``G2*c2``, together with ``GD``, and cannot separate
them. We therefore keep ``G2`` and ``GR`` out of the loop. The model shows the sums of the plan's
stage-2 correlators keeping one sign at the correct gain, and the loop above converging.

Capture buffer
--------------

Each lane has one 256 x 64 SRAM. Writing 1 to ``CAP_CTRL.START`` arms the capture. The next
block start (``pos = 0``) begins it, and 256 consecutive cycles are written to words 0 to 255
of all four lanes at once. Word ``w`` holds, from cycle ``m = start + w``:

=======  ======  ==========================================
Bits     Field   Content
=======  ======  ==========================================
15:0     dout    output register (output of sample ``m-13``)
31:16    t       ``t`` of sample ``m-7``
47:32    raw     input register (sample ``m``)
52:48    d       aligned dither code of sample ``m``
63:53    \-      zero
=======  ======  ==========================================

The fields come from one cycle, so firmware realigns them by the stated offsets. The capture
path is off the sample path: data are registered in the lane and again beside the SRAM, so the
write lands two cycles after its cycle.

``CAP_BUSY`` is set from the arm until the last word is written, then ``CAP_DONE`` is set.
``CAP_DONE`` clears when the next capture is armed. A
read of the capture window while ``CAP_BUSY`` is set ends with PSLVERR and no SRAM access.
Otherwise the SRAM is read once, and its data are registered in the cycle after the read. The
SRAM's behaviour is that of the macro's pins: a write overwrites the word, and the read output
is unknown in any cycle after one without a read.

From release 1.5 on, each SRAM is clocked only on the edges where its chip enable is high,
through a clock gate opened by the registered enable, so an idle macro sees no edge. Its output
then holds the last word read until the next access, and the read-back register still takes it
only in the cycle after the read edge. The address and write-data registers beside the SRAM load
only for an access, and the lane's capture address register only while the capture writes,
because the macro ignores them in other cycles. None of this is seen at the ports or registers.

Resets
------

Each clock domain has its own reset: ``rst_adc_n`` for ``clk_adc`` and ``apb_presetn`` for
``clk_apb``. Both are asserted asynchronously and released synchronously to their clock; the
release is timed as an input, so the four instances leave reset in the same ``clk_adc``
cycle. Each is sampled by two plain flops, and the second drives the domain's synchronous
reset. Every functional register has this synchronous reset, and every clock gate's enable
includes it, so a gated register reaches its reset value even while its own enable is low.

``rst_adc_n`` is also synchronized into ``clk_apb``. Minimum widths: ``rst_adc_n`` low for
at least 4 ``clk_apb`` cycles and 4 ``clk_adc`` cycles; ``apb_presetn`` low for at least 2
``clk_apb`` cycles.

A reset of ``clk_adc`` alone:

- clears the sample path, the registers (shadow and active sets, to their reset values), the
  correlators, the sequencer and the capture control. SRAM contents are not cleared;
- ``dout_valid`` falls, and rises again 13 cycles after the new cycle 0;
- the APB side keeps working and ends every transfer that is open or starts while the reset is
  seen in ``clk_apb`` with PSLVERR and zero read data. A transfer that was in flight when the
  reset began never ends with zero data and no error (see the interface description, "Reset
  of one domain").

A reset of ``clk_apb`` alone resets the APB slave and its side of the crossing. The sample path
and the registers keep running. A request that the ``clk_adc`` side had already taken is
completed there; the ``clk_adc`` side accepts a new request only after it has seen the
request low. It takes a request only when three successive samples agree and the APB side's
request word has been written since that side's reset, so a request dropped by the reset before
it was taken is never performed. The ``clk_adc`` side also sends the APB side a level that is
high from the edge after its synchronizer shows a request until the acknowledge falls, and
during its own reset. The slave raises a request only while that level and the acknowledge read
low, so the acknowledge of a command taken before the reset is not taken for a later request
(interface description, "Reset of one domain").

Floorplan
---------

The block is one flat macro. The sample flows from the south edge (``raw_k`` in, ``dith_k``
out) to the north edge (``dout_k`` out) inside four lane columns, lane 0 in the west. Each
lane's ``raw_k[i]`` and ``dout_k[i]`` pins share an x position and bit order, so the four
instances line up with the ADC and the downconverter pitch; the pin-order file
(``flow/pin_order.csv``) is the one source of pin positions.

The four SRAMs sit in strips outside the columns: lanes 0 and 1 on the west edge, mirrored so
that their pin edge faces east, and lanes 2 and 3 on the east edge at R0. Each has a channel of
at least 5 um of standard-cell rows on its pin side for the capture flops and the hold buffers
that the SRAM needs. The two west SRAMs leave a gap of about 20 um at mid-height, where
``clk_adc`` enters. The west strip also holds the APB slave, the crossing and the register file,
next to the west pins. The correlators and sequencer sit in a band across the lane columns
between the FIR and the reconstruction.

Outline
~~~~~~~

The outline is a rectangle of about 1:1.25 (width:height) set from 53% starting utilization of
the synthesized cells and the SRAMs, and was fixed at RTL freeze (run 02 of the run records):

- standard cells after the scan swap: 7,824.2 um2 (49,755 cells with ``FIR_TAPS`` = 4);
- four SRAMs of 16.72 x 42.0 um: 2,809.0 um2;
- core at 53%: (7,824.2 + 2,809.0) / 0.53 = 20,062.6 um2;
- width ``sqrt(20,062.6 / 1.25)`` = 126.69 um, rounded up to a multiple of 0.432 um (site and
  M3 to M5 pitches): 127.008 um;
- height 1.25 times that, rounded up to a multiple of 2.16 um (row and M4 pitches): 159.840 um;
- so 20,301 um2 at 1:1.259, which gives 52.4% starting utilization.

The four lane columns are 20.4 um wide between x 22.66 and 104.35 um. The side strips hold the
SRAMs (16.72 um) and their 5.4 um channels; the correlators and sequencer share a band from
y 82.1 to 95.0 um.

Clocking
--------

``clk_adc`` enters at mid-height of the west edge, in the gap between the west SRAMs, and is
taken to the centre of the lane columns before it branches. Insertion delay must stay at or
below 350 ps and skew at or below 80 ps at every corner, counted over every sink (the SRAM clock
pins behind their gates included), and the registers on port paths stay close to the mean
arrival. Clock buffers and gates are LVT or SLVT, because an RVT tree would take about 365 ps at
the slow corner. The SRAM clock pins hang on the register tree, from release 1.5 on through their
gates.
``clk_apb`` has a small tree in the west strip. The two clocks are timed together only through
bounded crossings.

Clock gates are the kit's ICG behind a wrapper, with the test enable on ``scan_en``. In the
``shift`` mode both clocks run at 10 ns and nine scan chains (eight on ``clk_adc``, one on
``clk_apb``) shift through ``scan_in`` and ``scan_out``. The kit's scan flop has only an
inverted output, so the chains invert. With ``scan_en`` high every gate is open, so state after
a scan shift is arbitrary: a ``clk_adc`` reset follows every return to ``func`` before the
function is used again.

Release 1.5 adds clock gates to save power at the same function. Each has a registered or
reset-only enable, and every gated register reaches its reset value because the enable includes
the domain's reset.

=========================================  ==================================  ===================
Registers                                  Loaded on                           Gates
=========================================  ==================================  ===================
SRAM macro clock pin, per lane             registered chip enable              1 a lane
SRAM address and write data, per lane      capture write or read request       1 a lane (shared)
Capture address in the lane                capture write                       1 a lane (shared)
Linear terms, near flag, sign (3 to 6)     one entry in four, by pointer       4 a lane
Dither alignment codes                     one entry in eleven, by pointer     11 a lane
Dither delay, shift and enable copy        set pulse                           1 a lane
Set pulse line of the lane                 while it holds a pulse              1 a lane
Dead-band thresholds                       cycle after the set, after reset    1
Correlation totals                         cycle after the sums' copy          1
Block counter                              block end                           1
Set block                                  set cycle of an applied commit      1
=========================================  ==================================  ===================

The four delay stages of the linear terms, near flag and sign form a ring of four entries with a
one-hot pointer; the entry that the next edge loads is the one read into stage 7, so it was
loaded four edges earlier. The dither alignment line forms a ring of eleven entries, each loaded
with the sent code once in eleven cycles; with ``w`` the entry that the next edge loads, the
code sent ``i - 1`` cycles before the current one is in entry ``(w + 12 - i) mod 11``, for ``i``
from 2 to 12. Reset clears every entry and puts each pointer on its first entry. The spare flops
stay on the ungated clk_adc tree.

Speed grades
------------

The block is built in two speed grades, one for each sample rate of the ADC: 4.5 GS/s, with
``clk_adc`` at 888.8 ps (releases 1.0 and 1.1), and 4.8 GS/s, with ``clk_adc`` at 833.3 ps
(release 1.2). In both, ``clk_adc`` is the sample clock divided by four. The two grades have the
same function, registers, latency in cycles, ports, pin positions and order, outline and supply
pins, and every other target is the same. Elsewhere this document gives the clock of the
4.5 GS/s grade. The plan of the faster grade is in KOKYU-LIN 4.8 GS/s speed grade.

Timing targets
--------------

=====================================  ==============================================
Item                                   Target (SS, 0.63 V, 100 C, 5% OCV; hold also FF)
=====================================  ==============================================
``clk_adc``, 4.5 GS/s grade            888.8 ps (1.125 GHz); 10 ns in ``shift``
``clk_adc``, 4.8 GS/s grade            833.3 ps (1.2 GHz); 10 ns in ``shift``
``clk_apb``                            10 ns, asynchronous
Uncertainty                            27 ps setup, 10 ps hold
``raw_k`` input delay                  320 ps
``dith_k`` output delay                320 ps
``dout_k``, ``dout_valid`` output      400 ps
APB                                    5.0 ns of the 10 ns period
Clock insertion, skew                  at most 350 ps, at most 80 ps
SLVT share                             at most 32% of cells
Static IR drop                         at most 2% per rail, 4 mW per SRAM
Signal layers                          M1 to M7; M8 and M9 carry power
=====================================  ==============================================
