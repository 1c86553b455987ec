Release 1.6: the APB handshake after a reset of clk_apb, in metal
==================================================================

Release 1.6 mends the APB crossing so that the slave takes an acknowledge only for the request
that it answers. The change is made on release 1.5's routed layout with 7 of its spare cells in
three groups and new wiring on M2 to M5. Every cell, fill cell and supply shape of 1.5 stays
where it is, and function, registers, latency, ports, pins, outline, LEF abstract, supply pins
and targets are release 1.5's.

The hazard
----------

In the four-phase handshake the ``clk_adc`` side accepts a request, performs it and raises
``ack_q`` until it sees the request low. A reset of ``clk_apb`` drops the request and resets the
slave, and the slave then raises its next request as soon as the synchronized acknowledge reads
low. Nothing tells the slave that the ``clk_adc`` side still holds an accepted command. While
``clk_adc`` runs the command ends within a few of its cycles, so the window is closed before the
slave's synchronizers let it raise again. With ``clk_adc`` stopped between acceptance and
acknowledge, the window stays open: the slave raises the next request, ``clk_adc`` restarts, the
old command's response sets ``ack_q`` while the new request is already high, and the slave ends
its transfer with the old response. The new command is never accepted, because ``ack_q`` falls
only after the request falls.

The rule
--------

The ``clk_adc`` side keeps one more register, ``held_q``, high from the cycle a request is
accepted until its acknowledge falls. It is loaded with the next values of the busy flag and the
acknowledge, ``busy_d | ack_d``, so it has no gap where ``busy_q`` falls and ``ack_q`` rises in the
same edge, and it is a register of its own so that the level is free of glitches. ``held_q``
enters ``clk_apb`` through a two-flop synchronizer (``u_apb_cdc.u_held_sync``) that resets to 1,
like the acknowledge's. The slave raises a request only while both the acknowledge and the held
level read low.

==========================================  ==============================================
Case                                        Outcome with the change
==========================================  ==============================================
Transfers back to back, ``clk_adc``         No change. ``held_q`` falls in the same edge as
running                                     ``ack_q``; both cross in two ``clk_apb`` edges,
                                            well inside the three-cycle wait and the next
                                            setup phase.
Reset of ``clk_apb``, ``clk_adc`` running   As before: the held command ends within a few
                                            ``clk_adc`` cycles, and both levels read true
                                            from the fourth ``clk_apb`` edge after the
                                            release.
Reset of ``clk_apb`` with ``clk_adc``       No request until ``clk_adc`` restarts and the
stopped after acceptance                    old acknowledge has fallen; transfers meanwhile
                                            time out with PSLVERR and are not performed.
Reset of ``clk_apb`` with ``clk_adc``       ``held_q`` is low, so the next request is raised
stopped before acceptance                   and accepted with its own command word when the
                                            clock restarts, as before, unless the clock
                                            stopped with the request already seen (below).
Reset of ``clk_adc``                        ``held_q`` resets to 0 with the other handshake
                                            registers; the slave is held by the reset's own
                                            synchronizer, as before.
Timed-out request still raised              The slave drops it on the acknowledge, then
                                            waits for both levels low, as before for the
                                            acknowledge alone.
==========================================  ==============================================

``held_q`` equals ``busy_q | ack_q`` in every cycle, because a response comes only for an
accepted command.

One window stays open. If ``clk_adc`` stops after the edge at which its synchronizer first shows
a request and before the edge that accepts it, both synchronizer stages hold the request while
``held_q`` is still low. After a reset of ``clk_apb`` the slave may then raise its next request,
and if ``clk_adc`` restarts within about two of its cycles of that rise, the stale request is
accepted with the request word as the reset left it (a read of ``ID``) and never seen low, so
the next transfer takes that read's acknowledge. Closing it needs the request itself to survive
a reset of ``clk_apb`` (the request word is 33 flops), or an acceptance that waits for a fresh
sample after a restart, which no register of the ``clk_adc`` side can tell from a running clock.
Neither fits the spares, and the interface states the case ("Reset of one domain"). The RTL change is ``cdc/rtl.patch`` on release 1.5's sources (``apb_cdc``,
``apb_slave`` and the top level's wiring), and the bench's case is ``cdc/tb.patch``.

Mapping onto the spares
-----------------------

