Comber-AFC interface
====================

Comber-AFC sits between the microphone codec and the host DSP of a binaural hearing aid.
It takes the front and rear microphones from the codec, the contralateral front and rear
microphones from the ear-to-ear link and the receiver reference from the host. It cancels
the acoustic feedback on each microphone with an adaptive filter and joins the two
cancelled microphones with the contralateral pair in a per-bin beamformer. The host gets
the beamformed output and the two cancelled microphones back. The host controls the chip
through an SPI target and an interrupt.

This note gives what is seen at the pads and in the registers. It is the reference for the
testbench. The outputs are bit-exact with the reference model (``model/comber_afc.py``)
for the same inputs, settings and block alignment, so the signal processing itself is not
described here.

Every sample is 16 bits, two's complement, with 14 fractional bits (Q2.14), as in
"Area and Power Optimised ASIC Implementation of Adaptive Beamformer for Hearing Aids",
section III. The chip works on blocks of 16 samples at 32 kHz.


Pads
----

The die has 48 pads: 28 signal pads, 6 VDD, 6 VSS, 4 IOVDD and 4 IOVSS. Every side has one
core supply pair and one I/O supply pair, and the north and south sides have a second core
pair. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

=====  ==================  ===  ==================================================
side   pad                 dir  function
=====  ==================  ===  ==================================================
west   ``codec_bclk``      in   codec bit clock, 4.096 MHz
west   ``codec_fsync``     in   codec frame sync
west   ``codec_sdin``      in   codec data, slot 0 front and slot 1 rear
west   ``link_bclk``       in   link bit clock, 4.096 MHz
west   ``link_fsync``      in   link frame sync
west   ``link_sdin``       in   link data, slot 0 contralateral front and
                                slot 1 contralateral rear
east   ``host_bclk``       in   host bit clock, 4.096 MHz
east   ``host_fsync``      in   host frame sync
east   ``host_sdin``       in   host data, slot 0 receiver reference
east   ``host_sdout``      out  slot 0 beamformed output, other slots 0
east   ``host_mic_sdout``  out  slot 0 cancelled front, slot 1 cancelled rear,
                                other slots 0
north  ``spi_sck``         in   SPI clock, mode 0, up to 20 MHz
north  ``spi_cs_n``        in   SPI chip select, active low
north  ``spi_mosi``        in   SPI data in
north  ``spi_miso``        out  SPI data out, driven low when not sending
north  ``irq``             out  interrupt, active high, level
south  ``clk``             in   core clock, 115.2 MHz
south  ``rst_n``           in   reset, active low, asserts asynchronously
south  ``test_mode``       in   1 in scan shift and capture, 0 in operation
south  ``scan_en``         in   scan shift enable, 0 in operation
south  ``scan_in[3:0]``    in   scan chain inputs
south  ``scan_out[3:0]``   out  scan chain outputs
=====  ==================  ===  ==================================================


Clocks and modes
----------------

The five clocks are asynchronous to each other. Every flip-flop in the chip works on the
rising edge of its clock.

==============  ===========  ============  ==========================================
clock           nominal      period        with ``test_mode`` = 1
==============  ===========  ============  ==========================================
``clk``         115.2 MHz    8.68 ns       25 MHz (40 ns) in shift, on the same pad
``codec_bclk``  4.096 MHz    244.14 ns     replaced by ``clk``
``link_bclk``   4.096 MHz    244.14 ns     replaced by ``clk``
``host_bclk``   4.096 MHz    244.14 ns     replaced by ``clk``
``spi_sck``     20 MHz max.  50 ns min.    replaced by ``clk``
==============  ===========  ============  ==========================================

The core clock is 3,600 times the sample rate, so a sample period is 3,600 core cycles and
a block is 57,600.

In operation (``func``) ``test_mode`` and ``scan_en`` are both 0. Test mode has
``test_mode`` = 1, with ``scan_en`` = 1 to shift the four scan chains (``shift``) and 0 to
capture. The chains run from ``scan_in[i]`` to ``scan_out[i]``, and their lengths are given
in the plan.

Test mode
~~~~~~~~~

With ``test_mode`` = 1 the chip does the following, in capture as well as in shift:

* ``codec_bclk``, ``link_bclk``, ``host_bclk`` and ``spi_sck`` are ignored, and every serial
  port runs on ``clk``. The TDM ports sample their inputs and launch ``host_sdout`` and
  ``host_mic_sdout`` on rising edges of ``clk``, in frames of 128 core cycles.
* The soft resets are masked. ``SOFT_RESET`` keeps its value, and the domains it names go
  into reset as soon as ``test_mode`` returns to 0.
* The reset of every domain, and of both ends of every crossing, follows ``rst_n`` directly,
  without the release on the second clock edge. A port is out of reset while ``rst_n`` is
  high, even if its bit clock is stopped. Once ``clk`` has run for two cycles, the port
  stays released when ``test_mode`` returns to 0 with its soft reset bits at 0.

