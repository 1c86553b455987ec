KOKYU-LIN 1.5 power recovery plan
=================================

Release 1.5 is the 4.8 GS/s grade laid out again with release 1.4's function at lower power. At
the bench's workload (the whole ``workload`` run in ``func`` at TT), release 1.4 takes 66.6 mW an
instance and 37.2 mW of that in the standard cells. The specification's goals for 1.5 are at most
55.0 mW in all and at most 36.0 mW in the standard cells. Leakage at SS may not rise above 1.4's
1.157 mW, and power over the write cycles of one capture may not rise by more than 2%.

The release keeps 1.4's ports, pin positions and order, outline, LEF abstract, registers, ``ID``,
the 13-cycle latency, the guard rule of the dither scaling and release 1.3's spare plan, so the
chip and firmware take it in 1.4's place.

Where the power goes
--------------------

The figures below are release 1.4's sign-off power report (run 24), grouped by
``scripts/power_groups.py``. Run 25 has the full tables by unit and by register group.

=================================================  =======
Class                                              mW
=================================================  =======
SRAMs, fixed figure of the limits (4 x 4 mW)       16.0
SRAMs, internal power at the clock pin             12.9
SRAMs, leakage                                     0.5
Registers, spares excluded                         16.0
Combinational logic                                16.0
Clock tree (buffers and gates)                     4.9
Spare cells                                        0.2
=================================================  =======

The SRAM view charges 1.345 pJ on every clock edge whether ``ce_in`` is high or not, and the
workload reads no capture buffer, so 12.9 mW goes to idle SRAM edges. Most registers are pipeline
stages that load a new value in every cycle at about 2.5 uW a flop, most of it at the clock pin.
Three kinds of register cost power without need:

- delay lines that only carry a value along: each lane's linear terms, near flag and sign wait
  four cycles (stages 3 to 6) for the cubic term, 608 flops and 1.5 mW in all, and the dither
  alignment line holds the last eleven codes, 220 flops and 0.6 mW;
- registers that load every cycle but change seldom: the capture address registers, the dither
  lane's copy of the set, the sequencer's dead-band thresholds and totals, the block counters
  and the spare flops, together about 1 mW;
- the clock tree that drives all of them, 4.9 mW.

Measures
--------

Each measure is fixed at its cause in the RTL, so that the workload, window, corner and mode stay
those of release 1.4. Savings are predicted from the per-flop figures of the 1.4 report: a flop
that loads every cycle takes about 2.5 uW, and a flop behind a closed gate about 0.3 uW.

Gated SRAM clocks
~~~~~~~~~~~~~~~~~

Each lane's macro gets its clock through a new clock gate that the registered chip enable opens,
so the macro sees an edge only in a cycle with a read or a write. The macro holds its output
between accesses, and the read-back register takes it in the cycle after the read edge, as
before. Only the macro's clock pin is behind the new gate. The address and write-data registers
in front of the macro keep release 1.4's gate, whose enable now also takes a read request, so
they load in the cycle before every access, and the capture stage's address register joins the
data register behind the lane gate, which a capture write opens. The specification's table in
"Clocking" lists every gate with its enable.

- Saving: 12.9 mW by the view, an estimate, because a real macro draws far less on an idle edge.
  About 0.1 mW in the address registers.
- Cost: four clock gates.
- Risks: the macro's clock pin is one gate further from the root, so it came about 50 ps after
  the registers on the first layout (run 26). The tree builder balances registers behind gates
  with the rest of the tree, but the flow hangs the SRAMs on the tree after it is built, so the
  SRAM feed now moves the gate's clock input up the tree until the pin meets the registers' mean
  arrival. Hold at the SRAM pins, skew between the macro clock and its address and data
  registers, and SRAM paths are judged by the sign-off's timing at SS and FF, on the macro's
  typical-only view with the limits' derate, so their slacks are estimates.

Register chains rebuilt as rings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four delay stages of the linear terms become a ring of four entries, each loaded once in four
cycles through its own clock gate, with a one-hot pointer. Stage 6 reads the entry that the next
edge overwrites, through a four-way AND-OR. The dither alignment line becomes a ring of eleven
entries with a binary pointer; the read entry is the pointer plus twelve less the delay, modulo
eleven. Reset clears every entry, as it cleared every stage, and puts each pointer on its first entry,
so the output sequence after reset is the same. Each entry is a register of its own, so that
synthesis and the sign-off's RTL check see no memory.

