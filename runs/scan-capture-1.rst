scan-capture-1: capture patterns on the release-11 netlist
==========================================================

Until this run the four scan chains had only been shifted. ``make scan-capture`` now loads
random patterns through ``scan_in[3:0]``, gives one capture cycle and unloads through
``scan_out[3:0]``. Every unloaded bit is compared with the state that our own netlist
simulator computes from the kit's Liberty functions, with the state loaded directly and no
shifting. The run used the routed netlist of release-11 (``views/comber_afc.v``, sha256
``e7b10209...``) and its ``scan_stitch/chains.txt``, both copied into our own build folder. The
reference was the netlist simulator of commit 60ce4f6 (``dft/``), built with the g++ line of its
own make rule. The earlier build of commit 95ced08 wrote the same expected states. The simulator ran the kit's cell, pad and SRAM models without specify paths, as
the shift check does.

Protocol
--------

``test_mode`` and ``rst_n`` stay at 1 and the bit clocks and ``spi_sck`` at 0, so the clock
muxes pass ``clk`` to every domain. Each cycle is 40 ns (25 MHz).

================  ========  =========================================================================
phase             scan_en   per cycle
================  ========  =========================================================================
load and unload   1         1,682 cycles. ``scan_in`` changes 1 ns after the falling edge, and
                            ``scan_out`` is strobed 2 ns before the rising edge.
capture           0         one cycle. The pattern's inputs are applied 1 ns after the falling
                            edge, the outputs are sampled 2 ns before the rising edge, and the
                            rising edge captures.
================  ========  =========================================================================

The load of each pattern unloads the one before, so 64 patterns take 65 loads (109,330 shift
cycles). The functional inputs keep their values through the shift. Before each rising edge
of the unload the last flop of a chain shows the next position, so the first strobe already
reads the position nearest ``scan_out``.

The patterns come from Python's generator with seed 1: a random bit for every chain position
and for each of the eight inputs that the capture drives (``codec_fsync``, ``codec_sdin``,
``host_fsync``, ``host_sdin``, ``link_fsync``, ``link_sdin``, ``spi_cs_n``, ``spi_mosi``).

Besides the comparison, the testbench reads every flop inside the netlist twice in each capture
cycle. The state before the edge must equal the pattern (the load), and the state after it
must equal what ``scan_out`` later shows (the unload).

Results
-------

::

    bits compared: 416544 of 430592 (79575 of them changed by the capture), masked as unknown: 14048 (416 flops)
      of the masked bits, 297 were unknown in the simulator too
    outputs compared: 512, masked as unknown: 0
    bits loaded wrong (flop state before capture against the pattern): 0
    bits unloaded wrong (scan_out against the flop state after capture): 0
    bits captured wrong (against the expected state): 0
    CAPTURE PASS (build/flow/views/comber_afc.v, 64 patterns, reference, simulator 180 s, 536 MB, ...)

=======================================  ===========================================================
figure                                   scan-capture-1 (64 patterns, seed 1)
=======================================  ===========================================================
chain bits unloaded                      430,592 (64 patterns of 4 x 1,682)
bits compared                            416,544, none wrong
bits that the capture changed            79,575 of those compared
bits masked (reference unknown)          14,048, in 416 flops, all SRAM read registers
outputs compared before the edge         512 (8 a pattern), none wrong and none unknown
load and unload inside the netlist       no wrong bit
run time                                 3 min 3 s for ``make scan-capture``, of which the
                                         simulator took 180 s and the reference 2 s
memory                                   549 MB peak for ``make scan-capture``, 106 MB for the
                                         reference alone
=======================================  ===========================================================

A second run of 192 patterns with seed 2, started by hand with the same runner
(``--patterns 192 --seed 2``), compared 1,249,792 of 1,291,776 bits (242,898 changed by the
capture) and 1,536 outputs with none wrong. It masked 41,984 bits in the same 416 read
registers and took 490 s in the simulator, with a peak of 543 MB.

Run time and memory vary between runs on the shared machine. Six runs of 64 patterns against
the reference took 145 to 185 s in the simulator with 3 threads and peaked at 529 to 635 MB.

Masked bits
-----------

The reference takes every SRAM output as unknown, because the macros' contents and their last
access are not part of the loaded state. Only the read-data registers take the macro outputs,
so they are the only flops that the reference leaves unknown:

=================================  =====  ============================  ============
read registers                     flops  patterns with read_pending=1  bits masked
=================================  =====  ============================  ============
``u_core/u_aux_ram/rdata``         64     29                            1,856
``u_core/u_coef_ram0/rdata``       64     34                            2,176
``u_core/u_coef_ram1/rdata``       64     36                            2,304
``u_core/u_coef_ram2/rdata``       64     38                            2,432
``u_core/u_spec_ram0/rdata``       32     32                            1,024
``u_core/u_spec_ram1/rdata``       32     33                            1,056
``u_core/u_spec_ram2/rdata``       32     38                            1,216
``u_core/u_win_ram/rdata``         64     31                            1,984
=================================  =====  ============================  ============

