release-1.2: the build and release run of release 1.2
=====================================================

Release 1.2 is the commit tagged ``v1.2``. Its build is release-12, made by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of ae5f799 with an empty build folder,
in 43 minutes. The release commit differs from ae5f799 in what that build recorded or drew
(``runs/signoff.csv``, ``doc/sram_table.rst`` and the four layout pictures) and in documents.
No input of a stage or of sign-off differs.

The design changed from 1.1 in one place, the input buffers' read of frames 32 or more ahead
of the writer (``runs/rtl-fix-5.rst``), which the new fill level floor case found. The bench
gained the cases of ``runs/cases-1.rst``, and the test work of this release added the scan
capture test, the stuck-at fault simulation, the held-reset run and its power, and the
read-back of the views, all of which ``make signoff`` now runs.

Build
-----

The flow stages took about 10 minutes and the whole sign-off run 32. Our own checks before it
passed::

    pass  insertion 2.630 ns at most 3.50
    pass  skew 0.284 ns at most 0.60
    3102 hold buffers, 24609 um2 of 940066 um2 of standard cells (2.62%)
    chain 1: 1687 flops, longest hop 1078 um (scan_lockup_1_1 -> u_core/u_xform/buffer[0][19]$_DFFE_PN0P_)
    SCAN CHAIN 0 PASS length 1687 one 1687 zero 1687 shifts 8451 wrong 0 early 0 misplaced 0
    bits compared: 418400 of 431872 (81836 of them changed by the capture), masked as unknown: 13472 (416 flops)
    CAPTURE PASS (build/flow/views/comber_afc.v, 64 patterns, reference, simulator 67 s, 565 MB, ...)
    coverage 79.86% (213496 of 267326), with shift 88.60%, 82 s, report in build/flow/fault_coverage/coverage.rpt
    SRAM PINS held_reset_tb.dut.u_core/u_aux_ram/u_macro.u_pin_watch PASS clock_edges 0 enable_faults 0

The tree check gave 1.637 and 1.072 ns of insertion and 0.183 and 0.120 ns of skew at the
typical and fast corners, and the held-reset run watched all eight macros for 14,516 ``clk``
cycles. The floorplan check and the four-state reset check on the RTL and the netlist passed.

The whole sign-off run in ``make signoff`` ended::

    PASS  power        7 of 7 items passed, 730 s
    PASS  ir           2 of 2 items passed, 961 s
    PASS  routing      6 of 6 items passed, 1097 s
    PASS  drc          3 of 3 items passed, 1206 s
    PASS  lvs          26 of 26 items passed, 1295 s
    PASS  macros       49 of 49 items passed, 1626 s
    PASS  gatesim      24 of 24 items passed, 1846 s
    PASS  rtl          7 of 7 items passed, 1904 s
    PASS  mutants      2 of 2 items passed, 1925 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS comber_afc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check drew the same five survivors as on 1.1 (``runs/mutants-1.rst``). Every closing
step after it passed::

    pass  99 port figures compared with flat timing on sign-off's parasitics
    closing steps:
      pass  sram-table
      pass  views-readback
      pass  power-breakdown
      pass  clock-tree-report
      pass  clock-skew-trace
      pass  held-reset-power
    pass  signoff run

The read-back proved the netlist view equal to the RTL. 66 model figures agree with flat timing
within 0.198 ns (``link_fsync`` setup at the slow corner is the largest difference), and 33
figures of ports bounded by a one-period ``set_max_delay`` are reported as having the clock
tree inside the model. The held reset drew 11.177 mW at the typical corner, 66.8% of it in the
clock group.

``make bench-netlist THREADS=8`` in the same folder then ran ``test=test_mode`` on the final
netlist with the kit's cell and SRAM models in 14 s::

    NOTE at 690.685 us: scan shift entered
    NOTE at 758.747 us: scan shift left
    NOTE at 1329.110 us: 34 output triples compared
    BENCH PASS

