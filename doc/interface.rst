KOKYU-LIN interface
===================

This note gives everything that is seen at the ports and registers of ``kokyu_lin``. The
arithmetic behind the sample ports is in the KOKYU-LIN specification, sections "Sample
format" to "Capture buffer".

Ports
-----

Lane ``k`` runs from 0 at the west to 3 at the east.

===============================  ===  =====  =====  ==============================================================
Port                             Dir  Width  Edge   Timing
===============================  ===  =====  =====  ==============================================================
``clk_adc``                      in   1      west   888.8 ps (833.3 ps, 4.8 GS/s grade) in ``func``; 10 ns in ``shift``
``clk_apb``                      in   1      west   10 ns or slower, asynchronous to ``clk_adc``
``rst_adc_n``                    in   1      west   active low; released synchronously to ``clk_adc``
``apb_presetn``                  in   1      west   active low; released synchronously to ``clk_apb``
``apb_paddr``                    in   14     west   5.0 ns of 10 ns, ``clk_apb``
``apb_psel``                     in   1      west   as above
``apb_penable``                  in   1      west   as above
``apb_pwrite``                   in   1      west   as above
``apb_pwdata``                   in   32     west   as above
``apb_pstrb``                    in   4      west   as above
``apb_pprot``                    in   3      west   as above (not used)
``apb_prdata``                   out  32     west   as above
``apb_pready``                   out  1      west   as above
``apb_pslverr``                  out  1      west   as above
``raw_0`` .. ``raw_3``           in   16     south  320 ps input delay, ``clk_adc``
``dith_0`` .. ``dith_3``         out  5      south  320 ps output delay, ``clk_adc``
``dout_0`` .. ``dout_3``         out  16     north  400 ps output delay, ``clk_adc``
``dout_valid``                   out  1      north  400 ps output delay, ``clk_adc``
``scan_en``                      in   1      west   held 0 in ``func``; 5.0 ns of 10 ns in ``shift``
``scan_in``                      in   9      west   as above
``scan_out``                     out  9      west   as above
===============================  ===  =====  =====  ==============================================================

``raw_k`` is ``{c1[3:0], c2[2:0], r[8:0]}``. ``dith_k`` carries the 5-bit signed dither code
sent in each cycle, and is 0 while the ``clk_adc`` side is in reset. ``dout_k`` is two's complement. ``raw_k[i]`` and ``dout_k[i]`` share an x
position. In the RTL, ``scan_out`` is tied low and ``scan_in`` is unread; the chains exist in the
netlist after layout.

Sample ports
------------

The sample of input cycle ``n`` on ``raw_k`` appears, corrected, on ``dout_k`` in cycle ``n+13``
(13 rising edges later). ``dout_valid`` rises with the output of sample 0, 13 cycles after cycle
0, on all four lanes together. The dither code that ``dith_k`` carries in cycle ``n`` is paired
with the sample that ``raw_k`` carries ``D`` cycles later (``DITHER_DELAY``).

Registers
---------

All registers live in the ``clk_adc`` domain and are reached through the APB crossing.
Addresses are byte offsets; ``apb_paddr[1:0]`` is ignored. Every value below is hexadecimal
unless marked. Coefficients are 18-bit signed Q2.16; they read back sign-extended to 32 bits,
and a write takes ``pwdata[17:0]``.

Control and status
~~~~~~~~~~~~~~~~~~

======  ==============  ======  =====================================================
Offset  Name            Access  Fields (reset)
======  ==============  ======  =====================================================
000     ``ID``          RO      ``[31:8]`` 000100, ``[7:0]`` ``FIR_TAPS``
008     ``STATUS``      RW1C    ``[0]`` ACC_OVF sticky, write 1 clears (0);
                                ``[1]`` COMMIT_PENDING, RO (0);
                                ``[2]`` CAP_BUSY, RO (0); ``[3]`` CAP_DONE, RO (0);
                                ``[5:4]`` active dither shift, RO (0)
