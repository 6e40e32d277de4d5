views-1: the hand-off views of route-8 and their read-back
==========================================================

``make views`` wrote the hand-off views of route-8 (commit 5e0c0f9, ``runs/route-8.rst``) into
``build/flow/views`` from the final database, and ``make views-readback`` read each of them
back with another tool after the whole sign-off run. Both ran inside that ``make signoff``.

===============================  ===========  ======================================================
View                             Size         Read back by, result
===============================  ===========  ======================================================
``final/comber_afc.gds``         172 MB       KLayout: one top cell ``comber_afc``, outline 2776.32 x
                                              2302.02 um equal to the DEF's die, the seal ring on the
                                              outline, 9 fill layers, 544 cells and no empty cell
                                              beside 20 placeholders inside the kit's SRAM layouts
``views/comber_afc.lef``         0.56 MB      OpenROAD, with each model: outline equal to the die,
                                              28 signal pins each on a 70 x 70 um Metal5 bond pad,
                                              LEF and Liberty pins agree
``views/comber_afc_*.lib``       65 kB each   OpenROAD with the functional constraints: no budgeted
                                              port has negative slack at slow, typical or fast
``views/comber_afc_*.spef``      101 MB each  read by OpenROAD in each model's own session
``views/comber_afc.v``           8.1 MB       the equivalence check against the RTL: equivalent
                                              (exit 0)
``views/comber_afc_func.sdc``,   4 kB, 2 kB   copies of the constraints of each mode, as sign-off
``views/comber_afc_shift.sdc``                reads them
===============================  ===========  ======================================================

::

    read-back of build/flow/final/comber_afc.gds passed
    read-back of the abstract and the slow model passed
    read-back of the abstract and the typical model passed
    read-back of the abstract and the fast model passed
    pass  99 port figures compared with sign-off

The equivalence check of the netlist view against the RTL ended with the verdict EQUIVALENT
(exit 0).

Port timing. The models' port slacks agree with sign-off's flat timing of the same layout
within 0.244 ns at every port with a board budget (worst ``host_fsync`` setup at slow, 140.253
against 140.497 ns), against slacks of 0.37 to 145 ns. The models read the more pessimistic
figure. On route-6 the difference was traced to the layout tool's timer and its newer
Liberty, not to the extraction (``runs/extraction-1.rst``). Sign-off keeps no hold path from
``spi_mosi`` and ``host_fsync``, which the models read at 24.43 ns and more and 0.58 ns and
more. Ports bounded by a one-period ``set_max_delay`` that leaves out clock latency (``rst_n``,
``scan_en``, ``scan_in`` and ``scan_out`` in the functional mode, ``irq``) read 0.4 to 2.2 ns
apart, because a model folds the die's own clock tree into its arcs; they are reported, not
judged.

Each read-back was seen to fail once when it was written: a truncated Liberty, LEF, GDS or
netlist, a wrong top cell, the slow model renamed as the fast one (26 port figures
disagreed), a DEF that sign-off did not judge, no sign-off output, and one gate swapped in the
netlist (not equivalent). The SPEF files have no read-back of their own beyond the model
sessions, and shift-mode timing is not modelled.
