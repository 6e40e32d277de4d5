Comber-AFC plan
===============

Comber-AFC is the feedback canceller and binaural beamformer of a hearing aid, sold as its
own die in IHP SG13G2. It sits between the microphone codec and the host DSP. It cancels the
acoustic feedback from the receiver on the front and rear microphones with a partitioned
frequency-domain adaptive filter, prewhitened by a prediction-error unit, and joins the two
cancelled microphones with the contralateral pair from the ear-to-ear link in a per-bin
beamformer. The binaural arrangement, with two microphones per device streamed between the
ears, follows "A High-Performance, Low Power Research Hearing Aid", section II.B. Samples are
16 bits with 14 fractional bits (Q2.14), as chosen in "Area and Power Optimised ASIC
Implementation of Adaptive Beamformer for Hearing Aids", section III.

The chip is one level, ``comber_afc``. A ring of 48 pads surrounds one flat core,
``comber_core``, with eight SRAMs. There is no hardened partition.
What is seen at the pads and in the registers is specified in ``interface.rst``, and the
review of this plan is kept in ``design_review.rst``.


Numbers we design to
--------------------

=========================  =====================  ===========================================
item                       value                  derivation
=========================  =====================  ===========================================
core clock ``clk``         115.2 MHz, 8.68 ns     3,600 x 32 kHz
sample period              3,600 cycles
block                      16 samples,
                           57,600 cycles
block period, bench        14,400 cycles          serial clocks four times fast
latency bound              1,024 cycles           last microphone bit to the host transmit
                                                  register
TDM bit clocks             4.096 MHz, 244.14 ns   128 bits a frame, 8 slots of 16 bits
``spi_sck``                20 MHz max., 50 ns
scan shift                 25 MHz, 40 ns          on the ``clk`` pad
filter                     2 x 24 x 17            paths x partitions x bins, 32-point
                                                  transforms, 384 taps a path
lanes                      3                      sizing parameter ``LANES``, accepted 3 to 4
block work, three lanes    6,859 cycles           ``BLOCK_CYCLES``, set by the predictor fit,
                                                  against about 1,500 in the specification
=========================  =====================  ===========================================


Slew limits
~~~~~~~~~~~

The constraints hold data nets to 1.0 ns and clock nets to 0.6 ns at the slow corner. An
eighth of the period is 1.085 ns, and the SRAM views already limit their inputs to 1.0 ns. The
slow tables show what an edge of that length costs against a sharp one (23.4 fF on the gates,
39 fF on ``a22oi_1``, 0.02 ns clock edge at the flip-flop):

==================================  =========  =========  =========  =========
input slew (ns)                     0.10       0.33       0.64       1.0
==================================  =========  =========  =========  =========
``inv_1`` delay (ns)                0.17       0.29       0.39       0.47
``nand2_1`` delay (ns)              0.18       0.29       0.39       0.48
``a22oi_1`` delay (ns)              0.47       0.57       0.68       0.79
``sdfrbpq_1`` setup, D rising (ns)  0.35       0.42       0.51       0.57
``sdfrbpq_1`` recovery (ns)         0.23       0.32       0.44       0.55
==================================  =========  =========  =========  =========

A net at 1.0 ns therefore costs about 0.3 ns in the next cell and 0.25 ns of setup, some 6% of
the period, where the 1.59 ns edge of release 1.1 cost about 0.7 ns. The clock limit sits above
the 0.53 ns edge that the board gives the clock pads and well above the tree's own edges
(0.35 ns at most after the tree), so it catches a clock net left without buffers.

The limits are repaired at placement, after the clock tree and in the ECO, where a quarter of
each limit is kept in hand for extraction. Note that a slew limit can only be set on the
design, ports and clocks, so it also reaches the output pads' board net, whose edge into the
10 pF load (3.75 ns at the pad pin, 2.81 ns at the bond pad) the port budgets judge instead.

Units and data flow
-------------------

Every unit sits in ``comber_core``, one module per file. SRAMs, clock gates, clock muxes,
reset synchronizers and crossings are instantiated only through their wrappers
(``sram_*``, ``clock_gate``, ``clock_mux``, ``reset_sync``, ``sync_bit``,
``set_reset_flop``).

=================  ====================  ===================================================
unit               instance              job
=================  ====================  ===================================================
codec port         ``u_codec_rx``        TDM receiver on ``codec_bclk``, one front and rear
                                         pair a frame into the core
link port          ``u_link_rx``         TDM receiver on ``link_bclk``, one contralateral
                                         pair a frame
host port          ``u_host_port``       receiver reference in, output triples into the
                                         two banks in ``u_aux_ram``, the transmitter
                                         ``u_tx`` on ``host_bclk``
input buffers      ``u_inbuf``           codec pairs, link frames and reference samples in
                                         circular buffers in ``u_aux_ram``, block events
                                         and overrun
frame pointers     ``u_link_pointer``,   in ``u_inbuf``: write and read positions, fill
                   ``u_ref_pointer``     level and slips of the link and reference buffers
SPI target         ``u_spi``             mode 0 on ``spi_sck``, requests to the registers
registers          ``u_regs``            control, soft resets, status, interrupt, steps,
                                         weight window and commit, counters
reset control      ``u_reset_ctrl``      reset synchronizers for ``rst_n`` and the soft
                                         resets of every domain, and one per crossing
sequencer          ``u_seq``             block schedule, memory clear, commit copy, the
                                         arbiter of ``u_aux_ram``, the interlock between
                                         update and filter
prediction error   ``u_pem``             one 16 x 16 multiply-accumulate lane for the
                                         sliding autocorrelation, Levinson-Durbin to order
                                         20 and prewhitening
MAC lanes          ``u_lane0..2``        one pipelined complex multiply-accumulate each:
                                         transforms, filter, update and beamformer
step unit          ``u_step``            bin power and the reciprocal of the step for all
                                         three lanes, one lane and path at a time
transform buffer   ``u_xform``           the 32-point work buffer, butterfly addressing and
                                         the gather of lane results
subtractor         ``u_sub``             cancelled microphone = microphone - estimate,
                                         saturated
beamformer         ``u_bf``              issues the beamformer operations to the lanes,
                                         per bin the sum over four inputs of conj(weight)
                                         x spectrum, and writes the outputs to the host port
=================  ====================  ===================================================

Data flows west to east at the pads. Codec and link samples arrive on the west side and go
through the input buffers in ``u_aux_ram`` into the transforms, the lanes filter and update,
and the outputs leave through the host port's pads on the east side. The receiver reference
is the one input that comes in on the east side. Inside the core the units are placed by
their parallel traffic, not by their pads (see Floorplan).

Bins are split over the lanes as 6, 6 and 5 (lane 0 bins 0 to 5, lane 1 bins 6 to 11,
lane 2 bins 12 to 16). Every partition of a bin then lives in the bank of the lane that owns
the bin, and the frequency-domain delay line is a circular slot index (block number modulo
24) with no data movement. Only the transforms and the gather cross lanes, through
``u_xform``, and the power and step, through ``u_step``.


Block schedule
--------------

A block starts at its block event, when its 16th codec pair has crossed into the core. The
output path runs first, because it carries the latency:

#. transforms of the receiver reference and the two contralateral microphones,
#. the filter of both paths,
#. two inverse transforms and the subtraction,
#. transforms of the two cancelled microphones,
#. the beamformer,
#. the inverse transform of the beamformer output and publication of the output bank.

The update follows. ``u_pem`` prewhitens the receiver and error signals with the predictors
fitted in the previous block, the lanes transform them, update the bin power, form the step
``mu / (P + delta)`` for every bin and path, and update the coefficients. The update is
unconstrained. The predictor fit of this block runs in ``u_pem`` beside the lanes and is
stored for the next block. The filter of block ``n + 1`` never starts before the update of
block ``n`` has finished. An assertion in ``u_seq`` checks this in every run.