- Saving: 0.6 mW for the linear rings and 0.3 mW for the dither rings, after the cost of the
  gates, pointers and read multiplexers.
- Cost: 60 clock gates, 32 pointer flops and about 250 multiplexer cells; the flop count of the
  chains is unchanged.
- Risks: the read multiplexer adds about 30 ps to the stage-6 adders and to the aligned code,
  which had 100 ps and more of slack. The dither rings pull each lane's dither logic to its pins;
  the first layout overflowed one gcell edge at the south edge, and routability-driven placement
  removed it (run 26). With ``scan_en`` high every entry loads on every edge, which only matters
  in test, where the state is scanned.

Seldom-loaded register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dither lane's copy of the delay, shift and enable loads only at the edge after a set pulse,
the same edge at which it loaded a new value in release 1.4. The sequencer's dead-band thresholds
load in the cycle after the active set changes and after reset, and its totals in the cycle
after the correlators copy their sums, which the correlator now tells the sequencer. The block
counter loads at a block's end, the set block at the set cycle of an applied commit, and each
lane's set pulse line while it holds a pulse.

- Saving: 0.4 mW.
- Cost: 11 clock gates and two flops.

Not gated: the correlators' tags, whose second-half tag is high for half of each block and
changes twice, the register file's loop words and capture addresses, about 0.02 to 0.04 mW each,
and the 138 spare flops (0.2 mW), which the spare plan keeps on the ungated clk_adc tree so that
a metal-only change can use them.

Clock tree
~~~~~~~~~~

Gating moves about 900 flops behind gates that are open one cycle in four or eleven, so the
ungated leaves drive fewer clock pins. The tree's buffers, slew target and levels stay those of
release 1.4.

- Saving: 0.3 to 0.5 mW, predicted from the share of sinks behind gates.

Leakage at SS
~~~~~~~~~~~~~

The change adds about 80 clock gates and 40 flops, about 10 uW of leakage at SS, and a new layout
moves leakage by about 2% (23 uW) through the repairs' choice of Vt. A leakage-recovery pass after
the routed ECO gives setup slack back for leakage: each logic cell off the clock network, from
the most slack down, takes its next higher threshold (SLVT to LVT, LVT to RVT) and keeps it only
while every path through it keeps a margin. The twins differ in their implant layers alone, so no
wire changes.

- Saving: about 0.1 mW at SS; with a margin of 20 ps it took a layout from 1.14 to 1.04 mW
  (run 26). The margin is 35 ps, because the sign-off's slack on one recovered path came out
  12.6 ps below the flow's.

Predicted result
----------------

The capture power rises with nothing in the plan, since every gate on the capture path opens
for a capture as before, and the rings save the same in a capture as in the workload; it is
predicted about 2% below release 1.4's. Run 27 gives the measured figures.

=============================  ============  ============
Figure                         Release 1.4   Release 1.5
=============================  ============  ============
Power at the workload          66.6 mW       about 52 mW
Standard cells                 37.2 mW       about 35.5 mW
SRAM clock pins (estimate)     12.9 mW       about 0.1 mW
Leakage at SS                  1.157 mW      at most 1.157 mW
Capture, 256 write cycles      55.4 mW       about 54 mW
=============================  ============  ============

The layout's own spread is about 1% of the workload's power (0.4 mW), which the standard cells'
margin must cover.

Verification
------------

The locked benches of releases 1.0 to 1.4 run unchanged on the changed RTL and the final netlist.
New bench runs cover the cases of the design review: accesses right after a long idle, back-to-back
writes and reads, a read taken after the macro's gate closed, each reset alone during a capture,
``scan_en`` with the gates closed and the change back to ``func``, and every dither delay in
traffic. A mutant that holds the enable of an SRAM gate or of a seldom-loaded group's gate high
changes only power and cannot fail a functional test; such survivors are listed in the run
record with their reason. A ring's gate held open breaks the delay and fails the benches.