00C     ``COMMIT``      WO      ``[0]`` write 1: commit the shadow set; reads 0
014     ``BLOCK_CNT``   RO      ``[15:0]`` block counter (0)
018     ``SET_BLOCK``   RO      ``[15:0]`` block counter at the last applied commit (0)
01C     ``CAP_CTRL``    WO      ``[0]`` write 1: arm a capture; reads 0
======  ==============  ======  =====================================================

Coefficient set
~~~~~~~~~~~~~~~

The shadow set is read and written at 040 to 06C, 074 and 078. The active set reads at the same
offset plus 040 (080 to 0AC, 0B4 and 0B8) and cannot be written. ``DEAD_BAND`` and
``SCALE_HOLD`` are new in release 1.1, and 070 and 07C stay unmapped. ``ID`` is the same in every
release, so that every release 1.0 test passes on the later ones. Firmware tells release 1.0
from the later releases by a read of 074 right after a read of ``ID`` that ended without
PSLVERR, with ``clk_adc`` running and out of reset throughout both reads: release 1.0 ends it
with PSLVERR, and the later releases return ``DEAD_BAND``. A read of 074 alone is not enough,
because the later releases also end it with PSLVERR while ``clk_adc`` is in reset or stopped.
At the reset values of the two registers the sample path and the loop are release 1.0's, and
the scaling is release 1.0's except for release 1.4's guard zone; only their own four offsets
answer differently.

======  ================  ==================================================  ==========
Offset  Name              Fields                                              Reset
======  ================  ==================================================  ==========
040     ``G1``            ``[17:0]`` Q2.16                                    10000
044     ``G2``            ``[17:0]`` Q2.16                                    10000
048     ``GR``            ``[17:0]`` Q2.16                                    10000
04C     ``A3``            ``[17:0]`` Q2.16                                    0
050     ``GD``            ``[17:0]`` Q2.16                                    10000
054     ``H0``            ``[17:0]`` Q2.16                                    10000
058     ``H1``            ``[17:0]`` Q2.16                                    0
05C     ``H2``            ``[17:0]`` Q2.16 (``FIR_TAPS`` >= 3)                0
060     ``H3``            ``[17:0]`` Q2.16 (``FIR_TAPS`` = 4)                 0
064     ``DITHER_CFG``    ``[3:0]`` DELAY, 6 to 12; ``[5:4]`` minimum shift   08
068     ``BLOCK_CFG``     ``[4:0]`` BLOCK_LOG2, 8 to 18                       0C
06C     ``CTRL``          ``[0]`` CAL_EN; ``[1]`` AUTO_SCALE;                 00040404
                          ``[2]`` DITHER_EN; ``[11:8]`` STEP_G;
                          ``[19:16]`` STEP_A
074     ``DEAD_BAND``     ``[3:0]`` linear mantissa, ``[9:4]`` linear          0
                          exponent; ``[13:10]`` cubic mantissa, ``[19:14]``
                          cubic exponent
078     ``SCALE_HOLD``    ``[5:0]`` HOLD, quiet blocks before the dither      1
                          shift decreases (0 acts as 1); from release 1.4
                          a quiet block also has no sample in the guard zone
======  ================  ==================================================  ==========

A write below the range of DELAY or BLOCK_LOG2 stores the lowest value, and a write above it
the highest. ``DEAD_BAND`` and ``SCALE_HOLD`` store every value as written; the linear threshold
is ``[3:0] * 2^[9:4]`` and the cubic one ``[13:10] * 2^[19:14]``, each held at ``2^40``
(specification, "Steps" and "Dither scaling"). A tap that the build lacks reads 0 and ignores writes. Unused bits read 0.
``CTRL`` resets to 00040404: DITHER_EN set, STEP_G = 4 and STEP_A = 4.

Correlator sums
~~~~~~~~~~~~~~~

======  ===============  =====================================================
Offset  Name             Content
======  ===============  =====================================================
0C0     ``LIN_P_LO``     ``[31:0]`` of the last block's LIN_P sum
0C4     ``LIN_P_HI``     ``[39:32]``, sign-extended
0C8     ``LIN_N_LO``     as above, LIN_N
0CC     ``LIN_N_HI``
0D0     ``CUB_P_LO``     as above, CUB_P
0D4     ``CUB_P_HI``
0D8     ``CUB_N_LO``     as above, CUB_N
0DC     ``CUB_N_HI``
======  ===============  =====================================================

