place-13: where the host port and the beamformer are placed
============================================================

The floorplan placed ``u_host_port`` on the east edge and ``u_bf`` beside ``u_aux_ram``, but
release-11 and the flow of release 1.2 placed both west of the die centre. We measured why on the
free placement and then held both units on the east side with regions, to see what that
costs. All three runs start from the current synthesis netlist and go through detailed placement
and then global routing, with four threads. ``make place-report`` (``scripts/place_report.tcl``
and ``scripts/unit_pull.py``) gave the figures. The free run, place-13, gave the same
detailed-placement DEF, byte for byte, as the same flow on eight threads.

Cause
-----

Placement follows the nets, and the nets of both units run to the middle and west of the
die. Cells without a hierarchical name are counted with the unit of their nearest named
neighbours, so the split between units is approximate. The totals are not.

=========================  ==========================  ===================================
unit                       net ends in other units     largest shares (mean x of the ends)
=========================  ==========================  ===================================
``u_host_port``            1,753, of which 4 at pads   ``u_inbuf`` 275 (950), ``u_bf`` 270
                                                       (1,028), ``u_pem`` 253 (693),
                                                       ``u_regs`` 216 (868), ``u_aux_ram``
                                                       wrapper 193 (1,251), ``u_seq`` 160
                                                       (973), the macro's pins 50 (2,098)
``u_bf``                   2,167, none at pads         ``u_sub`` 481 (1,065), ``u_seq`` 372
                                                       (1,028), ``u_host_port`` 361 (1,093),
                                                       ``u_xform`` 354 (1,516), ``u_pem``
                                                       316 (791), ``u_win_ram`` 106 (704)
=========================  ==========================  ===================================

Coordinates are die microns, and the core centre is at x 1,388. The host port exchanges
parallel words with the input buffers, the registers, the sequencer (the arbiter of
``u_aux_ram``) and the beamformer, and its only pad nets are ``host_fsync``, ``host_sdin``,
``host_sdout`` and ``host_mic_sdout``, which have budgets of about 98 ns. It reaches
``u_aux_ram`` through the arbiter and the wrapper's read register, and these sit with the
units that share the memory, not at the macro's pins. The beamformer reads the window
memory on the west edge and the transform buffer, and writes to the subtractor's and host
port's registers. In place-13 the host port's cells lie at x 993 and the beamformer's at
x 1,100, beside the subtractor (1,052) and the sequencer (1,143).

Regions tried
-------------

Both runs add inclusive regions to ``flow/global_place.tcl``, built from the SRAMs' boxes
by query, in the same way as the SPI target's. Each region holds the cells that keep the
unit's name: 317 cells (20,000 um2) of the host port and 206 (12,850 um2) of the
beamformer.

* place-13-east. The host port takes the strip from 40 um east of ``u_spec_ram1`` to the east
  edge of the core, between the halos of ``u_aux_ram`` and ``u_coef_ram1`` (144 x 1,186 um).
  The beamformer takes the band above the halo of ``u_aux_ram``, from its west end to that
  strip (641 x 250 um).
* place-13-east-small. The same places, with each region about 2.5 times the area of its
  cells: the host port 144 x 350 um above the halo of ``u_aux_ram``, and the beamformer
  180 x 180 um west of it.

Global placement keeps every other cell out of a region, which we had not expected for an
inclusive one. In place-13-east the area left to the other cells fell from 1.78 to
1.45 mm2, so the placer raised their density from 0.50 to 0.57 while the two regions stayed
8% and 12% full. The small regions take 0.08 mm2.

Results
-------

Timing is at the slow corner with placement parasitics and ideal clocks. Power is at the
typical corner with placement parasitics and ideal clocks, and with no activity file. Inputs
toggle at 0.1 of their clock with a duty of 0.5, scan_en and scan_in are held at 0 and
rst_n at 1, and the rest follows by propagation. Wire lengths are in metres.

