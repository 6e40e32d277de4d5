release-1.4: the build and release run of release 1.4
=====================================================

Release 1.4 is the commit tagged ``v1.4``. Its build is release-14, made by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of c7f7722 with an empty build folder.
The release commit differs from c7f7722 in what that build recorded or drew
(``runs/signoff.csv``, ``doc/sram_table.rst``, ``doc/pad_list.rst`` and the layout pictures), in
the stand-in check's Pad.kR rule (``scripts/check_pad_markers.py``, which no stage or sign-off
check reads) and in documents. No input of a stage or of a sign-off check differs.

The release makes two changes against 1.3:

- The bank gates of ``u_regs`` and ``u_inbuf`` stay closed while the core is held in reset,
  because their load conditions are now false in the reset state (``runs/rtl-fix-8.rst``).
  ``make held-reset`` fails if one of them passes a ``clk`` edge (``runs/held-reset-2.rst``).
- The bond pads leave the final database and are drawn by the GDS merge, so no pin without a
  function sits on a board net (``runs/bondpads-1.rst``).

The first whole build of these changes (9b16d7c) found two faults that this build no longer
has: sign-off's drc counted the Pad.fR markers of the bond pads, which now stand in
``signoff/pending`` with a stand-in check, and the read-back of the views missed flat timing by
0.304 ns at ``host_fsync``, mended by the via resistance of the hand-off extraction
(``runs/views-3.rst``).

Build
-----

The flow stages took about 6 minutes, our own checks about 4, and the whole sign-off run 33,
beside the extra-rules drc below. Our own checks before it passed::

    pass  insertion 3.115 ns at most 3.50
    pass  skew 0.287 ns at most 0.60
    4548 hold buffers, 37206 um2 of 1018352 um2 of standard cells (3.65%)
    pass  data slew 0.753 ns at most 1.00 at the slow corner, worst at _052049_/A1, 0 pins over
    pass  clock slew 0.278 ns at most 0.60 at the slow corner, worst at clkbuf_0__000596_/A, 0 pins over
    spare cells: 840, all checks passed
    chain 1: 1690 flops, longest hop 1027 um (scan_lockup_1_1 -> u_core/u_lane0/w_re[13]$_DFF_PN0_)
    SCAN CHAIN 0 PASS length 1690 one 1690 zero 1690 shifts 8466 wrong 0 early 0 misplaced 0
    bits compared: 419520 of 432576 (81982 of them changed by the capture), masked as unknown: 13056 (416 flops)
    coverage 79.58% (216410 of 271948), with shift 88.41%, 45 s, report in build/flow/fault_coverage/coverage.rpt
    HELD RESET bank gates 38 in the netlist, 38 pass, 0 fail, 0 missing or repeated, 0 extra
    XCHECK PASS (rtl, exit 0, log build/xcheck/rtl/xcheck.log)

The four scan chains passed, the tree check gave 1.940 and 1.284 ns of insertion and 0.177 and
0.127 ns of skew at the typical and fast corners, and the slew check passed at both. The 840
spare cells stand at the same places and orientations as in release-13 (the two final DEFs
compared cell by cell).

