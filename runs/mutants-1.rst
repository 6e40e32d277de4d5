mutants-1: the five survivors of sign-off's mutant check
========================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and
passes when the bench catches 26 and 14 of them. Release 1.1 passed with 27 of 30 and 18 of 20.
A run of ``signoff run signoff/comber_afc.toml --only lock,design,bench,coverage,mutants -j 6``
on this branch before any change (kept as ``build/signoff/mutants-before``, 8.5 minutes) drew
the same five survivors:

======  ===========================  =================================================================
Number  Place                        Change
======  ===========================  =================================================================
3       ``rtl/pem.sv:468``           ``u_pem.phase[3]`` stuck at 0 in the ``PREWHITEN`` match, in the
                                     logic of ``use_factor``
20      ``rtl/sram_512x64.sv:30``    ``~we`` stuck at 1 at the read enable of ``u_coef_ram2``
24      ``rtl/tdm_rx.sv:22``         ``u_host_port.u_ref_rx.bit_next[3]`` inverted
93      ``rtl/pem.sv:995``           ``u_pem.pw_done_q`` is never reset (control)
101     ``rtl/tdm_rx.sv:84``         ``u_link_rx.g_pair.slot1_last`` stuck at 1 as the load condition
                                     of ``hold_slot0`` (control)
======  ===========================  =================================================================

We worked each of them through the RTL and ``doc/interface.rst`` to find an input sequence that
shows it at a port. There is none within the interface. Each mutant changes a register only in
a state that the design never reaches, or a value that nothing takes. No bench case was
therefore added, and the twelve runs and their figures are unchanged. Instead each mutant was
given to a proof against the design. The sign-off command still counts them as survivors,
because its own proof of each (20 s of ABC) ends undecided.

How the proofs run
------------------

``scripts/mutant_copy.py NAME FOLDER`` writes a copy of ``rtl/`` with one mutant, applied as
sign-off applies it: the change is confined to the logic that sign-off names, and a mutant of
one instance gets a copy of its module under its own name (``sram_512x64_mutant`` for
``u_coef_ram2``, ``tdm_rx_link`` for ``u_link_rx``). Each edit must match the RTL exactly once,
so a change of the RTL stops the copy. The copies are written under ``build/mutants`` and are
never committed.

``make mutant-proof-NAME`` proves the copy against the design with the equivalence checker, on
the module that holds the mutant, from the reset, with every clock and the reset free afterwards
and ``scan_en`` held at 0 as in ``make equiv``. For four of the five the checker found no
relation between the registers of the two sides and gave no answer (exit 2). The fifth (101)
differs in its module alone, as its section explains. The jobs and verdicts are kept in
``tools/mutant_proofs.txt``. On the three controls, mutants that the bench catches, the checker
found the difference at once.

``make mutant-miter-NAME`` builds the same miter in Yosys and proves it with ABC's
property-directed reachability (``pdr``), after signal correspondence has merged the registers
that both sides share. Every clock edge, latch and asynchronous reset is turned into logic on
one sampling clock, so the edges of all clocks and the resets come in any order, and both sides
start from zeros, as sign-off's own proof does. Inputs named in the Makefile are held at 0. The
kit cells met in the modules (the clock gate and the two multiplexers) are read from functional
models in ``tests/mutants/cells.v``, and the SRAM from the kit's functional model. ``make
mutant-miter-controls`` runs the controls and passes only when each of them ends in a
difference. Its output on this branch::

    pem_616: difference found, as expected
    tdm_rx_30: difference found, as expected
    sram_512x64_30_inverted: difference found, as expected
    tdm_rx_84 with free clocks and resets: difference found, as expected

====================  ===============  ==============================  ===========================
Mutant                Module           Equivalence checker             Miter
====================  ===============  ==============================  ===========================
24                    ``host_port``    no answer, 6 min                proved, 3.4 s
20                    ``sram_512x64``  no answer, 515 s                proved, 34 s
101                   ``tdm_rx``       difference (module alone)       proved with the bit clock
                                                                       below the core clock and
                                                                       one reset, 1.1 s
3                     ``pem``          no answer, 300 s and 900 s      invariant proved, then no
                                                                       answer, 600 s
