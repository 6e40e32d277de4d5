Comber-AFC integration notes
============================

Comber-AFC is a bare die in IHP SG13G2 with 48 pads, for wire bonding to the hearing aid's
hybrid with the previous part's bond-out. It takes the codec and link TDM streams on the west
side and the host TDM stream on the east side, is controlled over SPI on the north side, and
gets its core clock, reset and scan on the south side. Ports and registers are specified in
``interface.rst``. These notes give what the teams that bond, supply, clock and test the die
need from the design as built.

Every figure here comes from release-17, the build of release 1.7 made by ``make signoff``
from a clean checkout (``runs/release-1.7.rst``), unless another run is named. The die and the
bond pads are the same as in release 1.5. Figures marked as not measured were not measured on
any run.


Die
---

=============================  =================================================================
item                           release-17
=============================  =================================================================
die, seal ring included        2,776.32 x 2,302.02 um (6.391 mm2)
seal ring                      the kit's ring, in the outer 70 um of the die
core                           2,050.56 x 1,576.26 um, 362.88 um from each die edge
pad ring                       48 ``sg13g2_IOPad*`` cells of 80 x 180 um, corners of 180 x 180 um
bond pads                      70 x 70 um, centres 98 um from the die edge (98.32 east, 98.02
                               north), metal on Metal2 to TopMetal2, in the GDS only
bond pad exits                 70 x 7 um straps on Metal2 to TopMetal2 between each bond pad
                               and its pad cell
smallest bond pad pitch        south 105.00 um, east 184.00 um, north 194.00 um, west 166.00 um
=============================  =================================================================

The bond-out is in ``pad_list.rst``, which numbers the pads counter-clockwise from the west end
of the south side and gives each bond pad's centre. The bond diagram
(``figures/bond_diagram.png``) shows the same numbering seen from above with north up, and marks
pad 1. Both are made from the final DEF and GDS by ``make doc/pad_list.rst``.

The bond pads are the kit's ``bondpad_70x70``, one outside each pad cell, in line with the
cell's own pad pin (5 to 75 um along its edge). From release 1.5 each stands 7 um out from its
pad cell, and a strap of each metal, Metal2 to TopMetal2, as wide as the bond pad and with vias
between the metals, joins it to the pad pin. The kit's recommended rule Pad.fR asks each metal
that leaves a pad opening to run on at its full width for 7 um, and the pad cell's own metal
beside its edge has gaps 3 to 7 um in. The move also takes the openings 15.1 um from the pad
cells' Activ (Pad.d1R, 11.2 um recommended) and leaves 28.7 um to the seal ring (Pad.dR, 25 um
recommended for wire bonding). The bond pad centres moved 7 um out from release 1.4 (105 um
from the die edge), and the bond wires are 7 um shorter. The floorplan places the bond pads and
puts each port's pin on its bond pad and exit, but they have no function, and the final
database, DEF, netlist and timing views leave them out. The GDS merge draws the bond pads and
exits at the floorplan's places, each named by GDS property 1 (``IO_BOND_`` and the pad cell's
name), as it draws the seal ring. The LEF abstract of the die carries every signal pin as the
70 x 70 um Metal5 square of its bond pad with the 7 x 70 um Metal5 rectangle of its exit.

.. image:: figures/bond_diagram.png
   :alt: bond diagram of the 48 pads


Supplies
--------

Each side has one core pair and one I/O pair, and the north and south sides have a second core
pair.

======  ========  ===========================  =============================================
supply  pads      pads in ``pad_list.rst``     voltage (sign-off corners)
======  ========  ===========================  =============================================
VDD     6         5, 13, 22, 29, 34, 44        1.2 V typical, 1.08 V slow, 1.32 V fast
VSS     6         6, 14, 23, 28, 33, 43        0 V
IOVDD   4         7, 27, 31, 39                3.3 V typical, 3.0 V slow, 3.6 V fast
IOVSS   4         12, 19, 30, 48               0 V
======  ========  ===========================  =============================================

The core voltages are those of the corners the design is signed off at, and the I/O voltages
those of the kit's pad library at the same corners.

==========================================  =================================================
figure                                      release-17 sign-off
==========================================  =================================================
static IR drop, worst rail                  0.055% (0.665 mV), limit 3% (36 mV)
power, testbench workload, typical corner   3.07 mW, of which 1.70 mW in the clock network
==========================================  =================================================

