spares-1: spare cells after detailed placement
==============================================

The ``spares`` stage places 56 clusters of 15 cells (840 cells, of which 616 are logic cells
and flops) on a fixed grid after detailed placement, ties their inputs within the cluster and
legalizes the function's cells around them. We ran the flow of this change to global routing
with ``THREADS=4`` and compared it with the same flow from the release 1.2 commit (67a6997), also
with ``THREADS=4``, in a build folder of its own.

Placement and timing
--------------------

Legalization moved the function's cells by 12.9 um at most::

    spare grid: 10 columns by 10 rows, 56 points used, 44 left empty
    total displacement       2768.9 u
    max displacement           12.9 u
    spare cells: 840

The first grid had its rows at 75.6 um plus multiples of 151.2 um. One of them fell into the
halo under ``u_spec_ram2``, so the lane 2 channel got no cluster. Moving the first row to 113.4 um
put one grid row into each lane channel and two into the centre band, and raised the count
from 53 to 56 clusters.

The stage first timed the placement with the default wire values, since it had not set the
layers' RC, and reported a worst setup slack of -0.47 ns against 0.00 at detailed placement.
With the same wire settings as detailed placement it reports the same figures as that stage.

================================  ===================  ===================
figure                            release 1.2 commit   with spares
================================  ===================  ===================
detailed placement, worst setup   0.00 ns              0.00 ns (spares stage)
detailed placement, worst hold    -0.48 ns             -0.48 ns (spares stage)
clock tree, func slow setup       0.919 ns             0.905 ns
clock tree, func fast hold        0.093 ns             0.096 ns
global route, func slow setup     1.001 ns             1.003 ns
global route, func slow hold      0.298 ns             0.255 ns
global route, func fast hold      0.100 ns             0.100 ns
global route, shift slow setup    1.038 ns             1.608 ns
global route, overflow            0                    0
global route, wire length         5,550,804 um         5,558,796 um
design area at global route       1,855,993 um2        1,868,427 um2
hold buffers at global route      888 (0.88%)          974 (1.02%)
clk insertion, slow corner        2.634 ns             2.766 ns
clk skew, slow corner             0.228 ns             0.224 ns
================================  ===================  ===================

The functional figures move by 0.05 ns or less, which is what the tree and repair move between
two placements that differ by a few microns. Setup in shift mode at the slow corner moved by
0.57 ns, with more than 1 ns of slack in both runs. The tree came out 0.13 ns longer at the slow
corner, still within 3.5 ns. Hold repair buffers only timed paths, and the spares have none, so
the 86 extra hold buffers are on function paths.

Checks
------

* ``make check-spares`` passed on the spares, clock tree and global route databases: all 840
  spares present, fixed and unmoved, every input tied in its own cluster, no tie cell over 8
  loads, no output driving a net. ``make check-spares-broken`` (one spare moved one site in a
  copy of the list) failed as it should, and so did the check on the detailed placement
  database, which has no spares.
* ``make check-floorplan`` first failed on the spares stage: the 56 spare flops were counted
  as scan flops missing from the chains, and ``scan_en`` reached 56 fewer enables than it
  expected. The check now keeps spare flops apart and checks that their ``CLK``, ``D``, ``SCD``
  and ``SCE`` are on tie cells. It passes, and failed once on a copy of the DEF with one spare
  flop's ``CLK`` left open (``the 56 spare flops are tied off the clock and the chains (1 pins
  are not)``).
* ``make check-scan-hops`` passed with four chains of 1,687 flops and a longest hop of 1,078 um.
* ``make check-hold-buffers CHECK_STAGE=global_route`` passed (1.02%) and ``make
  check-clock-tree CHECK_STAGE=global_route`` passed at all three corners.
* The equivalence checker proved the netlist of the spares stage equal to the RTL (EQUIVALENT,
  exit 0), with all 840 spare cells in the netlist.
* ``signoff run --early`` on ``build/flow/spares/spares.def`` gave SIGNOFF PARTIAL with
  constrained, exceptions and sdc passed, before the clock below was added and again after.

Fault coverage
--------------

The fault simulator stopped on the spares netlist, since the 56 spare flops are on no chain.
It now takes instances named ``spare_*`` as spares, stops if a net joins one to the function or
to a port, and reports their fault classes apart. ``make fault-spares-broken`` (a copy in which
one spare flop takes ``clk``) stops with ``net clk joins a spare cell to the function``. On
placed netlists, 4,096 patterns, seed 1:

============================  ======================  ======================
figure                        detailed placement      spares stage
============================  ======================  ======================
collapsed faults simulated    264,385                 264,385
coverage                      79.84%                  79.84%
with one shift cycle          88.69%                  88.69%
spare fault classes           0                       3,024 (3,136 faults)
coverage counting spares                              78.93%
============================  ======================  ======================

Release 1.2 gave 79.86% on the routed netlist, which also holds the tree and the repairs of
routing. ``make fault-sample`` passed on the spares netlist.

Unclocked spare flops
---------------------

OpenSTA's ``check_setup`` on the spares DEF, with the functional constraints read as after the
tree, reported ``There are 56 unclocked register/latch pins``, the spare flops' ``CLK``. Sign-off's
constrained check needs ``check_setup`` clean. Its early run did not show it, because it judges
no unclocked register while the pad supply cells have no Liberty. A run of ``--only
constrained`` on a copy of the global route DEF stopped with ``extraction found no routed net``,
so that check needs a routed layout. A ``set_case_analysis 0`` or a
``set_disable_timing`` on the flops left the count at 56.

Both mode files now define a clock ``spare_flops`` at those pins once the tree stands, with the
period and uncertainty of ``clk``. The first early run with it failed sdc on ``spare_flops: 8.68
ns, and neither the design's clocks nor a [[timing.clock]] period_ns gives its limit``, so the
sign-off configuration declares it as an optional clock in both modes. After that:

* ``check_setup`` on the global route DEF reports no unclocked pin in either mode. The 338 pins
  with several clocks that it also reports are there without spares too.
* The early run on the spares DEF passed sdc (26 of 26), constrained (12 of 12) and exceptions.
* Synthesis writes a netlist identical to the one before, and ``make check-constraints`` passed.
* The clock tree and global route stages gave the same figures as in the table above, and
  ``make check-clock-tree``, ``check-spares``, ``check-floorplan`` and ``check-scan-hops``
  passed again.

Open
----

* Sign-off's whole run has not judged the ``spare_flops`` clock. Its clocks, crossings and
  electrical checks and the timing models of the hand-off views may treat a clock without a
  tree differently from what the early run and OpenSTA show.
* Detailed routing, the ECO and fill stages, the hand-off views, the scan shift and capture
  runs on a routed netlist, and sign-off's equiv, lvs and drc have not run with the spares.
  A spare's open outputs and its tie nets are ordinary for LVS, but the netlist that the views
  write and the layout must both hold them.