In shift every clock gate is open and the chains shift on ``clk``. ``rst_n`` must be held
high and the other functional inputs held still. Every output but ``scan_out[3:0]`` can
toggle with the scan data.

In capture the chip works as in operation, but on ``clk`` and without the SPI target. The
memory clear, the blocks and the host transmitter behave as this note describes, with a bit
period of one core cycle. A block period is then 16 x 128 = 2,048 core cycles, shorter than
a block's processing, so codec frames sent without a break cause overruns (`Block timing
and latency`_). Capture has no timing budgets at the pins.

The SPI target cannot be used in test mode. ``spi_sck`` is replaced by ``clk``, and
``spi_cs_n`` neither starts nor ends a transfer. When test mode is entered in capture, a
transfer in progress, or a new one if ``spi_cs_n`` was high, runs to its end on ``clk`` with
the data on ``spi_mosi``. It can issue one register request and drive ``spi_miso``. With
``spi_mosi`` held low from the entry, a new transfer is a read of ``ID``, which has no side
effect. After ``rst_n`` has been low in test mode, the target stays idle until ``test_mode``
is 0 and ``spi_cs_n`` has been high.


TDM ports
---------

Frame format
~~~~~~~~~~~~

The codec, link and host ports share one frame format. A frame is 128 bit clocks long and
holds 8 slots of 16 bits, most significant bit first, with no gaps. The frame sync is high
for exactly one bit period. The bit sampled on the same rising edge as ``fsync`` = 1 is bit
15 of slot 0. Counting that bit as bit 0 of the frame, frame bit ``b`` (0 to 127) is bit
``15 - (b mod 16)`` of slot ``floor(b / 16)``.

A receiver ignores its data until it has sampled a frame sync. A missing frame sync is
bridged, and every port goes on with 128-bit frames. A frame sync sampled at any other
position restarts the frame at that position. Neither is counted anywhere. Slots that
carry nothing are ignored on input and sent as 0 on output.

Bit timing
~~~~~~~~~~

The far end changes data and frame sync after a rising edge of the bit clock, and we sample
them on the next rising edge, one full bit period later. Our own serial outputs change
after a rising edge and the host samples them on the next one. The budgets below count
from the launching rising edge at the pad, at the nominal bit rate.

======================  ============================================================
item                    value
======================  ============================================================
codec input delay       0 to 110 ns after the rising edge of ``codec_bclk``
link input delay        0 to 122 ns after the rising edge of ``link_bclk``
host input delay        0 to 98 ns after the rising edge of ``host_bclk``
host output             valid 98 ns before the host's sampling edge, into 10 pF, and
                        held until after that edge
======================  ============================================================

The testbench may run the serial clocks four times faster than nominal. The delays above
then do not fit a bit period, and the bench only needs to change its data after the
rising edge and before the next one.

Receivers
~~~~~~~~~

==========  ====================  ========================  ===========================
port        slot 0                slot 1                    crosses into ``clk``
==========  ====================  ========================  ===========================
codec       front microphone      rear microphone           after bit 0 of slot 1
link        contralateral front   contralateral rear        after bit 0 of slot 1
host        receiver reference    ignored                   after bit 0 of slot 0
==========  ====================  ========================  ===========================

Each receiver hands its samples to the core once a frame, as one unit. The codec and link
pairs are never split across frames. A codec or link frame whose slot 1 has not been
received completely (frame sync moved, or the port reset) delivers nothing.

The codec is the timebase. Block ``n`` is made of codec pairs ``16n`` to ``16n + 15``,
counted from the first pair that crosses after the memory clear that follows a reset of
the core. The block starts when its 16th pair has crossed (the block event), 3 to 4 core
cycles after the last bit is sampled.

Codec pairs go into an input buffer of 32 pairs, and link frames and reference samples into
input buffers of 32 frames each. At every block event the link and reference buffers each
hand 16 consecutive frames to the block, starting at their read pointer, and the read pointer
then advances by exactly 16. The model takes link frame ``i`` and reference sample ``i``
together with codec pair ``i``. This alignment holds when each of them crosses into the core
after codec pair ``i - 1`` and before codec pair ``i``, which the testbench gets by starting
the link and host frames a few bit periods before the codec frame, at equal rates.

Host transmitter
~~~~~~~~~~~~~~~~

The transmitter keeps its own 128-bit frame counter locked to ``host_fsync``. It launches
bit 15 of slot 0 on the rising edge before the one on which the host samples
``host_fsync`` high, so the host samples our slot 0 most significant bit together with its
frame sync. The position is predicted from the previous frame.

====================  ========================  ========================  ============
output                slot 0                    slot 1                    slots 2 to 7
====================  ========================  ========================  ============
``host_sdout``        beamformed output ``z``   0                         0
``host_mic_sdout``    cancelled front ``e_f``   cancelled rear ``e_r``    0
====================  ========================  ========================  ============

The three outputs of one sample period (a triple) are always sent in the same frame. At
every frame the transmitter loads the next unsent triple of the current output bank into
its transmit register, on the rising edge that launches bit 15 of slot 0. Both outputs are
all zeros in these cases:

* before the first bank after a reset of the host port or the core has been published,
* until a frame sync has come 128 bits, or a whole number of frames with the syncs between
  missing, after the one before it, so the first frame that can carry data after a reset is
  the one that starts with the third frame sync.

When a frame sync comes at another position, the bit sampled with it was launched from the
old frame and is not defined. The transmitter then sends zeros for the rest of that frame
and until a frame sync has again come 128 bits, or a whole number of frames, after the one
before it. No triple is taken from the bank in those frames and no slip is counted.

Sample slips
~~~~~~~~~~~~

The serial clocks drift against each other, so frames of the link and the host arrive
slightly faster or slower than codec pairs. Slips are resolved per whole frame and counted.

Link and reference input. At each block event the buffer's fill level ``F`` (frames written
and not yet read) is checked before the block takes its frames:

=============  ===================================================  ==============
fill level     action                                               count
=============  ===================================================  ==============
F < 16         read pointer steps back one frame (a frame repeats)  +1
16 <= F <= 18  none                                                 none
18 < F < 32    read pointer steps forward one frame (a frame is     +1
               dropped)
F >= 32        the block takes the 16 newest frames                 +1
=============  ===================================================  ==============

``F`` counts the frames that crossed before the cycle of the block event. A frame that
crosses in that cycle belongs to the next block. ``F`` is held between -64 and 63, so a
longer run of frames without a block event still counts as ``F`` >= 32. After ``F`` has been
held at -64, which frames a block takes from that port is not specified until ``F`` has
again reached 32 or more.

The check is made at every block event, also at one that is dropped for overrun. A block
in which no frame arrived since the previous block event (a stopped bit clock) takes zeros
and counts one slip, unless it is the first block after the buffer's crossing leaves reset.
A gap of several blocks therefore counts one slip for each block. That first block, and
the first block that finds frames after one without, take the 16 newest frames without
counting a slip. Link slips are counted in ``SLIP_LINK`` and reference slips in
``SLIP_REF``.

A gap in the codec stream (a codec reset or a stopped codec bit clock) with the link or host
running leaves ``F`` at 32 or more at the next block event, because no block events come
during the gap. With ``F`` at 16 at the event before, a codec reset after pair ``j`` of a
block that loses ``L`` frames gives ``F`` = ``j`` + ``L`` + 17 at the restarted block's
event, so every reset with ``j`` + ``L`` >= 15 and every gap of a whole block ends in the last
row. The block after the gap then takes the newest frames, and the next one finds ``F`` at 16
again.

Frames read as 0. A link or reference sample is read from the buffer only while its frame is,
at the block event, one of the last 32 written and written after the core end of the port's
crossing last left reset. Every other sample of a block reads as 0, even where the buffer
still holds an older frame. The link crossing is reset by ``SOFT_RESET.LINK``, the reference
crossing by ``SOFT_RESET.HOST``, and both by ``SOFT_RESET.CORE`` and ``rst_n``.
``STATUS.LINK_RST`` and ``STATUS.HOST_RST`` are 1 while their crossing is in reset. This has
two consequences:

* a block whose event comes while the crossing is in reset takes 16 zeros from that port,
  and counts no slip,
* the first block after the release takes the 16 newest positions, and when only ``k``
  frames have crossed since the release, its samples 0 to ``15 - k`` are 0.

The rule is applied at the block event. The block reads the buffer later (from about 9 core
cycles after the event, for at least 15 cycles, and later still after a wait in an
overrun), but which of its frames are read and which are 0 is fixed at the event for all
three signals. A crossing reset that comes after the event therefore leaves that block
whole, even when its reads come after the release, and the contralateral front and rear
always come from the same frames or are both 0. After a core reset the crossings leave reset
long before the memory clear ends, and frames that cross during the clear are kept for
block 0.

Output. The core writes the 16 triples of a block into one of two banks and then publishes
the bank to the host port. A new bank never waits, because a wait of one frame would always
exceed the latency bound.

* When a newer bank has been published, the transmitter switches to it at the next frame
  and starts at its sample 0. The publication crosses into ``host_bclk`` through a
  synchronizer, so a frame loaded on the fourth rising edge of ``host_bclk`` after the
  publication or later carries the new bank, and one loaded on the third edge may.
* This also holds when several banks were published while ``host_bclk`` was stopped or the
  frame syncs were moved. The newest bank starts at its sample 0 no later than the first
  frame that starts three or more host bit clock edges after the restart, or the first that
  can carry data again, and the rest of that bank follows in order. A frame that starts on
  the first or second edge after a restart is the exception. It can instead carry sample 0 of
  an older bank that was published before the restart and not yet sent, or the next triple of
  the bank being sent, and the next frame then starts the newest bank.
* A switch that drops unsent triples of the old bank counts one slip.
* When all 16 triples have been sent and no newer bank is there, the last triple is sent
  again. Every repeated frame counts one slip.
* The three outputs always slip together. Output slips are counted in ``SLIP_OUT``.

Every counted slip of any kind sets ``IRQ_STATUS.SLIP``.


SPI target
----------

The SPI target works in mode 0 (clock idle low, data sampled on the rising edge), most
significant bit first. A transfer starts when ``spi_cs_n`` falls and ends when it rises.
Rising edges of ``spi_sck`` are counted from 1 within a transfer.

==================  ============================================================
transfer            rising edges
==================  ============================================================
write               1 to 8 command, 9 to 24 data bits 15 to 0 on ``spi_mosi``
read                1 to 8 command, 9 to 16 dummy byte, 17 to 32 data bits 15 to
                    0 on ``spi_miso``
==================  ============================================================

The command byte is bit 7 = 1 for a write or 0 for a read, and bits 6 to 0 are the
register address.

* A write takes effect after rising edge 24. A transfer in which ``spi_cs_n`` rises before
  edge 24 writes nothing.
* A read is issued to the registers after rising edge 8, and the data is taken from them at
  rising edge 16, so the dummy byte gives 400 ns (46 core cycles at 20 MHz) for the request
  to cross to the core and the data back. ``spi_mosi`` is ignored during the dummy byte and
  the data bits.
* Read data bit ``i`` is launched on rising edge ``31 - i`` and sampled by the controller on
  rising edge ``32 - i``. At all other times in operation ``spi_miso`` is driven low.
* Clocks after a complete transfer are ignored.
* A read of ``WEIGHT_IM`` has its side effect (see below) once it has been issued, even if
  the transfer is cut short. No other read has a side effect.

======================  ==============================================================
item                    value
======================  ==============================================================
``spi_sck``             at most 20 MHz, low between transfers
``spi_mosi``            launched by the controller on the falling edge, valid at most
                        20 ns after it
``spi_cs_n``            changes only while ``spi_sck`` is low, at least half a period
                        from a rising edge, and stays high for at least 100 ns between
                        transfers
``spi_miso``            launched on the rising edge one bit ahead, valid 25 ns before
                        the controller's sampling edge
======================  ==============================================================

Transfers take effect in the order they are sent. A write has reached the registers before
the next transfer can issue a request.


Registers
---------

Registers are 16 bits wide at 7-bit addresses. Addresses not listed read 0 and ignore
writes. Only ``rst_n`` resets the registers, except for the counters that are held at zero
during a soft reset as listed in `Resets`_.

=======  ===================  ======  ==========  ================================================
addr     name                 access  reset       bits
=======  ===================  ======  ==========  ================================================
0x00     ``ID``               RO      0xCA1F      15:0 chip identifier
0x01     ``CTRL``             RW      0x0001      0 ``ADAPT``
0x02     ``SOFT_RESET``       RW      0x0000      0 ``CODEC``, 1 ``LINK``, 2 ``HOST``, 3 ``CORE``
0x03     ``STATUS``           RO      see below   0 ``CODEC_RST``, 1 ``LINK_RST``, 2 ``HOST_RST``,
                                                  3 ``CORE_RST``, 4 ``COMMIT_PENDING``, 5 ``BUSY``
0x04     ``IRQ_STATUS``       RW1C    0x0000      0 ``COMMIT_DONE``, 1 ``OVERRUN``, 2 ``SLIP``,
                                                  3 ``WEIGHT_REFUSED``
0x05     ``IRQ_ENABLE``       RW      0x0000      same bits as ``IRQ_STATUS``
0x06     ``MU_FRONT``         RW      0x0400      15:0 step size of the front path
0x07     ``MU_REAR``          RW      0x0400      15:0 step size of the rear path
0x08     ``DELTA``            RW      0x0010      15:0 regularization of the power normalization
0x09     ``WEIGHT_ADDR``      RW      0x0000      6:0 weight index
0x0A     ``WEIGHT_RE``        RW      none        15:0 real part of a shadow weight, Q2.14
0x0B     ``WEIGHT_IM``        RW      none        15:0 imaginary part of a shadow weight, Q2.14
0x0C     ``COMMIT``           RW      0x0000      0 commit request, reads 1 while pending
0x0D     ``LATENCY``          RO      0x0000      15:0 core cycles, last block
0x0E     ``BLOCK_CYCLES``     RO      0x0000      15:0 core cycles, last block
0x0F     ``BLOCK_COUNT``      RO      0x0000      15:0 blocks processed, modulo 2^16
0x10     ``SLIP_LINK``        RO      0x0000      15:0 link slips, saturating
0x11     ``SLIP_REF``         RO      0x0000      15:0 reference slips, saturating
0x12     ``SLIP_OUT``         RO      0x0000      15:0 output slips, saturating
0x13     ``OVERRUN_COUNT``    RO      0x0000      15:0 blocks that waited or were dropped,
                                                  saturating
=======  ===================  ======  ==========  ================================================

Unused bits read 0 and ignore writes.

``CTRL.ADAPT``
   With 1 the coefficient update and the predictor fit run every block. With 0 the models
   and predictors are frozen and the filter, subtraction and beamformer still run.

   Only three steps follow the bit: the coefficient writes, Levinson-Durbin and the store of
   the predictors. Everything else runs in every block. The raw receiver spectrum is stored
   for the filter. The prewhitened receiver spectra are stored for the update, and the bin
   power is smoothed with them. Both error windows and their autocorrelations move. The
   first adapted block after a freeze therefore works on the last 24 prewhitened spectra,
   the present bin power and the autocorrelation of the last 512 samples.

   A block with ``ADAPT`` = 0 keeps ``STATUS.BUSY`` at 1 until its bin power and step and its
   autocorrelations are done, and ``BLOCK_CYCLES`` reads 3,679 for it (see ``BLOCK_CYCLES``).

   The bit is sampled once, when a block is taken from the input buffer, and holds for the
   whole block in the lanes and in the prediction-error unit alike.

``SOFT_RESET``
   A 1 holds its domain in reset until the bit is written 0. The effect of each bit is given
   in `Resets`_.

``STATUS``
   Bits 0 to 2 are 1 while the core end of that port's crossing is in reset. Bit 3 is 1
   while the processing core is in reset and until the memory clear that follows has
   finished. ``COMMIT_PENDING`` is 1 from a commit request until the copy has finished.
   ``BUSY`` is 1 while a block is processed, from two core cycles after its block event until
   its update and predictor fit have finished (with ``ADAPT`` = 0, until its bin power and its
   autocorrelations are done). A block that waited for the one before starts one core cycle
   after that block ends, so ``BUSY`` is 0 for that one cycle.

``MU_FRONT``, ``MU_REAR``, ``DELTA``
   The step of each bin is ``mu / (P + delta)``, where ``P`` is the smoothed power of the
   prewhitened receiver spectrum in that bin, with 2^28 standing for 1.0. ``MU_FRONT`` and
   ``MU_REAR`` are Q1.15, and values from 0x8000 up act as 0x7FFF. ``DELTA`` is added to the
   bin power as ``DELTA`` x 2^8, so one step of ``DELTA`` is 2^-20.

   The step is normalized by the power of one partition but applied to all 24, so large
   values make the update unstable. In the model, with the receiver's noise fed back to
   the microphones through a fixed path of 256 taps, the update is stable for ``MU_FRONT``
   and ``MU_REAR`` up to 0x0800, with the error 14 to 17 dB below the microphone after 400
   blocks for 0x0200 to 0x0600. 0x0900 converges slowly and fails with a path that fills
   all 384 taps, and from 0x0A00 up the error ends 10 to 21 dB above the microphone.
   ``DELTA`` = 0 and 0x0010 give the same range (``runs/model-1.rst``).

   The three are sampled once, when a block is taken from the input buffer, and hold for the
   whole of that block's update.

``WEIGHT_ADDR``
   The weight index ``w = 17 j + k`` selects bin ``k`` (0 to 16) of beamformer input ``j``
   (0 cancelled front, 1 cancelled rear, 2 contralateral front, 3 contralateral rear).
   Valid indexes are 0 to 67. Larger values up to 127 can be written, and accesses to
   them read 0 and write nothing.

``WEIGHT_RE``, ``WEIGHT_IM``
   A write of ``WEIGHT_RE`` only holds the value. A write of ``WEIGHT_IM`` writes the held
   real part and this imaginary part into the shadow set at ``WEIGHT_ADDR``. Reads return
   the shadow set. Every read or write of ``WEIGHT_IM`` increments ``WEIGHT_ADDR``, which
   wraps from 127 to 0, so a set is written as 68 pairs after one address write. The
   increment also happens when the write is refused or the index is above 67. Only writes
   to indexes 0 to 67 can be refused and flagged.

``COMMIT``
   Writing 1 to bit 0 requests a copy of the shadow set into the active set when the next
   block starts. Writing 0 has no effect. The bit reads 1 until the copy has finished, then
   ``IRQ_STATUS.COMMIT_DONE`` is set. The copy starts with the block and ends about 85 core
   cycles later. The block's filter waits for the end of the copy, so the whole block uses
   the new set.

``LATENCY``
   Core cycles from the block event of the last processed block to the publication of its
   output bank to the host port, including any wait for the block before. This leaves out
   the codec crossing before it and the host crossing after it, which are given in
   `Block timing and latency`_. For a block that did not wait it reads 750 to 755 in
   operation, at any bit rate up to four times nominal.

   The range comes from the two groups of auxiliary memory reads on the output path, which
   have no slack: the reference and contralateral front words after the take (10 reads) and
   the codec pairs before the subtraction (16 reads), about 510 cycles apart. Each cycle
   that another request takes from them moves the publication by one cycle. Only two kinds
   of request go ahead of these reads:

   * a register weight access, at most one per SPI transfer, and two transfers issue theirs
     at least 500 ns (57 core cycles) apart, so at most one falls into each group,
   * the input buffers' own frame writes, one cycle for a reference frame and two for a link
     frame. Frames of one port come at least 900 core cycles apart, so each port's write
     falls into at most one of the two groups. The block's last codec pair is written
     before the first group and the next one comes after the second.

   Output triples are written only at the end of the block's output path, and the
   transmitter's reads wait for the block's reads. With none of these requests
   ``LATENCY`` is 750, and with all of them 750 + 2 + 1 + 2 = 755.

``BLOCK_CYCLES``
   Core cycles for which the last processed block kept ``STATUS.BUSY`` at 1, from its start
   to its end as given under ``STATUS``. A wait for the block before is not counted. The
   prediction-error unit decides the figure, with its fit when ``ADAPT`` = 1 and with its
   autocorrelations when ``ADAPT`` = 0. Without other traffic at the auxiliary memory it is
   6,859 with ``ADAPT`` = 1 and 3,679 with ``ADAPT`` = 0. Two things move it:

   * every cycle in which a request of higher priority holds the prediction-error unit off
     the auxiliary memory adds one cycle (`Concurrent requests`_),
   * with ``ADAPT`` = 1, each reflection coefficient that the divider's limit clamps shortens
     the fit by 16 cycles. There are 40 coefficients a block.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. It is a level and
stays high until the host clears the bit by writing 1 to it. When a clear and a new event
of the same bit meet in one cycle, the event wins and the bit stays set.

=====================  ====================================================================
bit                    set when
=====================  ====================================================================
``COMMIT_DONE``        the active set has been copied from the shadow set
``OVERRUN``            a block event arrives while the previous block is still being
                       processed
``SLIP``               a link, reference or output slip is counted
``WEIGHT_REFUSED``     a shadow weight write is refused
=====================  ====================================================================


Beamformer weights
------------------

For every bin ``k`` from 0 to 16 the beamformer forms
``Z[k] = sum over j of conj(W_j[k]) S_j[k]``, where ``S_j`` are the 32-point transforms of
the four inputs and ``W_j`` the active weights. The output is the last 16 samples of the
inverse transform of ``Z`` (overlap-save). This is a linear filter only when, for every
input, ``conj(W_j)`` is the 32-point transform of a real causal FIR ``h_j`` of at most 17
taps (taps 0 to 16). The host therefore writes the conjugate of that transform:

``W_j[k] = sum over t = 0..16 of h_j[t] exp(+2 pi i k t / 32)``

Weights that follow the plain FIR rule instead (``W_j`` equal to the transform) give the
time-reversed filter, which wraps around the 32-sample window. Weights outside the rule
alias, and the output is then not specified beyond being bit-exact with the model. Each
part must fit Q2.14. The imaginary parts of bins 0 and 16 are 0 for a real FIR.

As an example, take a one-sample delay of the cancelled front microphone, with the other three inputs
off. Here ``h_0[1] = 1`` and every other tap is 0, so ``W_0[k] = cos(pi k / 16) + i sin(pi
k / 16)`` and ``W_1 = W_2 = W_3 = 0``. Then ``z[t]`` is ``e_f[t - 1]`` to within the
rounding of the transforms, and output sample 0 of block ``n`` is close to cancelled front
sample 15 of block ``n - 1``. With ``ADAPT`` = 0 and random inputs of 12 to 16 bits the
model differs by up to 22 LSB in 240,000 blocks, and by more than 10 LSB in 0.7% of samples
(``runs/model-1.rst``). That is the largest difference seen, not a bound. Rounded to Q2.14
(round half up) the weights at indexes 0 to 16 are:

===  =======  =======  ===  =======  =======  ===  =======  =======
k    re       im       k    re       im       k    re       im
===  =======  =======  ===  =======  =======  ===  =======  =======
0    0x4000   0x0000   6    0x187E   0x3B21   12   0xD2BF   0x2D41
1    0x3EC5   0x0C7C   7    0x0C7C   0x3EC5   13   0xCAC9   0x238E
2    0x3B21   0x187E   8    0x0000   0x4000   14   0xC4DF   0x187E
3    0x3537   0x238E   9    0xF384   0x3EC5   15   0xC13B   0x0C7C
4    0x2D41   0x2D41   10   0xE782   0x3B21   16   0xC000   0x0000
5    0x238E   0x3537   11   0xDC72   0x3537
===  =======  =======  ===  =======  =======  ===  =======  =======

Indexes 17 to 67 are written 0. With the sign of the imaginary parts reversed, the same
set would move the newest output sample to the oldest input sample of the window.

A set is loaded as follows:

#. wait until ``STATUS.COMMIT_PENDING`` and ``STATUS.CORE_RST`` are 0,
#. write ``WEIGHT_ADDR`` = 0,
#. write ``WEIGHT_RE`` and then ``WEIGHT_IM`` for each of the 68 weights in index order,
#. write ``COMMIT`` = 1 and wait for ``COMMIT_DONE``.

If ``WEIGHT_REFUSED`` is set during the writes, the host rewrites ``WEIGHT_ADDR`` and
repeats the refused pairs, because the address has moved on.

A full set takes 138 writes, about 180 us at 20 MHz, against a block of 500 us. Every block
uses exactly one whole active set.


Block timing and latency
------------------------

Let ``t_c`` be the rising edge of ``codec_bclk`` on which bit 0 of slot 1 of a block's last
codec frame is sampled. The block's sample 0 must be in the host transmit register at most
1,024 core cycles (8.889 us) later. Since the register is loaded once a frame, the bound is
checked against the host's frame schedule:

* every host frame whose transmit register is loaded later than ``t_c`` + 1,024 core cycles
  carries output of that block or of a later one,
* the first host frame that carries output of the block carries its sample 0.

The load is on the rising edge of ``host_bclk`` one bit period before the edge on which
the host samples ``host_fsync`` high. A host frame that is loaded earlier may already carry
the block. The bound holds at the nominal bit rate and with the serial clocks four times
fast.

Inside the chip the bound is shared between the codec crossing, the processing up to the
publication of the bank, and the host crossing, which is given under `Sample slips`_
(Output). ``LATENCY`` must not exceed 880 core cycles. The plan derives this share.

A block's processing (``BLOCK_CYCLES``) must end within 14,400 core cycles, the block period
with the serial clocks four times fast. At the nominal rate the block period is 57,600
cycles.

Overrun. A block event that arrives while the previous block is still being processed
(``STATUS.BUSY`` = 1) waits and starts as soon as that block has ended. It counts one
overrun. A further block event that arrives while one is already waiting is dropped and
counts one overrun. Both set ``IRQ_STATUS.OVERRUN`` and increment ``OVERRUN_COUNT``. The
filter of a block never starts before the update of the previous block has finished. A
block that waited can miss the latency bound, and a dropped block publishes no bank, so the
transmitter repeats the last triple and counts output slips. Overrun never happens at the
specified rates, and three outcomes of it are not specified:

* the outputs of a block that waited more than one block period, because the pairs of the
  next block overwrite its first pairs in the 32-pair codec buffer,
* the link or reference samples of a block that waited while 15 or more frames of that port
  crossed, because these can replace the block's oldest frames in the 32-frame buffer,
* the host frames sent while two banks are published less than one host frame apart,
  because the core can refill the bank that is being sent.


Concurrent requests
-------------------

The active weight set is kept in the lanes' coefficient banks, where the commit copies it,
and the shadow set in the auxiliary memory. Register weight accesses therefore never meet
the beamformer pass. The auxiliary memory also holds the input buffers and the two output
banks. It serves one request a cycle, in this order:

#. the memory clear, in its first 256 cycles,
#. register weight accesses,
#. output triples written by the core into the host port's banks,
#. the input buffers (frame writes ahead of block reads),
#. the next triple for the host transmitter,
#. the commit copy,
#. the prediction-error unit.

A register weight access is answered two core cycles after the registers issue it, in every
state (during the memory clear with 0, or refused), well within the dummy byte of an SPI
read. The other users wait, the prediction-error unit longest, and the ports do not show it.
No frame, triple or weight is lost and the output frames are the same. ``BLOCK_CYCLES``
moves by the cycles that the prediction-error unit waits, and ``LATENCY`` within the range
given for it under `Registers`_.
Where two requests can meet on one address or resource, the outcome is as follows.

==============================================  =================================================
requests                                        outcome
==============================================  =================================================
weight read or write during the beamformer      No shared resource. The beamformer uses the
pass                                            active set, and the access goes to the shadow
                                                set.
weight read during the commit copy              Served first, with the shadow value. The copy
                                                waits a cycle.
weight access meeting a frame write or an       Served first. The frame or triple waits a cycle
output triple                                   and is not lost.
frame crossing during the memory clear          Codec pairs are not counted. Link and
                                                reference frames are kept and can be read by
                                                block 0.
weight write while a commit is pending          Refused. The shadow set is unchanged and
or being copied                                 ``IRQ_STATUS.WEIGHT_REFUSED`` is set.
weight write while ``STATUS.CORE_RST`` = 1      Refused and flagged in the same way.
weight read while a commit is pending           Served with the shadow value.
weight read while ``STATUS.CORE_RST`` = 1       Returns 0.
commit request meeting a block start            The copy is made at this block or at the next
                                                one. The order is free. Every block uses one
                                                whole set.
commit request while one is pending             No further effect.
setting written while ``STATUS.BUSY`` = 1       ``ADAPT``, ``MU_FRONT``, ``MU_REAR`` and
                                                ``DELTA`` take effect at the next block.
setting written within two core cycles after a  The setting acts in that block or in the next
block event                                     one. The order is free. Every block uses one
                                                value throughout.
register access during any soft reset           Served normally. The SPI target and the
                                                registers are reset only by ``rst_n``.
``rst_n`` released during a transfer            The rest of the transfer is ignored. The SPI
                                                target starts again after ``spi_cs_n`` has been
                                                seen high.
==============================================  =================================================

Slips, overrun and a clear of ``IRQ_STATUS`` against a new event are given above.


Resets
------

``rst_n`` resets the whole chip. The four soft resets each hold one domain. The core
domain contains the sequencer, the prediction-error unit, the lanes, the transform buffer,
the subtractor, the beamformer and the input buffers. A reset of the core also resets the
three serial ports and both ends of their crossings. The registers and the SPI target are
reset only by ``rst_n``. In test mode every reset follows ``rst_n`` and the soft resets are
masked (`Test mode`_).

Every reset asserts at once. A port end is released on the second rising edge of its bit
clock after ``rst_n`` and every soft reset bit that holds it have gone, and the core end of
its crossing two core cycles later. The processing core is released on the fourth core
clock edge in the same way. A port whose bit clock is stopped stays in reset, and its
``STATUS`` bit stays 1. The processing core never waits for a port. A crossing in reset
delivers nothing, so link and reference samples read as 0, and without codec pairs there
are no blocks.

After ``rst_n`` and after a core reset, the sequencer writes zeros into all eight memories
(512 core cycles) before the first block. This clears the adaptive filter models, the
stored spectra, the predictors, the bin power, both weight sets, the input buffers and the
output banks.

=============  =================================  ==============================  ==============================
reset          clears                             keeps                           other domains see
=============  =================================  ==============================  ==============================
``rst_n``      everything, then the memories      nothing                         all in reset
``CORE``       core domain, all three ports and   registers, SPI target           outputs 0, ``STATUS`` bits 0
               their crossings, every memory                                      to 3 set, weight writes
                                                                                  refused
``CODEC``      codec receiver, its crossing and   the core, the other ports, the  no block events, the host
               the pairs of the block in          block being processed and a     port repeats its last triple
               progress                           block waiting in an overrun     and counts slips, the next
                                                                                  block resynchronizes the
                                                                                  link and reference buffers
                                                                                  (`Sample slips`_)
``LINK``       link receiver and its crossing,    everything else                 blocks take 0 for the
               frames already buffered, for                                       contralateral pair
               blocks whose event comes later
``HOST``       host receiver, transmitter and     everything else                 blocks take 0 for the
               their crossings, reference frames                                  reference, banks published
               already buffered (for blocks                                       meanwhile are lost
               whose event comes later), the
               published banks
=============  =================================  ==============================  ==============================

The counters are held at zero while the domain they count for is in reset:

=================================  ===============================================================
counter                            held at zero while
=================================  ===============================================================
``SLIP_LINK``                      ``STATUS.LINK_RST`` or ``STATUS.CORE_RST`` is 1
``SLIP_REF``, ``SLIP_OUT``         ``STATUS.HOST_RST`` or ``STATUS.CORE_RST`` is 1
``BLOCK_COUNT``,                   ``STATUS.CORE_RST`` is 1
``OVERRUN_COUNT``
=================================  ===============================================================

``IRQ_STATUS``, ``IRQ_ENABLE`` and every setting are kept through the soft resets.

The first access after each reset ends is defined as follows.

=============  ===========================================================================
reset          first access after release
=============  ===========================================================================
``rst_n``      A transfer is served, and may be a write, once ``spi_cs_n`` has been high
               for at least 100 ns after the release before it falls. A transfer that was
               running at the release is ignored to its end. Registers read their reset
               values. Weight writes are refused until ``STATUS.CORE_RST`` is 0.
``CORE``       ``STATUS.CORE_RST`` stays 1 until the memory clear has finished. The first
               codec pair to cross after that is pair 0 of block 0. ``LATENCY`` and
               ``BLOCK_CYCLES`` read 0 from the reset until the first block has set them.
               A pending commit is cancelled without ``COMMIT_DONE``, and a commit written
               while the core is held in reset is lost. A commit written during the memory clear
               stays pending and is copied at block 0.
``CODEC``      A frame sync sampled on the first rising edge after the port end's release
               starts a frame. The pairs that follow make up the block that was in
               progress, from its first pair.
``LINK``       As for the codec. The first block whose event comes after the crossing's
               release takes the 16 newest positions and reads only frames written after
               the release (`Sample slips`_). A block whose event came before the reset
               reads its frames as they were at the event.
``HOST``       As for the link on receive. The transmitter sends zeros until a frame
               sync has come 128 bits, or a whole number of frames with the syncs between
               missing, after the one before it and a new bank has been published.
=============  ===========================================================================

One outcome of a host reset is not specified. When the core end of the host crossing leaves
reset while a block is being written to the host port (the last 30 core cycles before its
publication), sample 0 of that block may be sent as 0, and a triple of that block that the
memory refused while the core end was in reset keeps the value of an older block.