Sign-off feeds the grid at the supply pads for the IR-drop check. The power figure is the whole
die at 1.2 V and 25 C with the activity of the bench's workload run, about 2.6 mA from VDD. It
was not split by supply, and the current drawn from IOVDD into the 10 pF board loads was not
measured. The plan estimates 49 mA from VDD for the SRAMs alone during the memory clear, when
all eight write every cycle for 512 core cycles. Clock gates stop every unit and register group
while it holds (``clock_gating.rst``), so the current follows the block's work: the core works
6,859 of every 57,600 cycles. The SRAMs, the unit gates and the bank gates of ``u_regs`` and
``u_inbuf`` take no clock while the core is held in reset. A core held by ``rst_n`` with the
serial ports running draws 1.84 mW at the typical corner (``make held-reset-power``), about
1.5 mA from VDD, most of it in the clock tree ahead of the gates.


Power-up and reset
------------------

We have not specified or simulated an order of the supplies. The pads are the kit's, and their
own documentation rules.

``rst_n`` asserts asynchronously everywhere. After it goes high, each domain leaves reset on
the second rising edge of its own clock, so ``clk`` must run for the core to be released and a
bit clock must run for its port. A port whose bit clock is stopped stays in reset and its
``STATUS`` bit stays 1, while the rest of the chip works on.

After ``rst_n`` rises:

#. The registers and the SPI target are out of reset. A transfer is served once ``spi_cs_n``
   has been high for at least 100 ns after the release. A transfer that was running at the
   release is ignored to its end.
#. The core clears all eight SRAMs, which takes 512 core cycles (4.44 us at 115.2 MHz).
   ``STATUS.CORE_RST`` stays 1 until the clear has ended, and weight writes are refused until
   then.
#. Block 0 is made of the first 16 codec pairs that cross after the clear. It starts 3 to 4 core
   cycles after the last bit of its 16th pair is sampled.
#. The host outputs send zeros until the first output bank has been published and a frame sync
   has come 128 bits, or a whole number of frames, after the one before it.

The four soft resets in ``SOFT_RESET`` act as follows at the ports. The registers and the SPI
target are reset by ``rst_n`` alone and serve transfers during any soft reset.

======  =================================================================================
reset   seen at the ports
======  =================================================================================
CORE    ``host_sdout`` and ``host_mic_sdout`` send zeros, ``STATUS`` bits 0 to 3 are 1 and
        weight writes are refused. The memories are cleared again before the next block.
CODEC   No new blocks start. The host outputs repeat the last triple and count output slips.
LINK    Blocks take zeros for the contralateral pair.
HOST    Blocks take a zero reference. The host outputs send zeros until a new bank has been
        published and a frame sync has come 128 bits, or a whole number of frames, after the
        one before it.
======  =================================================================================


Clocks
------

The five clocks are asynchronous to each other, and every register works on the rising edge.

==============  ==================  =========================================================
clock           constrained period  range
==============  ==================  =========================================================
``clk``         8.68 ns             115.2 MHz (3,600 times the 32 kHz sample rate), 25 MHz
                                    in scan shift
``codec_bclk``  244.14 ns           4.096 MHz
``link_bclk``   244.14 ns           4.096 MHz
``host_bclk``   244.14 ns           4.096 MHz
``spi_sck``     50 ns               up to 20 MHz, mode 0, low between transfers
==============  ==================  =========================================================

The constraints take every clock with a 50% duty cycle and 250 ps of setup and 50 ps of hold
uncertainty, and every input driven by an ``sg13g2_buf_4``. Into the 0.244 pF of an input pad
that gives a 0.40 ns transition at the slow corner in sign-off's path report.

The bit clocks are timed at 4.096 MHz only. The testbench also runs them four times as fast,
where the port budgets below no longer fit a bit period and only the function is checked. The
``clk`` tree has 2.846 ns of insertion delay from the pad and 0.260 ns of skew at the slow
corner, over every flip-flop and SRAM clock pin behind its gate, counting the SRAMs' internal
clock delay, which is an estimate (``make check-layout``). The tree reaches the SRAMs through
their clock gates about 0.85 ns ahead of the flip-flops. Sign-off's ``clock_skew_ns`` of
1.028 ns is the spread in scan shift, where ``clk`` also reaches the bit-clock flip-flops and
the lockup latches (``make clock-skew-trace``).


Port timing
-----------

Sign-off judges every budget from the clock's edge at its pad, with the board's
``sg13g2_buf_4`` at each input and 10 pF on each output. Each slack is the worst over the
three corners, and over the ports of the row.

