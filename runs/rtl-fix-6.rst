rtl-fix-6: unit clock gates closed in reset
===========================================

A core held in reset by ``rst_n`` drew 11.18 mW at the typical corner, 2.6 times the workload
figure, and 6.30 mW of it in the three lanes (``runs/power-2.rst``). The sequencer held the
gates of the lanes, ``u_step``, ``u_xform``, ``u_bf`` and ``u_sub`` open while ``rst_core_n``
was low (``|| !rst_n`` in each enable of ``rtl/seq.sv``), and ``u_pem`` did the same in its own
gate (``| ~rst_n``). They were open because a flip-flop of the RTL takes its asynchronous reset
only on a falling reset or on a clock edge while the reset is low. From a random start in a
two-state simulation a reset line can start low and never fall, and the units behind closed
gates were then never cleared.

Change
------

- ``rtl/reset_ctrl.sv``: the AND of ``u_regs_sync`` and ``u_core_soft_sync`` goes through one
  more synchronizer, ``u_core_sync``, whose output is ``rst_core_n``. The new output
  ``units_reset_edge`` is high while the AND is high and ``rst_core_n`` is still low, which is
  the last two cycles of every core reset. In test mode all three synchronizers are bypassed,
  and ``units_reset_edge`` is high while ``rst_n`` is low, as the old enables were.
- ``rtl/seq.sv`` and ``rtl/pem.sv``: ``units_reset_edge`` replaces ``!rst_n`` in the five unit
  enables. The gates are closed in a held reset, and every gated flip-flop takes two edges with
  its reset asserted at the end of it. The second edge releases the reset, as for every
  flip-flop on the free clock, and the next edge through a gate comes from the sequencer's
  enables, which are low in the memory clear.
- ``rtl/seq.sv``: the ``step`` and ``path`` fields of the operation pipeline shift only while a
  stage differs from the one before it (``pipe_moving``). When all stages are equal, shifting
  gives the same values, so the enable changes no value. Synthesis puts the 23 bits behind a
  bank gate, and they hold between blocks and in reset.
- ``scripts/count_free_flops.py`` and ``make free-flops`` count the flip-flops whose clock pin
  reaches a clock pad through buffers, inverters and clock muxes alone, by unit and by the pads
  reached. It stops with ``FAIL`` on any other cell in a clock path. A copy of the netlist with
  an ``and2`` in the clock of ``u_regs/irq`` failed as expected.

The core now leaves reset on the fourth ``clk`` edge after its release, two edges later than
before. Nothing at the pins follows the core's release to the cycle: ``STATUS`` reads the core
in reset until the 512-cycle memory clear has ended, and an SPI access takes more than 100
``clk`` cycles. The interface's release rule now names the fourth edge.

A first version released only the gated units, through a synchronizer of their own, two edges
after the rest of the core. It passed the sign-off bench, but from 7 of 12 random start states
the simulator exited 1 after ``BENCH PASS``. In the run that we read (seed 3) the subtractor's
outputs were still random in the two cycles after the sequencer's release, and the sequencer's
assertion fired::

    ERROR: rtl/seq.sv:1074: subtractor active outside PH_SUB
           Time: 115010  Scope: comber_afc_tb.dut.u_core.u_seq

Holding the whole core for the window removed that (``make random-starts`` below). Taking the
window from the first stage of ``u_regs_sync``, before its release, was not tried, because
sign-off's crossing check wants a synchronizer's first stage to drive the second alone.

Free flip-flops
---------------

Counted by ``make free-flops`` on the synthesized netlist, flip-flops whose clock pin reaches
the ``clk`` pad with no clock gate between:

=================  =================  ===========
unit               release 1.2        rtl-fix-6
=================  =================  ===========
``u_seq``          70                 47
``u_inbuf``        47                 47
``u_host_port``    26                 26
``u_regs``         15                 15
``u_reset_ctrl``   10                 12
``u_codec_rx``     6                  6
``u_link_rx``      6                  6
SRAM wrappers      8                  8
total              188                167
=================  =================  ===========

