release-1.5: the bond pad exits, and the build and release run of release 1.5
==============================================================================

Release 1.4 ended its release run in SIGNOFF FAIL on one item: sign-off's drc counted 658
markers of the six recommended Pad.fR rules, which stood open in ``signoff/pending``. The kit's
rule (layout rules, section 6.9, Pad.fR) asks that each metal leaving a pad opening run on at
its full width for at least 7.0 um. Each bond pad abutted its pad cell, and the pad cell's metal
beside that edge has gaps 3 to 7 um in on Metal2 to TopMetal2, where every marker lay. The fault
was in our pad ring, so release 1.5 draws the exit.

Release 1.5 is the commit tagged ``v1.5``. Its build is release-15, made by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of b5dd23d with an empty build folder.
The release commit differs from b5dd23d in what that build recorded or drew
(``runs/signoff.csv``, ``doc/sram_table.rst``, ``doc/pad_list.rst`` with the bond diagram, and
the layout pictures), in ``tools/README.rst`` and in documents. No input of a stage or of a
sign-off check differs.

The exits
---------

Each bond pad moves 7 um out from its pad cell, into the room between the bond pads and the seal
ring, and the merge (``flow/merge_gds.py``) draws a strap of Metal2, Metal3, Metal4, Metal5,
TopMetal1 and TopMetal2 across the gap, 70 um wide like the bond pad's metal at that edge and
7 um long, with Via2 to TopVia2 between the metals at the size and pitch of the kit's bond pad,
1 um inside the strap's edges. The pad cells, the core, the die and its area stay as they were.

The seal ring's inner edge lies 36.4 um from the die edge and the bond pads' outer edge moved
from 70 to 63 um. We measured the spaces that the kit's rules table lists beside Pad.fR and that
the rule deck does not check, with ``make check-pad-spaces`` on the final GDS:

========  ===================================  ===========  ==========  ==========
rule      space                                kit's value  release-14  release-15
========  ===================================  ===========  ==========  ==========
Pad.d     opening to seal ring Activ           7.5 um       35.735 um   28.735 um
Pad.dR    the same, recommended for wire       25.0 um      35.735 um   28.735 um
          bonding
Pad.d1R   opening to Activ inside the chip,    11.2 um      8.140 um    15.140 um
          recommended
Pad.bR    opening to opening, recommended      8.4 um       39.275 um   39.275 um
========  ===================================  ===========  ==========  ==========

Release 1.4 missed Pad.d1R: the pad cells' Activ stood 6 um from their outer edge, 8.14 um from
the opening of an abutting bond pad. The exit cures it. The check failed on the release-14 GDS
for that reason, so it has been seen to fail on a real bad input. The fill keeps 5 um inside the
seal ring (41.4 um from the die edge), well short of the bond pads at 63 um. Moving the pad ring
inward instead would have cost the core ring's 13.9 um of clearance, and was not tried.

Bond pad centres
----------------

Every bond pad moved 7 um straight out. The coordinate along its side is unchanged
(``doc/pad_list.rst``, written from the release-15 GDS):

=====  =====  ===============  ===============  ========================
side   pads   release-14       release-15       first pad, release-15
=====  =====  ===============  ===============  ========================
south  18     y = 105.00 um    y = 98.00 um     pad 1 at (589.00, 98.00)
east   9      x = 2,671.00 um  x = 2,678.00 um  (2,678.00, 412.00)
north  11     y = 2,197.00 um  y = 2,204.00 um  (2,359.00, 2,204.00)
west   10     x = 105.00 um    x = 98.00 um     (98.00, 1,899.00)
=====  =====  ===============  ===============  ========================

The centres lie 98 um from the south and west die edges, 98.32 um from the east and 98.02 um
from the north. The smallest pitches are unchanged.

Trial on the release-14 layout
------------------------------

Before a whole build, the change was judged on the release-14 layout with only the new places
and the new merge: a copy of release-14's filled database with the 48 bond pads moved out by
7 um and the ports' pins over each bond pad and its exit, through the GDS stage, the merge, the
seal ring and the fill. ``signoff run ... --only drc,lvs -j 6`` on a folder of its own gave::

    PASS  drc          3 of 3 items passed, 1000 s
            note: nothing fails under the pending row comber_afc:drc:rule/Pad.fR_* in signoff 1.6d: remove the row if its fault is mended
    PASS  lvs          25 of 25 items passed, 2239 s
    SIGNOFF PARTIAL comber_afc (not signed off): 2 passed; not run: [...]

Before, in release-14's whole run::

    OPEN  drc          3 of 9 items passed, 1034 s
            fail rule/Pad.fR_M2: 388 of '6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um' at (2631.00, 1166.53) in comber_afc, [...] [open: tool: ...]
            [five more Pad.fR rules, 658 markers in all]

The pending row was then removed, and ``signoff/pending`` holds no row.