The filter needs one complex multiply-accumulate per path, partition and bin. A lane owns
6 bins, so the filter takes 2 x 24 x 6 = 288 lane cycles. A transform stage takes 11
cycles, 6 to issue its 16 butterflies over three lanes and 5 until the last write can be
read, so a 32-point transform takes 55. Two real signals share one complex transform and are
split afterwards.

Both transforms use the same constant geometry. At every stage butterfly ``i`` reads entries
``i`` and ``i + 16`` of the work buffer and writes entries ``2i`` and ``2i + 1``, and the
inverse takes the conjugate twiddles. The forward transform takes samples in natural order
and leaves bin ``k`` at entry ``bitrev(k)``. The inverse takes bin ``k`` at entry ``k`` and
leaves sample ``n`` at entry ``bitrev(n)``, so the subtractor and the beamformer read their
time-domain samples at ``bitrev(16 + i)``. The estimates then lie on odd entries all over the
buffer, so ``u_sub`` writes the cancelled microphones only to the window memory, and both
halves of them are loaded from there once the last estimate has been read. This costs 13
cycles of latency against writing them back in place.

The step needs one reciprocal for each bin and path, which one step unit forms for all
lanes. At the start of a bin the power word is read from every coefficient bank. The unit
then takes lane 0 front, lane 0 rear, lane 1 front and so on, 17 cycles each, while the lanes
form the power of each path in turn. It smooths the power, writes each lane's power word back
and hands the lane its reciprocal and shift. Gain and step follow the sixth reciprocal, so a
bin takes 4 + 6 x 17 + 15 = 121 cycles. The update reads and writes every coefficient, two
cycles a coefficient, which gives 2 x 24 + 2 = 50 cycles a bin and path.

The cycle counts below come from simulation of the processing core with three lanes, counted
from the cycle in which the sequencer takes the block.

==============================================================  =====  ======
phase                                                           start  cycles
==============================================================  =====  ======
previous halves of ``u`` and ``cf``, then the block's words     1      18
transform of the receiver reference and contralateral front     19     55
split into ``X`` and ``Cf``                                     74     12
load the contralateral rear                                     86     8
transform of the contralateral rear                             94     55
split into ``Cr``, wait for the writes                          149    22
filter, 2 paths x 24 partitions x 6 bins a lane                 171    293
inverse transform of both estimates                             464    55
subtraction, then load both halves of the cancelled             519    38
microphones
transform of both cancelled microphones                         557    55
split into ``Ef`` and ``Er``                                    612    22
beamformer, 4 inputs x 6 bins a lane                            634    31
inverse transform of the beamformer output                      665    55
output to the host port and publication                         720    30
wait for the prewhitened signals                                750    1,185
load, transform and split the prewhitened signals               1,935  170
bin power, reciprocal and step, 121 cycles a bin                2,105  726
coefficient update, 50 cycles a bin and path                    2,831  600
wait for the predictor fit                                      3,431  3,429
==============================================================  =====  ======

The same simulation gives ``LATENCY`` = 750 core cycles and ``BLOCK_CYCLES`` = 6,859 to
6,860, at the nominal and at the four-times bit rate, and the testbench's sustained run reads
the same figures from the registers. ``u_pem`` starts 542 cycles after the take, during the
subtraction. It delivers the prewhitened signals 1,391 cycles after its start and ends its
fit about 6,317 cycles after it (1,375 and 6,277 in its own unit test without memory
contention). The predictor fit decides the block length, which leaves 7,540 cycles of the
block period of 14,400 with four-times serial clocks.

The specification puts a block with its update at about 1,500 cycles with three lanes. We
miss that figure by a factor of 4.6, because ``u_pem`` runs its whole fit on its one
16 x 16 multiply-accumulate lane (the table below). The update and the output path meet
their own budgets, a block still ends long before the next one, and the latency bound
holds, so the miss is listed and not mended.

With ``ADAPT`` at 0 a block skips only the coefficient update, Levinson-Durbin and the
predictor store. Every state that is built up block by block still moves:

* ``u_pem`` copies both error blocks into their rings and updates both autocorrelations. The
  sliding sum adds the 16 newest products of each lag and takes away those of the block 32
  blocks before, so it is the autocorrelation of the 512-sample window only if every block
  passes through it.
* The lanes load, transform and split the prewhitened signals into slot ``n mod 24`` of the
  update's delay line, and the step unit smooths the bin power. A frozen block that skipped
  them would leave 23 stale slots, which the first 23 adapted blocks after it would pair with
  current partitions.

The sequencer goes from the step phase straight to the wait for ``u_pem``, which saves the
600 cycles of the update. ``u_pem`` still decides the length. It ends about 3,100 cycles
after its start (3,097 in its unit test). ``BLOCK_CYCLES`` reads 3,679 for a frozen block in
the processing-core harness and in the testbench, against 14,400 cycles of the block period
at four times the rate. That is 24 cycles more than when the lanes skipped the prewhitened
signals, because their 24 window reads go ahead of ``u_pem`` at ``u_win_ram``.

``u_pem`` has one 16 x 16 multiply-accumulate lane, so its time is counted in products. One
quiet block in its unit test takes these phases (both error signals together):

=============================  ======  ===============================================
phase                          cycles  derivation
=============================  ======  ===============================================
prewhitening                   1,366   64 outputs x 21 products
correlation                    1,704   2 signals x 21 lags x 32 products (16 leaving,
                                       16 entering), and a merge of each lag
Levinson-Durbin numerators     732     2 x (1 + 2 + ... + 20) = 420 products, and the
                                       lane's pipeline for each sum
division                       1,200   2 x 20 reflection coefficients, 30 cycles each,
                                       16 fewer for one that the divider's limit clamps
predictor update               1,192   2 x 2 x (1 + 2 + ... + 20) = 840 products, and
                                       waits for the window memory
carry, copy, set-up and store  82
total                          6,276
=============================  ======  ===============================================

A commit copies 34 words of shadow weights into the coefficient banks, two weights for every
read of ``u_aux_ram``. It runs from the take to cycle 86 beside the first transforms, and the
filter waits for its end.


Latency budget
--------------

The bound is 1,024 core cycles from the capture of a block's last microphone bit to its
first output sample in the host transmit register. It is shared as follows.

==================================  =========  ===========  ==============  ==============  ==========================
step                                budget,    budget,      simulated,      simulated,      derivation
                                    4.096 MHz  four times   4.096 MHz       four times
==================================  =========  ===========  ==============  ==============  ==========================
codec bit to block event            4          4            4               4               two synchronizer flops,
                                                                                            detection, capture
block event to ``blk_avail``        1          1            1               1               register
``blk_avail`` to publication        880        880          750 to 755      750 to 755      ``LATENCY``
publication to transmit register    85.4       22.1         85.4            22.1            count flop, then at most
                                                                                            3 bit periods
total                               970.4      907.1        840.4 to 845.4  777.1 to 782.1
==================================  =========  ===========  ==============  ==============  ==========================

The host crossing is the largest step after the processing. The publish pulse changes one
bit of a three-bit publish count one core cycle later, and the count's parity names the bank
that the core fills next. The count passes two synchronizer flops in ``host_bclk``, and the
transmitter switches to the newest bank on the next edge that starts a frame while the count
differs from the one it took with its bank. A count that changes just after a bit clock edge
therefore waits at most 3 bit periods, 84.4 core cycles at the nominal rate.

The core holds a block's sample 0 while the block is written, and at the publish copies it
into a register of the block's new count. The new count is one bit away from the present
one and is never the count that the transmitter took, which returns through a toggle, nor the
count in the last stage of the transmitter's synchronizer, which returns through a
synchronizer of its own and two more flops. At most two of the three counts one bit away are
excluded, so there is always a choice. This gives three properties:

