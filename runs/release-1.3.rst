release-1.3: the build and release run of release 1.3
=====================================================

Release 1.3 is the commit tagged ``v1.3``. Its build is release-13, made by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 0cf022e with an empty build
folder. The release commit differs from 0cf022e in what that build recorded or drew
(``runs/signoff.csv``, ``doc/sram_table.rst`` and the four layout pictures), in the clock tree
report's walk through delay cells (below), in the held-reset row of our own in
``signoff/pending``, whose key sign-off does not judge, and in documents. No input of a stage
or of a sign-off check differs.

The release recovers power in the clock network and in reset, and adds a max transition,
planned reset trees and spare cells:

- The unit gates are closed while the core is held in reset, and open for the two ``clk``
  edges by which ``u_core_sync`` holds the core after its release (``runs/rtl-fix-6.rst``).
  The frame pointers of the input buffers and the window-load registers of the sequencer got
  gates of their own, which leaves 116 flip-flops free on ``clk`` against 188
  (``runs/rtl-fix-7.rst``).
- A planned trunk of buf_16 cells runs from the pad through the centre band, the gates stand
  at the centre of their loads, and the balancing delay stands behind the gates
  (``runs/cts-2.rst``).
- Data nets are held to 1.0 ns of transition and clock nets to 0.6 ns, and each reset leaves
  ``u_reset_ctrl`` through a buffer tree of its own (``runs/reset-1.rst``).
- 56 clusters of spare cells stand on a fixed grid (``runs/spares-1.rst``).
- The host port and the beamformer stay where the data flow puts them, and the plan says why
  (``runs/place-13.rst``).

The first whole build of these changes (``runs/route-9.rst``) found six faults that the
release build no longer has.

Build
-----

The flow stages took about 13 minutes, our own checks about 6, and the whole sign-off run
33. Our own checks before it passed::

    pass  insertion 3.288 ns at most 3.50
    pass  skew 0.339 ns at most 0.60
    4725 hold buffers, 39371 um2 of 1009402 um2 of standard cells (3.90%)
    pass  data slew 0.744 ns at most 1.00 at the slow corner, worst at rebuffer5244/A, 0 pins over
    pass  clock slew 0.258 ns at most 0.60 at the slow corner, worst at u_pad_spi_sck/u_cell/p2c, 0 pins over
    spare cells: 840, all checks passed
    chain 1: 1690 flops, longest hop 1071 um (scan_lockup_1_1 -> u_core/u_xform/buffer[16][16]$_DFFE_PN0P_)
    SCAN CHAIN 0 PASS length 1690 one 1690 zero 1690 shifts 8466 wrong 0 early 0 misplaced 0
    bits compared: 418912 of 432576 (81170 of them changed by the capture), masked as unknown: 13664 (416 flops)
    coverage 79.78% (214148 of 268426), with shift 88.61%, 87 s, report in build/flow/fault_coverage/coverage.rpt
    SRAM PINS held_reset_tb.dut.u_core/u_aux_ram/u_macro.u_pin_watch PASS clock_edges 0 enable_faults 0

The tree check gave 2.042 and 1.336 ns of insertion and 0.207 and 0.146 ns of skew at the
typical and fast corners, and the slew check passed at both. The floorplan check and the
four-state reset check on the RTL and the netlist passed.

The whole sign-off run in ``make signoff`` ended::

    OPEN  electrical   13 of 19 items passed, 153 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst IO_BOND_u_pad_host_sdout/u_cell/pad 2.812 ns (at most 1), ...
    PASS  slack        36 of 36 items passed, 162 s
    PASS  power        7 of 7 items passed, 843 s
    PASS  ir           2 of 2 items passed, 954 s
    PASS  lvs          26 of 26 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 1576 s
    PASS  gatesim      24 of 24 items passed, 1725 s
    PASS  mutants      2 of 2 items passed, 1751 s
    PASS  rtl          7 of 7 items passed, 1863 s
    SIGNOFF OPEN comber_afc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The one open check is the 1.0 ns limit on the eight bond pads of the output pads, which sign-off
judges and cannot leave out (``signoff/pending``, a row that starts with 'tool:'). Every other
item of the electrical check passed, the fanout of 8 on clock nets included. The mutant check
drew the same five survivors as on 1.2.

The closing steps::

    pass  99 port figures compared with flat timing on sign-off's parasitics
    FAIL  held-reset power 2.669 mW, above the limit of 2.5 mW
    closing steps:
      pass  sram-table
      pass  views-readback
      pass  power-breakdown
      FAIL  clock-tree-report
      pass  clock-skew-trace
      FAIL  held-reset-power

The clock tree report stopped at the first delay cell of the balancing and reached two of the
eight SRAM clock pins. Its walk now follows delay cells, and run again on the same final DEF it
reached all eight (2,849 tree cells in 19 levels). The held-reset power stays over its target
(below). The read-back found 66 model figures within 0.248 ns of flat timing.

Release run
-----------

