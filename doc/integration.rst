Integration notes
=================

``kokyu_lin`` is one flat ASAP7 macro that the chip places four times, once per ADC channel. It
abuts the ADC back end on its south edge and the downconverter on its north edge, and takes
APB, clocks, reset and scan on its west edge. These notes give what the chip needs to place,
power, clock, reset, test and time it. Figures come from run 10 of the run records unless a
line says otherwise.

Hand-off set
------------

``make handoff`` builds the set from the routed database into ``build/handoff/``, with a
manifest (``MANIFEST.txt``) that names each file, its corner or mode, the stage that wrote it
and the commit. Nothing in it is committed.

======================================  ==============================================================
File                                    Content
======================================  ==============================================================
``kokyu_lin.gds``                       layout, filled, merged with the standard cells' layouts
``kokyu_lin.lef``                       abstract: outline, pins, every layer blocked, M9 supply pins
``kokyu_lin_ss.lib`` (``tt``, ``ff``)   Liberty timing models, one corner each
``kokyu_lin.v``                         netlist, logic cells and SRAMs only, for timing and simulation
``kokyu_lin_lvs.v``                     netlist with fill and tap cells and supply pins, for LVS
``kokyu_lin_ss.spef`` (``tt``, ``ff``)  parasitics of the routed block
``kokyu_lin_func_ss.sdc`` and others    the block's constraints, one file a mode and corner
``kokyu_lin_electrical.sdc``            drivers, loads and derates, sourced by each mode's file
``kokyu_lin_crossings.sdc``             the bounded clock-domain crossings, sourced likewise
``kokyu_lin_pins.csv``                  the pin-order file
======================================  ==============================================================

Size and placement
------------------

The macro is 127.008 x 159.840 um (20,301 um2). Its width is a multiple of the 0.432 um site
and M3 to M5 track pitch, and its height a multiple of the 2.16 um row and M4 pitch, so an
instance placed on that grid keeps every pin on a track.

- Place the four instances in one row at R0, at the ADC and downconverter channel pitch. The
  pitch must be at least the macro's width. Mirroring an instance reverses its lane order
  along x and is not allowed.
- The pin-order file gives each pin's edge, layer and offset from its lane's anchor. Each lane's
  ``raw_k[i]`` and ``dout_k[i]`` share an x position and order (on M5), so a straight vertical
  route joins the ADC's bit, the macro and the downconverter's bit. The lane columns are 20.1
  to 20.7 um apart.
- The south and north pins are M5, the west pins M4. The abstract blocks every layer, M8 and M9
  included, over the whole macro, so the chip's signals route around it.

Power
-----

- Supplies are ``VDD`` and ``VSS``. The macro's pins are its M9 straps (1.6 um wide at a
  21.6 um pitch), which the chip's M9 grid or bumps must join along their length. M8 runs under
  them inside the macro.
- Static IR drop is shared between the levels, since the drops add. The macro's own drop is
  0.95% on VDD and 1.11% on VSS of the 0.7 V supply, with every M9 strap held ideal along its
  length. The chip's grid down to the M9 pins may therefore drop at most 1.05% on VDD and
  0.89% on VSS, or the chip must analyse both levels together. Each SRAM was taken at 4 mW.
