rtl-fix-10: host transmitter switches on a stale count after a restart
=====================================================================

Release 1.6 broke two output rules of ``doc/interface.rst`` when ``host_bclk`` restarted with
a frame start on its first or second edge. Both cases were seen in RTL simulation with the
serial clocks at four times nominal, and both are legal input: a stopped and restarted
``host_bclk`` at any phase.

- One publication during the stop. Block n is published about 10 bit periods after a frame
  start, the clock stops after bit 125 of that frame, so the transmitter has seen the
  publication and not switched to it, and block n + 1 is published during the stop. A restart
  whose frame start falls between block n + 2's sample-0 write and its publication sent block
  n + 2's sample 0 before its publication, and the next frame sent it again.
- Three publications behind. Moved frame syncs kept the transmitter on block n over the
  publications of n + 1 and n + 2, the clock stopped just before the first data frame, and
  n + 3 was published during the stop. Restarts near block n + 4's publication sent its
  sample 0 early, or twice.

We first added both cases to the host port harness as sweeps of the restart in steps of one
core cycle, then changed the RTL until they passed. The changes went into one new layout from
synthesis (release-17). No ECO script or metal patch was written for them.

Cause
-----

On the first two edges after a restart the synchronized publish count in ``host_tx`` still
holds its value from before the stop. With one publication seen and not switched to before
the stop and another during it, that stale count named the bank that the core was refilling.
The switch loaded that bank's sample 0 register, which ``host_port`` overwrote with the next
block's sample 0 about 24 cycles before its publication, and took the bank's publish count,
so the next frame switched to the same bank again. The switch also read a bank's count while
that bank's publication could change it. Holding sample 0 back until the publication was not
enough on its own: with the transmitter three publications behind, the two-bit count's step
back could land on the count that the transmitter had just taken, before the take crossed
back, and the transmitter never saw that publication.

Changes
-------

- Three-bit count with a register per count (fc5fe94). The core publishes a three-bit count
  that changes one bit a block, so its parity still names the bank being filled. Sample 0 is
  kept in one register per count, and a switch takes its synchronized count and that count's
  register. The count was chosen at the sample-0 write and avoided the count that the
  transmitter held and the one it reported as seen through a new toggle.
- A review of fc5fe94 by a reviewer with no part in it found a medium fault (T9 in
  ``doc/design_review.rst``). A count can sit in the transmitter's synchronizer, not yet
  reported, when ``host_bclk`` stops within one or two edges of a publication. The choice could
  then give it to a newer block during the stop, and a switch on the first or second edge
  after the restart sent that block's sample 0 before its publication, or sent an older sample
  0 and went on with the newest block's sample 1.
- Register written at the publish, count returned directly (926b8e2). Sample 0 of a block is
  held in ``block_first`` while the block is written and copied into the register of its new
  count at the publish, where the count is chosen, so a sample 0 register holds only published
  blocks. The transmitter's synchronized count returns to ``clk`` through a two-flop
  synchronizer a bit and two more flops, so the core excludes it within five core cycles of it
  entering the synchronizer's last stage. A switch loads that stage at the next edge or
  later. With the serial clocks four times fast, a register written before the core has seen
  the count still settles a few nanoseconds before that edge at the bounds of the two paths
  (the return at half a core period and the data at one). The two extra flops make sure that
  a count taken at a switch reaches ``taken_count`` no later than it leaves ``synced_count``.
  The seen toggle is gone, and the switch latency is unchanged.

- Bound on the two returns (a19b855). A second review, of 926b8e2, found no fault in the mend
  and three low findings (T11 to T13). The order above has one core cycle of slack, and under
  the crossings' one-period bound a take toggle path slower than the returned count's by
  nearly that cycle, with its synchronizer resolving late, let a publish reuse the held count
  in the reviewer's bench (take delayed by 13 ns). The functional constraints now hold both
  paths to half a core period. The same review showed that a triple refused while the core end
  of the crossing is in reset is lost, which was so before 1.6 too. The interface now lists it
  beside the unspecified sample 0 of a host reset, and the RTL is unchanged for it.

The interface now says that the newest bank starts at its sample 0 no later than the first
frame three or more edges after a restart, and that a frame on the first or second edge can
instead carry sample 0 of an older bank published before the restart and not yet
sent, or the next triple of the bank being sent.

Tests
-----

=====================================  ================  ================  ================
host port harness sweep (points)       release 1.6       fc5fe94           926b8e2
=====================================  ================  ================  ================
one publication behind (51)            24 failing        0                 0
three publications behind (39)         24 failing        0                 0
two stops one edge apart (65)          24 failing        27 failing        0
two stops two edges apart (65)         24 failing        27 failing        0
two stops one edge apart, one          24 failing        27 failing        0
publication behind (65)
relock, stopped one edge after a       24 failing        27 failing        0
publication (65)
whole harness                          FAIL, 144 errors  FAIL, 108 errors  PASS, seeds 1 to 5
=====================================  ================  ================  ================

Lines from the harness on release 1.6 and fc5fe94::

  restart one publication behind, load 23.5 cycles before the publication of block 309: edge 2
  carries block 309 sample 0 before its publication (edge 2 block 309 sample 0, edge 130 block
  309 sample 0)
  restart after two stops one edge apart, load 26.5 cycles before the publication of block 709:
  edge 130 carries block 709 sample 1, expected block 709 sample 0 (edge 2 block 707 sample 0,
  edge 130 block 709 sample 1)

The first two sweeps' checker first required the newest block's sample 0 in the first frame
three or more edges after the restart, which also failed release 1.6's 10 points per sweep
where the frame on edge 2 started the newest block and the next frame sent its sample 1
(34 failing each). The interface allows that start, and the checker now does.

Checks
------

=======================================  ==================  ==================================
run                                      release 1.6         mended RTL
=======================================  ==================  ==================================
``make unit-ports-host_port``            FAIL, 144 errors    PASS, seeds 1 to 5
other unit harnesses (``make             pass                pass
unit-tests``)
locked testbench (``signoff run --only   pass                19 of 19, latency 828 cycles,
lock,design,bench``)                                         ``BLOCK_CYCLES`` 6,859
sign-off crossings on release-17         13 of 13            14 of 14 (the returned count's
                                         (release-16)        synchronizers added)
sign-off coverage and mutants on         99.13%, 97.91%;     99.13%, 97.91%; 26 of 30,
release-17                               27 of 30, 18 of 20  18 of 20
=======================================  ==================  ==================================

The harness takes every choice of the next count: in its seed 1 run the publish flips bit 0
1,192 times, bit 1 630 times and bit 2 44 times. The locked testbench does not reach the third
choice (``rtl/host_port.sv`` line 79), which sign-off's coverage lists.

Sign-off's mutant draw holds one new survivor, a lost reset of the first stage of the
transmitter's count synchronizer for bit 2, which no port sequence shows
(``runs/release-1.7.rst``).

Not covered by a test: the first lock after a CORE reset. The settling margin of a sample 0
register before the switch that loads it rests on the host bit clock at most four times its
nominal rate.
