Clock gating
============

Most of the core holds still for most of a block. The block's work takes 6,859 of its 57,600
cycles. A flip-flop that takes the clock in a cycle in which it holds costs about 4.5 uW at the
typical corner, against 0.1 to 0.3 uW behind a gate, and the clock tree that reaches it costs as
much again. We gate at two levels:

- Unit gates. A ``clock_gate`` instance stops the clock of a whole unit or SRAM while it idles.
  A unit's enable comes from flip-flops through at most a compare and an OR, because the gate
  sits high in the tree. An SRAM's macro gate takes the arbitrated chip enable, which comes
  late in the cycle, and its gating check is timed like any other (sign-off's slack check
  includes the gating checks).
- Bank gates. Synthesis turns each register group that loads under an enable into a latch gate
  (``sg13g2_slgcp_1``). It runs with a weight on power, which lets it share one gate among
  small sets with their enables joined (each set then keeps its multiplexer), so that the tree
  reaches fewer gates. Behind a unit gate these sit one level deeper, and the upper tree stops
  with the unit.

Every gate's test enable is on ``scan_en``. Synthesis ties the test enable of the gates that it
adds low, and the scan-flop stage of the layout (``flow/scan_swap.tcl``) joins it to
``scan_en``. The floorplan check counts the gates that ``scan_en`` reaches.

A register group is given a load condition only where it holds the same value as before in
every cycle in which anything reads it.

The table counts the flip-flops of each synthesized netlist whose clock pin reaches the
``clk`` pad through buffers, inverters and clock muxes with no gate in between ("free"). The
last five columns come from ``make free-flops`` (``scripts/count_free_flops.py``) on the
synthesis of release 1.2, of the RTL of ``runs/rtl-fix-6.rst`` and ``runs/rtl-fix-7.rst``, and
of releases 1.6 and 1.7 (``runs/rtl-fix-9.rst``, ``runs/rtl-fix-10.rst``).
The 1.0 and 1.1 columns were counted by an earlier script on those release builds, and the 1.2
count agrees with the 1.1 column unit by unit.

=======================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Unit                     Free, 1.0    Free, 1.1    Free, 1.2    rtl-fix-6    rtl-fix-7    1.6          1.7
=======================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
``u_seq``                460          70           70           47           30           29           29
``u_inbuf``              361          47           47           47           13           13           13
``u_host_port``          192          26           26           26           26           36           43
``u_regs``               255          15           15           15           15           15           15
``u_sub``                274          0            0            0            0            0            0
``u_codec_rx``           38           6            6            6            6            6            6
``u_link_rx``            38           6            6            6            6            6            6
``u_reset_ctrl``         10           10           10           12           12           12           12
SRAM wrappers (8)        424          8            8            8            8            8            8
Total                    2,052        188          188          167          116          125          132
=======================  ===========  ===========  ===========  ===========  ===========  ===========  ===========

In the rtl-fix-7 column the two frame pointers of ``u_inbuf`` (34 flip-flops) and the
window-load registers of ``u_seq`` (17) are behind gates of their own. Release 1.6 adds ten
free flip-flops in ``u_host_port`` for the two-bit publish and taken counts, the bank counts
and the crossing that returns the transmitter's taken count. In release 1.7 the bank counts
are gone and synthesis gates the three-bit taken count. The publish count has three bits,
and the transmitter's synchronized count returns through a synchronizer and two more flops a
bit, which adds 12 free flip-flops.

A further 339 flip-flops reach ``clk`` only through a clock mux, so they take it in shift
alone (release 1.7). They are the bit-clock sides of the receivers and the transmitter (270),
the port ends of the reset synchronizers (12) and the SPI target (57). A count that includes
them gives 522 on release 1.2, which is the figure of ``runs/fault-coverage-1.rst``.

The 1.0 column counts the release 1.0 netlist, whose seven unit gates already stopped the
lanes, ``u_step``, ``u_xform``, ``u_pem`` and ``u_bf`` (4,342 flip-flops on ``clk``). Synthesis
reports 197 gates for 4,562 bits, and the tree's root reaches 79 gates: the eight unit gates,
the sixteen gates of the SRAM wrappers, and 55 bank gates of the units that have no unit gate.


What synthesis needs to gate
----------------------------

Synthesis keeps the multiplexer of an enable, and makes no gate, where the enable's register or
the register that it is read from has a reset that synthesis cannot time. Two things caused
that here.