The bond pads in the layout database
------------------------------------

Release 1.4 kept the bond pads in the database until the GDS stage, on their nets and abutting
their pad cells' pins. With 7 um between them that no longer works, and four arrangements were
tried on the 1.5 floorplan through routing (the router's lines are in ``tools/README.rst``):

- On their nets, with each port's pin over the bond pad and the exit, the router needed no
  wire, but the extraction of the routed stage stopped on the 28 signal port nets, found open
  through the bond pad, since it does not take a port's pin shape for a conductor.
- On their nets, with the pin over the bond pad alone, the router left the pad nets unrouted,
  and the extraction stopped the same way.
- Off their nets, the router counted 76 shorts between the ports' pins and the bond pads' pins
  and obstructions.
- With no bond pads at all, the router flagged the 12 core supply ports (VDD and VSS) for
  TopMetal2 pins with no metal under them.

The floorplan therefore places each bond pad with the kit's command, where it takes the port's
terminal, moves it out by 7 um, records its name, place, orientation and exit in
``floorplan/bond_pads.tcl`` and removes it. Each port's pin holds the bond pad's square and the
exit, so that it meets the pad cell's pin, and the supply ports stand on TopMetal2 of their
nets' special wiring, the metal that the bond pad and exit give them in the GDS. The GDS stage
fails unless every recorded bond pad carries a port's pin of exactly its square and exit and
every pin a bond pad, and the merge fails unless each strap covers exactly its recorded gap.

Build
-----

The flow stages took about 7 minutes, our own checks about 4, the whole sign-off run 40 and the
closing steps 3, 54 minutes in all. Our own checks passed::

    spare cells: 840, all checks passed
    pass  insertion 3.037 ns at most 3.50
    pass  skew 0.350 ns at most 0.60
    4452 hold buffers, 36197 um2 of 1016706 um2 of standard cells (3.56%)
    pass  data slew 0.746 ns at most 1.00 at the slow corner, worst at _082717_/B, 0 pins over
    pass  clock slew 0.280 ns at most 0.60 at the slow corner, worst at clkbuf_0__000636_/A, 0 pins over
    chain 1: 1690 flops, longest hop 1184 um (scan_lockup_1_1 -> u_core/u_lane0/res1[15]$_DFFE_PN0P_)
    SCAN PASS (.../views/comber_afc.v, 6 s, exit 0, ...)
    coverage 79.64% (216244 of 271531), with shift 88.44%, 76 s, report in build/flow/fault_coverage/coverage.rpt
    HELD RESET bank gates 38 in the netlist, 38 pass, 0 fail, 0 missing or repeated, 0 extra
    XCHECK PASS (rtl, exit 0, log build/xcheck/rtl/xcheck.log)

The tree check gave 1.890 and 1.235 ns of insertion and 0.211 and 0.132 ns of skew at the
typical and fast corners. The four scan chains passed, and scan capture compared 419,232 bits
of its 64 patterns with none wrong. The 840 spare cells stand at the same places and
orientations as in release-14 (the two final DEFs compared cell by cell).

The whole sign-off run in ``make signoff`` ended::

    PASS  electrical   19 of 19 items passed, 136 s
    PASS  slack        36 of 36 items passed, 143 s
    PASS  power        7 of 7 items passed, 569 s
    PASS  ir           2 of 2 items passed, 1031 s
            note: static, with ideal supplies: VDD over its 12 pin shapes on TopMetal2; VSS over its 12 pin shapes on TopMetal2
    PASS  routing      6 of 6 items passed, 1040 s
    PASS  drc          3 of 3 items passed, 1177 s
    PASS  rtl          7 of 7 items passed, 1832 s
    PASS  mutants      2 of 2 items passed, 1959 s
    PASS  gatesim      24 of 24 items passed, 1980 s
    PASS  lvs          25 of 25 items passed, 2435 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS comber_afc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every closing step passed::

    pass  99 port figures compared with flat timing on sign-off's parasitics
    pass  held-reset power 1.737 mW, limit 2.5 mW
    pass  48 pad openings keep the spaces of Pad.d, Pad.dR, Pad.d1R, Pad.bR
    closing steps:
      pass  sram-table
      pass  views-readback
      pass  power-breakdown
      pass  clock-tree-report
      pass  clock-skew-trace
      pass  held-reset-power
      pass  check-pad-spaces
    pass  signoff run

Release run
-----------

``signoff run signoff/comber_afc.toml -D build=build/flow --release -j 8`` on that build, with
its own ``--out``, took 36 minutes and ended::

    PASS  drc          3 of 3 items passed, 1145 s
    PASS  lvs          25 of 25 items passed, 2119 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS comber_afc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open and ``signoff/pending`` holds no row, so the design is signed off at release
1.5. Release 1.4's release run had ended in SIGNOFF FAIL, with 29 passed and drc failed on the
pending Pad.fR row.

Kit's extra rules
-----------------

``make drc-extra THREADS=8 SIGNOFF_CORES=4`` ran in the release checkout on the release GDS,
beside the release run. It took 34 minutes::

    FAIL  drc          3 of 4 items passed, 2053 s
            fail rule/Pad.kR: 6912 of 'TopVia2 under Pad not allowed (TopVia2 may be damaged during packaging process, we recommend not to use them below Passiv.)' at (2377.68, 2212.01) in comber_afc, [...] and 6909 more

Before, on release-14, the same run failed 7 of 10 items: Pad.kR with the same 6,912 markers
and the six Pad.fR rules with their 658. The Pad.fR markers are gone. Pad.kR stays: the kit's
bond pad draws 144 TopVia2 cuts under its own passivation opening, 48 x 144 = 6,912, and we keep
the kit's bond pad. The exits carry their TopVia2 outside the opening, so they add none.
``make check-pad-markers`` on this result passed, and failed on a copy with one Pad.kR marker
moved 80 um west, off its bond pad::

    Pad.kR: 6912 markers inside a bond pad
    pass  no Pad.fR marker, and each of the 6912 Pad.kR markers inside a bond pad

    Pad.kR: 6911 markers inside a bond pad
    FAIL  1 Pad.fR markers or Pad.kR markers outside a bond pad, such as Pad.kR at (2297.23, 2211.56; 2298.13, 2212.46)

On the release-14 drc-extra result it failed on the 658 Pad.fR markers.

Figures
-------

======================================  ===============  ===============
figure                                  release-14       release-15
======================================  ===============  ===============
sign-off verdict of make signoff        OPEN (drc)       PASS
setup, func / shift, slow               +1.025 /         +0.753 /
                                        +1.518 ns        +1.366 ns
hold, fast                              +0.119 ns        +0.117 ns
power at the workload                   3.000 mW         2.955 mW
power with ``rst_n`` held               1.797 mW         1.737 mW
insertion, slow / typical / fast        3.115 / 1.940 /  3.037 / 1.890 /
                                        1.284 ns         1.235 ns
skew, slow / typical / fast             0.287 / 0.177 /  0.350 / 0.211 /
                                        0.127 ns         0.132 ns
hold buffers                            3.65%            3.56%
IR drop                                 0.064%           0.067%
synthesized cells (sign-off size)       49,149           49,149
placed cells                            66,539           66,563
wire length                             4.563 m          4.550 m
global route overflow                   none, see below  none
router violations                       0                0
latency, block cycles                   828, 6,859       828, 6,859
coverage, lines and branches            99.21, 98.20%    99.21, 98.20%
mutants                                 27/30, 18/20     27/30, 18/20
stuck-at coverage                       79.58%           79.64%
views read back, worst difference       0.275 ns         0.243 ns
die area                                6,391,144 um2    6,391,144 um2
======================================  ===============  ===============

Nothing in the RTL, the constraints or the layout scripts of the core changed, and synthesis
gave the same netlist. The core's layout still moved: the ports' pins moved 7 um out with the
bond pads and the bond pads left the database, so the estimated wires of the 28 port nets and
the die outside the core changed, and the timing that guides global placement differed from
its first rounds on. Every stage after it differs from release-14, within every target. The
worst setup path in sign-off now runs from the sequencer's operand pipeline to lane 1
(``u_core/u_seq/pipe[2][45]`` to ``u_core/u_lane1/b_re[0]``, +0.753 ns) across the centre band,
where release-14's ran from ``u_core/u_seq/phase[0]`` to the subtractor (+1.025 ns), and the
next is a product register of lane 1 (+0.911 ns). Latency, block cycles, coverage and mutants
are properties of the RTL and the bench, and did not move.

Global routing of release-14 was recorded in 1.4 as ending with 3 tracks of overflow. That was
the last count that the router printed before its final round. Its final congestion report was
0 on every layer and it wrote no congestion report file, so release-14 ended global routing
with no overflow, as release-15 does (final report 0 on every layer, tightest area 102% of what
detailed routing can fill). The overflow column of the three release-14 rows in
``runs/runs.csv`` now reads 0. The first trial build of the 1.5 floorplan, with the bond pads
still in the database (exits-a), ended global routing with 1 track on one Metal2 edge east of
``u_spec_ram1``; the builds after it have none.

Failed or not run
-----------------

- The first three arrangements of the bond pads in the database failed in the router or its
  extraction, as listed above. None reached sign-off.
- The 6,912 Pad.kR markers of the kit's extra rules stay: the kit's bond pad draws 144 TopVia2
  under its own opening. We keep the kit's bond pad.
- The insertion split of ``make insertion-split`` was not run again; its parts are those of
  release-14 (``runs/release-1.4.rst``).
- Earlier releases were not rebuilt. Their commits are unchanged.
