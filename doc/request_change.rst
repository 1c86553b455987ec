Release 1.7: the APB request after a reset of clk_apb, in metal
================================================================

Release 1.7 mends the APB crossing so that the ``clk_adc`` side never takes a request level that
it sampled before a reset of ``clk_apb`` with the word that the reset left, and so that the slave
takes an acknowledge only for the request that it answers, in any order of a stop of
``clk_adc``, the reset and the restart. The change is made on release 1.6's routed layout with
11 more spare cells, in four groups, one of release 1.6's spare gates rewired, and new wiring. Every cell, fill cell and supply shape of 1.6
stays where it is, and registers, latency, ports, pins, outline, LEF abstract, supply pins and
targets are release 1.6's.

The hazard
----------

Release 1.6 holds the slave back while the ``clk_adc`` side holds a command that it has
accepted. One stage earlier the same hazard remains. If ``clk_adc`` stops after its request
synchronizer has sampled a request and before the edge that accepts it, a reset of ``clk_apb``
drops the request and resets the request word to a read of offset 000, but the synchronizer
still holds the old level. ``held_q`` is low, so the slave raises its next request as soon as its
reset ends. When ``clk_adc`` restarts shortly before that request rises, the first edges accept
the old level with the reset word, that read's acknowledge rises while the new request is high,
and the slave ends its transfer with ``ID``'s data. The new command is never accepted.

The rule
--------

No register on the ``clk_adc`` side can tell a restart from a running clock, and every register
keeps a synchronous reset (specification, "Resets"), so a reset of ``clk_apb`` cannot reach the
``clk_adc`` side while that clock is stopped. At the first two edges after a restart, a decision
of the ``clk_adc`` side rests only on levels sampled before the stop. The mend makes each such
decision safe, with three parts:

- The ``clk_adc`` side takes a request only when three successive samples agree: the
  synchronizer's output and two more registers behind it (``seen_q``). From the third edge after
  a restart, an acceptance therefore rests on at least one sample taken after the restart, and
  so on a request that is high after the reset, whose word is stable.
- ``held_q`` also takes the synchronized request (``busy_d | ack_d | req_seen``), so it rises one
  edge after the synchronizer shows a request and equals the middle sample whenever no command
  is held. An old level that fills all three samples at the stop, or fills the first two and the
  synchronizer's first stage, has already raised ``held_q``. After its reset the slave then
  raises nothing and leaves the request word as the reset left it, until the ``clk_adc`` side
  has run and dropped the old level. ``held_q`` now resets to 1, the busy value, like the
  synchronizers.
- The slave keeps a live flag (``live_q``) that its reset clears and its next request sets, and
  the ``clk_adc`` side takes a request only while the flag is high. An old level taken at the
  first two edges after a restart therefore finds the flag low, and nothing is taken.

The flag changes only at a reset of ``clk_apb`` and where the slave raises a request. At a raise
the ``clk_adc`` side cannot be about to accept: ``held_q`` was low, and any old level in the
synchronizer's first stage still needs a new sample to be taken. At a reset with ``clk_adc``
running, a request is taken about five ``clk_adc`` cycles after it rises, long before the next
``clk_apb`` edge, so no acceptance meets the flag's fall. The flag is read as the command word
is, without a synchronizer, and bounded like it.

=======================================  =================================================
Case                                     Outcome with the change
=======================================  =================================================
Transfers, ``clk_adc`` running           A request is taken two ``clk_adc`` edges later than
                                         in release 1.6. ``held_q`` and the acknowledge fall
                                         in the same edge as before, so the tail of a
                                         transfer is unchanged.
Reset of ``clk_apb``, ``clk_adc``        As before: a request that has been taken is
running                                  completed, and both levels read low from the fourth
                                         ``clk_apb`` edge after the release.