* A transmitter whose clock stood still through any number of publications still finds a
  count other than its own when it restarts.
* In the first two edges after a restart the synchronized count can still be one from before
  the stop. A switch on it sends the sample 0 of that older, published block, and the next
  frame starts the newest block.
* A sample 0 register holds only published blocks, and is never written close to a switch
  that loads it. A count reaches the core within five core cycles of entering the
  synchronizer's last stage, and a switch loads it at the next edge or later, at least 7 core
  cycles on with the serial clocks four times fast.

A count that the transmitter takes at a switch must reach ``taken_count`` no later than it
leaves the returned count, or a publish in between could reuse it. The returned count passes
two flops more than the take toggle, so the take arrives first unless its path is slower by
nearly a whole core cycle and its synchronizer also resolves late. The constraints hold both
paths to half a core period, which rules that out.

The target of 880 for ``LATENCY`` leaves 53 core cycles of the bound at the nominal rate,
and the largest simulated figure of 755 leaves 178.

``LATENCY`` is 750 without contention at ``u_aux_ram`` and at most 755. The output path's
reads there have no slack, so the transmitter's reads of the next triple wait for them, and
only register weight accesses and the input buffers' own frame writes can still take up to
five cycles from them. The interface derives the range. ``LATENCY`` counts from the cycle
after the block event, so a block that waited in an overrun shows its wait there. The
cancelled microphones now pass through the window memory before their transform, which added
13 cycles to the 737 of the in-place writes.

The processing-core harness drives the serial ports and confirms the budget. The publication
comes 756 to 757 cycles after the capture of the block's last microphone bit, and the host
frame that is loaded 1,024 cycles after that capture carries the block's first sample at both
rates. With the host frames moved earlier, the first sample is still carried at 850 cycles
(nominal) and 780 (four times) and missed at 840 and 770, which agrees with the totals above.


Memories
--------

==================  =====================================  ============================================
instance            macro                                  contents
==================  =====================================  ============================================
``u_coef_ram0..2``  RM_IHPSG13_1P_512x64_c2_bm_bist        path models, active weights, bin power
``u_spec_ram0..2``  RM_IHPSG13_1P_512x32_c2_bm_bist        receiver spectra, beamformer inputs, steps
``u_win_ram``       RM_IHPSG13_1P_512x64_c2_bm_bist        sample windows and block history
``u_aux_ram``       RM_IHPSG13_1P_256x64_c2_bm_bist        predictors, autocorrelations, input
                                                           buffers, output banks, shadow weights
==================  =====================================  ============================================

The macros are single-port. Every read result is registered in the wrapper beside the
macro, because the 512-word macros need 6.42 ns (512x64) and 6.38 ns (512x32) from clock to
data at the slow corner, and the 256-word macro 5.15 ns, against an 8.68 ns cycle. A read
requested in cycle ``t`` is valid in cycle ``t + 2``. ``A_DLY`` is tied to 1 and the BIST
port is tied off. After ``rst_n`` and after a core reset, ``u_seq`` writes zeros into all
eight macros in parallel (512 cycles) before the first block, because gate-level runs start
from random memory and the sliding autocorrelation and the slot index are only correct from
a known state. ``u_aux_ram`` is cleared in the first 256 cycles and then stores the frames
that cross during the rest of the clear.

The input buffers and the output banks were first built of flip-flops. Their 4,096 bits and
read multiplexers made up most of the 19,000 cells of ``u_inbuf`` and ``u_host_port``, which
now take about 3,100. They sit in free words of ``u_aux_ram``, which ``u_seq`` shares out one
request a cycle in this order: the clear, register weight accesses, output triples, the input
buffers, the transmitter's reads, the commit copy, then ``u_pem``.

* A refused output triple waits in one register in ``u_host_port``. The weight port never
  refuses two cycles in a row, so no triple is lost.
* A crossing frame waits in one register per signal in ``u_inbuf``, for far less than the
  900 cycles between frames at four times the rate. Frame writes go ahead of block reads, so
  a block never finds a counted frame missing from the memory.
* The transmitter asks for the next triple one bit period after each frame start and gets it
  about 13 core cycles and three host edges later. Behind a block's reads it waits at most
  about 20 cycles more, still well within the frame. Sample 0 of each bank is also kept in a
  register, so that the transmitter can switch to a new bank in the first frame after it
  sees the publication.

The maps below are those of the RTL (``comber_pkg``, ``u_seq`` and ``u_pem``). Local bin
``b`` of lane ``l`` is bin ``6 l + b``. Lane 2 has local bins 0 to 4 only, and its local
bin 5 carries no bin.

Coefficient bank ``u_coef_ram<l>``, 64-bit words:

==========  =================================  =============================================
words       contents                           word
==========  =================================  =============================================
0 to 287    path models, Q4.28                 path x 144 + p x 6 + b, [63:32] real,
                                               [31:0] imaginary
288 to 311  active beamformer weights, Q2.14   288 + input x 6 + b, real in [63:48],
                                               imaginary in [31:16], other bits 0
312 to 317  bin power                          312 + b, [63:32] front, [31:0] rear
==========  =================================  =============================================

The path is 0 for front and 1 for rear, and ``p`` is the partition's delay in blocks, so
the coefficients never move. The spectra move instead through a circular slot index (block
number modulo 24), and partition ``p`` of block ``n`` meets the spectrum in slot
``(n - p) mod 24``. The inputs are 0 cancelled front, 1 cancelled rear, 2 contralateral
front and 3 contralateral rear. The active weights sit here because the beamformer runs on
the lanes, which then read weight and spectrum from their own banks at the same offset.

Spectrum bank ``u_spec_ram<l>``, 32-bit words, [31:16] real and [15:0] imaginary:

==========  ==========================================================================
words       contents
==========  ==========================================================================
0 to 431    receiver spectra, kind x 144 + slot x 6 + b (kind 0 raw ``X``, 1 front
            prewhitened, 2 rear prewhitened)
432 to 455  beamformer inputs of the block, 432 + input x 6 + b
456 to 467  prewhitened error spectrum of each path, 456 + path x 6 + b, overwritten
            by the step
==========  ==========================================================================

Window memory ``u_win_ram``, 64-bit words of four 16-bit samples, the oldest in [15:0]:

===============  ===========================================================================
words            contents
===============  ===========================================================================
0x000 to 0x083   ``u_pem``: front error ring, 33 blocks (132 words)
0x084 to 0x107   ``u_pem``: rear error ring
0x108 to 0x10A   ``u_pem``: last word of the block before last for the receiver reference
                 and both errors
0x110 to 0x115   ``u_pem``: normalized autocorrelation, lag 20 first
0x118 to 0x125   ``u_pem``: two working predictors, 8 words apart
0x126 to 0x17F   ``u_pem``, unused
0x180 to 0x1C7   block history, 0x180 + signal x 8 + parity x 4 + i, where word ``i`` holds
                 samples 4i to 4i + 3 and the parity is the block number modulo 2
0x1C8 to 0x1FF   unused
===============  ===========================================================================

The signals of the history are 0 receiver reference, 1 and 2 contralateral front and rear,
3 and 4 cancelled front and rear, 5 and 6 prewhitened receiver for front and rear, 7 and 8
prewhitened errors. The history holds the previous block of every transformed signal for
overlap-save.

Auxiliary memory ``u_aux_ram``, 64-bit words:

===============  ===========================================================================
words            contents
===============  ===========================================================================
0x00 to 0x14     ``u_pem``: front autocorrelation, lags 0 to 20, sign-extended to 64 bits
0x18 to 0x1C     ``u_pem``: front predictor, word ``w`` lane ``j`` holding a[4w + 1 + j]
0x20 to 0x34     ``u_pem``: rear autocorrelation
0x38 to 0x3C     ``u_pem``: rear predictor
0x40 to 0x5F     codec pairs, one a word, position ``p`` at 0x40 + ``p``, front in [31:16]
                 and rear in [15:0]
