pictures-1: layout pictures of release-11
=========================================

The routed picture at the head of the README showed the power grid and little else at 475
pixels. We drew three readable pictures of release-11 and a small one for the README from
its final DEF, with KLayout's painter and our own DEF reader (``scripts/layout_picture.py``).
The DEFs of release-11 were copied into ``build/release11`` and read from there::

    make layout-pictures PICTURE_BUILD=build/release11 PICTURE_RUN=release-11

The four pictures took 62 seconds on one core and at most 0.73 GB, each with its own read of
the 72 MB DEF.

==================================  ===========  ========  ====================================
picture                             pixels       PNG       contents
==================================  ===========  ========  ====================================
``placement_units.png``             2306 x 1461  305 kB    standard cells coloured by unit,
                                                           SRAMs named, legend with counts
``clock_tree.png``                  2266 x 1461  731 kB    ``clk`` tree from the pad, gates,
                                                           muxes, sinks and SRAM clock pins
``routed_wires.png``                2216 x 1461  394 kB    signal wires by layer, pads, SRAMs,
                                                           a 50 um inset
``routed.png``                      478 x 400    156 kB    the same at 0.165 pixels a micron,
                                                           for the README
==================================  ===========  ========  ====================================

The routed picture passed 1.4 MB in full colour, so the script writes it with a palette of
256 colours. Each picture came out byte for byte the same in a second run.

Checks against release-11's own reports
---------------------------------------

The figures in the legends were compared with the reports of the same build:

============================================  ===============  ===============================
figure                                        picture          report
============================================  ===============  ===============================
signal and clock wire                         4.34 m           sign-off ``wire_length_um``
                                                               4,337,889
``clk`` tree cells (buffers, gates, muxes)    2,152            ``make clock-tree-report``
                                                               2,152
flip-flops on ``clk`` ahead of every gate     188              gating notes, 188 free
                                                               flip-flops
``clk`` flip-flops in the functional mode     6,394            README, 6,394
SRAM clock pins reached                       8 of 8           tree report, 8
============================================  ===============  ===============================

The log of the detailed-routing stage, which comes before the ECO stage, gives 4.32 m, within
1.3% of the picture on every layer.

Bad inputs
----------

Each generator fails with a message and writes no picture when its DEF is missing, cut short
or lacks what the picture shows. The committed pictures stayed unchanged in every case::

    $ make doc/figures/clock_tree.png PICTURE_BUILD=build/missing
    make: *** No rule to make target 'build/missing/final/comber_afc.def', needed by 'doc/figures/clock_tree.png'.  Stop.
    $ klayout -z -nc -rx -r scripts/picture_units.py -rd def=build/missing/final/comber_afc.def ...
    FAIL  DEF build/missing/final/comber_afc.def not found                       (exit 1)
    $ make doc/figures/routed_wires.png PICTURE_BUILD=build/broken    (the first 700,000 lines)
    FAIL  build/broken/final/comber_afc.def has no END DESIGN line, so it was cut short
    make: *** [Makefile:153: doc/figures/routed_wires.png] Error 1
    $ klayout ... scripts/picture_clock.py -rd def=build/release11/cts/cts.def ...
    FAIL  the nets ahead of the clock gates carry no routed wires                (exit 1)
    $ klayout ... scripts/picture_routing.py -rd def=build/release11/detail_place/detail_place.def ...
    FAIL  the DEF holds no routed signal wires                                   (exit 1)

The cut DEF failed the same way in all four rules. A partial PNG cannot be left behind, because
each picture is written under a temporary name and renamed at the end.

Open and unchecked
------------------

* Only 9,671 cells keep a hierarchical name. The other 48,877 take the unit of their nearest
  named neighbours in the netlist, and 475 reach none. No hierarchical netlist was at hand to
  check the assignment against. The lanes come out at 10,152 to 10,761 cells against 8,747
  each synthesized alone, and ``u_xform`` at 6,187 against 7,958, so cells at the border of a
  lane and the transform buffer tend to go to the lane.
* The pictures show that the host port and the beamformer are placed west of the die centre,
  not on the east side that the floorplan names (``doc/plan.rst``). Release-11 signed off with
  them there, and nothing was changed.
* The rules are not part of CI, and no other build than release-11 was drawn.
