rtl-fix-4: crossing resets on clk, and gates at the SRAMs
=========================================================

Both changes serve the release 1.1 power goal (at most 5.0 mW at the workload), against
sign-off's power report of release 1.0 (16.51 mW, 9.99 mW of it in flip-flop clock pins and
6.13 mW in the clock tree).

Crossing resets
---------------

After rtl-fix-3, about 360 bits on ``clk`` still had no gate: the input buffers' frame data,
entries and pointers, the receivers' slot registers, ``next_triple`` and the slip counters.
Synthesis named their enables untimed. A small case in synthesis showed the cause. A register
whose enable is read from a flip-flop with an untimed asynchronous reset gets no gate, and the
core end of each crossing (``u_codec_xing_sync`` and the others) was cleared by its port end,
a reset from the bit-clock domain.

The core end now asserts from the same requests as the port end (``rst_n`` and the soft
resets, both on ``clk``) and takes the port end's release into its first stage as data, so it
still releases two ``clk`` edges after the port end. ``reset_sync`` has a ``ready`` input for
this, tied high on the other eight synchronizers. What each reset clears, and when, is
unchanged.

=========================================  ==========  ==========
Synthesis of                               before      after
=========================================  ==========  ==========
Bits behind gates (SEQ-011)                4,529       4,977
Enables named late or untimed              140         7
Free flip-flops on ``clk``                 535         157
=========================================  ==========  ==========

SRAM wrappers
-------------

Each wrapper now has two gates. ``u_macro_gate`` passes the macro's clock only in a cycle with
an access (``ce``), and ``u_read_gate`` clocks the read-data register only in the cycle after a
read, which synthesis had split over eight gates of its own. The kit's Liberty gives the macro
no clock power in a cycle without ``A_MEN``, so the first gate saves little in sign-off's figure
(0.043 mW for the eight macros against 0.058 on gate-4), and the clock tree builds the early
SRAM branch through it as before (``make clock-tree-report``). rtl-fix-3 had left this gate out
after a synthesis estimate; the layout showed no loss of slack from it.

Chip enables in reset
---------------------

The review of release 1.1 (G1 in ``doc/design_review.rst``) found that a held core reset kept
all eight macros clocked and writing: the sequencer's reset state is the memory clear, whose
arbitration holds every chip enable high, so the new macro gates never closed. The chip
enables are now cut while ``rst_core_n`` is low, at the SRAM instances in ``comber_core``. The
arbitration is unchanged, so after the release the clear writes every word in the same cycles
as before. On the layout of this RTL (gate-6, the flow at 6 threads and a partial sign-off run)
the workload drew 4.239 mW, against 4.627 on gate-5. Most of that difference comes from
synthesis, whose choices moved with the change (197 gates for 4,562 bits against 181 for
4,483), since the workload holds the core in reset only at its start. The power of a held
reset was not measured, because sign-off's power runs the workload alone.

Checks
------

On the RTL of 312f9e6, and again of 66a301f, the sign-off bench passed (19 of 19, latency 828 and 771 cycles,
``LATENCY`` 750, block 6,859 cycles, SPI read margin 38). ``make unit-tests`` passed after the
wrapper harness took the new ``ready`` input; it now checks that the release waits for
``ready``, and fails under ``+wrong``. ``make xcheck`` passed on the RTL and the netlist with
the crossing change. The crossings check of sign-off passed on the layouts gate-2 to gate-5
(11 of 11 items).