==================================  ===================  ======  ===========  ==========
ports                               clock edge           budget  setup slack  hold slack
                                                         (ns)    (ns)         (ns)
==================================  ===================  ======  ===========  ==========
``codec_fsync``, ``codec_sdin``     ``codec_bclk`` rise  110 in  128.703      0.256
``link_fsync``, ``link_sdin``       ``link_bclk`` rise   122 in  115.955      0.307
``host_fsync``, ``host_sdin``       ``host_bclk`` rise   98 in   140.080      0.404
``host_sdout``, ``host_mic_sdout``  ``host_bclk`` rise   98 out  137.985      2.487
``spi_cs_n``, ``spi_mosi``          ``spi_sck`` fall     20 in   3.844        24.711
``spi_miso``                        ``spi_sck`` rise     25 out  17.867       2.133
``scan_in[3:0]``, shift             ``clk`` rise         16 in   21.188       0.227
``scan_out[3:0]``, shift            ``clk`` rise         16 out  14.475       2.866
==================================  ===================  ======  ===========  ==========

Sign-off's endpoint table holds no hold path from ``spi_mosi``, for which the timing models
read at least 24.687 ns. An input may change from 0 ns up to its budget after the edge, and an
output is valid the budget before the far end's sampling edge and holds until after it. ``rst_n``, ``scan_en``,
``scan_in`` in the functional mode and ``irq`` have no board budget. Each is bounded to one core
period inside the die, and ``irq`` is a level. The functional inputs are held still in shift and
bounded in the same way.


Test
----

