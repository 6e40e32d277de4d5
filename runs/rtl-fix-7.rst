rtl-fix-7: clock gates for the frame pointers
=============================================

Sign-off's power at the workload of release 1.2 was 4.18 mW against the goal of 3.5 mW. Its
power engine gives about 5 uW to a free flip-flop whose data holds (``runs/power-2.rst``), so
the 167 flip-flops that rtl-fix-6 left on the free clock cost about 0.8 mW. A layout estimate
of the new clock trunk puts 0.52 of its 1.70 mW into the trees that reach them ahead of the
gates. The two frame pointers of ``u_inbuf`` held 34 of the 47 free flip-flops of that unit.

Change
------

- ``rtl/inbuf.sv``: each frame pointer runs behind a ``clock_gate`` of its own
  (``u_link_pointer_gate``, ``u_ref_pointer_gate``), with the test enable on ``scan_en``. The
  enable is the OR of a frame, a block event, a block take, the pointer's slip pulse, the
  crossing in reset while the core is out of reset, and ``units_reset_edge``. The registers
  keep their own load conditions behind it. ``doc/clock_gating.rst`` (Input buffers) shows
  that every register of a pointer holds its value in every cycle in which the gate is
  closed.
- The gates are closed while the core is held in reset and open for its last two edges, as
  the unit gates are. The crossing term is taken only out of core reset, because every core
  reset also asserts each crossing's core end, which would otherwise hold the gates open.
- An assertion in ``u_inbuf`` fails if either pointer has a position, base or slip pulse other
  than zero in the cycle after the reset edges. It is taken after ``units_reset_edge`` and
  not on the rise of ``rst_core_n``, because from a random start the reset can begin high, and
  a first version fired on the first clock edge.
- ``rtl/comber_core.sv`` connects ``scan_en`` and ``units_reset_edge`` to ``u_inbuf``, and the
  input buffer harness (``tests/unit/ports_inbuf.sv``) drives the two new ports, with the gates
  open while the unit is in reset.

Free flip-flops
---------------

Counted by ``make free-flops`` on the synthesized netlists of rtl-fix-6 and of this change:

=================  ===========  ===========
unit               rtl-fix-6    rtl-fix-7
=================  ===========  ===========
``u_seq``          47           50
``u_inbuf``        47           13
``u_host_port``    26           26
``u_regs``         15           15
``u_reset_ctrl``   12           12
``u_codec_rx``     6            6
``u_link_rx``      6            6
SRAM wrappers      8            8
total              167          136
=================  ===========  ===========

Every one of the 34 pointer flip-flops is now behind a gate. The sequencer gained three,
because synthesis put ``bin[2:0]``, which had a bank gate of its own in rtl-fix-6, into a set
too small to gate. Its log reports 197 inferred gates for 4,611 bits and 119 bits left in small
sets, against 198 gates for 4,614 bits and 116 bits in rtl-fix-6.

The netlist has 6,759 flip-flops as before, 223 clock gates against 222, and 48,611 cells
against 48,918. At 4.5 uW a bit, the mean used in ``doc/clock_gating.rst``, the 31 fewer free
flip-flops are worth about 0.14 mW, with a share of the tree ahead of the gates. This is an
estimate. The power of the change is not measured.

Held reset
----------

``make held-reset`` on the two synthesized netlists, with the same command, gives these
toggles of the clock gate outputs over its window of 14,400 ``clk`` cycles with ``rst_n`` low:

==========================================  ===========  ===========
gate outputs                                rtl-fix-6    rtl-fix-7
==========================================  ===========  ===========
gates that toggle at all                    13 of 222    9 of 223
the two pointer gates, toggles each         --           0
==========================================  ===========  ===========

The four bank gates inside the pointers, whose enables are true while a crossing is in reset,
stop with the pointer gates. The 9 that still run are bank gates of ``u_inbuf`` (3),
``u_regs`` (5) and ``u_seq`` (1).

Checks
------

All on this RTL and its synthesis (``make synth THREADS=4``), unless the row says otherwise.

=====================================================  ==========================================
run                                                    result
=====================================================  ==========================================
``make free-flops``                                    pass, 136 free on ``clk`` (table above)
sign-off ``--only design,bench``                       pass, 12 of 12 runs BENCH PASS, latency
                                                       828 cycles, LATENCY 750, block 6,859
sign-off ``--only mutants,coverage``                   pass, mutants 27 of 30 and 18 of 20 (as
                                                       release 1.2), lines 99.29%, branches
                                                       98.27%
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
pointer gates are closed in reset with no window       with the pointer assertion
``make held-reset`` on the synthesized netlist         pass, 8 of 8 SRAMs without a clock edge
(``HELD_RESET_NETLIST``)                               or enable, 14,516 ``clk`` cycles
=====================================================  ==========================================

From each of the six failing starts the copy with shut pointer gates stopped on the pointer
assertion at 141 ns, the first cycle out of reset. The pointers had kept their random state
through the reset, and from start 2 a false slip then set ``IRQ_STATUS`` bit 2::

    ERROR at 671.385 us: IRQ_STATUS after block 0: register 0x04 reads 0x0005, expected 0x0001 (mask 0x000f)

A third copy, with only ``units_reset_edge`` taken off the pointer enables, passed from all 12
starts on both tests. A random start clears its pointers when ``rst_core_n`` starts high and
falls, or when a pointer input (a frame, a take, a slip pulse) starts high and opens the gate
for an edge in reset. The window is needed in a start where neither happens, and the 12 starts
held none.

Not run
-------

- The layout, static timing (the gating checks of the two pointer gates), the equivalence
  check and sign-off's checks of the final netlist, among them gatesim on it.
- ``make held-reset-power``, ``make scan-shift``, ``make scan-capture`` and ``make
  fault-coverage``, which need the final netlist. The floorplan check's count of gates on
  ``scan_en`` will include the two new gates.
- The power of the workload with this change. The figures above are estimates.
