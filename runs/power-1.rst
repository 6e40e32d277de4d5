power-1: where the power goes, release 1.0 against 1.1
======================================================

Both tables are ``make power-breakdown`` (``scripts/power_breakdown.py``) on sign-off's
per-instance power (``power/instances.tsv``, typical corner, ``test=workload``) and the final
DEF of the same build. Release 1.0 is route-8, the build of fd335ea, whose power was run again
by ``signoff run --only power`` on its layout (16.512 mW, as in its whole run). Release 1.1 is
the release build of ``runs/release-1.1.rst``. The script counts a buffer, inverter or mux as
part of the clock tree if it lies on a net that the clock pads or a clock gate drive, and a
tree cell as behind a gate if a gate lies between it and the pad.

By class
--------

=======================  =========  ===========  =======  =========  ===========  =======
class                    1.0 cells  1.0 um2      1.0 mW   1.1 cells  1.1 um2      1.1 mW
=======================  =========  ===========  =======  =========  ===========  =======
flip-flops and latches   6,732      427,977      9.989    6,732      427,981      1.418
clock tree buffers       1,281      24,638       6.131    1,939      34,998       2.341
of which ahead of gates  477                     5.886    311                     2.110
clock gates              7          216          0.013    221        6,817        0.152
logic                    57,263     514,328      0.265    50,131     456,864      0.195
SRAM macros              8          932,750      0.058    8          932,750      0.043
pads                     282        1,732,080    0.057    282        1,732,080    0.090
fill, taps, antennas     97,995     884,928      0        96,983     925,427      0
total                                            16.512                           4.239
=======================  =========  ===========  =======  =========  ===========  =======

Area is the cells' LEF area. The logic fell by 7,100 cells because every enable that became a
gate lost its hold multiplexer.

By unit
-------

Flip-flop clock power and the unit's gates and gated tree, in mW:

=================  ======  =========  =========  =================  =========  =========
unit               flops   1.0 flops  1.1 flops  1.1 gates, tree    1.0 uW/ff  1.1 uW/ff
=================  ======  =========  =========  =================  =========  =========
``u_seq``          460     2.252      0.380      0.023, 0.016       4.90       0.83
``u_inbuf``        361     1.538      0.347      0.039, 0.059       4.26       0.96
``u_regs``         255     1.234      0.076      0.028, 0.002       4.84       0.30
``u_sub``          274     1.134      0.001      0.002, 0.000       4.14       0.00
``u_host_port``    313     0.868      0.138      0.007, 0.000       2.77       0.44
SRAM wrappers      424     2.004      0.063      0.028, 0.009       4.73       0.15
receivers          220     0.319      0.072      0.003, 0.000       1.45       0.33
``u_reset_ctrl``   22      0.051      0.051      --                 2.30       2.31
lanes, step,       4,342   0.580      0.282      0.023, 0.144       0.13       0.06
xform, bf, pem
``u_spi``          57      0.008      0.008      --                 0.13       0.13
=================  ======  =========  =========  =================  =========  =========

In 1.0 the gated units' own gates and trees drew 0.013 and 0.245 mW, and no other unit had a
gate.

What the rest is
----------------

Of the 4.24 mW that remain, 2.11 mW are the 311 tree cells ahead of any gate. They run in
every cycle and carry the clock from the pad to the 79 gates at the root, to the 188
flip-flops that take the clock in every cycle, and to the SRAM branch. ``make
clock-tree-report`` shows the tree of 1.1 with 15 levels and 2,152 cells (1,280 and 14 levels
in 1.0). Levels 4 to 10 hold 390 cells, 286 buffers and 104 gates, at a mean fanout of 1.1 to
2.2. We read most of these buffers as the delay that the tree builder puts into each branch
to keep the flip-flops about 0.85 ns behind the SRAMs and to balance the short branches of
small gates against the deep ones behind the unit gates; the tree builder does not report why
it placed them. The free flip-flops (the reset and toggle
synchronizers, the crossings' edge detectors, ``read_pending`` and the control flags that
synthesis left with their multiplexers) cost about 0.85 mW at 4.5 uW each, and the gated
flip-flops the other 0.57 mW. The pads draw 0.09 mW, the SRAMs 0.04 mW, and leakage is 0.014 mW in all.

What would take it lower
------------------------

- A trunk built by hand from the pad to the centre band, with the SRAMs' lead made once on
  the trunk instead of in each branch. The 1.1 tree spends most of its always-running cells
  on this delay.
- Unit gates for ``u_seq``, ``u_inbuf``, ``u_host_port`` and ``u_regs``, with their
  synchronizers and timers on the free clock and the rest behind one gate each. The root
  would then reach one gate for each of these units instead of their 53 bank gates, and
  their flip-flops and gates (1.04 mW together) would stop between events. The gating plan
  explains why these enables are not simple.
- The control flags that synthesis left with a multiplexer (114 bits, about 0.5 mW by the
  1.0 figure of 4.5 uW) would gate if their load conditions were written as their own
  registers' enables.
- Lower-drive buffers near the root, where ``buf_16`` cells drive fanouts of 1 to 3 over long
  wires, would cut the tree's internal power; this trades against the slew limit.

None of these was tried.

Sign-off's clock skew
---------------------

Sign-off's ``clock_skew_ns`` read 0.678 ns on 1.0 and reads 0.691 ns on release-11. ``make
clock-skew-trace`` (``scripts/trace_clock_skew.py``) reads the arrival at every sink that
sign-off's timing tables list for each clock, mode and corner, and fails unless the largest
spread equals the figure. On release-11, at the slow corner:

=======  ============  =====  ==========  ==========================================  ====================
mode     clock         sinks  spread ns   earliest                                    latest
=======  ============  =====  ==========  ==========================================  ====================
shift    ``clk``       6,732  0.691       ``u_reset_ctrl/u_codec_sync/stage2``        ``scan_lockup_2_2``
func     ``clk``       6,394  0.273       ``u_coef_ram1/read_pending``                ``u_step/top[15]``
func     link_bclk     77     0.611       ``u_link_rx/hold_slot0[0]``                 ``scan_lockup_0_0``
func     codec_bclk    77     0.602       ``u_reset_ctrl/u_codec_sync/stage2``        ``scan_lockup_3_3``
=======  ============  =====  ==========  ==========================================  ====================

The figure is set in the shift mode, where the clock muxes put every bit-clock and ``spi_sck``
flip-flop on ``clk``, and the lockup latches, which take the inverted clock at the end of
their small bit-clock trees, are sinks too. The tree check judges the functional mode: its
sinks are the 6,394 ``clk`` flip-flops and the eight SRAM pins, each counted with its internal
clock delay, and there it reads 0.232 ns. Sign-off counts no SRAM pin and no internal delay.
The bit-clock trees are small local trees near their pads that are not balanced against the
``clk`` tree, which only the shift mode joins, at 25 MHz. In the functional mode each bit clock
spreads by about 0.6 ns at the slow corner, between its flip-flops and the lockup latch of its
chain, against a period of 244 ns.
