KOKYU-LIN release 1.6
=====================

Release 1.6 is the implementation of ``kokyu_lin`` at the commit that the README names: release
1.5's layout with the APB crossing mended in metal alone. After a reset of ``clk_apb`` the slave
raises no request while the ``clk_adc`` side still holds a command or its acknowledge, so the
acknowledge of a command taken before the reset is never taken for a later transfer (interface,
"Reset of one domain"). In release 1.5, with ``clk_adc`` stopped between the acceptance of a
command and its acknowledge, the first transfer after such a reset could end without error with
the old command's response, so a write was lost and a read returned another access's data.
Everything else is release 1.5's: registers and their reset values, ``ID``, the 13-cycle
latency, ports, pin positions and order, outline, LEF abstract, supply pins and clock tree. It
drops into release 1.5's place on the chip.

The change is made on release 1.5's routed database in ``build/cdc/``, with 7 of its 1,794 spare
cells in groups 6, 7 and 19 and new wiring on M2 to M5 (KOKYU-LIN release 1.6 change plan).
Every cell of 1.5, fill and taps included, keeps its place and master, and release 1.5's placement
and supply digests still match. The change's sources are patches on release 1.5's RTL and bench
in ``cdc/``, with ``cdc/change.csv`` listing every pin that the change connects and
``cdc/crossings.sdc`` the bound of the new synchronizer. Releases 1.0 to 1.5 stay as they were.

Sign-off
--------

Release 1.6 has its own configuration, ``signoff/kokyu_lin_cdc.toml``, with release 1.5's locked
limits and goals, release 1.5's routed DEF as the frozen start (ports, pins, pin order, outline
and base layers kept; V0, V5, M6, V6, M7, M8, M9, V7 and V8 held), and goals of no cell
added, removed, resized or moved and at most 22 nets rerouted. Every own check of 1.5 runs on 1.6
(``make cdc-checks``), with the spare check reading the change's list, the digest check, the
compare of the layout with 1.5's and the equivalence proof against the changed RTL. Seven
planted faults are in the configuration.

Run 31 is the whole sign-off with ``--record``, whose only failure was the layer hold of M1 that
the configuration no longer asks for (runs record 31). Run 33 is the release run from a fresh
clone and an empty build folder: it rebuilt all seven releases, every DEF equal to the earlier
builds, and gave release 1.6 SIGNOFF PASS with ``--release``, 31 checks passed and nothing open,
and every own check passed (runs record 33). Its figures equal run 31's below.

==================================  ======================  ======================
Figure                              Release 1.5 (run 28)    Release 1.6 (run 31)
==================================  ======================  ======================
Setup slack, SS                     +21.3 ps                +21.3 ps
Hold slack, FF and SS               +9.4 ps, +29.2 ps       +9.4 ps, +29.2 ps
Clock insertion, SS                 223.4 to 245.3 ps       223.4 to 245.3 ps
Cells added/removed/resized/moved   \-                      0, 0, 0, 0
Nets rerouted                       \-                      22
Spares used, left                   0, 1,794                7, 1,787
Masks that differ from 1.5          \-                      M2 to M5, V1 to V4
Power, workload, TT                 52.3 mW                 52.3 mW
Standard cells (power less macros)  35.8 mW                 35.8 mW
Power over one capture, TT          54.0 mW                 54.0 mW
Leakage, SS                         1.074 mW                1.074 mW
Static IR drop, VDD and VSS         0.80%, 0.70%            0.80%, 0.70%
Scan chains                         8 x 1,090, 82           1,088, 7 x 1,090, 83
==================================  ======================  ======================

The three spare flops were clocked in release 1.5 as well, and the handshake moves them only
with each transfer, so the power figures do not move at their shown digits (52.320 mW in run 31;
standard cells 35.804 mW).

Known limits
------------

- One window is not closed (design review, row C1): if ``clk_adc`` stops after the edge at which
  it first sees a request and before the edge that accepts it, ``clk_apb`` is reset, and
  ``clk_adc`` restarts within about two of its cycles of the next request's rise, the next
  transfer can still take the acknowledge of a read of ``ID`` made from the reset request word.
  No test places the clocks so.
- The bench run ``apb_reset_stopped`` finds the window between acceptance and acknowledge by a
  sweep of the stop point from the ports; it checks that the sweep met every outcome, but a
  change of the crossing's latency by more than a few ``clk_adc`` cycles would need a wider
  sweep.
- The sign-off's DRC samples windows of the die. Four draws passed on 1.6's layout and checked
  5 of the 6 windows that the change's nets cross; window 0,13, with stage 1's group, was in
  none of eighteen draws read (runs record 33).
- The synchronizer's first stage is a scan flop taken out of the chains with its scan input
  tied, since metal cannot make it a plain flop; in shift it loads 0.
- The weaknesses of releases 1.0 to 1.5 stand.
