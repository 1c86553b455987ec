Run 27: whole sign-off of release 1.5
=====================================

Run 27 is the whole sign-off of ``signoff/kokyu_lin_low.toml`` with ``--record``, at commit
``80ee1d2`` on the project's build of layout e of run 26, with the release 1.5 bench in its
runs. It gave SIGNOFF PASS with 30 checks passed (N/A: antenna, since the kit has no antenna
rules; rebuilt and levels, which the design does not use; record, which this run wrote) in 34
minutes, with CI running beside it::

    PASS  bench        16 of 16 items passed, 309 s
    PASS  frozen       4 of 4 items passed, 562 s
    PASS  drc          3 of 3 items passed, 1691 s
    PASS  mutants      3 of 3 items passed, 1692 s
    PASS  gatesim      24 of 24 items passed, 1742 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 200 s
    SIGNOFF PASS kokyu_lin_low: 30 passed; not applicable: antenna, rebuilt, levels, record

A run without ``--record`` on the same build an hour earlier, before the bench's release 1.5
runs were added, gave the same figures and passed the record check against the rows that an
earlier, unfinished try of this run had written. The layout is the one that the committed flow
builds: ``make low-check-base`` found every cell in the places of the committed digest, and the
figures below equal run 26's layout e.

==================================  ====================  ====================
Figure                              Release 1.4 (run 22)  Release 1.5 (run 27)
==================================  ====================  ====================
Setup slack, ``func``, SS           +19.1 ps              +21.3 ps
Hold slack, FF and SS               +9.1 ps, +27.4 ps     +9.4 ps, +29.2 ps
Setup slack, ``shift``, SS          +4.58 ns              +4.60 ns
Clock latency and skew, SS          213.3 ps, 16.5 ps     214.6 ps, 23.4 ps
Static IR drop, VDD and VSS         0.97%, 1.14%          0.80%, 0.70%
Power, workload, TT                 66.6 mW               52.3 mW
Standard cells (power less macros)  37.2 mW               35.8 mW
Clock tree                          5.0 mW                5.3 mW
Cells, synthesized                  52,025                52,153
Wire length                         345.5 mm              371.9 mm
Coverage, lines and branches        100%, 100%            100%, 100% (802, 307)
Mutants, all and control            28/30, 18/20          27/30, 18/20
Planted faults caught               5 of 5                5 of 5
==================================  ====================  ====================

The clock row is the sign-off's mean arrival and its spread over the registers. The project's
clock check over every register and SRAM clock pin gives 223.4 to 245.3 ps at SS (skew
21.9 ps), with the four SRAM pins behind their gates at 230.8 to 236.0 ps.

Bench
-----

The twelve runs hold the locked bench of release 1.4 and five runs written for the clock gates
(``cap_idle``, ``cap_back_to_back``, ``cap_resets``, ``delay_sweep`` and ``shift_func``), which
share the runs of ``capture``, ``delays`` and ``adc_stop``. All pass at RTL, and on the
synthesized and the final netlist from three random starts and from all ones. Each new run was
seen to fail on at least one of five faults planted in a scratch copy of the RTL, which is not
in the project:

=========================================  =====================================  =====================
Fault                                      New runs that fail                     Older runs that fail
=========================================  =====================================  =====================
Linear-term ring pointer reset to zero     all five                               all twelve
SRAM macro gate's enable one cycle late    all five                               ``capture``,
                                                                                  ``field_registers``
Capture gate closed one cycle early        all but ``delay_sweep``                ``capture``
Dither read position from the current      all five                               all but ``overflow``
delay, not the next one                                                           and ``corners``
Dither ring entry gates without reset      ``cap_resets``, ``shift_func``         the mid-traffic
                                                                                  reset runs
=========================================  =====================================  =====================

``delay_sweep`` caught no fault that ``delays`` missed; it adds every ordered change between two
delays on consecutive set cycles.

After this run a further mutant draw (``--seed 3``) left one survivor that changes the function:
lane 3's second ring entry with its near flag stuck at 0. The four lanes' near flags are ORed and
held over a window, so a near-range sample on another lane or in another cycle of the window
masked a fault in one entry of one lane. A sixth run, ``ring_phases`` (in the ``corners`` run), sends one
near-range sample through each entry of each lane in a block of its own and checks the shift
that follows; the survivor and a scratch fault of the same kind fail it. Run 28 signs off
release 1.5 with it.

Mutant survivors
----------------

The default draw left five survivors. None of them changes a port:

==========  ============================================================  ======================
Survivor    Mutant                                                        Why no test fails
==========  ============================================================  ======================
9           lane 2's copy of the dither delay loads in reset (reset       reset width
            term stuck at 1 in the copy's load)
12          test pin of the correlator's ``lin_n`` gate held high         power only
25          lane 3's ``square_low_s1`` loads in reset                     reset width
99, 100     ``signed_t8_s10`` and ``square_s10`` keep their value         reset width
            through a reset
==========  ============================================================  ======================

Survivor 12 holds a clock gate open, so the registers behind it load values that are cleared
before use: it changes only power and no functional test can fail on it. Survivor 9 is new in
release 1.5. The copy's gate opens in reset and the next set's delay is itself reset to 8 by the
first reset edge, so from the second edge on the copy loads 8 as the design does, and
``rst_adc`` lasts at least four cycles. 25, 99 and 100 are release 1.0's 28, 97 and 98, which
the minimum reset width masks in the same way. A second draw with ``--seed 2`` (29 of 30, 17 of
20) left release 1.0's 5, 98, 100 and 109, of which 98 (the APB command gate opened in every
cycle but the accepting one) is also power only. Draws with ``--seed 3`` to ``5`` on the bench
with ``ring_phases`` gave 27 to 30 of 30 and 18 to 19 of 20. Their survivors are masked by the
minimum reset width, change only the APB wait states, which the interface leaves open, or are
equivalent at the ports. One of them lies in release 1.5's new logic: lane 0's dither ring
pointer reset to entry 4 instead of 0, which no port can see, because reset clears every entry
and the read follows the pointer. The bench README gives each explanation. Seed 5's survivor
100, which shortens the APB response wait, was judged from its netlist and not simulated
further.

SRAM paths and DRC draws
------------------------

``make low-sram-paths`` times the paths into and out of each SRAM behind its new gate on the
macro's typical-only view, with the sign-off's 5% derate. The worst at SS is +469.5 ps setup
into ``ce_in`` and +86.2 ps hold at ``wd_in``; at FF, hold at ``wd_in`` is +14.4 ps and the read
data leave with +173.4 ps. These are estimates, as every SRAM figure of the project.

The sign-off's DRC ran the deck on 42 windows. Two more draws on the same DEF, ``--only drc
--seed 2`` and ``--seed 3`` with an output folder each, were clean too: 126 windows in three
draws, which may overlap.

Not checked
-----------

- The SRAM's timing, power and IR drop rest on its typical-only view.
- Glitch power is left out: the activity comes from a run without cell delays.
- DRC ran on three draws of 42 of the die's 208 windows, not on the whole die.
- Nothing is compared at the ports while ``scan_en`` is high in ``shift_func``; the state there
  is undefined until the following reset.