``clk_adc`` stops before the request      ``held_q`` is low and the slave raises its next
reaches ``seen_q[0]``, then ``clk_apb``  request. After the restart the old level can never
is reset                                 fill three samples, so the next request is taken
                                         from new samples with its own word, or its transfer
                                         times out if ``clk_adc`` stays stopped.
``clk_adc`` stops with the request in    ``held_q`` is high. No request is raised, and a
``seen_q[0]``, before acceptance, then   transfer ends with PSLVERR after the timeout. After
``clk_apb`` is reset                     the restart the old level finds the live flag low
                                         and is not taken; once it has been seen low,
                                         ``held_q`` falls and the slave goes on.
``clk_adc`` stops after acceptance,      As in release 1.6: the command is completed after
then ``clk_apb`` is reset                the restart and its acknowledge is dropped.
Reset of ``clk_adc``                     The samples and ``held_q`` reset to the busy value
                                         with the synchronizer, and the live flag keeps its
                                         value. While ``clk_adc`` runs, ``held_q`` falls a
                                         few of its cycles after the release. If ``clk_adc``
                                         stops while still in reset, ``held_q`` stays high
                                         and no request is raised until it runs again. In
                                         release 1.6 the slave raised a request there that
                                         timed out, stayed raised and was never taken,
                                         because the ``clk_adc`` side takes a request only
                                         after seeing it low, so every later transfer ended
                                         with PSLVERR until a reset of ``clk_apb``.
Timed-out request still raised           Its word stays live, so it is performed when
                                         ``clk_adc`` restarts, as before.
=======================================  =================================================

One coincidence stays. If ``clk_adc`` stops with an old level on its way to acceptance and
restarts so that an accepting edge falls within the flip-flops' setup and hold window of the
``clk_apb`` edge that clears the live flag, the registers that read the acceptance can resolve
differently, and the request word changes at the same edge. The ``clk_adc`` side may then take
a command with mixed address and data bits, or set ``busy_q`` without issuing the command, which
holds ``held_q`` high until a reset of ``clk_adc``; every transfer meanwhile ends with PSLVERR.
Closing it needs the flag to have a single reader, the acceptance, with the command issued one
edge later, which is more than the spares near the crossing allow. Release 1.6 had the same
window for the request word alone.

The RTL change is ``request/rtl.patch`` on release 1.6's sources (``apb_cdc``, ``apb_slave`` and
the top level's wiring), and the bench's case is ``request/tb.patch``.

Transfer length
---------------

The acceptance comes two ``clk_adc`` edges later, inside the ``clk_apb`` cycle in which the
acknowledge is sampled. ``make request-waits`` runs a read of ``ID``, a write and a read of
``G1`` and a read of the capture window twice at each of 20 phases of ``clk_adc`` against
``clk_apb``, at both ``clk_adc`` periods, on release 1.6's RTL and on the changed RTL, and fails
if any transfer takes more wait states than before. Every one took 7 on both (runs record 34).
The window read, the longest, keeps 7 at every phase up to a ``clk_adc`` period of 0.90 ns with
the change, against 1.10 ns before. Its acknowledge now rises 11 ``clk_adc`` edges after the
request's first sample, instead of 9. At 0.8333 ns that leaves 0.84 ns before the next
``clk_apb`` edge in the worst phase; at 0.8889 ns only 0.22 ns, less than the clock-to-output,
wire and setup times of the crossing, so in silicon a window read at that period can take 8
wait states in some phases. Register transfers keep about 3.8 ns.

Mapping onto the spares
-----------------------

Every register keeps the RTL's polarity, so that the equivalence proof pairs the three new spare
flops with ``seen_q[0]``, ``seen_q[1]`` and ``live_q`` by name (``request/registers.csv``). The
synthesized netlist forms the acceptance as one AND5 (``_12757_``) of the armed flag, the two
busy terms, the reset's inverse and the synchronized request, so the change moves that one input:

