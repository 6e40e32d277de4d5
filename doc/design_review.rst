Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases through the
plan and reported the faults they could show. Every finding below held, and the plan was
fixed as the table says. Rows R1 to R11 come from the first review and S1 to S6 from the
second. A third review, of the changes made after these two, is in the last section.

A result stays open until the run that covers it has been seen to pass. Testbench runs are
named by their ``test=`` argument. Layout runs are named by what they check. The results of
the first table come from route-6 (``runs/route-6.rst``), the frozen RTL of f00576d through
the committed flow and its whole sign-off run, which gave SIGNOFF PASS with all eleven
testbench runs passing on the RTL and on the synthesized and final netlists. The closing
build route-8 (``runs/route-8.rst``), with the fixes of the last section, repeated every one
of those runs and passed, with twelve testbench runs (19 of 19 bench items on the RTL, 24 of
24 gatesim items). The checks of the case generator (``model/gen_cases.py --check-only``) and
the four-state reset check in ``tests/xcheck`` pass in CI.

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
resets hold from a random power-up state. The faults below are those we could name ourselves.
The review of these changes that came later is in the next section.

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
       restarts on a flag set while ``spi_cs_n`` is high. The gates of the prediction-error
       unit, the lanes, the step unit, the transform buffer, the beamformer and the
       subtractor are closed while the core is held in reset, and pass the two ``clk`` edges
       by which ``u_core_sync`` holds the core after its other synchronizers have released
       it. The behaviour at the pins is meant to be the same.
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
       on the RTL and on a netlist. The sign-off bench starts every flip-flop at 0. Sign-off's
       gatesim runs the bench on the synthesized netlist from three random starts and from
       all ones, and ``make random-starts`` runs ``test=workload`` and ``test=core_reset`` on
       the RTL from 12 random starts (``runs/rtl-fix-6.rst``).
     - passed on the RTL and the synthesized netlists of rtl-fix-6 and rtl-fix-7; the final
       netlist not yet run

Review of the changes after the reviews
---------------------------------------

