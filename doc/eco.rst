KOKYU-LIN 1.1 engineering change
================================

Release 1.1 adds a dead band to the calibration steps and a hold count to the dither scaling,
as a functional ECO on the routed layout of release 1.0. The behaviour is in the
specification ("Steps", "Dither scaling") and the registers in the interface description
("Coefficient set"). At their reset values the two new registers give release 1.0's sample
path, loop and scaling, and every register offset of release 1.0 answers as before.

We change the layout, not the flow. Release 1.0's RTL, testbench, constraints and flow stay as
they are, so that ``make`` still rebuilds its database, and the change is carried by patches
and one ECO script on that database.

Sources
-------

The RTL, model and testbench changes are patches in ``eco/``. ``make eco-sources`` copies
``rtl/``, ``model/`` and ``tb/`` to ``build/eco/src/`` and applies them there. The golden
vectors of the hold scenario, which the patched model writes, stand in ``eco/cases/``, and the
bench reads them from the project's root. ``eco/design.json`` describes the patched design and
bench for the sign-off command, and ``eco/design_release_bench.json`` the patched RTL with
release 1.0's bench, unchanged.

=====================  ====================================================================
Unit                   Change
=====================  ====================================================================
``reg_file``           Shadow words 13 (``DEAD_BAND``, 20 bits) and 14 (``SCALE_HOLD``, 6
                       bits, reset 1), with plain enables and no new clock gate; their
                       shadow and active read-back in the read mux.
``cal_sequencer``      The two fields and the 6-bit quiet-block count as next-set and
                       active-set registers of their own, behind the sets' two clock gates;
                       the two thresholds ``M * 2^E`` registered from the active set; ``CL``
                       and ``CC`` registered. Release 1.0's four sign registers keep their
                       names and now take the compare with the thresholds.
``kokyu_lin``          Wiring between the two.
=====================  ====================================================================

Every register of release 1.0 keeps its name, and the new ones are separate registers, not
new fields of a packed set, whose bits synthesis names by index. In release 1.0 the signs of
``CL`` and ``CC`` are registered from the read-back sums in one cycle. With a threshold, each
sign becomes a 42-bit compare, so the sum and the compare get a cycle each, on the free-running
clock. The sums are stable from ``pos = 16`` and the step is taken at ``pos = 24``, so
the extra cycle changes no result. The change has 254 new flops (two 41-bit sums, two 41-bit
thresholds, 26 shadow, 32 next-set and 32 active-set bits); the plan expected 1,500 to 2,500
logic cells, and the ECO copied 1,454 (run 12 of the run records).

Layout
------

The ECO starts from release 1.0's routed and filled database and keeps its ports, pins, pin
order, outline, clock tree and every placed cell that stays in the design.

1. Synthesis of the patched RTL with the script and constraints of release 1.0.
2. The two synthesized netlists are compared endpoint by endpoint: register, clock-gate and
   macro inputs and output ports. An endpoint changes when the structure of its fan-in cone,
   down to registers, macros and ports, differs. New registers count as changed. The step
   stops on a release 1.0 register that the new netlist lacks, on a register whose clock
   changes and on a new cell that is not a plain flop.
3. The new netlist's cone of each changed endpoint is copied in. Registers, ports and SRAM pins
   are matched by name. A net of the cone whose structure equals a net of release 1.0 that the
   routed layout still has, driven by the same cell, is taken from the layout; the rest are new
   cells and nets.
4. In the database, each changed endpoint is moved to its new net, and every logic cell that
   then drives nothing is removed, back up its old cone.
5. New cells go to free sites near the cells they connect to. Fill is removed first, and every
   cell of the start stays where it is (locked during legalization).
6. Each new flop is a scan flop. Its clock pin joins the nearest leaf net of the tree that
   clocks it in the new netlist (``clk_adc`` or one of the sequencer's two gated clocks). It goes
   into a chain of its own clock port just ahead of the nearest stitched flop, so the new flops
   spread over the ``clk_adc`` chains where they lie. The scan shift check traces the chains
   and their inversions again from the final netlist.
7. Timing and electrical repair may size new cells and add buffers on data nets. Start cells
   are not resized or removed, and the clock tree gets no buffer.
8. Incremental global and detailed routing of the nets whose pins changed, then fill, the GDS
   and the hand-off views, as in release 1.0.

The ECO netlist is proved equal to the patched RTL by the project's own equivalence run and by
the sign-off command.

Sign-off
--------

``signoff/kokyu_lin_eco.toml`` includes the same locked limits and adds a ``[frozen]`` table
whose start is release 1.0's routed database. It keeps ports, pins, pin order, outline,
placement and clock tree. Its exceptions are the removed cells of step 4 and the new flops on
the tree, under one reason. ``make eco-frozen-list`` writes them from the ECO's build between
the file's markers, and ``make eco-frozen-check`` fails when the committed list differs from
the build. Goals on ``cells_added``, ``cells_moved`` and
``nets_rerouted`` bound the size of the change, and their basis is in the run record of the
ECO.

The bench runs on the patched RTL and both netlists with new runs for the dead band and the
hold count. ``make signoff`` rebuilds and signs off release 1.0 and then the ECO.
