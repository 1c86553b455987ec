KOKYU-LIN 4.8 GS/s speed grade
==============================

Release 1.2 is ``kokyu_lin`` for the ADC's 4.8 GS/s part. Its ``clk_adc`` is the sample clock
divided by four, 833.3 ps, where releases 1.0 and 1.1 run at 888.8 ps. Every
register-to-register path therefore loses 55.5 ps. The grade is a drop-in derivative of release
1.1, and the chip places it in release 1.1's place. Function, registers, latency, ports, pin
positions and order, outline and supply pins are those of release 1.1, and every other target is
the specification's ("Timing targets", "Speed grades").

We build the grade afresh rather than as an ECO, because the shorter period reaches paths in
every lane. Releases 1.0 and 1.1 stay as they are and ``make`` still rebuilds and signs them
off.

Build
-----

- The flow scripts of release 1.0 run in a build folder of their own, ``build/fast/``, driven by
  variables. Every new variable defaults to release 1.0's value.
- Sources are release 1.1's patched RTL, model and bench, built from the same patches.
- Constraints are release 1.0's files with the ``clk_adc`` period line set to 833.3 ps and no
  other line changed. What the files derive from the period follows it: the reset and scan
  budgets of half a period and the crossings' bounds of one period.
- Synthesis runs at 833.3 ps with release 1.0's script, and release 1.0's repair steps choose
  thresholds and sizes at the grade's period.
- The outline, SRAM places, lane columns, grid, pin-order file and clock tree script are release
  1.0's. The grade's own settings file, ``flow/fast_settings.tcl``, is read after release 1.0's
  settings and changes only the shared band and the placement density (below).
- The grade has its own sign-off configuration, with release 1.0's limits and its own period.
  Release 1.1's ports, pin shapes, pin order and outline are held there as a frozen start.

Where the layout stands
-----------------------

We measured release 1.0's routed layout as rebuilt in ``build/back``, at SS with its extracted
parasitics from the hand-off set, in the layout tool's timer, once with release 1.0's
constraints and once with the grade's. The sign-off command extracts afresh and gave +24.8 ps on
this layout (run 13 of the run records), while this measurement gives +19.5 ps. The counts below
are therefore a little pessimistic. Slack at 833.3 ps is that at 888.8 ps less 55.5 ps for every
class in this table.

=========================================  =========  ===========  ===========  ==========
Class (endpoint registers)                 Endpoints  At 888.8 ps  At 833.3 ps  Below 55.5
=========================================  =========  ===========  ===========  ==========
FIR partial products (``part_*``)          2,396      +20.0        -35.5        196
FIR products and tap sums                  1,408      +21.6        -33.9        104
FIR lane crossing, rounding, output        1,516      +116.2       +60.7        0
Square (``square_*``, ``q``)               456        +30.6        -24.9        18
Cube (``cube_*``, ``c3``)                  679        +20.9        -34.6        46
Cubic (``cubic_*``, ``t4``)                656        +19.5        -36.0        79
Linear terms, ``t`` and ``y``              3,816      +25.0        -30.5        61
Correlator pre-sums and cubes              1,578      +25.8        -29.7        7
Correlator loop (``acc_*``, ``acc_sat``)   324        +84.8        +29.3        0
Sequencer                                  863        +21.7        -33.8        2
Dither, capture, registers, APB            3,227      +120.9       +65.4        0
=========================================  =========  ===========  ===========  ==========

Port paths and crossings have their own budgets below. In all, 513 of 17,249 endpoints fall
below zero at 833.3 ps, for 9.35 ns of total negative slack.

Release 1.1's ECO layout as rebuilt in ``build/eco``, measured the same way, has 411 endpoints
below 55.5 ps. Its worst path ends at the new sequencer sum (``lin_total_q``), which falls to
-30.7 ps at 833.3 ps, and the read mux that serves the new registers keeps +21.2 ps. The grade
is placed from scratch, and these two figures serve only as a warning about the sequencer band.

Budgets at 833.3 ps
-------------------

A stage that starts at an LVT scan flop has about 716 ps for logic at SS, taken from the worst
path: 833.3 ps less 27 ps of uncertainty, 16.7 ps of setup and 82.8 ps from clock to output,
plus 9.6 ps that the capture clock gains over the launch clock after pessimism removal. That
path spends 752.4 ps in logic today.

