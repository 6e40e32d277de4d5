release-1.0: the release run of route-8
=======================================

Release 1.0 is commit fd335ea. Its build is route-8 (``runs/route-8.rst``), made by ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 5e0c0f9 with an empty
build folder. fd335ea differs from 5e0c0f9 only in what that build wrote or drew: the
``runs/signoff.csv`` that its sign-off run recorded, ``doc/sram_table.rst`` and the README
picture made from it, and a ``mkdir`` in the Makefile's picture rule, which had failed in the
clean build. No input of a stage or of sign-off differs, so the build is that of fd335ea.

In a checkout of fd335ea beside that build we ran::

    signoff run signoff/comber_afc.toml -D build=build/flow --release -j 8 --out build/signoff/release

It took 47 minutes and ended::

    PASS  slack        36 of 36 items passed, 249 s
    PASS  gatesim      24 of 24 items passed, 770 s
    PASS  ir           2 of 2 items passed, 1012 s
    PASS  lvs          26 of 26 items passed, 2087 s
    PASS  drc          3 of 3 items passed, 2170 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 2824 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS comber_afc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check left unrun. The
``record`` item compared the run's main figures with the ``runs/signoff.csv`` of the release
commit and found all 19 within their bounds. Nothing is open: ``signoff/pending`` does not
exist.

=================================  ====================  ===================================
Figure                             release run           limit or goal
=================================  ====================  ===================================
setup, slow, both modes            +0.827 ns             positive
hold, fast                         +0.135 ns             positive
IR drop, VDD                       0.176%                3%
bench latency figure               828 cycles            1,024
block processing                   6,859 cycles          14,400
die area                           6,391,144 um2         6,391,200 um2
power at the workload              16.51 mW              recorded only
=================================  ====================  ===================================

The kit's extra DRC rules, which a release of this size leaves out, ran on the same GDS in a
drc run of their own and passed (``runs/drc-extra-1.rst``). The own checks of route-8 passed in
its ``make signoff``, and the hand-off views were read back there (``runs/views-1.rst``).

Not covered by this run: scan capture patterns and fault coverage, 338 multiplier compare points
of the rtl check that rest on random cycles, and the SRAMs' internal clock delay, which is an
estimate (README, Open).
