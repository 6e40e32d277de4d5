fault-coverage-1: stuck-at coverage of release-11 with random patterns
======================================================================

We simulated single stuck-at faults on the final netlist of release-11 (``views/comber_afc.v``
and ``scan_stitch/chains.txt``, copied into our build folder) with our own netlist simulator at
commit d741722::

    make fault-coverage

That is ``netsim faults`` with 4,096 random patterns (random chain and input fill, seed 1) on 3
threads. It took 106 s, of which the whole-simulation check of 1,000 faults was most. Runs at
9180580 gave the same figures. No ATPG was used, and every figure below comes from this run
unless another is named.

Method
------

The simulator reads the kit's typical standard-cell, pad and SRAM Liberty files and evaluates
every cell from its ``function``, ``ff``, ``latch`` and ``statetable`` groups. It is cycle based,
zero delay and three-valued, with 64 patterns to a machine word. A pattern follows the capture
protocol of ``doc/integration.rst``: the chains are loaded, ``scan_en`` falls, the free inputs
are applied with ``clk`` low, one rising edge captures, and the state settles. Asynchronous
resets act as levels, a clock gate's latch follows its enables while its clock is low, and SRAM
outputs are X. Every chain flop was traced back to ``clk`` through buffers, clock muxes and
gates (522 ungated, 2,818 behind one gate, 3,388 behind two, 213 gates in use).

A fault is detected when a chain position after the edge, or an output before it, is 0 in one
machine and 1 in the other. A difference against an X never counts. The observed chain
position is the flop's stored state, as an intact unload would read it, so a fault on a Q pin
counts only where it reaches other logic.

The fault list holds both stuck-at values on every connected pin of a standard cell. Pads and
SRAM pins are left out. It was collapsed by equivalence only:

* inside a combinational cell, every fault that leaves the cell the same truth table as another
  is merged with it (so an ``and2`` input stuck at 0 joins its output stuck at 0, and an
  ``a21oi`` ``B1`` stuck at 1 joins ``Y`` stuck at 0),
* on a net with one load and no port, the driver's fault joins the load pin's fault of the same
  value,
* flops, latches and clock gates are not collapsed inside.

Every class was simulated, on each block of 64 patterns until one block detected it.

Results
-------

===============================================  ====================  =====================
figure                                           collapsed             uncollapsed
===============================================  ====================  =====================
faults                                           265,409               411,238
detected by capture                              211,903 (79.84%)      331,875 (80.70%)
also detected by one shift cycle                 23,446 (88.67%)       (88.47%)
also detected by captures with ``rst_n`` random  5,999 (90.93%)
===============================================  ====================  =====================

The capture row is the figure. The shift cycle is a capture with ``scan_en`` = 1 and random
``scan_in`` (256 patterns), so every flop takes its scan data. It stands in for the chain flush
of a tester program, with the load and unload taken as intact. The reset captures (256
patterns) are not part of the protocol and show what adding them would give. Neither is counted
in the figure. A run on 16,384 patterns with the same seed gave 81.16%, so the random patterns
have nearly run out.

Faults left
-----------

===============================================  ======  ===========  ======  =====  ==========
class                                            faults  uncollapsed  shift   reset  gates open
===============================================  ======  ===========  ======  =====  ==========
scan path, read only in shift                    14,274  21,230       14,262  0      0
tied by ``test_mode`` or ``scan_en``             8,280   9,719        7,694   0      41
random-pattern resistant, excited, not observed  8,197   12,708       402     80     2,332
tied by ``rst_n``                                7,471   8,648        0       5,917  0
SRAM shadow, only address, mask or enables       6,128   9,454        0       0      0
SRAM shadow, observed only by write data         5,473   11,902       0       0      0
masked by X                                      1,742   2,190        1,014   0      0
SRAM shadow, value always X                      832     1,408        0       0      0
random-pattern resistant, never excited          493     909          0       0      9
tied by a tie cell                               442     884          0       0      0
clock network                                    68      87           68      2      52
clock gate enable logic                          66      152          0       0      0
antenna diode inputs (no function)               20      20           0       0      0
bit clock path, deselected in test mode          10      26           6       0      0
tied by a held bit clock                         4       20           0       0      0
clock gate enable pins                           4       4            0       0      0
unobserved (``u_spi/u_armed`` ``Q_N``)           2       2            0       0      0
===============================================  ======  ===========  ======  =====  ==========

The last three columns count the faults of each class that the shift cycle, the reset captures
and the captures with every clock gate's test enable held at 1 detected. A fault takes the first
class that fits, in this order: no function, shadow or shift-only by structure, value always
X, never excited (tied or not), then by what it reaches.

* Scan path: the ``SCD`` pins, the lockup latches and the hold buffers between a ``Q`` and the
  next ``SCD`` (``u_aux_ram/rdata[11]/SCD`` stuck at 0, ``hold16911/A`` stuck at 1). Capture
  never reads them. The shift cycle detected all but 12, and the chain flush of any tester
  program would detect them, but they are not counted.
* Tied by ``test_mode`` or ``scan_en``: mostly flop ``SCE`` pins stuck at 0 (``u_bf/front_hold[3]``)
  and the ``scan_en`` buffers, which the shift cycle detects, and the clock mux selects and
  reset wrapper logic that test mode fixes (586 left after the shift cycle).
