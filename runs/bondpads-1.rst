bondpads-1: the bond pads and sign-off's electrical check
=========================================================

Release 1.3 ended its release run with ``electrical`` failed on eight pins, in each of the six
mode and corner items::

    FAIL  electrical   13 of 19 items passed, 124 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst IO_BOND_u_pad_host_sdout/u_cell/pad 2.812 ns (at most 1), IO_BOND_u_pad_spi_miso/u_cell/pad 2.812 ns (at most 1)

The pins belong to ``bondpad_70x70``, the kit's bond pad. The floorplan placed one over each pad
with the ICeWall command ``place_bondpad``, which also joins its pin to the port's net. Sign-off
gave the cell a timing view from ``signoff/bondpad_70x70.lib`` with one input pin, so each
output pad's board net had a second load pin, with no function, at the far end of the pad's
2.812 ns edge into 10 pF. The pad cells' own pins on those nets are listed under
``[[timing.macro_pin]]`` and pass. Listing the bond pads' pins there was refused ("matches no
macro or pad pin"), since the bond pad's LEF class is COVER, not PAD.

The fault lay in how the layout modelled a cell with no function, so we tried arrangements that
leave no such pin on the board net. Each was judged on the release 1.3 layout (build of
0cf022e) with ``signoff run signoff/comber_afc.toml --only electrical,lvs -j 4`` on a folder of
its own, and changed nothing else of that layout.

Arrangements
------------

===  ============================================  ==========  =====================================
     arrangement                                   electrical  lvs
===  ============================================  ==========  =====================================
A    bond pads kept in the DEF, taken off their    19 of 19    FAIL, 25 of 26: 32 shorts
     nets; GDS unchanged
B    bond pads out of the DEF, drawn in the GDS    19 of 19    25 of 25
     only; GDS unchanged
C    bond pads kept on their nets, with a timing   13 of 19    not run
     view that has no pin (own configuration copy)
===  ============================================  ==========  =====================================

A. The DEF lost the bond pads' pins from every net and special net. Electrical passed, but lvs
sees the bond pad's metal joined to the pad's net in the layout while the netlist leaves its pin
unconnected::

    FAIL  lvs          25 of 26 items passed, 840 s
            fail shorts: 32 shorts: VDD [ANTENNA_1/VDD (2412.24, 1116.99)] with the unconnected pin IO_BOND_u_pad_vdd_east0/u_cell/pad [...], the unconnected pin IO_BOND_u_pad_clk/u_cell/pad [...] with clk [u_pad_clk/u_cell/pad (1534.00, 230.00)] [...] and 27 more

B. The DEF lost the 48 bond pad components, and the port pins stayed over the places where they
had been. The GDS kept its bond pads, so lvs compared metal that joins each pad to its port's
pin against a netlist with no bond pad::

    PASS  electrical   19 of 19 items passed, 125 s
            note: 8 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    PASS  lvs          25 of 25 items passed, 1487 s

C. A copy of the configuration named a bond pad view with no pin. Sign-off still held the
design's max transition on the pin of the layout, and the item failed as before::

    FAIL  electrical   13 of 19 items passed, 126 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst IO_BOND_u_pad_host_sdout/u_cell/pad 2.812 ns (at most 1), [...]

Fix
---

We took B into the flow. The floorplan still places the bond pads and moves the ports' pins onto
them, as before, so placement and routing see the same die. The GDS stage
(``flow/gds.tcl``) writes each bond pad's name, place and orientation into the merge's inputs and
removes it from the database before the final DEF and database are written. The merge
(``flow/merge_gds.py``) draws them again from that list, as the kit's script draws the seal
ring, with each name as GDS property 1. The bond pad view and model left ``signoff/``, since no
netlist holds the cell, and the pad list and bond diagram read the bond pads from the GDS.

Checks of the change, before the build:

- The merge run on B's DEF gave the same 48 bond pad placements and the same shapes as the
  release 1.3 GDS.
- The GDS stage run on the fill database of a first build of the new RTL (whose floorplan had
  taken the bond pads off their nets, as in A) wrote 48 bond pads, and the pad list made from
  its DEF and merged GDS equals the committed one but for its opening sentence.
- The pad list fails on a GDS with five bond pads deleted (``FAIL  43 bond pads found, 48
  expected``).

The pending row ``comber_afc:electrical:slew/*`` is removed. With it gone, sign-off again fails
any slew fault in the core. The whole sign-off run of the release build is in
``runs/release-1.4.rst``.
