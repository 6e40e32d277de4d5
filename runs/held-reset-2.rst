held-reset-2: the bank gates of u_regs and u_inbuf while rst_n is held
======================================================================

On release 1.3, eight register groups of ``u_regs`` and ``u_inbuf`` took every ``clk`` edge of
a held reset, because the load conditions behind their bank gates were true in the reset state.
They are a part of what keeps the held-reset power above its target (``runs/release-1.3.rst``).
The five counters of ``u_regs`` loaded zero in every cycle, ``codec_position`` was cleared while
the codec port was not ready, and the increments of ``waiting_age`` and ``latency_start_age``
were enabled at their reset value of zero. Commit b981396 makes those conditions false in
reset. The held-reset run watched only the SRAM pins, so nothing would have caught these gates
open, or caught them opening again. We added a watcher on the clock gates of both units and ran
it on the netlist of release 1.3 and on a new synthesis of b981396.

Check
-----

``tests/gate/bank_gate_watch.sv`` is bound to ``sg13g2_slgcp_1``, so a watcher sits in each
of the 225 clock gates. It acts only if its own path below the top starts with
``u_core/u_regs/`` or ``u_core/u_inbuf/``. That takes in the gates that synthesis infers at any
depth (``u_core/u_inbuf/u_link_pointer/clockgate$_4``) and the instantiated pointer gates
(``u_core/u_inbuf/u_ref_pointer_gate/u_cell``), 38 gates in both netlists. From 1 ps to the
end of the run each watcher counts the rising edges of ``GCLK``, 0 to unknown and unknown to 1
included, and it prints one line at the end.

``tests/gate/run_held_reset.py`` lists the same gates from the netlist text and fails when:

- the netlist has no such gate,
- the bench's count of bound watchers differs from that list,
- a gate of the list has no result, or more than one, or a result names a gate outside it,
- a result line cannot be read, or a gate reports FAIL or a nonzero edge count.

It prints one summary line, ``HELD RESET bank gates ...``, before its verdict. Gate numbers are
compared whole, because ``clockgate$_1`` is a prefix of ``clockgate$_10``. The SRAM pin
check, the window and frame checks and the activity file are unchanged.

Runs
----

Both runs used ``HELD_RESET_THREADS=3`` and took 2 to 3 s.

- Release 1.3: the final netlist of release-13 (``flow/views/comber_afc.v`` of its build),
  read in place::

      make held-reset HELD_RESET_NETLIST=<release-13 build>/flow/views/comber_afc.v \
          HELD_RESET_OUT=build/held_reset_r13

- b981396: ``make synth THREADS=4`` (49,205 cells, 16 s), then::

      make held-reset HELD_RESET_NETLIST=build/flow/synth/comber_afc.v \
          HELD_RESET_OUT=build/held_reset_synth

======================================  ===========  ====  ====  ========================
netlist                                 bank gates   pass  fail  result
======================================  ===========  ====  ====  ========================
release 1.3, final                      38           30    8     FAIL, 14,516 edges each
b981396, synthesized                    38           38    0     PASS
======================================  ===========  ====  ====  ========================

Release 1.3 failed on exactly the eight gates of these groups. Synthesis numbers its gates
afresh on every run, so the same groups sit behind other numbers in the new netlist. We found
each group from the flip-flops on the gate's ``GCLK`` net:

=========================  ================  ======  ================  ======
register group             release 1.3 gate  edges   b981396 gate      edges
=========================  ================  ======  ================  ======
``block_count``            ``u_regs`` $_1    14,516  ``u_regs`` $_16   0
``slip_ref``               ``u_regs`` $_2    14,516  ``u_regs`` $_12   0
``slip_out``               ``u_regs`` $_3    14,516  ``u_regs`` $_13   0
``slip_link``              ``u_regs`` $_4    14,516  ``u_regs`` $_14   0
``overrun_count``          ``u_regs`` $_5    14,516  ``u_regs`` $_15   0
``codec_position[3:0]``    ``u_inbuf`` $_7   14,516  ``u_inbuf`` $_7   0
``latency_start_age``      ``u_inbuf`` $_9   14,516  ``u_inbuf`` $_9   0
``waiting_age``            ``u_inbuf`` $_10  14,516  ``u_inbuf`` $_10  0
=========================  ================  ======  ================  ======