- ``seen_q[0]``: the flop of group 20, ``D = req_seen | rst`` (NAND2 of the synchronizer's ``QN``
  and a net of the ``clk_adc`` reset's inverse), on its own ``clk_adc`` leaf and in its chain as
  placed;
- ``seen_q[1]``: the flop of group 31, ``D = seen_q[0] | rst`` in the same way. Each NAND2 takes
  the nearby branch of the reset tree that has no wire above M5 (the buffers ``rebuffer1530``
  and ``rebuffer1532``), because a net that gains a load is routed anew and the nearest
  branches reach M7;
- the acceptance: ``_12757_`` takes ``seen_q[0] & seen_q[1] & live_q & req_seen`` (NOR2 of the
  two flops' ``QN``, NOR2 of the flag's ``QN`` and the synchronizer's ``QN``, AND2 of both, all in
  group 19) in place of ``req_seen``, which still feeds the armed flag and the acknowledge;
- ``held_q``: release 1.6's AO21 of group 19 takes ``ack_d | req_seen | rst`` (the AO21 of group
  31, with the NAND2 of group 20 that feeds ``seen_q[0]``) in place of ``ack_d``, so that it
  resets to 1;
- ``live_q``: the flop of group 8, ``D = ~rst & (live_q | raise)`` (NAND2 of its ``QN`` and the
  inverse of the slave's request term, AND2 with the ``clk_apb`` reset's inverse), moved onto the
  ``clk_apb`` leaf of the slave.

``request/change.csv`` lists every pin of the change by query, and ``make request-plan``
resolves it on release 1.6's routed DEF into the table below.

.. include:: request_spares.rst

Scan
----

The two new ``clk_adc`` flops stay in their chains as placed. The live flag leaves its
``clk_adc`` chain, where it was the flop before ``seen_q[0]``, which now takes the live flag's
former scan input, and joins the
``clk_apb`` chain after release 1.6's second held stage, so no chain crosses clocks. Chain 0 is one
flop shorter and the ``clk_apb`` chain one longer. The scan check traces the chains from the
final netlist.

Nets and masks
--------------

The change touches 27 nets: 9 new nets, the tie nets of the four groups, two branches of the
``clk_adc`` reset tree, the nets whose loads change (the synchronizer's output, which leaves the
acceptance gate, and its inverse, the acknowledge's next value, the inverse of the request term,
the ``clk_apb`` reset's inverse and the two sample flops' outputs), the two clock leaves of the
moved flop, and the scan nets of the joined chain and of the ``clk_apb`` chain. One scan net of
the moved flop is left without pins and removed. The router routes only these nets, with every
other wire held in place and with M5 as its top layer (``REQUEST_TOP_LAYER``), because a net
that gains a load is routed whole again and would otherwise take M6 and M7. The base layers,
V0, M1, M6, M7 and the grid's M8, M9, V7 and V8 are release 1.6's; M2 to M5 and V1 to V4 are
new, eight masks in all (``kokyu_lin_masks.txt`` in the hand-off set).

Sign-off
--------

Release 1.7 has its own configuration, ``signoff/kokyu_lin_request.toml``, with release 1.5's
locked limits, release 1.6's routed DEF as the frozen start (ports, pins, pin order, outline and
base layers kept, and V0, V5, M6, V6, M7 and the grid's M8, M9, V7 and V8 held), and goals of
no cell added,
removed, resized or moved and at most 27 nets rerouted. The own checks are release 1.6's, with the
spare check reading the used spares from both changes' lists, the digest check holding the
layout to release 1.5's placement and supply wiring, the compare of the layout with release
1.6's and the equivalence proof of the final netlist against the changed RTL.

Constraints
-----------

The crossings file gains the bound of the live flag's path into ``clk_adc``: one ``clk_adc``
period without clock latency and no hold check, as for the command word (``request/crossings.sdc``,
added to release 1.6's crossings for release 1.7 only). It names the flag by the spare flop's
instance name, which the layout and the hand-off netlist keep.