Release run
-----------

In the checkout beside that build we ran::

    signoff run signoff/comber_afc.toml -D build=build/flow --release -j 8 --out build/signoff/release

It took 35 minutes and ended::

    PASS  drc          3 of 3 items passed, 1220 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 1276 s
    PASS  lvs          26 of 26 items passed, 1398 s
    PASS  macros       49 of 49 items passed, 1684 s
    PASS  gatesim      24 of 24 items passed, 1858 s
    PASS  mutants      2 of 2 items passed, 1942 s
    PASS  rtl          7 of 7 items passed, 2088 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS comber_afc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check left unrun. The
``record`` item compared the run's main figures with the ``runs/signoff.csv`` that the build
recorded and found all 19 within their bounds. The whole run in ``make signoff``, the release
run and the drc run below read the same final DEF (``88c12a47969e``), GDS (``c2e23d77fe3b``)
and, where they read it, synthesized netlist (``6804678595cc``), by the hashes in their
reports. The run had no ``signoff/pending``, and the release commit adds none.

Figures
-------

=================================  ====================  ====================  ================
figure                             release-11            release-12            limit or goal
=================================  ====================  ====================  ================
setup, slow, functional mode       +0.996 ns             +1.047 ns             positive
setup, slow, shift mode            +1.021 ns             +1.164 ns             positive
hold, fast                         +0.139 ns             +0.130 ns             positive
IR drop                            0.071%                0.092%                3%
bench latency figure               828 cycles            828 cycles            1,024
block processing                   6,859 cycles          6,859 cycles          14,400
die area                           6,391,144 um2         6,391,144 um2         6,391,200 um2
power at the workload              4.239 mW              4.179 mW              5.0 mW
insertion, slow (tree check)       2.567 ns              2.630 ns              3.5 ns
skew, slow (tree check, estimate)  0.232 ns              0.284 ns              0.6 ns
hold buffers                       2.00%                 2.62%                 8%
coverage, lines and branches       99.29%, 98.17%        99.29%, 98.27%        90%
mutants, all and control           27 of 30, 18 of 20    27 of 30, 18 of 20    85%, 70%
cells, synthesized and placed      48,115, 59,033        48,662, 60,553        none
wire length                        4.338 m               4.403 m               none
=================================  ====================  ====================  ================

rtl-fix-5 is the only change of an input of synthesis between the two builds, so the 547 more
synthesized cells follow from it, but we did not split them by unit. The routed design differs
throughout, since every stage after synthesis ran again. Clock power fell from 2.49 to 2.44 mW,
and the workload figure with it.

DRC with the kit's extra rules
------------------------------

The whole run leaves out the kit's extra DRC rules for a design of this size. Sign-off's drc
ran them alone on the release-12 GDS, with the config that ``make drc-extra`` writes, at
``-j 4`` and beside the release run::

    PASS  drc          3 of 3 items passed, 2111 s
            note: not counted: 658 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Its deck item ran 863 KLayout rules, against 591 in the whole run's drc. The 658 markers, as
many as on release 1.1, lie inside the kit's pad and bond pad cells, which sign-off does not
count.

Continuous integration
----------------------

``.ci/run`` (``make ci``) on a clean clone of ae5f799 with an empty ``HOME``, ``THREADS=4``
and ``SIGNOFF_CORES=4`` gave 7 passed and 0 failed in 23 minutes, beside a layout run. The
same on a clean clone of the release commit (tag ``v1.2``), on an otherwise idle machine, gave
7 passed and 0 failed in 11 minutes::

    7 passed, 0 failed

    real    10m51.712s

Not covered
-----------

The five surviving mutants and the items under Open in the README: no ATPG, the held-reset
power above the workload figure, 337 multiplier compare points of the rtl check that rest on
random cycles, the SRAMs' internal clock delay, which is an estimate, and the Liberty revision
of the SRAM table. Release 1.0 and 1.1 were not rebuilt for this release.