A third review, with only the requirements, the plan and the interface, read the changes
listed above. It recomputed the block schedule (6,860 of 14,400 cycles), the latency totals
(840.4 and 777.1 cycles), the maps of ``u_aux_ram`` and ``u_win_ram``, the outline (53.06%)
and the south pad row, and found them sound. It showed the faults U1 to U3. A fresh reading of
the fixes of U1 and U2, with the same three documents, found no fault in either, and showed V1
beside them and the gaps D1 to D5 in the interface. V2 came from following D6 of that reading
into the sequencer. F1 to F6 come from reading the landed design. Each RTL change is recorded
in ``runs/rtl-fix-1.rst`` and ``runs/rtl-fix-2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 13 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - U1
     - With ``CTRL.ADAPT`` = 0 the prediction-error unit skipped its ring write and sliding
       autocorrelation, so after a freeze the autocorrelation covered a spliced window for 32
       blocks (the review expected a lasting offset; the harness showed the splice). The
       model followed the same rule.
     - high
     - The ring write and the correlation run in every block, and only Levinson-Durbin and the
       predictor store follow ``ADAPT``. The model also computes the autocorrelation directly
       and asserts that both agree.
     - ``u_pem`` harness (6 frozen blocks, 36 adapted after, each stored word against a
       direct 512-sample sum); ``test=adapt`` on the case ``freeze`` (4 frozen blocks, 33
       adapted after)
     - passed; the frozen RTL fails both
   * - U2
     - A link soft reset between a block's contralateral front and rear reads gave 16 real
       front and 16 zero rear samples. The reference reads had the same fault.
     - medium
     - The readable link and reference frames are latched at the block event and used for all
       three signals. The interface applies the rule at the block event.
     - input buffer harness (link reset between the reads and before the first);
       ``test=port_resets`` (link resets 3 and 16 cycles after the block event)
     - passed; a host reset in the same window is not run at the top level
   * - U3
     - ``LATENCY`` moved with ``u_aux_ram`` traffic in the output path's first reads, while
       the interface gave one figure.
     - low
     - The transmitter's reads go after the input buffer's, and the interface gives 750 to 755
       with its derivation.
     - every read of ``LATENCY`` in the bench is checked against 750 to 755; the latency
       case of ``test=weights`` places weight reads and frame writes in both groups of
       critical reads and checks the exact figure that the interface's rule gives
     - passed; 751 to 755 each seen as predicted, the earliest host load 779 cycles
       (``runs/cases-1.rst``)
   * - V1
     - A codec reset in a block's last frame, or a codec gap of a whole block, with the link
       and host running gave a fill level of 32 or more, and the read pointer stepped back for
       48 blocks.
     - medium
     - The fill level is a register of its own, held between -64 and 63, and from 32 the block
       takes the newest 16 frames with one slip.
     - input buffer harness, phase of codec gaps (a reset in the frame of pair 15, gaps of one
       and five blocks)
     - passed; the codec gap case of ``test=slip`` stops the codec clock for 20 frames with
       the link and host running (``runs/cases-1.rst``)
   * - V2
     - A frozen block skipped the prewhitened delay line and the bin power, so the first 23
       adapted blocks after a freeze paired partitions with slots written before it.
     - medium
     - A frozen block skips only the coefficient update.
     - case ``freeze`` in the processing-core harness and in ``test=adapt``
     - passed; the RTL before the fix gives 800 mismatches
   * - D1 to D5
     - The interface did not say that the frames a block reads are fixed at its event across a
       later reset, when a frozen block ends, where a frame crossing in the event cycle
       belongs, what the buffers do after a codec gap, or when ``ADAPT`` is sampled.
     - low
     - ``doc/interface.rst`` states each.
     - reading
     - closed
   * - F1
     - The bench's ``FIGURE latency_cycles`` carried ``LATENCY`` (block event to
       publication, 750), not the specification's latency from the capture of the block's
       last microphone bit to its first output sample in the east transmit register.
     - medium
     - The figure is now the specification's quantity, the worst over the blocks of a run, in
       ``test=sustained`` and ``test=workload``. ``LATENCY`` is printed on its own.
     - ``test=sustained`` (four times fast), ``test=workload`` (nominal); ``test=overrun``
       brackets the figure from both sides within one host bit period
     - passed: 771 and 828 cycles against 1,024
   * - F2
     - Global routing ended with 6,632 tracks of overflow, left to detailed routing.
     - medium
     - Scan chains ordered region by region (the old order added 2.3 m of wire), 2 um
       TopMetal1 straps (the via stacks closed 15.6% of Metal2 and Metal4), Metal1 cut 70%
       in the rowless halos, half-density blockages beyond the halo corners.
       ``doc/figures/congestion_before.png`` and ``congestion_after.png``.
     - groute-5 to groute-15 (``runs/groute-5.rst``) and the closing run (route-8)
     - passed: no overflow on any layer in the closing run (route-8), and a detailed route without a marker
   * - F3
     - The skew figure and the SRAM table rest on one internal clock delay for both depths.
     - low
     - Marked as estimates in the README, the plan and the table. The tree check prints the
       depth difference that the skew limit tolerates and the skew at the bound from the
       access times.
     - the tree check of the closing run
     - estimate: the skew stays within 0.6 ns for a depth difference up to 0.435 ns at slow (34% of the 1.27 ns bound) and 0.498 ns at typical, and for the whole bound at fast; at the bound it would be 1.434, 0.862 and 0.542 ns
   * - F4
     - The SRAM table read the flow's scaled extraction (+0.100 ns into ``u_win_ram``) while
       sign-off's worst setup was +0.232 ns.
     - low
     - The table reads sign-off's extraction, after the whole run, and keeps the kit's Liberty.
       Sign-off times with the platform's older copy, which reads up to 0.18 ns better on
       that path.
     - ``runs/extraction-1.rst`` on route-6; ``doc/sram_table.rst`` of the closing run
     - passed: every slack positive on route-8, worst setup into an SRAM +0.726 ns (``u_spec_ram1``, slow), worst hold +0.174 ns (``u_win_ram``, fast)
   * - F5
     - One scan hop ran 1.3 mm from ``u_lane1`` to ``u_lane2``, and 762 hops crossed an SRAM.
     - low
     - The chains run region by region between lines that cross no SRAM, and the SPI target's
       flip-flops stay in a region under their pads. ``make check-scan-hops`` (in CI) fails
       on a hop across an SRAM, a hop over 1,300 um or chains that differ by more than two.
     - ``make check-scan-hops`` and ``make scan-shift`` on the closing run
     - passed: no hop across an SRAM, longest 1,100 um (in the host port), four chains of 1,682, scan shift without a wrong bit
   * - F6
     - The SPI read-data crossing rested on its written reason.
     - low
     - Every read in the bench brings the ``spi_sck`` edge that first samples its data 20
       core cycles forward, and three reads 34 cycles, during the memory clear, a commit copy
       and the beamformer pass. Late data fails the read. The bench cannot look inside the
       design, so the margin is measured at the pins by a sweep.
     - every bench run; ``test=registers`` prints the margin
     - passed: 38 core cycles for weight reads, 41 for others
   * - C1
     - Sign-off had not run the kit's extra DRC rules, and had not run from a clean checkout of
       the closing design.
     - low
     - ``make drc-extra`` runs sign-off's drc with the extra rules on, alone. ``make signoff``
       was run from a clean checkout of the closing commit.
     - drc-extra-1 (``runs/drc-extra-1.rst``); route-8 (``runs/route-8.rst``)
     - passed: drc with the extra rules on route-8, no marker outside the kit's black boxes (87 minutes); route-8: SIGNOFF PASS, every own check passed


