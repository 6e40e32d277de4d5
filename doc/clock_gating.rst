Clock gating
============

Most of the core holds still for most of a block. The block's work takes 6,859 of its 57,600
cycles, and a flip-flop that takes the clock in a cycle in which it holds costs about 4.5 uW,
against 0.1 to 0.3 uW behind a gate. We gate at two levels:

- Unit gates. A ``clock_gate`` instance in ``rtl/comber_core.sv`` (or inside the unit) stops the
  clock of a whole unit while it idles. Its enable comes from flip-flops of ``u_seq`` through at
  most a compare and an OR, because the gate sits high in the tree.
- Bank gates. Synthesis turns every register group that loads under an enable into a latch gate
  (``sg13g2_slgcp_1``) for that group. Behind a unit gate these sit one level deeper, so the upper
  tree stops with the unit.

Every gate's test enable is joined to ``scan_en`` in layout, so scan shift clocks every flop.
The enable of a unit gate includes the unit's reset (``!rst_n``), as the existing gates do.

A register group is given a load condition only where it holds the same value as before in
every cycle in which anything reads it. Every change below was checked against that rule, and
the bench, the unit harnesses and the four-state reset check pass on it.

Figures are from ``make synth`` and a count of the synthesized netlist's flip-flops whose clock
pin is driven by ``clk`` with no gate in between ("free").

======================  ===========  ===========
Unit                    Free before  Free after
======================  ===========  ===========
``u_seq``               348          62
``u_inbuf``             245          225
``u_host_port``         144          91
``u_regs``              63           63
``u_sub``               44           0
``u_codec_rx``          38           38
``u_link_rx``           38           38
``u_reset_ctrl``        10           10
SRAM wrappers (8)       8            8
Total                   938          535
======================  ===========  ===========

Before is the RTL of release 1.0 with gate inference on (commit 7a27419), after is this
branch. Synthesis reports 813 gates for 4,529 bits, against 746 for 4,138.

Units behind a unit gate
------------------------

=================  =====  ==============================================  =====================
Unit               Bits   Enable                                          Gate
=================  =====  ==============================================  =====================
``u_lane0..2``     782    ``lane_enable``: an operation issued or in      ``u_lane*_gate``
                   each   flight, or ``PH_STEP``
``u_step``         156    ``lane_enable``                                 ``u_step_gate``
``u_xform``        1,024  ``xform_enable``: an operation in flight, a     ``u_xform_gate``
                          transform-buffer load or clear
``u_bf``           199    ``bf_enable``: ``PH_BEAM``, ``PH_IFFT_BEAM``,   ``u_bf_gate``
                          ``PH_OUTPUT``
``u_pem``          617    start, busy or power done                       ``u_pem/u_clock_gate``
``u_sub``          274    ``sub_enable``: ``PH_SUB``                      ``u_sub_gate`` (new)
=================  =====  ==============================================  =====================

The subtractor's gate is new. Its enable is the sequencer's phase register compared with
``PH_SUB``. It covers every load of the unit for these reasons:

- ``sub_start`` is set one cycle after ``PH_SUB`` begins, and the codec pairs are requested at
  the same point (``read_mic``), so nothing reaches the unit before the phase.
- ``PH_SUB`` cannot end before ``pem_started``, which is set by the unit's ``done``. ``done`` is a
  one-cycle pulse at the end of the drain after the last pair, so when the phase ends
  ``computing``, ``writing``, ``rear_pending`` and ``done`` are all low and the indices have
  settled. The gate is still open in the cycle in which ``done`` falls.
- An assertion in ``u_seq`` fails if ``sub_start``, a codec pair, a history write or ``done``
  appears outside ``PH_SUB``.

Sequencer
---------

==============================  =====  =================================  ===================
Registers                       Bits   Loads in                           Gate
==============================  =====  =================================  ===================
``pipe`` (all but step, path)   266    an operation issued or in flight   bank, ``pipe_busy``
``pipe`` step and path          23     every cycle                        none
``count``                       10     every phase but ``PH_IDLE``        bank
``load_pipe_index``, ``_part``  10     behind a window load               bank
``cycle_count``                 16     while busy                         bank
block state, copy and latency   96     their events                       bank
registers
control pulses and states       39     every cycle, or under a late       none
                                       enable
==============================  =====  =================================  ===================

The operation pipeline shifts only while ``pipe_busy`` is true (the issued operation or any
stage valid). Every field of an empty operation except ``step`` and ``path`` is zero, so holding
an empty pipeline is the same as shifting it. An empty operation's ``step`` and ``path`` follow
``bin`` and ``path``, and ``exe_path`` reaches the lanes' first stage in ``PH_STEP``, so these
fields still shift in every cycle.

``count`` holds in ``PH_IDLE``, where nothing reads it, and a block start clears it.

The sequencer has no unit gate. Between blocks it serves register accesses to the weights, the
commit copy, the end of the predictor fit and the next block's start, and an enable that covers
all of them would be the OR of most of its inputs, several of them late.

