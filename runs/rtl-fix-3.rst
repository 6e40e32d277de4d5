rtl-fix-3: clock gating for release 1.1
=======================================

Release 1.1 must draw at most 5.0 mW at the workload and keep every target of 1.0. Sign-off's
power report of 1.0 (typical corner, ``test=workload``) read 16.51 mW, of which 9.99 mW was in
flip-flop clock pins and 6.13 mW in the clock tree. Most of that is clock into registers that
hold in most cycles, since the block works 6,859 of its 57,600 cycles.

With gate inference on in synthesis (7a27419), 938 flip-flops on ``clk`` still took the clock
in every cycle. Most of them were registers written in every cycle although they change in only
a few. The plan of what is gated, and why the rest is not, is in ``doc/clock_gating.rst``.

What changed
------------

- ``u_seq``: the operation pipeline shifts only while an operation is issued or in flight. The
  fields of an empty operation are zero apart from step and path, which still shift in every
  cycle. The phase count holds in ``PH_IDLE``, and the window-load index and part stages load
  only behind a load.
- ``u_sub``: a unit gate (``u_sub_gate``) opens in ``PH_SUB`` only, and the estimate loads with
  its codec pair. An assertion in ``u_seq`` checks that nothing drives the subtractor outside
  ``PH_SUB``.
- ``u_inbuf``: the read-data stages' signal, word and lane fields load only while the buffer
  reads.
- ``u_host_port``: the triple held for a refused write loads with every triple, since the grant
  was too late to gate on.

Each held value equals the 1.0 value in every cycle in which it is read. The arguments are in
the plan.

Results
-------

=========================================  =============  =============
Figure                                     7a27419        873a434
=========================================  =============  =============
Free flip-flops on ``clk``                 938            535
Gates (synthesis, SEQ-011)                 746            813
Bits behind gates (SEQ-011)                4,138          4,529
Cells                                      48,906         48,738
Slack estimate of synthesis                0.18 ns        0.25 ns
Bench latency (nominal, four times)        828, 771       828, 771
``LATENCY`` register                       750            750
Block cycles                               6,859          6,859
=========================================  =============  =============

From the sign-off bench on 873a434::

    PASS  bench        19 of 19 items passed, 54 s
    figures: bench_latency_cycles=828 bench_latency_register_cycles=750 bench_block_cycles=6859 bench_spi_read_margin_cycles=38

``make unit-tests`` passed (the processing-core cases, the prediction-error unit and the five
port harnesses), and ``make xcheck`` passed on the RTL and on the synthesized netlist (4,576
samples of the control outputs, none unknown).

The bench ran after the sequencer and subtractor commits, and again on the last commit. The
input buffer and host port commits were first benched together.

Tried and not kept
------------------

- A gate on each SRAM macro, enabled by its chip enable. The macros draw no clock power in a
  cycle without ``A_MEN`` by the kit's Liberty, and ``A_CLK`` is 3.8 fF, while the late chip
  enable cost 46 gated bits elsewhere (581 free) and brought the slack estimate to 0.12 ns.
- A load condition on each wrapper's ``read_pending``. Synthesis does not gate one-bit groups,
  so the netlist did not change.
- Slip counters clocked only while nonzero or counting. Synthesis kept the port-reset clear in
  their enable and left them ungated.

Not run
-------

- No power figure. The 5.0 mW goal needs the layout and sign-off's power run on it, and neither
  was run, so it is not known whether this change reaches it. About 360 bits whose enables come
  from the crossing-reset flip-flops are still free (see the plan).
- No layout, timing, equivalence, coverage or mutant run on this RTL.
