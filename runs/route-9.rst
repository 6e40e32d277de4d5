route-9: the first whole build of the release 1.3 changes
==========================================================

``make signoff THREADS=8`` ran in the main checkout on bb1e598 and cb9cfd8: the unit gates
closed in reset (rtl-fix-6), the reset trees and slew limits (reset-1), the spare cells
(spares-1) and the clock trunk (cts-2), merged. It did not reach a verdict that counts, and
each fault below was fixed before the release build.

Faults and fixes
----------------

- The scan hop check failed on one hop past ``u_spec_ram2`` (host transmitter, 792 um). The
  stitcher judged hops from each flop's origin, and the check from its centre, and the flop
  stood 3 um west of the SRAM's edge by the first and inside it by the second. The stitcher
  now takes centres too (77c1e4a), and the hops passed: four chains of 1,690, 1,690, 1,690
  and 1,689, longest 1,219 um.
- The tree check failed on the filled database with 3.649 ns of insertion at the slow corner.
  The builder reached the prediction-error unit's gate through two ``buf_4`` levels of 0.33 ns
  each, and balancing then lifted every branch to that latest sink (3.618 ns before
  balancing). Two trials on the same placement, strong buffers alone in the trees from the
  taps and behind the gates, and that with a trunk pitch of 750 um, gave 3.188 and 3.193 ns;
  the first was kept (bb1e598).
- The scan shift run failed on the 56 spare flip-flops, which stand in no chain. It now
  accepts a flop named ``spare_*`` outside the chains when its clock, data, scan data and scan
  enable come from tie cells (cb9cfd8).
- Sign-off could not read the final netlist. The balancing buffers, the reset tree buffers and
  the spare tie cells each drove a net of their own name, which Verilog cannot hold, so rtl,
  structure, equiv, crossings, power, ir and the gate-level runs stopped on
  ``clock_balance_1``, and 2,062 nets had no parasitics. Every stage now renames such nets
  with the suffix ``_net`` when it saves its database (c8053e1).
- Sign-off's electrical check found ``clock_tap_riser1`` with ten loads and ``clock_balance_8``
  with nine, over the fanout limit of 8. A twin driver on the same input now takes half the
  loads of such a net (f9ee0a8).
- Sign-off's electrical check also holds the bond pads' pins to the 1.0 ns slew limit. They lie
  on the output pads' board nets (2.812 ns at the slow corner into 10 pF), and sign-off refuses
  them as ``[[timing.macro_pin]]`` entries. This stands in ``signoff/pending`` with a reason
  that starts with 'tool:', and ``make check-slew`` holds every other pin to the limits
  (d71a92d).

The rest of that run passed: lvs (26 of 26, the spare cells included), drc, routing, antenna,
grid, macros, clocks, constrained, sdc, exceptions, corners, placement, bench, coverage and
mutants.

A check of the renaming
-----------------------

To see the timing and power that the renamed nets give, the nets of route-9's final DEF were
renamed in a copy by the same rule, and sign-off ran ``--only
parasitics,slack,electrical,power,equiv`` on it::

    PASS  parasitics   3 of 3 items passed, 118 s
    PASS  slack        36 of 36 items passed, 118 s
    PASS  power        7 of 7 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 30 s
    figures: power_mw=3.4437 period_ns=8.68 setup_slack_ns=1.0584 hold_slack_ns=0.12239

Its electrical check failed only on the bond pads and the two fanouts above. This layout has
rtl-fix-6 but not rtl-fix-7, and 167 flip-flops free on ``clk``. Its power by cell class
(``scripts/power_breakdown.py``):

==================================  ======  ========
class                               cells   mW
==================================  ======  ========
flip-flops and latches              6,819   1.310
clock tree buffers                  2,709   1.666
of which reached from a clock pad   214     1.315
of which behind a gate              2,495   0.351
clock gates                         222     0.154
logic                               55,678  0.208
SRAM macros                         8       0.043
pads                                282     0.063
total                                       3.444
==================================  ======  ========