``BLOCK_CNT`` moves at ``pos`` 0, and each sum takes its new value in one cycle from ``pos`` 0 to
``pos`` 16 of the next block. Two reads of one sum can straddle a block end, so firmware reads
``BLOCK_CNT`` before and after and repeats if it moved. Each transfer crosses into ``clk_adc``
and back and waits three ``clk_apb`` cycles (APB behaviour, step 3), so the four transfers take
about 36 ``clk_apb`` cycles. The readout completes only when a block is longer than that, which
with ``clk_apb`` at 10 ns needs ``B`` of 9 or more, and at 20 ns ``B`` of 10 or more.

Capture window
~~~~~~~~~~~~~~

2000 to 3FFF maps the four capture SRAMs: lane ``paddr[12:11]``, word ``paddr[10:3]``, and
``paddr[2]`` selects bits ``[31:0]`` (0) or ``[63:32]`` (1) of the word. The window is read
only.

Any other offset, and any write to a read-only register or to the capture window, ends with
PSLVERR and changes nothing.

APB behaviour
-------------

The slave follows APB4. Every transfer has at least one wait state, because it crosses into
``clk_adc`` and back. A transfer:

1. In the access phase the slave takes address, data and direction, and raises a request to the
   ``clk_adc`` side.
2. The ``clk_adc`` side performs it once (one register access, or one SRAM read with its data
   registered the cycle after) and raises an acknowledge, holding the read data still.
3. After the synchronized acknowledge, the slave takes the read data, then waits three more
   ``clk_apb`` cycles. It ends the transfer with ``pready`` if the synchronized ``rst_adc_n``
   stayed high throughout; else with PSLVERR and zero data.
4. The slave drops the request and starts no new one until it sees the acknowledge low.

A write with ``pstrb`` other than F ends with PSLVERR and writes nothing. ``pprot`` is ignored.
``prdata`` is zero for writes and for every transfer ending in PSLVERR. A transfer that gets no
acknowledge within 64 ``clk_apb`` cycles of its access phase ends with PSLVERR, so a stopped
``clk_adc`` cannot hang the bus.

Requests that meet
------------------

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
APB write of a coefficient while the sequencer  They never collide. The write goes to the
steps the same coefficient                      shadow set; the step changes the active set. A
                                                commit replaces the whole active set at the
                                                next set cycle and drops that block's steps.
Two shadow writes with a block end between      Neither applies until COMMIT, so no block runs
them                                            with a mixed set.
COMMIT written twice before a decision cycle    One commit, with the shadow set as it is at
                                                the decision cycle, when both are performed
                                                at ``pos`` 22 or earlier. A COMMIT performed
                                                at ``pos`` 23 or later applies in the next
                                                block, also after one that the decision cycle
                                                took.
Shadow write after COMMIT, before the set       The set cycle takes the shadow set as it is
cycle                                           at the decision cycle (``pos = 24``).
First sample that uses a new set                The sample whose input cycle is ``pos = 32``
                                                of the block numbered ``SET_BLOCK``.
Write to ``DITHER_CFG`` while running           Goes to the shadow set; the delay changes at
                                                the set cycle for samples from that one on.
Write to ``DEAD_BAND`` or ``SCALE_HOLD`` while  Goes to the shadow set; the running loop keeps
the loop runs                                   the active values until a commit's set cycle,
                                                which also restarts the quiet-block count.
Read of the capture window while capturing      PSLVERR, zero data, no SRAM access.
(``CAP_BUSY``)
``CAP_CTRL`` written while ``CAP_BUSY``         Ignored (no error); the running capture goes
                                                on.
Read of the active set while it changes         Each register is read in one ``clk_adc``
                                                cycle: the old or the new value, never a mix.