Input buffers
-------------

=================================  =====  ===============================  ==========================
Registers                          Bits   Loads in                         Gate
=================================  =====  ===============================  ==========================
``previous``                       64     behind a read word               bank
``issued_signal``, ``_word``,      20     while reading, behind stage 0    bank (new)
``_lanes``
``taken_*`` of both pointers       36     block take                       bank
``latency_start_age``              16     every cycle until it saturates   bank
``mic_data``, ``link_data``,       95     frame arrival                    none, untimed enable
``ref_data`` and entries
frame pointers (write, read,       92     frame arrival or block event     none, untimed enable
waiting, fill, filled)
pending flags, read control,       22     every cycle, or under an         none
``codec_position``                        untimed or late enable
``waiting_age``                    16     every cycle                      none
=================================  =====  ===============================  ==========================

The frame data, entries and pointers already load under enables, and synthesis counts them
among its late or untimed enables. What these enables share is that they come from flip-flops
cleared by a crossing reset (``xing_codec_n``, ``xing_link_n``, ``xing_host_n``), which is
released from the port's bit-clock domain. In trial builds, ``mic_data`` got a gate once its
enable came from ``u_seq`` alone, and ``next_triple`` got none with its enable moved to another
flip-flop of the host crossing (``request_seen``).

The unit has no unit gate, since ``waiting_age`` and ``latency_start_age`` count in every cycle
and frames arrive at any time.

Host port, core side
--------------------

=================================  =====  ===============================  ==========================
Registers                          Bits   Loads in                         Gate
=================================  =====  ===============================  ==========================
``first_triple``                   48     sample 0 of a block's output     bank
``write_triple``,                  53     every output triple              bank (new)
``write_index``, ``write_bank``
``next_triple``                    48     a transmitter read               none, untimed enable
``u_ref_rx/slot0``                 16     a reference frame                none, untimed enable
request, slip and reference        27     every cycle                      none
crossings and their state
=================================  =====  ===============================  ==========================

The held triple loaded under the memory grant, which is too late for a gate. It now loads with
every triple (``out_we``). It is read only while ``write_pending`` is set, and that is set only
in a cycle that also loads it.

The unit has no unit gate, because its synchronizers and edge detectors must see every cycle.

Registers
---------

``u_regs`` is unchanged. Its configuration, weight port, request and count registers (192 bits)
have bank gates. The slip counters (48 bits) are cleared while a port is in reset, and that
term of their enable is untimed like the input buffers' frame enables. A form that clocks a
counter only while it is nonzero or counts was tried, and synthesis still kept the clear in the
enable, so it was not kept. The unit has no unit gate, because its request synchronizer and
detector run in every cycle.

Receivers and the SPI target
----------------------------

The core end of each TDM receiver keeps ``slot0`` and ``slot1`` (32 bits, 16 for the reference)
under ``capture``. These are free for the same reason as the input buffers' frames. The bit-clock
sides of the receivers and the transmitter, and the SPI target on ``spi_sck``, are left as they
are, since their clocks run at 4 MHz and 20 MHz.

SRAM wrappers
-------------

The read-data register of each wrapper (64 or 32 bits) loads behind ``read_pending`` and has a
bank gate. The wrappers are otherwise unchanged:

- ``read_pending`` (1 bit each) is not given a load condition. Synthesis does not gate groups of
  one bit, so the netlist does not change with it.
- The macro clocks are not gated. The kit's Liberty gives zero clock power for a cycle without
  ``A_MEN``, and ``A_CLK`` is 3.8 fF, so a gate saves little more than a few flip-flops' clock
  pins. The chip enable is formed by the memory arbitration late in the cycle. In a trial build
  with a gate on each macro, 581 bits were free on ``clk`` against 535 without, and the slack
  estimate was 0.12 ns against 0.25 ns.

Running in every cycle
----------------------

These stay on the ungated clock by design.

==========================================================  =====
Registers (on ``clk`` unless named)                         Bits
==========================================================  =====
Reset synchronizers in ``u_reset_ctrl`` on ``clk``          10
Toggle synchronizers of the codec, link and reference       6
Request and slip synchronizers of ``u_host_port``           4
Request synchronizer of ``u_regs``                          2
``waiting_age`` (block wait timer)                          16
``latency_start_age`` (latency timer, bank gate open)       16
``cycle_count`` (block timer, gated only between blocks)    16
Receiver shift registers and bit counts (each bit clock)    22 each
SPI shift register (``spi_sck``)                            22
==========================================================  =====

Not done
--------

- The frame data and pointers of ``u_inbuf``, ``next_triple``, the receivers' slot registers and
  the slip counters (about 360 bits) wait on their enables being timed. This needs either the crossing resets to
  stop appearing on the enable paths in synthesis or instantiated gates for these groups.
- No power figure has been taken on this RTL. That needs the layout and sign-off's power run.