``signoff run signoff/comber_afc.toml -D build=build/flow --release`` in the same checkout took
31 minutes and ended::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL comber_afc (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

At a release nothing may be open, so the bond pads' row fails it. Every other check passed, the
record of ``runs/signoff.csv`` included. The release is made with this item open.

Power at the workload
---------------------

Sign-off's power at the workload fell from 4.179 mW (release-12) to 3.303 mW, under the goal of
3.5 mW. By class, from ``scripts/power_breakdown.py`` on sign-off's table of each instance
(release 1.2's table did not survive, so the class figures before are those of release 1.1,
whose total was within 1.5% of 1.2's):

=====================================  ==================  ==================
class                                  release 1.1, mW     release-13, mW
=====================================  ==================  ==================
clock tree buffers                     2.341               1.725
of which reached from a clock pad      2.110               1.351
of which behind a gate                 0.231               0.374
clock gates                            0.152               0.143
flip-flops and latches                 1.418               1.108
logic                                  0.195               0.214
SRAM macros                            0.043               0.043
pads                                   0.090               0.070
total                                  4.239               3.303
=====================================  ==================  ==================

Sign-off's clock group reads 1.868 mW against 2.444 mW on release-12. The trunk's buffers and
the tree ahead of the gates fell from 175 cells and 34.2 mm of wire to 133 cells and 22.9 mm
(``make clock-network CHECK_STAGE=fill``), and 72 fewer flip-flops take every edge. The
balancing behind the gates added about 1,080 cells there, which draw 0.14 mW more, since those
branches run only while their gate is open.

Power in a held reset
---------------------

``make held-reset-power`` gives 2.669 mW at the typical corner, against 11.182 mW on release
1.2 and a target of 2.5 mW. The target is not met. Three changes were made for it, each on its
own cause: the unit gates closed in reset (rtl-fix-6), the planned trunk with strong trees
behind the taps (cts-2, route-9) and 51 more flip-flops gated (rtl-fix-7). The last two were
measured together:

=============================================================  ==========  ============================
change                                                         held reset  run
=============================================================  ==========  ============================
none (release 1.2, unit gates open in reset)                   11.182 mW   ``runs/power-2.rst``
unit gates closed in reset (rtl-fix-6), release 1.2 tree       3.319 mW    rtl-fix-6 build, flow
                                                                           extraction
planned trunk and strong trees behind the taps (cts-2,         2.669 mW    release-13, sign-off's
route-9), 51 more flip-flops gated (rtl-fix-7)                             extraction
=============================================================  ==========  ============================

The second row was measured on a build of rtl-fix-6 with the release 1.2 layout scripts, on the
typical parasitics that the flow extracts for the views, and the third on sign-off's. Both
read the simulator's activity of the same held-reset run with every clock removed, so that each
pin of a tree takes the toggles of its own net (``scripts/activity_power.tcl``).

==================================  ===============  ===============
class                               release 1.2, mW  release-13, mW
==================================  ===============  ===============
clock tree buffers                  7.027            1.903
of which reached from a clock pad   2.112            1.352
of which behind a gate              4.915            0.551
clock gates                         0.443            0.148
flip-flops and latches              3.691            0.596
logic                               0.007            0.008
SRAM macros                         0.002            0.002
pads                                0.011            0.011
total                               11.182           2.669
==================================  ===============  ===============

What is left is the tree that the pad drives in every cycle (1.352 mW in 206 cells), which
reaches 225 gates and 116 free flip-flops over the whole core, and the register groups of
``u_regs`` and ``u_inbuf`` whose bank gates stay open in reset because their load conditions
are true in the reset state (0.335 and 0.147 mW behind those gates, with 0.223 and 0.115 mW in
their flip-flops). Closing those gates needs their load conditions to be false in reset, a
further RTL change that this release does not make.

Other figures
-------------

======================================  ===============  ===============
figure                                  release-12       release-13
======================================  ===============  ===============
setup, func slow                        +1.047 ns        +0.875 ns
setup, shift slow                       +1.164 ns        +1.476 ns
hold, func fast                         +0.130 ns        +0.123 ns
insertion, slow / typical / fast        2.630 / 1.637 /  3.288 / 2.042 /
                                        1.072 ns         1.336 ns
skew, slow / typical / fast             0.284 / 0.183 /  0.339 / 0.207 /
                                        0.120 ns         0.146 ns
hold buffers                            2.62%            3.90%
IR drop                                 0.092%           0.069%
synthesized cells                       48,662           48,612
placed cells                            60,553           65,126
stuck-at coverage                       79.86%           79.78%
======================================  ===============  ===============

The insertion grew by the trunk's buffers and by the balancing behind the gates, and stays
0.21 ns under its limit at the slow corner. Sign-off's own ``clock_skew_ns`` reads 1.128 ns,
the spread of ``clk`` in the shift mode at the slow corner from ``u_core/u_spi/u_armed`` (behind
its clock mux, 2.108 ns) to a flip-flop of ``u_xform`` (3.236 ns); in the functional mode the
spread over 6,425 sinks is 0.300 ns. Placed cells include the 840 spare cells, the reset trees
and about 1,080 balancing cells.

The stuck-at coverage fell by 0.08 points. There are 1,100 more collapsed faults (268,426)
and 652 more detected (214,148), and the 448 more left undetected lie in these classes,
against ``runs/fault-coverage-1.rst``:

=================================================  ===========  ==========
class                                              release-12   release-13
=================================================  ===========  ==========
clock gate enable logic (reset window, new gates)  66           270
tied by ``test_mode`` or ``scan_en``               8,280        8,489
random-pattern resistant, never excited            493          612
SRAM shadow, only address, mask or enables         6,128        6,222
scan path, read only in shift                      14,274       14,356
tied by a tie cell                                 442          507
random-pattern resistant, excited, not observed    8,197        8,245
other classes together                             15,950       15,577
=================================================  ===========  ==========

The 3,024 collapsed faults of the spare cells are counted apart and are not in the figure;
counted in, it would be 78.89%. With one shift cycle the coverage is 88.61% against 88.60%.

Not run or still open
---------------------

- The held-reset target of 2.5 mW (above).
- Sign-off's slew limit on the bond pads (``signoff/pending``); ``make check-slew`` stands in
  for every other pin.
- The kit's extra DRC rules were not run on this GDS (``make drc-extra``, about 35 minutes
  alone).
- The five surviving mutants and the other items under Open in the README.