0x60 to 0x67     receiver reference, four a word, position ``p`` at 0x60 + (``p`` mod 32) / 4,
                 in bits 16 (``p`` mod 4) + 15 to 16 (``p`` mod 4)
0x68 to 0x6F     contralateral front, the same layout
0x70 to 0x77     contralateral rear, the same layout
0x78 to 0x97     output triples, 0x78 + 16 x bank + sample, beam in [47:32], cancelled front
                 in [31:16] and cancelled rear in [15:0]
0xA0 to 0xC1     shadow weights, 0xA0 + (w >> 1), even ``w`` in [63:32], odd in [31:0], each
                 weight [31:16] real and [15:0] imaginary
===============  ===========================================================================

Codec positions count pairs modulo 32, so a block's 16 pairs fill one half of their area
while the next block's pairs fill the other. Link and reference positions count frames
modulo 64 in ``frame_pointer``, which keeps 32 of them. The fill level ``F`` is a register of
its own, from -64 to 63, because a six-bit difference of positions cannot tell the 40 frames
that a codec gap leaves from a deficit of 24. For the same reason each pointer keeps, at the
block event, the count of the block's frames already written, taken from ``F``, and a block
reads a lane only within that count. Reference and link samples are
written with a lane mask, and a block reads five words of each signal from the word that
holds its first frame and realigns them to four. The weight index is ``w = 17 j + k`` for
input ``j`` and bin ``k``. The commit copies the 34 shadow words into the three coefficient
banks, two weights for every read.

===============  ========  ==========  =====
macro            words     used        share
===============  ========  ==========  =====
``u_coef_ram``   512       318         62%
``u_spec_ram``   512       468         91%
``u_win_ram``    512       359         70%
``u_aux_ram``    256       174         68%
===============  ========  ==========  =====


Numeric formats
---------------

The formats are those of the bit-exact models (``model/lanes.py``, ``model/transform.py``
and ``model/pem.py``).

============================  ============================================================
quantity                      format
============================  ============================================================
samples, all ports            16 bits, Q2.14
spectra                       16-bit Q2.14 real and imaginary parts, the DFT divided by 32
beamformer weights            Q2.14 real and imaginary parts, as written by the host
path coefficients             32 bits, Q4.28, of which the filter uses the upper 16 bits
                              (Q4.12, truncated)
bin power                     32 bits unsigned, 2^28 = 1.0, moving 1/8 of the way to
                              the new value each block
``MU_FRONT``, ``MU_REAR``     Q1.15, values from 0x8000 up act as 0x7FFF, reset 0x0400
``DELTA``                     added to the bin power as ``DELTA`` x 2^8, reset 0x0010
step                          16 bits, scaled by 2^12
predictor coefficients        Q4.12
autocorrelations              exact sums, stored in 41 bits, normalized to Q1.15 with
                              R[0] in [0.5, 1) for Levinson-Durbin
reflection coefficients       Q2.14
prediction error power        Q1.15, floored at 64 (2^-9 of full scale)
============================  ============================================================

The forward transform halves at each of its five stages, and the inverse does not scale,
so a spectrum and its inverse give back the time signal. Rounding is round half up, and
every narrowing saturates. The floor on the prediction error power keeps Levinson-Durbin
defined for a silent window, whose autocorrelation is zero.


Floorplan
---------

We size the core from the macro area and the area of the standard cells. The macro sizes
come from their LEF views.

=================  ===================  ==========  =====  ===================
macro              size (um)            area (um2)  count  total (um2)
=================  ===================  ==========  =====  ===================
512x64             784.48 x 191.34      150,102     4      600,410
512x32             416.64 x 191.34      79,720      3      239,160
256x64             784.48 x 118.78      93,181      1      93,181
total                                                      932,750
=================  ===================  ==========  =====  ===================

The plan's outline was 1,910 x 1,470 um, which at 53% utilization with macros leaves 555,000
um2, about 18 um2 a cell for 31,000 cells. The first synthesis of the whole design gave
1.283 mm2 of standard cells, and the outline was fixed from it at 2,331.36 x 1,791.72 um.
Moving the input buffers and output banks into ``u_aux_ram``, sharing one step unit and
rebuilding ``u_pem`` around one lane then brought the cells down to 0.782 mm2 (synth-8),
which would have started at 41% in that core. We fixed the outline once more from synth-8.
With the macros that is 1.714 mm2, which at 53% asks for a core of 3.23 mm2. At 1.3:1 this
is 4,272 sites of 0.48 um by 417 rows of 3.78 um:

=====================  ===========================
item                   value
=====================  ===========================
core                   2,050.56 x 1,576.26 um
aspect ratio           1.301:1
core area              3.232 mm2
utilization            53.0%, macros included
macro share            28.9% of the core
die                    2,776.32 x 2,302.02 um
die area               6.391 mm2
=====================  ===========================

The macros are placed from the data flow:

* On the north edge, pins facing south, sit ``u_coef_ram0`` and ``u_coef_ram1``, with
  ``u_coef_ram1`` flush with the east edge. Below each is a lane channel of 200 um for its
  lane, then its ``u_spec_ram`` mirrored so that its pins face up into the same channel.
* On the south edge lane 2 is the mirror image, with ``u_coef_ram2`` on the edge, its
  channel and ``u_spec_ram2`` above.
* ``u_aux_ram`` sits on the south edge east of lane 2, flush with the east edge, with its
  pins facing north.
* On the west edge ``u_win_ram`` is turned 90 degrees with its pins facing east, beside
  ``u_pem`` and the codec and link ports, centred on the edge on the row grid. The north and
  south stacks start 100 um east of it.
* The centre band holds ``u_xform``, ``u_seq``, ``u_sub``, ``u_bf`` and ``u_regs``.
  ``u_spi`` sits in the north-west corner.
* ``u_host_port`` and ``u_bf`` are placed west of the die centre and not by the east pads.
  ``u_bf`` lies in the centre band beside ``u_sub``, and most of ``u_host_port`` in the
  channel between ``u_coef_ram2`` and ``u_spec_ram2``.

Placement follows the data flow without fences, with one exception. Left free, it pulled most
of the SPI target's flip-flops to the registers in the centre band and left a few beside the
SPI pads, so the ``spi_sck`` tree spread over the die and a scan hop ran 1.4 mm across the lane
1 stack. The 57 flip-flops of ``u_spi`` are therefore held in an inclusive region in the
north-west corner, between ``u_win_ram`` and ``u_coef_ram0`` outside their halos and under
the SPI pads. The crossings between ``u_spi`` and ``u_regs`` are bounded at one core period,
which the 1 mm between them leaves room for.

The host port and the beamformer are left free, although their pads are on the east side.
Their traffic is parallel words with the units in the middle and west of the die, while the
east pads carry four serial signals with budgets of about 98 ns. In the free placement
(place-13, in ``runs/``) the host port's cells have about 1,750 net ends in other units,
mostly in ``u_inbuf``, ``u_bf``, ``u_regs``, ``u_seq`` and the ``u_aux_ram`` wrapper, and
four at pads. The beamformer's have about 2,170, mostly in ``u_sub``, ``u_seq``,
``u_host_port``, ``u_xform`` and ``u_pem``. The host port reaches ``u_aux_ram`` through the
sequencer's arbiter and the wrapper's read register, which are placed with the units that
share the memory. Inclusive regions that held both units on the east side drew the input
buffers, sequencer, registers, prediction-error unit and both west ports after them and sent
the lanes west. Either the wire length grew by 6.4% or, with larger regions, a fifth of the
free rows stayed nearly empty, and in both cases the scan hop check failed on the registers'
request synchronizer. The units are therefore not held in place.