A further 334 flip-flops reach ``clk`` only through a clock mux (bit-clock ports, port-end
reset synchronizers and the SPI target), so 522 and 501 in all. The netlist has 6,759
flip-flops against 6,748, since the pipeline compare now reads nine bits that synthesis had
removed as unread, and 48,918 cells against 48,718. The synthesis estimate of the worst
setup slack, before any repair, moved from -4.107 to -4.333 ns, on the same lane paths
(``v1_*`` of a lane) that set it in release 1.2. The reasons for the 167 are in
``doc/clock_gating.rst``.

Checks
------

All on this RTL and its synthesis (``make synth THREADS=4``), unless the row says otherwise.

=====================================================  ==========================================
run                                                    result
=====================================================  ==========================================
sign-off ``--only design,bench``                       pass, 12 of 12 runs BENCH PASS, latency
                                                       828 cycles, LATENCY 750, block 6,859
sign-off ``--only mutants,coverage``                   pass, mutants 27 of 30 and 18 of 20 (as
                                                       release 1.2), lines 99.29%, branches
                                                       98.27%
sign-off ``--only gatesim`` on ``build/flow``          synthesized netlist: 12 of 12 runs pass
                                                       from three random starts and all ones;
                                                       final netlist: error, no layout
``make xcheck`` (RTL and synthesized netlist)          pass, 0 of 4,576 samples unknown on both
``make unit-tests``                                    pass (datapath, prediction-error unit,
                                                       five port harnesses)
``make random-starts`` (``test=workload`` and          24 of 24 pass
``test=core_reset`` on the RTL from 12 random starts)
the same on a copy without the window                  12 of 24 fail, from starts 2, 7, 8, 9, 10
(``RANDOM_RTL``)                                       and 12
sign-off ``--only gatesim`` on that copy's synthesis   12 of 12 runs pass on the synthesized
                                                       netlist
``make held-reset`` on the synthesized netlist         pass, 8 of 8 SRAMs without a clock edge
(``HELD_RESET_NETLIST``)                               or enable, 14,516 ``clk`` cycles
=====================================================  ==========================================

``make random-starts`` takes every flip-flop of ``comber_afc`` at random, with the kit's cell
and SRAM models, and a run passes when the simulator exits 0 with ``BENCH PASS``. The copy
without the window keeps the gates closed for the whole reset in the functional mode. Its
units kept their random state, and the runs failed like this (start 2 and start 7)::

    ERROR at 654.219 us: LATENCY is 0 core cycles, expected 750 to 755
    ERROR at 669.635 us: COMMIT after block 0: register 0x0c reads 0x0001, expected 0x0000 (mask 0x0001)
    ERROR at 183.489 us: latency: host frame 21, loaded 1024.1 core cycles after the capture of block 0, does not start its output (z 49ef e_f 0001 e_r ffda, expected z 0114 e_f 0001 e_r ffda)

Sign-off's gatesim did not tell that copy from the design on its synthesized netlist, so
``make random-starts`` is the check that covers the window.

Held reset
----------

The activity file of the held-reset run gives the toggles of each clock gate's output over
its 125 us window (14,400 ``clk`` cycles, ``rst_n`` low). We read it for the synthesized
netlists of release 1.2 and of this change, each run with the same command:

==========================================  ===========  ===========
gate outputs                                release 1.2  rtl-fix-6
==========================================  ===========  ===========
the eight unit gates, toggles each          28,802       0
gates that toggle at all                    22 of 221    13 of 222
==========================================  ===========  ===========

The 13 that still run are bank gates of ``u_inbuf`` (7), ``u_regs`` (5) and ``u_seq`` (1),
whose enables are true in reset. They and the free flip-flops are what a held reset still
clocks behind the tree, with the tree ahead of the gates.

Not run
-------

- The layout, static timing (the gating checks of the five unit gates now see
  ``units_reset_edge``), the equivalence check and sign-off's checks of the final netlist,
  among them gatesim on it and the crossing check of ``u_core_sync``.
- ``make held-reset``, ``make held-reset-power``, ``make scan-shift``, ``make scan-capture``
  and ``make fault-coverage``, which need the final netlist. The power of a held reset is
  therefore not yet measured.
- The mutant proofs and miters of ``u_pem`` (``make mutant-proofs``, ``make mutant-miters``),
  where the new input ``reset_edge`` of ``pem`` is left free.
