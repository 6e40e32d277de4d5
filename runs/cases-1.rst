cases-1: bench cases at the edges of the interface
==================================================

Release 1.1 left four cases that no run reached: a codec gap with the link and host running,
``LATENCY`` above 750, the input buffer's fill level at its floor of -64, and scan shift entered
in mid-transfer. Each now has a segment of its own at the end of an existing run, after a core
reset, so that the bench keeps its twelve runs. The outputs are checked against the model
(``model/gen_cases.py``) by the host port checker, as in every other run.

To reach them the far ends can stop their bit clock for whole frames (``paused`` in
``tb/tdm_port.sv``), and the bench's plan of the link and reference buffers now follows every row
of the fill-level rule. Before, a fill level of 32 or more stopped the plan as an overflow, and
a block with no new frame or a read ahead of the writes was not planned at all.

Cases
-----

=====================  ======================================================  ==================  ======
Case                   What the bench asserts                                  Run                 RTL
=====================  ======================================================  ==================  ======
Codec gap              The codec bit clock stops for 20 frames after pair 6    ``test=slip``       pass
                       of block 2 while the link and host run. Block 2 takes
                       the newest 16 frames of both buffers (fill level 36),
                       block 3 finds 16. Every host frame is the model's
                       triple or a repeat of the last one, ``SLIP_OUT``
                       equals the repeats seen at the port, ``SLIP_LINK`` and
                       ``SLIP_REF`` read 1, ``OVERRUN_COUNT`` 0,
                       ``IRQ_STATUS.SLIP`` set and ``OVERRUN`` clear.
``LATENCY`` 751 to     Register weight reads (SPI edge 8 at 12 and 534 core    ``test=weights``    pass
755                    cycles after the capture) and link and reference frame
                       writes (at about 530 to 536) in the two groups of
                       critical reads. ``LATENCY`` must be exactly 750 plus
                       one a weight read, one a reference frame and two a lin
                       frame: 751 and 752 in one segment, 753, 754 and 755 in
                       a second. The first host frame with sample 0 is the
                       first loaded after the earliest load, and that load
                       is within 1,024 cycles of the capture.
Fill level floor       The link sends one frame a block in blocks 2 to 7, so   ``test=framing``    FAIL
                       its fill level runs 1, -13, -27, -41, -55 and is held
                       at -64, then -63. Block 8 has no link frame and reads
                       zeros, block 9 takes the newest 16 frames without a
                       slip and block 10 finds 16. Samples read ahead of the
                       writes must be 0, ``SLIP_LINK`` must read 7.
Scan shift in          Block 0 runs in operation. 5,000 cycles after its       ``test=test_mode``  pass
mid-transfer           event, with the codec in block 1, the host frames
                       running and an SPI read of ``STATUS`` stopped after
                       edge 12, the chip enters shift (``test_mode`` and
                       ``scan_en`` 1, ``clk`` at 25 MHz) for 1,700 cycles
                       with random ``scan_in``. Shift is left, ``rst_n``
                       pulses, every register reads its reset value, and two
                       blocks come out as the model gives them. ``scan_out``
                       is not judged.
=====================  ======================================================  ==================  ======

The codec gap reuses the case ``slip``, the latency range and the scan shift the case
``overrun``. Only the floor needs a case of its own, ``floor``, because its contralateral samples
must be 0 wherever the rule reads ahead of the writes.

The fill level floor fails
--------------------------

The RTL was corrected afterwards (``runs/rtl-fix-5.rst``), and the case now passes. This
record keeps the failure as it was found.

