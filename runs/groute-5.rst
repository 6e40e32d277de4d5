groute-5 to groute-15: overflow from the scan hops and the grid's via stacks
============================================================================

route-6 ended global routing with 6,632 tracks over the adjusted capacity, which detailed
routing then cleared::

    Metal1           54134         13131           24.26%            11 /  0 / 1953
    Metal2          571325        219927           38.49%             0 /  6 / 2518
    Metal3          786435        206347           26.24%             3 /  0 / 193
    Metal4          920796        343595           37.31%             0 /  3 / 1860
    Metal5         1123579        245427           21.84%             1 /  0 / 108
    Tightest area (1252.8, 921.6) (1281.6, 950.4) um: 117% of what detailed routing can fill;
    0.9% of the die is above 100%.

All runs here are the committed flow from the synthesized netlist of route-6 (RTL of f00576d)
to global routing, ``make global-route`` with 8 threads, each in 1.2 to 2 minutes.

Cause
-----

We read the capacity and usage of every gcell and layer out of the global-route database and
drew each layer apart. Three things stood out.

* The scan chains crossed the die. ``serpentine`` in ``flow/scan_stitch.tcl`` sorted by band
  and then, as the main key, by x, so neighbours in a chain had the same x and any y. Of the
  6,328 hops between two ``clk`` flops, 4,829 were longer than 100 um, and the straight lines
  of 770 hops ran through an SRAM. The hops added 2.28 m of wire to the 9.02 m of the design,
  almost all of it vertical. The longest ran 1,505 um from ``u_lane0`` to ``u_lane2``.
* The vertical overflow sat on the columns of the TopMetal1 straps, at core x = 20 + 30 k um.
  Each crossing of a strap with a rail takes a via stack with 4 x 0.44 um pads on Metal2 to
  Metal5, in every row, which closes about ten tracks of Metal2 and Metal4. Within 5.6 um of a
  strap lay 1,784 of the 2,398 overflowing Metal2 tracks in the rows and 1,548 of 1,896 on
  Metal4, on about a third of the columns.
* Metal1 overflowed in the SRAM halos, 1,498 of its 1,731 tracks counted by gcell, in stripes
  along the long edges of the three spectrum banks and at their corners. The halos have no
  rows, so the router met Metal1's 90% cut there with nothing under it.

The centre band, the lane channels and the pad connections showed no overflow of their own.

Fix
---

* The scan tour is built by location (``flow/scan_stitch.tcl``). The core is cut into
  horizontal regions along lines that cross no SRAM, such that every column of a region meets
  its free rows in one stretch (here at the bottom and the top of the spectrum banks). The
  ``clk`` flops are taken region by region in 50 um columns, up one and down the next, and the
  tour is cut into four equal pieces. The bit-clock and SPI groups are taken nearest first and
  matched to the pieces for the shortest hop. Flops left in a halo by global placement are
  taken at the halo edge, where legalization puts them.
* The TopMetal1 straps are 2 um wide instead of 4 um, at the same 60 um pitch, which closes
  9.0% of Metal2 and Metal4 instead of 15.6%. TopMetal2 keeps 4 um.
* Metal1 is cut by 70% outside the rows and 90% in them (``rowless_adjustments``), by region
  adjustments over the blocks of rows.
* A 40 um square beyond each halo corner in the core is a placement blockage at 50% density.

The reasons are written beside the settings in ``doc/plan.rst``.

Runs
----

==========  =============================================  ============  ========  ========
Run         Change (each on the one before unless told)    Overflow      Setup     Hold
                                                           (tracks)      (ns)      (ns)
==========  =============================================  ============  ========  ========
route-6     as committed                                   6,632         +0.579    +0.104
groute-5    TopMetal1 straps 2 um at 120 um                1,501         +0.249    +0.100
groute-6    scan tour by regions, Metal1 70% in halos      1             +0.853    +0.101
groute-7    halo flops at the halo edge, Metal2 and        10            +0.930    +0.102
            Metal3 15% in halos
groute-8    scan tour alone, on the grid and cuts of       3             +1.011    +0.101
            route-6
groute-9    scan tour and grid, cuts of route-6            2             +0.915    +0.100
groute-10   groute-9 with 100 rounds of the router         2             +0.915    +0.100
groute-11   groute-9 with blockages at the halo corners    1             +0.939    +0.102
groute-12   groute-11 with Metal1 70% in halos             0             +0.867    +0.101
groute-13   groute-12 with the groups nearest first        0             +0.825    +0.100
groute-14   groute-13 with 4 um straps at 120 um           0             +0.558    +0.101
groute-15   groute-13 with 2 um straps at 60 um            0             +0.900    +0.102
==========  =============================================  ============  ========  ========

