extraction-1: the SRAM table against sign-off's extraction
==========================================================

The SRAM table of route-6 read the flow's own extraction with capacitance scaled by 1.12 at the
slow corner and gave +0.100 ns of setup into ``u_win_ram``, while the whole sign-off run gave
+0.232 ns as its worst setup over every endpoint. We timed the worst SRAM endpoints of route-6
again three ways, one session a corner, on the same filled database:

- the flow's extraction (platform rules, scaled 1.12 / 1.0 / 0.88) with the kit's Liberty,
  which is what the table read until now,
- the SPEF files that sign-off extracted (its own rules and via resistances, nominal values at
  every corner, no scaling) with the kit's Liberty,
- the same SPEF with the Liberty files that sign-off's timing reads.

Worst setup at the slow corner, pin ``u_core/u_win_ram/u_macro/A_DIN[45]`` (path from
``u_core/u_seq/phase[1]``):

=========================================  ===================  ================
Parasitics and Liberty                     Setup slack (ns)     A_CLK arrival
=========================================  ===================  ================
flow extraction x1.12, kit Liberty         +0.100               1.434 ns
sign-off extraction, kit Liberty           +0.055               1.494 ns
sign-off extraction, sign-off's Liberty    +0.232               (sign-off run)
=========================================  ===================  ================

Two causes add up:

- Sign-off's extraction puts the SRAM clock pins 0.04 to 0.06 ns later than the flow's at the
  slow corner (``u_win_ram`` 1.494 against 1.434 ns), although it does not scale the
  capacitance. Its rules file and via resistances differ from the platform's. The launching
  flip-flops and the data path are delayed more than the capture edge, so the setup into
  ``u_win_ram`` reads 0.045 ns worse.
- Sign-off times the standard cells with the flow platform's copy of the slow Liberty
  (revision 0.1.3), and we time them with the kit's own (revision 0.1.4), whose cells are up
  to about 4% slower on this path. With sign-off's Liberty and sign-off's SPEF, our timing
  script gives +0.23 ns for the path, equal to sign-off's report.

Per SRAM at the slow corner (setup and hold into the macro, ns):

==================  ===============  ===============  ==============  ==============
SRAM                Setup, flow      Setup, sign-off  Hold, flow      Hold, sign-off
                    extraction       extraction       extraction      extraction
==================  ===============  ===============  ==============  ==============
``u_aux_ram``       0.188            0.166            0.724           0.734
``u_coef_ram0``     0.439            0.396            1.823           1.854
``u_coef_ram1``     0.574            0.555            1.557           1.545
``u_coef_ram2``     0.769            0.717            1.643           1.649
``u_spec_ram0``     1.031            1.008            1.546           1.606
``u_spec_ram1``     1.193            1.285            0.794           0.793
``u_spec_ram2``     1.136            1.109            0.766           0.769
``u_win_ram``       0.100            0.055            1.399           1.382
==================  ===============  ===============  ==============  ==============

At the fast corner the worst hold into an SRAM is ``u_aux_ram`` with +0.245 ns (flow) and
+0.254 ns (sign-off extraction).

Decision. The hand-off table now reads sign-off's extraction, as ``make sram-table`` after the
whole sign-off run, and keeps the kit's Liberty, which is the newer one and the one the flow
repairs against, so that its slacks are the lower of the two readings. The table states both
sources. The limits file fixes sign-off's corners, and with them its choice of Liberty, so the
sign-off figures stay on revision 0.1.3.

Not done: the whole design was not timed with sign-off's extraction and the kit's Liberty; only
the SRAM pins were.