The RTL takes the same slips as the interface (the fill levels in the plan's notes and the
RTL's own, which a monitor bound for this investigation printed, agree block by block), but from
block 4 to block 6 it reads old link frames where the interface gives 0::

    NOTE at 1819.304 us: plan: block 4         repeats a frame (link fill level -27)
    NOTE at 1819.304 us: plan: block 6         repeats a frame (link fill level -55)
    NOTE at 1819.304 us: plan: block 7         repeats a frame (link fill level -63)
    ERROR at 2590.891 us: latency: host frame 85, loaded 1024.1 core cycles after the capture of block 4, does not start its output (z 0004 e_f fc3b e_r fe5f, expected z fffe e_f fc39 e_r fe5f)
    ERROR at 2645.578 us: host frame 92: z 0348 e_f 038c e_r 0261, expected block 4 sample 7 of floor (z fff9 e_f 038e e_r 0261)
    ERROR at 2653.391 us: host frame 93: z f3d0 e_f 03c5 e_r 0333, expected block 4 sample 8 of floor (z fffe e_f 03c5 e_r 0333)
    114 errors
    BENCH FAIL

The interface (Sample slips, Frames read as 0) reads a sample only while its frame is one of the
last 32 written, so a frame that is not written yet reads 0. In ``rtl/frame_pointer.sv`` the
fill level is a register of its own and is held at -64, but the read position still moves in six
bits, and ``written_lanes`` in ``rtl/inbuf.sv`` judges each sample by the six-bit distance from
the write position. At a fill level of -27 (block 4) the block reads 25 to 40 positions ahead of
the writes, which is 39 down to 24 positions behind modulo 64, and the samples within 32 of them
are taken as written: samples 7 to 15 read the link frames written 32 to 24 frames earlier. A
read position 17 to 63 frames ahead of the writes does this once 32 frames have crossed since
the link crossing left reset. The contralateral front also passes through the packed transform of the
receiver reference, so the cancelled microphones move by a few LSB from block 4 on and every
later block differs from the model. The run therefore cannot show the recovery at the outputs.
By the slip count and by the RTL's fill levels (-63 at block 7, no frame at block 8, the newest
frames at block 9 and 16 at block 10) it recovers as the interface says.

The RTL was not changed. The run stays in as a failing, listed miss (``signoff/pending``), and
a fix needs the read-ahead case in ``written_lanes``, or a read position held with the fill
level, as an RTL change with this run as its reason.

Note that sign-off's coverage and mutant checks need every run to pass first, so both now stop
at ``test=framing`` and give no figure (``build/signoff/cases_cov`` and ``cases_mut``)::

    error run: with no mutant on, run test=framing of comber_afc_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, ...

Both stand in ``signoff/pending`` with their 1.1 figures until the RTL is fixed.
On a copy of this commit without the floor segment, coverage gave 99.29% of lines and 98.17% of
branches, the 1.1 figures. The mutant check was not run on such a copy, since it takes about
half an hour on eight threads.

Checks seen failing
-------------------

The floor case fails on the RTL itself. Each other case was run once on RTL with a fault put in
on purpose (copies in the build folder, not committed), switched on only for the case's
segment:

=============================================  ======================  ===========================
Fault                                          Run                     Result
=============================================  ======================  ===========================
A fill level of 32 or more drops one frame     ``test=slip``           FAIL, block 2 after the
instead of taking the newest 16                                        gap reads other link and
(``frame_pointer``)                                                    reference frames
Frame writes wait for the block reads          ``test=weights``        FAIL, ``LATENCY`` 750, 751
(``inbuf``)                                                            and 752 where 753, 754
                                                                       and 755 are expected
The host port keeps its state through          ``test=test_mode``      FAIL, the first host frame
``rst_n`` once test mode has been entered                              after the reset sends an
(``comber_core``)                                                      old triple
The prediction-error unit keeps its state      ``test=test_mode``      pass, not caught
through ``rst_n`` once test mode has been
entered (``comber_core``)
``host_sdout`` pad tied low in a copy of the   ``make bench-netlist``  ``BENCH FAIL``, exit 2
final netlist of release 1.1
=============================================  ======================  ===========================

The first errors of the three failing runs::

    test=slip +fault:      ERROR at 1628.873 us: latency: host frame 73, loaded 1024.1 core cycles after the capture of block 2, does not start its output (z 0005 e_f fe1f e_r fe00, expected z f797 e_f fe47 e_r fe03)
                           37 errors, BENCH FAIL
    test=weights +fault:   ERROR at 2039.048 us: LATENCY is 750, expected 753 for block 0, weight reads 0, frame writes 3
                           3 errors, BENCH FAIL
    test=test_mode +fault: ERROR at 920.273 us: host frame 2: z 07b6 e_f 0acd e_r 0535, expected zeros
                           1 errors, BENCH FAIL

