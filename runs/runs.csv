run,description,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-1,first synthesis of the whole RTL,synthesis,0.21,,,,,1283882,88330
place-1,synth-1 netlist,detail placement,-1.24,-1.24,-0.39,,,1506669,
place-2,place-1 with every scan cell on scan_en,detail placement,-1.22,-1.22,-0.38,,,,
place-3,one bit clock per scan chain; RTL update with 11416 registers,detail placement,0.30,0.00,-0.37,,,,
synth-2,RTL update,synthesis,0.24,,,,,1226007,83525
place-4,synth-2 netlist,detail placement,-0.18,-0.34,-0.47,0.100,,1443858,92709
synth-3,RTL update,synthesis,0.28,,,,,1154365,77870
place-5,synth-3 netlist,detail placement,0.13,0.00,-0.43,0.100,,1361324,86343
synth-3d,synth-3 with a 5% derate in the synthesis estimate,synthesis,0.17,,,,,1153971,78066
place-6,synth-3d netlist,detail placement,0.31,0.00,-0.37,0.099,,1365345,86895
synth-4,RTL update,synthesis,0.21,,,,,950530,66762
place-7,synth-4 netlist,detail placement,0.52,0.00,-0.46,,,1114049,
synth-5,RTL update,synthesis,0.21,,,,,933208,65576
place-8,synth-5 netlist,detail placement,0.51,0.00,-0.33,0.099,,1096933,73000
synth-6,RTL update with the shared step unit,synthesis,0.17,,,,,906519,63494
place-9,synth-6 netlist,detail placement,0.03,0.00,-0.43,0.099,,1066727,70784
synth-7,RTL update,synthesis,0.20,,,,,776519,55243
place-10,synth-7 netlist,detail placement,0.40,0.00,-0.32,0.099,,912676,61653
synth-8,RTL with input buffers and output banks in SRAM and the one-lane PEM,synthesis,,,,,,781744,55579
place-11,synth-8 netlist in the outline re-fixed from synth-8,detail placement,-0.02,-0.02,-0.33,0.100,,1847884,
place-12,RTL of 2718d7d (reset restructuring and the step unit's guarded read),detail placement,0.09,0.00,-0.27,0.099,,1851651,55366
cts-1,clock tree on the place-11 placement with the SRAMs clocked ahead,clock tree,1.22,0.00,0.10,,,1866905,
groute-1,cts-1 with Metal2 and Metal3 cut by 0.65 and 0.50,global route,-0.30,-0.47,0.04,61978,,1866926,
groute-2,groute-1 with Metal2 and Metal3 cut by 0.40 and 0.30,global route,-0.23,-0.23,-0.03,13022,,1866905,
groute-3,placement density 0.50 with the cuts of groute-1,global route,0.27,0.00,0.01,45616,,1869684,
groute-4,placement density 0.50 with the cuts of groute-2,global route,0.29,0.00,-0.03,4384,,1869684,
route-1,groute-4 with repair on the global routes and the LEF's wire values,detailed route,-1.36,-136.20,0.27,4818,0,1874364,
route-2,route-1 with fitted wire values and both modes from the tree on and an ECO on scaled parasitics,GDS,0.130,0.00,0.149,4075,0,1897499,64322
route-3,committed flow on the RTL of 2718d7d without the ECO step for the last markers,GDS,0.087,0.00,0.132,7184,3,1895659,64488
route-4,route-3 with the ECO step that moves cells and routes again around the last markers,GDS,0.087,0.00,0.132,7184,0,1895659,64488
route-5,route-4 with the constant nets rebuilt after placement and a second ECO round,GDS,0.375,0.00,0.123,6627,0,1897842,65085
route-6,frozen RTL of f00576d through the committed flow with our own fill and a whole sign-off run (PASS),sign-off,0.232,0.00,0.152,6632,0,1904749,65537
groute-5,route-6 with the TopMetal1 straps 2 um wide at 120 um,global route,0.249,0.00,0.100,1501,,1904604,
groute-6,groute-5 with the scan tour by regions and Metal1 cut by 0.70 in the halos,global route,0.853,0.00,0.101,1,,1890564,
groute-7,groute-6 with halo flops taken at the halo edge and Metal2 and Metal3 cut by 0.15 in the halos,global route,0.930,0.00,0.102,10,,1891276,
groute-8,route-6 with the scan tour of groute-7 alone,global route,1.011,0.00,0.101,3,,1893057,
groute-9,groute-8 with the straps of groute-5,global route,0.915,0.00,0.100,2,,1890804,
groute-10,groute-9 with 100 rounds of the router,global route,0.915,0.00,0.100,2,,1890804,
groute-11,groute-9 with 50% placement blockages beyond the halo corners,global route,0.939,0.00,0.102,1,,1892103,
groute-12,groute-11 with Metal1 cut by 0.70 in the halos,global route,0.867,0.00,0.101,0,,1889980,
groute-13,groute-12 with the bit-clock and SPI groups taken nearest first,global route,0.825,0.00,0.100,0,,1889528,
groute-14,groute-13 with the TopMetal1 straps 4 um wide at 120 um,global route,0.558,0.00,0.101,0,,,
groute-15,groute-13 with the TopMetal1 straps 2 um wide at 60 um,global route,0.900,0.00,0.102,0,,1890541,
route-7,groute-15 through detailed routing without the ECO,detailed route,0.754,0.00,0.085,0,0,1890557,
place-12,final RTL with the flow of groute-15; the scan hop check failed on a 1363 um SPI hop across u_spec_ram1,detail placement,,,,,,,
route-8,clean-checkout make signoff of 5e0c0f9 with the SPI region (SIGNOFF PASS),sign-off,0.827,0.00,0.135,0,0,1899920,65285
rtl-fix-3,clock gating for release 1.1 at 873a434; 535 flip-flops free on clk against 938,synthesis,0.25,,,,,,48738
gate-1,release 1.0 RTL with inferred clock gates; 10.08 mW,fill + partial sign-off,1.106,0.00,0.139,,0,,
gate-2,rtl-fix-3 and the crossing resets of rtl-fix-4; 4.880 mW,fill + partial sign-off,1.057,0.00,0.137,,0,,
gate-3,gate-2 with a weight on power in synthesis; 4.564 mW,fill + partial sign-off,0.677,0.00,0.136,,0,,
gate-4,gate-2 with the SRAM gates of rtl-fix-4; 4.877 mW,fill + partial sign-off,0.964,0.00,0.134,,0,,
gate-5,gate-4 with a weight on power in synthesis; 4.627 mW,fill + partial sign-off,0.944,0.00,0.133,0,0,,
gate-6,gate-5 with the chip enables cut in reset and the test_mode hold exception dropped; 4.239 mW (6 threads),fill + partial sign-off,0.996,0.00,0.139,0,0,,
signoff-11,make signoff of 23fd5a3 (gate-5 RTL): 28 checks passed; exceptions failed on the test_mode hold exception and record on the 1.0 figures,sign-off,0.978,0.00,0.142,0,0,939240,
release-11,clean-checkout make signoff of c495401 (SIGNOFF PASS; view read-back of the models failed),sign-off,0.996,0.00,0.139,0,0,926714,59033
drc-extra-2,sign-off drc with the kit extra rules on the release-11 GDS (PASS; 58 min),drc,,,,,0,,
views-2,views of release-11 written again from its final database; read-back against flat port timing on sign-off parasitics (PASS; 99 figures within 0.131 ns),views,,,,,,,
fault-coverage-1,make fault-coverage on the release-11 netlist (4096 random patterns; 79.84% of 265409 collapsed stuck-at faults; 88.67% with one shift cycle),fault simulation,,,,,,,
scan-capture-1,make scan-capture on the release-11 netlist (64 patterns; 416544 bits compared and none wrong; 14048 masked in the SRAM read registers),scan capture,,,,,,,
cases-1,bench cases for a codec gap and LATENCY 751 to 755 and the fill-level floor and scan shift in mid-transfer; test=framing fails on the floor,bench,,,,,,,
rtl-fix-5,input buffers read zeros for frames 32 or more ahead of the writer; test=framing floor case passes,RTL and bench,,,,,,,
mutants-1,the five mutant survivors: no port sequence shows them; miters prove 24 and 20 and 101 under a clock model,mutants,,,,,,,
held-reset-1,SRAM pins of the release-11 netlist with rst_n held (8 of 8 macros without clock edge or enable),gate-level simulation,,,,,,,
power-2,power of a held reset on release-11 from the gate-level activity (11.18 mW typical),power,,,,,,,
pictures-1,layout pictures of release-11: placement by unit and clk tree and routed wires,pictures,,,,,,,
release-12,clean-checkout make signoff of ae5f799 with --record (SIGNOFF PASS; every own check and closing step passed),sign-off,1.047,0.00,0.130,0,0,940066,60553
drc-extra-3,sign-off drc with the kit extra rules on the release-12 GDS (PASS; 863 rules; 35 min),drc,,,,,0,,
release-1.2,signoff run --release on release-12 (SIGNOFF PASS; 30 checks with the record; 35 min),release run,1.047,0.00,0.130,0,0,940066,60553
ci-v1.2,.ci/run on a clean clone of the release commit with an empty HOME and THREADS=4 (7 passed; 0 failed; 11 min),ci,,,,,,,
rtl-fix-6,unit clock gates closed in reset and the pipeline step and path gated; 167 flip-flops free on clk against 188,synthesis and RTL checks,,,,,,,48918
reset-1,slew limits in the constraints and planned reset trees; through global route (THREADS=4),global route,0.448,0.00,0.100,0,,1857862,
place-13,free placement of the host port and beamformer with four threads (same DEF as on eight threads; global route 5.551 m and no overflow),detail placement,0.674,0.00,-0.483,,,1802116,
place-13-east,place-13 with the host port and beamformer in east regions as large as the free rows (global route 5.544 m with overflow 4; scan hop check failed),detail placement,0.823,0.00,-0.403,,,1803176,
place-13-east-small,place-13 with east regions of 2.5 times the units' cells (global route 5.920 m with overflow 5; scan hop check failed),detail placement,0.528,0.00,-0.364,,,1804754,
spares-1-base,the release 1.2 commit with THREADS=4 for comparison with spares-1,global route,1.001,0.00,0.100,0,,1855993,
spares-1,56 clusters of spare cells (840 cells) placed after detailed placement,global route,1.003,0.00,0.100,0,,1868427,
cts-2a,release 1.2 clock tree rebuilt at THREADS=4 (reference for the trunk),clock tree,0.919,0.00,0.093,,,1852110,
cts-2b,clock trunk through the centre band with balancing behind the gates,clock tree,0.945,0.00,0.094,,,1883111,
groute-cts-2a,cts-2a global route (first-route overflow; 0 at the end),global route,1.001,0.00,0.100,8950,,1855993,
groute-cts-2b,cts-2b global route (first-route overflow; 0 at the end),global route,0.887,0.00,0.100,9493,,1888189,
rtl-fix-7,clock gates for the frame pointers of the input buffers and the window-load registers of the sequencer; 116 flip-flops free on clk against 167,synthesis and RTL checks,,,,,,,48668
route-9,first whole build of the 1.3 changes (bb1e598 and cb9cfd8; six faults; no verdict that counts),signoff,,,,,,,
route-9-renamed,sign-off parasitics slack electrical power and equiv on route-9's final DEF with the nets renamed (power 3.444 mW),signoff,1.058,0.00,0.122,,,,
release-13,clean-checkout make signoff THREADS=8 SIGNOFF_FLAGS=--record of 0cf022e (SIGNOFF OPEN; electrical open on the bond pads; held reset 2.669 mW over 2.5),signoff,0.875,0.00,0.123,0,0,1009402,65126
release-1.3,signoff run --release on release-13 (SIGNOFF FAIL on the bond pads slew alone; 29 passed with the record; 31 min),release run,0.875,0.00,0.123,0,0,1009402,65126
ci-v1.3,.ci/run on a clean clone of the release commit (v1.3) with an empty HOME and THREADS=4 (7 passed; 0 failed; 14 min),ci,,,,,,,
first-14,clean-checkout make signoff THREADS=8 of 9b16d7c (SIGNOFF FAIL on drc alone: 658 Pad.fR markers of the bond pads drawn by the merge; views read-back missed by 0.304 ns; held reset 1.797 mW),signoff,1.025,0.00,0.119,0,0,1018352,66539
release-14,clean-checkout make signoff THREADS=8 SIGNOFF_FLAGS=--record of c7f7722 (SIGNOFF OPEN; drc open on the Pad.fR rules of the kit's bond pad; every closing step passed; held reset 1.797 mW),signoff,1.025,0.00,0.119,0,0,1018352,66539
drc-extra-14,signoff drc with the kit's extra rules on the release-14 GDS (Pad.fR open; 6912 Pad.kR markers inside the kit's bond pads; 31 min),drc,,,,,6912,,
release-1.4,signoff run --release on release-14 (SIGNOFF FAIL on the Pad.fR row alone; 29 passed with the record; 42 min),release run,1.025,0.00,0.119,0,0,1018352,66539
ci-v1.4,.ci/run on a clean clone of the release commit (v1.4) with an empty HOME and THREADS=4 SIGNOFF_CORES=4 (7 passed; 0 failed; 11 min),ci,,,,,,,
exit-1,release-14 layout with the bond pads moved out 7 um and the exits drawn by the merge; signoff --only drc and lvs (drc 3 of 3 with no Pad.fR marker; lvs 25 of 25),drc and lvs,,,,,0,,
exits-a,1.5 floorplan with the bond pads on their nets and the pins over bond pad and exit (extraction of the routed stage stopped on 28 port nets open),detailed route,,,,1,0,,
exits-b,bond pads off their nets (76 router shorts with the ports' pins and the bond pads),ECO,0.502,0.00,0.116,0,76,,
exits-c,bond pads on their nets and the signal pins over the bond pad alone (pad nets left unrouted; extraction stopped),detailed route,,,,0,0,,
exits-d,bond pads out of the database (12 core supply ports without metal under their pins),detailed route,0.502,0.00,0.070,0,12,,
release-15,clean-checkout make signoff THREADS=8 SIGNOFF_FLAGS=--record of b5dd23d (SIGNOFF PASS; every closing step passed; held reset 1.737 mW),signoff,0.753,0.00,0.117,0,0,1016706,66563
drc-extra-15,signoff drc with the kit's extra rules on the release-15 GDS (6912 Pad.kR markers inside the kit's bond pads; no Pad.fR; 34 min),drc,,,,,6912,,
release-1.5,signoff run --release on release-15 (SIGNOFF PASS; 30 passed with the record; 36 min),release run,0.753,0.00,0.117,0,0,1016706,66563
ci-v1.5,.ci/run on a clean clone of the release commit (v1.5) with an empty HOME and THREADS=4 SIGNOFF_CORES=4 (7 passed; 0 failed; 10 min),ci,,,,,,,
model-1,model/figures.py delay (240000 blocks; up to 22 LSB) and stability (stable up to MU 0x0800; runs/model-1.rst),model,,,,,,,
ports-1,first layout of the mended port and step RTL without the per-bank publish count (make gds THREADS=8; 10 min),GDS,0.704,0.00,0.120,0,0,,
stitch-1,first release-16 attempt stopped at make check-scan-hops (chains 1718/1718/1718/1715; one hop of 1227 um across u_coef_ram2),scan stitch,,,,,,,
stitch-2,scan stitching by running shares and 2-opt group orders joined at their best unit on the same placement (chains 1717/1718/1717/1717; longest hop 1002 um; none across an SRAM),scan stitch,,,,,,,
release-16,clean-checkout make signoff THREADS=8 SIGNOFF_FLAGS=--record of 6518a8b (SIGNOFF PASS; every closing step passed; held reset 1.987 mW; 53 min),signoff,0.864,0.00,0.053,0,0,1017240,65138
drc-extra-16,signoff drc with the kit's extra rules on the release-16 GDS (6912 Pad.kR markers inside the kit's bond pads; no Pad.fR; 35 min),drc,,,,,6912,,
release-1.6,signoff run --release on release-16 (SIGNOFF PASS; 30 passed with the record; 33 min),release run,0.864,0.00,0.053,0,0,1017240,65138
ci-v1.6,.ci/run on a clean clone of the release commit (v1.6) with an empty HOME and THREADS=4 SIGNOFF_CORES=4 (7 passed; 0 failed; 9 min),ci,,,,,,,
mend-1,first layout of the three-bit publish count with a sample 0 register per count at fc5fe94 (make gds THREADS=8; sign-off structure crossings equiv slack clocks electrical passed; a review then found T9),GDS,0.999,0.00,0.115,,,,
mend-2,layout of the sample 0 registers written at the publish and the returned synchronized count at 926b8e2 (make gds THREADS=8; sign-off lock design bench structure crossings equiv slack clocks electrical rtl passed),GDS,0.853,0.00,0.127,,,,
release-17a,clean-checkout make signoff THREADS=8 SIGNOFF_FLAGS=--record of 72d1579 (SIGNOFF PASS; every closing step passed; held reset 1.931 mW; 60 min; release and extra-rules runs stopped for the half-period bound of a19b855),signoff,0.853,0.00,0.127,0,0,1055596,67831
release-17,clean-checkout make signoff THREADS=8 SIGNOFF_FLAGS=--record of a19b855 (SIGNOFF PASS; every closing step passed; held reset 1.839 mW; 47 min),signoff,0.990,0.00,0.125,0,0,1043411,65923
drc-extra-17,signoff drc with the kit's extra rules on the release-17 GDS with the commands of make drc-extra (6912 Pad.kR markers inside the kit's bond pads; no Pad.fR; 34 min),drc,,,,,6912,,
miter-sync-1,make mutant-miter-sync_bit_12 on release 1.7 RTL (lost reset of u_tx.u_count_sync2.stage1; no answer within 600 s),mutant miter,,,,,,,
release-1.7,signoff run --release on release-17 (SIGNOFF PASS; 30 passed with the record; 26 min),release run,0.990,0.00,0.125,0,0,1043411,65923
crossings-17,signoff run --only crossings on release-17 with the reworded reason of the sample 0 registers' crossing entry (14 of 14),crossings,,,,,,,
ci-v1.7,.ci/run on a clean clone of the release commit (v1.7) with an empty HOME and THREADS=4 SIGNOFF_CORES=4 (7 passed; 0 failed; 9 min),ci,,,,,,,