Review of release 1.1
---------------------

Release 1.1 added clock gating throughout, moved the reset of each crossing's core end onto
``clk``, and gated each SRAM macro and its read-data register. One reviewer, with only the
requirements, the plan, the interface, the gating plan and the RTL changes, worked cases
through them. It found the function of 1.0 kept in every case it followed: the subtractor's
gate against every load and pulse of the unit, the held operation pipeline, ``count`` in
``PH_IDLE``, the read-data stages of the input buffers, the held output triple, the SRAM gates
in normal operation and in scan shift, and the crossing resets (assertion together with the
port end, release two ``clk`` edges after it, a stopped bit clock, a random start with a
soft-reset bit at 1, and test mode). It showed four faults.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 13 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - G1
     - While the core is held in reset, the sequencer sits in its clear state and holds every
       SRAM chip enable high, so the new macro gates passed every edge and all eight macros
       wrote word 0 in every cycle (about 59 mW by the plan's figure of 510 pJ a cycle with
       all eight writing). Release 1.0 did the same.
     - medium
     - The chip enables are cut while ``rst_core_n`` is low. The clear's arbitration is
       unchanged, so after the release it writes every word in the same cycles.
     - the bench's reset runs (figures unchanged); ``make held-reset`` on the final netlist
       (``runs/held-reset-1.rst``) and its power (``runs/power-2.rst``)
     - passed on the RTL and on the netlists of release 1.1 and 1.2; a held reset draws
       11.18 mW on both, because the unit gates stay open in reset. Since rtl-fix-6 the unit
       gates are closed in a held reset too, and ``make held-reset`` passed on its
       synthesized netlist, with no edge at the eight unit gates' outputs. Its power is not
       yet measured
   * - G2
     - The SPI and register harness left the reset synchronizer's new ``ready`` input open, so
       the register domain's reset was unknown after every release, and the harness passed.
     - low
     - ``ready`` is tied high, and the harness checks the register reset low in reset and high
       after the release.
     - ``make unit-tests``; the harness fails without the tie
     - passed
   * - G3
     - The macro gates take the arbitrated chip enable, which comes late in the cycle, on the
       branch clocked ahead for the SRAMs, while the gating plan asked for unit enables from
       flip-flops.
     - low
     - The plan now says that the macro gates take the late chip enable and that their gating
       checks are timed like any other.
     - sign-off's slack check (gating checks) on release-11
     - passed: worst gating setup at an SRAM gate +2.180 ns (``u_coef_ram1``, slow), hold
       +0.896 ns (``u_win_ram``, fast)
   * - G4
     - The gating plan counted eleven unit gates where the RTL has eight, the reset section
       left ``u_sub``'s gate out, the SRAM gates were said to be open in reset, and the
       release rule of the synchronizers did not name the crossings' core ends.
     - low
     - The figures and sentences were corrected against the RTL.
     - reading against the RTL
     - corrected


