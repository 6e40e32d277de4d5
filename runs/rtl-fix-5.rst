rtl-fix-5: zeros for frames read 32 or more ahead of the writer
================================================================

The fill level floor case of ``test=framing`` (``runs/cases-1.rst``) failed on the released
RTL. The link sends one frame a block, so its fill level ``F`` runs 1, -13, -27, -41, -55 and
is held at -64. The slips were those of the interface, but from ``F`` = -27 on the blocks took
link samples where the interface gives 0 (Frames read as 0: a sample is read only while its
frame is, at the block event, one of the last 32 written)::

    ERROR at 2645.578 us: host frame 92: z 0348 e_f 038c e_r 0261, expected block 4 sample 7 of floor (z fff9 e_f 038e e_r 0261)
    ERROR at 2653.391 us: host frame 93: z f3d0 e_f 03c5 e_r 0333, expected block 4 sample 8 of floor (z fffe e_f 03c5 e_r 0333)
    114 errors
    BENCH FAIL

Cause
-----

Positions count frames modulo 64 and the buffer keeps 32. ``written_lanes`` in
``rtl/inbuf.sv`` took a position as written when its six-bit distance behind the write
position at the event was between 1 and the frames written since reset. A position that lies
``a`` frames ahead of the writer has the distance 64 - ``a``, so for ``a`` from 32 to 63 it
passed as one of the last 32 written, and the block read the old frame that the slot still
held. Reads that far ahead start at ``F`` = -17 and below, which only a link or host running
at a fraction of the codec's rate reaches.

Fix
---

``rtl/frame_pointer.sv`` counts, at each block event, the block's frames already written
(0 to 16) from the fill level, in the same branches that set the read base: 0 for a block
with no frame since the last event, 16 for the newest 16 and for the normal and forward
steps, and ``F`` + 1 (at least 0) for a step back. The count is held with the base until the
block is taken, as the readable count already was. ``written_lanes`` now also asks that the
lane's index from the block's base is below that count. The six-bit distance test stays, for
frames older than the last 32 and frames from before a reset of the crossing.

Results
-------

==============================================  ===============  ===============
run                                             before (main)    after
==============================================  ===============  ===============
``test=framing``                                FAIL, 114 errors BENCH PASS
other eleven bench runs                         pass             pass
input buffer harness (``make unit-ports-inbuf``) pass             pass
==============================================  ===============  ===============

The bench runs are sign-off's ``--only lock,design,bench`` on this commit (20 of 20 items,
runs 45 s in all on a loaded machine). The change adds a five-bit register a pointer and its
copy at the block take (20 flip-flops in all) and a compare on the read lanes. The layout,
timing, gate-level runs, coverage and mutants of this RTL are those of the release build that
follows it (``runs/release-1.2.rst``).
