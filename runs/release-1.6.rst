release-1.6: the mended ports, one new layout, and the build and release run of release 1.6
============================================================================================

Release 1.5 was signed off, and RTL simulation then showed four faults at its ports with legal
input: step settings mixed within a block, a lost bank switch after a stopped ``host_bclk``,
one slip for a gap of several blocks, and a wrong sample 0 after a late bank switch. The mends,
with a fifth that a review of them gave, went into the RTL (``runs/rtl-fix-9.rst``) and into
one new layout from synthesis. No ECO script or metal patch was written, so none stays in the
tree for this release.

Release 1.6 is the commit tagged ``v1.6``. Its build is release-16, made by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 6518a8b with an empty build folder
(53 minutes). The release commit differs from 6518a8b in what that build recorded or drew
(``runs/signoff.csv``, ``doc/sram_table.rst`` and the layout pictures), in a unit harness case,
and in documents. No input of a stage or of a sign-off check differs.

First attempt: the scan chains
------------------------------

The first release-16 build (stitch-1 in ``runs/runs.csv``) stopped at our own scan hop check::

    FAIL  no hop crosses an SRAM (1 do)
    FAIL  chain lengths 1718 1718 1718 1715 differ by at most 2 flops

The mended RTL has 110 more flip-flops, 6,869 in the chains. The stitching filled every chain
but the last to the rounded-up mean, which left the last three short at this total. The placer
also put the host reference receiver in the pocket between ``u_win_ram`` and ``u_coef_ram2``,
so the nearest-first order of the ``host_bclk`` group had no clear next unit and jumped 1,227 um
across ``u_coef_ram2``. ``flow/scan_stitch.tcl`` now fills each chain to its share of the
running total, improves each group's order by 2-opt on the hop cost (which carries the
crossing penalty, with a 15 um margin around each SRAM for detailed placement), and lets a
group end at whichever unit gives the shortest hop to its piece of the core tour. On the same
placement (stitch-2) and in release-16:

===============================  =====================  =====================
figure                           release-15             release-16
===============================  =====================  =====================
chains                           1,690 x 3, 1,689       1,717 x 3, 1,718
longest hop                      1,184 um               1,002 um
hops across an SRAM              0                      0
===============================  =====================  =====================

Build
-----

Our own checks passed on release-16::

    spare cells: 840, all checks passed
    pass  insertion 3.058 ns at most 3.50
    pass  skew 0.424 ns at most 0.60
    4265 hold buffers, 34974 um2 of 1017240 um2 of standard cells (3.44%)
    pass  data slew 0.740 ns at most 1.00 at the slow corner [...]
    SCAN CHAIN 1 PASS length 1718 one 1718 zero 1718 shifts 8606 wrong 0 early 0 misplaced 0
    bits captured wrong (against the expected state): 0
    coverage 79.41% (215052 of 270799), with shift 88.33%
    HELD RESET PASS [...]  XCHECK PASS (rtl) [...]  XCHECK PASS (build/flow/synth/comber_afc.v)

The whole sign-off run::

    PASS  bench        19 of 19 items passed
    PASS  crossings    13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS comber_afc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every closing step passed (SRAM table, read-back with the models within 0.162 ns of flat
timing over 99 port figures, power breakdown, tree report, skew trace, held reset 1.987 mW,
pad spaces).

=================================  ==============  ==============
figure                             release-15      release-16
=================================  ==============  ==============
setup, worst (func, slow)          +0.753 ns       +0.864 ns
setup, shift mode (slow)           +1.366 ns       +0.942 ns
hold, worst                        +0.117 ns       +0.053 ns (shift, fast,
                                                   ``scan_in[2]``)
hold, functional mode (fast)       +0.117 ns       +0.131 ns
power at the workload              2.955 mW        3.202 mW
clock network power                1.64 mW         1.86 mW
held reset                         1.737 mW        1.987 mW
insertion (slow, typical, fast)    3.037, 1.890,   3.058, 1.885,
                                   1.235 ns        1.231 ns
skew (slow, typical, fast)         0.350, 0.211,   0.424, 0.254,
                                   0.132 ns        0.179 ns
sign-off ``clock_skew_ns``         0.995 ns        1.189 ns
hold buffers                       3.56%           3.44%
IR drop, worst rail                0.067%          0.065%
synthesized cells                  49,149          49,118
placed cells                       66,563          65,138
wire                               4.550 m         4.605 m
stuck-at coverage                  79.64% of       79.41% of
                                   271,531         270,799
scan capture, bits compared        419,232         426,080
``LATENCY``, bench latency         750, 828        750, 828
``BLOCK_CYCLES``                   6,859           6,859
coverage, lines and branches       99.21%, 98.20%  99.13%, 97.91%
mutants                            27/30, 18/20    27/30, 18/20, the
                                                   same five survivors
=================================  ==============  ==============

The power at the workload and in a held reset rose by about 0.25 mW each, nearly all of it in
the clock tree ahead of the gates (1.429 mW in 230 cells in a held reset, against 1.207 mW in
197 cells before). The new free flip-flops of the host port and the spread of the
``host_bclk`` and host port flip-flops in this placement lengthen that tree; we did not split
it further. Both figures stay under their targets (3.5 and 2.5 mW). The worst hold slack is now
the shift-mode path from the ``scan_in[2]`` pad to the first flip-flop of chain 2 in the SPI
target, 1,640 um from the pad. The stuck-at coverage fell 0.23 points; its classes were not
compared with release-15.

Release run and extra rules
---------------------------

``signoff run signoff/comber_afc.toml -D build=build/flow --release`` on release-16, with the
record that the build renewed, in a folder of its own (33 minutes)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS comber_afc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make drc-extra`` beside it (35 minutes) reported only the kit's bond pads' own vias, as on
release 1.5, and ``make check-pad-markers`` placed every marker::

    FAIL  drc          3 of 4 items passed, 2082 s
            fail rule/Pad.kR: 6912 of 'TopVia2 under Pad not allowed [...]'
    pass  no Pad.fR marker, and each of the 6912 Pad.kR markers inside a bond pad

The locked testbench never stops ``host_bclk`` across three publications, so sign-off's
coverage lists the step back of the publish count (``rtl/host_port.sv`` line 73) as not
reached. The host port harness reaches it with its stops across 3 and 4 publications.

Not run on release-16: ``make insertion-split``, and the earlier releases were not rebuilt.
