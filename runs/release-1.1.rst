release-1.1: the build and release run of release 1.1
=====================================================

Release 1.1 is commit 0ddb5f9 (tag ``v1.1``). Its build is release-11, made by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a clean checkout of c495401 with an empty build folder, in 54
minutes. The release commit differs from c495401 in what that build wrote or drew (the
``runs/signoff.csv`` that its sign-off run recorded, ``doc/sram_table.rst`` and the README
picture), in a count of the view read-back script (74297b9), in ``signoff/pending``, and in
documents. No input of a stage or of sign-off differs.

The whole sign-off run in ``make signoff`` ended::

    PASS  power        7 of 7 items passed, 809 s
    PASS  gatesim      24 of 24 items passed, 887 s
    PASS  ir           2 of 2 items passed, 1261 s
    PASS  mutants      2 of 2 items passed, 1856 s
    PASS  lvs          26 of 26 items passed, 1928 s
    PASS  drc          3 of 3 items passed, 2092 s
    PASS  rtl          7 of 7 items passed, 2586 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS comber_afc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Our own checks before it passed: floorplan, clock tree at three corners, hold buffers, scan
hops, scan shift of the four chains and the four-state reset check. After it, the SRAM table
passed, and the view read-back failed twice:

- on ``23 ports with an input or output delay, 22 expected``, a count in
  ``scripts/readback_timing.tcl`` that the new input delay of ``test_mode`` changed. 74297b9
  fixes the count; the post-sign-off steps then ran again on the same build.
- on the comparison of the timing models with sign-off: ``FAIL 7 port figures differ from
  sign-off's by more than 0.3 ns``, all with the models below sign-off (README, Open). It
  stands in ``signoff/pending`` under our own key ``views-readback``.

When the post-sign-off steps ran again, we passed ``THREADS=4`` to make. The stamps hold the
layout tool's command line with its thread count, so every layout stage ran again at four
threads into the same folder, while the release run below was reading it. The rebuilt
database, final DEF and synthesized netlist are byte for byte those of the eight-thread build
(their hashes equal those that sign-off recorded); the GDS differs in bytes but not in
geometry (below). The SRAM table
had been made before the rebuild, from the eight-thread database and sign-off's extraction.
The power breakdown, the tree report and the skew trace read the final DEF and sign-off's
tables, which are the same.

Release run
-----------

In the checkout beside that build we ran::

    signoff run signoff/comber_afc.toml -D build=build/flow --release -j 8 --out build/signoff/release

It took 45 minutes and ended::

    PASS  gatesim      24 of 24 items passed, 1016 s
    PASS  ir           2 of 2 items passed, 1343 s
    PASS  mutants      2 of 2 items passed, 1974 s
    PASS  lvs          26 of 26 items passed, 1986 s
    PASS  drc          3 of 3 items passed, 2145 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 2673 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS comber_afc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check left unrun. The
``record`` item compared the run's main figures with the ``runs/signoff.csv`` that the build
recorded and found all 19 within their bounds. The run read the same final DEF and synthesized
netlist as the whole run in ``make signoff`` (equal hashes), and the GDS of the four-thread
rebuild (``6f48383fc171`` against ``9e49acd22d43``); drc and lvs passed on both GDS files.
The run had no ``signoff/pending``. The release commit adds one row, under our own key, for
the read-back of the views; it names no sign-off check.

=================================  ====================  ===================================
Figure                             release-11            limit or goal
=================================  ====================  ===================================
setup, slow, functional mode       +0.996 ns             positive
setup, slow, shift mode            +1.021 ns             positive
hold, fast                         +0.139 ns             positive
IR drop                            0.071%                3%
bench latency figure               828 cycles            1,024
block processing                   6,859 cycles          14,400
die area                           6,391,144 um2         6,391,200 um2
power at the workload              4.239 mW              5.0 mW (release 1.1 goal)
insertion, slow (tree check)       2.567 ns              3.5 ns
skew, slow (tree check, estimate)  0.232 ns              0.6 ns
hold buffers                       2.00%                 8%
SRAM gates, gating setup, slow     +2.180 ns             positive (``u_coef_ram1``)
SRAM gates, gating hold, fast      +0.896 ns             positive (``u_win_ram``)
=================================  ====================  ===================================

The kit's extra DRC rules, which a release of this size leaves out, ran in a drc run of their
own (``make drc-extra``, started with the release run) and passed in 58 minutes::

    PASS  drc          3 of 3 items passed, 3487 s
            note: not counted: 658 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

That run copied the GDS at its start, before the four-thread rebuild replaced it, while the
release run copied the rebuilt one. KLayout's layout comparison, run by hand on the three
copies that sign-off checked (the whole run's, the release run's and the extra rules'), found
their geometry identical; a GDS of other content, compared the same way, was reported
different.

Continuous integration ran ``.ci/run`` (``make ci``) on a clean clone with an empty ``HOME``:
on c495401 with ``THREADS=4``, 6 passed and 0 failed in 16 minutes, and on 3ecf116 (the
release commit with these documents) at the default 8 threads, 6 passed and 0 failed in 9
minutes.

Not covered: scan capture patterns and fault coverage, 336 multiplier compare points of the rtl
check that rest on random cycles, the SRAMs' internal clock delay, which is an estimate, the
power of a core held in reset, and the cause of the timing models' difference (README, Open).