The SRAM pins all lie on one edge of the abstract, so R0 faces them south, MX north and
R90 east. Each spectrum bank is centred under its coefficient bank.

Each stack is 191.34 + 200 + 191.34 = 582.68 um high, so the two stacks leave a centre band
of 1,576.26 - 2 x 582.68 = 410.90 um. The lane channels were 320 um in the first outline and
came back to 200 um with the smaller design, while the centre band grew from 386 to 411 um.
Across the die, ``u_win_ram`` turned (191.34 um) and the 100 um channel put the stacks at
291.36 um on the site grid. Two 784.48 um macros then leave 190.24 um between
``u_coef_ram0`` and ``u_coef_ram1``, and the same between ``u_coef_ram2`` and ``u_aux_ram``,
where the clock trunk rises. Halos are 40 um around every macro, and rows inside them are
cut, so a lane channel keeps 120 um of rows between its two macros.

The routes between the lane channels and the centre band turn round the corners of the
halos, where they meet the routes that run along the SRAM edges. A 40 um square beyond each
halo corner inside the core is a partial placement blockage at 50% density, so that fewer
pins compete with those routes for Metal2. The 20 squares cover 32,000 um2 of rows, of which
half stays open to cells.

After detailed placement, 56 clusters of spare cells for a metal-only ECO are placed as fixed
on a grid of 199.68 by 151.2 um, outside the halos and the blockages, and the function's
cells are legalized around them. The grid's first row at 113.4 um puts one row of clusters into
each lane channel and two into the centre band. The integration notes give the cells and the
names.

Placed at the slow corner with scan, 5% derates and 250 ps of uncertainty (place-11), the
core is 57% full after scan insertion and repair. The worst setup slack was -0.022 ns, on a
path of 32 cells inside the shared step unit into its denominator, and +0.085 ns in the lanes
after the reset changes (place-12). The first routed run (route-2, in ``runs/``) closed setup
and hold at sign-off's extraction; it placed at a target density of 0.50, since at 0.60 the
cells crowded the centre band and global routing overflowed.

The picture below shows the final placement of release-13 coloured by unit. Synthesis keeps
the hierarchy only in the names of registers, clock gates, the SRAM wrappers' tie cells and
RTL nets. With the clock tree's buffers and the scan lockup latches, which the layout names,
that places 9,287 of the 65,121 standard cells. Every other cell takes the unit of
its nearest named neighbours in the netlist, so the edges between units are approximate and
the counts differ from those of the units synthesized alone (`Cell count`_). 2,422 cells reach
no named cell through nets that join 24 cells or fewer, the spare cells and their tie cells
among them, and they are drawn grey.

.. figure:: figures/placement_units.png
   :width: 100%
   :alt: final placement of release-13 with every standard cell coloured by its unit and the eight SRAMs named

   Placement by unit, release-13, final DEF (``make doc/figures/placement_units.png``).

The lanes take the east half of the core. Lane 0 lies between the north stacks, lane 1 in the
east of the centre band below ``u_spec_ram1``, and lane 2 above ``u_aux_ram``. ``u_xform`` holds
the middle of the centre band between them. ``u_pem`` runs up beside ``u_win_ram``, the
registers, host port, subtractor and beamformer share the west end of the centre band, and
``u_inbuf`` and the link port sit in the south-west corner. Placement has no fences apart from
the SPI region. The host port and the beamformer lie west of the die centre, for the reasons
given above.

The SRAMs block Metal1 to Metal4. Signals route on Metal1 to Metal5.

Global routing
~~~~~~~~~~~~~~

Global routing counts overflow against the tracks that each layer keeps after a cut for what
the router cannot see:

=======  ==========  ===========  ==========================================================
layer    direction   cut in rows  reason
=======  ==========  ===========  ==========================================================
Metal1   horizontal  90%          rails and the cells' pins; 70% in the halos, which have
                                  neither
Metal2   vertical    40%          most of the pin access
Metal3   horizontal  30%          the rest of the pin access
Metal4   vertical    15%          the margin of the upper layers
Metal5   horizontal  15%          the margin of the upper layers
=======  ==========  ===========  ==========================================================

The halos lie beside the SRAM edges, where the horizontal routes along an edge and the
routes round a corner meet. With the cut of 90% there, those routes overflowed Metal1 along
the spectrum banks. The halos have no rows, so Metal1 there is free metal, and it keeps 30% of
its tracks for them.

The first full runs ended global routing with 6,632 tracks of overflow. Two main causes were
found, both outside the router's settings (groute-5 to groute-15 in ``runs/``):

* The scan chains were ordered along x instead of by band, so 4,829 of the 6,328 hops between
  ``clk`` flops were longer than 100 um. They added 2.3 m of wire to the 9.0 m of the design,
  most of it vertical, since neighbours in a chain had the same x and any y.
* The via stacks of the grid closed about 15% of Metal2 and Metal4 (see `Power grid and IR
  drop`_), and 74% of the Metal2 and 82% of the Metal4 overflow in the rows stood on the
  columns of the straps.

With both mended, one or two tracks were left at the corners of the spectrum banks. The
blockages beyond the halo corners and the Metal1 figure in the halos took those away, and
global routing now ends without overflow.

Routed wires
~~~~~~~~~~~~

Detailed routing of release-13 laid 4.52 m of signal and clock wire, as sign-off's report
gives it (4,519,888 um). Metal3 carries the most:

=======  ===========
layer    length (mm)
=======  ===========
Metal1   121
Metal2   1,017
Metal3   1,379
Metal4   1,127
Metal5   876
=======  ===========

The picture leaves out the power grid, the rails and the vias. Below Metal5 only the pin
connections enter the SRAMs, while Metal5 crosses them. The
inset shows single wires at their width.

.. figure:: figures/routed_wires.png
   :width: 100%
   :alt: routed signal wires of release-13 coloured by layer, with the pads and the eight SRAMs named

   Routed signal wires by layer, release-13, final DEF (``make doc/figures/routed_wires.png``).

Pad ring
~~~~~~~~

The pads are ``sg13g2_IOPad*`` cells of 80 x 180 um with 70 x 70 um bond pads outside them,
and the corners are 180 x 180 um. Each side of the die adds 362.88 um to the core: 63 um for
the seal ring and its space, 70 um of bond pad, a 7 um metal exit between bond pad and pad,
180 um of pad and 42.88 um for the core ring and the pad wiring. The figure is a multiple of both track pitches (0.48 and 0.42 um), so the core's
rows and the tracks share one grid.

=====  ==========================================================  =====  ===========
side   pads                                                        count  pitch (um)
=====  ==========================================================  =====  ===========
west   6 signal, VDD, VSS, IOVDD, IOVSS                            10     166.2
east   5 signal, VDD, VSS, IOVDD, IOVSS                            9      184.7
north  5 signal, 2 VDD, 2 VSS, IOVDD, IOVSS                        11     194.2
south  12 signal, 2 VDD, 2 VSS, IOVDD, IOVSS                       18     105
=====  ==========================================================  =====  ===========

The west, east and north pads are spread evenly along their rows. On the south side the
``clk`` pad stands under the middle of the 190 um gap between ``u_coef_ram2`` and
``u_aux_ram`` (core x = 1,170.96 um, die x = 1,533.84 um), 146 um east of the die centre,
so that the clock trunk rises into the centre band without crossing an SRAM. The other pads
stand at a 105 um pitch from it, nine to the west and eight to the east, which leaves 42 um
to the end of the pad row at the south-east corner. A pitch of 125 um would have put the last
scan output pad outside the row. The die is core-limited, not pad-limited: the 18 south pads
span 1,865 um of the row's 2,136 um.

