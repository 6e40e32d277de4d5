held-reset-1: the SRAM pins while rst_n is held
===============================================

Release 1.1 cuts the SRAM chip enables while the core is in reset, so the macro clock gates
stay closed (review finding G1). Until now only the bench's reset runs on the RTL covered it. We
ran the final netlist of release 1.1 with ``rst_n`` held low and watched the pins of the eight
macros.

Run
---

- Netlist: the final netlist of release-11 (``views/comber_afc.v`` of the build of c495401),
  copied unchanged into ``build/release11``.
- Models: the kit's cell, pad and SRAM models, gathered as for the scan shift run, without
  specify paths. The run has no delays.
- Stimulus: ``rst_n`` low from time 0 to 126 us, every flip-flop unknown at the start, ``clk``
  at 115.2 MHz. The codec, link and host bit clocks run at 4.096 MHz from different phases,
  and each port sends 128-bit frames with a one-bit frame sync and pseudo-random data (five
  frame syncs each). ``test_mode``, ``scan_en`` and ``scan_in`` are low. The SPI is idle
  (``spi_cs_n`` high, ``spi_sck`` low).
- Command: ``make held-reset BUILD=build/release11``, 5 to 10 s on 3 threads.

Check
-----

``tests/gate/sram_pin_watch.sv`` is bound to the three macro modules, so one watcher sits in
each of the eight instances. It checks from the first time step after the start (1 ps) to the
end of the run:

=================================  ===============================================================
pins                               fails on
=================================  ===============================================================
``A_CLK``, ``A_BIST_CLK``          any rising edge, 0 to unknown and unknown to 1 included
``A_MEN``, ``A_WEN``, ``A_REN``,   any value but 0, unknown included, at the start of the window
``A_BIST_EN``                      and at every change
=================================  ===============================================================

``tests/gate/run_held_reset.py`` also fails unless eight watchers were bound, each macro of
the netlist reported exactly once, the testbench reached its end, each port sent at least two
frames, the ``clk`` cycles fill the window, and the activity file covers 125 us.

Results
-------

All eight macros passed::

    HELD RESET checked 0.001 to 126000.0 ns, 14516 clk cycles, frames codec 5 link 5 host 5
    HELD RESET activity 1000.0 to 126000.0 ns
    HELD RESET watchers 8
    SRAM PINS held_reset_tb.dut.u_core/u_aux_ram/u_macro.u_pin_watch PASS clock_edges 0 enable_faults 0
    ...
    SRAM PINS held_reset_tb.dut.u_core/u_win_ram/u_macro.u_pin_watch PASS clock_edges 0 enable_faults 0
    HELD RESET PASS

``make held-reset-broken`` runs the same check on a copy of the netlist with one pin tied
high, and must fail. Both copies failed:

==============================================  ==========================================
copy                                            result
==============================================  ==========================================
none (release 1.1)                              pass, no edge, no enable fault
``u_core/u_spec_ram1/u_macro_gate/u_cell``      fail, 14,516 edges at ``u_spec_ram1``
``GATE`` high (the default)
``u_core/u_win_ram/u_macro`` ``A_MEN`` high     fail, enable fault at ``u_win_ram``
(``HELD_RESET_BROKEN_PIN``)
==============================================  ==========================================

Lines of the two failing runs, with the simulator's prefix taken off the watcher's messages::

    broken copy: u_core/u_spec_ram1/u_macro_gate/u_cell/GATE tied high instead of net14049
    SRAM held_reset_tb.dut.u_core/u_spec_ram1/u_macro.u_pin_watch: clock edge at 4.340 ns (A_CLK 1, A_BIST_CLK 0)
    SRAM held_reset_tb.dut.u_core/u_spec_ram1/u_macro.u_pin_watch: clock edge at 13.020 ns (A_CLK 1, A_BIST_CLK 0)
    SRAM PINS held_reset_tb.dut.u_core/u_spec_ram1/u_macro.u_pin_watch FAIL clock_edges 14516 enable_faults 0
      the simulator exited with 1
    HELD RESET FAIL

    broken copy: u_core/u_win_ram/u_macro/A_MEN tied high instead of _004844_
    SRAM held_reset_tb.dut.u_core/u_win_ram/u_macro.u_pin_watch: enable not low at 0.001 ns (A_MEN 1, A_WEN 0, A_REN 0, A_BIST_EN 0)
    SRAM PINS held_reset_tb.dut.u_core/u_win_ram/u_macro.u_pin_watch FAIL clock_edges 0 enable_faults 1
      the simulator exited with 1
    HELD RESET FAIL

The runner's frame count was seen to fail too: a first testbench held ``rst_n`` for 26 us,
less than one 31.25 us frame, and failed with ``a port sent fewer than two frames``.

Not covered
-----------

- The run has no delays, so a glitch on a gated clock would not show. Static timing covers the
  gating checks of the macro gates.
- Only ``rst_n`` was held. ``SOFT_RESET.CORE``, SPI transfers during the reset and the release
  were not run.
- The macros' own models were used as they come. Their data outputs stay unknown because they
  are never clocked.