The whole sign-off run in ``make signoff`` ended::

    PASS  electrical   19 of 19 items passed, 129 s
    PASS  slack        36 of 36 items passed, 132 s
    PASS  routing      6 of 6 items passed, 1001 s
    OPEN  drc          3 of 9 items passed, 1034 s
            fail rule/Pad.fR_M2: 388 of '6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um' at (2631.00, 1166.53) in comber_afc, [...] [open: tool: ...]
            [...]
    PASS  power        7 of 7 items passed, 1339 s
    PASS  ir           2 of 2 items passed, 1495 s
    PASS  lvs          25 of 25 items passed, 1700 s
    PASS  gatesim      24 of 24 items passed, 1792 s
    PASS  mutants      2 of 2 items passed, 1771 s
    PASS  rtl          7 of 7 items passed, 1979 s
    SIGNOFF OPEN comber_afc (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Electrical
----------

Before, on release-13 (and in its release run)::

    FAIL  electrical   13 of 19 items passed, 124 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst IO_BOND_u_pad_host_sdout/u_cell/pad 2.812 ns (at most 1), IO_BOND_u_pad_spi_miso/u_cell/pad 2.812 ns (at most 1) [open: tool: ...]
            [the same in the five other mode and corner items]

After, on release-14::

    PASS  electrical   19 of 19 items passed, 129 s
            note: 8 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

The pending row ``comber_afc:electrical:slew/*`` is gone, so a slew fault anywhere in the core
fails sign-off again. Its place is taken by ``comber_afc:drc:rule/Pad.fR_*``: the 658 markers
of six recommended Pad.fR rules where the kit's bond pad meets the kit's I/O cell, which
release-13's drc noted inside black boxes and did not count. Sign-off takes the bond pad for the
kit's black box only as a DEF component, and no arrangement with the bond pad in the DEF passed
electrical and lvs together (``runs/bondpads-1.rst``). The closing step
``make check-pad-markers`` passed::

    pass  658 Pad.fR markers, every one inside a pad cell within 10 um of its bond pad

The closing steps::

    pass  99 port figures compared with flat timing on sign-off's parasitics
    pass  held-reset power 1.797 mW, limit 2.5 mW
    closing steps:
      pass  sram-table
      pass  views-readback
      pass  power-breakdown
      pass  clock-tree-report
      pass  clock-skew-trace
      pass  held-reset-power
      pass  check-pad-markers
    pass  signoff run

The clock tree report reached all eight SRAM clock pins (2,892 tree cells). The worst
read-back difference is -0.275 ns, at ``host_fsync`` setup at the slow corner, where the model
is pessimistic.

Release run
-----------

``signoff run signoff/comber_afc.toml -D build=build/flow --release -j 8`` in the same checkout,
with its own ``--out``, took 42 minutes and ended::

    FAIL  drc          3 of 9 items passed, 1140 s
            fail rule/Pad.fR_M2: 388 of '6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um' at (2631.00, 1166.53) in comber_afc, [...] [open: tool: ...]
            [the five other Pad.fR rules, open]
    PASS  lvs          25 of 25 items passed, 2498 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL comber_afc (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

At a release nothing may be open, so the Pad.fR row fails it. Every other check passed, the
electrical check and the record of ``runs/signoff.csv`` included. The release is made with this
item open and is not signed off.

Power in a held reset
---------------------

``make held-reset-power`` gives 1.797 mW at the typical corner, every clock running, against
2.669 mW on release-13 and the target of 2.5 mW. The target is met. By class, on sign-off's
typical extraction of each build:

==================================  ===============  ===============
class                               release-13, mW   release-14, mW
==================================  ===============  ===============
clock tree buffers                  1.903            1.323
of which reached from a clock pad   1.352            1.265
of which behind a gate              0.551            0.059
clock gates                         0.148            0.128
flip-flops and latches              0.596            0.324
logic                               0.008            0.009
SRAM macros                         0.002            0.002
pads                                0.011            0.011
total                               2.669            1.797
==================================  ===============  ===============

The tree behind the gates fell by 0.49 mW and the flip-flops by 0.27 mW, the eight register
groups of rtl-fix-8. ``make held-reset`` found none of the 38 bank gates of ``u_regs`` and
``u_inbuf`` passing an edge. What is left:

- 1.265 mW (70%) in the 196 cells of the tree that the ``clk`` pad drives in every cycle, the
  trunk and the trees ahead of the gates, which reach 225 clock gates and 116 free flip-flops
  over the whole core;
- 0.324 mW in flip-flops, mostly the 116 free ones (``u_seq``, ``u_host_port``, ``u_regs``,
  ``u_inbuf``, the reset synchronizers and the SRAM wrappers' read flags);
- one bank gate of ``u_seq`` still open, in front of the 10-bit phase counter, which counts
  while the phase is ``PH_CLEAR``, the reset value (0.057 mW of tree behind it). Closing it
  would need a reset window of its own, since the memory clear starts in the first cycle after
  the release.

Workload power
--------------

Sign-off's power at the workload fell from 3.303 mW to 3.000 mW (goal 3.5 mW). The workload
run holds the core in reset at its start and through its soft resets, where the eight register
groups no longer take the clock, and the waiting age of ``u_inbuf`` now stops once its block is
taken. The tree from the pad is also a new build (0.087 mW less). We did not split the change
further. By class (``make power-breakdown``):

==================================  ===============  ===============
class                               release-13, mW   release-14, mW
==================================  ===============  ===============
clock tree buffers                  1.725            1.552
of which reached from a clock pad   1.351            1.264
of which behind a gate              0.374            0.288
clock gates                         0.143            0.139
flip-flops and latches              1.108            1.001
logic                               0.214            0.210
SRAM macros                         0.043            0.043
pads                                0.070            0.055
total                               3.303            3.000
==================================  ===============  ===============

Insertion split
---------------

``make insertion-split`` (``runs/insertion-1.rst``) on the release build's fill database, at
the slow corner, with the flow's extraction that the tree check uses::

    flip-flop  u_core/u_step/power_rear[0]$_DFFE_PN0P_/CLK
    SRAM       u_core/u_aux_ram/u_macro/A_CLK

=================================  ==========  =======  ==========  =======
part                               flop cells  flop ns  SRAM cells  SRAM ns
=================================  ==========  =======  ==========  =======
board drive to the pad pin         0           0.283    0           0.283
pad cell                           1           0.130    1           0.130
trunk buffers                      3           0.476    1           0.143
trunk taps                         1           0.181    1           0.156
clock gates                        2           0.414    1           0.174
tree behind the first gate         4           0.603    0           0.000
balancing cells                    7           1.028    7           1.318
total at the clock pin             18          3.115    11          2.205
=================================  ==========  =======  ==========  =======

The insertion is 3.115 ns against 3.288 ns on release-13, 0.385 ns under the limit. The SRAM
pin counts in the skew figure with its internal delay of 0.850 ns (3.055 ns), an estimate. The
first 0.283 ns is the board's driving cell of the constraints charging the pad's input; counted
from the pad's pin the latest flip-flop is at 2.832 ns.

The kit's extra DRC rules
-------------------------

The command of ``make drc-extra`` was run by hand in the release checkout, on the release GDS,
beside the whole sign-off run: ``signoff run EXTRA.toml -D build=build/flow --only drc -j 4``
with its own ``--out``, where EXTRA.toml is the configuration made as the target makes it, in a
folder outside the checkout. It took 31 minutes::

    FAIL  drc          3 of 10 items passed, 1885 s
            fail rule/Pad.kR: 6912 of 'TopVia2 under Pad not allowed (TopVia2 may be damaged during packaging process, we recommend not to use them below Passiv.)' at (2372.35, 2194.34) in comber_afc, [...] and 6909 more
            fail rule/Pad.fR_M2: 388 of [...] [open: tool: ...]
            [the other five Pad.fR rules as in the whole run, open]

The Pad.fR rules are those of the pending row. Pad.kR is new. The kit's bond pad draws 144
TopVia2 cuts under its own passivation opening, and 48 x 144 = 6,912; sign-off counts them
because the bond pads are no DEF components. Release 1.2's extra-rules run, with the bond pads
in the DEF, did not look inside them. ``scripts/check_pad_markers.py`` now places each Pad.kR marker inside a bond
pad, and on this run's markers it passed::

    Pad.kR: 6912 markers inside a bond pad
    pass  7570 Pad.fR and Pad.kR markers, each beside its bond pad in a pad cell (within 10 um) or inside a bond pad

No marker of the extra rules lies outside the bond pads and the cells beside them. The Pad.kR
fault is the kit's bond pad cell and is listed, not fixed: the bond pads stay the kit's.

Other figures
-------------

======================================  ===============  ===============
figure                                  release-13       release-14
======================================  ===============  ===============
setup, func slow                        +0.875 ns        +1.025 ns
setup, shift slow                       +1.476 ns        +1.518 ns
hold, func fast                         +0.123 ns        +0.119 ns
insertion, slow / typical / fast        3.288 / 2.042 /  3.115 / 1.940 /
                                        1.336 ns         1.284 ns
skew, slow / typical / fast             0.339 / 0.207 /  0.287 / 0.177 /
                                        0.146 ns         0.127 ns
hold buffers                            3.90%            3.65%
IR drop                                 0.069%           0.064%
synthesized cells (sign-off size)       48,612           49,149
placed cells                            65,126           66,539
wire length                             4.520 m          4.563 m
global route overflow                   1 track          3 tracks
latency, block cycles                   828, 6,859       828, 6,859
coverage, lines and branches            99.29, 98.28%    99.21, 98.20%
mutants                                 27/30, 18/20     27/30, 18/20
stuck-at coverage                       79.78%           79.58%
views read back, worst difference       0.248 ns         0.275 ns
======================================  ===============  ===============

Detailed routing cleared the global route's overflow with no router violation. Sign-off's own
``clock_skew_ns`` reads 1.079 ns, the spread of ``clk`` in the shift mode at the slow corner.

The stuck-at coverage fell by 0.20 points. There are 3,522 more collapsed faults (271,948) and
2,262 more detected (216,410), and the 1,260 more left undetected lie mainly in these classes:

=================================================  ===========  ==========
class                                              release-13   release-14
=================================================  ===========  ==========
random-pattern resistant, excited, not observed    8,245        8,942
tied by ``test_mode`` or ``scan_en``               8,489        8,816
clock gate enable logic                            270          421
SRAM shadow, only write data                       5,455        5,541
other classes together                             31,819       31,818
=================================================  ===========  ==========

The new load conditions are wide compares of 16-bit counters against zero that feed the gate
enables. Random patterns rarely give such a compare a value whose effect reaches a flip-flop,
and a gate enable is observed only through the registers behind it, so the faults of that logic
land in the first and third classes. Synthesis also mapped the same logic anew (537 more cells),
which moved faults between classes. The spare cells' 3,024 faults are counted apart; counted
in, the figure is 78.70%.

Not run or still open
---------------------

- Sign-off's drc counts the 658 Pad.fR markers of the kit's bond pad against its I/O cell
  (``signoff/pending``, a 'tool:' row), and the extra rules count 6,912 Pad.kR markers inside
  the kit's bond pads. ``make check-pad-markers`` stands in for both.
- The five surviving mutants, and the other items under Open in the README.
- The held-reset figure comes from our own power script on the simulator's activity, not from
  sign-off, which measures the workload only.