=============================================  ==========  ==============  ===================
figure                                         place-13    place-13-east   place-13-east-small
=============================================  ==========  ==============  ===================
HPWL at the end of global placement            3.831       3.790           4.054
wire estimate of global placement              4.104       4.056           4.345
HPWL after detailed placement                  4.005       4.000           4.261
global route wire                              5.551       5.544           5.920
global route overflow                          0           4               5
worst setup slack (ns)                         +0.674      +0.823          +0.528
setup TNS (ns)                                 0           0               0
worst hold slack, ideal clocks (ns)            -0.483      -0.403          -0.364
worst setup from ``u_bf`` (ns)                 +3.161      +2.935          +3.175
worst setup into ``u_bf`` (ns)                 +4.772      +4.584          +4.103
worst setup from ``u_host_port`` (ns)          +7.439      +7.502          +7.249
worst setup into ``u_host_port`` (ns)          +5.183      +5.771          +5.519
``host_sdout``, ``host_mic_sdout`` (ns)        +139.9      +140.6          +140.7
``clk`` to ``host_bclk``, bound 8.68 ns (ns)   +7.172      +6.841          +6.955
``host_bclk`` to ``clk``, bound 8.68 ns (ns)   +6.776      +7.032          +5.862
power, typical (mW)                            18.952      18.915          18.960
floorplan check                                pass        pass            pass
scan hop check                                 pass        fail            fail
=============================================  ==========  ==============  ===================

None of the 30 worst setup paths in any run starts or ends in either unit. They all lie
inside the lanes. The output path's latency is counted in cycles by the RTL, and its paths in
these two units keep more than 2.9 ns at the slow corner in every run.

Where the units went, as the centroid of each unit's cells (die microns):

===================  ============  ==============  ===================
unit                 place-13      place-13-east   place-13-east-small
===================  ============  ==============  ===================
``u_host_port``      993, 785      2,227, 947      2,251, 767
``u_bf``             1,100, 966    1,764, 832      2,062, 696
``u_codec_rx``       858, 750      2,185, 981      2,240, 950
``u_link_rx``        499, 407      2,175, 1,016    2,341, 1,027
``u_inbuf``          852, 1,365    2,041, 1,151    2,235, 1,255
``u_seq``            1,143, 1,246  1,852, 1,261    2,075, 1,255
``u_regs``           846, 1,258    1,674, 1,216    1,965, 1,151
``u_pem``            645, 826      1,881, 942      1,941, 780
``u_lane0``          1,647, 1,523  780, 1,209      971, 1,375
``u_lane1``          2,169, 1,154  1,568, 1,570    1,622, 1,481
``u_lane2``          2,018, 709    910, 624        729, 774
===================  ============  ==============  ===================

The pictures by unit (``scripts/picture_units.py`` on each detailed-placement DEF) show the
same. With the regions, the input buffers, sequencer, registers, prediction-error unit and
both west ports follow the two units to the east side. The codec and link ports move 1.3 to
1.8 mm east, away from their pads, and the lanes move west. In place-13-east most of the region area stays empty
while the rest of the core packs more tightly. The scan hop check failed on the registers'
request synchronizer, which now lies between the SPI target's region and the registers::

    place-13-east:       chain 3 hop of 1148 um crosses u_core/u_spec_ram0/u_macro:
                         u_core/u_regs/u_request_sync/stage1$_DFF_PN0_ -> u_core/u_regs/u_request_sync/stage2$_DFF_PN0_
                         FAIL  no hop crosses an SRAM (2 do)
    place-13-east-small: FAIL  longest hop 1383 um, at most 1300 um
                         (u_core/u_regs/u_request_sync/stage1$_DFF_PN0_ -> u_core/u_regs/u_request_sync/stage2$_DFF_PN0_)

Decision
--------

We keep the free placement and correct the floorplan in ``doc/plan.rst``. Large regions
gave the same wire length and power as the free placement. However, they emptied about a
fifth of the free rows, added global-route overflow, moved the west ports to the east side and
failed the scan hop check. Regions sized to the units cost 6.4% of wire length after detailed
placement and 0.146 ns of worst setup slack, and failed the same check. Neither puts the die
in the plan's west-to-east order. The east pads carry four slow serial signals, so the
units follow their parallel traffic. ``flow/global_place.tcl`` is unchanged.

Power method
------------

The first power figures left scan_en at the default activity. They were 87.70 mW for
place-13 and 74.12 mW for place-13-east, and 7.2 mW of the difference was one scan_out pad.
With scan_en toggling, every flip-flop takes part of its scan input's activity, so the figure
followed the order of the chains, which the stitching takes from the placement. The place
report now holds the scan and reset inputs still.

Not checked
-----------

* Each arrangement was placed once. Run-to-run spread of the placer was not measured, so
  differences of a few tenths of a percent in wire and power, and of about 0.15 ns in the
  lanes' slack, are not taken as a result.
* Timing after the clock tree and after repair on global routes was not compared, and no
  run went to detailed routing or sign-off.
* Power uses a default activity, not the testbench's workload.
