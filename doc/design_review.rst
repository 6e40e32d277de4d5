Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases through the
plan and reported the faults they could show. Every finding below held, and the plan was
fixed as the table says. Rows R1 to R11 come from the first review and S1 to S6 from the
second.

A result stays open until the run that covers it has been seen to pass. Testbench runs are
named by their ``test=`` argument. Layout runs are named by what they check. The results
below come from route-6 (``runs/route-6.rst``), the frozen RTL of f00576d through the
committed flow, and its whole sign-off run, which gave SIGNOFF PASS. In that run all eleven
testbench runs passed on the RTL (18 of 18 bench items, ``LATENCY`` = 750 and
``BLOCK_CYCLES`` = 6,859) and on the synthesized and final netlists from three random starts
and from all ones (gatesim, 22 of 22 items). The checks of the case generator
(``model/gen_cases.py --check-only``) pass in CI. The four-state reset check in
``tests/xcheck`` passes in CI on the RTL and the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 13 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Slot 1 of a link frame ends 450 core cycles after slot 0. With the block event
       between them, a block took contralateral front samples from one frame and rear
       samples from the frame before, with no slip counted.
     - high
     - Codec and link receivers hand over one front and rear pair a frame, after slot 1.
       Blocks take whole frames and slips are counted per frame.
     - ``test=sustained``, whose phases put a block event between slot 0 and slot 1 of a
       link frame
     - passed
   * - R2
     - Keeping the last 16 samples of a 32-point inverse transform is a linear filter only
       if each weight set's impulse response is zero in taps 17 to 31. A half-sample delay
       wrapped 8.2% of its energy into the output.
     - medium
     - Weights must come from a real FIR of at most 17 taps, and the model and testbench
       use only such sets. Projection on chip was not taken, to keep the lanes free.
     - the tap-rule check of every weight set in ``model/gen_cases.py``
     - passed
   * - R3
     - A full weight set takes at least 136 SPI writes (163 us) against a 500 us block, so
       a block could use a half-written set.
     - medium
     - Shadow and active sets, with a commit that copies at the next block start, reads
       pending until then and raises the interrupt.
     - ``test=weights``, with a set written across a block event and a commit meeting a
       block event
     - passed
   * - R4
     - A block period at four-times serial clocks is 14,400 cycles against about 1,500 to
       2,900 of work, so a broken or deadlocking interlock would pass every planned run.
     - medium
     - An assertion in every run that the filter never reads a coefficient with an update
       pending, a directed run with blocks faster than they can be processed, and a stated
       overrun rule.
     - the interlock assertion in ``u_seq`` in every run, ``test=overrun``
     - passed
   * - R5
     - A reset synchronizer on ``spi_sck`` only releases on the first two edges of the
       first transfer after ``rst_n``, which lose command bits 7 and 6.
     - high
     - The SPI target has no synchronizer. ``rst_n`` alone clears its transfer state and
       parks its edge count. A start flag is set while ``spi_cs_n`` is high, and the first
       rising edge of ``spi_sck`` after it restarts the edge count.
     - ``test=registers`` and ``test=port_resets``, each with a write as the first
       transfer after ``rst_n``
     - passed
   * - R6
     - A codec reset after an odd number of frames flipped the port's toggle, and the core
       took the cleared holding register as a new pair. A host reset left the core's write
       pointer ahead, so stale samples were sent.
     - high
     - Every soft reset acts on both ends of its crossings, the core end is released only
       after the port end, and a status bit shows each domain in reset.
     - ``test=port_resets``, with each soft reset at each toggle phase and during output,
       and ``test=framing``, with a host reset after an odd number of banks
     - passed
   * - R7
     - In scan shift the reset synchronizers and soft-reset bits are scan flops driving
       asynchronous resets, so shifted data cleared domains and broke the chains.
     - high
     - In ``test_mode`` every reset synchronizer passes its input, so every domain's reset
       follows ``rst_n`` from the pad. The soft resets are masked ahead of their
       synchronizers, ``spi_cs_n`` sets nothing in the SPI target, and ``rst_n`` is held
       high in shift.
     - ``test=test_mode``, which processes a block in capture with the ports held in soft
       reset, and the scan shift simulation through every chain (``make scan-shift``)
     - passed; the four chains of route-6 shift without a wrong bit
   * - R8
     - Gate-level runs start from random memory. The sliding autocorrelation never forgets
       a wrong start, and a core reset during an update left the slot index inconsistent
       with the stored spectra.
     - high
     - The sequencer clears all eight memories (512 cycles) after ``rst_n`` and after a
       core reset, and the predictor fit floors the prediction error power.
     - gate-level runs from random memory (sign-off's gatesim), ``test=core_reset`` with a
       core reset during an update
     - passed (route-6)
   * - R9
     - A register read of a weight has only a few tens of core cycles, while the
       beamformer reads the weight memory for 34 cycles in a row.
     - medium
     - The commit copies the active set into the lanes' coefficient banks, so the
       beamformer pass no longer reads the weight memory. Register weight accesses have
       priority there over every other user but the memory clear.
     - ``test=weights``, with weight reads across the beamformer passes
     - passed
   * - R10
     - Launched on the falling edge and sampled on the rising edge, the link's 122 ns
       input delay left 0.07 ns for pad, routing, setup and uncertainty.
     - high
     - Every TDM port launches after a rising edge and samples on the next one, a full
       period later, with hold delay at the input pads.
     - timing of the link inputs at the slow corner: placed (place-12), and sign-off's
       slack check on the routed and extracted route-2, all 36 items
     - passed in the whole sign-off run of route-6, with the budgets counted from the
       ``link_bclk`` pad
   * - R11
     - The plan took the depth-dependent part of the macros' clock-to-output time as their
       clock delay. Seven clock pins would have sat 0.67 to 1.87 ns from the flip-flops
       while the skew script passed.
     - medium
     - A macro's internal clock delay is its address hold time at the reference slew
       (0.85, 0.52 and 0.34 ns at slow, typical and fast), the same for all eight. The
       macro branch of the tree clocks them ahead by that.
     - the clock tree check (``make check-clock-tree``) at every corner on the filled
       route-6 database: skew 0.195, 0.114 and 0.086 ns with the macros' delay counted
     - passed; sign-off's own skew figure (0.635 ns on route-6) spreads over the bit-clock
       flops and lockup latches that take ``clk`` in shift, and reads 0.221 ns over the
       functional ``clk`` flops
   * - S1
     - The beamformer takes the conjugate of each weight, so weights written by the plain
       FIR rule alias. A one-sample delay became a one-sample advance, and the newest
       output sample took the oldest input sample of the window.
     - high
     - ``conj(W)`` is the transform of the causal FIR, so the host writes the conjugate of
       that transform. The interface gives a worked example.
     - the multi-tap case against time-domain convolution in ``model/gen_cases.py``, and
       ``test=weights``
     - passed
   * - S2
     - Codec and host clocks drift, and the output had no slip rule. Queuing banks would
       break the latency bound after about 50 blocks.
     - high
     - A new bank never waits, because one frame of waiting already exceeds the bound.
       Unsent samples are dropped, the last triple repeats on underrun, the three outputs
       slip together, and every slip is counted in ``SLIP_OUT``.
     - ``test=slip``
     - passed
   * - S3
     - Taking the last 16 frames at each block start drops and repeats receiver and link
       samples again and again when their frames arrive near the block start.
     - medium
     - Each input buffer's read pointer advances by exactly 16 frames a block. It slips one
       frame only when the fill level leaves a window of more than one frame (below 16 a
       frame repeats, above 18 one is dropped).
     - ``test=slip``
     - passed
   * - S4
     - With one serial clock stopped, a core soft reset never ended, because the core waited
       for the release of every port.
     - high
     - Only the core end of each crossing waits for its port. The core releases on its
       own, and a port still in reset delivers zeros (link, reference) or no blocks
       (codec).
     - ``test=core_reset``, with the link bit clock stopped
     - passed
   * - S5
     - Host weight writes during a pending commit or during the memory clear corrupted the
       set or were lost without notice.
     - medium
     - Such writes are refused and flagged in ``IRQ_STATUS.WEIGHT_REFUSED``, and both
       states can be read in ``STATUS``.
     - ``test=registers`` (a write during the memory clear), ``test=weights`` (a write
       while the commit is pending)
     - passed
   * - S6
     - Releasing ``rst_n`` during an SPI transfer could decode the rest of it as a false
       write.
     - medium
     - ``rst_n`` clears the SPI target's arming flop, which ``spi_cs_n`` high sets again,
       and a transfer starts only while it is set. The rest of a transfer that was running
       at the release is ignored.
     - ``test=registers``, with ``rst_n`` pulsed during a write and during a read
     - passed

The first review also recomputed the following and found them sound: the memory
capacities word by word, the filter and update cycle counts, core and die area at 53%
utilization, the fit of the macro stacks in the outline, the 18 pads of the south side, the
host outputs into 10 pF, the SPI budgets, the IR drop and the hold-buffer area.

Changes after the review
------------------------

The architecture changed after both reviews, to bring the design down from the 82,965 cells
of its first synthesis, to re-fix the outline from the smaller netlist, and to make the
resets hold from a random power-up state. These changes have not had an independent review.
They need one, with the same rules as the two before, and the faults below are only those we
could name ourselves.

.. list-table::
   :header-rows: 1
   :widths: 14 36 36 14

   * - change
     - fault it could introduce
     - covered by
     - result
   * - Input buffers and output banks moved from flip-flops into ``u_aux_ram`` (words 0x40 to
       0x97), which the sequencer shares out one request a cycle.
     - A frame or output triple lost or late when the memory is refused, a block read before
       its frames are written, the next triple late so that a host frame goes out as zeros,
       or frames from before a link or host reset read after it.
     - Unit tests of the input buffers and the host port with randomly refused memory
       cycles (the host port asserts that no triple is lost), ``test=sustained``,
       ``test=slip``, ``test=port_resets``, ``test=core_reset``, ``test=overrun`` and
       ``test=framing``. The last has block 0 read six reference frames that were never
       written after ``rst_n``, and reference frames cross while a block writes its output
       bank. The first block after a link or host soft reset with fewer than 16 new frames
       is left to the input-buffer unit test, whose model applies the rule, and a frame that
       waits through the first 256 cycles of the memory clear is never provoked.
     - passed
   * - One step unit serves the three lanes, one lane and path at a time.
     - A lane or path gets another's power or reciprocal, or a power word is written back
       to the wrong bank. The unit holds the worst placed setup path.
     - Bit-exact outputs against the model in the processing-core harness (three cases at
       four times the bit rate, one at the nominal rate) and in ``test=sustained`` and
       ``test=workload``. Timing after the clock tree and routing.
     - passed; sign-off's setup slack on route-6 is +0.232 ns
   * - The active weights live in the lanes' coefficient banks, and the commit copies the
       shadow set there at a block start.
     - A block uses a half-copied set, the copy meets an update or the memory clear on a
       bank, or a weight lands at the wrong bank or offset (lane 2 has five bins).
     - The filter waits for the end of the copy. ``test=weights`` (sets written across a
       block event, a commit meeting a block event, weight reads across the beamformer
       passes) and ``test=registers`` (commits through a core reset and during the memory
       clear).
     - passed
   * - The prediction-error unit was rebuilt around one multiply-accumulate lane.
     - The prewhitened signals come 1,391 cycles after its start instead of 355, and the fit
       ends after about 6,300. A block could outlast the block period of 14,400 cycles at
       four times the rate, or the unit could be starved at the shared auxiliary memory.
     - The unit test with 30% of its memory requests refused (limits of 1,500 and 9,000
       cycles, longest seen 1,437 and 6,520), ``test=sustained`` (``BLOCK_CYCLES`` = 6,859)
       and ``test=overrun``, which measures a block and then makes blocks arrive faster.
     - passed
   * - The outline was re-fixed from synth-8: a core of 2,050.56 x 1,576.26 um, 200 um lane
       channels, a 411 um centre band, a 190 um gap for the clock trunk, the ``clk`` pad
       146 um east of the die centre and south pads at a 105 um pitch.
     - The lane channels or the centre band too full for the clock tree, hold buffers and
       repair (57% after placement), a clock tree from the off-centre pad that misses the
       insertion delay or skew, congestion beside the SRAM stacks, or setup left unmet.
     - place-11 and the floorplan check of the placed design, then the clock tree, the skew
       script, routing and static IR drop of route-6
     - passed: insertion 2.444 ns and skew 0.195 ns at slow, no router marker, global-route
       overflow of 6,632 tracks that detailed routing cleared, IR drop 0.12%
   * - Each domain's reset is the AND of a synchronizer on ``rst_n`` alone and one on its
       soft resets. The SPI target's transfer state is cleared by ``rst_n`` alone and
       restarts on a flag set while ``spi_cs_n`` is high. The prediction-error unit, the
       lanes, the step unit, the transform buffer and the beamformer keep their clocks
       running while the core is in reset. The behaviour at the pins is meant to be the same.
     - A domain released before both of its synchronizers, a crossing's core end released
       before its port end, a port read as released with its bit clock stopped, the first write after ``rst_n`` lost or a write
       decoded from a transfer cut by ``rst_n``, ``spi_miso`` high outside a read, or a
       control output unknown after reset.
     - ``test=registers`` (a write as the first transfer after ``rst_n``, ``rst_n`` pulsed
       during a write and during a read, transfers cut short or with extra clocks, and the
       port ends released on the second bit clock edge after ``rst_n`` and after their soft
       resets with the bit clocks stopped), ``test=port_resets`` (``rst_n`` in mid-traffic),
       ``test=core_reset``, ``test=test_mode``, the unit test of the SPI target and
       registers (a write that starts while ``rst_n`` is low), and the four-state reset check
       on the RTL and on a netlist. The sign-off bench starts every flip-flop at 0, and
       runs from random start states have no record.
     - passed, random start states open