The unit that was not caught ends its block during the 1,700 shift cycles, since the RTL keeps
running on ``clk`` in shift, so its state is idle by the time ``rst_n`` falls.

Run time
--------

Sign-off's bench check sums the simulator's CPU seconds of the runs. The machine is shared, and
the same unchanged run moves by up to 40% from one sign-off run to the next, so the figures
below come from one sign-off run before the cases (``cases_before``, commit d1919ba) and one
after (``cases``, commit ee30fbb), with the unchanged runs as a reference.

==================================  ======================  ==============
Runs                                before (cases_before)   after (cases)
==================================  ======================  ==============
``test=slip``                       1.38                    2.76
``test=weights``                    2.52                    3.80
``test=framing``                    3.62                    4.41
``test=test_mode``                  1.28                    1.86
the other eight runs                27.61                   24.82
all twelve (``rtl_simulation_s``)   36.41                   37.64
==================================  ======================  ==============

The four runs with new cases take 4.0 s more. A first run of the same bench under heavier load
read 52.8 s in all, and a sequential run of both builds on one thread gave 27.4 s before and
44.2 s after, with the unchanged runs 34% slower in the second half. Scaled by the unchanged
runs, both pairs give about 5.5 s more, so the twelve runs take about 42 s on a quiet machine.
The 1.1 figures are unchanged: latency 828 (``bench_latency_cycles``) and 771 (its minimum),
``LATENCY`` 750 in the workload run, ``BLOCK_CYCLES`` 6,859 and an SPI read margin of 38 cycles.
The new cases print no ``FIGURE`` line.

Netlists
--------

Sign-off's gatesim on the synthesized and final netlists of release 1.1 (``signoff run
signoff/comber_afc.toml --only gatesim -D build=/var/cache/comber-afc/release11/flow -j 3 --out
build/signoff/cases_gates``, 36 minutes) passed 22 of 24 items. The codec gap, the latency range
and the scan shift passed on both netlists from three random starts and from all ones.
``test=framing`` failed on both from every start, with the RTL's first error::

    fail synth/test=framing: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 2590.891 us: latency: host frame 85, loaded 1024.1 core cycles after the capture of block 4, does not start its output (z 0004 e_f fc3b e_r fe5f, expected z fffe e_f fc39 e_r fe5f)
    fail final/test=framing: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 2590.891 us: latency: host frame 85, ...

The scan shift case was also run by hand on the final netlist of release 1.1, with the kit's
cell, pad and SRAM models and without specify paths (``make bench-netlist
BENCH_NETLIST=/var/cache/comber-afc/release11/flow/views/comber_afc.v``, 27 s)::

    NOTE at 481.936 us: case overrun: 3 blocks, 0 weight commits after block 0
    NOTE at 488.986 us: plan: block 0 of overrun, event at 647.372 us (codec frame 15)
    NOTE at 690.685 us: scan shift entered
    NOTE at 758.747 us: scan shift left
    NOTE at 758.998 us: 4 output triples compared
    NOTE at 795.773 us: plan: block 0 of overrun, event at 1052.009 us (codec frame 15)
    NOTE at 795.773 us: plan: block 1 of overrun, event at 1177.008 us (codec frame 31)
    NOTE at 1329.110 us: 34 output triples compared
    BENCH PASS

In that run a monitor of the bench's own pins, bound for this run only and not committed, found
``scan_out`` equal to ``scan_in`` of 1,682 shift cycles before on each of the four chains (19 of
19 cycles each), so every flip-flop in a chain held scan data when shift was left.

Not run
-------

- The fill level floor of the reference buffer. Its frames come with the host's, and a host
  clock slowed to one frame a block would leave the output checker nothing to judge. It uses
  the same ``frame_pointer`` as the link.
- A codec soft reset as the gap (the interface's ``F`` = ``j`` + ``L`` + 17 case) at the top
  level. The gap here is a stopped codec clock.
- The latency range at the nominal bit rate. Both segments run at four times the rate, where
  the host crossing is shortest.
- Capture, and the scan shift case on the synthesized netlist by hand. Sign-off's gatesim runs
  it on both netlists.