Port delays count from a register near the mean clock arrival (``at_mean_arrival`` in the
constraints). An input path is launched at that register's late arrival plus the input delay and
captured at the port register's own early arrival, and an output path the other way round. The
port register's distance from the mean and the on-chip variation of the tree therefore both come
out of the budget. For ``raw_k`` the reference register arrives at 229.0 ps and the input
register at 195.9 ps, which costs 33.1 ps. Beside it the path spends 174.6 ps in the input
buffer, the reset gate and a hold buffer, and 23.2 ps of setup.

=========================================  ========================  ========  ========
Path                                       Arithmetic (ps)           Budget    Slack
=========================================  ========================  ========  ========
``raw_k`` to the input register            833.3 - 320 - 27          486.3     +255.4
``dith_k`` from its register               833.3 - 320 - 27          486.3     +215.8
``dout_k``, ``dout_valid``                 833.3 - 400 - 27          406.3     +139.6
``rst_adc_n``, ``scan_in`` (0 to 7)        833.3 - 416.65 - 27       389.65    +154.3
``scan_out`` (0 to 7)                      833.3 - 416.65 - 27       389.65    +100.1
Scan ports in ``shift`` (10 ns)            10,000 - 5,000 - 27       4,973     unchanged
APB, in and out (``clk_apb``)              10,000 - 5,000 - 27       4,973     +4,519.7
``rst_adc_n`` into the ``clk_apb`` sync    833.3 - 416.65 - 231.5    185.15    +147.4
Request, command into ``clk_adc``          833.3, latency ignored    833.3     +661.5
Acknowledge, response into ``clk_apb``     833.3, latency ignored    833.3     +653.1
=========================================  ========================  ========  ========

Every port budget closes at 833.3 ps. The ``functional`` constraints also give the scan ports
half a ``clk_adc`` period, as they give the reset. In ``shift`` both clocks run at 10 ns in
either grade, and that budget does not change. The reset's path into the ``clk_apb`` synchronizer is the
only one where the clock latency counts inside the bound, because its input delay is referred to
a ``clk_adc`` register while the bound ignores the capture clock. The third term of its
arithmetic is the reference register's late arrival.

The cubic chain is three multiplies, each split by hand into partial products in one cycle and
their sum in the next. The partial products fail at 833.3 ps (class table), while the sums of
the square and the cube keep slack that a finer split could use:

============================  ===============  ==========  ===============
Multiply                      Partial, cycle   Sum, cycle  Sum, 833.3 ps
============================  ===============  ==========  ===============
Square (``e1*e1``)            1                2           +19.2
Cube (``q*e1``)               3                4           +30.4
Coefficient (``A3*c3``)       5                6           -14.6
============================  ===============  ==========  ===============

The add of ``t`` and ``y`` in cycle 7 ends at -10.0 ps. In the FIR, cycles 9 to 11 all fail, and
the tap sum of cycle 11 reaches -29.3 ps. Rounding and the output register behind them keep
slack (+250.0 ps at the output register).

Each correlator accumulates in a single-cycle 40-bit loop of an adder, the saturation and the
clear mux. The loop itself (``acc_cub_n`` to itself) keeps +72.2 ps at 833.3 ps. The
clear select into it is the worst path that ends at the loop, shown in the class table. The loop
needs none of the levers below.

The FIR reaches across lanes against columns that follow the matched pins. The farthest reach,
lane 3's held ``y`` into tap 1 of lane 0, spends 283.7 ps on three columns of wire and keeps
+399.2 ps. The columns do not limit the grade, and the FIR's failing paths are the multiplies
and adds inside each lane.

The own clock check on release 1.0's layout gives an insertion of 211.1 to 241.9 ps and a skew
of 30.8 ps at SS (127.2 to 147.8 ps and 20.6 ps at FF), against the specification's 350 ps and
80 ps. Release 1.1's tree reaches 250.8 ps with 38.0 ps of skew. The port registers lie within
-5.4 to +11.9 ps of the mean. Because the budgets count from the mean,
the port paths pay only the port register's distance from the mean and the on-chip variation
of the tree, which grows with insertion (33.1 ps for ``raw_k`` above), and the reset's crossing
pays the latency itself. Had the whole tree grown to the insertion limit, that crossing would
keep about +39 ps.

Hold does not depend on the period. At FF with its own parasitics, release 1.0's layout keeps
+9.4 ps (sign-off +9.3 ps) and 9,332 endpoints lie within 30 ps of the hold limit, 7,563 of them
scan inputs and 181 SRAM inputs. The grade gets a new tree and its own hold repair, with release
1.0's margin of 10 ps.

Closing the period
------------------

