cts-2: a planned clock trunk ahead of the clock gates
=====================================================

Release 1.2 spends 2.1 mW of its 4.18 mW workload power in the 175 buffers and the wire ahead
of the clock gates. The tree builder balanced every gated subtree, and the SRAM pins' negative
latency, with delay placed ahead of the gates over the whole die, so ``clk`` passed ten buffers
(six of them buf_16) from the pad to ``u_regs/clockgate$_1``. We replaced the builder's upper
tree with a planned trunk and moved the balancing delay behind the gates.

Change
------

``flow/clock_trunk.tcl`` runs in the clock tree stage ahead of the tree builder and finds
everything by query: the pad on the ``clk`` port, the SRAMs, the centre band between the
northern and southern SRAMs, and the loads of the pad's net.

- Each clock gate on the pad's net (unit gates, the SRAM wrappers' gates and the bank gates of
  ungated units, 79 in all) is placed at the centre of the clock pins that it drives and
  legalized.
- A buf_16 riser climbs from the pad through the gap between ``u_coef_ram2`` and ``u_aux_ram``
  to the band at y = 1,151 um, and a buf_16 chain runs west and east along it, one buffer every
  500 um (five trunk buffers in all). The trunk nets get a non-default rule at double width on
  Metal4 and Metal5 and double spacing, and global routing keeps clock nets that reach no
  register on Metal4 and Metal5.
