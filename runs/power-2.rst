power-2: power of a held reset, release 1.1
===========================================

Sign-off's power figure of release 1.1 is the bench's workload (4.239 mW, of which 2.49 mW in
the clock network, ``runs/power-1.rst``). A core held in reset had not been measured. We took the
activity of the held-reset run (``runs/held-reset-1.rst``) through the router's power report
on the final database. With ``rst_n`` held and the serial ports running, release 1.1 draws
11.18 mW at the typical corner, 2.6 times the workload figure. Almost all of it is clock.

Method
------

- Activity: the simulator's SAIF file of held-reset-1, from 1 us to 126 us (125 us, 14,400
  ``clk`` cycles, ``rst_n`` low throughout). It lists the 59,488 nets of the flat netlist. Of
  these, 2,455 are unknown for the whole window and never toggle. They are the SRAM data
  outputs, the read-data registers, which have no reset, and the logic that they feed.
- Layout: the final database of release-11, with the parasitics that release 1.1's sign-off
  extracted at the typical corner (``typ_1p20V_25C.spef``), the kit's typical libraries (cells
  at 1.20 V and 25 C, pads and SRAMs) and ``constraints/func.sdc``. The 28 port nets have no
  parasitics in that file, and their pads count only the Liberty pin loads.
- Script: ``scripts/activity_power.tcl``, run by ``make held-reset-power BUILD=build/release11
  SIGNOFF_PARASITICS=build/release11/signoff/parasitics THREADS=3`` on copies of those files in
  ``build/release11`` (7 s). It reads the SAIF file itself and sets each net's toggle density and
  time at 1 on every pin of the net and on its port, because the file holds nets only. The
  router takes the pins of a clock's tree at the clock's own activity, so the script removes
  ``spi_sck``, which did not run. It then fails unless every pin of every cell with a function
  carries the file's activity: 207,255 pins did, and the 722 pins on the running clock trees
  carry their clock's activity, which equals the file's within 1%.
- Split: the report's groups, and ``scripts/power_breakdown.py`` on the script's per-instance
  table and the final DEF, which gives power-1's cell classes.

The report::

    Group                    Internal    Switching      Leakage        Total
    Sequential           3.686274e-03 0.000000e+00 4.846990e-06 3.691121e-03  33.0%
    Combinational        8.592205e-07 4.584270e-07 6.126257e-06 7.443904e-06   0.1%
    Clock                4.168634e-03 3.300541e-03 1.096669e-06 7.470272e-03  66.8%
    Macro                0.000000e+00 0.000000e+00 2.376186e-06 2.376186e-06   0.0%
    Pad                  6.730438e-06 4.479220e-06 3.101965e-08 1.124068e-05   0.1%
    Total                7.862497e-03 3.305479e-03 1.447712e-05 1.118245e-02 100.0%

Results
-------

=============================  ===========  ===============  ==============================
class                          cells        held reset, mW   workload, sign-off, mW
=============================  ===========  ===============  ==============================
clock tree buffers             1,939        7.027            2.341
of which behind a gate         1,628        4.915            0.231
clock gates                    221          0.443            0.152
registers (flip-flops)         6,732        3.691            1.418
logic                          50,131       0.007            0.195
SRAM macros                    8            0.002            0.043
pads                           48           0.011            0.090
total                                       11.182           4.239
=============================  ===========  ===============  ==============================

The clock tree with its gates (the report's clock group) draws 7.47 mW against 2.49 mW at the
workload. The SRAMs draw only their leakage (2.4 uW), as held-reset-1 showed no clock edge and no
enable at their pins. The logic is still, and 6 of its 7 uW are leakage.

By unit (flip-flops, gates and gated tree, in mW):

==============  ======  =======  =======  ==================
unit            flops   flops    gates    tree behind gates
==============  ======  =======  =======  ==================
``u_lane0``     782     0.911    0.020    1.324
``u_lane1``     782     0.911    0.021    1.218
``u_lane2``     782     0.910    0.021    0.966
``u_pem``       617     0.110    0.066    0.434
``u_xform``     1,024   0.001    0.116    0.438
``u_regs``      255     0.222    0.041    0.174
``u_inbuf``     361     0.227    0.050    0.085
``u_seq``       460     0.187    0.025    0.025
``u_bf``        199     0.014    0.017    0.114
``u_step``      156     0.012    0.016    0.080
``u_sub``       274     0.028    0.013    0.058
==============  ======  =======  =======  ==================

The 311 buffers ahead of any gate draw 2.112 mW, as at the workload (2.110 mW).

Cause
-----

The sequencer holds the unit gates of the lanes, ``u_step``, ``u_xform``, ``u_pem``, ``u_bf`` and
``u_sub`` open while the core is in reset (``lane_enable`` and its neighbours in ``rtl/seq.sv``
include ``!rst_n``), as ``doc/clock_gating.rst`` and the reset row of
``doc/design_review.rst`` state. Their trees and the flip-flops directly behind them therefore
take every ``clk`` edge. The three lanes alone draw 6.30 mW. At the workload these units work
about 6,859 of every 57,600 cycles.

The design is unchanged. Closing those gates in reset would be an RTL change, for which this
report can serve as the reason. It was not tried. The review's reset row asks for the same
behaviour at the pins with the clocks running, and such a change would have to keep it.

Cross-check with sign-off's activity
------------------------------------

The same script and make target ran once on the activity file of release 1.1's sign-off run
(``ACTIVITY_POWER_FILE=build/release11/signoff/activity/activity.tcl``). All 207,977 pins took
its activity, the bit clocks were given the periods of their pads' toggles (2.313, 3.997 and
4.031 MHz) and ``spi_sck`` 2.291 MHz.

=====================  ===========  ================  ==========
class                  script, mW   sign-off, mW      difference
=====================  ===========  ================  ==========
clock tree buffers     2.340        2.341             -0.001
clock gates            0.151        0.152             -0.001
flip-flops             0.813        1.418             -0.605
logic                  0.193        0.195             -0.002
SRAM macros            0.043        0.043             0
pads                   0.090        0.090             0
total                  3.631        4.239             -0.608 (-14.3%)
=====================  ===========  ================  ==========

The whole difference lies in the flip-flops, and most of it in ``sg13g2_sdfrbpq_1`` on the free
clock (0.580 mW). On one of them (``u_core/u_reset_ctrl/u_regs_sync/stage1``, data and output
still, clock at 115.2 MHz) with the same pin activity, the router's power gives 2.54 uW and
OpenROAD, which sign-off runs, 5.05 uW. The library's clock-pin tables for that state give
0.0214 pJ a cycle, which is 2.47 uW. We take the router's flip-flop figures as the library's, and
sign-off's as about twice them. The held-reset flip-flop figure in sign-off's engine would then
be near 7.4 mW and the total near 14.9 mW. That was not run.

Covered and left out
--------------------

- Covered: a core held by ``rst_n`` while the codec, link and host ports send frames, at the
  typical corner, with the final layout's extracted wires.
- The activity has no delays, so glitches are not counted. In reset the logic does not move, so
  this matters little here.
- The SRAM figure rests on the kit's typical Liberty views and is an estimate.
- Not run: ``SOFT_RESET.CORE`` alone, SPI transfers during the reset, the slow and fast corners,
  the current from IOVDD into the board loads, and the figure split by supply.
