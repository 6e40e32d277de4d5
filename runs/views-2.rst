views-2: the timing models against sign-off at codec_sdin, host_sdin and link_fsync
===================================================================================

In release-11 the read-back of the views (``make views-readback``) failed on seven port figures
of the Liberty timing models. They lay up to 1.167 ns below the figures that the comparison
took from sign-off: the setup of ``codec_sdin`` and ``host_sdin`` at every corner and the hold
of ``link_fsync`` at the slow corner. The layout tool's timer ended the worst setup path of
``codec_sdin`` at ``u_codec_rx/hold_slot1[0]``, where the comparison had ``shift[0]``.

Cause
-----

The models are right. The comparison read the wrong figure from sign-off.

Sign-off's endpoint table (``timing/func/CORNER/sta.tsv``) keeps the worst path to each
endpoint and nothing else, so the comparison saw a port only where the port starts or ends the
worst path of some endpoint. ``u_codec_rx/hold_slot1[0]`` is the worst setup endpoint of
``codec_sdin``, but its own worst path comes from ``codec_fsync`` through the load enable, so
the table lists the next endpoint of ``codec_sdin`` (``shift[0]``) instead::

    slack  max  setup  0  131.793996  u_core/u_codec_rx/shift[0]$_DFF_PN0_/D         codec_sdin
    slack  max  setup  0  129.360899  u_core/u_codec_rx/hold_slot1[0]$_DFFE_PN0P_/D  codec_fsync

``host_sdin`` behaves in the same way at ``u_ref_rx/hold_slot0[0]`` (worst path from
``host_fsync``), and the hold of ``link_fsync`` at ``u_link_rx/bit_count[0]``. Both timers find
the same worst path for each of these ports. We timed the release-11 DEF in OpenROAD with
sign-off's parasitics, its Liberty (the flow platform's copy, revision 0.1.3) and its analysis
settings, and searched each port on its own. At the slow corner this gives::

    Startpoint: codec_sdin (input port clocked by codec_bclk)
    Endpoint: u_core/u_codec_rx/hold_slot1[0]$_DFFE_PN0P_
              130.923   slack (MET)

which is 0.019 ns above the model's 130.904 ns. The same run gives 141.882 ns for ``host_sdin``
(model 141.891) and 0.768 ns of hold for ``link_fsync`` (model 0.749).

The hold registers of these ports are not behind clock gates in the netlist. Their enable is a
multiplexer in the data path (the ``sg13g2_a22oi_1`` before ``hold_slot1[0]``), and their clock
comes from a leaf buffer of the bit-clock tree, as does the clock of ``shift[0]``.

What we checked in the model sessions
-------------------------------------

Before the comparison was found at fault, the model sessions were held against sign-off's
setting:

- Corners. Each model is written in a session of its own, and each session reads only its own
  corner's cell, pad and SRAM Liberty (``model_slow.log``, ``model_typical.log`` and
  ``model_fast.log`` list five files each).
- Clocks. Both propagate every clock, and the capture paths above pass the pad, the clock mux and
  the tree, with no clock gate.
- Input delay reference. The functional constraints give the TDM input delays on the bit clock
  with no reference pin, so both count from the clock's edge at its pad. The model's constraints
  leave out only the board's driving cell, which the read-back puts back.
- Derates. ``model.sdc`` keeps the four ``set_timing_derate`` lines of ``constraints/func.sdc``.
- Parasitics and Liberty. The models read the flow's extraction scaled by 1.12, 1.0 and 0.88 and
  the kit's Liberty (revision 0.1.4). Sign-off reads its own extraction at nominal values and
  the platform's Liberty. At these three ports the difference is at most 0.019 ns.

``flow/views.tcl`` was run again from the release-11 final database in our build folder, one
session a corner with two threads, and wrote the three models byte for byte equal to the
release's. The model generation is unchanged.

Fix
---

``scripts/flat_port_timing.tcl`` times the final DEF in OpenROAD with sign-off's parasitics and
Liberty and writes the worst setup and hold path of each port, one table a corner
(``make readback-flat``). ``scripts/compare_port_timing.py`` compares the models with this
table. It first checks the table against sign-off's, and fails if the flat run misses a port
path that sign-off lists, differs by more than 0.005 ns from sign-off where both name the same
path, or gives more slack than a path that sign-off lists. On release-11, 26 to 27 figures a
corner were equal to sign-off's, and 5 a corner found a worse path than sign-off's table shows.

Port figures at the read-back (ns). The sign-off column is the figure the comparison took
before, the flat column the one it takes now:

