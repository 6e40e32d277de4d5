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
``[[timing.macro_pin]]`` and pass.

The fault lay in how the layout modelled a cell with no function, so we tried arrangements that
leave no such pin on the board net. Each was judged on the release 1.3 layout (build of
0cf022e) with ``signoff run ... --only electrical,lvs -j 4`` (G also with drc, macros, grid and
placement) on a folder of its own, and changed nothing else of that layout. B was then judged by
a whole sign-off run on the first build of the 1.4 changes.

Arrangements
------------

===  ============================================  ==============  ===========  =============
     arrangement                                   electrical      lvs          drc
===  ============================================  ==============  ===========  =============
A    bond pads in the DEF, taken off their nets    19 of 19        FAIL         not run
B    bond pads out of the DEF, drawn in the GDS    19 of 19        25 of 25     FAIL, Pad.fR
     by the merge                                                               counted
C    bond pads on their nets, timing view with no  FAIL, 13 of 19  not run      not run
     pin
D    release 1.3, with the bond pads' pins listed  ERROR           not run      not run
     under ``[[timing.macro_pin]]``
G    A, with an abstract of the bond pad that has  19 of 19        FAIL         3 of 3
     no pin (run-time copy of the kit's, pin left
     out), and view and model without pins
===  ============================================  ==============  ===========  =============

A. The DEF lost the bond pads' pins from every net and special net. Electrical passed, but lvs
sees the bond pad's pin in the layout joined to the pad's net while the netlist leaves it
unconnected::

    FAIL  lvs          25 of 26 items passed, 840 s
            fail shorts: 32 shorts: VDD [ANTENNA_1/VDD (2412.24, 1116.99)] with the unconnected pin IO_BOND_u_pad_vdd_east0/u_cell/pad [...], the unconnected pin IO_BOND_u_pad_clk/u_cell/pad [...] with clk [u_pad_clk/u_cell/pad (1534.00, 230.00)] [...] and 27 more

B. The DEF lost the 48 bond pad components, and the port pins stayed over the places where they
had been. Each port pin's Metal5 square abuts its pad cell's pin, so lvs traces the port to the
pad with no bond pad in the netlist::

    PASS  electrical   19 of 19 items passed, 125 s
            note: 8 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    PASS  lvs          25 of 25 items passed, 1487 s

C. A copy of the configuration named a bond pad view with no pin. Sign-off still held the
design's max transition on the pin of the layout::

    FAIL  electrical   13 of 19 items passed, 126 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst IO_BOND_u_pad_host_sdout/u_cell/pad 2.812 ns (at most 1), [...]

D. The listing that release 1.3 had tried, once more with sign-off 1.6d and the exact pin
name::

    ERROR electrical   0 of 1 items passed, 152 s
            error run: [[timing.macro_pin]] IO_BOND_u_pad_host_sdout/u_cell/pad matches no macro or pad pin (INSTANCE/PIN)

G. With no pin in the abstract there is nothing to short, but lvs puts the bond pad's abstract
in as a black box, and the port's pin over it then touches its metal. Magic also wrote no
extraction of the empty cell::

    PASS  drc          3 of 3 items passed, 866 s
            note: not counted: 658 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    FAIL  lvs          19 of 21 items passed, 1020 s
            fail macro/bondpad_70x70: 48 faults at the macro's edge: a wire touches its inner Metal5 at (2671.00, 1705.00), [...] and 43 more
            error run: Magic did not write .../lvs/master79x.ext

B in the whole sign-off run
---------------------------

B was taken into the flow (below) and the first build of the 1.4 changes ran the whole
sign-off. Every check passed but drc::

    FAIL  drc          3 of 9 items passed, 1064 s
            fail rule/Pad.fR_M2: 388 of '6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um' at (2631.00, 1166.53) in comber_afc, [...]
            fail rule/Pad.fR_M3: 48 of '6.9. Pad.fR_M3 : Min. recommended M3 exit length is 7.0 um' at (589.00, 145.00) in comber_afc, [...]
            [...]
            fail rule/Pad.fR_TM2: 78 of '6.9. Pad.fR_TM2 : Min. recommended TM2 exit length is 7.0 um' at (589.00, 145.00) in comber_afc, [...]
    SIGNOFF FAIL comber_afc (not signed off): 28 passed; failed: drc; [...]

These are the 658 markers that release 1.3's run noted and did not count, where the kit's bond
pad meets the kit's I/O cell: each lies in the pad cell, 3 to 7 um from the edge that it shares
with the bond pad. The GDS holds the same bond pad cell at the same places as before, but
sign-off takes a cell for the kit's black box only when the DEF places it, so with the bond
pads out of the DEF it counts these markers.

No arrangement passes electrical, lvs and drc together. Sign-off accepts the kit's bond pad in
drc only as a DEF component, and a DEF component either puts a pin with no function on the
board net (electrical, D: the cell's LEF class is COVER, not PAD, so ``[[timing.macro_pin]]``
refuses it), or leaves an unconnected pin over the pad's metal (A), or leaves a pinless black
box that the port's pin touches (G).

What we keep
------------

We keep B. Against release 1.3 it frees the whole electrical check, so that a slew fault in
the core fails sign-off again, and it leaves open only the six Pad.fR rules, whose markers
sign-off itself notes as the kit's bond pad against its I/O cell when it can see the bond pad.

- The floorplan still places the bond pads and moves the ports' pins onto them, so placement
  and routing see the same die. The GDS stage (``flow/gds.tcl``) writes each bond pad's name,
  place and orientation into the merge's inputs and removes it from the database before the
  final DEF and database are written. The merge (``flow/merge_gds.py``) draws them again from
  that list, as the kit's script draws the seal ring, with each name as GDS property 1.
- The bond pad view and model left ``signoff/``, since no netlist holds the cell. The pad list
  and bond diagram read the bond pads from the GDS.
- The pending row ``comber_afc:electrical:slew/*`` is replaced by
  ``comber_afc:drc:rule/Pad.fR_*``, whose reason starts with 'tool:' and names the cause above.
  ``make check-pad-markers`` (``scripts/check_pad_markers.py``, a closing step of
  ``make signoff``) stands in for those rules: it fails on any Pad.fR marker that does not lie
  inside a pad cell within 10 um of its bond pad.

Checks of the change:

- The merge run on B's DEF gave the same 48 bond pad placements and the same shapes as the
  release 1.3 GDS.
- The GDS stage run on the fill database of a first build of the new RTL wrote 48 bond pads, and
  the pad list made from its DEF and merged GDS equals the committed one but for its opening
  sentence.
- The pad list fails on a GDS with five bond pads deleted (``FAIL  43 bond pads found, 48
  expected``).
- ``make check-pad-markers`` on the first 1.4 build passed with 658 markers (388, 48, 48, 48,
  48 and 78 of Pad.fR_M2 to Pad.fR_TM2), and failed on a copy of the marker file with one
  Pad.fR_M3 marker moved into the core (``FAIL  1 Pad.fR markers away from the bond pads' pad
  cells``) and on a folder with no marker file.

The release run is in ``runs/release-1.4.rst``.