A bond pad carries its net on every metal from Metal2 to TopMetal2, and a strap of each of
those metals, 70 um wide and 7 um long, joins it to its pad's pin, since the kit's Pad.fR asks
each metal leaving a pad opening to run on at its full width for 7 um. The pad openings then
stand 28.7 um from the seal ring, beyond the 25 um that the kit recommends for wire bonding. Each signal port's pin is drawn on its Metal5 over the bond pad and the exit,
the top signal layer, and the supply pins on TopMetal2. The numbered pad list with every bond
pad's centre is in ``pad_list.rst``.

Fill
~~~~

The kit's seal ring script draws the ring, and its fill script adds TopMetal1 and TopMetal2
fill. Our own tiled fill (``flow/fill_gds.py``) adds the rest, because the kit's front-end fill
had not ended on this die. Activ and GatPoly squares stand in 4.0 x 7.8 um tiles at least
1.1 um from every cell outline. On Metal1 to Metal5 the free space is cut on a 5 um grid, and
every piece at least 1 um wide is kept, so that fill also reaches between routed wires. On
route-6 this gave Activ 37.8% (at least 35%), GatPoly 17.3% (at least 15%) and 44 to 52% on
Metal1 to Metal5, with every 800 um window within the kit's limits.


Clocking
--------

==============  ===========  ============  =========================  ========================
clock           source       ``func``      ``shift``                  tree
==============  ===========  ============  =========================  ========================
``clk``         south pad    8.68 ns       40 ns                      trunk up the centre band
``codec_bclk``  west pad     244.14 ns     ``clk`` through            local, near the pad
                                           ``u_codec_clk_mux``
``link_bclk``   west pad     244.14 ns     ``clk`` through            local, near the pad
                                           ``u_link_clk_mux``
``host_bclk``   east pad     244.14 ns     ``clk`` through            local, near the pad
                                           ``u_host_clk_mux``
``spi_sck``     north pad    50 ns         ``clk`` through            local, near the pad
                                           ``u_spi_clk_mux``
==============  ===========  ============  =========================  ========================

The five clocks are asynchronous to each other. Every crossing is a two-flop synchronizer
on a toggle, a reset or a count that changes one bit at a time, or held data taken one cycle
after its synchronized toggle or count. The
crossings are bounded with ``set_max_delay -ignore_clock_latency`` of one core period, the
two returns of the host transmitter with half of one, and have no hold check. There are no clock groups. Each clock mux is a ``sg13g2_mux2_2`` whose
select is ``test_mode``. Clock gates are ``sg13g2_slgcp_1`` with the test enable on
``scan_en``. Each lane, ``u_step``, ``u_xform``, ``u_pem``, ``u_bf`` and ``u_sub`` has its own
gate and is stopped while idle. So are the window-load registers of ``u_seq`` outside the load
phases and each frame pointer of ``u_inbuf`` between frames and block events. Each SRAM
wrapper gates its macro's clock with the chip enable and its read-data register with the read.
All these gates are closed while the core is held in reset, and all but the SRAMs' open for the
two edges that end it (see `Resets`_). Synthesis adds a gate for every other register group
that loads under an enable. ``clock_gating.rst`` gives the plan of what is gated and what runs
in every cycle.

The ``clk`` tree starts at its pad on the south side, 146 um east of the die centre. Its
trunk rises through the 190 um gap between ``u_coef_ram2`` and ``u_aux_ram`` into the centre
band without crossing an SRAM, and branches north and south from there to the lane channels.
The insertion delay is at most 3.5 ns from the pad. The skew is at most 0.6 ns over every
flip-flop and SRAM clock pin, counting each macro's internal clock delay. On the first
routed run (route-2) the tree check read 2.41, 1.51 and 0.98 ns of insertion and 0.24, 0.15
and 0.10 ns of skew at the slow, typical and fast corners.

From release 1.3 the upper tree is planned (``flow/clock_trunk.tcl``). The clock gates that
hang on the pad's net are placed at the centre of their loads. A riser of buf_16 cells climbs
from the pad through that gap, and a chain runs west and east along the middle of the centre
band, one buffer every 500 um, on Metal4 and Metal5 at double width and spacing. Each trunk
node drives taps, and every gate, clock mux, SRAM gate and free flip-flop hangs on its
nearest tap, the free flip-flops on a tap of their own, whose tree takes weak buffers. The
tree builder builds only the nets behind the taps, the gates and the muxes. Early branches then get delay behind their gates,
or at the top of a branch that has no gate (``flow/clock_balance.tcl``), with the SRAM pins
counted at their arrival plus their internal delay. The run record cts-2 gives the figures.

The trees from the taps to the gates, and behind the gates, take ``buf_8`` and ``buf_16``
alone, since weaker cells left the latest flip-flop over the insertion limit. A balancing
buffer with several loads takes a strength for them, and a clock net that ends with more than
eight loads gets a twin driver on the same input, which takes half of them.

The picture below follows the ``clk`` tree of release-13 from the pad output through every
buffer, delay cell, clock gate and clock mux to the sinks. The trunk (4.3 mm, six ``buf_16``)
rises from the pad through the gap between ``u_coef_ram2`` and ``u_aux_ram`` and runs west and
east along the centre band, and 18.9 mm of wire lead from it to the 225 gates, among them a
cluster of ``u_xform`` gates near the die centre. 127 further cells lie ahead of the gates.
Behind the gates lie 2,487 cells, 277.4 mm of wire and 6,309 sinks, while 116 flip-flops hang on
the tree ahead of any gate. Each SRAM clock pin is reached behind its wrapper's gate. The 338
flip-flops and latches behind the clock muxes take ``clk`` only in shift mode.

.. figure:: figures/clock_tree.png
   :width: 100%
   :alt: clk tree of release-13 from its pad over a faint placement, with the trunk, buffers, clock gates, clock muxes, sinks and SRAM clock pins marked

   The ``clk`` tree from its pad, release-13, final DEF (``make doc/figures/clock_tree.png``).

The Liberty views give no clock latency for the macros. We take a macro's internal clock
delay as the hold time of its address inputs at the smallest input slew in the view, the
point after the clock edge at which it closes its input latches:

======  =======  =======  =======
corner  slow     typical  fast
======  =======  =======  =======
delay   0.85 ns  0.52 ns  0.34 ns
======  =======  =======  =======

The views give the same input timing for all three depths, so the delay is the same for all
eight macros. Depth shows only in the access time, which static timing covers on the read
paths. The macro branch of the tree therefore clocks all eight SRAMs ahead of the
flip-flops by about this delay. The delay scales with the corner as a buffer chain does, so
one early branch holds at every corner. The early clock also relieves the hold of the SRAM
inputs and gives the read paths the same time back.

The specification says that the macros' internal clock delay differs by depth, and the views
do not show by how much, so every skew figure and the delay column of the SRAM table are
estimates. The difference cannot exceed the difference of the access times, which bounds it
at 1.27, 0.76 and 0.47 ns at the slow, typical and fast corners (6.42 against 5.15 ns at
slow). The tree check moves the 256-word macro earlier, or the 512-word ones later, and
prints the largest difference that keeps the skew within 0.6 ns. On the closing layout
(route-8) that is 0.435 ns at slow (a third of the bound) and 0.498 ns at typical, and the
whole bound at fast. A difference as large as the bound would give 1.434, 0.862 and 0.542 ns
of skew. Because the input timing is the same for all depths, we expect the latches to close
at nearly the same internal delay in both, but no view or measurement shows it.


Resets
------

``rst_n`` asserts asynchronously everywhere. Every reset synchronizer in ``u_reset_ctrl``
has a single asynchronous input, ``rst_n`` or a soft reset or both, and a domain is out of
reset when all of its synchronizers are:

=================  ==============  ============================================================
reset              clock           synchronizers
=================  ==============  ============================================================
``rst_regs_n``     ``clk``         ``u_regs_sync`` on ``rst_n``
``rst_core_n``     ``clk``         ``u_regs_sync``, and ``u_core_soft_sync`` on the core soft
                                   reset, then ``u_core_sync`` on the AND of both