- Power at the workload (the testbench's sustained run, typical corner) is 62.2 mW, of which
  28.6 mW in the SRAMs, for each instance.

Clocks
------

``clk_adc`` (1.125 GHz, the sample clock divided by four) enters in the 20 um gap at mid-height
of the west edge, and ``clk_apb`` (100 MHz, asynchronous to ``clk_adc``) beside it. The chip's
tree must balance the four instances' ``clk_adc`` pins, and should count the macro's own
insertion delay below, which the Liberty views also carry in their arcs (own clock check,
run 10).

======  ====================  ===========  =====  ==================  ==================
Corner  ``clk_adc`` late      Mean         Skew   SRAM clock pins     ``clk_apb`` late
======  ====================  ===========  =====  ==================  ==================
SS      211.1 to 241.9 ps     209.2 ps     30.8   229.2 to 233.4 ps   100.4 to 101.3 ps
TT      157.3 to 181.7 ps     156.8 ps     24.4   172.9 to 174.2 ps   74.8 to 76.0 ps
FF      127.2 to 147.8 ps     127.2 ps     20.6   140.2 to 141.2 ps   60.6 to 62.0 ps
======  ====================  ===========  =====  ==================  ==================

The late arrivals carry the 5% late derate, and skew (ps) is their spread over every register
and SRAM clock pin. The mean is the sign-off command's mean arrival at the registers without
derate, from which the port budgets count.

Port delays in the block's constraints count from the mean clock arrival at the registers, so
a chip that delivers the budgets below at the macro's pins meets the block's timing.

Resets
------

``rst_adc_n`` may be asserted at any time, but must be released synchronously to ``clk_adc``
and reach all four instances before the same ``clk_adc`` edge, so that the four channels stay
phase-coherent (KOKYU-LIN interface, "Reset of one domain"). The release is timed in the views
against ``clk_adc`` only. ``apb_presetn`` is released synchronously to ``clk_apb``. Both have
minimum widths, given in the interface description.

Scan
----

Nine scan chains run from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en`` is 1: chains 0 to
7 on ``clk_adc`` (1,036 or 1,037 flops each) and chain 8 on ``clk_apb`` (82 flops). The kit's
scan flop has only an inverted output, so each chain inverts. Both clocks shift at 10 ns
(``shift`` mode). In functional operation ``scan_en`` must be held at 0. The clock gates'
test enable is ``scan_en``.

Constraints at the chip
-----------------------

The chip times each instance through its Liberty view and applies these constraints around
it.

- Port budgets, counted from the mean clock arrival at the macro's registers: ``raw_k`` arrives
  within 320 ps, ``dith_k`` is taken with 320 ps of external delay, ``dout_k`` and
  ``dout_valid`` with 400 ps, and every APB port within 5.0 ns of the 10 ns ``clk_apb`` period.
  ``rst_adc_n`` and the scan ports have half a period of their clock.
- ``clk_adc`` and ``clk_apb`` are asynchronous (``set_clock_groups -asynchronous``, or false
  paths both ways). Every crossing between them is inside the macro and bounded there.
- The release of ``rst_adc_n`` meets setup and hold at all four instances on the same
  ``clk_adc`` edge. Time it from the common reset flop to every instance's pin in one analysis,
  with the views' ``clk_adc`` arcs.
- ``rst_adc_n`` also enters a two-flop synchronizer on ``clk_apb`` inside the macro. Flat
  timing bounds the path from the pin to that synchronizer to one ``clk_adc`` period
  (``set_max_delay`` without clock latency, including the input budget of half a period), and
  the views carry no arc for it, because a Liberty arc can only be a check against ``clk_apb``,
  which is asynchronous to the reset's launch. The chip must therefore bound the reset's
  arrival at each instance's pin, without clock latency, to the period less that wire and the
  flop's setup at SS:

  ==========================  ========  ============  =====  =====  =====
  Release                     Period    Input budget  Wire   Setup  Bound
  ==========================  ========  ============  =====  =====  =====
  1.0, 1.1                    888.8 ps  444 ps        24 ps  14 ps  850 ps
  4.8 GS/s grade, 1.5, 1.6    833.3 ps  416.65 ps     24 ps  14 ps  795 ps
  ==========================  ========  ============  =====  =====  =====

  The grade's wire (24.2 ps, one input buffer) and setup (14.0 ps) are from release 1.5's
  routed layout at SS, which release 1.6 keeps. For the delivered grade::

      set_max_delay 795 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_pins {*/rst_adc_n}]

  A chip that keeps the input budget at the ``clk_adc`` arcs meets this bound with margin.
- Views against flat timing: each view's port arcs lie within 1.8 ps of flat timing of the
  routed block at SS, TT and FF (own check, run 10), on exactly the hand-off files.

Registers and firmware
----------------------

The register map and the APB behaviour are in the KOKYU-LIN interface, sections "Registers"
and "APB behaviour". After a reset of ``clk_adc``, firmware loads ``G2`` and
``GR`` from the foreground measurement, the FIR taps and the channel's dither delay into the
shadow set, and commits it. Background calibration is then enabled by ``CTRL.CAL_EN`` in a
later commit. Once the loop has converged, firmware lowers ``STEP_G`` and ``STEP_A`` by
reading the active set back, writing it to the shadow set with the smaller steps and
committing again.

