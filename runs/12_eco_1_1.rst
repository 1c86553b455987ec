Run 12: release 1.1 as a functional ECO, whole sign-off
=======================================================

Run 12 is the whole sign-off of the ECO configuration (``signoff/kokyu_lin_eco.toml``) from a
fresh clone with an empty build folder, at the commit that added the design review rows of
release 1.1 (``cf4ac67``): ``make eco-signoff SIGNOFF_ECO_OPTIONS="--record -j 10"``. It
rebuilt release 1.0's database, the patched sources, the ECO's synthesis, comparison, layout
ECO, fill, GDS and hand-off set, and then ran the sign-off command and the own checks, in 26
minutes. It gave SIGNOFF PASS with 29 checks passed (N/A: antenna, rebuilt, levels, faults,
record), and every own check passed. Among them, the equivalence checker proved the ECO's final
netlist equal to the patched RTL (its verdict line is in ``tools/logs/run12_eco_equiv.txt``).
``runs/signoff.csv`` holds the run's figures under ``kokyu_lin_eco``.

::

   PASS  frozen       7 of 7 items passed, 255 s
           note: placement: frozen.except allows 785 changes
           note: clock_tree: frozen.except allows 254 changes
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  slack        36 of 36 items passed, 277 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kokyu_lin_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: PASS 9 chains, 8629 flops, 0 of them failing

The change
----------

The release's synthesis was repeated to record how it built its operators, and gave the
release's netlist byte for byte. The patched RTL built like it kept 194 of 203 operators. The
equivalence run with the registers cut open needed four rounds to prove all but 27 register
inputs equal to the release's: the 21 read-data bits and the error flag of the register
file's response, the four sign registers and two bits of the next set's dither shift. The
plan copied their cones and those of the 254 new registers as 1,454 logic cells, and took 790
nets of the routed layout where the structure was the same. The layout ECO removed 785 cells
of the old cones.

Trials of the layout ECO
------------------------

Each trial started from the same release database and the same plan, and was judged at global
routing, where the script stops on overflow.

=====  ======================================================  ========  ========  ==========
Trial  Change                                                  Setup ps  Hold ps   Overflow
=====  ======================================================  ========  ========  ==========
a      new flops on the nearest leaf, no padding               +10.6     +6.2      12 edges
b      one site of padding around new cells                    +8.3      +5.9      9 edges
c      two sites of padding                                    -0.4      +6.8      3 edges
d      setup margin 25 ps in the repair                        -9.0      +6.7      1 edge
e      leaf of median arrival within 20 um                     -59.9     -9.8      9 edges
f      earliest leaf within 10 um, a share of new flops each   +7.9      +7.1      4 edges
=====  ======================================================  ========  ========  ==========

- The new cells gather in the sequencer band. In trial a the legalizer moved 378 of them up
  to 14.4 um, and global routing was one track over on twelve gcell edges at the M5 strap
  columns of the band (x 41 to 64 um, y 84 to 91 um). Padding spread them (b, c).
- A check added after trial b found 35 start cells moved one to four sites by the timing
  repair's own legalization. The repair now moves no cell and leaves the clock tree alone,
  and start cells are held fixed around every legalization and repair; the script fails if
  any start cell moved, changed size or went.
- Trials c and d missed setup on the new 42-bit compare: the new sums and thresholds hung on
  leaves 42 to 55 ps later than the sign registers they feed (launch 275 ps, capture 220 ps).
- Trial e chose leaves by arrival and put thirty new flops on one leaf, which made the lane 1
  FIR flops on it launch at 328 ps.
- Trial f takes the earliest leaf within 10 um of the nearest, with at most two new flops a
  leaf (more on the sequencer's gated trees, which have few leaves). Its four overflowed
  edges are over the adjusted capacity by one track and under the full capacity, which the
  script allows; detailed routing finished with no violation and extracted setup was +26.2 ps.

Two sign-off runs with ``--only`` on trial f then failed, and the script was mended:

- ``parasitics`` found 845 nets with partial parasitics. The new flops had been created with
  plain brackets in their names, where the layout keeps the escaped form, so the extracted
  nets did not match the netlist's pins. The plan now escapes the names.
- ``electrical`` found 196 scan-enable pins over the 0.32 ns slew limit, since each new flop
  had taken the enable net of its insertion point. Each enable net now takes at most two new
  flops.

The last ECO stage (run 12's build): 3,113 cells added in all (the 1,708 planned and 1,405
buffers of the repair), 5,443 nets routed again, eight gcell edges over the adjusted capacity (seven by one
track, one by two) and none over the full one, 0 router violations, 0 antenna violations,
setup +24.8 ps and hold +7.9 ps on the stage's own extraction.

Targets of the change
---------------------

The goals bound the size of the change from the plan. ``cells_added`` at most 3,500 allows
for the 1,708 planned cells and about as many again for repair; the trials needed 1,100 to
1,400. ``cells_moved`` is 0, because every start cell stays. ``nets_rerouted`` at most 7,500
allows for the 5,421 to 5,443 nets whose pins changed and the neighbours that the router
takes up around them.

Before and after
----------------

=================================  =======================  =======================
Figure                             Release 1.0 (run 10)     Release 1.1 (run 12)
=================================  =======================  =======================
Setup slack, SS                    +24.8 ps                 +32.2 ps
Hold slack, FF / SS                +9.3 / +30.0 ps          +7.2 / +25.2 ps
Shift setup slack, SS              +4.53 ns                 +4.53 ns
Clock insertion, SS                241.9 ps latest          250.8 ps latest
Clock skew, SS                     30.8 ps                  38.0 ps (own check)
Static IR drop VDD / VSS           0.95% / 1.11%            0.95% / 1.11%
Power (workload, TT)               62.2 mW                  63.2 mW
Cells synthesized / placed         49,751 / 56,008          50,837 / 58,336
SLVT share                         9.3%                     10.6%
Views against flat (SS, TT, FF)    1.7, 1.8, 1.3 ps         2.3, 1.8, 1.7 ps
Cells added / removed / moved      \-                       3,113 / 785 / 0
Cells resized (start)              \-                       0
Nets rerouted                      \-                       6,673
DRC, LVS, router                   0, pass, 0               0, pass, 0
Mutants (default draw)             28/30, 18/20             28/30, 18/20
=================================  =======================  =======================

What was not checked
--------------------

- DRC ran on the default 42 of 208 windows; no other draw was run on this layout.
- The mutant draws beyond the default one are recorded in the testbench notes; the default
  draw drew three mutants in the new logic (the quiet count, the write and the read decode of
  the new words), and the bench caught all three.
- SRAM figures, power and the drop rest on the SRAM's typical-only view (estimates).
