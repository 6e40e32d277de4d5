insertion-1: where the clk insertion delay of release 1.3 goes
==============================================================

The clock tree check gives release-13 an insertion delay of 3.288 ns at the slow corner,
0.21 ns under the limit of 3.5 ns. We split that figure along the latest ``clk`` path, from
the pad to the latest flip-flop and to the latest SRAM clock pin, to see which part of the tree
holds it.

Method
------

``make insertion-split`` runs ``scripts/insertion_split.tcl`` on the database of
``CHECK_STAGE``. The session is the clock tree check's: one corner, derates off, and a routed
database extracted and capacitances scaled by 1.12 at the slow corner. It takes the same sinks
as the check, finds the worst rising arrival path to the latest of each kind, and gives each
cell on it the time from its input to the input of the next cell, so the wire that a cell
drives is counted with it. The parts are:

=================================  ==========================================================
part                               cells
=================================  ==========================================================
board drive to the pad pin         none. The clock edge at the ``clk`` port to the pad's input
                                   pin, which is the constraints' driving cell (``buf_4``) on
                                   the pad's input capacitance
pad cell                           ``u_pad_clk/u_cell``, found on the ``clk`` port's net
trunk buffers                      ``clock_trunk_*`` (``flow/clock_trunk.tcl``)
trunk taps                         ``clock_tap_*`` (``flow/clock_trunk.tcl``)
tree ahead of the first gate       the tree builder's ``clkbuf_*`` ahead of any clock gate
clock gates                        ``sg13g2_slgcp_1`` cells
tree behind the first gate         the tree builder's ``clkbuf_*`` behind a gate
balancing                          ``clock_balance_*`` (``flow/clock_balance.tcl``)
other cells                        anything else, listed by name in the log
=================================  ==========================================================

The target prints the table and writes it to ``insertion_split_slow.txt`` in
``INSERTION_FOLDER``, with the path cell by cell in ``insertion_split_slow.log``. It fails when
the database, the clock tree check's log of it, the pad, a sink or a path is missing, when a
path does not start at the port, pass the pad and pair into cell inputs and outputs, when a
cell on it inverts, when the parts differ from the path's own arrival by more than 1 ps, and
when the latest total differs from the check's logged insertion by more than 1 ps. The
database is read as it stands and never rebuilt, and the extraction goes to
``INSERTION_FOLDER``, so the build folder is only read.

Command, on 4 threads (7 s)::

    make insertion-split BUILD=/var/cache/comber-afc/release13/flow INSERTION_FOLDER=build/insertion_split THREADS=4

It read ``fill/fill.odb`` and ``fill/clock_tree_slow.log`` of the release build, the log that
``make check-clock-tree`` wrote in the release run.

Results
-------

=================================  ========  ========  ========  ========
part                               flip-flop           SRAM pin
---------------------------------  ------------------  ------------------
\                                  cells     ns        cells     ns
=================================  ========  ========  ========  ========
board drive to the pad pin         0         0.283     0         0.283
pad cell                           1         0.130     1         0.130
trunk buffers                      3         0.505     4         0.692
trunk taps                         1         0.157     1         0.234
tree ahead of the first gate       0         0.000     0         0.000
clock gates                        2         0.400     1         0.204
tree behind the first gate         4         0.649     0         0.000
balancing                          8         1.164     6         0.727
other cells                        0         0.000     0         0.000
total at the clock pin             19        3.288     13        2.270
=================================  ========  ========  ========  ========

The latest flip-flop is ``u_core/u_xform/buffer[16][26]$_DFFE_PN0P_/CLK`` and the latest SRAM
pin ``u_core/u_spec_ram1/u_macro/A_CLK``. The flip-flop total equals the check's figure::

    pass  insertion 3.288 ns from the parts, 3.288 ns by the clock tree check

The 3.288 ns does not include the SRAMs' internal clock delay. The check takes the insertion
as the latest arrival over flip-flop pins and SRAM pins at the pin, and adds the 0.85 ns of the
slow corner only for the skew. In the skew figure ``u_spec_ram1`` counts at 2.270 + 0.85 =
3.120 ns, which rests on the estimated internal delay of the plan.

The flip-flop path passes two gates: the unit gate ``u_core/u_xform_gate/u_cell`` on the tap,
then ``u_core/u_xform/clockgate$_44`` from synthesis. Balancing cells stand behind the first
gate (six cells, 0.850 ns, two of them ``dlygate4sd1_1``), between the two tree levels
(``clock_balance_750``) and at the leaf (``clock_balance_1024``). The SRAM path takes the
trunk one node further east (``clock_trunk_east1``) and its tap, then its wrapper's gate and
six balancing cells.

Observations
------------

- The first 0.283 ns is not on the die. The constraints give every input, ``clk``
  included, a ``buf_4`` driving cell, and it drives the pad's input capacitance (0.19 to
  0.24 pF) with the 0.53 ns edge. Counted from the pad's input pin, the latest flip-flop is at
  3.005 ns. In a one-off session on the same database and the release run's extraction, with
  the driving cell line taken out of a copy of ``func.sdc``, the pad pin arrived at 0 and the latest flip-flop at 2.992 ns. The
  limit is specified from the pad, so the check's figure is 0.28 ns pessimistic. We left the
  check as it is.
- Balancing is the largest part of the latest flip-flop's delay (1.164 ns in 8 cells). In a
  one-off session over every ``clk`` sink, the latest sink with no balancing cell on its path
  was ``u_core/u_sub/rear_hold[45]$_DFFE_PN0P_/CLK`` at 3.084 ns, so the latest sink lies
  0.204 ns past the deepest unbalanced branch after routing. Balancing judged its target on
  placement estimates with 0.05 ns of tolerance. We have not traced which branch set that
  target.

Failing runs
------------

The target was run on four bad inputs and failed on each with exit status 2 from make:

============================================================  ==============================================================
input                                                         report
============================================================  ==============================================================
``CHECK_STAGE=fil`` on the release build                      ``FAIL  no database .../flow/fil/fil.odb``
``CHECK_STAGE=cts`` on the release build, where the tree      ``FAIL  no clock tree check log .../flow/cts/clock_tree_slow.log``
check was not run
a copy of ``fill.odb`` without ``u_pad_clk/u_cell``, with     ``FAIL  no input pad on the clk port``
the release's tree check log
the release database with a copy of its tree check log that   ``FAIL  insertion 3.2881 ns here, 3.230 ns in .../clock_tree_slow.log``
reads 3.230 ns
============================================================  ==============================================================

In a first version of the script the copy without the pad stopped at extraction instead
(``RCX-0577``, the ``clk`` net open). The pad is now looked up before the extraction.

Not run
-------

- The typical and fast corners, and the shift mode. The split is of the functional mode at the
  slow corner alone.
- A placed database, where the script estimates the wires instead of extracting them.
- Sign-off's own parasitics. The split uses the flow's extraction with its corner scaling, as
  the clock tree check does.
- The check of the parts against the path's own arrival was not seen to fail. No input that we
  tried separates the two.
- ``make check-clock-tree`` itself, which writes its extraction beside the database, so it
  was not run on the release build. Its logged figure was compared instead.
