rtl-fix-8: the bank gates of u_regs and u_inbuf closed in a held reset
=======================================================================

Release 1.3 left the held-reset power at 2.669 mW against the target of 2.5 mW
(``runs/release-1.3.rst``). Its table by instance showed eight register groups of ``u_regs``
and ``u_inbuf`` whose bank gates passed every ``clk`` edge while ``rst_n`` was held, because
their load conditions were true in the reset state. The flip-flops were held by their
asynchronous clear and did not change, but they and the tree behind their gates took every
edge. The tree behind those gates took 0.335 mW (``u_regs``) and 0.147 mW (``u_inbuf``) on
release-13, and their flip-flops 0.223 and 0.115 mW, 0.82 mW in all.

=============================  ==============================================================
register group                 load condition true in reset on release 1.3
=============================  ==============================================================
``u_regs.block_count``         cleared in every cycle while the core is in reset
``u_regs.slip_link``           cleared in every cycle while the link port or the core is in reset
``u_regs.slip_ref``            cleared in every cycle while the host port or the core is in reset
``u_regs.slip_out``            as ``slip_ref``
``u_regs.overrun_count``       cleared in every cycle while the core is in reset
``u_inbuf.codec_position``     low four bits cleared in every cycle while the codec port is not ready
``u_inbuf.waiting_age``        counts up from zero in every cycle until it saturates
``u_inbuf.latency_start_age``  counts up from zero in every cycle until it saturates
=============================  ==============================================================

Change
------

Commit b981396 makes each condition false in the reset state:

- A counter of ``u_regs`` and the low bits of ``codec_position`` are cleared only when they are
  not zero. The next value of each register is the same as before in every cycle, so the
  change is invisible at every port and register.
- ``waiting_age`` counts only while a block waits (``blk_avail``). It is read only at a block
  take, which needs a waiting block, and a block store clears it, so every value that is read
  is the same as before.
- ``latency_start_age`` counts only when it is not zero. A take loads it with the waiting age
  plus one, which is never zero, and the sequencer reads it only after a take, at the end of
  the output phase. Before the first take after a reset it now stays at zero, where it counted
  before, and nothing reads it then.

No gate was added. Synthesis infers the same bank gates, now with conditions that are false
in reset. The four-state, scan and gate-window behaviour of release 1.3 is untouched:
``rst_n`` still clears every one of these flip-flops, and shift forces every gate open through
``scan_en``.

Checks
------

- The port harnesses of ``u_inbuf``, the SPI target with ``u_regs``, and the host port
  (``make unit-ports-inbuf unit-ports-spi_regs unit-ports-host_port``) pass.
- ``make free-flops`` on the new synthesis still counts 116 free flip-flops on ``clk``.
- Synthesis gives 49,205 cells against 48,668 for release-13 (area +0.3%), with 6,759
  flip-flops and 225 clock gates as before. The new compares are about 60 cells; the rest is
  a different mapping of the same logic.
- ``make held-reset`` now watches the 38 bank gates of ``u_regs`` and ``u_inbuf`` and fails on
  any ``clk`` edge that one of them passes (``runs/held-reset-2.rst``). On the release-13
  netlist it fails on exactly the eight gates above, with 14,516 edges each. On the new
  synthesized netlist it passes.
- The locked testbench, gate-level simulation, equivalence, mutants and coverage ran in the
  whole sign-off run of the release build (``runs/release-1.4.rst``).

Held-reset power
----------------

A first layout of the change (floorplan and GDS as release 1.3 except the bond pads, which
``runs/bondpads-1.rst`` treats), with the typical parasitics of sign-off's electrical check,
gave 1.842 mW in ``make held-reset-power``, against 2.669 mW on release-13. The release
build's figure and its table by class are in ``runs/release-1.4.rst``.
