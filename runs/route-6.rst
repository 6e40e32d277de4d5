route-6: the frozen RTL through the committed flow, and the first whole sign-off run
====================================================================================

route-6 is the committed flow (``make`` with 8 threads, build folder ``build/flow``) on the
RTL of f00576d, from synthesis to the GDS, the views and our own checks, followed by the first
whole ``signoff run signoff/comber_afc.toml`` on its results. It took the fixes that sign-off
asked for on route-5:

- Crossings: sign-off's reset item failed on route-5 with ``rst_n reaches
  u_core.u_bf_gate.u_cell.GATE, which is no flip-flop ... and 4897 more``. Synthesis had
  merged the reset synchronizer's test bypass with its functional path (an ``o21ai`` that
  took ``rst_n``, ``stage2`` and ``test_mode``), so the raw reset reached every ``clk``
  register beside its synchronizer. The bypass is now a kept ``sg13g2_mux2_1``.
- Port budgets: every input and output delay names its clock alone, so the budgets count from
  the clock pad as the limits judge them (route-5 read ``[2.298, 112.3] ns`` for the codec).
- Routing: the 28 signal port pins are drawn on Metal5 of their bond pads, not TopMetal2.
- Electrical: the eight output pads' bond pins are listed under the macro-pin limit, since the
  10 pF board load lies inside their tables but above their own limits.
- Fill: our own tiled fill adds Activ, GatPoly and Metal1 to Metal5 (``flow/fill_gds.py``).

Synthesis gave 55,452 cells with 6,666 registers. The flow from synthesis to the filled
database took 12.5 minutes on 8 threads, and the GDS two more.

=======================================  ==========  ==========
Figure                                   route-5     route-6
=======================================  ==========  ==========
global route overflow (tracks)           6,627       6,632
router markers after routing             0           0
setup after the ECO, slow (ns)           +0.160      +0.100
hold after the ECO, fast (ns)            +0.118      +0.144
hold buffers (cells, share of area)      614, 0.49%  704, 0.71%
placed cells                             65,085      65,537
cell area (um2)                          965,090     971,999
Activ / GatPoly density                  31.5 / 10.6  37.8 / 17.3
=======================================  ==========  ==========

The tree on the filled database with the scaled extraction (``make check-layout``):

===========  ==========  ================  ==========  ================
Corner       Insertion   Flip-flops (ns)   Skew (ns)   SRAM pins (ns)
===========  ==========  ================  ==========  ================
slow         2.444       2.249 to 2.444    0.195       1.426 to 1.452
typical      1.517       1.403 to 1.517    0.114       0.884 to 0.909
fast         0.999       0.923 to 0.999    0.086       0.573 to 0.597
===========  ==========  ================  ==========  ================

Skew counts each SRAM pin with its internal delay (0.85, 0.52 and 0.34 ns) added.

A first build of the same commit was rebuilt by mistake with 4 threads, which the stages'
content stamps count as a change of command, and it was stopped at the ECO. The rerun with 8
threads gave the same database as the first 8-thread build (704 hold buffers and 6,949 um2 in
both), and every figure here is from it.

Own checks on route-6, each seen to fail once on a bad input when it was written:

==================================  =========================================================
Check                               Result
==================================  =========================================================
clock tree (``make check-layout``)  insertion 2.444 ns, skew 0.195 ns at slow; pass at all
                                    three corners
hold buffers                        704 cells, 6,949 um2, 0.71% of standard-cell area
scan shift (``make scan-shift``)    chains of 1,667, 1,667, 1,667 and 1,665 flops, 8,351
                                    shifts each, no wrong bit; ``make scan-shift-broken``
                                    fails as it must (chain 2 one shift short)
SRAM table (``make sram-table``)    all 48 slacks positive; worst setup into ``u_win_ram``
                                    +0.100 ns at slow, worst hold into ``u_aux_ram`` +0.245
                                    ns at fast (``doc/sram_table.rst``)
