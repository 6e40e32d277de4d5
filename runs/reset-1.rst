reset-1: slew limits in the constraints and planned reset trees
===============================================================

The constraints set no slew limit before this run, so repair worked to the library's 2.5 ns.
The ECO keeps a quarter of each limit in hand, which still let the 1.59 ns edge of release 1.1
through (``u_coef_ram2/rdata[51]`` into an ``a22oi_1`` and 119 fF). Placement repair also
estimated wires with the technology LEF's capacitance, about half of the fitted values that the
later stages use, so the clock tree stage found 984 pins over 1.0 ns.

The core reset left ``u_regs_sync`` through its bypass multiplexer, passed 22 repair buffers and
the ``nand2`` that joins the core's two synchronizers, and reached the far flops through chains
of repair buffers and inverter pairs of up to 19 cells. Release 1.2's sign-off saw it at
``u_xform/buffer[13][18]`` 5.6 ns after the synchronizer's clock pin.

Changes
-------

* The constraints of both modes limit data nets to 1.0 ns and clock nets to 0.6 ns (derived in
  the plan under Slew limits).
* ``flow/reset_tree.tcl`` replaces the repair cells on the ten reset nets from ``u_reset_ctrl``
  with clustered trees (plan, Reset trees). It removed 1,088 repair cells and placed 974.
* Placement repair uses the fitted layer values, and the clock tree stage repairs slew and
  capacitance again before timing repair (``flow/repair_slew.tcl``). Neither takes a slew
  margin, because a margin also cut the fanout limit and split about a thousand nets of seven
  and eight loads. The ECO keeps its margin of 25%, now of the 1.0 ns limit.

Results
-------

Before is the build of commit 67a6997 (THREADS=8), after is this branch at THREADS=4, both
read by ``make report-slew-reset`` with the fitted wire values. Slews leave out the board side
of the pads. Insertion is the arrival at ``RESET_B`` less the arrival at the clock pin of the
launching synchronizer.

======================================  ==================  ==================
figure                                  before              after
======================================  ==================  ==================
placement, worst data slew (ns)         2.934               0.916
placement, pins over 1.0 ns             3,746               0
clock tree, worst data slew (ns)        1.816               0.836
clock tree, pins over 1.0 ns            984                 0
clock tree, worst clock slew (ns)       0.335               0.338
global route, worst data slew (ns)      1.427               0.881
global route, pins over 1.0 ns          296                 0
global route, worst clock slew (ns)     0.285               0.261
buffers ahead of ``RESET_B``            1,134               1,000
longest chain ahead of ``RESET_B``      19                  17
worst ``RESET_B`` slew (ns)             0.598               0.483
insertion, far flop, slow (ns)          5.372               3.903
insertion, ``u_xform/buffer[13][18]``   5.371               3.542
recovery, slow / fast (ns)              2.331 / 5.852       3.648 / 6.292
removal, slow / fast (ns)               0.551 / 0.205       1.031 / 0.420
setup, func slow / shift slow (ns)      1.001 / 1.038       0.448 / 0.503
hold, func slow / fast (ns)             0.298 / 0.100       0.224 / 0.100
======================================  ==================  ==================

The reset and setup rows are at global route. At the clock tree stage the far flop's insertion
went from 5.532 to 4.358 ns, and recovery at the slow corner from 2.078 to 3.085 ns. Shift mode
has no recovery or removal paths, since ``rst_n`` is held at 1 by case analysis there. The
longest chain after the change lies outside the core tree, whose far flop is reached through
seven cells after the ``nand2``::

    reset_core_inverted_1_4_7_6  buf_1
    reset_core_inverted_1_4_7    buf_2
    reset_core_inverted_1_4      buf_4
    reset_core_inverted_1        buf_8
    reset_core_inverted          buf_8
    reset_core_inverted_top      buf_8
    reset_core_invert            inv_1

The weakest driver on a long net at the clock tree stage was a flip-flop driving
``u_spec_ram1/rdata[30]`` over 1,453 um at 1.82 ns. After the change the longest net of a
flip-flop is ``u_win_ram/rdata[56]``, 617 um at 0.74 ns. The test-mode net (``net1``, one
``inv_1`` over 1,856 um) heads both lists and is held constant in both modes.

Worst setup fell by about 0.55 ns at global route and stays positive in every scene. Repair at
placement inserted 1,594 buffers against 891 before, most of them on data nets that the fitted
wire values showed over the limit. Area at global route grew from 1,855,993 to
1,857,862 um2, and global routing has no overflow.

The tree's own nets reach 0.483 ns at most after global route, at a leaf. Their nets are kept
from repair, so that figure has to hold through routing with the third that extraction adds.

The equivalence check (``make equiv``) proved the placed netlist with the new trees equal to the
RTL, with ``scan_en`` held at 0. The early sign-off run on the new placement passed sdc,
constrained and exceptions, and the flow's floorplan, scan hop and constraint checks passed.
The flow's ``report_check_types`` after the tree lists only the board side of the eight output
pads.

Not run or open
---------------

* Detailed routing, the ECO and extraction were not run, so the 25% ECO margin is untested
  against the new limit.
* An electrical sign-off run (``--only electrical``) on the ECO layout of commit 67a6997 with
  the new constraints failed, as expected, on 1,186 core pins that were repaired to the old
  bound. It also failed on the bond pads of the eight output pads (2.812 ns at slow, 1.835 at
  typical and 1.298 at fast, against 1.0 ns). Sign-off exempts the pads' own pins listed as
  board pins, but a bond pad pin matches no pad or macro pin there, and a slew limit can only be
  set on the design, ports and clocks. This must be settled before the next routed sign-off run.
* Recovery and removal were judged in the flow's timer with estimated wires, not in sign-off.
* Gate-level simulation was not run on the rebuilt reset nets.