=======  ==============  =====  =======  ========  =======  ===========  ==========
Corner   Port            Check  Model    Sign-off  Flat     Diff before  Diff after
=======  ==============  =====  =======  ========  =======  ===========  ==========
slow     ``codec_sdin``  setup  130.904  131.794   130.923  -0.890       -0.019
typical  ``codec_sdin``  setup  132.018  132.560   132.033  -0.542       -0.015
fast     ``codec_sdin``  setup  132.653  133.001   132.660  -0.348       -0.007
slow     ``host_sdin``   setup  141.891  143.058   141.882  -1.167       +0.009
typical  ``host_sdin``   setup  143.352  144.073   143.334  -0.721       +0.018
fast     ``host_sdin``   setup  144.162  144.652   144.154  -0.490       +0.008
slow     ``link_fsync``  hold   0.749    1.220     0.768    -0.471       -0.019
=======  ==============  =====  =======  ========  =======  ===========  ==========

The read-back on our copy of release-11, with the views written again and the parasitics of the
release's sign-off run::

    read-back of build/flow/final/comber_afc.gds passed
    read-back of the abstract and the slow model passed
    read-back of the abstract and the typical model passed
    read-back of the abstract and the fast model passed
    func slow: flat run equals sign-off at 27 port figures and finds a worse path at 5
    pass  99 port figures compared with flat timing on sign-off's parasitics

The equivalence checker proved the hand-off netlist equal to the RTL in the same run (exit 0).

The largest difference left among the judged figures is the setup of ``link_fsync`` at slow
(model 116.909, flat 117.040, -0.131 ns). ``link_sdin`` setup moved from -0.229 to -0.046 ns for
the same reason as the seven above. The hold of ``spi_mosi`` at every corner and of
``codec_fsync`` at fast, which sign-off's table did not show, are now compared and agree within
0.025 ns. The ports bounded with ``-ignore_clock_latency`` are still reported and not judged.

The comparison was seen to fail on bad input:

- the slow flat table given as the fast one:
  ``FAIL  func fast: flat hold of codec_sdin to u_core/u_codec_rx/shift[0]$_DFF_PN0_/D is 0.655 ns, sign-off lists 0.280``
- no flat table: ``FAIL  no flat port timing for func at fast_1p32V_m40C``
- the slow model read back as the fast one: ``FAIL  24 port figures differ from the flat timing by more than 0.3 ns``

The ``views-readback`` row is taken off ``signoff/pending``.

Closing steps of make signoff
-----------------------------

``make signoff`` ran ``sram-table views-readback power-breakdown clock-tree-report
clock-skew-trace`` in one make after the sign-off command, which stopped at the first failure,
so on release-11 the failed read-back skipped the last three. The steps now run from ``make
signoff-closing``, each in a make of its own. Every step runs, its result is printed, and the
target fails if a step failed. ``make signoff`` then prints the sign-off command's result and
fails if the command or any step failed.

We ran the closing steps once on our copy of release-11 with the power table's name pointing at
a file that does not exist. ``MAKE`` carries ``-o`` for the fill database and the GDS, so that
the steps' own makes take the copied layout as it is, with two threads::

    make signoff-closing THREADS=2 POWER_TABLE=build/signoff/comber_afc/power/instances_missing.tsv \
        MAKE="make -o build/flow/fill/fill.odb -o build/flow/final/comber_afc.gds"

    FAIL  build/signoff/comber_afc/parasitics/slow_1p08V_125C.spef is older than build/flow/fill/fill.odb
    make[1]: *** [Makefile:384: sram-table] Error 1
    pass  99 port figures compared with flat timing on sign-off's parasitics
    FileNotFoundError: [Errno 2] No such file or directory: 'build/signoff/comber_afc/power/instances_missing.tsv'
    make[1]: *** [Makefile:415: power-breakdown] Error 1
    tree cells: 2152
    largest spread 0.6907 ns: mode shift, corner slow_1p08V_125C, clock clk
    closing steps:
      FAIL  sram-table
      pass  views-readback
      FAIL  power-breakdown
      pass  clock-tree-report
      pass  clock-skew-trace
    make: *** [Makefile:163: signoff-closing] Error 1

The SRAM table failed on its own age check, which was not planted. The copy keeps the file dates
of the release-11 build folder, in which the layout stages were made again from 01:55 to 02:03,
after the sign-off run (01:08 to 01:51). Their stamps hold ``-threads 4``, and the SRAM table's
log there, written at 02:09, ends in the same line. The final DEF is the one sign-off judged
(the read-back compares its SHA-256 with sign-off's report). The pass and failure lines of
``make signoff`` around the sign-off command were checked with a stand-in for the command and
the steps (exit 0, 1 and 2). No whole ``make signoff`` was run.

Not checked
-----------

- We did not look into why release 1.0's read-back agreed within 0.244 ns with the same method.
- The flat reference times the functional mode only, as the models do. The shift mode is not
  modelled.
- The SPEF files still have no read-back of their own beyond the model sessions.