``G1`` and ``GD`` step together at every set cycle (``pos`` 32), so a readback whose reads of
``G1`` and ``GD`` straddle a set cycle gives a difference one step off, which the loop then keeps.
Firmware therefore reads ``G1``, ``GD`` and ``A3`` of one block: it polls ``BLOCK_CNT`` until it
moves, reads the three, and repeats if ``BLOCK_CNT`` has moved again. The first read then comes
after that block's set cycle. The readback completes only when a block is longer than four
transfers, as for the correlator sums (interface description, "Correlator sums"). Each of the
readbacks whose mean is committed is taken this way.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed layout of release 1.0. Ports, pins, pin order,
outline, the placement of every cell that stays and the clock tree are those of release 1.0,
so the chip's floorplan, power connection and pin routing do not change. ``make eco-handoff``
builds its hand-off set into ``build/eco/handoff/`` with the same files as above; the timing
models, parasitics and netlists are new. The block's own figures are in the README's table
for release 1.1 and in its release note.

For firmware the change is two registers of the shadow set (interface, "Coefficient set"):

- ``DEAD_BAND`` (074) holds a coefficient still while its block sum is inside a threshold, and
  ``SCALE_HOLD`` (078) makes a decrease of the dither shift wait for that many quiet blocks.
  At their reset values the sample path and the loop are release 1.0's, and the scaling
  differs only by release 1.4's guard zone, so firmware written for release 1.0 runs unchanged.
- Both apply through ``COMMIT`` at the set cycle, like every other field of the set, and read
  back at 0B4 and 0B8 once active.
- Firmware tells release 1.0 from the later releases by the read of 074 that the interface
  describes ("Coefficient set").
- The recommended use is in the specification, "Convergence" and "Dither scaling": converge
  with the dead band off, then commit the averaged coefficients with steps 4 and 6 and dead
  bands of three times the block-sum noise (6BD1D for a busy full-scale input at ``B = 16``),
  and set ``HOLD`` to 32.

Release 1.2
-----------

Release 1.2 is the 4.8 GS/s speed grade: release 1.1's function with ``clk_adc`` at 1.2 GHz
(833.3 ps, the sample clock divided by four). It drops into release 1.1's place. Ports, pin
positions and order, outline, the LEF abstract (obstructions included) and the supply pins are
release 1.1's, and the registers and the 13-cycle latency are unchanged, so firmware does not
change. The layout is new, so ``make fast-handoff`` builds a hand-off set of its own into
``build/fast/handoff/``, with the same files as above. For the chip the grade changes:

- The clock. ``clk_adc`` runs at 833.3 ps, and the grade's constraints differ from release
  1.1's in that period alone, so the port budgets in ns are the same and the reset and
  functional scan budgets are half of 833.3 ps. ``clk_apb`` and ``shift`` stay at 10 ns.
- The views. The timing models carry the grade's own clock insertion in their arcs. The chip
  balances the four instances' ``clk_adc`` pins to the grade it is built with, from the table
  below (own clock check, run 15).