Overflow is that of the first global route. Setup is ``func_slow`` and hold ``func_fast``, both
at the end of the stage after repair on the global routes. groute-7 gave Metal2 and Metal3 more
room in the halos too, and the router then overflowed more, so only the Metal1 figure was kept.
groute-10 stopped after the same 14 rounds, so the router's rounds were left as they were.
Besides these runs, a few untimed global routes were tried on saved databases to look at the
region adjustments.

groute-8 shows that the scan tour alone removes almost all of the overflow (wire 9.02 m to
5.97 m). The grid, the halo corners and Metal1 in the halos take away the last tracks at the
corners of the spectrum banks.

The grid of groute-5 to groute-13 had its straps 120 um apart. A vectorless analysis of the
placed design at its default activity (``analyze_power_grid`` on VDD, 84 mW) then read a
worst drop of 24.5 mV against 9.0 mV on the grid of route-6, worst in the passages beside the
SRAMs. 4 um straps at 120 um read 23.6 mV (groute-14), and 2 um straps at 60 um 9.8 mV
(groute-15), so the drop follows the number of stacks and not their width. groute-15 is the
committed state.

Before and after
----------------

========  ==============  ===============
Layer     route-6         groute-15
          (tracks)        (tracks)
========  ==============  ===============
Metal1    1,953           0
Metal2    2,518           0
Metal3    193             0
Metal4    1,860           0
Metal5    108             0
total     6,632           0
========  ==============  ===============

========================================  =========  =========
Figure                                    route-6    groute-15
========================================  =========  =========
die above what detailed routing fills     0.9%       0.0%
wire after global routing (m)             9.02       5.89
setup ``func_slow`` before repair (ns)    -0.317     +0.900
setup ``func_slow`` after repair (ns)     +0.579     +0.900
hold ``func_fast`` after repair (ns)      +0.104     +0.102
design area (um2)                         1,900,066  1,890,541
worst vectorless drop on VDD (mV)         9.0        9.8
longest hop between ``clk`` flops (um)    1,505      324
longest hop in the core (um)              1,771      1,245
hops whose straight line crosses an SRAM  770        2
hops with both L-routes through an SRAM   762        0
========================================  =========  =========

groute-15 reports::

    Metal1          172412         12935            7.50%             0 /  0 /  0
    Metal2          598242        125029           20.90%             0 /  0 /  0
    Metal3          786676        150220           19.10%             0 /  0 /  0
    Metal4          807003        162616           20.15%             0 /  0 /  0
    Metal5         1128540        182445           16.17%             0 /  0 /  0
    Tightest area (1353.6, 1036.8) (1382.4, 1065.6) um: 97% of what detailed routing can fill;
    0.0% of the die is above 100%.
    scene func_slow    setup    0.900  hold    0.308
    scene func_fast    setup    4.678  hold    0.102

Setup on route-6 read +0.579 ns only after repair had upsized 1,754 cells against the -0.317 ns
that the global routes first gave. On groute-15 no path failed (``RSZ-0098 No setup violations
found``), so setup repair did not run. Hold at the fast corner is 2 ps lower, at the repair
margin of 0.1 ns.

``make check-scan-hops`` counts a hop as crossing an SRAM where both L-shaped routes between
its cells pass through one, and also bounds the longest hop, at 1,300 um. On the detail-place
DEF of route-6 it failed on both (762 hops, longest 1,771 um), with ``SCAN_HOP_LIMIT=1000`` on
groute-15, and on a missing DEF. The two straight lines of groute-15 that cut a corner are the
hop between the SPI clusters, past ``u_coef_ram0``, and a 316 um step between columns at a
corner of ``u_spec_ram0``, both with a free L-shaped route. The longest hop joins the two
clusters of SPI flops, which placement puts beside the registers and in the lane 0 channel
(with two more in the north-west corner).

Detailed routing
----------------

``make detail-route`` on groute-15 (route-7 in ``runs.csv``) took 71 s, of which the router
took 52 s and ended with no marker and no antenna fault. On the extracted parasitics setup
reads +0.754 ns at ``func_slow`` and hold +0.085 ns at ``func_fast``, before the ECO step. On
groute-13 the same stage had taken 3.5 minutes, with a second route after the antenna repair.
The scan shift simulation passed on a netlist written from the routed database (chains of
1,667, 1,667, 1,667 and 1,665 flops, 8,351 shifts each, no wrong bit), and ``make
scan-shift-broken`` failed as it must. ``make check-floorplan``, ``make check-constraints``
and ``make check-scan-hops`` passed.

Not run
-------

The ECO, fill, GDS, views and sign-off were not run on this layout, nor the equivalence check.
The new grid has not been through sign-off's IR-drop check, only the vectorless analysis above.

The congestion pictures ``doc/figures/congestion_before.png`` (route-6) and
``doc/figures/congestion_after.png`` (groute-15) come from ``make doc/figures/congestion_%.png``.
The route-6 picture was made from that build's global-route DEF and report, kept aside
before the first run here.
