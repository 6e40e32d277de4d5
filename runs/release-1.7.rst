release-1.7: the host transmitter mend, one new layout, and the build and release run of release 1.7
=====================================================================================================

Release 1.6 was signed off, and RTL simulation then showed that a restart of ``host_bclk`` with
a frame start on its first or second edge could send a block's sample 0 before its publication,
and again in the next frame. The mend, and a second one that a review of the first gave, went
into the RTL (``runs/rtl-fix-10.rst``) and into one new layout from synthesis. No ECO script or
metal patch was written, and the tree holds none from an earlier release.

Release 1.7 is the commit tagged ``v1.7``. Its build is release-17, made by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of a19b855 with an empty build folder
(47 minutes). The release commit differs from a19b855 in what that build recorded or drew
(``runs/signoff.csv``, ``doc/sram_table.rst`` and the layout pictures), in documents, and in
the reason of the crossing entry of the sample 0 registers in ``signoff/comber_afc.toml``. The
second review showed that its margin was a few nanoseconds at the paths' bounds, not the two
core cycles that it stated, and the reason now says so. No check judges a reason, and
sign-off's crossings check on release-17 with the reworded file passed (14 of 14). No input of
a stage differs.

First layouts of the mended RTL
-------------------------------

Each form of the mend went through ``make gds THREADS=8`` and sign-off's structure,
crossings, equivalence, slack, clocks, electrical and rtl checks before the release build
(mend-1 and mend-2 in ``runs/runs.csv``). All passed. The crossing list names the returned
count's synchronizers, and the crossing check found the structure it names (14 of 14 items).

A first build from a clean checkout of 72d1579 (release-17a) gave SIGNOFF PASS with 29 checks
and passed every closing step. A second review of the mend then found that the order of the
taken and returned counts rested on one core cycle of slack under the crossings' bound (T11
in ``doc/design_review.rst``). We stopped release-17a's release and extra-rules runs, bounded
both paths to half a core period in the functional constraints (a19b855), and built
release-17 from that commit. On release-17a the two paths read 1.25 and 1.36 ns at the slow
corner against the new 4.34 ns.

Build
-----

Our own checks passed on release-17::

    spare cells: 840, all checks passed
    pass  insertion 2.846 ns at most 3.50
    pass  skew 0.260 ns at most 0.60
    4679 hold buffers, 37547 um2 of 1043411 um2 of standard cells (3.60%)
    pass  data slew 0.681 ns at most 1.00 at the slow corner [...]
    chain 0: 1805 flops, longest hop 1077 um [...]
    SCAN CHAIN 0 PASS length 1805 one 1805 zero 1805 shifts 9041 wrong 0 early 0 misplaced 0
    bits captured wrong (against the expected state): 0
    coverage 79.13% (218611 of 276259), with shift 88.36%
    HELD RESET PASS [...]

The whole sign-off run::

    PASS  bench        19 of 19 items passed
    PASS  crossings    14 of 14 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS comber_afc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every closing step passed (SRAM table, read-back with the models within 0.247 ns of flat
timing over 99 port figures, power breakdown, tree report, skew trace, held reset 1.839 mW,
pad spaces). The two bounded returns of the host transmitter have 2.68 to 2.87 ns of slack
against their 4.34 ns at the slow corner.

=================================  ==============  ==============  ==============
figure                             release-16      release-17a     release-17
=================================  ==============  ==============  ==============
setup, worst (func, slow)          +0.864 ns       +0.853 ns       +0.990 ns
setup, shift mode (slow)           +0.942 ns       +0.955 ns       +1.299 ns
hold, worst (fast)                 +0.053 ns       +0.127 ns       +0.125 ns
power at the workload              3.202 mW        3.177 mW        3.066 mW
power with ``rst_n`` held          1.987 mW        1.931 mW        1.839 mW
insertion, slow                    3.058 ns        2.955 ns        2.846 ns
skew, slow                         0.424 ns        0.304 ns        0.260 ns
sign-off ``clock_skew_ns``         1.189 ns        0.914 ns        1.028 ns
hold buffers                       3.44%           3.62%           3.60%
IR drop                            0.065%          0.061%          0.055%
cells synthesized                  49,118          49,722          49,722
cells placed                       65,138          67,831          65,923
flip-flops                         6,869           7,218           7,218
scan chains                        1,717 x 3,      1,805 x 2,      1,805 x 2,
                                   1,718           1,804 x 2       1,804 x 2
longest scan hop                   1,002 um        1,079 um        1,077 um
stuck-at coverage                  79.41% of       79.19% of       79.13% of
                                   270,799         278,867         276,259
mutants                            27 of 30,       26 of 30,       26 of 30,
                                   18 of 20        18 of 20        18 of 20
=================================  ==============  ==============  ==============

The worst hold path of release-17 ends at a scan data input of ``u_lane2`` in both modes, and
the worst setup path runs from the sequencer's phase to the transform buffer. The mend adds 349
flip-flops, 288 of them in the six added sample 0 registers, and the chains and the fault list
grow with them. The stuck-at coverage falls by 0.28 points. The new registers load only at a
publish and are read only by the transmitter's load, so we expect random capture patterns to
observe them poorly, but the classes of the fall were not compared. The two builds of 1.7 differ
only in the bound on the two returns, and the layout moved with it (release-17 has 1,908 fewer
placed cells), which shows how far these figures move from one
layout to the next.

Mutants
-------

Sign-off's draw now holds mutant 25, a lost reset of the first stage of the transmitter's new
count synchronizer (``u_host_port.u_tx.u_count_sync2.stage1``, ``rtl/sync_bit.sv`` line 12),
which survives beside the five of ``runs/mutants-1.rst``. The mutant check still passes at 26 of
30 and 18 of 20. No port sequence shows the mutant: that stage only matters while the port end
of the host crossing is in reset, and the port end leaves reset two ``host_bclk`` edges after
its reset ends, while the core end, which drives the count, is still held, so the stage has
taken the count's reset value by then in either form. No bench case was added for it. ``make
mutant-miter-sync_bit_12`` builds its miter on ``host_port`` with both resets free, as the
other miters do, and ended with no answer within 600 s. The equivalence checker's proof was not
run for it.

Release run
-----------

``signoff run signoff/comber_afc.toml --release --out build/signoff/release`` on release-17,
with the record that the build wrote (26 minutes)::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS comber_afc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` holds no row, and ``signoff lock`` passes.

Extra rules
-----------

Sign-off's drc with the kit's extra rules ran on the release-17 GDS with the commands of ``make
drc-extra``, started by hand beside the build's closing steps (34 minutes)::

    FAIL  drc          3 of 4 items passed
            fail rule/Pad.kR: 6912 of 'TopVia2 under Pad not allowed [...]'

``make check-pad-markers`` then passed::

    pass  no Pad.fR marker, and each of the 6912 Pad.kR markers inside a bond pad

These are the 144 TopVia2 cuts that each of the 48 kit bond pads draws under its own opening,
as on release 1.5 and 1.6. They are listed and not fixed, since the bond pads stay the kit's.

Not run
-------

The insertion split (``make insertion-split``) was not run on release-17, and earlier releases
were not rebuilt.