* Random-pattern resistant: wide compares and decodes that random fill rarely sets up, and
  registers behind clock gates whose functional enable random fill rarely asserts. Examples are
  ``u_host_port/next_triple[29]/Q`` stuck at 0, ``u_host_port/first_triple[24]/Q`` stuck at 0,
  ``_041857_/A2`` (``a21oi``) stuck at 1 and ``_041957_/B`` (``nor2``, never excited) stuck at 1.
  2,332 of them fall once the gates are held open, so over a quarter sit behind rarely enabled
  gates. Random fill opened 31 of the 221 gates in fewer than one pattern in 64, and five never
  (``u_pem/clockgate$_12`` to ``$_15`` and ``u_pem/u_div/clockgate$_1``).
* Tied by ``rst_n``: the ``RESET_B`` pins stuck at 1 and the reset tree, since ``rst_n`` is held
  high (``u_bf/front_hold[0]/RESET_B``).
* SRAM shadow: logic that only the macros observe (the address, byte mask, enable and write data
  cones) and the read data paths into the ``rdata`` flops, whose value is X
  (``u_aux_ram/rdata[35]/D`` stuck at 1). Masked by X holds faults that do reach an observed
  flop, but only where the good value is X, mostly the ``rdata`` flops' ``CLK`` and ``SCE`` pins
  and their clock buffers.
* Tied by a tie cell: the tie output stuck at its own value, which no test can detect.
* Clock network: buffers of the clock tree stuck at 1, whose flops capture what they hold. The
  shift cycle detects all 68.

What would raise the figure
---------------------------

The cell counts come from the netlist (416 read data bits, 71 address bits, 320 byte mask bits
that are not tied and 24 enables over the eight macros, and 221 clock gates). The first three
rows were simulated. The others are upper bounds from the class counts. The macros' BIST pins
are tied on all eight, and a memory BIST would test the arrays, which this fault list does not
hold, so it raises none of these classes.

====================================================  ===================  ==============================
change                                                cost                 faults gained (collapsed)
====================================================  ===================  ==============================
count the chain flush (shift cycle)                   no cells             23,446 (simulated)
captures with ``rst_n`` pulsed low                    no cells, test time  5,999 (simulated)
clock gates' test enable from a test-only signal      1 ``or2``, 1 scan    2,434 (simulated)
                                                      flop, about 15
                                                      buffers
SRAM bypass, read data from write data in test mode   416 ``mux2``         up to 8,047 (write data,
                                                                           value X, masked by X)
address, mask and enables folded into the bypass      about 415 ``xor2``   up to 6,128
deterministic patterns for the rest                   no cells             up to 8,690 (random-pattern
                                                                           resistant)
observation test points on the resistant nodes        one scan flop, or    part of 8,197 (the faults sit
                                                      one ``xor2`` into a  on 4,804 nets, points not
                                                      shared one, each     chosen)
====================================================  ===================  ==============================

Deterministic patterns cost no cells and come first, so we have not chosen test points. The
address, mask and enables could also go to an observation register of one scan flop for each
of the 415 macro input bits. The design changes above come to about 850 cells, 1.4% of the
instances. They touch the RTL and the scan-cell wiring, so we leave them for a later release.
The chains stay as they are.

Checks
------

* The event-driven fault machines were compared with whole simulation of each fault from the
  load on: 1,000 faults on the first 64 patterns of this run, and 2,000 faults in a separate run,
  with no difference. ``make fault-sample`` does the same for 200 faults in CI.
* ``make fault-selftest`` checks the capture of a hand-made netlist of eight kit cells (two scan
  flops, a clock mux and a clock gate in ``tests/cases/dft``), a copy with ``u_and/B`` tied low,
  the collapsed counts (31 sites, 62 faults, 48 classes) and 19 faults against results worked
  out by hand. It passes. With one wrong hand result it fails, as ``make fault-selftest-broken``
  shows::

    wrong hand result: u_gate/GATE sa1 given as '-' instead of '1'
    faults: 22 hand results compared, coverage 68.75% of 48 faults after collapsing
    mismatch: u_gate/GATE sa1: by hand -, simulated 1
    DFT SELFTEST FAIL: 1 of the hand results differ
    make: *** [dft/dft.mk:19: fault-selftest-broken] Error 1

* ``make fault-selftest-models`` loads, captures and unloads the same hand-made case in the
  gate-level simulator with the kit's cell models, and its 16 lines agree with the hand results.
  Against a copy of the hand results with two chain lines changed it fails::

    mismatch: line 10 by hand 'chain 0 11', kit models 'chain 0 01'
    mismatch: line 14 by hand 'chain 0 11', kit models 'chain 0 01'
    DFT MODELS FAIL: the kit's cell models differ from the hand results

Not checked
-----------

* Our simulator's capture was compared with the gate-level simulator and the kit's cell models
  on the hand-made case only (below). The capture test compares the two on the full netlist.
* The shift cycle takes the load and unload as intact, and the lockup latches are only
  evaluated, not timed. Transition, bridging and SRAM array faults are not in the list, nor are
  the pads.
* The collapsing is equivalence only, so the figures are not comparable with a tool that also
  drops dominated faults.