A read register is masked in exactly the patterns that load its memory's ``read_pending`` with 1,
which we checked for all eight memories in all 64 patterns. Otherwise its read gate stops its
clock, it keeps its loaded bit, and that bit is compared. The run writes the list by flop into
``build/flow/scan_capture/routed/masked.txt``.

SRAMs and lockup latches in test mode
-------------------------------------

What the macros do follows from the kit's SRAM model and the wrappers:

- During the load each macro takes every shift edge, because its clock gate has ``scan_en`` on
  its test enable. Its chip enable, write enable and address come from the shifting flops, so
  it reads and writes at random while the chains move. The contents are therefore not kept through
  scan test, and the output holds the data of the last read in the load. In the simulator the
  memory starts unknown, so that data is partly unknown (297 of the masked bits).
- In the capture cycle a macro takes the edge only if its loaded chip enable is 1. The read
  register takes it only if ``read_pending`` is 1, and it then stores the macro output from
  before the edge, since a macro read needs several nanoseconds (the model updates its output
  with a nonblocking assignment). What the macro reads or writes at the capture edge is never
  observed.

The four lockup latches (``sg13g2_dllrq_1``) are not chain positions. Each is transparent while
the clock of its source domain, which is ``clk`` in test mode, is low, and holds through the
high phase. At the capture edge the flop behind it has ``scan_en`` low and takes its functional
input, so the latch output is not used. In the low phase after the capture the latch passes the
captured bit of the flop before it, so the first unload edge moves the right value. The unload
check inside the netlist agrees with this for all 64 patterns.

Checks that must fail
---------------------

``make scan-capture-broken`` runs the same patterns with one expected bit flipped (pattern 5,
chain 2, position 800, ``u_core/u_xform/buffer[5][31]``) and fails as it must::

    flipped expected bit: pattern 5 chain 2 position 800 u_core/u_xform/buffer[5][31]$_DFFE_PN0P_, 0 to 1
    bits captured wrong (against the expected state): 1
      pattern 5 chain 2 position 800 u_core/u_xform/buffer[5][31]$_DFFE_PN0P_: 0, expected 1
    CAPTURE FAIL (build/flow/views/comber_afc.v, 64 patterns, reference, simulator 158 s, 538 MB, ...)
    make: *** [tools/scan.mk:54: scan-capture-broken] Error 1

In one run by hand the simulator read a netlist in which one gate of the link input pointer
(``_041866_``) was an XOR in place of an XNOR, while the reference read the unchanged netlist.
The comparison found 28 wrong bits, all on ``u_core/u_inbuf/u_link_pointer/fill[3]``, one in
each of 28 of the 64 patterns. This run is not a make target.

``make scan-capture-shift`` checks the harness without the reference. It holds ``scan_en`` high
in the capture cycle, so the unload must show the load moved by one position, with the bit on
``scan_in`` in position 0. It also requires every output to be known before the edge. On the
same netlist it compared all 430,592 bits, 215,366 of them changed by the extra shift, with
none wrong and no unknown output (149 s).

Timing of the capture cycle
---------------------------

The simulation has no delays, so the capture cycle's timing rests on static analysis. With
``test_mode`` high and ``scan_en`` low every flop is clocked by ``clk``, also those behind the
clock muxes, and the paths of the crossings have ``clk`` at both ends. Sign-off's shift mode
already times these paths at 40 ns. The kit's Liberty gives the scan flops' D setup and hold
checks with no condition on SCE, so the case analysis of ``scan_en`` to 1 leaves them in.

We confirmed this once by hand. Sign-off's slack check ran on a copy of the configuration in
which the shift mode read the shift constraints with ``scan_en`` set to 0, on the release-11
DEF (``--only slack``, 3 min, not committed). It passed 36 of 36 items, with the shift mode's
worst figures unchanged: setup +1.021 ns at the slow corner (from ``host_fsync``, bounded to
one core period) and hold +0.139 ns at the fast corner (on a scan input). A report of the D pins alone, on sign-off's fast extraction, gave
the same worst hold slack of +0.17 ns with ``scan_en`` at 1 and at 0. The flops behind the
clock muxes read +0.17 ns (host port), +0.20 ns (codec port), +0.19 ns (link port) and
+0.24 ns (SPI target).

Not covered
-----------

- The macros, their inputs and the logic that only the macros observe are not tested by
  capture. The BIST port is tied off.
- The inputs are random, and there is no fault coverage figure in this run.
- ``make scan-capture`` needs the routed netlist, so it runs after the layout and not in CI.
