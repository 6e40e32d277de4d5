rtl-fix-9: four faults at the ports of release 1.5
==================================================

Four cases broke rules of ``doc/interface.rst`` with legal input on release 1.5, each seen in
RTL simulation with the serial clocks at four times nominal. For each we first added a test to
the unit harnesses that fails on release 1.5, then changed the RTL until it passed. The mends
went into one layout run from synthesis (release-16), so no ECO script or metal patch was
written for them.

Faults and tests
----------------

=====================================  ===============================  ======================================
fault                                  test                             on release 1.5
=====================================  ===============================  ======================================
``MU_FRONT``, ``MU_REAR`` or           processing-core harness cases    every triple of blocks 2 and 3 matches
``DELTA`` written during a block's     ``busy_mu_front``,               the model with neither the old nor the
step phase mixes old and new values    ``busy_mu_rear``, ``busy_delta`` new value (3 of 10 runs fail)
in one update                          (``make unit-datapath``)
``host_bclk`` stopped across an even   host port harness, stops across  66 errors, for example "frame carries
number of publications: the newest     2, 3 and 4 publications and a    block 43 sample 1, expected block 45
block is never sent from sample 0      split stop                       sample 0"
                                       (``make unit-ports-host_port``)
a link or reference gap of several     input buffer harness, source     15 errors, for example "link gap of 3
blocks counts one slip                 gaps phase (gaps of 3 and 4      blocks: block 2 of the gap counts 0
                                       blocks, also from a crossing     slips, expected 1"
                                       reset) (``make unit-ports-inbuf``)
a late bank switch sends the next      host port harness, 11 restarts,  25 of 54 relocks fail from 23 cycles
block's sample 0 under the older bank  54 relocks and 11 first locks    before to 13 after the publication,
                                       loaded from 55 cycles before to  with 9 of 11 restarts and 5 of 11
                                       26 after a publication           first locks
=====================================  ===============================  ======================================

Causes and changes
------------------

- Step settings (d7799a8). The registers drove the shared step unit and every lane directly,
  so bins whose step was formed after a write used the new value. ``u_seq`` now holds the
  three in block registers that load with the take, as it holds ``ADAPT``, and the step unit
  and the lanes read those, the fourth-lane build included.
- Slips in a gap (804df67). The frame pointer's ``fresh`` flag stood both for the first block
  after the crossing's release, which counts no slip, and for the first block after a gap,
  and no slip was counted while it was set, so only the first block of a gap counted. A flag
  of its own (``first``) now marks the first block after the release. The harness's own model
  had followed the old rule and was corrected with it.
- Publications during a stop (04fca25). The transmitter saw a publication only as a change of
  the synchronized publish toggle, which an even number of publications leaves unchanged. The
  core now steps a two-bit Gray count, whose parity names the bank being filled. The
  transmitter switches while the synchronized count differs from the count it took with its
  bank, and returns that count through a take toggle. A publish steps the count back instead
  of forward where forward would reach the taken count, so no number of publications hides a
  newer bank.
- Late switches (04fca25). A switch loaded ``first_triple``, which the core overwrites with
  the next block's sample 0 about 30 cycles before it publishes that block. Sample 0 is now
  held for each bank, and a switch loads the one of the bank it switches to.
- Restarts on the edge before a frame start (a7a841c). A review of the mends (T5 in
  ``doc/design_review.rst``) restarted ``host_bclk`` on the edge before a frame start, with
  one publication seen but not taken before the stop and two during it. On the first two
  edges the synchronized count is still the old one, so the transmitter switched on it into
  the refilled bank and took the old count, then switched to the same bank again at the next
  frame, sending sample 0 twice with one slip too many. The core now holds the publish count
  of each bank's contents, and a switch takes that count. The host port harness's restart
  case fails on 04fca25 with 34 errors and passes after.

Checks
------

=======================================  ================  ==================================
run                                      release 1.5       mended RTL
=======================================  ================  ==================================
``make unit-datapath``                   7 of 10 pass      10 of 10 pass
``make unit-ports-host_port``            66 errors         pass, seeds 1 to 5 (restart case
                                                           added after a7a841c: seeds 1 to 3)
``make unit-ports-inbuf``                15 errors         pass, seeds 1 to 5
``make unit-ports-tdm_rx``, ``-spi_regs``,  pass           pass
``-wrappers``
locked testbench (``signoff run --only   pass              19 of 19, latency 828 cycles,
lock,design,bench``)                                       ``BLOCK_CYCLES`` 6,859 and 3,679
sign-off crossings, coverage, mutants    (release-15)      13 of 13; coverage and mutants
on the first layout of the mended RTL                      passed
=======================================  ================  ==================================

The crossing list names the Gray count as a synchronizer and the held count as qualified
data. Sign-off checks their structure only; the Gray coding and the step back are exercised
by the host port harness, which stops ``host_bclk`` across 2, 3 and 4 publications.

Not covered by a test: the first lock after a CORE reset, and a switch within a few core
cycles of a publication while the transmitter is three publications behind, where the core
can still hold the count that the transmitter took before it. The latter costs at most one
block's switch and needs a stop that ends within two bit clock edges of a publication, which
the interface leaves unspecified.
