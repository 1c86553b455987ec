Release 1.4: the guard zone of the dither scaling, in metal
===========================================================

Release 1.4 changes how the dither shift comes down. In releases 1.1 to 1.3 a level held at the
edge of the stage-2 range lowers the shift after ``HOLD`` quiet blocks into a shift at which its
samples come near the range again, and the shift rises at once, often twice. The change adds a
guard zone on each sample's dither-free residue ``t``: a decrease waits until no sample has been
in the zone for ``HOLD`` blocks. The rule is given in the specification ("Dither scaling"). It is
made on release 1.3's routed layout with 49 of its spare cells and new wiring on M2 to M7, and
every cell, fill cell and supply shape of 1.3 stays where it is.

Choosing the rule
-----------------

We tried four rules in the model's hold study (``python3 model/converge.py hold`` on the patched
model; the study sets ``B = 8``, right coefficients, ``CAL_EN`` 0, ``AUTO_SCALE`` 1, minimum shift
0 and 1,040 blocks a run). Two of the candidates need no sample guard and sit beside the
sequencer:

- settle: no increase at the set cycle right after an increase, because the block that it
  judged ran partly at the old shift;
- lock: settle, and an increase at the set cycle right after a decrease stops every decrease
  until the next commit;
- guard (made): a decrease needs ``HOLD`` blocks without a sample near the range and without a
  sample in the guard zone.

A rule that may only look at the near flag cannot meet the target. Once the shift has sat
``HOLD`` blocks at the lowest clear shift it must try the one below, where the level comes near
the range, and the increase that follows may not be delayed. That is two changes in two blocks,
so "most" is at least 2 for every held level. Only a look at how far each sample is from the
range can tell that the shift below would fail, and the guard zone does this with a fixed margin:
the dither's largest swing at shift 0 is 480 LSB up and 512 LSB down, so a level whose residue
stays below 1024 LSB (1663 - 480 = 1183, rounded down to a power of two) and above -1536 LSB
(-2175 + 512 = -1663, with the same kind of margin) cannot come near the range at any shift.

Figures at ``HOLD`` = 32, after the first 16 blocks, each run from the same ADC noise. The near
figure is the number of blocks with a sample near the end of the stage-2 range per 1,000 blocks,
which is how often the input reaches the end of the range under each rule:

===========  =============  =============  ============  ============  ============
Input        Release 1.3    settle         lock          guard (1.4)   1.4+settle
===========  =============  =============  ============  ============  ============
Held 1300    0.97 / 3 / 30  0.94 / 2 / 43  0.03 / 2 / 1  0 / 0 / 0     0 / 0 / 0
Held 1400    0.95 / 3 / 29  0.94 / 2 / 59  0.03 / 2 / 2  0 / 0 / 0     0 / 0 / 0
Held 1550    0.95 / 3 / 29  0.94 / 2 / 59  0.03 / 2 / 2  0 / 0 / 0     0 / 0 / 0
Held -1900   0.95 / 3 / 29  0.94 / 2 / 59  0.03 / 2 / 2  0 / 0 / 0     0 / 0 / 0
Held -2050   0.95 / 3 / 29  0.94 / 2 / 59  0.03 / 2 / 2  0 / 0 / 0     0 / 0 / 0
Busy         0.94 / 3 / 29  0.94 / 2 / 31  0.03 / 2 / 1  0 / 0 / 0     0 / 0 / 0
Moving       0.64 / 3 / 20  0.66 / 2 / 41  0.03 / 2 / 2  0.06 / 2 / 2  0.03 / 1 / 2
===========  =============  =============  ============  ============  ============

Each cell gives the mean changes per 16 blocks, the most in any 16 blocks, and the near figure.
The targets are at most one change in any 16 blocks for every held level, and a near figure not
above release 1.3's. Moving holds 1400 LSB, then 0 from block 325 and 1400 again from block 650.
The first increase after a quiet stretch comes in the same set cycle under every rule, at the
start and after the moving level's return (column ``up`` of the study). Settle brings the shift
down one step lower than release 1.3 and then reaches the range up to twice as often, so it
fails the near target. Lock meets the near target but keeps "most" at 2, and after the moving
level leaves the edge it never lowers the shift again until firmware commits. The guard rule
meets both targets for every held level. On the moving input "most" is 2, from the climb after
the return, where the block after an increase still sees the old shift, as in release 1.3.

