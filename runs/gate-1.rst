gate-1 to gate-5: clock gating from 16.5 mW to 4.6 mW
=====================================================

Release 1.0 drew 16.51 mW at the workload. Sign-off's per-instance power of that build, broken
down by ``make power-breakdown``, put 9.99 mW in flip-flop clock pins and 6.13 mW in the clock
tree, 5.89 mW of it in the 477 buffers ahead of any gate. The seven unit gates of 1.0 already
held the lanes, ``u_xform``, ``u_pem``, ``u_bf`` and ``u_step`` at 0.01 to 0.12 uW a flip-flop,
while the 2,052 flip-flops on the free ``clk`` cost 4.3 to 5.0 uW each.

Each run below is ``make gds THREADS=8`` from synthesis, then ``signoff run --only
power,slack,clocks,electrical`` (and ``crossings`` from gate-2 on) with ``-j 6`` or ``-j 8``.
The flow takes 6 to 8 minutes to the GDS, sign-off's power about 6.

========  ================================================  ======  ======  ======  =========
run       change                                            mW      setup   hold    free/gates
========  ================================================  ======  ======  ======  =========
1.0       release 1.0 (route-8)                             16.51   0.827   0.135   2,052/7
gate-1    synthesis infers gates; ``rst_n``, ``test_mode``  10.08   1.106   0.139   938/753
          timed
gate-2    rtl-fix-3, rtl-fix-4 crossing resets, up to 256   4.880   1.057   0.137   157/666
          bits a gate
gate-3    gate-2 with a weight on power in synthesis        4.564   0.677   0.136   206/193
gate-4    gate-2 with rtl-fix-4's SRAM gates                4.877   0.964   0.134   209/617
gate-5    gate-4 with a weight on power in synthesis        4.627   0.944   0.133   230/205
gate-6    gate-5 with the chip enables cut in reset (6      4.239   0.996   0.139   --/221
          threads)
========  ================================================  ======  ======  ======  =========

Setup is the worst slack at the slow corner and hold at the fast one, in ns, over both modes.
The last column counts the flip-flops on the free ``clk`` and the gates of the netlist.

gate-1
------

Inference alone gated 4,138 bits on the 1.0 RTL, after two constraint changes without which
synthesis gated only the 416 bits of the SRAM read-data registers: every register with a reset
sat behind a reset that synthesis could not time (the setup bound on ``rst_n``, and
``test_mode`` without an input delay, both reach every domain through the reset bypass). The
power fell to 10.08 mW, but the root of the tree still drove 753 gates and 938 free flip-flops::

    clock tree buffers from a clock pad: 437 cells, 4.358 mW
    flip-flops and latches      6732      428131     4.706     0.032    0.0046     4.742

The tree report showed the upper levels as chains of ``buf_16`` at a fanout of 1.4 to 1.9 from
level 4 to level 9, where the flip-flops' branches are delayed against the early SRAM branch.

gate-2 to gate-5
----------------

With the RTL changes of rtl-fix-3 and rtl-fix-4 the free flip-flops on ``clk`` fell to 157 and
the power to 4.88 mW. The root tree was still the largest part (254 buffers, 2.57 mW), and 227
gates hung on it directly, most of them small sets of ``u_seq``, ``u_inbuf`` and ``u_regs`` and
eight to a wrapper for the split SRAM read data.

A weight on power in synthesis joins small sets under shared gates: 185 gates in place of 658
on gate-3. The gates' own power fell from 0.44 to 0.13 mW, but the worst setup slack fell to
0.68 ns. The SRAM wrappers' own gates (gate-4) cut the root's gates to 182 without the weight,
and with it (gate-5) the netlist has 181 gates, 74 of them at the root, with setup at
+0.944 ns. Equivalence of the gate-5 netlist to the RTL was proved (``make equiv``, 24 s).

gate-4 first stopped in detailed routing: one Metal2 short among the pins of ``u_win_ram`` made
the stage's extraction fail (RCX-0577), so the ECO never ran. The marker procedure of the ECO
stage now runs after detailed routing too, and cleared it.

Not run on these layouts
------------------------

The bench, gate-level runs, equivalence (but on gate-5), DRC, LVS, IR drop and the other
sign-off checks ran only on the whole run of the release build. The power figures are
sign-off's, on its own simulation of the workload on the final netlist without cell delays, so
glitch power is left out.