Review of release 1.3
---------------------

Release 1.3 closes the unit gates in a held reset, adds a clock trunk ahead of the gates, a max
transition, planned reset trees, spare cells, and places the host port and the beamformer by
the data flow. Before the layout work one reviewer, with the requirements, the plan, the
gating plan and a written list of the planned changes, worked reset, mode-change and clock
cases through them. It traced the release 1.2 clock net in the routed database and read the
kit's Liberty for the gate and SRAM timing. It found sound the asynchronous reset of every
flip-flop behind the unit gates, the SRAM gates closed in reset, the serial ports' resets
alone (they do not reach the unit gates' enables), capture with the window under scan data,
and a short SRAM branch behind its gate with the trunk. It showed the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 13 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - P1
     - The planned window opened the unit gates while the first stage of ``u_regs_sync`` was
       high and the second low. That stage catches the asynchronous release of ``rst_n``, so
       a metastable value would reach nine gate latches, each deciding on its own, and a late
       pulse could fall on the flops as they leave reset. Sign-off's reset crossing also
       requires a first stage to drive only the second.
     - high
     - The window is taken from synchronized signals alone. ``u_core_sync``, a third
       synchronizer behind the AND of ``u_regs_sync`` and ``u_core_soft_sync``, holds the
       whole core for two more edges, and the unit gates open exactly while its input is high
       and its output low (``units_reset_edge``). The core is released on the fourth ``clk``
       edge after ``rst_n`` or the core soft reset, inside the memory clear.
     - sign-off crossings and slack (removal) on the release layout; ``make random-starts``
       and its no-window control (``runs/rtl-fix-6.rst``)
     - passed on release-13: crossings 11 of 11, slack 36 of 36 (removal included); 24 of 24 random starts, 12 of 24 fail without the window
   * - P2
     - Spare scan flip-flops with every input tied would sit in the chains if inserted before
       stitching, fail the floorplan check's count of chained and ``scan_en`` flops if
       inserted after, and be unclocked registers for the constraint checks. One tie cell for
       a whole cluster would drive more than eight pins, and the constant-tree pass of the
       clock tree stage would replace any repair buffers on it with tie cells of new names.
     - high
     - The spares are placed after stitching and checked apart (``make check-spares``), each
       tie cell drives at most eight pins of its own cluster, the constant-tree pass skips
       ``spare_*``, and the spare flops' clock pins carry a clock of their own
       (``spare_flops``) that starts and ends no path.
     - ``make check-floorplan check-scan-hops check-spares`` and sign-off's constrained,
       clocks and electrical checks on the release layout
     - passed on release-13: the three own checks, clocks 19 of 19, constrained 19 of 19 and lvs 26 of 26 with 840 spare cells; electrical open on the bond pads alone (``signoff/pending``)
   * - P3
     - The 522 free flip-flops of the plan include 334 that take ``clk`` only through the
       test clock muxes, in shift. Gating them in operation would need enables from ``clk``
       on bit-clock flops, a new crossing, for almost no power.
     - low
     - The gating plan counts the 188 (now 167) on ``clk`` and lists the 334 apart.
     - ``make free-flops`` (``doc/clock_gating.rst``)
     - corrected
   * - P4
     - The plan said that scan shift works with ``rst_n`` held low. In test mode every
       synchronizer passes ``rst_n`` through, so a low ``rst_n`` holds every flop with a
       reset clear and the chains unload zeros.
     - low
     - The statement was corrected. Shift needs ``rst_n`` high, as ``shift.sdc`` and the
       interface already say.
     - ``make scan-shift``
     - passed on release-13 with ``rst_n`` high: four chains, no wrong bit
   * - P5
     - A window opened by the core soft-reset synchronizer alone does not exist in a reset by
       ``rst_n`` from a start state in which ``rst_core_n`` is already low, so the gated units
       would never be cleared in two-state simulation.
     - low
     - The window follows the AND of both synchronizers (P1), so it follows every release.
     - ``make random-starts``
     - passed: 24 of 24 runs from random starts; 12 of 24 fail without the window


Review of release 1.4
---------------------

Release 1.4 changes the load conditions of eight register groups of ``u_regs`` and ``u_inbuf``
so that their bank gates stay closed while the core is held in reset (``runs/rtl-fix-8.rst``),
and draws the bond pads in the GDS alone (``runs/bondpads-1.rst``). No reviewer outside the
work read these changes. We worked the reset cases through the RTL ourselves, and the row below
holds what we found could go wrong at the first access after a reset ends.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 13 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - Q1
     - A counter that holds a count when its domain's soft reset begins is cleared only because
       its gate now opens on a nonzero value. If that term were lost, a read of ``BLOCK_COUNT``,
       ``SLIP_*`` or ``OVERRUN_COUNT`` in the first transfer after the reset ends would return
       the old count. The latency age, which now stays at zero until the first take after a
       reset, would give ``LATENCY`` a false figure if an output phase could end without a take,
       and the waiting age would give the first block after the reset a false latency if a take
       could come without a waiting block.
     - medium
     - Each counter clears while its domain is in reset and it is not zero, so the next value is
       the same as before in every cycle. The sequencer takes a block only when one waits
       (``take_now``), and reads the latency age only in the output phase of a taken block, so
       the ages are read only where their values are unchanged.
     - ``test=core_reset`` (all five counters and ``LATENCY`` read as zero after a core reset
       in the update of a counted block), ``test=port_resets`` (``SLIP_OUT`` cleared by a host
       reset with slips counted, ``SLIP_LINK`` after a link reset), ``test=registers`` (reset
       values over SPI),
       ``test=sustained`` and ``test=workload`` (``LATENCY`` of the first block), and
       ``make held-reset``, which fails if a bank gate of either unit passes a ``clk`` edge
       while ``rst_n`` is held (``runs/held-reset-2.rst``)
     - passed on release-14: bench 19 of 19 on the RTL, gatesim 24 of 24 on the synthesized and final netlists, held reset with 38 of 38 gates quiet

Review of release 1.5
---------------------

Release 1.5 moves every bond pad 7 um out from its pad cell and draws a strap of Metal2 to
TopMetal2 across the gap, so that each metal leaving a pad opening runs on at its full width as
the kit's Pad.fR asks (``runs/release-1.5.rst``). The bond pads leave the layout database
after the floorplan, which records their places. No reviewer outside the work read the change.
We worked its cases through the floorplan, the GDS stage and the merge ourselves, and the rows
below hold what we found could go wrong.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 13 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S1
     - An exit that shorts to a neighbour or to the seal ring. A strap drawn along the wrong
       axis on the west or east side would run 70 um into the pad cell or towards the next
       bond pad, and a bond pad moved out by more than 10.7 um would bring its opening within
       the 25 um that the kit recommends to the seal ring for wire bonding.
     - high
     - The merge draws each exit from the gap that the floorplan recorded between the bond pad
       and its pad cell, fails unless the drawn strap covers exactly that gap, and takes its
       width from the bond pad. The bond pads move out by the exit length alone, 7 um.
     - sign-off lvs (a short between two port nets or to a supply), sign-off drc (spacing and
       Pad.fR), ``make check-pad-spaces`` (Pad.d, Pad.dR, Pad.d1R, Pad.bR on the final GDS)
     - passed on release-15: lvs 25 of 25, drc 3 of 3 with no Pad.fR marker, the spaces 28.735, 15.140 and 39.275 um
   * - S2
     - A bond coordinate that the notes get wrong. The bonding coordinates moved by 7 um, and a
       note that kept the 1.4 figure (centres 105 um from the die edge) or a pad list written
       from the floorplan rather than from the layout would send the bonder 7 um off the pad
       centre.
     - medium
     - ``doc/pad_list.rst`` is written from the bond pads of the final GDS, fails unless every
       bond pad has its exit beside it, and states the exit length. ``doc/integration.rst``
       gives the distance of the centres from each die edge, taken from that list.
     - ``make doc/pad_list.rst`` on release-15, and the pad list against the GDS stage's
       record of the bond pads
     - release-15's pad list from its GDS, centres 98 um from the west and south edges, 98.32 east, 98.02 north
   * - S3
     - A port pin left off its bond pad. A pin left at the bond pad's 1.4 place, 7 um inward,
       would put the abstract's pin off the bonding target and the GDS label half off the bond
       pad's metal, and a pin on the exit alone would give the abstract no bond pad.
     - medium
     - Each port's pin holds its bond pad's square and its exit. The GDS stage fails unless
       every recorded bond pad carries a pin of exactly that square and exit and every pin a
       bond pad. ``make views-readback`` fails unless each signal pin of the abstract has a
       70 x 70 um Metal5 square.
     - the GDS stage of release-15, ``make views-readback``, sign-off lvs
     - passed on release-15: GDS stage with 48 bond pads on 48 pins, read-back, lvs 25 of 25

Review of release 1.6
---------------------

Release 1.6 mends four faults that RTL simulation of release 1.5 showed at the ports, each
with legal input (``runs/rtl-fix-9.rst``): step settings written during a block's update,
publications while ``host_bclk`` is stopped, slips in a gap of several blocks, and late bank
switches. One reviewer who had no part in the mends read them with the requirements, the plan
and the interface, worked cases through the host port, the frame pointer and the sequencer,
and ran its own directed and random stops of ``host_bclk`` against the host port. It found no
fault of high or medium severity and showed T5 to T7. It found the Gray count, its step back,
the take crossing, the resets of both ends, moved frame syncs, the first lock, the frame
pointer's gaps and releases, and the held step settings sound.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 13 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - T1
     - ``MU_FRONT`` written 2,500 cycles after a block's ``t_c``, inside the step phase. Bins
       whose step was formed after the write used the new value, so block 2 matched the
       model with neither value.
     - high
     - The sequencer holds ``MU_FRONT``, ``MU_REAR`` and ``DELTA`` from the block take, and
       the step unit and the lanes read the held values.
     - ``make unit-datapath``, cases ``busy_mu_front``, ``busy_mu_rear``, ``busy_delta``
     - passed, 10 of 10
   * - T2
     - ``host_bclk`` stopped across two publications. The publish toggle came back to its
       level, the transmitter went on in its refilled bank, and the newest block was never
       sent from sample 0.
     - high
     - A two-bit Gray publish count, compared with the count of the bank being sent, and a
       step back where a step forward would reach that count.
     - ``make unit-ports-host_port``, stops across 2, 3 and 4 publications and a split stop
     - passed, seeds 1 to 5
   * - T3
     - A link gap of three blocks counted one slip, because every block without frames set
       the flag that also meant the first block after the release.
     - medium
     - A flag of its own for the first block after the release. Every other block without
       frames counts its slip.
     - ``make unit-ports-inbuf``, source gaps phase
     - passed, seeds 1 to 5
   * - T4
     - A relock loaded 23 cycles before a publication sent the next block's sample 0, which
       the core had already written to the one sample 0 register, then sent it again.
     - medium
     - Sample 0 held for each bank. A switch loads the one of the bank it switches to.
     - ``make unit-ports-host_port``, 11 restarts, 54 relocks and 11 first locks around a
       publication
     - passed, seeds 1 to 5
   * - T5
     - ``host_bclk`` restarted on the edge before a frame start, with one publication seen
       but not taken before the stop and two during it. The transmitter switched on the
       stale count into the refilled bank, switched again at the next frame and sent sample 0
       twice, with one slip too many.
     - low
     - The core holds the publish count of each bank's contents, and a switch takes that
       count. The interface states that frames starting on the first two edges after a
       restart can carry an older bank's sample 0.
     - ``make unit-ports-host_port``, restarts on the first and second edge before a frame
       start (34 errors on the RTL before the fix)
     - passed, seeds 1 to 3
   * - T6
     - The interface gave no allowance for the host crossing of an ordinary switch, so a
       reader would expect a bank published just before a load edge in that frame.
     - low
     - The interface states that a frame loaded on the fourth ``host_bclk`` edge after a
       publication carries the new bank, and one on the third may.
     - ``make unit-ports-host_port`` (switches near a publication)
     - passed
   * - T7
     - A setting written in the two core cycles after a block event, while ``STATUS.BUSY``
       is still 0, had no stated outcome.
     - low
     - The interface states that such a setting acts in that block or the next, with one
       value for the whole block.
     - ``make unit-datapath`` accepts either outcome
     - passed

Review of release 1.7
---------------------

Release 1.7 mends one fault of the host transmitter that RTL simulation of release 1.6
showed with legal input (``runs/rtl-fix-10.rst``): a switch on the first or second
``host_bclk`` edge after a restart, on a synchronized count from before the stop. A reviewer
who had no part in the first mend read it with the requirements and the interface, ran its
own stops of ``host_bclk`` against the host port and an event model of the count, and showed
T9 and T10. The second mend then went to a second reviewer with no part in either, who ran
the first reviewer's bench on it with each synchronizer forced to resolve late, swept restarts
in 0.5 ns steps at two bit rates, checked a cycle model with either resolution at every first
stage, and showed T11 to T13. It found the register writes against the loads, the returned
counts, the resets of both ends, overrun, moved frame syncs and the latency sound.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 13 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - T8
     - ``host_bclk`` stopped after bit 125 of a frame, with block n seen and not taken, and
       block n + 1 published during the stop. A frame start on the second edge after the
       restart, between block n + 2's sample-0 write and its publication, sent that sample 0
       before the publication and again in the next frame. Also with the transmitter three
       publications behind after moved frame syncs.
     - medium
     - A three-bit count that changes one bit a publish, a sample 0 register per count,
       written at the publish, and a new count that is never the transmitter's held count or
       the count in its synchronizer's last stage.
     - ``make unit-ports-host_port``, sweeps one and three publications behind (24 of 51 and
       24 of 39 points fail on release 1.6)
     - passed, seeds 1 to 5
   * - T9
     - On the first mend, a count brought into the transmitter's synchronizer by one or two
       edges between two stops, or by the edge after a publication before a stop, was not yet
       reported to the core, which gave it to a newer block during the stop. The restart
       frame sent that block's sample 0 before its publication, or an older sample 0 followed
       by the newest block's sample 1.
     - medium
     - The synchronizer's last stage returns to ``clk`` through a synchronizer of its own,
       and the count and the sample 0 register are chosen and written at the publish.
     - ``make unit-ports-host_port``, sweeps after two stops one and two edges apart, one
       publication behind, and after a relock (27 of 65 points each fail on the first mend)
     - passed, seeds 1 to 5
   * - T10
     - The interface allowed only an older bank's sample 0 on the first two edges after a
       restart, while the transmitter also sends the next triple of the bank being sent there,
       and read literally it forbade starting the newest bank on those edges.
     - low
     - The interface states both, and that the newest bank starts no later than the first
       frame three or more edges after the restart.
     - ``make unit-ports-host_port`` accepts exactly those frames
     - passed
   * - T11
     - The order that the returned count relies on, a taken count in ``taken_count`` no later
       than it leaves ``synced_count``, had one core cycle of slack under the one-period bound
       of the crossings. In the reviewer's bench a take toggle delayed by 13 ns let a publish
       reuse the held count after a restart, and the newest block was never sent from sample 0.
     - low
     - The take toggle and the returned count are held to half a core period in the
       functional constraints.
     - sign-off slack (``max_delay`` on both paths), release-17
     - passed
   * - T12
     - Present since before 1.6. The core end of the host crossing in reset while a block is
       written, and a register weight access refusing one of its triples: the refused triple is
       lost, and the block carries an older block's triple in that slot.
     - low
     - No RTL change for a host reset in the last 30 cycles before a publication. The
       interface lists this outcome beside sample 0 sent as 0, as not specified.
     - no committed test; seen in a review bench that refused the write during the reset
     - not tested
   * - T13
     - A frame on the second edge after a restart can carry sample 0 of a block published
       during the stop, which the first wording of the interface, published before the clock
       last stopped, did not allow.
     - low
     - The interface says published before the restart and not yet sent.
     - ``make unit-ports-host_port`` accepts exactly those frames
     - passed