The guard rule has a cost that the review found (design review, row M3). A held level keeps the
shift that its climb reached, and after a double rise that is one above the lowest clear shift
(1400 and -1900 LSB keep shift 2 where 1 is clear, 1550 LSB keeps 3), so its dither is
half of what the range allows. 1.4+settle, studied after the review, keeps the lowest clear
shift and also gives at most one change on the moving level. It needs one more flop and about 12
more gates beside the sequencer, which groups 87 and 63 still hold, and is left for a later metal
change.

Cells of each rule by spare kind, and the spares within reach:

======  ====  ===  =====  ====  ================  ====  ===  ===  ======
Rule    flop  inv  nand2  nor2  and2, ao21, oa21  ao22  buf  all  groups
======  ====  ===  =====  ====  ================  ====  ===  ===  ======
settle  1     4    1      1     5                 3     0    15   2
lock    3     4    2      3     9                 5     0    26   4
guard   1     4    6      10    17                7     4    49   7
======  ====  ===  =====  ====  ================  ====  ===  ===  ======

The settle and lock counts are from their gate sketches and were not laid out. The sequencer's
count and shift registers lie within 8 um of each other, and the four groups 75, 63, 87 and 74
lie within 12 um of them (4 flops and 44 gates). The guard rule also needs one group beside the
``t`` register of each lane, and groups 37, 62, 85 and 108 lie 2 to 7 um from them. All three
rules fit the spares, and the guard rule, the only one that meets the targets, is made.

RTL change
----------

The patch is ``metal/rtl.patch`` on release 1.1's sources. The top level compares each lane's
``t`` with the zone and ORs the four into ``guard_sample``; ``recon_lane`` stays as it was, so
that the changed RTL synthesizes its multipliers as the grade did. ``cal_sequencer`` keeps a new
register ``guard_q``, loaded with ``guard_sample`` at a reset or a decision cycle and otherwise
ORed with it, and a decrease and a count step now also need ``guard_q`` low. The model change is
``metal/model.patch``.

Mapping onto the spares
-----------------------

We mapped the change by hand onto the kit's polarities. Every register of the grade has only an
inverted output, so the lane compare takes ``~t[15:11]``. With ``u`` for those nets:

- ``mid = u13 & u12`` (AND2), ``high = ~(u14 & mid)`` (NAND2), so ``high`` is ``t[14:12] != 0``;
- ``part = u12 & u11 | u13`` (AO21), ``low_n = ~(part | u14)`` (NOR2), ``low = ~(u15 | low_n)``
  (NOR2), so ``low`` is ``t < -6144`` for a negative ``t``;
- ``zone = u15 & high | low`` (AO22 with both B inputs on ``low``), then a BUFx2 for the wire to
  the band.

The band ORs the lanes with two NOR2 and a NAND2 into ``guard_sample``. The spare flop of group 75
becomes ``guard_q``: its ``D`` is ``guard_q & ~enable | guard_sample`` (AO21 with an inverter on
the flop's output and one on the enable of the next set's clock gate, which is high at a reset or
a decision cycle). The decrease is held by two muxes in front of the next set's shift bits, which
take the active shift when ``guard_q``, no near flag, no pending commit and no reset (AND2, AO21
with the reset tree's active-low net, OA21 and NAND2 for the select and its complement, two
inverters for the active shift, two AO22). The select reads the same ``pending_q`` at the same
edge as the decision, so both take a commit or neither does. The reset net is found by walking
the ``clk_adc`` reset tree from its synchronizer's output, so no ``clk_apb`` net can qualify. Each of the six bits of the next quiet count is ANDed
with the flop's inverted output (AND2, OA21, AO21 or AO22, with the unused inputs tied).
``metal/change.csv`` lists every pin of the change. A pin's connection is a new net, the net on
a named pin of release 1.3, the nearest active-low net of the reset tree or the group's tie, so
the plan finds its nets by query, and it resolves every query on release 1.3's DEF before any
change.

Spares used
-----------

``make metal-plan`` resolves the list on release 1.3's routed DEF and writes the table below
(``build/metal/spares_used.csv``). The distance is from the spare to the nearest function cell
on a net that it joins, or, for a gate inside the change, through the fewest other spares.

.. include:: metal_spares.rst

Nets, ties and open outputs
---------------------------

