rtl-fix-1: three RTL changes after freeze (U1, U2, U3)
======================================================

A review of the changes made after the design review, against the requirements, the plan and
the interface, showed three faults in the frozen RTL (``doc/design_review.rst``, U1 to U3).
Each is the reason for an RTL change after the freeze at f00576d. The model, the unit harnesses
and the interface changed with them. Synthesis and layout of the changed RTL are in the
closing run.

U1, ``CTRL.ADAPT`` = 0 spliced the prediction-error window
----------------------------------------------------------

With ``ADAPT`` = 0, ``u_pem`` went from CARRY to IDLE and skipped the copy into its ring and
the sliding autocorrelation. The ring then held the last 33 adapted blocks, so the
autocorrelation stood still during a freeze and afterwards covered a window with a seam for 32
blocks. The review expected an offset that lasts until a core reset. The harness shows
instead that the sum is wrong from the first frozen block to 31 blocks after re-enabling and
right again from the 32nd, and that freezes do not add up. The model followed the same rule,
so the bench could not see it.

Fix (``rtl/pem.sv``, ``model/pem.py``): the ring write and the correlation run in every block,
and only Levinson-Durbin and the store of the predictors follow ``ADAPT``. The model slides in
every block, computes the autocorrelation directly from the 512-sample window as well, and
asserts that the two agree. A frozen block now keeps ``STATUS.BUSY`` for 3,655 cycles
(``BLOCK_CYCLES`` in ``test=frozen``), an adapted one for 6,859 as before.

Test: the ``u_pem`` harness freezes adaptation for 6 blocks in mid-run and then adapts for 36,
and compares every stored autocorrelation and predictor with values computed from the last 512
error samples that the generator keeps itself, not by the sliding rule.

=====================================  =======================================  ==============
Run (``tests/unit/pem_run.py``)        frozen RTL                               fixed RTL
=====================================  =======================================  ==============
stored words compared                  1,841 passed, 4,755 failed, first at     6,596 passed,
                                       block 9 (the first frozen block)         0 failed
u_pem busy, ``ADAPT`` = 0, quiet       1,376 cycles                             3,097 cycles
=====================================  =======================================  ==============

U2, a link reset during a block's reads split the contralateral pair
--------------------------------------------------------------------

Which link and reference frames a block may read was judged from the live write position and
fill count while the block read them. The block reads the reference, contralateral front and
contralateral rear words in one sweep of about 15 reads from about 9 cycles after the take, so
a ``SOFT_RESET.LINK`` that reached the crossing between the front and the rear reads left 16
real front samples and 16 zero rear samples. (The review placed the rear reads at cycles 86
to 93, which is the later history load of the rear from ``u_win_ram``. The real window is a
few cycles wide.) The reference reads had the same fault with ``SOFT_RESET.HOST``. The codec
reads have no such qualification.

Fix (``rtl/frame_pointer.sv``, ``rtl/inbuf.sv``): the write position and readable count are
latched at the block event, passed to the taken block, and used for all three signals. This
costs 48 flip-flops. A block that waits in an overrun while 15 or more frames of a port cross
can now read newer frames in its oldest positions, an outcome that the interface lists as not
specified.

Test: the input buffer harness (``tests/unit/ports_inbuf.sv``) resets the link crossing once
between the front and rear reads and once between the take and the first read.

=====================================  =======================================  ==============
Run (input buffer harness)             frozen RTL                               fixed RTL
=====================================  =======================================  ==============
link reset between the reads           rear samples 3 to 15 read 0, front real  pass
link reset before the first read       front and rear read 0                    pass
whole harness                          FAIL with 175 errors                     PASS
=====================================  =======================================  ==============

U3, ``LATENCY`` moved with auxiliary memory traffic
---------------------------------------------------

The output path's first reads of ``u_aux_ram`` have no slack, and the transmitter's reads went
ahead of them. Fix (``rtl/seq.sv``): the transmitter's reads now go after the input buffer's,
since they have most of a frame to spare. Register weight accesses and output triple writes
stay ahead. The interface now gives ``LATENCY`` as 750 to 755 for a block that did not wait,
derived from what can still take a cycle from the two groups of critical reads (one weight
access in each, one reference frame write and one link frame write). Every run made reads 750;
no directed run places a weight access or frame write in those windows.

Other runs on the changed RTL
-----------------------------

=======================================================  ====================================
Run                                                      Result
=======================================================  ====================================
``signoff run ... --only design,bench``                  design 14/14, bench 18/18 (11 runs)
every unit harness (ports, ``u_pem``, ``pem_div``,       pass
processing core)
``make xcheck-rtl``                                      pass, no unknown control output
``python3 model/gen_cases.py``                           ``tests/cases`` unchanged (every case
                                                         runs with ``ADAPT`` = 1)
=======================================================  ====================================

Not run here: synthesis, gate-level simulation, coverage, mutants and equivalence, which the
closing run covers.
