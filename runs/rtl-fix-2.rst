rtl-fix-2: the slip check after a codec gap, and the update path of a frozen block
==================================================================================

An independent reading of the U1 and U2 fixes (``runs/rtl-fix-1.rst``), with only the
requirements, the plan and the interface, found no fault in either. It showed one fault beside
them (V1) and five places where the interface and the RTL disagreed or the interface said
nothing (D1 to D5). Reading the sequencer for one of those showed a second fault of the U1 kind
(V2). Both are reasons for an RTL change after freeze.

V1, a fill level of 32 or more stepped the read pointer back
------------------------------------------------------------

The link and reference fill level ``F`` was the six-bit difference of the write and read
positions, and its top bit was read as a sign. A codec soft reset in the frame of a block's last
pair, with the link and host running, gives ``F`` = 32 at the restarted block's event, and the
pointer then stepped back for 48 blocks, with samples read as 0 or 19 frames behind for about
24 ms at the nominal rate. Any codec gap of a whole block did the same.

Fix (``rtl/frame_pointer.sv``): ``F`` is a signed register of its own, counted per frame and
set at each event to what the step leaves, and held between -64 and 63. At ``F`` >= 32 the block
takes the 16 newest frames and counts one slip. The interface's slip table gains that row.
This costs 14 flip-flops.

Test: the input buffer harness gains a phase with a codec reset in the frame of pair 15 and
codec stops of one and of five blocks, with the link and the reference running. Each case must
reach ``F`` >= 32 in both buffers.

===================================  =====================================  ==============
Run (input buffer harness)           RTL of 98b48a8                         changed RTL
===================================  =====================================  ==============
codec reset in the last frame        samples 0 to 2 read 0, the rest 19     newest 16, one
                                     frames behind                          slip a buffer
codec gaps of 1 and 5 blocks         slips 47 and 53, expected 42 and 47    pass
whole harness                        FAIL with 514 errors                   PASS
===================================  =====================================  ==============

The harness's frame sources read their period once a frame, so after the phase that stops the
reference they stayed stopped to the end of the run. They now read it every cycle, and every
earlier phase, the U2 cases among them, now runs with the reference going.

V2, a frozen block skipped the prewhitened delay line and the bin power
-----------------------------------------------------------------------

With ``ADAPT`` = 0 the sequencer went from the output phase straight to the finish, so a frozen
block stored no prewhitened receiver spectrum and left the bin power as it was. The update's
24-partition delay line then paired partitions with slots written before the freeze for the
first 23 adapted blocks after it.

Fix (``rtl/seq.sv``, ``model/comber_afc.py``): a frozen block runs every phase up to the bin
power and step, and skips only the coefficient update. The model follows bit-exactly. A frozen
block takes 3,679 cycles (``BLOCK_CYCLES``), against 14,400 at four times the bit rate.

Test: a new case ``tests/cases/freeze`` (38 blocks, ``ADAPT`` = 0 for blocks 8 to 11), which the
processing-core harness runs against the model.

===================================  =====================================  ==============
Run (processing-core harness)        RTL of 98b48a8                         changed RTL
===================================  =====================================  ==============
``freeze``, 38 blocks                800 mismatches from block 13           38 blocks match
all cases                            6 passed, 1 failed                     7 passed
===================================  =====================================  ==============

Interface
---------

``doc/interface.rst`` now says that which link and reference frames a block reads is fixed at
its event, also across a reset of the crossing that comes after it (D1), that a frozen block
ends after its autocorrelations and update-path phases (D2), that a frame crossing in the event
cycle belongs to the next block (D3), what the buffers do after a codec gap (D4), and that
``ADAPT`` is latched once at the take for the lanes and ``u_pem`` (D5).

Other runs on the changed RTL
-----------------------------

All five port harnesses, the ``u_pem`` and divider harnesses, the four-state reset check on the
RTL and ``signoff run ... --only design,bench`` (14 of 14 and 18 of 18) passed. No committed case
changed. Not run here: synthesis, gate-level simulation, coverage, mutants and equivalence, which
the closing run covers. No test drives ``F`` to its floor of -64.