93                    ``comber_core``  no answer, 529 s                not built
control 91            ``host_port``    difference                      difference, frame 110
control 103           ``pem``          difference                      difference, frame 7
control, 20 inverted  ``sram_512x64``  difference                      difference, frame 7
====================  ===============  ==============================  ===========================

Short excerpts of the miter runs (``proof.log`` and ``invariant.log`` in the folders of
``build/mutants/miter``; the run of mutant 3 with its invariant is ``pem_468_invariant``)::

    tdm_rx_22       Verification of invariant with 391 clauses was successful.
                    Property proved.  Time =     3.40 sec
    sram_512x64_30  Invariant F[6] : 260 clauses with 0 flops (out of 65929)
                    Property proved.  Time =    33.99 sec
    tdm_rx_84       Property proved.  Time =     1.09 sec      (slow_bit_clock.sv)
    tdm_rx_84_free  Output 0 of miter ... was asserted in frame 98.
    pem_468         invariant: Property proved.  Time =     0.53 sec
                    equivalence: Reached timeout (600 seconds) in frame 13.
    tdm_rx_30       Output 0 of miter ... was asserted in frame 110.
    pem_616         Output 0 of miter ... was asserted in frame 7.
    sram_512x64_30_inverted  Output 0 of miter ... was asserted in frame 7.

Mutant 24, the bit counter of the reference receiver
----------------------------------------------------

With bit 3 of ``bit_next`` inverted, a frame sync loads 8 instead of 0. Adding one to an even
count never carries into bit 3, so from then on the count reads ``b`` at every odd frame bit
``b`` and ``b`` XOR 8 at every even one, and bit 127 is followed by 8 as after a frame sync. The
receiver with one slot uses the count only in its match with 15 (``slot0_last``), an odd
position. In the cycle of a frame sync the count is 0 or 8, neither of which matches, and before
the first frame sync the match is ignored. The sample and its toggle are therefore the same in
every frame, whether the frame sync comes on time, early, late or not at all.

The miter of ``host_port`` proved it in 3.4 s, with an invariant of 391 clauses. The same job
found control 91 (``locked`` stuck at 1) in frame 110.

Mutant 20, the read enable of one coefficient memory
----------------------------------------------------

With ``~we`` stuck at 1 the macro also reads in every write. The kit's model then writes through:
``A_DOUT`` takes the written word and the memory holds what it would hold anyway. The read-data
register beside the macro loads only in the cycle after a read (``read_pending``, which keeps
``ce & ~we``), and by then that read has replaced ``A_DOUT``. The written word is never taken.

It would be taken in shift, where ``scan_en`` opens the read gate in every cycle. In shift every
flip-flop is on a chain and the outputs are not defined (interface, Test mode), so the proof
holds ``scan_en`` at 0, which covers operation and capture. The miter of ``sram_512x64`` with
the kit's functional model has 65,929 flip-flops. Signal correspondence merged the two memories
and ``pdr`` proved the rest in 34 s. The control with ``~we`` inverted, which stops every
read, was found in frame 7.

Mutant 101, the hold register of the link receiver
--------------------------------------------------

With its load condition stuck at 1, ``hold_slot0`` follows ``word0`` at every bit clock instead
of taking it at the end of slot 1. ``word0`` changes at bit 15 of the next frame, at least 16
bits after the end of slot 1, even when a frame sync restarts the frame at once. The core end
takes ``hold_slot0`` on the fourth core clock edge after the toggle (two synchronizer stages,
the capture and the load). At the fastest bit clock the interface allows (four times
4.096 MHz) 16 bits last 976 ns, which is 112 core cycles. The core end therefore always takes
the same word as in the design.

The mutant shows in two cases, both outside the chip:

* 16 bit clocks within four core clock edges, that is a bit clock above about 460 MHz,
* a reset of the core end of the crossing alone, released after a frame has ended. The reset
  control asserts both ends from the same request and releases the core end after the port end.

The miter of ``tdm_rx`` with both clocks and both resets free finds the difference in frame
98, and so does one with the two resets joined. The equivalence checker on the module alone
found it too (``slot0[11]``). With the bit clock tied to the core clock and the resets free it
is found in frame 99 (a run of ``scripts/prove_mutant.py`` with ``--tie bclk=clk``).
``tests/mutants/slow_bit_clock.sv`` wraps the
receiver, drives both resets from one input and draws the bit clock from the core clock at
half its rate or less, in any pattern. With it the miter proved the mutant in 1.1 s. This is a
proof under that clock and reset model, not of the module alone.