``rst_codec_n``    ``codec_clk``   ``u_codec_sync`` on ``rst_n``, and ``u_codec_soft_sync`` on
                                   the codec or the core soft reset
``rst_link_n``     ``link_clk``    ``u_link_sync`` and ``u_link_soft_sync``, in the same way
``rst_host_n``     ``host_clk``    ``u_host_sync`` and ``u_host_soft_sync``, in the same way
``xing_codec_n``,  ``clk``         ``u_codec_xing_sync``, ``u_link_xing_sync`` and
``xing_link_n``,                   ``u_host_xing_sync``, each on ``rst_n`` and its port's soft
``xing_host_n``                    resets, released after its port end
=================  ==============  ============================================================

Every synchronizer asserts at once and releases on the second rising edge of its clock after
its input has gone high, except the core ends of the crossings, which release two edges after
their port end's release (below). The core therefore leaves reset on the fourth ``clk`` edge
after ``rst_n`` or the core soft reset is released.

* The port end of a crossing is released first. The core end asserts from the same requests as
  the port end, which are all on ``clk``, and takes the port end's release into its first stage
  as data, so it follows two core cycles after that release has come through and a crossing
  never runs with one end in reset. A reset from the bit-clock domain on the core end's stages
  would leave the enables behind them untimed, and synthesis would gate none of the crossing's
  registers.
* The processing core releases on its own. A port whose bit clock is stopped keeps its
  crossing in reset, and the core then receives nothing from it.
* The clock gates of the lanes, ``u_step``, ``u_xform``, ``u_pem``, ``u_bf`` and ``u_sub``, of
  the window-load registers in ``u_seq`` and of the two frame pointers in ``u_inbuf`` are
  closed while ``rst_core_n`` is held low. They open for the two ``clk`` edges in which
  ``u_core_sync`` holds the core after the other two synchronizers have released it, so that
  every gated flip-flop takes two edges in reset. The SRAM chip enables, and with them the
  macros' clock gates, are cut while ``rst_core_n`` is low.
* ``u_spi`` has no synchronizer, because ``spi_sck`` runs only during a transfer. ``rst_n``
  alone clears its transfer state (shift register, command, ``spi_miso`` flop and request)
  and parks its edge count at 32, the end of a read, so edges are ignored until a transfer
  starts. A flag (``fresh``) is set asynchronously while ``spi_cs_n`` is high, holds
  ``spi_miso`` low, and is cleared by the next rising edge of ``spi_sck``, on which the edge
  count restarts at 1. The restart also needs ``u_armed``, which ``rst_n`` clears and
  ``spi_cs_n`` high sets, so a transfer that was running when ``rst_n`` was released is
  ignored to its end. Both set inputs are gated by ``rst_n`` and ``test_mode``, and the
  release of ``spi_cs_n`` is a recovery check against ``spi_sck`` at them.
* In ``test_mode`` every synchronizer passes its input straight through, the soft resets are
  masked ahead of their synchronizers, and ``spi_cs_n`` sets nothing in ``u_spi``. Every
  domain's reset then follows ``rst_n`` from the pad, so scan data never drives an
  asynchronous reset. ``rst_n`` is held high in shift.

In the RTL a flip-flop takes its asynchronous reset only when the reset falls, or when its
clock rises while the reset is low. From a random power-up state, a reset line that starts
low therefore clears nothing behind a clock that does not run. The earlier RTL had three
such lines:

* a request that combined ``rst_n`` with a soft-reset bit, which started low when the bit
  came up as 1,
* the clear of the SPI target's transfer state, which also acted while ``spi_cs_n`` was high,
  and ``spi_cs_n`` is high when ``rst_n`` falls,
* the reset of the gated units, whose clock gates were closed in reset.

From random start states the testbench then lost the first SPI write, saw ``spi_miso`` high
in reset, read a port with a stopped bit clock as released, and lost output triples. The
testbench drives ``rst_n`` low after time 0, so a synchronizer on ``rst_n`` alone always
sees it fall, and the gated units now see two clock edges at the end of every core reset.
Silicon clears on the level in either structure, and the behaviour at the pins is the same as
before, apart from the core's release two ``clk`` edges later.

A reset of one domain alone does the following. The interface gives what each reset
clears and keeps and the first access after it.

======  =====================================================================================
domain  effect
======  =====================================================================================
codec   The codec receiver and its crossing restart and wait for a frame sync. No blocks
        start, and the host port repeats its last triple. The link and reference buffers
        keep filling, so the first block after the reset finds ``F`` at 32 or more and takes
        the 16 newest frames.
link    The link receiver and its crossing restart. Blocks go on with zeros for the
        contralateral pair. Blocks whose event comes after the reset never read frames
        buffered before it, because ``frame_pointer`` counts readable frames from the
        release. A block whose event came before the reset keeps the count latched at its
        event and reads its frames, even after a wait in an overrun.
host    The host receiver, transmitter and their crossings restart, and the transmitter
        forgets the published banks. Blocks go on with a zero reference, buffered reference
        frames are treated as for the link, and the outputs are zero until a new bank is
        published. The banks' words in ``u_aux_ram`` are not cleared.
core    The processing core, the input buffers and all three ports restart, and the
        memories are cleared before the first block. The registers and the SPI target keep
        their state.
======  =====================================================================================


Reset trees
~~~~~~~~~~~

Each reset net that leaves ``u_reset_ctrl`` is given its own buffer tree after placement
(``flow/reset_tree.tcl``). The script starts at every ``RESET_B`` pin, walks back through the
buffers and inverters that repair inserted, and takes the first cell of the netlist as the
root of a tree if one of the synchronizers of ``u_reset_ctrl`` lies within three cells ahead
of it. The test-mode bypass multiplexers and the gates that join the synchronizers stay as
synthesis left them.

* The repair cells on each tree are removed. Loads that sat behind an odd number of repair
  inverters hang on one inverter beside the root (``reset_core_invert``).
* A node splits its loads into as few parts as the levels below it can carry, at most eight,
  each at the median of the longer side of its box. A leaf drives at most eight loads, the
  library's fanout limit.
* A buffer stands on the load nearest the centre of its loads and is sized at about 25 fF of
  pin and wire load per unit of strength, so the top of the core tree takes ``buf_8`` and
  ``buf_16`` and the leaves ``buf_1`` and ``buf_2``. A top buffer stands beside the root.
* The tree's nets are kept from repair, which would cut them into chains of repeaters
  against crosstalk that no limit asks for.

Buffers are named after the reset and their node, ``reset_<reset>_<digits>`` with one digit for
each level below the first (``reset_core_inverted_1_4_7_6``). A second root of the same reset
takes a letter (``reset_core_b``). The core reset has 5,414 loads and five levels below its top
buffer.


Power grid and IR drop
----------------------

The static IR-drop limit is 3% of the 1.2 V supply, 36 mV, on each rail. The chip is one
level, so the whole limit belongs to it.

Six VDD and six VSS pads feed a core ring on TopMetal1 and TopMetal2, with a pair on the
east and west sides and two pairs on the north and south sides. The grid is built as
follows:

================  =========================================================================
part              layout
================  =========================================================================
core ring         TopMetal1 and TopMetal2, 10 um wide, 5 um apart, 4 um from the core, in
                  the 42.88 um between core and pads, joined to every supply pad
rails             Metal1, 0.44 um, along the rows
core straps       TopMetal1, 2 um wide, and TopMetal2, 4 um wide, both at a 60 um pitch,
                  the TopMetal1 straps joined to the rails by via stacks
SRAM straps       Metal5, 3 um wide at a 20 um pitch across the macros' Metal4 supply pins,
                  joined to the TopMetal1 straps