Every register keeps the RTL's polarity, so that the equivalence proof can pair the three spare
flops with ``held_q`` and the two synchronizer stages by name (``cdc/registers.csv``). The
synthesized ``D`` nets of ``busy_q`` and ``ack_q`` carry the next values with the reset already in
them, and the ``clk_apb`` reset's inverse (the output of ``_12413_``) gives the synchronizer's
reset:

- ``held_q``: the spare flop of group 19, ``D = busy_d | ack_d`` (AO21 with both A inputs on
  ``busy_d``), clocked by ``clk_adc`` on its own leaf as placed;
- stage 1: the flop of group 6, ``D = ~(~held_q & ~rst) = held_q | rst`` (NAND2 of the held
  flop's ``QN`` and the reset's inverse), moved onto the ``clk_apb`` leaf beside it;
- stage 2: the flop of group 7, ``D = stage1 | rst`` (NAND2 of stage 1's ``QN`` and the reset's
  inverse), moved onto the ``clk_apb`` leaf of the slave;
- the slave's request: the AND4 that forms ``link_q == LINK_IDLE & ~ack & ~timeout`` in the
  synthesized netlist (``_14154_``) takes ``~ack & ~held`` (AND2 of the acknowledge stage's ``QN``
  and stage 2's ``QN``) in place of ``~ack``. That AND4 feeds only the request term, so the
  request, the link state and the loading of the command word all see the held level.

``cdc/change.csv`` lists every pin of the change by query, and ``make cdc-plan`` resolves it on
release 1.5's routed DEF into the table below.

.. include:: cdc_spares.rst

Scan
----

The design's synchronizer first stages are plain flops, so that no chain runs through a
metastable stage. Stage 1 is a scan flop and cannot become one in metal, so it leaves its chain:
its scan input goes onto its group's tie, and the chain joins its neighbours. Stage 2 leaves its
``clk_adc`` chain the same way and joins the ``clk_apb`` chain between ``timer_q[4]`` and
``req_write_q``, so no chain crosses clocks. Both flops came from chain 0, which is two flops
shorter (1,088), and the ``clk_apb`` chain has 83 flops (82 in 1.5), so its output is now
inverted. The scan check
traces the chains from the final netlist.

Nets and masks
--------------

The change touches 22 nets: 6 new nets, the tie nets of the three groups, the two ``D`` nets and
the acknowledge net that gain a load, the ``clk_apb`` reset's inverse, the spare flop's output of
group 19, the three clock leaves (one ``clk_adc`` leaf that loses two flops, two ``clk_apb``
leaves that gain one each), the scan nets of the two chains that were joined, and the ``clk_apb``
chain's net where stage 2 was put in. Two scan nets of the moved flops are left without pins and
removed. The router routes only these nets, with every other wire held in place, and found no
violation. The base layers, M1, M6, M7 and the grid's M8, M9, V7 and V8 are release 1.5's; M2 to
M5 and V1 to V4 are new, eight masks in all (``kokyu_lin_masks.txt`` in the hand-off set).

Sign-off
--------

Release 1.6 has its own configuration, ``signoff/kokyu_lin_cdc.toml``, with release 1.5's locked
limits, release 1.5's routed DEF as the frozen start (ports, pins, pin order, outline and base
layers kept, and V0, V5, M6, V6, M7 and the grid's M8, M9, V7 and V8 held), and goals of no
cell added, removed, resized or moved and at most 22 nets rerouted. M1 cannot be held: each new
via to a cell's pin puts its enclosure on M1, on the pin's own shape, so the M1 mask stays as it
was (mask list) while the sign-off's layer hold counts the via. The own checks are release
1.5's, with the spare check reading the used spares from ``cdc/change.csv``, the digest check
holding the layout to release 1.5's placement and supply wiring (``flow/low_base.txt``), the
compare of the layout with 1.5's (no cell, special net or untouched wire changed) and the
equivalence proof of the final netlist against the changed RTL.

Constraints
-----------

The crossings file gains the bound of the new synchronizer: one ``clk_adc`` period from
``clk_adc`` to stage 1 without clock latency, and no hold check across the clocks, as for the
acknowledge (``cdc/crossings.sdc``, added to the grade's crossings for release 1.6 only). It
names stage 1 by the spare flop's instance name, which the layout and the hand-off netlist keep.