- ``rst_n`` has a setup bound in the constraints (``set_max_delay``), and ``test_mode`` had no
  input delay. Every reset synchronizer's test-mode bypass reaches its domain from one of them,
  so no register with a reset was gated. ``test_mode`` now has an input delay on ``clk``
  (it is held by case analysis in both modes), and the synthesis script drops the bound on
  ``rst_n`` for synthesis alone, which times it as a plain input on ``clk``.
- The core end of each crossing (``u_codec_xing_sync`` and the others) was cleared by its port
  end, from the bit-clock domain. It now asserts from the same requests as the port end
  (``rst_n`` and the soft resets, on ``clk``) and takes the port end's release into its first
  stage as data, two ``clk`` edges before it leaves reset, as before.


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
``u_sub``          274    ``sub_enable``: ``PH_SUB``                      ``u_sub_gate``
SRAM macro         --     ``ce``, the cycle of an access                  ``u_*_ram/u_macro_gate``
SRAM read data     64/32  ``read_pending``, the cycle after a read        ``u_*_ram/u_read_gate``
=================  =====  ==============================================  =====================

The gates of the lanes, ``u_step``, ``u_xform``, ``u_pem``, ``u_bf`` and ``u_sub``, the
window-load gate of ``u_seq`` (see `Sequencer`_) and the two pointer gates of ``u_inbuf`` (see
`Input buffers`_) are closed while the core is held in reset, and open for the last two ``clk``
edges of every core reset (``units_reset_edge`` from ``u_reset_ctrl``):

- The AND of the register and core soft-reset synchronizers goes through one more
  synchronizer, ``u_core_sync``, whose output is ``rst_core_n``. The window is the two cycles
  in which the AND is high and ``rst_core_n`` is still low.
- Every gated flip-flop therefore takes two clock edges with its reset asserted, and the reset
  is released by the second of them, as for any flip-flop on the free clock. The first edge
  that the gate passes out of reset comes from the sequencer's enables, which are all low in
  the memory clear.
- In test mode the synchronizers are bypassed and the gates stay open while ``rst_n`` is low,
  as in release 1.2. ``scan_en`` opens every gate in shift with ``rst_n`` held or released.

The edges in reset matter only to simulation. In silicon the flip-flops clear on the level of
the reset, but in a two-state simulation from a random start a reset line that starts low never
falls, and a flip-flop behind a closed gate then keeps its random state. ``make
random-starts`` runs the testbench on the RTL from 12 random start states. A copy without the
window failed from 6 of them, and the design passed from all 12 (``runs/rtl-fix-6.rst``).

The SRAM gates are closed in reset, because the chip enables are cut while ``rst_core_n`` is
low. The memory clear would otherwise hold them high from the reset state and write all eight
macros in every cycle of a held reset.

The subtractor's gate opens only in ``PH_SUB``. It covers every load of the unit for these
reasons:

- ``sub_start`` is set one cycle after ``PH_SUB`` begins, and the codec pairs are requested at
  the same point (``read_mic``), so nothing reaches the unit before the phase.
- ``PH_SUB`` cannot end before ``pem_started``, which is set by the unit's ``done``. ``done`` is a
  one-cycle pulse at the end of the drain after the last pair, so when the phase ends
  ``computing``, ``writing``, ``rear_pending`` and ``done`` are all low and the indices have
  settled. The gate is still open in the cycle in which ``done`` falls.
- An assertion in ``u_seq`` fails if ``sub_start``, a codec pair, a history write or ``done``
  appears outside ``PH_SUB``.

An SRAM takes a clock edge only in a cycle in which its chip enable is set, and does nothing in
any other cycle. The read-data register loads from the macro only in the cycle after a read, as
it did under its enable.


Sequencer
---------

==============================  =====  =================================  ===================
Registers                       Bits   Loads in                           Gate
==============================  =====  =================================  ===================
``pipe`` (all but step, path)   266    an operation issued or in flight   bank, ``pipe_busy``
``pipe`` step and path          23     a stage unlike the one before it   bank, ``pipe_moving``
``count``                       10     every phase but ``PH_IDLE``        bank
window-load registers           17     a load phase and the two cycles    ``u_load_gate``
                                       after it
``cycle_count``                 16     while busy                         bank
block state, copy and latency   96     their events                       bank or shared
registers
control pulses and states       39     every cycle, or under a late       none
                                       enable
==============================  =====  =================================  ===================

