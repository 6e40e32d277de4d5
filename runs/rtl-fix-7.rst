rtl-fix-7: clock gates for the frame pointers and the window loads
==================================================================

Sign-off's power at the workload of release 1.2 was 4.18 mW against the goal of 3.5 mW. Its
power engine gives about 5 uW to a free flip-flop whose data holds (``runs/power-2.rst``), so
the 167 flip-flops that rtl-fix-6 left on the free clock cost about 0.8 mW. A layout estimate
of the new clock trunk puts 0.52 of its 1.70 mW into the trees that reach them ahead of the
gates. Two groups among them load under early conditions: the frame pointers of ``u_inbuf``
(34 flip-flops) and the window-load registers of ``u_seq`` (17).

Change
------

- ``rtl/inbuf.sv``: each frame pointer runs behind a ``clock_gate`` of its own
  (``u_link_pointer_gate``, ``u_ref_pointer_gate``). The enable is the OR of a frame, a block
  event, a block take, the pointer's slip pulse, the crossing in reset while the core is out of
  reset, and ``units_reset_edge``. The crossing term is taken only out of core reset, because
  every core reset also asserts each crossing's core end, which would otherwise hold the gates
  open through a held reset.
- ``rtl/seq.sv``: the window-load registers (``load_pipe``, ``load_pipe_index``,
  ``load_pipe_part``, ``load_count``) run behind ``u_load_gate``. The enable is the OR of the
  five load phases, a nonzero ``load_pipe``, a nonzero ``load_count`` and
  ``units_reset_edge``. ``estimates_read`` stays on ``clk`` in an always block of its own.
- Every new gate has its test enable on ``scan_en``, and the registers keep their own load
  conditions behind it. ``doc/clock_gating.rst`` shows for each group that every register holds
  its value in every cycle in which the gate is closed.
- Two assertions. One in ``u_inbuf`` fails if either pointer has a position, base or slip
  pulse other than zero in the cycle after ``units_reset_edge``, which is the release. A first
  version that checked on the rise of ``rst_core_n`` fired on the first clock edge from random
  starts in which the reset began high. One in ``u_seq`` fails if ``load_read`` is set outside
  the load phases of the enable.
- ``rtl/comber_core.sv`` connects ``scan_en`` to both units and ``units_reset_edge`` to
  ``u_inbuf``. The input buffer harness (``tests/unit/ports_inbuf.sv``) drives the two new
  ports of ``u_inbuf``, with the gates open while the unit is in reset.

The gates are closed while the core is held in reset and open for its last two edges, as the
unit gates are.

Free flip-flops
---------------

Counted by ``make free-flops`` on the synthesized netlists of rtl-fix-6 and of this change:

=================  ===========  ===========
unit               rtl-fix-6    rtl-fix-7
=================  ===========  ===========
``u_seq``          47           30
``u_inbuf``        47           13
``u_host_port``    26           26
``u_regs``         15           15
``u_reset_ctrl``   12           12
``u_codec_rx``     6            6
``u_link_rx``      6            6
SRAM wrappers      8            8
total              167          116
=================  ===========  ===========

The 51 flip-flops of the two groups are all behind a gate, and no other flip-flop moved. With
the pointer gates alone, synthesis had put ``bin[2:0]`` of ``u_seq`` into a set too small to
gate (136 free, three more in ``u_seq``). With the window-load gate it has its bank gate again.

The netlist has 6,759 flip-flops as before, 225 clock gates against 222, and 48,668 cells
against 48,918. The synthesis estimate of the worst setup slack before repair is -4.045 ns
against -4.333 ns, on the lane paths (``v1_*``) that set it before. The new gates' enables
are not among the 20 worst endpoints of that estimate. At the 4.5 uW a bit of
``doc/clock_gating.rst`` the 51 flip-flops are worth about 0.23 mW, with a share of the tree
ahead of the gates. This is an estimate, and the power of the change is not measured.

Held reset
----------

``make held-reset`` on the two synthesized netlists, with the same command, gives these
toggles of the clock gate outputs over its window of 14,400 ``clk`` cycles with ``rst_n`` low:

==========================================  ===========  ===========
gate outputs                                rtl-fix-6    rtl-fix-7
==========================================  ===========  ===========
gates that toggle at all                    13 of 222    9 of 225
the three new gates, toggles each           --           0
==========================================  ===========  ===========

The four bank gates inside the pointers, whose enables are true while a crossing is in reset,
stop with the pointer gates. The 9 that still run are bank gates of ``u_inbuf`` (3),
``u_regs`` (5) and ``u_seq`` (1), each with 28,802 toggles.

Checks
------

All on this RTL and its synthesis (``make synth THREADS=4``), unless the row says otherwise.

=====================================================  ==========================================
run                                                    result
=====================================================  ==========================================
``make free-flops``                                    pass, 116 free on ``clk`` (table above)
sign-off ``--only design,bench``                       pass, 12 of 12 runs BENCH PASS, latency
                                                       828 cycles, LATENCY 750, block 6,859
sign-off ``--only mutants,coverage``                   pass, mutants 27 of 30 and 18 of 20 (as
                                                       release 1.2), lines 99.29% (2,251 of
                                                       2,267), branches 98.28% (970 of 987)
                                                       against 98.27% in release 1.2
sign-off ``--only gatesim`` on ``build/flow``          synthesized netlist: 12 of 12 tests pass
                                                       from three random starts and all ones;
                                                       final netlist: error, no layout
``make xcheck`` (RTL and synthesized netlist)          pass, 0 of 4,576 samples unknown on both
``make unit-tests``                                    pass (datapath, prediction-error unit,
                                                       five port harnesses)
``make random-starts`` (``test=workload`` and          24 of 24 pass
``test=core_reset`` from 12 random starts)
the same on a copy without the window                  12 of 24 fail, from starts 2, 7, 8, 9, 10
(``units_reset_edge`` high in test mode alone)         and 12, as in rtl-fix-6
``test=workload`` from the 12 starts on a copy whose   6 of 12 fail, from the same starts, each
pointer gates are closed in reset with no window       on the pointer assertion
``test=workload`` from start 1 on a copy without       fail, the load assertion fired 16 times
``PH_LOAD_EW`` in ``load_phase``
``make held-reset`` on the synthesized netlist         pass, 8 of 8 SRAMs without a clock edge
(``HELD_RESET_NETLIST``)                               or enable, 14,516 ``clk`` cycles
=====================================================  ==========================================

From each of its six failing starts the copy with shut pointer gates stopped on the pointer
assertion at 141 ns, the first cycle out of reset. The pointers had kept their random state
through the reset, and from start 2 a false slip then set ``IRQ_STATUS`` bit 2::

    ERROR at 671.385 us: IRQ_STATUS after block 0: register 0x04 reads 0x0005, expected 0x0001 (mask 0x000f)

A further copy, run on the RTL of the pointer gates alone (before the window-load gate), had
only ``units_reset_edge`` taken off the pointer enables. It passed from all 12 starts on both
tests. A random start clears the pointers there when ``rst_core_n`` starts high and falls, or
when a pointer input (a frame, a take, a slip pulse) starts high and opens the gate for an
edge in reset. The window is needed in a start where neither happens, and those 12 starts held
none.

Not run
-------

- The layout, static timing (the gating checks of the three new gates), the equivalence check
  and sign-off's checks of the final netlist, among them gatesim on it.
- ``make held-reset-power``, ``make scan-shift``, ``make scan-capture`` and ``make
  fault-coverage``, which need the final netlist. The floorplan check's count of gates on
  ``scan_en`` will include the three new gates.
- The power of the workload with this change. The figures above are estimates.