- Power. At the workload (testbench's sustained run, typical corner) one instance takes 65.9 mW,
  29.4 mW of it in the SRAMs, against 63.2 mW for release 1.1. Leakage at SS is 1.14 mW (0.52
  mW of it in the SRAMs, an estimate), against 1.17 mW for release 1.1 (``make
  fast-leakage-ss``, ``make eco-leakage-ss``).
- IR drop. The macro's own drop is 0.97% on VDD and 1.14% on VSS, so the chip's grid down to the
  M9 pins may drop at most 1.03% on VDD and 0.86% on VSS for this grade. A slot that may take
  either grade takes these smaller shares.

======  ====================  ===========  =====  ==================  ==================
Corner  ``clk_adc`` late      Mean         Skew   SRAM clock pins     ``clk_apb`` late
======  ====================  ===========  =====  ==================  ==================
SS      230.0 to 248.0 ps     219.5 ps     18.0   236.8 to 239.7 ps   99.0 to 100.8 ps
TT      171.7 to 188.4 ps     165.5 ps     16.7   177.9 to 179.6 ps   74.0 to 75.4 ps
FF      137.7 to 154.9 ps     134.9 ps     17.1   144.8 to 145.9 ps   59.8 to 61.2 ps
======  ====================  ===========  =====  ==================  ==================

Release 1.3
-----------

Release 1.3 is the 4.8 GS/s grade laid out again with 138 groups of spare cells (KOKYU-LIN
spare cells). It takes release 1.2's place on the chip. Ports, pin positions and order, outline,
the LEF abstract (obstructions included) and the supply pins are release 1.2's, which are
release 1.1's, and the registers, the 13-cycle latency and the constraints are unchanged, so
firmware does not change. ``make spare-handoff`` builds its hand-off set into
``build/spare/handoff/``, with the same files as above. The netlist holds the spares
(``spare_g*``), whose outputs are open and whose flops are in the scan chains, so the chains
are 17 or 18 flops longer. For the chip 1.3 changes:

- The views. The layout is new, so the timing models carry its own clock insertion, from the
  table below (own clock check, run 19). The chip retimes with them and balances its
  ``clk_adc`` pins to the release it builds with.
- Scan. Each ``clk_adc`` chain holds 1,085 or 1,086 flops (release 1.2: about 1,068), and the
  ``clk_apb`` chain 82, as before. The test program takes the new lengths from the netlist.
- Power. At the workload one instance takes 66.6 mW (release 1.2: 65.9 mW), 29.4 mW of it in
  the SRAMs. Leakage at SS is 1.158 mW (release 1.2: 1.139 mW).
- IR drop. The macro's own drop is 0.97% on VDD and 1.14% on VSS, as for release 1.2, so the
  chip's share stays 1.03% on VDD and 0.86% on VSS.

======  ====================  ===========  =====  ==================  ==================
Corner  ``clk_adc`` late      Mean         Skew   SRAM clock pins     ``clk_apb`` late
======  ====================  ===========  =====  ==================  ==================
SS      222.4 to 240.8 ps     213.3 ps     18.4   232.6 to 239.7 ps   97.7 to 99.9 ps
TT      167.2 to 181.8 ps     161.1 ps     14.6   174.8 to 179.8 ps   73.1 to 74.7 ps
FF      135.0 to 148.8 ps     131.7 ps     13.8   141.6 to 146.0 ps   59.0 to 60.6 ps
======  ====================  ===========  =====  ==================  ==================

Later metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~

A change made on 1.3's spares keeps every cell of the macro in place and changes only its wires
and vias on M1 to M7. It is handed over as a full hand-off set built like 1.3's, and:

- The LEF abstract, the pin-order file and the supply pins are 1.3's. Sign-off of the change
  holds the ports, pin shapes, pin order, outline and base layers of 1.3, and the project's
  digest check shows that the placement of every cell and the supply wiring are 1.3's. The
  chip's floorplan and routing do not change.
- The GDS differs from 1.3's in the metal and via layers only, so the base-layer masks of 1.3
  serve the change and only the macro's metal masks are made again.
- The netlist, parasitics and timing models are new. The chip retimes with them, and reruns
  its own checks of the macro's pins.
- The change's release note names the function changed, the spares used by group, and its own
  sign-off run.

Release 1.4
-----------

Release 1.4 is release 1.3 with the dither scaling's decrease rule changed in metal alone (KOKYU-LIN
release 1.4 change plan). ``make metal-handoff`` builds its hand-off set into
``build/metal/handoff/``, with the same files as above and ``kokyu_lin_masks.txt``, the list of
masks that differ from 1.3's.

Firmware
~~~~~~~~

No register, field or reset value changes, and ``ID`` stays, so firmware cannot tell 1.4 from 1.3
by a register and needs no change to run on either. Only the meaning of a quiet block for
``SCALE_HOLD`` changes: with ``AUTO_SCALE`` on, the dither shift now comes down only after
``HOLD`` set cycles without a sample near the range and without one in the guard zone. Firmware
that reads the shift in ``STATUS`` sees fewer changes with a level at the range edge, and a shift
that stays up while the input's residue stays beyond 1024 LSB or below -1536 LSB. The recommended
``HOLD`` stays 32.

Chip
~~~~

- Masks. The base layers, M1, V0 and the grid's M8, M9, V7 and V8 are release 1.3's. The macro's
  M2 to M7 and V1 to V6 are new, twelve masks in all. Placement, cells, pins, the LEF abstract,
  the pin-order file and the supply pins are 1.3's, so the chip's floorplan and routing do not
  change.
- Views. The clock tree is 1.3's, so the insertion table of release 1.3 holds (own clock check of
  1.4, identical to the figure). The netlist, parasitics and timing models are new: the chip
  retimes with them. Port timing of the views is within 1.5 ps of flat timing at every corner.