The operation pipeline shifts only while ``pipe_busy`` is true (the issued operation or any
stage valid). Every field of an empty operation except ``step`` and ``path`` is zero, so holding
an empty pipeline is the same as shifting it. An empty operation's ``step`` and ``path`` follow
``bin`` and ``path``, and ``exe_path`` reaches the lanes' first stage in ``PH_STEP``, so these
fields shift while any stage differs from the one before it (``pipe_moving``). Once every stage
equals the issued operation, holding is again the same as shifting, so the enable changes no
value. Between blocks and in reset they hold. ``count`` holds in ``PH_IDLE``, where nothing
reads it, and a block start clears it.

The window-load registers (``load_pipe``, ``load_pipe_index``, ``load_pipe_part`` and
``load_count``) were free until rtl-fix-7, because ``load_pipe`` shifts in every cycle and
synthesis found the others in sets too small to pay for a gate. They now run behind ``u_load_gate``, whose enable is the OR of ``load_phase``
(``PH_LOAD_IN``, ``PH_LOAD_CR``, ``PH_SUB``, ``PH_LOAD_UW`` or ``PH_LOAD_EW``), a nonzero
``load_pipe``, a nonzero ``load_count`` and ``units_reset_edge``. The gate covers every load,
because with it closed:

- ``load_read`` is low, since it is set only in the five load phases, so ``load_pipe`` shifts in
  a zero behind zeros and stage 0 of the index and part holds.
- ``load_pipe[0]`` is low, so stage 1 holds.
- The phase is not ``PH_SUB`` and ``load_count`` is already zero, so its clear changes nothing.

In a held reset the phase is ``PH_CLEAR`` and ``load_pipe`` and ``load_count`` are zero, so the
gate is closed until the window edges.

An assertion in ``u_seq`` fails if ``load_read`` is set outside ``load_phase``. A copy without
``PH_LOAD_EW`` in ``load_phase`` made it fire (``runs/rtl-fix-7.rst``).

The sequencer has no unit gate. Between blocks it serves register accesses to the weights, the
commit copy, the end of the predictor fit and the next block's start, and an enable that covers
all of them would be the OR of most of its inputs, several of them late.


Input buffers
-------------

=================================  =====  ===============================  ==========================
Registers                          Bits   Loads in                         Gate
=================================  =====  ===============================  ==========================
``previous``                       64     behind a read word               bank
``issued_signal``, ``_word``,      20     while reading, behind stage 0    bank
``_lanes``
``taken_*`` of both pointers       36     block take                       bank
``latency_start_age``              16     every cycle until it saturates   bank
``mic_data``, ``link_data``,       95     frame arrival                    bank
``ref_data`` and entries
frame pointers (write, read,       92     frame arrival or block event     pointer gate, then bank
waiting, fill, filled)                                                     for some
pending flags, read control,       22     every cycle, or under a late     none
``codec_position``                        enable
``waiting_age``                    16     every cycle                      bank
=================================  =====  ===============================  ==========================

The unit has no unit gate, since ``waiting_age`` and ``latency_start_age`` count in every cycle
and frames arrive at any time.

Each frame pointer (``u_link_pointer``, ``u_ref_pointer``) runs behind a gate of its own
(``u_link_pointer_gate``, ``u_ref_pointer_gate``). Before that, 17 of its bits were free,
because ``slip_pulse`` loads in every cycle and synthesis found the others in sets too small
for a bank gate.

The enable is the OR of these terms, each a flip-flop or a flip-flop through a gate or a
compare:

=============================================  ================================================
Term                                           Source
=============================================  ================================================
a frame (``valid``)                            ``valid`` of the receiver's core end
a block event (``block_event``)                codec write and ``codec_position[3:0] == 15``
a block take (``blk_take``)                    ``u_seq``
the pointer's own ``slip_pulse``               the pointer
the crossing in reset while the core is not    ``~ready & rst_n`` (``xing_*_n``, ``rst_core_n``)
the two core reset edges                       ``units_reset_edge``
=============================================  ================================================

The gate covers every load. With the core out of reset and the gate closed, ``ready`` is high
and ``valid``, ``block_event``, ``block_store`` (a block event that is kept), ``take`` and
``slip_pulse`` are low. In such a cycle:

- ``write_position`` and ``filled`` change only with ``!ready`` or ``valid``.
- ``first``, ``fresh``, ``written``, ``read_position`` and ``fill`` change only with ``!ready``,
  ``block_event`` or ``valid``.
- ``waiting_*`` load only with ``block_store``, and ``taken_*`` only with ``take``.
- ``slip_pulse`` takes a value that is zero without ``block_event``, and it is already zero.