turned SRAM       TopMetal1, 4 um wide at a 20 um pitch across ``u_win_ram``, whose Metal4
                  pins run east to west
================  =========================================================================

Each crossing of a TopMetal1 strap with a rail takes a via stack, in every row, whose pads on
Metal2 to Metal5 are 0.44 um high and as wide as the strap. A stack of width w closes about
(w + 0.68) / 0.48 vertical tracks of Metal2 and Metal4, since those layers have a 0.48 um
pitch and keep 0.24 um from a wide pad. VDD and VSS straps alternate 30 um apart, a stack
every 62.5 tracks. The first grid had 4 um straps, which closed 9.75 tracks of each 62.5, or
15.6% of both vertical layers, along fixed columns, and global routing overflowed along each
of them. The TopMetal1 straps are now 2 um wide, near the layer's least width of 1.64 um,
and close 5.6 tracks, or 9.0%. TopMetal2 carries no stacks and keeps 4 um straps.

The drop depends on how many stacks feed the rails more than on their width. A vectorless
analysis of the placed design at its default activity (84 mW, five times the 15.8 mW of the
route-6 sign-off run) read a worst drop of 9.0 mV with 4 um straps at 60 um and 9.8 mV with
2 um straps at 60 um. With 2 um or 4 um straps at 120 um it read 24.5 and 23.6 mV, so the
pitch stays at 60 um. The new grid has not been through sign-off's IR-drop check yet.

A rough current comes from the macros' Liberty views at the typical corner, which give the
energy of one access:

======  ==========  =========
macro   write (pJ)  read (pJ)
======  ==========  =========
512x64  80.0        68.9
512x32  42.3        36.0
256x64  63.4        49.6
======  ==========  =========

With all eight macros writing every cycle, as in the memory clear, they take 510 pJ a
cycle, 58.8 mW at 115.2 MHz, or 49 mA from the 1.2 V supply, about 8 mA a VDD pad. Over a
block the macros are busy for a small part of the period, so their average current is far
lower. The current of the standard cells is open until the first power analysis of the
sustained run, which also sets the activity for the IR-drop check. The grid is built in the
placed database, but its static IR drop has not been analysed yet and stays open against
the 36 mV budget.


Scan
----

Every flip-flop is a scan flop after the floorplan, and the flops are stitched by location
into four chains after global placement, from ``scan_in[i]`` to ``scan_out[i]``. The flops
are grouped by their functional clock, with a lockup latch where a chain passes from one
clock's flops to another's. The two stages of a synchronizer stay together, first stage
then second, so no chain ends on a first stage. In shift ``test_mode`` and ``scan_en`` are
1, every serial clock is replaced by ``clk`` at 25 MHz, every clock gate is open, and
``rst_n`` is held high. The scan inputs and outputs have 16 ns budgets against ``clk`` in
shift.

Capture keeps ``test_mode`` at 1 with ``scan_en`` at 0. The serial domains still run on
``clk``, the soft resets stay masked and every reset follows ``rst_n``, while the clock gates
follow their enables. Capture has no timing mode of its own, so its clock rate is not set by
static timing. The testbench's ``test=test_mode`` run processes one block in capture.

The set-and-clear flop of the SPI target (``u_spi.u_armed``) is instantiated as a scan
cell, because synthesis maps no register onto it, and is stitched like the others.

The chains follow the placement. The core is cut into horizontal regions along lines that
cross no SRAM, as few as leave every column of a region meeting its free rows in one
stretch. On this floorplan these are the south band up to ``u_spec_ram2``, the middle band
up to the top of the spectrum banks, and the north band. The ``clk`` flops form one tour:
regions from south to north, each running along x the other way from the one before, in
columns of about 50 um, up one column and down the next. An odd number of columns ends
every region at its top, beside the start of the next. The tour is cut into four pieces
that fill the chains to equal length. The flops of each bit clock and of ``spi_sck`` are few
and may lie in more than one cluster, so they are taken nearest first. Each group goes to the
piece, and each group and piece runs in the direction, that makes the hop from the group to
its piece shortest. Flops that global placement left in a halo are taken at the edge of the
halo, where legalization will put them.

``make check-scan-hops`` follows the chains in the legalized placement. A hop crosses an SRAM
when both L-shaped routes between its two cells pass through one. No hop may cross an SRAM,
the chains may differ by at most two flops, and the longest hop between two cells of the core
must be within 1,300 um. On groute-15 the longest is 1,245 um, between the two clusters of SPI
flops, and the longest between two ``clk`` flops is 324 um, against 1,505 um before.

The stitched placement of synth-8 (place-11) gave four chains of 1,665, 1,665, 1,665 and
1,664 flops, 6,659 in all, with 4 lockup latches, so one load takes 1,665 shift cycles,
66.6 us at 25 MHz. These figures follow the netlist and will change with it. The RTL has
since gained seven flip-flops, six in the added reset synchronizers and the SPI target's
flag, which the next stitched netlist will add to the chains.


Cell count
----------

The requirements estimated about 31,000 cells at three lanes. The sign-off ceiling is
62,000, twice that estimate, and stays as it is. Cells are counted at the first synthesis
with ``LANES`` = 3 and 4. A four-lane build would need two more SRAMs than the eight that are
specified, so we keep three lanes. Nothing is added to reach a size.

=========  =========================  =====================================
``LANES``  first synthesis of the     buffers and banks in SRAM, one step
           whole RTL                  unit, one-lane ``u_pem``
=========  =========================  =====================================
3          82,965                     about 55,000
4          93,772                     70,382
=========  =========================  =====================================

The counts are those of ``comber_core`` alone. The four-lane build was counted in synthesis
only, with two more SRAM wrappers, and its later figure was taken with the earlier
prediction-error unit of four multipliers, which has about 5,700 cells more than the one-lane
unit.

The planned count is corrected to the measured one, about 55,600 cells at three lanes.
synth-8, with which the outline was fixed, gave 55,579 cells and 6,659 registers for the chip, 0.782 mm2 of standard cells beside
0.933 mm2 of SRAM and 0.691 mm2 of pads. The estimate of 31,000 was low because the IHP
SG13G2 library has no full-adder cell. Each lane's four 16 x 16 multipliers are therefore
built from simple gates and are large, and the three lanes alone take 3 x 8,747 = 26,241
cells. Each unit, synthesized alone, gives:

=============================================  ======
unit                                           cells
=============================================  ======
``mac_lane`` (each of three)                   8,747
``xform``                                      7,958
``pem``                                        6,125
``seq``                                        2,698
``inbuf`` with its two ``frame_pointer``       1,929
``step_unit``                                  1,397
``regs``                                       1,255
``host_port`` with ``host_tx`` and ``tdm_rx``  1,130
``sub``                                        1,101
``bf``                                         790
=============================================  ======

The first synthesis had the input buffers and output banks in flip-flops, one step unit in
each lane and a prediction-error unit of four multipliers. Moving the storage into
``u_aux_ram`` removed about 17,000 cells from ``comber_core``. Sharing the step unit,
dropping the single-sample load path of the transform buffer and taking the forward geometry
for the inverse transform removed about 5,200 more. ``u_pem`` went from 11,851 to 6,125
cells.


RTL freeze
----------

The RTL is frozen at commit f00576d, whose last change built the reset synchronizer's test
bypass from a fixed mux cell after sign-off's crossing check found the raw reset folded into
the functional reset path. The outline that the 53% starting utilization gave (synth-8) is
frozen with it:

=====================  ===========================
item                   value
=====================  ===========================
core                   2,050.56 x 1,576.26 um
die                    2,776.32 x 2,302.02 um
core margin            362.88 um on each side
=====================  ===========================

From here on an RTL change needs a reason from a report, a review or a failing test, written
in its commit and in ``runs/``. Coverage of the bench runs is part of CI from the freeze on.