The grade's netlist is synthesized at 833.3 ps, which builds the FIR's adders and the cubic
chain's multiplies for the shorter period, and release 1.0's repair steps then size the cells
and choose their thresholds at SS. This is the baseline. The further levers below are held in
reserve, in this order, for whatever the baseline leaves:

1. Threshold voltage beyond what repair chooses. In the timer, swapping every LVT and RVT logic
   cell on a path below +5 ps of release 1.0's layout for its SLVT twin took worst slack at
   833.3 ps from -36.0 to -20.2 ps and the SLVT share from 9.3% to 24.4%, with hold at FF
   unchanged. That netlist was synthesized at 888.8 ps, so the figures only show that the
   specification's 32% leaves room. The share is counted after placement and after routing.
2. Useful skew, for the FIR's stages 10 and 11 only, within 80 ps less the grade's own skew.
   Every delayed register loses about as much hold margin at FF, and the pipelines end at port
   registers that must stay near the mean.
3. Placement of each lane's FIR coefficient registers beside their partial products.
4. RTL re-balancing between existing stages, as a patch of its own on release 1.1's sources.
   It moves slack and creates none: the square's two stages together are 5.7 ps short at
   833.3 ps on release 1.0's layout and the cube's 4.2 ps, and the cubic chain's stages 5 to 7
   all fail there. Only cycle 8, which carries the wire between lanes, has slack to lend, and
   ``t`` must stay in cycle 7, where the correlators and the capture buffer read it.

The baseline closed the period (run 15 of the run records). Placement gave +24.3 ps at 833.3
ps, the routed layout +25.5 ps at SS in sign-off, and the worst path runs from a FIR partial
product to its product. SLVT stayed at 11.3% of the cells after placement and 9.6% after
routing. None of the reserve levers was used, so the grade has no RTL change.

Floorplan and placement
-----------------------

Timing did not call for a floorplan change, but global routing did. With release 1.0's
floorplan one or two M6 edges of the shared band were one track over their adjusted capacity,
because release 1.1's dead-band compare and hold count sit in the sequencer there. The grade
makes the band one row pair taller (15.12 um) and moves its centre up by one row pair, so that
it spans y 82.08 to 97.20 um and its lower edge stays off the row of the ``clk_adc`` trunk at
mid-height, and lowers the placement density from 0.62 to 0.58, which spreads the sequencer's
cells across the band. The lane columns keep their x positions and lose the band's rows. The
tries and their figures are in run 15.

Drop-in
-------

The grade must match release 1.1 in:

- macro size, 127.008 x 159.840 um;
- pin names, directions, layers (M5 south and north, M4 west), shapes and positions, and the
  order in the pin-order file;
- supply pins ``VDD`` and ``VSS`` (the M9 straps and the M8 ends at the east and west edges),
  which hold the M8 and M9 grid to its pitch and offset;
- the latency of 13 cycles and the register map.

The abstracts of releases 1.0 and 1.1 are byte for byte equal as rebuilt. A new own check
compares the grade's LEF abstract with release 1.1's: size, class and origin, every pin with its
direction, use, layers and shapes, and the obstructions (one die-sized rectangle a layer in
both), to half a DEF unit. It cannot read antenna or other statements that the abstracts do not
hold today, and stops on them. It is seen to fail once on an abstract with one pin moved by one
track. The sign-off configuration of the grade also holds release 1.1's ports, pin shapes, pin
order and outline as a frozen start. The pin matching and outline checks run on the grade's
layout as for release 1.0. The bench runs on the grade's RTL and netlist with release 1.1's
cases, and sign-off records its latency. Rebuilding releases 1.0 and 1.1 must still give
their DEFs byte for byte.

Two things differ between the grades by design and are handed to the chip rather than checked
against release 1.1: the clock insertion that the timing views carry in their arcs, and the
macro's own IR drop. Integration notes ("Release 1.2") give both for each corner or rail. Where
a slot may take either grade, the chip balances to the grade it builds with and takes the
smaller of the two grades' IR shares.

Risks
-----

- The worst path of the grade is a FIR product with +25.5 ps at SS. A later change in the FIR
  or the sequencer band goes back to the reserve levers above.
- Switching power rises with the clock by about 6.7%, and the macro's own drop with it, which
  leaves the chip a smaller share of the 2% limit.
- The chip must release ``rst_adc_n`` to four instances within the shorter period, and balance
  their ``clk_adc`` pins against the grade's insertion.
- The SRAM has a typical view only, so paths through it, its hold at FF, power and IR drop are
  estimates, as in release 1.0.