Mutant 3, the PREWHITEN match of ``use_factor``
-----------------------------------------------

With bit 3 of ``phase`` stuck at 0, the match with ``PREWHITEN`` (1) also holds in ``STORE``
(9), and ``use_factor`` becomes ``step_item != 0`` there. ``STORE`` has one item in each pass,
and ``step_item`` is cleared at every change of phase, so it is 0 throughout ``STORE`` and
``use_factor`` stays 0 as in the design. Codes 10 to 15 are never used. No port sequence can
show the mutant.

The proof is open. The equivalence checker left 3,566 compare points undecided after 300 s,
and 3,663 after 900 s. The miter proved the invariant (``phase == STORE`` implies
``step_item == 0``) on both sides in 0.5 s, since it holds after one step from any state that
meets it. Signal correspondence, with the invariant as a constraint, should then pair every
register of the two sides. It paired almost none, and ``pdr`` was undecided after 600 s in frame
13 with 2,467 of 2,474 flip-flops left. A miter of the unit against itself behaves the same
(2,474 flip-flops, 2,467 after ``&scorr``, also with two-step induction), so the pairing fails
in the miter of this unit, not because of the mutant. The same check on ``host_port`` against
itself merges all 1,186 flip-flops. The unit differs from it in its clock gate and its small
memories, and we did not find the cause.

The invariant's proof and the case above do show the mutant equal to the design by induction:
both start from the same reset state, and in any state that meets the invariant the mutated
``use_factor`` equals the design's, so every next state and output is the same and meets the
invariant again. That last step rests on reading the RTL, not on a tool, so the mutant stays
listed as a survivor whose proof is partly by hand.

Mutant 93, ``pw_done_q`` without its reset
------------------------------------------

Without its reset the register takes ``phase == CARRY && quiet`` at every edge of the unit's
gated clock, and the gate is open while the unit is in reset. The first core clock edge in reset
therefore clears it, as the reset did. In operation every reset of the core lasts at least two
core clock edges, since it is released through a synchronizer. In test mode the reset follows
``rst_n`` directly, and a pulse of ``rst_n`` between two edges of ``clk``, in the one cycle in
which ``pw_done_q`` is 1, leaves it at 1 after the reset. The sequencer, reset by the same pulse,
then sets ``pw_seen`` while it clears the memories, and every block start clears ``pw_seen``
before ``PH_WAIT_PW`` reads it. No output changes.

The proof is open. The equivalence checker on ``comber_core`` gave no answer after 529 s, with
416 registers of the design unknown. A miter needs the prediction-error unit and the sequencer
together, which no module of the design holds, and it was not built.

Figures
-------

Both columns come from ``signoff run signoff/comber_afc.toml --only
lock,design,bench,coverage,mutants -j 6``, the first before any change of this branch
(``build/signoff/mutants-before``) and the second on its last commit (``build/signoff/mutants``).

============================  =====================  =====================
Figure                        before (this branch)   after
============================  =====================  =====================
Mutants, all                  27 of 30 (90%)         27 of 30 (90%)
Mutants, control              18 of 20 (90%)         18 of 20 (90%)
Survivors                     3, 20, 24, 93, 101     3, 20, 24, 93, 101
Lines covered                 99.29%                 99.29%
Branches covered              98.17%                 98.17%
RTL simulation, twelve runs   45.3 s                 37.3 s
Latency (``test=workload``)   828 cycles             828 cycles
Block cycles                  6,859                  6,859
============================  =====================  =====================

The bench did not change between the two runs, so the simulation time differs only with the
load of the machine.

Open
----

- Mutants 3 and 93 are argued above but not proved. Both stay survivors without a proof.
- Mutant 101 is proved only under the clock and reset model of its wrapper.
- Mutant 20 is proved with ``scan_en`` at 0, and the kit's functional model of the SRAM is taken
  as the macro's behaviour.
- The equivalence checker proved none of the five. The miters in Yosys and ABC stand in for it
  where it gave no answer.
- Sign-off's figures do not move, because its own proofs of these mutants stay undecided.