- Scan. The chains are 1.3's, with the same lengths. The used spare flop (``spare_g075_flop_0``,
  chain 4, position 642) now captures the guard of the change instead of its tie, so capture
  patterns made for 1.3 must be made again; shift patterns are unchanged.
- Power and IR. At the workload one instance takes 66.6 mW, as release 1.3, 29.4 mW of it in
  the SRAMs, and leakage at SS is 1.157 mW. The macro's own drop is 0.97% on VDD and 1.14% on
  VSS, as for release 1.3, so the chip's share stays 1.03% on VDD and 0.86% on VSS.

Release 1.5
-----------

Release 1.5 is the 4.8 GS/s grade laid out again at lower power with release 1.4's function
(KOKYU-LIN 1.5 power recovery plan). ``make low-handoff`` builds its hand-off set into
``build/low/handoff/``, with the same files as above.

Firmware
~~~~~~~~

Nothing changes: registers, fields, reset values, ``ID`` and every output are release 1.4's, bit
for bit and at 13 cycles, so firmware cannot tell 1.5 from 1.4 and needs no change.

Chip
~~~~

- Power. At the workload one instance takes 52.3 mW, 35.8 mW of it in the standard cells, and
  four take 209 mW against release 1.4's 266 mW. Of the 14.3 mW saved, 12.9 mW is the SRAMs'
  clock power by their typical view, an estimate that a real macro will not save in full. Over a
  capture's write cycles an instance takes 54.0 mW (55.4 mW in 1.4), and leakage at SS is
  1.074 mW.
- IR. The macro's own static drop is 0.80% on its worst rail (1.14% in 1.4), so the chip's share
  of the 2% grows to 1.20%.
- Layout. Pins, pin order, outline, the LEF abstract and the supply pins are release 1.4's, so
  the chip's floorplan and routing do not change. Every mask is new.
- Views. The cells, clock tree, netlist, parasitics and timing models are new: the chip retimes
  with 1.5's views. Port timing of the views is within 1.0 ps of flat timing at every corner,
  and clock insertion at SS is 223.4 to 245.3 ps over every sink.
- Gated SRAM clocks. Each SRAM's clock pin now sits behind a clock gate in its channel, opened
  by the registered chip enable, and the tree builder hangs that gate where the SRAM pin meets
  the registers' arrival (230.8 to 236.0 ps at SS). A chip-level timing of the macro takes the
  views, which include the gates. In test, ``scan_en`` opens every gate, so the SRAMs are clocked
  in shift and capture as in 1.4; a memory test through the capture path must raise the chip
  enable, as before.
- Scan. There are still nine chains, but their lengths and order are new (8,802 flops), so the
  test program takes 1.5's chains and both shift and capture patterns are made again.

Base for later metal changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 on, a metal-only change starts from release 1.5's routed layout, not from
1.3's: its 1,794 spares in 138 groups are placed by release 1.3's plan, with the same mix and
reach (spare plan, and "Later metal-only changes" above). Such a change takes the routed DEF of
the release that it changes as its frozen start and the digest of release 1.5's placement and
supply wiring, which ``scripts/base_digest.py`` writes from the release run's DEF. Release 1.6
is the first: it uses 7 spares, and a change on 1.6 has the other 1,787.

Release 1.6
-----------

Release 1.6 is release 1.5 with the APB crossing mended in metal alone (KOKYU-LIN release 1.6
change plan): after a reset of ``clk_apb`` the slave raises no request while the ``clk_adc`` side
still holds a command, so an acknowledge is only taken for the request that it answers.
``make cdc-handoff`` builds its hand-off set into ``build/cdc/handoff/``, with the same files as
above and ``kokyu_lin_masks.txt``, the list of masks that differ from 1.5's.

Firmware
~~~~~~~~

No register, field or reset value changes, and ``ID`` stays. A transfer behaves as in 1.5 except
after a reset of ``clk_apb`` while ``clk_adc`` is stopped with a command taken: transfers then end
with PSLVERR after the timeout until ``clk_adc`` restarts and the command is done, and are not
performed (interface, "Requests that meet"). In 1.5 the first of them could end without error
and take the old command's response.

Chip
~~~~

- Masks. The base layers, M1, M6, M7 and the grid's M8, M9, V7 and V8 are release 1.5's. M2 to
  M5 and V1 to V4 are new, eight masks in all. Placement, cells, pins, the LEF abstract, the
  pin-order file and the supply pins are 1.5's, so the chip's floorplan and routing do not
  change.
