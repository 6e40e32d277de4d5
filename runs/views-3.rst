views-3: via resistance in the hand-off extraction
==================================================

The first whole build of the 1.4 changes (commit 9b16d7c, clean checkout, ``make signoff
THREADS=8``) failed one closing step, the read-back of the views::

    func  slow    host_fsync      setup  139.925   140.229  -0.304  DISAGREES
    FAIL  1 port figures differ from the flat timing by more than 0.3 ns

The slow model gave 0.304 ns less setup slack at ``host_fsync`` than flat timing on sign-off's
parasitics. Release-13 had read -0.248 ns at the same port. Its worst path runs 6.6 ns from the
pad through hold buffers and a buffered fanout to ``u_tx/beam_shift[5]``, the longest input
path of the die, and the new placement made it a little longer.

Cause
-----

We timed that path in OpenROAD on the same final DEF with each set of parasitics:

=====================================================  ==============
parasitics                                             setup slack
=====================================================  ==============
sign-off's slow extraction                             140.229 ns
the views' slow SPEF                                   140.123 ns
the views' extraction with the kit's OpenRCX rules     140.123 ns
the same with the technology LEF's via resistance      140.154 ns
=====================================================  ==============

The model itself lies 0.198 ns below flat timing on its own SPEF, and the rest is extraction.
The platform's wire estimate (``setRC.tcl``), which the flow sources, sets the via layers to a
tenth of the technology LEF's resistance (2.0 ohm for Via1 to Via4 against 20 ohm), and the
value stays in the database that the views extract from. Sign-off extracts with the LEF's
values.

Fix
---

``flow/views.tcl`` gives every cut layer the technology LEF's resistance before the hand-off
extraction, and fails unless it finds all seven. Only the views' layout session changes. The
flow's own extractions for repair keep the platform's values, so no stage before the views is
rebuilt.

Run on the first 1.4 build's final database, the new views read back with all 99 port figures
agreeing, ``host_fsync`` at -0.275 ns (slow), -0.188 ns (typical) and -0.131 ns (fast). The
release build's figures are in ``runs/release-1.4.rst``. The model's own 0.198 ns at this port
is not explained; it is pessimistic, and the check does not allow for it.