- Every trunk node has taps (buf_8): one beside a riser node, four around a band node (a
  quarter pitch west and east, near the band's north and south edges). Each load goes to the
  nearest tap. Gates, clock muxes and SRAM gates take one tap buffer, the free flip-flops of the
  same place a buf_4 of their own.
- The tree builder builds only the tap nets, the gate outputs, the clock mux outputs and the
  serial clocks' pad nets (``-clk_nets``). The free flip-flops' trees are built in a second
  call with buf_2 and buf_4 alone, since those flip-flops wait for the gated branches anyway.
- ``flow/clock_balance.tcl`` then balances at the slow corner, with each SRAM pin counted at
  its arrival plus 0.85 ns. Each round, a branch behind a gate, or a branch without a gate,
  that ends at least 0.15 ns before the latest sink gets delay on its highest such net. A wait
  of 1.0 ns or more takes a dlygate4sd3_1 with a buf_2 behind it, 0.55 ns a dlygate4sd1_1 with a
  buf_2, and less a buf_2. A delay that takes its branch past the latest sink by more than
  0.05 ns is removed, and the net gets the next smaller delay. Branches ahead of the gates that
  hold a gate get no delay of their own.

The constant-tree pass of ``flow/cts.tcl`` now skips instances named ``spare_*``. The
report ``make clock-network CHECK_STAGE=...`` (``scripts/clock_network.tcl``) gives cells,
wire, levels and power of the ``clk`` network ahead of the gates and behind them.

Method of the power estimate
----------------------------

The report reads the stage database with the typical libraries and ``func.sdc``, estimates the
wires from the placement, sets the activity of every net and input to 0 and of every clock
gate output to 0, and leaves the clocks at their own rate. That is a held reset with every gate
closed. The power of the cells ahead of the gates includes the switching of the nets that they
drive, so of the trunk wires and of the gates' and free flip-flops' clock pins. Wire length is
a rectilinear spanning tree over each net's pins. The report was seen to fail on a missing
database (``ORD-0007``, exit 1).

For the release tree this gives 2.099 mW ahead of the gates. The power-2 record gives 2.110 mW
for the buffers ahead of any gate at the workload, from sign-off's power of each instance, so the
estimate is close to the measured figure. That record counts those buffers differently (311
against 175 here), which we have not traced.

Runs
----

All runs start from the same detailed placement, rebuilt at ``THREADS=4`` from the floorplan.
cts-2a is the release 1.2 scripts (``make cts THREADS=4``). The trunk versions were run with the
stage's own command on that placement, and the last one again through ``make cts THREADS=4``,
which gave the same figures.

- Version 1 (trunk buffers every 250 um, one tap per node, one buf_4 a round on every early
  net) did not converge. A buf_4 on a net of several leaves added more delay than the branch
  lacked, so the latest sink rose each round (3.76 to 4.90 ns in 12 rounds, 805 buffers). It
  was stopped there.
- Version 2 (500 um pitch, four taps per band node, delay cells, removal of delays that
  overshoot) converged once the walk followed delay cells and the early pins of a net were
  grouped by arrival. Skew fell to 0.197 ns at slow, but balancing had put about 400 cells
  ahead of the gates (2.7 to 3.3 mW by the estimate below) to bring the free flip-flops and
  whole gated branches up to the latest sinks.
- Version 3 gave the free flip-flops taps of their own and put no delay on a branch that holds
  a gate: 174 cells and 2.192 mW ahead of the gates, skew 0.194 ns and insertion 3.251 ns at
  slow.
- Version 4 kept buf_16 out of every tree. The power ahead of the gates fell to 1.960 mW, but
  the insertion at slow reached 3.506 ns, so it was not kept.
- Version 5 (this change) keeps the weak cells to the free flip-flops' taps and trees. Of the
  2.192 mW of version 3, those trees had drawn 0.943 mW in 42 cells, mostly buf_16.

The clock tree check after the clock tree stage (``make check-clock-tree CHECK_STAGE=cts``,
placement estimates, derates off)::

    pass  insertion 3.230 ns at most 3.50
    pass  skew 0.202 ns at most 0.60
    pass  insertion 2.091 ns at most 3.50
    pass  skew 0.142 ns at most 0.60
    pass  insertion 1.428 ns at most 3.50
    pass  skew 0.115 ns at most 0.60

The clock network report (``make clock-network CHECK_STAGE=cts``)::

                                      ahead     behind      shift
    buffers and delay cells             177       2523         97
    wire, mm (spanning tree)           28.0      297.0       14.5
    levels from the pad                  14         21         12
    power ahead of the gates, typical corner: 1.697 mW in the cells and their nets,
    0.971 mW in the clock gates, 0.011 mW in the pad

Results
-------

==============================================  ==================  ==================
Figure                                          cts-2a (release)    cts-2b (trunk)
==============================================  ==================  ==================
cells ahead of the gates                        175                 177
cells behind the gates                          1,788               2,523
wire ahead of the gates (spanning tree)         34.2 mm             28.0 mm
wire behind the gates (spanning tree)           283.3 mm            297.0 mm
levels from the pad, ahead / behind             15 / 15             14 / 21
power ahead of the gates (estimate)             2.099 mW            1.697 mW
power in the clock gates (estimate)             0.944 mW            0.971 mW
insertion, slow / typical / fast (CTS)          2.634 / 1.710 /     3.230 / 2.091 /
                                                1.195 ns            1.428 ns
skew, slow / typical / fast (CTS)               0.228 / 0.177 /     0.202 / 0.142 /
                                                0.157 ns            0.115 ns
setup / hold, ``func_slow`` (CTS)               0.919 / 0.280 ns    0.945 / 0.198 ns
setup / hold, ``func_fast`` (CTS)               4.422 / 0.093 ns    4.333 / 0.094 ns
setup / hold, ``shift_slow`` (CTS)              1.098 / 0.280 ns    1.267 / 0.198 ns
setup / hold, ``shift_fast`` (CTS)              4.984 / 0.093 ns    5.124 / 0.094 ns
standard cell and macro area (CTS)              1,852,110 um2       1,883,111 um2
first-route overflow (global route)             8,950 tracks        9,493 tracks
overflow at the end of global routing           0                   0
global route wire                               5.551 m             5.577 m
setup / hold, ``func_slow`` (global route)      1.001 / 0.298 ns    0.887 / 0.238 ns
setup / hold, ``func_fast`` (global route)      4.465 / 0.100 ns    4.344 / 0.100 ns
setup / hold, ``shift_slow`` (global route)     1.038 / 0.298 ns    0.999 / 0.238 ns
setup / hold, ``shift_fast`` (global route)     5.378 / 0.100 ns    5.422 / 0.100 ns
insertion, slow / typical / fast (global        2.634 / 1.710 /     3.167 / 2.029 /
route)                                          1.195 ns            1.383 ns
skew, slow / typical / fast (global route)      0.228 / 0.177 /     0.236 / 0.146 /
                                                0.157 ns            0.115 ns
==============================================  ==================  ==================

Setup and hold are the flow's worst slack after repair, with 0.1 ns kept in hand. The global
route of cts-2a ran the release's ``flow/global_route.tcl`` on a copy of its database.

The trunk meets the insertion, skew and timing targets at all three corners. The power ahead of
the gates falls by 19% by the estimate, and the wire ahead of them by 18%. The 1.697 mW split by
cell name:

==============================================  =====  ========
cells                                           count  mW
==============================================  =====  ========
trees behind the free flip-flops' taps          52     0.520
trees behind the other taps                     16     0.378
balancing delay                                 82     0.312
taps                                            22     0.295
trunk                                           5      0.190
==============================================  =====  ========

The deepest gated branches pass two gate levels and the trees behind each of them, and the
latest sink sits at 3.4 ns at slow. The 188 free flip-flops must wait for them, and that wait
is built ahead of any gate, in their trees and in the delay cells. Behind the gates the network
has 735 more cells than the release tree, mostly balancing delay, which draws only while its
gate is open. Its cost at the workload was not measured. The insertion at slow rose by 0.6 ns
and leaves 0.27 ns to the limit, and setup at slow after global routing is 0.11 ns lower than
the release's.

Not run
-------

- Detailed routing, extraction and sign-off on the trunk, so the skew and insertion above are
  placement estimates and no routed figure exists.
- The workload and held-reset power from sign-off or from the bench's activity. The estimate
  above is the only power figure.
- Skew of ``clk`` in shift mode. The check judges the functional mode only.
- The skip of ``spare_*`` instances in the constant-tree pass. The netlist has no spare cells
  yet, so the pass took out the same 230 cells as before and the skip was not exercised.
- The trunk on the netlist with the unit gates closed in reset and more flip-flops gated,
  which is not in this branch. That change removes free flip-flops and should cut the wait that
  is built ahead of the gates.