STATUS write clearing ACC_OVF near a            A saturating add of the sample of input cycle
saturation                                      ``n`` sets ACC_OVF, which reads 1 from cycle
                                                ``n + 11`` (linear sums) or ``n + 15`` (cubic
                                                sums). A clear performed before that cycle
                                                leaves it set.
Access while ``clk_adc`` is in reset            PSLVERR at once, zero data; nothing written.
Access while ``clk_adc`` is stopped             PSLVERR after the 64-cycle timeout. The
                                                request of a transfer that timed out stays
                                                raised until the ``clk_adc`` side performs
                                                it or a reset drops it. Transfers that start
                                                meanwhile end with PSLVERR after the timeout
                                                and are not performed. A write that timed out
                                                is performed if ``clk_adc`` restarts while its
                                                request is still raised, and not otherwise;
                                                firmware rereads.
Reset of ``clk_apb`` while ``clk_adc`` is       A request that the ``clk_adc`` side had taken
stopped                                         is performed when ``clk_adc`` restarts, and one
                                                that it had not taken is never performed.
                                                If the level below was high, no request is
                                                raised until the ``clk_adc`` side has dropped
                                                the old one, and a transfer ends with PSLVERR
                                                after the timeout and is not performed. A
                                                transfer that is still open then raises its
                                                request; one whose timeout comes first ends
                                                with PSLVERR and is performed later, as a
                                                write that timed out above.
==============================================  ==============================================

Reset of one domain
-------------------

``rst_adc_n`` low resets the whole ``clk_adc`` side (see the specification, "Resets"). It is
synchronized into ``clk_apb``; while it reads low there, every transfer that is open, or starts,
ends in its first access cycle with PSLVERR, and no request is raised. A transfer whose
acknowledge is crossing when the reset begins ends either with its correct data or with PSLVERR
and zero data, never with zero data alone, because of the three-cycle wait in step 3. A transfer
that is open when ``rst_adc_n`` falls and ends five or more ``clk_apb`` cycles later ends with
PSLVERR.
After ``rst_adc_n`` rises, the ``clk_adc`` side accepts a request only after it has seen the
request low, so a request raised before the reset is never performed twice.

``apb_presetn`` low resets the APB slave and its side of the crossing. Its two synchronizer
flops delay this by two ``clk_apb`` edges, so from the third edge after ``apb_presetn`` falls
``apb_pready`` and ``apb_pslverr`` are low until it rises again. The ``clk_adc`` side completes a
request that it had already taken, also when ``clk_adc`` stops before the acknowledge and
starts again later. It takes a request only when three successive samples of the request agree
and the slave has written a request word since its own reset, so a request that the reset
dropped before it was taken is never performed, in any order of a stop of ``clk_adc``, the
reset and the restart. The ``clk_adc`` side also sends a level into ``clk_apb`` that is high
from the ``clk_adc`` edge after its synchronizer shows a request until the acknowledge falls,
and during its own reset. The slave, after its reset, raises no request until it sees both
that level and the acknowledge low, so the acknowledge of a command taken before the reset is
never taken for a later request. One coincidence is not covered: if ``clk_adc`` restarts after
a stop so that one of its edges falls within a flip-flop's setup and hold window of the
``clk_apb`` edge at which the reset clears the request word, the ``clk_adc`` side may take a
command with mixed bits, or stay busy until ``rst_adc_n`` is asserted, with every transfer
meanwhile ending with PSLVERR.

After either reset rises, a transfer whose setup phase begins after the third rising edge of
``clk_apb`` that follows the release is performed normally while ``clk_adc`` runs (a stopped
``clk_adc`` is in "Requests that meet"). One that begins earlier may still see the reset through
its synchronizer, and then ends with PSLVERR and writes nothing.

Minimum widths: ``rst_adc_n`` low for 4 ``clk_apb`` cycles and 4 ``clk_adc`` cycles;
``apb_presetn`` low for 2 ``clk_apb`` cycles. Release both synchronously to their clock; the
four instances must see ``rst_adc_n`` rise before the same ``clk_adc`` edge.