The 14,516 edges are every ``clk`` edge of the check window, which starts at 1 ps. The
activity window from 1 us holds 14,400 of them. The first edge passed at 4.340 ns with
``GATE`` high. Lines of the release 1.3 run, with the passing gate and SRAM lines left out::

    ERROR: .../tests/gate/bank_gate_watch.sv:46: BANK GATE held_reset_tb.dut.u_core/u_regs/clockgate$_1.u_gate_watch: first clock edge at 4.340 ns (GCLK 1, GATE 1, SCE 0)
    ...
    HELD RESET checked 0.001 to 126000.0 ns, 14516 clk cycles, frames codec 5 link 5 host 5
    HELD RESET activity 1000.0 to 126000.0 ns
    HELD RESET watchers 8
    HELD RESET gate watchers 38
    BANK GATE held_reset_tb.dut.u_core/u_inbuf/clockgate$_10.u_gate_watch FAIL clock_edges 14516
    BANK GATE held_reset_tb.dut.u_core/u_inbuf/clockgate$_7.u_gate_watch FAIL clock_edges 14516
    BANK GATE held_reset_tb.dut.u_core/u_inbuf/clockgate$_9.u_gate_watch FAIL clock_edges 14516
    BANK GATE held_reset_tb.dut.u_core/u_regs/clockgate$_1.u_gate_watch FAIL clock_edges 14516
    BANK GATE held_reset_tb.dut.u_core/u_regs/clockgate$_2.u_gate_watch FAIL clock_edges 14516
    BANK GATE held_reset_tb.dut.u_core/u_regs/clockgate$_3.u_gate_watch FAIL clock_edges 14516
    BANK GATE held_reset_tb.dut.u_core/u_regs/clockgate$_4.u_gate_watch FAIL clock_edges 14516
    BANK GATE held_reset_tb.dut.u_core/u_regs/clockgate$_5.u_gate_watch FAIL clock_edges 14516
    HELD RESET bank gates 38 in the netlist, 30 pass, 8 fail, 0 missing or repeated, 0 extra
      the simulator exited with 1
      bank gate u_core/u_inbuf/clockgate$_10 passed 14516 clk edges
      ...
      bank gate u_core/u_regs/clockgate$_5 passed 14516 clk edges
    HELD RESET FAIL (.../release13/flow/views/comber_afc.v, 3 s, exit 1, log build/held_reset_r13/netlist/held_reset.log)

The eight SRAMs passed in that run, and its activity file is byte for byte the one that the
release-13 build wrote without the new watchers. Lines of the b981396 run::

    build/flow/synth/comber_afc.v: 8 SRAM macros, 38 bank gates of u_regs and u_inbuf
    HELD RESET checked 0.001 to 126000.0 ns, 14516 clk cycles, frames codec 5 link 5 host 5
    HELD RESET activity 1000.0 to 126000.0 ns
    HELD RESET watchers 8
    HELD RESET gate watchers 38
    HELD RESET bank gates 38 in the netlist, 38 pass, 0 fail, 0 missing or repeated, 0 extra
    HELD RESET PASS (.../build/flow/synth/comber_afc.v, 2 s, exit 0, log build/held_reset_synth/netlist/held_reset.log)

Broken copies
-------------

``make held-reset-broken`` was run on the b981396 netlist with two pins, and failed both times:

===========================================  ===============================================
pin tied high                                result
===========================================  ===============================================
``u_core/u_spec_ram1/u_macro_gate/u_cell``   FAIL, 14,516 edges at ``u_spec_ram1``, all 38
``GATE`` (the default)                       bank gates pass
``u_core/u_regs/clockgate$_16`` ``GATE``     FAIL, 14,516 edges at that gate alone
(``block_count``)                            (37 pass, 1 fail)
===========================================  ===============================================

The second needed a fix in the make rule. The pin name went to the shell unquoted, which read
``$_16`` as a variable, so the runner stopped with ``instance u_core/u_regs/clockgate is not in
the netlist``. The rule now quotes the pin, and ``$`` is written ``$$`` on make's command line.

The runner's other failures were seen on inputs made by hand. A copy of the netlist with
``u_regs`` and ``u_inbuf`` renamed stopped with ``no clock gate of u_regs or u_inbuf in the
netlist``. Its gate judgement, given the b981396 log with one result dropped, one repeated, one
gate taken off the netlist list, a watcher count of 37, no count line or a garbled result
line, failed in each case with the matching message.

Not run
-------

- The final netlist of b981396. There is no layout of it yet, so the run used the synthesized
  netlist, which has no clock tree, scan chains or repair buffers, and whose gates have their
  test enable tied low. The run must be repeated on the final netlist when it exists.
- The held-reset power of b981396, which needs a routed database. The power that these groups
  drew on release 1.3 is therefore not yet shown as saved.
- The testbench, the port harnesses and equivalence on b981396 were not rerun here.
- Clock gates outside ``u_regs`` and ``u_inbuf`` are not checked. In a run by hand with every
  gate watched, ``u_core/u_seq/clockgate$_5`` (the sequencer's 10-bit ``count``, which counts in
  ``PH_CLEAR``) passed all 14,516 edges on both netlists, and the eight SRAM read-data gates
  (``u_read_gate``) each passed one edge, from 0 to unknown at 4.340 ns.
- The run has no delays, and only ``rst_n`` was held, as in held-reset-1.