Every register therefore keeps its value, and the pointer's outputs are unchanged. In reset
the registers are held by ``rst_core_n``. Every core reset also asserts each crossing's core
end, so the crossing term is taken only with ``rst_core_n`` high, or it would hold the gate
open through a held reset. The window edges clear the pointers in a two-state simulation, as
they do the units. An assertion in ``u_inbuf`` fails if either pointer leaves reset with a
position, base or slip pulse other than zero.


Host port, core side
--------------------

=================================  =====  ===============================  ==========================
Registers                          Bits   Loads in                         Gate
=================================  =====  ===============================  ==========================
``first_triple``                   384    a publish, sample 0 of the       bank
                                          block of each count
``block_first``                    48     sample 0 of each block           bank
``write_triple``,                  53     every output triple              bank
``write_index``, ``write_bank``
``next_triple``                    48     a transmitter read               bank
``u_ref_rx/slot0``                 16     a reference frame                bank
``taken_count``                    3      a returned take toggle           bank
the publish count, the request,    43     every cycle                      none
take, slip and reference
crossings, the returned count
and their state
=================================  =====  ===============================  ==========================

The held triple loaded under the memory grant, which is too late for a gate. It now loads with
every triple (``out_we``). It is read only while ``write_pending`` is set, and that is set only
in a cycle that also loads it.

The unit has no unit gate, because its synchronizers and edge detectors must see every cycle.


Registers, receivers and SPI
----------------------------

The configuration, weight port, request, count and slip registers of ``u_regs`` have bank gates.
The unit has no unit gate, because its request synchronizer and detector run in every cycle.

The core end of each TDM receiver keeps ``slot0`` and ``slot1`` under ``capture``, with a bank
gate. The bit-clock sides of the receivers and the transmitter, and the SPI target on
``spi_sck``, are left as they are, since their clocks run at 4.096 MHz and at most 20 MHz.


Running in every cycle
----------------------

These take the clock in every cycle. The cost is estimated at 4.5 uW a bit, the mean of an
ungated flip-flop in the power table of release 1.0.

=========================================================  =====  =======
Registers                                                  Bits   uW
=========================================================  =====  =======
Reset synchronizers in ``u_reset_ctrl``                    12     54
Toggle synchronizers and edge detectors of the crossings   36     162
into ``clk`` and of the register requests
SRAM wrappers' ``read_pending``                            8      36
Control flags, counts and pointers of ``u_seq``,           65     293
``u_inbuf``, ``u_host_port`` and ``u_regs`` left with
their multiplexers
Total                                                      121    545
=========================================================  =====  =======

These stay free for the following reasons:

- A synchronizer or edge detector must see every edge, in reset too, because a release or a
  toggle is seen only on an edge.
- ``read_pending`` is one flip-flop a wrapper, and a gate would cost about as much as the
  flip-flop that it stops.
- The control flags, counts and pointers load in every cycle, or under an enable that comes
  late in the cycle (a crossing's toggle, the memory grant), or in sets that synthesis found too
  small to pay for a gate.
- All of them hold still in a held reset. A gate closed in reset needs a window of edges
  before the release, as the unit, window-load and pointer gates have. On ``rst_core_n`` the same window
  can serve, but the remaining groups have no early enable to combine it with. On
  ``rst_regs_n`` (``u_regs``) the window would have to come from a synchronizer's first stage,
  which may drive nothing but the second.

The receivers' shift registers and bit counts run on their bit clocks, and the SPI shift
register on ``spi_sck``, in every cycle of those clocks.


Clock tree
----------

One tree runs from the ``clk`` pad. The library's ``default_max_fanout`` of 8 applies to every
output, clock nets and gate outputs included, so the tree builder clusters at most eight sinks
under a buffer, and a gate that drives more than eight flip-flops gets a tree of its own
behind it. From release 1.3 a planned trunk from the pad reaches the gates on the pad's net at
the centre of their loads, and the free flip-flops on taps of their own, and the balancing
delay stands behind the gates (``doc/plan.rst``, Clocking). The eight SRAM clock pins are
reached through their gates and clocked about 0.85 ns ahead of the flip-flops at the slow corner
for the macros' internal clock delay. ``make clock-tree-report`` lists each level of the built
tree with its cells and fanout, and the path to each SRAM clock pin, and ``make clock-network``
counts the cells, wire and power ahead of the gates and behind them (``runs/cts-2.rst``,
``runs/release-1.3.rst``).