density (kit deck, density only)    no marker: Activ 37.78%, GatPoly 17.27%, Metal1 to
                                    Metal5 44.3 to 52.0%, TopMetal1 46.1%, TopMetal2 38.2%
==================================  =========================================================

Sign-off
--------

``signoff run signoff/comber_afc.toml -j 8 --record`` on the route-6 build, with the
configuration and flow of commit 1d64c18, ran every check in 37 minutes and wrote
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  electrical   19 of 19 items passed
            note: 8 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    PASS  crossings    11 of 11 items passed
            note: listed with a reason, and not verified: other/rst_n, other/u_core.u_regs.spi_rdata
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 658 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 337 of 21894 compare points rest on 20000 random cycles (u_core.u_lane0.prod_ii[10], ...)
    PASS  lvs          26 of 26 items passed
    figures: ... cell_area_um2=9.72e+05 power_mw=15.769 period_ns=8.68 setup_slack_ns=0.23181 hold_slack_ns=0.15222 ...
    SIGNOFF PASS comber_afc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ============================
Sign-off figure                        route-6
=====================================  ============================
setup, slow, func (ns)                 +0.232
setup, slow, shift (ns)                +0.581
hold, fast (ns)                        +0.152
clock arrival at ``clk`` registers,    2.340 / 1.485 / 0.996
slow / typical / fast (ns)
power, ``test=workload`` (mW)          15.77 (clock 5.59)
static IR drop                         0.12% (1.4 mV)
coverage, lines / branches             99.27% / 98.22%
mutants, all / control                 27 of 30 / 17 of 20
=====================================  ============================

Sign-off's ``clock_skew_ns`` of 0.635 ns, which the route-5 records left untraced, is the
spread of raw clock arrivals in shift mode at the slow corner over all 6,670 ``clk`` sinks,
which in shift include the bit-clock flops behind the clock muxes and the lockup latches (the
latest is ``scan_lockup_3_3`` at 2.880 ns). Over the functional ``clk`` flip-flops it reads
0.221 ns, and our tree check, which adds each SRAM's internal delay, 0.195 ns.

What the run did not cover, as its notes say: the kit's extra DRC rules, the inside of the
SRAMs, pads and bond pads (the kit's black boxes), 337 multiplier compare points of the RTL
check that rest on random cycles, two crossings taken on their reason, glitch power, and scan
capture or ATPG. The kit's SRAM layouts carry Metal1 pin vertices off the 5 nm grid (1,024 in
each 512x64 and 256x64 macro, 512 in each 512x32), which the kit's main deck reports as
``metal1_pin_Offgrid`` when run on the whole GDS, and which sign-off does not count inside
black boxes.

After the run, the early sign-off run of ``make ci`` on a clean clone failed its sdc item
``uncertainty/shift`` for the four bit clocks that the shift constraints define, since the
locked limits name only ``clk`` in shift. The configuration now gives them the
specification's uncertainty in shift (commit 7836e02). The sdc, exceptions, constrained and
clocks checks were run again on route-6 with it and passed (26, 3, 19 and 19 items), and the
early run passed.

The test-mode SPI checks of commits efd8654 and 98ad0bc came after the whole run.
Sign-off's gatesim check was run again with each on the synthesized and final netlists of
route-6 and passed 22 of 22 items, and the bench, mutant and coverage checks pass in CI.

Beside sign-off, the kit's deck was run by hand on the whole route-6 GDS (``run_drc.py
--mp=6 --no_density``, density having passed on its own). Its main rules found only two kinds
of marker, both inside the kit's black boxes: 6,656 ``metal1_pin_Offgrid`` in the SRAM layouts
and 658 ``Pad.fR`` where a bond pad meets its I/O cell. Its extra rules (the
``sg13g2_maximal`` runset) had run for 1.5 hours on one core without a result when this record
was written, so they remain unchecked.
