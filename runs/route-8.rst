route-8: the closing build from a clean checkout, and SIGNOFF PASS
===================================================================

route-8 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of commit
5e0c0f9, with an empty build folder. It holds every change since route-6: the RTL fixes of
U1 to U3 and V1, V2 (``runs/rtl-fix-1.rst``, ``runs/rtl-fix-2.rst``), the bench with the
specification's latency figure, the SPI read-data margin and the new cases, the flow without
global-routing overflow (``runs/groute-5.rst``), the SPI target's placement region, the SRAM
table from sign-off's extraction (``runs/extraction-1.rst``), and the hand-off views with their
read-back. The whole command took 57 minutes 50 seconds: about 7 minutes from synthesis to the
GDS, the views and our own checks, 50 minutes of the whole sign-off run, and the SRAM table
and view read-back after it.

::

    PASS  slack        36 of 36 items passed, 224 s
    PASS  gatesim      24 of 24 items passed, 789 s
    PASS  ir           2 of 2 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 2231 s
    PASS  rtl          7 of 7 items passed, 2977 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS comber_afc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``record`` item is not applicable because this run wrote ``runs/signoff.csv``, which the
later release run compares against.

==========================================  ===============  ===============
Figure                                      route-6          route-8
==========================================  ===============  ===============
synthesized cells, registers                55,396, 6,666    55,915, 6,728
placed cells                                65,537           65,285
global route overflow (tracks)              6,632            0
router markers after routing                0                0
wire length (m)                             7.38             4.57
setup, slow (sign-off, ns)                  +0.232           +0.827
setup, shift mode, slow (ns)                +0.581           +1.279
hold, fast (sign-off, ns)                   +0.152           +0.135
power at the workload (mW)                  15.77            16.51
clock tree share of power (mW)              5.59             6.14
IR drop, VDD                                0.12%            0.176% (2.11 mV)
insertion delay, slow (ns)                  2.444            2.376
skew with SRAM delay, slow (ns, estimate)   0.195            0.181
hold buffers (cells, share of area)         704, 0.71%       1,022, 0.91%
longest scan hop (um)                       1,771            1,100
scan hops across an SRAM                    762              0
bench latency figure (cycles)               750 (register)   828 nominal, 771 four times
==========================================  ===============  ===============

The wire length fell by 2.8 m, most of it the scan chains, and setup gained 0.6 ns with it.
The IR drop rose with the thinner TopMetal1 straps and stays far inside 3%. Power rose by
0.7 mW with the new bench's workload, whose blocks carry the updated prediction-error path.

Own checks in the same command, each seen to fail once on a bad input when it was written:

==============================  ==============================================================
Check                           Result
==============================  ==============================================================
floorplan and scan targets      all checks passed
clock tree, three corners       insertion 2.376 / 1.486 / 0.979 ns, skew 0.181 / 0.119 /
                                0.085 ns; depth estimate: within 0.6 ns up to 0.435 / 0.498 ns
                                of depth difference, the whole 0.47 ns bound at fast
hold buffers                    1,022 cells, 0.91% of standard-cell area
scan hops                       four chains of 1,682, longest hop 1,100 um, none across an SRAM
scan shift                      four chains, 8,426 shifts each, no wrong bit
four-state reset                RTL and synthesized netlist pass
SRAM table                      every slack positive; worst setup into an SRAM +0.726 ns
                                (``u_spec_ram1``, slow), worst hold +0.174 ns (``u_win_ram``,
                                fast)
view read-back                  GDS, LEF, three Liberty models and the netlist read back;
                                99 port figures within 0.3 ns of sign-off; netlist
                                equivalent to the RTL
==============================  ==============================================================

Sign-off's own ``clock_skew_ns`` figure reads 0.678 ns. On route-6 (0.635 ns) it was traced to
the shift mode, where it spans every sink of ``clk``, the bit-clock and SPI flip-flops behind
their clock muxes and the lockup latches included. It was not traced again on route-8. The
functional ``clk`` tree's skew is the 0.181 ns above.

Not run in this command: the kit's extra DRC rules (``runs/drc-extra-1.rst``), the unit
harnesses (``make unit-tests``), and ``make scan-shift-broken``.