- Constraints. The crossings file has one more bound, for the new synchronizer, and names its
  first stage by its instance (``spare_g006_flop_0``). The chip takes the hand-off copy.
- Views. The clock tree is 1.5's, with three leaves rerouted; the netlist, parasitics and timing
  models are new, and the chip retimes with them.
- Scan. Chain 0 is two flops shorter (1,088) and the ``clk_apb`` chain one longer (83), so the
  test program takes 1.6's chains, and shift and capture patterns are made again.
- Power and IR. Three spare flops now toggle with the handshake, and two of them run on
  ``clk_apb``; the figures are in the release note.

Release 1.7
-----------

Release 1.7 is release 1.6 with the APB request crossing mended in metal alone (KOKYU-LIN
release 1.7 change plan): the ``clk_adc`` side never takes a request that a reset of ``clk_apb``
dropped before it was taken, and an acknowledge is only taken for the request that it answers,
also when ``clk_adc`` stops and restarts around the reset. ``make request-handoff`` builds its
hand-off set into ``build/request/handoff/``, with the same files as above and
``kokyu_lin_masks.txt``, the list of masks that differ from 1.6's.

Firmware
~~~~~~~~

No register, field or reset value changes, and ``ID`` stays. A transfer behaves as in 1.6 except
after a reset of ``clk_apb`` while ``clk_adc`` is stopped with a request in its synchronizer:
transfers then end with PSLVERR after the timeout until ``clk_adc`` restarts, or are performed
normally after the restart, and the old request is never performed (interface, "Requests that
meet"). In 1.6 the first of them could end without error with the data of a read of ``ID``. A
read of the capture window may take 8 wait states instead of 7 with ``clk_adc`` at 888.8 ps.

Chip
~~~~

- Masks. The base layers, M1, M6, M7 and the grid's M8, M9, V7 and V8 are release 1.6's. M2 to
  M5 and V1 to V4 are new, eight masks in all. Placement, cells, pins, the LEF abstract, the
  pin-order file and the supply pins are 1.6's, so the chip's floorplan and routing do not
  change.
- Constraints. The crossings file has one more bound, for the live flag's path into
  ``clk_adc``, and names the flag by its instance (``spare_g008_flop_0``). The chip takes the
  hand-off copy.
- Views. The clock tree is 1.6's, with two leaves rerouted; the netlist, parasitics and timing
  models are new, and the chip retimes with them.
- Scan. Chain 0 is one flop shorter (1,087) and the ``clk_apb`` chain one longer (84), so the
  test program takes 1.7's chains, and shift and capture patterns are made again.
- Power and IR. The three flops were clocked as spares before; they now toggle with each
  request, and one of them moved onto ``clk_apb``. The figures are in the release note.

What rests on estimates
-----------------------

The SRAM is ``fakeram_256x64``, whose only view is typical and which has no layout. In the GDS
each SRAM is an empty cell at its LEF pins, so the chip must place the real macro's layout
there. Its timing arcs carry twice the
block's derate (10%) at every corner, and its power is the view's typical figure, so every
SRAM timing and power figure, and the 4 mW a SRAM in the drop analysis, is an estimate. The
DRC deck ran on sampled windows of the die (run 10), not on the whole of it. Power leaves out
glitches.

Known weaknesses
----------------

- With a busy full-scale input, the sign-sign calibration loop wanders about four steps of
  ``G1`` and ``GD`` at the coarse steps, and needs a firmware step change with averaged
  readbacks. ``A3`` is weakly observable, partly because ``t8`` keeps only ``t >>> 6``, and no
  input held it within one step (specification, "Convergence"). Release 1.1's dead band holds
  ``G1`` within 0.75 of a coarse step at rest with the recommended sequence, but does not speed
  up convergence.
- Release 1.0's ``AUTO_SCALE`` has no hysteresis: in the model's calibration scenario the
  dither shift toggled 15 times in 16 blocks. Release 1.1's hold count brings that to about
  once in 16 blocks on average at ``HOLD`` = 32, but an increase is never held, so changes
  still come in groups of up to three.
- The mutant survivors are listed with their reasons in the testbench notes (KOKYU-LIN
  testbench, "Mutant survivors"). One of them, an acknowledge that keeps its value through a
  ``clk_adc`` reset, changes only the number of wait states of the first transfer after that
  reset, which the interface leaves open.
