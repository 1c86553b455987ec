KOKYU-LIN release 1.7
=====================

Release 1.7 is the implementation of ``kokyu_lin`` at the commit that the README names: release
1.6's layout with the APB request crossing mended in metal alone. The ``clk_adc`` side takes a
request only when three successive samples agree and the slave has written a request word since
its own reset, and the level that holds the slave back after its reset also covers a request
that the ``clk_adc`` side has synchronized. A request dropped by a reset of ``clk_apb`` before it
was taken is never performed, and an acknowledge is only taken for the request that it answers,
in any order of a stop of ``clk_adc``, the reset and the restart (interface, "Reset of one
domain"). In release 1.6, with ``clk_adc`` stopped after its synchronizer had sampled a request
and before it took it, the first transfer after such a reset could end without error with the
data of a read of ``ID``, so a write was lost and a read returned another register's value.
Everything else is release 1.6's: registers and their reset values, ``ID``, the 13-cycle
latency, ports, pin positions and order, outline, LEF abstract, supply pins and clock tree. It
drops into release 1.6's place on the chip.

The change is made on release 1.6's routed database in ``build/request/``, with 11 more of the
spare cells, in groups 8, 19, 20 and 31, one input of release 1.6's spare AO21 moved, and new
wiring on M2 to M5 (KOKYU-LIN release 1.7 change plan). Every cell of 1.6, fill and taps included, keeps its place and master, and release
1.5's placement and supply digests still match. The change's sources are patches on release
1.6's RTL and bench in ``request/``, with ``request/change.csv`` listing every pin that the
change connects and ``request/crossings.sdc`` the bound of the live flag's path. Releases 1.0
to 1.6 stay as they were.

Sign-off
--------

Release 1.7 has its own configuration, ``signoff/kokyu_lin_request.toml``, with release 1.5's
locked limits and goals, release 1.6's routed DEF as the frozen start (ports, pins, pin order,
outline and base layers kept; V0, V5, M6, V6, M7, M8, M9, V7 and V8 held), and goals of no cell
added, removed, resized or moved and at most 27 nets rerouted. Every own check of 1.6 runs on 1.7
(``make request-checks``), with the spare check reading both changes' lists, and
``make request-waits`` compares the length of plain transfers with release 1.6's.

Run 39 is the release run: one ``make signoff`` from a fresh clone of release 1.7's sources with
an empty build folder, which rebuilt all eight releases and gave SIGNOFF PASS for each with
``--release``, and every own check of each passed. For release 1.7 it gave SIGNOFF PASS with
nothing open: setup +21.3 ps at SS and hold +9.4 ps at FF in ``func``, 52.3 mW in the workload at
TT, IR drop 0.80%, 27 nets rerouted, the frozen start held, the seven planted faults caught and
all 19 recorded figures within their band. Every own check passed, with the same figures as
release 1.6 except the spare count (18 used, 1,776 left) (runs record 39). The change's nets
cross 8 of the die's 208 DRC windows. Run 39's default draw checked one of them; four further
draws on an earlier build of the same layout, its DEF equal byte for byte, checked the other
seven, none with a violation (runs record 37).

Known limits
------------

- A restart of ``clk_adc`` whose edge falls within a flip-flop's setup and hold window of the
  ``clk_apb`` edge that clears the live flag, after a stop with a request on its way in, can
  leave the ``clk_adc`` side busy until a reset of ``clk_adc`` or take a command with mixed bits
  (design review, row Q3). Release 1.6 had the same window for the request word.
- A read of the capture window acknowledges two ``clk_adc`` edges later than in release 1.6. At
  833.3 ps it keeps 0.84 ns before the ``clk_apb`` edge that samples it in the worst phase; at
  888.8 ps only 0.22 ns, so with the crossing's own delays such a read can take 8 wait states
  there in some phases. In the RTL every plain transfer took 7 at both periods.
- No bench run stops ``clk_adc`` inside its own reset (design review, row Q2). The release
  ends the lock-up that releases 1.6 and earlier show there by ``held_q``'s reset value alone,
  and no test has run that case.
- The bench run ``apb_reset_dropped`` places each restart an eighth of a cycle off the
  half-cycle grid, at one phase of the two clocks, with one reset width and one idle gap. At
  stops 3 and 4 release 1.6 had already taken the G2 command, so those points fail there for
  that reason, not for the defect.
- The weaknesses of releases 1.0 to 1.6 stand, except the window of release 1.6 that this
  release closes.