==========================  ===================================================================
item                        release-17
==========================  ===================================================================
scan shift                  ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` held high, 25 MHz on
                            ``clk``
capture                     ``test_mode`` = 1, ``scan_en`` = 0, on ``clk``
chains                      four, ``scan_in[i]`` to ``scan_out[i]``, of 1,805, 1,804, 1,805 and
                            1,804 flip-flops
lockup latches              one a chain, where it passes from a bit-clock or ``spi_sck``
                            domain to the ``clk`` flip-flops
one load                    1,805 shift cycles, 72.2 us at 25 MHz
==========================  ===================================================================

In test mode the bit clocks and ``spi_sck`` are replaced by ``clk``, the soft resets are
masked and every reset follows ``rst_n``. While the chains shift, the tester must hold ``rst_n``
high and every functional input still. Every output but ``scan_out`` can toggle with the scan
data. The SPI target cannot be used in test mode.

``make scan-shift`` shifted 9,041 cycles through each chain of the routed netlist with no wrong
bit.

A capture pattern loads the chains, then drops ``scan_en`` and applies the functional inputs
while ``clk`` is low. One rising edge of ``clk`` captures, ``clk`` falls, and the chains are
unloaded with ``scan_en`` high while the next pattern loads. ``test_mode`` and ``rst_n`` stay
high and the bit clocks and ``spi_sck`` stay low throughout. The outputs are sampled before the
edge. An input that asserts an asynchronous reset would act before the edge, but in test mode
none does, because the SPI target's clear on ``spi_cs_n`` is masked by ``test_mode``. The SRAM
read data is unknown in a capture, and the read data flip-flops of an SRAM whose read gate is
enabled must be masked on the tester.

``make scan-capture`` loads 64 random patterns (seed 1) into the routed netlist, captures once
at 25 MHz and unloads. On release-17 it compared 448,256 unloaded bits and 512 outputs with our
netlist simulator, and none was wrong (the method is in ``runs/scan-capture-1.rst``). The
read data flip-flops of an SRAM are masked whenever its ``read_pending`` flip-flop is loaded
with 1 (13,696 bits in 416 flip-flops). During shift the SRAMs are clocked on every edge and
access at random, so their contents are not kept through scan test. The lockup latches pass the
captured bit in the low phase after the capture edge. Sign-off's shift mode also times the
capture cycle's data paths, because the scan flops check D with no condition on ``scan_en``.

``make netsim`` builds our own netlist simulator into ``build/netsim``. It evaluates the netlist
from the kit's Liberty functions, and ``netsim capture`` gives the expected captured state and
outputs of a pattern file. ``make fault-coverage`` simulates single stuck-at faults on every
standard-cell pin under the same protocol, with random chain and input fill.

================================================  ===============================================
stuck-at coverage, 4,096 random patterns          release-17, 276,259 faults after collapsing
================================================  ===============================================
capture patterns                                  79.13%
with one shift cycle                              88.36%
================================================  ===============================================

A third figure, with one shift cycle and captures in reset, was computed on release-12 only
(90.85% of 267,326 faults).

No ATPG stands behind these figures. ``runs/fault-coverage-1.rst`` gives the classes of the
faults left, which are mainly the scan path, ``SCE`` and reset pins tied in capture, the logic
around the SRAMs and random-pattern resistant logic, with what each fix would cost.


Spare cells
-----------

The core holds 56 clusters of spare cells for a metal-only ECO. They are placed by the
``spares`` stage (``flow/spares.tcl``), which runs after detailed placement and before the
clock tree. Every cluster holds the same cells:

===================  ====  ===========  =================================================
cell                 each  in the core  use
===================  ====  ===========  =================================================
``sg13g2_inv_2``     2     112          inversion, or a weak buffer stage
``sg13g2_nand2_2``   2     112          gating and decoding
``sg13g2_nor2_2``    2     112          gating and decoding
``sg13g2_a21oi_2``   1     56           an AND into an OR, inverted, as in an enable term
``sg13g2_xor2_1``    1     56           a comparison or an inversion under control
``sg13g2_mux2_2``    1     56           a select, or a hold path with its output fed back
``sg13g2_buf_8``     1     56           a long or heavily loaded net
``sg13g2_sdfrbp_1``  1     56           a new register, of the kind that the chains use
``sg13g2_tielo``     3     168          holds the inputs low, 8 loads at most
``sg13g2_tiehi``     1     56           holds the flop's ``RESET_B`` inactive
===================  ====  ===========  =================================================

The 616 logic cells and flops are 0.9% of the 65,923 placed cells of release-17. The gates are
the size-2 versions, which can take a moderate fanout or a longer net than size 1 at little
more area. The flop has the reset and the scan mux of the function's own flops, so a register
added by an ECO behaves like its neighbours.

A cluster takes two rows and 30.72 um. The lower row holds the flop, the tie cells and the two
inverters, and the upper row holds the other gates. The clusters stand on a grid of 199.68 um
(416 sites) by 151.2 um (40 rows), with its first point at 99.84 um and 113.4 um from the
core's lower left corner. That origin puts one grid row into each lane channel and two into the
centre band. A point at which the cluster would reach into an SRAM halo, a placement blockage or
a cut row stays empty, so 56 of the 100 points are used. The cells are placed as fixed, the
function's cells are legalized around them, and no later stage moves or removes them.

Names come from the grid point: ``spare_<column>_<row>_<kind><n>``, with the column counted
from the west and the row from the south, for example ``spare_3_4_nand1``. The tie nets are
named after their tie cell with the suffix ``_net`` (``spare_3_4_tielo0_net``). The names and
places do not change from build to build while the outline, the macros and the grid settings
stay as they are. The stage writes the full list to ``build/flow/spares/spares.txt``, and
``make check-spares SPARE_STAGE=NAME`` holds any later database to it.

Every input of a spare is tied within its cluster and every output is open. The flop's
``CLK``, ``D``, ``SCD`` and ``SCE`` are tied low, so it is no clock sink and no chain member,
and ``scripts/check_floorplan.tcl`` checks this. The gates and tie cells carry ``dont_touch``.
The flops do not, because a ``dont_touch`` flop stops the clock tree builder. They are held by
their fixed places and tied pins instead.

A flop with a tied clock counts as unclocked in static timing, which sign-off does not allow.
Both modes' constraints therefore define a clock ``spare_flops`` at the spare flops' ``CLK``
pins, with the period and uncertainty of ``clk``. It starts and ends no path. It is defined
only once the tree stands, so that the tree builder does not take it, and only where spare
flops exist, so synthesis does not see it. An ECO that puts a spare flop to use must take that
flop out of the clock's pin list, since its ``CLK`` then joins the ``clk`` tree.

Using a spare in a metal-only ECO:

* Take the nearest cluster from the list. Disconnect the pins that the change needs from their
  tie net, connect them and the output to the function's nets, and leave the cell where it is.
* For a flop, connect ``CLK`` to a nearby leaf net of the ``clk`` tree and ``RESET_B`` to the
  reset of its domain. The flop then adds a sink to that leaf, so the tree's skew must be
  checked again. ``SCD`` and ``SCE`` can stay tied, which leaves the new register out of scan.
* A tie cell that loses its last load can stay. It drives nothing.
* Give every touched net a new global route, destroy its old wires and route it again, as in
  ``flow/eco.tcl``.

``make fault-coverage`` counts the faults of the spare cells apart (``spare_collapsed`` and
``spare_faults`` in its report), since no pattern can test them. The coverage figure above
leaves them out, and ``coverage_counting_spares`` gives the figure with them.


Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final database, beside the
GDS that ``make gds`` writes into ``build/flow/final``. ``BUILD`` names another build folder in
place of ``build/flow``.

=================================  ====================  ===============================================
file                               corner or mode        use
=================================  ====================  ===============================================
``final/comber_afc.gds``           none                  layout with seal ring and fill, for the masks
                                                         and the bonding drawings
``views/comber_afc.lef``           none                  abstract of the die, each signal on its
                                                         70 x 70 um bond pad and exit on Metal5, the
                                                         supplies on TopMetal2
``views/comber_afc_slow.lib``      slow, 1.08 V, 125 C   timing model of the die at its pads against
                                                         ``clk``, the bit clocks and ``spi_sck``, in
                                                         the functional mode
``views/comber_afc_typical.lib``   typical, 1.2 V, 25 C  the same
``views/comber_afc_fast.lib``      fast, 1.32 V, -40 C   the same
``views/comber_afc.v``             none                  netlist of the final database, without
                                                         supplies, bond pads, pad corners and fill
``views/comber_afc_slow.spef``     slow                  extracted parasitics with the technology
                                                         LEF's via resistance, capacitance scaled by
                                                         1.12 as the flow's margin (sign-off's own
                                                         extraction is nominal at every corner)
``views/comber_afc_typical.spef``  typical               the same, unscaled
``views/comber_afc_fast.spef``     fast                  the same, scaled by 0.88
``views/comber_afc_func.sdc``      func                  constraints of the mode, as sign-off reads them
``views/comber_afc_shift.sdc``     shift                 the same
=================================  ====================  ===============================================

The models are written from the functional constraints without the driving cell, each corner
in a session of its own. Read them with the constraints of the functional mode, whose driving
cell then counts once. Shift-mode timing is not modelled. The SPEF files leave out the nets of
the ports, whose pad and bond pad metal the pads' Liberty already counts. The netlist keeps the
antenna diodes.

``make views-readback`` reads every view back and fails on any fault:

* the abstract and each model in OpenROAD, with a board netlist that instantiates the die and
  the functional constraints, checking the outline, the 28 signal pins on their bond pads and
  the supplies, that LEF and Liberty agree, and the slack of each port against its budget,
* the port slacks of the models against flat timing of the same layout, searched port by port
  in OpenROAD with the parasitics and Liberty of the sign-off run (``SIGNOFF_OUT``, by default
  ``build/signoff/comber_afc``), once these figures have been checked against sign-off's own,
* the GDS in KLayout: the one top cell ``comber_afc``, its outline against the DEF's die, the
  seal ring on the outline, the fill layers and no empty cell,
* the netlist against the RTL in the equivalence check.

On release-17 the models agree with that flat timing within 0.247 ns at every budgeted port
and corner, against slacks of 0.25 to 145 ns (``runs/release-1.7.rst``). Sign-off's own endpoint
table keeps one path for each endpoint, so it does not show the worst paths of ``codec_sdin``,
``host_sdin`` and ``link_fsync``, whose end registers have worse paths from elsewhere. Read
against that table, seven figures of release 1.1 seemed up to 1.167 ns too low. Ports bounded
by a one-period ``set_max_delay`` that leaves out clock latency (``rst_n``, ``scan_en``,
``scan_in`` and ``scan_out`` in the functional mode, ``irq``) cannot be judged from the models,
because a model folds the die's own clock tree into its arcs, and are reported but not judged.


Open and estimated
------------------

* The design is signed off on release-17 (SIGNOFF PASS at the release run), as it was on
  release-16, release-15 and release-12. The kit's extra DRC rules on the 1.7 GDS report 144
  Pad.kR markers (TopVia2 under the pad opening) inside each kit bond pad, and no other marker
  (``runs/release-1.7.rst``). Sign-off does not look inside the kit's SRAMs and pads.
* There are no deterministic capture patterns. The stuck-at figure comes from random patterns
  in our own simulator, and the SRAMs' surroundings are not observable in capture.
* The power figures are for the testbench's workload and for a core held by ``rst_n``, at the
  typical corner only. The current into the board loads from IOVDD was not measured.
* No supply sequence has been specified or checked.
* The bit clocks are timed at 4.096 MHz, and the budgets hold at that rate only.
* The SRAMs' internal clock delay (0.85, 0.52 and 0.34 ns) is taken from their address hold
  time, because their Liberty views give no clock latency, so the skew figure rests on that
  estimate.
