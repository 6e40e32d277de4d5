drc-extra-1: sign-off's drc with the kit's extra rules
======================================================

The whole sign-off run leaves the kit's extra DRC rules out (``[decks] extra_rules = false``),
as a release of a design over 10,000 cells does. ``make drc-extra`` runs sign-off's drc alone
with them on, from a copy of the configuration that differs only in that key, in
``build/signoff/drc_extra``.

route-6
-------

The first run was made on the route-6 GDS (the layout of 1d64c18, merged again with the
merge script of eb0a2e0, which changed only its error handling), with ``-j 8``:

::

    PASS  drc          3 of 3 items passed, 4561 s
            note: not counted: 658 markers inside black boxes, where a bond pad meets its I/O
            cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck item reads "ran 863 KLayout rules, density", with no marker outside the kit's black
boxes (SRAMs, pad cells, corners, I/O fillers and bond pads). The run took 76 minutes, most of
it in one of the six parallel parts of the extra rules. An earlier hand run of the kit's whole
deck had not finished after 2 hours.

route-8, the closing layout
---------------------------

The same drc ran on the GDS of route-8 (commit 5e0c0f9, built by ``make signoff`` from a clean
checkout), with ``-j 4``, beside the whole sign-off run and the release run. It used the same
command as ``make drc-extra``, run by hand in that checkout while its ``make signoff`` went on::

    signoff run build/signoff/extra_rules.toml -D build=build/flow --only drc -j 4 --out build/signoff/drc_extra
    PASS  drc          3 of 3 items passed, 5232 s
            note: not counted: 658 markers inside black boxes, where a bond pad meets its I/O
            cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

It took 87 minutes and found no marker outside the kit's black boxes. The 658 markers inside
them are where the kit's bond pad meets the kit's I/O cell, and sign-off does not count them.