The change touches 90 nets: 48 new nets, the tie nets of the seven groups, which lose the inputs
now in use (group 75's also loses the spare flop's ``D``), the eight ``D`` nets of the registers
that the change moves (six count bits and two shift bits), and 27 nets that gain a load
(``~t[15:11]`` of each lane, the active shift bits, the near flag, the pending
commit, the clock-gate enable, the reset net and the spare flop's output). The router routes
every touched net anew, since it drops the wire of a net that only gained a pin as well, and
every other net keeps its wires. The inputs that the change leaves unused (``B`` of two AO21,
``B1`` and ``B2`` of an AO22) stay on their group's tie. No input of a 1.3 cell is freed: the
eight old ``D`` drivers now drive the mask or mux gate in front of their register, so none of
them is left open. The spares that the change did not use keep their ties and open outputs:
1,607 gates and flops and the 138 tie cells in all 138 groups.

The longest new wires run from the lane groups to the OR in group 74, by Manhattan distance about
42 um from lane 0, 11 um from lane 1, 27 um from lane 2 and 63 um from lane 3. Each lane's compare
ends in a BUFx2 for this wire. The clock-gate enable gains a branch of about 30 um from its OR
gate to group 75.

The router took the touched nets on M2 to M7, as the grade's route does. The nets that gained a
load had wires on M5 to M7 in release 1.3, and rerouting them changes those layers too, so the
change needs new masks for M2 to M7 and V1 to V6 (``make metal-masks`` compares the two GDS
files layer by layer). A first layout held the change to M2 to M4 and still changed M5 to M7,
for the same reason, and left M3 its only vertical layer (run 21).

The new register
----------------

``guard_q`` is the spare flop ``spare_g075_flop_0``, clocked from the ``clk_adc`` leaf
``clknet_leaf_45`` that 1.3 gave it, so the clock tree is unchanged. It stays in its scan chain
(``scan_in[4]``, position 642 of 1,086), and its output drives the change's logic besides the
next flop's scan input. A scan shift through it therefore loads the change's gates but passes
its value on unchanged. A reset of ``clk_adc`` loads it with ``guard_sample``, which is 0 once the
``t`` registers are reset, so the four-state reset check sees no unknown on the sequencer.

Timing
------

We timed every path of the change on the routed layout with its extracted parasitics, one corner
a session, with sign-off's 5% on-chip variation (``make metal-paths``). The worst slack of each
class, on release 1.3 and on release 1.4:

==========================================  ===========  ===========  ===========  ===========
Paths                                       Setup SS,    Setup SS,    Hold FF,     Hold FF,
                                            1.3 (ps)     1.4 (ps)     1.3 (ps)     1.4 (ps)
==========================================  ===========  ===========  ===========  ===========
Into the guard register                     \-           +344.7       \-           +71.5
Into the six count bits                     +171.5       +93.9        +30.0        +39.5
Into the two shift bits                     +150.2       +92.9        +30.3        +47.6
Out of the ``t`` registers (bits 11 to 15)  +155.3       +139.4       +13.3        +16.7
Out of the active shift bits                +397.4       +323.2       +31.3        +33.5
Out of the near flag and pending commit     +161.5       +123.4       +36.1        +37.4
Out of the reset synchronizer               +105.6       +92.9        +49.4        +49.4
Enable of the next set's clock gate         +375.9       +335.2       +139.7       +155.8
==========================================  ===========  ===========  ===========  ===========

The count and shift bits lose 57 to 78 ps of setup to the mask gates and their wires (the count
masks of group 74 stand 10 to 14 um from their registers), and keep more than 90 ps. The new
loads on the ``t`` nets cost the correlator's paths 16 ps. Every new path has more hold slack
than the kit's hold time and the 10 ps uncertainty need, so no spare buffer was spent on hold.
The layout's worst paths are release 1.3's (sign-off, run 22).

What the sign-off holds
-----------------------

``signoff/kokyu_lin_metal.toml`` takes release 1.3's routed DEF as the frozen start and keeps its
ports, pins, pin order, outline and base layers (every cell, fill cell and tap in its place with
its master). The grid's M8 and M9 and the vias V7 and V8 are held under ``layers``. Its goals
hold cells added, removed, resized and moved at 0 and the rerouted nets at 90, the count above.
A faulty change that moved a cell, put a used input back on its tie or moved one wire of an
untouched net fails the sign-off's ``frozen`` check or the project's own checks, and the
configuration plants the last two (faults ``spare_tied_back`` and ``wire_moved``).
Its equivalence reference is the grade's synthesized netlist with the change applied by the
same pin queries (``make metal-reference``), since a resynthesis of the changed RTL built two
lanes' cubic multipliers in a form that the check could not decide. The sign-off's RTL check
compares the final netlist with the changed RTL, and the project's own proof proves them equal.
The project's own checks of release 1.3 run on 1.4, with three changes: the spare check reads
``metal/change.csv`` and judges the used spares by it, the placement and supply digest of
release 1.3 must still match, and the equivalence proof runs against the changed RTL.
