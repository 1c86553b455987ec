Design review
=============

The architecture plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later against the plan. Each
row gives the failing case, its severity, what we changed (or why nothing), and the test or run
that covers it. Bench runs are named as in ``tb/README.rst``; model studies as in
``model/README.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Correlating raw codes has no point of rest: with correct coefficients and 40 LSB a code,
       ``E[s*e1] = -320`` a sample, so the sequencer keeps stepping a correct coefficient.
     - high
     - The correlators take the dither-free corrected stage-1 residue ``t`` and its cube. Each
       sum has zero mean exactly when its coefficients are right (specification,
       "Calibration").
     - Model studies ``converge`` and ``idle`` (start wrong and converge; start right and stay within one step with an idle input);
       bench run ``calibration``.
   * - R2
     - The cubic term on the back-end residue ``r`` cannot correct the stage-1 amplifier
       (``e1 = 0`` and ``e1 = 1024`` both give ``r = 0``).
     - high
     - The cube chain takes ``e1 = c2*2^9 + r``.
     - Model study ``converge`` with a stage-1 cubic error; bench runs ``calibration`` and
       ``workload`` (ADC with cubic error, every sample against the model).
   * - R3
     - ``e1 = {c2, r}`` as a concatenation gives +511 for ``c2 = 0, r = -1``.
     - high
     - Both fields sign-extended and added at nominal weight, 13 bits.
     - Bench run ``corners`` (``r = -1``, ``r = -256``, ``c2 = -4, r = -100``).
   * - R4
     - One Q2.16 scale cannot hold ``G1`` at ``2^12`` and ``A3`` near ``7.6e-8``.
     - high
     - Each coefficient is Q2.16 at a fixed power-of-two term weight; the specification's
       table gives every weight, product width and truncation.
     - Specification, "Coefficients and formats"; bench run ``corners`` (each coefficient at
       its extremes).
   * - R5
     - With one broadcast stage, a sample that entered 1 to 3 cycles before an update mixes old
       and new coefficients.
     - medium
     - Every coefficient is loaded at its stage of use when the sample of the set cycle reaches
       it. The interface description names the first sample of a new set.
     - Bench runs ``set_update`` and ``golden`` (commits under traffic, every sample checked).
   * - R6
     - A reset of ``clk_adc`` alone breaks APB transfers: wrong read data without error, a
       repeated write, or a hung bus with ``clk_adc`` stopped.
     - high
     - ``rst_adc_n`` is synchronized into ``clk_apb``; transfers end with PSLVERR while it is
       seen; the ``clk_adc`` side waits for the request to go low after reset; a 64-cycle
       timeout ends any transfer.
     - Bench runs ``adc_reset``, ``apb_reset`` and ``adc_stop``.
   * - R7
     - A synchronous reset is lost behind a closed clock gate, so gated registers keep X or old
       values after reset.
     - high
     - Every clock gate's enable includes its domain's reset.
     - Four-state run after reset with every gate enable held low (``make check-reset``); bench run ``adc_reset``
       (register reset values after a mid-traffic reset).
   * - R8
     - ``s*r^3`` sums wrap a 40-bit accumulator after 8,192 cycles.
     - medium
     - The cube is taken of the residue truncated to 8 bits, ``BLOCK_LOG2`` is capped at 18,
       and the accumulators saturate with a sticky ``ACC_OVF``.
     - Bench run ``overflow`` (full scale at the longest block, flag and its clear).
   * - R9
     - The kit's SRAM model ORs writes and gives X when ``ce_in`` is low, so capture readback
       fails.
     - medium
     - The project's own model (``sim/fakeram_256x64.sv``) overwrites and gives X after any
       cycle without a read; read data are registered the cycle after the read.
     - Bench run ``capture`` (two captures in a row, read back), on RTL and netlists.
   * - R10
     - An RVT clock tree misses 350 ps of insertion delay.
     - high
     - LVT or SLVT clock buffers and gates, clock wires estimated on M5, entry taken to the
       centre before branching.
     - Clock insertion and skew report at every corner (``make check-clock``).
   * - R11
     - The FIR wrap from lane 3 to lane 0 shared a cycle with half a product.
     - medium
     - Cycle 8 only re-registers other lanes' ``y`` in the destination lane.
     - Placed timing of the wrap paths, by lane (run records).
   * - R12
     - A whole 9 x 9 product does not fit in one cycle.
     - medium
     - Every multiply has two stages, split by hand; LVT is the base threshold.
     - Stage slack by unit at the first placement (run records).
   * - R13
     - A mid-height clock pin on the west edge lands on the SRAM stack, which blocks M1 to M4.
     - medium
     - A gap of about 20 um between the west SRAMs holds the clock entry.
     - Floorplan check in CI (``scripts/check_floorplan.py``: pin sides, keep-outs).
   * - R14
     - A 3 um SRAM channel holds no scan flop and no hold buffers.
     - low
     - A channel of at least 5 um with rows on the pin side.
     - Flops and hold buffers counted per SRAM at placement (run records); floorplan check.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan's stage-2 correlators have no zero at the correct gain. Dither enters only at
       stage 1, so with a busy input ``r`` is spread evenly whatever the code, and a stage-2
       gain error only adds a sawtooth that the dither translates. The sums keep one sign and
       the coefficients run to their limits.
     - high
     - The stage-2 gain is not observable from the stage-1 dither, so ``G2`` and ``GR`` are set
       in the foreground by firmware. The four accumulators are the linear and cubic sums of
       each half-block, with the dither's polarity chopped between halves.
     - Model study ``stage2`` (the plan's stage-2 sums at the correct gain);
       model study ``converge``.
   * - S2
     - ``rst_adc_n`` falls while a read's acknowledge crosses into ``clk_apb``. The read-data
       register is cleared before the synchronized reset is seen, and the read ends with zero
       data and no error.
     - high
     - After the synchronized acknowledge the slave takes the data and waits three more
       ``clk_apb`` cycles, and ends with PSLVERR if the synchronized reset was seen.
     - Bench run ``adc_reset`` (the reset swept across the acknowledge window).
   * - S3
     - Firmware and the sequencer both write coefficients with no commit point, so a block can
       run with half a restored set, and a firmware write can be lost to a step.
     - medium
     - Firmware writes a shadow set and commits it with one bit. The commit replaces the whole
       set at the next set cycle and drops that block's steps. Block boundaries run with
       calibration off.
     - Bench run ``set_update``; interface description, "Requests that meet".
   * - S4
     - Four instances with their own reset synchronizers can leave reset one cycle apart, which
       moves ``dout_valid`` and breaks phase coherence.
     - medium
     - ``rst_adc_n`` is released synchronously to ``clk_adc`` and timed as an input, so every
       instance leaves reset at the same edge. Assertion stays asynchronous.
     - Constraints (``rst_adc_n`` input delay in ``func``); bench run ``adc_reset``
       (``dout_valid`` 13 cycles after cycle 0); integration notes, "Constraints at the chip"
       (one release edge for all four instances, timed from the views' ``clk_adc`` arcs).

Release 1.1 review
------------------

The specification of the dead band and the hold count and the ECO plan were reviewed before
the RTL patch was written, by a reviewer who had only the requirements, the changed
specification and interface description, and the plan. Bench runs are named as in the
testbench notes of release 1.1 (``+test=`` lists); own checks as in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A COMMIT or a shadow write of ``DEAD_BAND`` performed at the decision cycle (``pos =
       24``) has two readings: taken in this block or the next. The steps, the shift and the
       read-back differ.
     - medium
     - The specification states the bounds that the registers give, the same as in release
       1.0: a COMMIT performed up to ``pos = 22`` is taken, a shadow write up to ``pos = 23`` is
       in the set ("Blocks and coefficient sets").
     - Bench run ``set_update,field_commit`` (a COMMIT and a ``DEAD_BAND`` shadow write swept in
       1 ns steps across the decision cycle; each sweep must switch outcome exactly once, and
       the bench keeps the model that agrees with ``SET_BLOCK`` and ``STATUS``).
   * - E2
     - "No commit pending" in "Dither scaling" contradicts "pending at the decision cycle": a
       COMMIT at ``pos = 28`` gives a shift of 1 under one reading and 2 under the other for
       one block.
     - medium
     - The text says "no commit taken at the decision cycle".
     - Bench run ``set_update,field_commit`` (commits at random places in traffic with
       ``AUTO_SCALE`` on, every dither code checked against the model).
   * - E3
     - The bullet "no sample near the range for ``HOLD`` blocks in a row" contradicts the count
       rule for ``HOLD`` of 2 or more (decreases at set cycles 2, 4, 6 against 2, 3, 4).
     - medium
     - The bullet says the count reaches ``HOLD``; the count paragraph is the rule.
     - Bench run ``delays,scale_hold`` (``HOLD`` 0, 1, 5 and 63, every code and ``STATUS``);
       model check ``python3 model/converge.py check``.
   * - E4
     - The count at the minimum shift and its stop at 63 cannot be seen at any port, so that
       logic serves no function and its mutants cannot be caught.
     - low
     - The count stays 0 at the minimum shift and never exceeds ``HOLD - 1``, so it needs no
       stop. The clearing rules (commit, ``AUTO_SCALE`` 0, ``clk_adc`` reset) also act only
       while the shift is at the minimum and are not visible either; they stay in the
       specification as the definition of the count.
     - Model check; mutants of the ECO configuration (testbench notes, "Mutant survivors").
   * - E5
     - "Reset values give exactly release 1.0" is false at the APB port (074, 078, 0B4 and 0B8
       answer), and a read of 074 alone does not tell the releases apart, since release 1.1
       also ends it with PSLVERR in reset or with ``clk_adc`` stopped.
     - medium
     - The claim covers the sample path, the loop, the scaling and every release 1.0 offset.
       ``ID`` stays as it was, so every release 1.0 test passes; firmware reads 074 right
       after an ``ID`` read that ended without PSLVERR (interface, "Coefficient set").
     - Own check ``make eco-release-bench`` (the release 1.0 bench, unchanged, on the patched
       RTL); bench run ``registers,field_registers``.
   * - E6
     - Stitching each new flop into "the nearest chain" can put a ``clk_adc`` flop in the
       ``clk_apb`` chain and crowd one or two chains.
     - medium
     - Each new flop goes ahead of the nearest stitched flop of its own clock port, which spreads
       them over the eight ``clk_adc`` chains; the scan check traces the chains and their
       inversions again from the ECO's netlist.
     - Own check scan shift on the ECO (nine chains, every flop); ECO stage log.
   * - E7
     - The plan handles neither a release register that the new RTL deletes or renames nor a
       changed clock-gate enable, and nothing before sign-off would notice.
     - medium
     - The four sign registers keep their names. The comparison stops on a missing register
       or a changed clock, and clock-gate enables are compared like register inputs. The
       project's equivalence proof runs on the ECO's final netlist.
     - ECO comparison step (27 changed inputs, 254 new registers, none missing); own check
       ``make eco-equiv``; sign-off ``equiv`` and ``rtl``.
   * - E8
     - New fields placed inside the packed sets would renumber about 200 existing register bits,
       so all of them would count as changed.
     - medium
     - The new fields and the count are registers of their own; the comparison fails on any
       renamed register.
     - ECO comparison step; sign-off ``frozen`` (placement and clock tree).

Release 1.2 review
------------------

The specification's speed grades and the plan of the 4.8 GS/s grade were reviewed while the
grade's first layouts were built, by a reviewer who had only the requirements, the
specification and interface description, and the plan. The plan was then fixed as below. Runs
are named as in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan expects a higher IR drop from the faster clock and more SLVT, but sets neither a
       limit nor a way to hand the chip its smaller share, though the supply pins fix the grid.
     - high
     - The grade is held to the specification's 2% a rail like the releases, and its own drop
       at its own workload is handed over: Integration notes give the chip's share for each
       grade, and the smaller of the two where a slot may take either.
     - Sign-off ``ir`` on the grade (run 15: 0.97% VDD, 1.14% VSS, against 0.95% and 1.11% for
       release 1.1); Integration notes, "Release 1.2".
   * - F2
     - Port budgets count from the macro's mean clock arrival, so a new tree that moves the mean
       moves the timing that the chip sees, and the LEF check cannot show it.
     - medium
     - The grade's views carry its own arcs, and the grade's insertion at SS, TT and FF is
       published beside release 1.1's, so the chip balances to the grade it builds with.
     - Own checks clock insertion and skew and views against flat timing on the grade (run 15);
       Integration notes, "Release 1.2".
   * - F3
     - The drop-in check leaves out obstructions and antenna data, so a larger obstruction or
       new antenna values would pass.
     - medium
     - Obstructions are compared too. The check stops with "cannot check" on any statement it
       does not read, antenna data included; neither abstract has any. Sign-off holds release
       1.1's ports, pin shapes, pin order and outline as a frozen start.
     - Own check ``make fast-check-lef`` and its planted fault (one pin moved by one track);
       sign-off ``frozen`` (run 15).
   * - F4
     - The SLVT forecast of 24.4% comes from release 1.0's netlist, synthesized at 888.8 ps,
       and the share is checked only after routing.
     - medium
     - The baseline is synthesis at 833.3 ps with release 1.0's repair; the timer-only swap is
       a reserve lever. The share is counted after placement and after routing.
     - Own check SLVT share and its planted fault (run 15: 9.6%; 11.3% after placement).
   * - F5
     - The RTL fallback only moves slack: the square's and the cube's stage pairs are 5.7 and
       4.2 ps short together, and the cubic chain's stages 5 to 7 all fail on release 1.0's
       layout.
     - medium
     - The plan states this limit, and that only cycle 8 can lend slack, with ``t`` kept in
       cycle 7. The baseline closed the period, and no RTL change was made.
     - Run 15 (setup +25.5 ps at SS, worst path a FIR product).
   * - F6
     - The useful-skew headroom is taken from release 1.0's tree, not the grade's.
     - low
     - The plan gives it as 80 ps less the grade's own skew. Useful skew was not used.
     - Own check clock insertion and skew (run 15: 18.0 ps at SS).
   * - F7
     - Hold at FF on the SRAM inputs rests on the SRAM's typical-only view but is not marked
       as an estimate.
     - medium
     - Marked as an estimate in the plan, as in release 1.0. No larger hold margin was given,
       because the model would not show whether it served.
     - Sign-off ``slack`` (its note on paths through the SRAM); Integration notes, "What rests
       on estimates".
   * - F8
     - "Insertion costs the port paths nothing" does not hold under 5% OCV: ``raw_k`` pays 33.1
       ps, at least 15.8 ps of it on-chip variation.
     - low
     - Reworded: the ports pay the port register's distance from the mean and the variation
       of the tree.
     - Sign-off ``slack`` port items (run 15).
   * - F9
     - The scan ports are budgeted only at half the functional period, not in ``shift``.
     - low
     - The plan adds the ``shift`` budget (5 ns of 10 ns in either grade), which does not
       change.
     - Sign-off ``slack`` in mode ``shift`` (run 15).

Spare cells of release 1.3
--------------------------

The spare plan of release 1.3 was reviewed after its first layouts, by a reviewer who had only
the requirements, the specification and interface description, and the plan. The reviewer
worked the hold-window fix, a one-bit fix in a lane, a spare flop clocked and stitched by metal,
ties, antennas and open outputs, the tools moving or removing a spare, the shared band, leakage
and IR drop. Group size, group count and reach, the groups near the hold logic, the cells the
hold-window fix needs, leakage, the buffer and flop delays and the SLVT share were recomputed
and found as the plan gives them. The plan and the layout were then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Nothing ties a change's frozen start to the released 1.3: a rebuild with a newer placer
       could put a cell one site away, and ``base_layers`` would compare the change with that
       rebuild and pass.
     - high
     - Digests of 1.3's placement (every cell, fill and taps) and supply wiring are committed
       with their generator, and a rebuilt 1.3 or a change's layout must match them.
     - Own check ``make spare-check-base`` and its planted fault (a spare moved one site);
       release run 20 rebuilt 1.3 and matched.
   * - P2
     - A one-bit fix on a lane path at +25.5 ps fails setup: an RVT INVx1 takes 24 to 29 ps at
       SS before the detour to the spare.
     - medium
     - One inverter a group is an LVT INVx2 (about 14 ps). The plan states that a path with
       less than about 20 ps cannot take a spare gate.
     - Spare check counts ``inv_lvt`` in every group (run 19).
   * - P3
     - The hold margin of a direct path into a spare flop leaves out the flop's hold time and
       OCV, and takes the spread from the clock tree stage: it misses by up to about 14 ps.
     - medium
     - The plan gives the margin with hold time and 5% derate, takes the spread from the routed
       layout, and plans two buffers for a direct path.
     - Own check clock insertion and skew at FF (run 19); sign-off ``slack`` at FF for a change.
   * - P4
     - A flop moved to ``clk_apb`` is left in no chain, and the joined hop of its old chain is
       not timed.
     - medium
     - The flop is stitched into the ``clk_apb`` chain. Sign-off times the shift mode at every
       corner, which covers the joined hops, and the shift check reads chains and inversions
       from the netlist.
     - Sign-off ``slack`` in mode ``shift``; own scan shift check (run 19, nine chains).
   * - P5
     - A change that takes a design cell leaves the inputs it drove undriven, and no check
       sees an undriven input that reaches no output.
     - medium
     - Every input cut from its driver is tied to a group's tie net, and the spare check fails
       on any cell input in the layout that is open or not driven exactly once.
     - Own check ``make spare-check-plan`` (seen to fail on one input disconnected; run 19).
   * - P6
     - The spare flops' clock power (about 0.14 mW at TT) is missing from the cost, and no IR
       figure is given.
     - medium
     - The cost table gives it, and the release record gives power and IR drop against
       release 1.2.
     - Sign-off ``power`` and ``ir`` (runs 19 and 20).
   * - P7
     - ``layers`` holds only M8, M9 and their vias, so a change that cuts a lower strap passes.
     - medium
     - The supply wiring of every layer is held by its digest.
     - Own check ``make spare-check-base``.
   * - P8
     - Equivalence against the changed RTL's synthesis alone leaves the RTL-to-netlist step
       unproved, and used spare flops keep their group names.
     - medium
     - Sign-off ``rtl`` compares the final netlist with the changed RTL, and both checks match
       renamed registers and prove clock gates as enables. Release 1.3 passes both with its
       unused spare flops.
     - Sign-off ``equiv`` and ``rtl`` (run 19).
   * - P9
     - A change's own flow could run placement, repair, the tree builder or fill, and the
       spare check would fail a correct change.
     - low
     - The plan limits a change's flow to incremental routing, extraction and timing, and the
       spare check takes the list of used spares for a change.
     - Plan, "The metal-only change"; not tested until a change is made.
   * - P10
     - The kit has no antenna data, so a long new wire to a spare passes, and no diode can be
       added.
     - low
     - The plan says the check is empty on this kit and keeps new wires to the nearest group.
     - Sign-off ``antenna`` N/A (run 19).
   * - P11
     - The band's extent and utilization are not given, so the density argument cannot be
       checked.
     - low
     - The plan gives the grade's band (y 82.08 to 97.20 um) and its use with and without
       the groups.
     - Global route with no overflow (run 19).
   * - P12
     - The hold-window estimate leaves out the reset: the scan flop has no reset pin.
     - low
     - One gate a flag added to the estimate.
     - Plan, "Mix".
   * - P13
     - Some mix figures do not add up (1,444 of 1,454 cells, 76 of 86, 15% for one flop in 13
       cells, a fifth for 26%).
     - low
     - Corrected and the missing kinds named.
     - Plan, "Mix".

Metal-only change of release 1.4
--------------------------------

The specification's new "Dither scaling" and the change plan of release 1.4 were reviewed after
the first layout of the change, by a reviewer who had only the requirements, the specification
and interface description, the spare plan and the change plan with its connection list. The
reviewer worked a commit around the decision cycle, ``AUTO_SCALE`` off and on, ``HOLD`` at 0, 1
and 63, a reset of each clock domain alone, scan shift through the used spare flop, hold at FF
on the new paths, freed and open inputs, newly loaded spare outputs, the wires across the shared
band, the guard window's alignment and the gate-level mapping against the rule. The cell counts
by kind, the nets touched, the group positions and the setup figures were recomputed and found
as the plan gives them, and the mapping was found exact apart from row M1, which is not a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The shift mux's select takes the pending commit from ``pending_q``. If that register is
       set one cycle after the write, a COMMIT performed at position 23 would hold the select
       low while the decision does not take the commit, and a guarded decrease would go through.
     - medium
     - No fault: the select and the decision read the same ``pending_q`` at the same edge, so
       both take the commit or neither does. The plan now says so.
     - Equivalence proof of the final netlist against the changed RTL (``make metal-equiv``);
       bench commit sweep across the decision cycle.
   * - M2
     - The plan claimed every target, but the moving level gives two changes in 16 blocks after
       its return.
     - medium
     - The target is stated for the held levels, as the change asks; the moving level's row and
       its cause (the second rise of the climb) are in the specification and the plan.
     - Model hold study.
   * - M3
     - A held level keeps the shift that its climb reached, one above the lowest clear shift after
       a double rise (1400, 1550 and -1900 LSB), so its dither is half of what the range
       allows. The specification's cost statement missed it.
     - medium
     - Stated as a cost in the specification and the plan. The study adds the rule 1.4+settle,
       which keeps the lowest clear shift and gives at most one change in 16 blocks on the
       moving level too, at the price of one more flop and about 12 gates; it is left for a
       later metal change.
     - Model hold study (``1.4+settle`` rows).
   * - M4
     - No test of the new rule: positions 16 and 17, a COMMIT at 22 to 24, resets of each domain,
       ``HOLD`` 0, 1 and 63, ``AUTO_SCALE`` off and on, a B change, the first window after reset;
       golden vectors with ``AUTO_SCALE`` on change.
     - medium
     - Bench cases added and golden vectors of the changed model in ``metal/cases``.
     - Bench tests ``golden_guard``, ``guard_zone`` (positions 16, 17, 0 and last, ``HOLD`` 0,
       1 and 63, ``AUTO_SCALE`` off and on, the climb, the zone's edges), ``guard_commit`` and
       ``guard_resets``; all of them fail on release 1.1's RTL. No mutant of the changed logic
       survived the default draw or draws 2 to 5.
   * - M5
     - With the change held to M2 to M4, M3 is its only vertical layer, and about ten wires cross
       the band's south edge near groups 74 and 75; no overflow or DRC figure was given.
     - low
     - The change routes on M2 to M7 like the grade. Its route reports no router violation and
       the whole-layout DRC check of the router finds none.
     - Stage log of ``make metal-layout``; sign-off ``drc`` and ``routing`` (run 22).
   * - M6
     - The lane wires to the band's OR run 27 to 63 um, beyond the spare plan's reach, and the
       table's distances do not show it.
     - low
     - Each lane's compare ends in a BUFx2 that drives the wire; the plan gives the wire lengths.
       Slew is within its limit.
     - Sign-off ``electrical`` (run 22).
   * - M7
     - The timing table leaves out the paths whose nets took new loads: the clock gate's enable,
       the active shift bits, the near flag, the pending commit and the reset tree.
     - low
     - Added to ``make metal-paths`` and to the plan's table.
     - ``make metal-paths`` at SS and FF.
   * - M8
     - The reset net is found as the nearest active-low net; a ``clk_apb`` reset net there would
       release the hold.
     - low
     - No fault: the query walks the ``clk_adc`` reset tree from its synchronizer's output, so
       only its nets qualify. The plan says so.
     - Equivalence proof; bench reset of ``clk_apb`` alone.
   * - M9
     - In the connection list, ``nxt_q[18]``'s ``D`` moves before the AO22 refers to the net on
       that pin; applied in order on an edited database this would close a loop.
     - low
     - No fault: the plan resolves every pin query on release 1.3's DEF before any change.
     - ``make metal-plan``; sign-off ``structure`` finds no loop.
   * - M10
     - The plan's counts of unused spares and touched ``D`` nets are off (1,745 counts the ties;
       the spare flop's old ``D`` net is its group's tie net).
     - low
     - Corrected: 1,607 gates and flops and 138 ties left; eight register ``D`` nets moved.
     - Plan, "Nets, ties and open outputs".
   * - M11
     - The requirements place an ECO's RTL patch in ``eco/``, but the change's patches are in
       ``metal/`` on release 1.1's sources.
     - low
     - Kept: the architecture plan names ``metal/`` for this change, and the grade's sources are
       release 1.1's, which 1.3 did not change.
     - \-
   * - M12
     - The specification's wording for ``HOLD`` = 1 leaves out the minimum shift and the window,
       the study's setup is not given, and firmware cannot tell 1.4 from 1.3 by a register.
     - low
     - Reworded, the study's setup given, and the integration notes say that the ID stays.
     - Specification, "Dither scaling"; integration notes, "Release 1.4".

Power recovery of release 1.5
-----------------------------

The architecture plan's section for release 1.5 and its locked limits were reviewed against
release 1.4's capture RTL before the change (rows L1 to L3). The power plan of release 1.5 and
the specification's gated registers were then reviewed after the first two layouts, by a reviewer
who had only the requirements, the specification and interface description, and the plan. The
reviewer worked accesses after a long idle, back-to-back writes and reads, a read taken after the
macro's gate closed, a reset of each domain alone during a capture, scan shift with the gates
closed, the change from shift to func, a glitch on a gate enable, hold at FF on the SRAM pins and
the rings, skew between a gated SRAM clock and its registers, the typical-only SRAM view, the
power figures and the rings' sequence against a shift line. Every case but those in rows L4 to
L12 was found sound; rows L4, L9 and L12 were shown to be no fault of the design as built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Gating each SRAM's clock removes the 12.9 mW that the view charges on idle edges and
       meets the total goal with nothing else changed, while a real macro saves far less.
     - high
     - A second locked goal on the standard cells, ``power_mw - macro_power_mw`` at most
       36.0 mW; the SRAM saving is reported apart as an estimate.
     - Sign-off goals (run 27); power by class and unit before and after (runs 25 and 27).
   * - L2
     - The lock fixed the workload but not how power is measured: a window over the reset or
       idle end, another corner or mode could lower the figure.
     - medium
     - The locked limits fix ``func`` and ``TT``, and a goal holds ``workload_ns`` at 20,000 or
       more.
     - Sign-off goals (run 27).
   * - L3
     - SS leakage moves by about 2% between layouts and workload power by about 1%, so both
       bounds sat inside the spread.
     - medium
     - Leakage bounded by 1.4's 1.157 mW with a leakage-recovery step in the flow; capture
       power at most 2% above 1.4's over one capture's write cycles.
     - ``make low-check-power`` on both layouts (run 27), with the planted fault
       ``vt_leakage``.
   * - L4
     - Every new gate puts its registers one gate further from the root, so the rings' load
       paths and scan hops into them would miss hold at FF by about 13 ps.
     - high
     - No fault as built: the tree builder balances registers behind gates with the rest of the
       tree. Only the SRAM pins, which the flow takes off the tree and hangs back, came 50 ps
       late, and the SRAM feed now moves the gate's clock input up the tree.
     - Clock check over every sink at SS, TT and FF; sign-off hold at FF (run 27).
   * - L5
     - The plan's count of four gates implies that the SRAM's address and data registers sit
       behind the macro's gate, so the first read after an idle would use an old address and
       word 0 of a capture would be lost.
     - medium
     - Stated: the address and write-data registers keep release 1.4's gate, opened by a
       capture write or a read request, and only the macro pin is behind the new gate. The plan
       and the specification list each gate with its enable.
     - Bench runs ``cap_idle`` and ``cap_back_to_back`` (run 27).
   * - L6
     - A one-hot ring pointer cleared to zero by reset never loads an entry again.
     - medium
     - The pointers reset to their first entry, which the specification now says.
     - Bench runs ``adc_reset`` and ``cap_resets``; four-state reset check.
   * - L7
     - The standard cells' margin (0.25 to 0.45 mW predicted) lies within a new layout's spread.
     - medium
     - Three more groups gated (the sequencer's totals, the block counter and set block, each
       lane's set pulse line); the layout's figure is the margin that counts.
     - Sign-off goal ``cell_power_mw`` (run 27).
   * - L8
     - Leakage at SS recomputes to 1.167 mW before recovery, and the recovery had no figure.
     - medium
     - The recovery pass after the routed ECO, measured on the first layouts at 1.14 to
       1.03 mW.
     - ``make low-check-power`` (run 27).
   * - L9
     - SRAM paths rest on a typical-only view with a 5% derate, which is optimistic at SS.
     - medium
     - No change in the design: the SRAM paths' slacks are marked as estimates, as for every
       release, and ``make low-sram-paths`` gives them apart at SS and FF.
     - ``make low-sram-paths``, part of ``make low-checks`` (run 27).
   * - L10
     - The dither lane's copy of delay, shift and enable must load at the edge that starts the
       cycle before the set cycle; "loads on a set pulse" leaves the edge open.
     - low
     - Stated: it loads at the same edge as in release 1.4, the one after the set pulse's cycle.
     - Bench runs ``delays`` and ``delay_sweep``.
   * - L11
     - The capture-power bound had neither a predicted figure nor a run.
     - low
     - The plan predicts it, and ``make low-check-power`` measures it on both layouts.
     - Run 27.
   * - L12
     - "A mutant that holds a gate enable high changes only power" is false for the ring gates.
     - low
     - No fault in the design; the plan limits the sentence to the SRAM and seldom-loaded
       gates.
     - Mutant draws (run 27).

APB handshake change of release 1.6
-----------------------------------

The change plan of release 1.6 was reviewed before its sign-off, by a reviewer who had only the
requirements, the interface description, the specification, the spare plan, the change plan with
its connection list and the RTL patch. The reviewer worked a reset of each domain alone and of
both at every phase of a transfer, with ``clk_adc`` running and stopped at each phase, a
timed-out request followed by a reset of ``clk_apb``, back-to-back transfers at both periods of
``clk_adc``, the reset values and first cycles after each reset, glitches on the new crossing,
the algebra and reset folding of every spare cell, the scan changes, the crossing's constraint and
the interface statements. Every case but those in rows C1 to C5 was found sound; C4 was shown to
be no fault of the change as built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``clk_adc`` stops after its synchronizer first shows request A and before it accepts it,
       so ``held_q`` is still low. ``clk_apb`` is reset, the slave raises B, and ``clk_adc``
       restarts less than about two of its cycles from B's rise: the stale request is accepted
       with the reset request word (a read of ``ID``) and never seen low, and B ends without
       PSLVERR with ``ID``'s data.
     - medium
     - Closed in release 1.7: three agreeing samples, ``held_q`` over the synchronized request
       and the live flag of the request word (section below).
     - Bench run ``apb_reset_dropped``.
   * - C2
     - A transfer that the held level releases late raises its request a cycle or two before its
       timeout, ends with PSLVERR and is still performed later, while the interface row read as
       "not performed".
     - low
     - The interface row says that such a transfer is performed later, as a timed-out write.
     - Bench run ``adc_stop`` (timed-out writes performed on restart).
   * - C3
     - The plan gave "two ``clk_apb`` edges after the release" for the levels to read true; it is
       the fourth edge.
     - low
     - Plan corrected; the interface's rule on the third rising edge holds.
     - Bench runs ``apb_reset`` and ``apb_reset_stopped``.
   * - C4
     - The plan named no list of used spares, no digest of release 1.5 and no frozen start, so
       the spare check would fail on the used spares.
     - low
     - No fault as built: the spare check reads ``cdc/change.csv``, the digest is release 1.5's
       ``flow/low_base.txt`` and the configuration freezes release 1.5's DEF. The plan now
       names them.
     - ``make cdc-check-plan``, ``make cdc-check-base``, sign-off ``frozen``.
   * - C5
     - Nothing held M1, M6, M7, V5 and V6, so a touched net rerouted there would change more
       masks than the eight counted.
     - low
     - The sign-off holds V0, V5, M6, V6 and M7 with the grid's layers, and the mask list shows
       them and M1 equal to release 1.5's. M1 is not held, since each new pin via puts its
       enclosure on the pin's M1 shape.
     - Sign-off ``frozen``; ``kokyu_lin_masks.txt``.

APB request change of release 1.7
---------------------------------

The change plan of release 1.7 was reviewed before its sign-off, by a reviewer who had only the
requirements, the interface description, the specification, the change plan with its spare
table and connection list, the RTL patch, release 1.6's RTL and gates around the crossing, and
the new constraint. The reviewer worked a reset of ``clk_apb`` at every phase of a transfer with
``clk_adc`` running, ``clk_adc`` stopped at each edge from before a request to after its
acknowledge with a reset of ``clk_apb`` and a restart at every half period around the next
transfer (in RTL simulation as well as by hand), timed-out requests, resets of ``clk_adc`` alone
and with ``clk_apb``'s, transfer lengths, reset values, metastability at every new read of an
unsynchronized level, the algebra, polarity, reset folding, clocks and scan of every spare cell,
and the interface statements. Rows Q1 to Q6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The spare AO21 that adds the synchronized request to ``held_q`` took ``req_seen``, which
       is 1 in reset, while the RTL reset ``held_q`` to 0: in a reset of ``clk_adc`` the layout's
       ``held_q`` reads 1 and the RTL's 0, so the equivalence proof would fail.
     - high
     - The AO21 takes ``req_seen | rst`` (the NAND2 that feeds ``seen_q[0]``), and the RTL resets
       ``held_q`` to 1, the busy value, like the synchronizers.
     - Equivalence proof of the final netlist (``make request-equiv``, sign-off ``equiv``).
   * - Q2
     - Release 1.6 and the first form of the change: ``clk_adc`` stops while in reset and
       ``rst_adc_n`` rises. ``held_q`` is 0, the slave raises a request that times out and
       stays raised, and after the restart the ``clk_adc`` side never sees it low, so it is
       never taken and every transfer ends with PSLVERR until a reset of ``clk_apb``.
     - medium
     - Q1's fix: ``held_q`` is high in reset, so no request is raised until ``clk_adc`` runs and
       the old level has been seen low.
     - Not covered by a test: no bench run stops ``clk_adc`` inside its reset.
   * - Q3
     - The live flag reaches the acceptance without a synchronizer. A restart of ``clk_adc`` that
       puts an accepting edge within the setup and hold window of the ``clk_apb`` edge that
       clears the flag, after a stop with a request on its way in, can leave ``busy_q`` set
       without the command issued, or take a command with mixed bits, since the request word
       is reset at the same edge.
     - medium
     - None in metal: it needs the flag to have one reader with the command issued an edge
       later. Stated in the interface ("Reset of one domain") and the change plan. Release 1.6
       had the same window for the request word.
     - Not covered by a test; metastability is not simulated.
   * - Q4
     - ``held_q`` rises one edge after the synchronizer shows a request, so with the request in
       the synchronizer alone the slave raises the next request after its reset. Behaviour is
       correct, but the plan, the interface and the specification said otherwise.
     - low
     - The three documents state the edge after, and the plan's table splits its rows at
       ``seen_q[0]``.
     - Bench run ``apb_reset_dropped`` (stops 1 and 2).
   * - Q5
     - A read of the capture window acknowledges two ``clk_adc`` edges later. At 888.8 ps its
       worst phase leaves 0.22 ns before the ``clk_apb`` edge that samples it, less than the
       crossing's own delays, so in silicon it can take 8 wait states.
     - low
     - Stated in the change plan and release note; at the grade's 833.3 ps the margin is
       0.84 ns.
     - ``make request-waits`` (RTL, both periods, 20 phases).
   * - Q6
     - The plan said that the new ``clk_adc`` flops keep their scan inputs, while the change
       moves the scan input of ``seen_q[0]`` onto the live flag's former one.
     - low
     - Plan corrected.
     - ``make request-check-scan`` traces the chains.
