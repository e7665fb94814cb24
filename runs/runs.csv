run,date,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,cells,note
synth-tile-d8,2026-12-22,tmu_tile,synthesis,2,,,,,9868,50280,first count; estimated slack; 3.6% SLVT
synth-norm-d8,2026-12-22,tmu_norm,synthesis,12,,,,,13019,72628,first count; estimated slack; 12.1% SLVT
synth-top-d8,2026-12-22,palisade_tmu,synthesis,1,,,,,30220,56736,first count; partitions as black boxes; 11.2% SLVT
synth-tile-d4,2026-12-22,tmu_tile,synthesis,1,,,,,7824,33689,sizing trial at DEPTH 4; not kept
synth-top-d4,2026-12-22,palisade_tmu,synthesis,5,,,,,30217,56735,sizing trial at DEPTH 4; not kept
synth-tile-d2,2026-12-22,tmu_tile,synthesis,20,,,,,6844,26332,sizing trial at DEPTH 2; not kept
synth-top-d2,2026-12-22,palisade_tmu,synthesis,2,,,,,30210,56476,sizing trial at DEPTH 2; not kept
pnr-tile-0,2026-12-22,tmu_tile,placed,29.6,0,-6.6,19,,7560,53214,bring-up on a tile netlist synthesized in the build folder; not kept
pnr-top-grid,2026-12-22,palisade_tmu,floorplan,,,,,,,,grid without M7 straps stopped at PDN-0179; M7 straps added
pnr-tile-1,2026-12-22,tmu_tile,placed,30.3,0,-6.6,27,,7538,53278,aspect 1.07; 127.3 x 135.8 um
pnr-norm-1,2026-12-22,tmu_norm,placed,28.9,0,-9.4,2,,11232,75074,aspect 2.0; 107.0 x 212.0 um; chains of 463 over 350
pnr-top-0,2026-12-22,palisade_tmu,floorplan,,,,,,,,die 549.5 x 343.4 um on the first views; partition aspects reset
pnr-tile-2,2026-12-22,tmu_tile,placed,26.5,0,-6.6,18,,7514,52892,aspect 1.17; 121.7 x 142.0 um
pnr-norm-2,2026-12-22,tmu_norm,placed,25.2,0,-9.3,6,,10973,74260,aspect 3.0; 87.8 x 258.9 um
pnr-top-1,2026-12-22,palisade_tmu,placed,-344.5,-344.5,-10.2,5385,,12573,95095,die 520.1 x 325.1 um; repair strung HB1xp67 cells
pnr-tile-3,2026-12-22,tmu_tile,placed,30.3,0,-6.6,7,,7695,53027,don't-use list in every stage
pnr-norm-3,2026-12-22,tmu_norm,placed,31.8,0,-9.1,4,,11242,75592,don't-use list in every stage
pnr-top-2,2026-12-22,palisade_tmu,placed,44.3,0,-10.2,16008,,12739,93536,don't-use list in every stage
pnr-tile-4,2026-12-22,tmu_tile,placed,27.4,0,-6.6,15,,7701,52897,bus pins spread over the rows below the SRAMs
pnr-top-3,2026-12-22,palisade_tmu,placed,31.5,0,-10.2,8026,,12681,92659,tile views with the spread bus pins
pnr-top-4,2026-12-22,palisade_tmu,placed,33.4,0,-6.8,46445,,12344,86353,top netlist synthesized against the views; 522.3 x 326.4 um
pnr-tile-5,2026-12-22,tmu_tile,placed,26.4,0,-6.7,66,,7699,52756,SRAM pair on the south edge; withdrawn
pnr-top-5,2026-12-22,palisade_tmu,placed,30.8,0,-6.6,51758,,12301,85931,on the south-edge tile views; withdrawn
pnr-top-6,2026-12-22,palisade_tmu,placed,24.5,0,-6.8,40002,,12080,83816,channels rounded down to sites and rows; full pclk chain
pnr-top-x36,2026-12-22,palisade_tmu,placed,30.7,0,-6.5,1845,,12058,83130,trial with a 36 um crossbar channel; 543.9 x 339.9 um
pnr-top-7,2026-12-22,palisade_tmu,placed,33.8,0,-7.0,43508,,12206,84828,floorplan check passes
pnr-top-8,2026-12-22,palisade_tmu,placed,37.3,0,-6.9,44379,,12091,84371,APB pins on the south edge below the store
route-tile-1,2026-12-22,tmu_tile,final,56.6,0,3.7,35,0,7970,56059,first route; M2 adjustment 0.40; extracted timing SS setup and FF hold
route-tile-1e,2026-12-22,tmu_tile,final after ECO,56.7,0,10.2,35,0,7993,56343,ECO pads hold to the margin; sign-off fails bist setup -102.6 ps and slew on 23 pins
route-tile-gr25,2026-12-22,tmu_tile,detailed route,20.8,0,10.0,16,0,7955,56043,trial with 0.25 on every layer; estimated timing; kept
route-norm-1,2026-12-22,tmu_norm,final,22.2,0,4.3,10,0,11431,78376,first route; M2 adjustment 0.40
route-norm-1e,2026-12-22,tmu_norm,final after ECO,22.2,0,10.4,10,0,11445,78569,ECO pads hold to the margin
route-norm-2,2026-12-22,tmu_norm,final after ECO,23.3,0,9.9,5,0,11460,78514,0.25 on every layer
route-tile-3,2026-12-22,tmu_tile,final after ECO,26.5,0,10.5,26,0,7927,56339,port buffers; repair in func and bist; electrical repair without case analysis
synth-tile-5,2026-12-22,tmu_tile,synthesis,2,,,,,9868,50280,clean rebuild; counts unchanged; 3.6% SLVT
synth-norm-c40,2026-12-22,tmu_norm,synthesis,22,,,,,13044,72830,NORM_SCAN_CHAINS 40; 12.3% SLVT
synth-top-views,2026-12-22,palisade_tmu,synthesis,4,,,,,87072,56908,against the placed partition views (area counts them); scan ports 193 bits; 11.2% SLVT
pnr-tile-6,2026-12-22,tmu_tile,placed,27.4,0,-6.6,15,,7701,52897,clean rebuild; floorplan check passes
pnr-norm-4,2026-12-22,tmu_norm,placed,32.8,0,-9.2,6,,11234,75541,40 chains of 323-324; floorplan check passes
pnr-top-9,2026-12-22,palisade_tmu,placed,36.8,0,-6.5,1386,,12105,83352,crossbar region of 35.984 um; 543.9 x 339.9 um; floorplan check passes
pnr-top-p48,2026-12-22,palisade_tmu,placed,36.5,0,-5.7,602,,12070,83116,trial with SRAMs at a 48 um pitch in the store columns; not kept
pnr-top-10,2026-12-22,palisade_tmu,placed,24.5,0,-5.6,125,,12310,85688,store columns opened to 11.46 um channels; floorplan check passes
early-tile-placed,2026-12-22,tmu_tile,early check,,,,,,,,SIGNOFF PARTIAL on the placed DEF; no failed item; 211 s
early-norm-placed,2026-12-22,tmu_norm,early check,,,,,,,,SIGNOFF PARTIAL on the placed DEF; no failed item; 386 s
early-top-placed,2026-12-22,palisade_tmu,early check,,,,,,,,SIGNOFF PARTIAL on the placed DEF; no failed item; 487 s
route-tile-4,2026-12-22,tmu_tile,final after ECO,40.7,0,11.1,26,0,7960,56592,setup first in both modes; sign-off slack and routing pass; slew fails on the collar select net (0.535 ns)
route-norm-4,2026-12-22,tmu_norm,final after ECO,25.3,0,10.0,8,0,11487,78857,port buffers; repair in func and bist (bist setup +8.7 ps)
route-tile-6,2026-12-22,tmu_tile,GDS,22.2,0,10.3,26,0,7953,56544,collar select lifted for electrical repair; sign-off slack electrical routing pass (setup +28.7 ps hold +9.9 ps)
route-norm-6,2026-12-22,tmu_norm,GDS,21.2,0,9.9,8,0,11481,78821,collar select lifted for electrical repair; bist setup +21.2 ps; not yet through sign-off
route-top-1,2026-12-23,palisade_tmu,detail route (stopped),,,,,,,,partitions placed off the top's pin tracks: 4176 pins without access point (DRT-0073)
route-top-2,2026-12-23,palisade_tmu,GDS,-34.7,-37.3,9.2,,0,13642,105446,partitions on tracks; func -34.7 after one ECO round; not kept
route-top-2e,2026-12-23,palisade_tmu,GDS,5.7,0,9.2,,0,13646,105477,second ECO round; bist setup -17.9 ps on the BIST write data across the store
route-top-3,2026-12-23,palisade_tmu,GDS,-0.1,-0.1,9.7,,0,13088,101301,BIST bus registers copied for each group of eight banks
route-tile-7,2026-12-23,tmu_tile,GDS,20.2,0,10.0,,0,8017,56664,main build; M5 straps at 2.7 um; clock sinks at 40 ps
route-norm-7,2026-12-23,tmu_norm,GDS,21.8,0,10.3,,0,11453,78430,main build; M5 straps at 2.7 um; clock sinks at 40 ps
route-top-4,2026-12-23,palisade_tmu,GDS,-17.0,-91.1,9.7,,0,13698,105485,on route-tile-7 and route-norm-7 views; 10 paths miss by up to 17 ps
signoff-tile-1,2026-12-23,tmu_tile,full sign-off,,,,,2085,,,first main-build route (M5 at 5.4 um, sinks at 60 ps); FAIL gatesim structure ir (1.06%) drc (V1.S.2) clocks (TT slew 89 ps) record
route-tile-8,2026-12-23,tmu_tile,GDS,26.9,0,10.0,,0,8019,56688,V1 cut rules in the technology LEF copy (49f0e9f); sign-off drc passes
route-norm-8,2026-12-23,tmu_norm,GDS,21.9,0,10.3,,0,11454,78435,V1 cut rules in the technology LEF copy (49f0e9f)
route-top-5,2026-12-23,palisade_tmu,GDS,-37.5,-540.4,9.2,,0,13725,108376,V1 rules; fences lost their registers in the scan swap; launch at the top's latest leaves into the crossbar; not kept
route-top-6,2026-12-23,palisade_tmu,GDS,4.4,0,9.8,,0,13658,107025,fences hold their registers (e7d7995); finer partition clock pads; taps moved out of fences; sign-off run stopped at placement
route-top-7,2026-12-23,palisade_tmu,GDS,7.4,0,9.8,,0,13660,107059,fences take in their taps (ee62acd)
route-tile-9,2026-12-23,tmu_tile,GDS,0.1,0,2.1,,0,7896,55608,budgets from route-top-7 (broadcast data 670 ps); SRAM clock buffers; chains cut from a ring; sign-off setup -1.4 ps on bc_in_data
route-norm-9,2026-12-23,tmu_norm,GDS,27.3,0,10.2,,0,11487,78751,outputs at 440 ps; release 1.0
route-top-8,2026-12-23,palisade_tmu,GDS,0.7,0,9.9,,0,13742,106201,views of route-tile-9; bist -39.0 ps (operand store BIST data); flat: top side past the new budgets (row load 628 ps, a fail flag 469, scan out 636); not kept
route-tile-10,2026-12-23,tmu_tile,GDS,-1.3,-1.7,4.1,,0,,,broadcast data at 660 ps; area not read
route-tile-11,2026-12-23,tmu_tile,GDS,1.5,0,4.9,,0,,,broadcast data at 650 ps; -1.2 ps at SS in the setup report (hold buffers on the data pins); area not read
route-tile-12,2026-12-23,tmu_tile,GDS,21.5,0,10.1,,0,7881,55626,broadcast and row load data with -min 20; release 1.0
route-top-9,2026-12-23,palisade_tmu,GDS,10.1,0,9.6,,0,13385,102986,repair holds the partition pins to their budgets (ff12f1f); flat +18.3 func and +10.2 bist setup and +9.6 hold; every port of every copy within its budget; release 1.0
route-top-10,2026-12-24,palisade_tmu,GDS,3.6,0,9.7,,,13479,,lower ends held 15 ps above on every partition input (runs/route_08_lower_ends.rst attempt 1); four tile bc_in_data pins over their upper end in flat timing; not kept
route-top-11,2026-12-24,palisade_tmu,GDS,5.2,0,9.7,,,13376,102969,lower ends held with 15 ps on scan inputs only (partition_lower_ends = 1; attempt 2); flat: all 72 rows pass; sign-off timing checks pass (+13.5 ps setup); no whole sign-off run; not the release layout
route-top-12,2026-12-24,palisade_tmu,GDS,12.5,0,8.8,,,13468,103545,lower ends held on the scan inputs only (partition_lower_ends = 1 with partition_lower_end_only = 1; attempt 3); flat: all 72 rows pass, setup +18.5 func and bist, hold +8.8; sign-off slack, electrical and clocks pass (+16.4 setup, +8.8 hold); no whole sign-off run; not the release layout
route-tile-13,2026-12-24,tmu_tile,GDS,25.6,0,9.7,,,7953,55102,spare cells in one-row groups (551 apart from the cells); farthest row 50.3 um from a group; not kept
route-norm-10,2026-12-24,tmu_norm,GDS,20.9,0,9.6,,,11566,78514,spare cells in one-row groups (779); not kept
route-top-13,2026-12-24,palisade_tmu,GDS,9.1,0,9.8,,,,100866,first one-row spare stage (1026) on route-tile-13 and route-norm-10; lower ends on scan inputs; flat: all 72 rows pass; not kept
route-tile-14,2026-12-24,tmu_tile,GDS,25.2,0,10.2,,0,7933,55144,spare cells in two-row groups (551); whole sign-off run passed (commit 5a237f9); current
route-norm-11,2026-12-24,tmu_norm,GDS,26.4,0,10.3,,0,11537,77676,two-row spare groups (779) and SRAM clock buffers; whole sign-off run passed (commit 5a237f9); current
route-top-14,2026-12-24,palisade_tmu,GDS,1.3,0,9.5,,,,106732,two-row spare groups; collar select named in the electrical repair; bist -138.1 ps; not kept
route-top-15,2026-12-24,palisade_tmu,GDS,-1.5,-1.5,10.0,,,,106230,two-row spare groups; bist -128.3 ps; not kept
route-top-16,2026-12-24,palisade_tmu,GDS,-21.0,,9.1,,,,104934,one-row spare groups with the DMA groups at 485 53; bist -38.9 ps; not kept
route-top-16b,2026-12-24,palisade_tmu,GDS,-25.5,,9.9,,,,105517,as route-top-16 with the collar select named; bist -61.3 ps; not kept
route-top-17,2026-12-24,palisade_tmu,GDS,9.5,0,9.3,,0,,105166,one-row spare groups with the DMA groups at 515 40 (commit 5a237f9); bist -18.6 ps (BIST bus copies drifted north); a third ECO round with 10 ps of margin gave -23.6; not kept
route-top-18,2026-12-24,palisade_tmu,GDS,11.3,0,9.4,,0,13642,104397,BIST bus register copies fenced by their banks (663416c); flat: all 72 rows pass (bist +1.3 ps); release 1.1
route-top-19,2026-12-24,palisade_tmu,GDS,11.3,0,9.4,,0,13642,104412,release 1.2 change by metal on route-top-18 (8294180): 15 spare cells and 36 nets; masks M2 to M5 and V1 to V4; 3 neighbouring nets moved by the router; flat: all 72 rows pass; not kept
route-top-20,2026-12-24,palisade_tmu,GDS,11.3,0,9.4,,0,13642,104412,as route-top-19 with 3745 other nets held for the route (12a2d8e): only the change's 36 nets rerouted; flat: all 72 rows pass; release 1.2 (recorded at a21e758, released at 5da1a44)
route-norm-12,2026-12-25,tmu_norm,GDS,21.5,0,9.8,,0,11654,79016,pass-1 rate RTL (pair requests as statistics are ready); tile GDS unchanged; current
route-top-21,2026-12-25,palisade_tmu,GDS,0.9,,,,,,,first top on route-norm-12 from the current RTL; bist -26.8 ps (operand store BIST write data through the shared collar multiplexers); not kept
route-top-22,2026-12-25,palisade_tmu,GDS,10.8,,,,,,,collar outputs held in func hold repair (flow/collar.tcl); bist -15.9 ps; kept in the flow
route-top-23,2026-12-25,palisade_tmu,GDS,0.8,,,,,,,as 22 with each collar driver of a single SRAM moved beside it; bist -29.0 ps; not kept
route-top-24,2026-12-25,palisade_tmu,GDS,-53.9,,,,,,,as 22 with every collar driver moved to its SRAMs' pin centroid; bist -91.3 ps; not kept
route-top-25,2026-12-25,palisade_tmu,GDS,0.9,,,,,,,as 22 with bist setup repaired 25 ps deeper from the tree on; bist -17.0 ps; not kept
route-top-26,2026-12-25,palisade_tmu,GDS,-0.7,-0.7,9.8,78,81,13953,107027,as 25 with bist also repaired at placement; bist -0.7 ps; flat all 72 rows pass (+2.0 ps); first ECO round changed 11384 cells and left 62 router violations; not kept
route-top-27,2026-12-25,palisade_tmu,GDS,12.9,,,,,,,as 26 with 50 ps of extra bist margin; bist -4.4 ps; not kept
route-top-28,2026-12-25,palisade_tmu,GDS,-3.0,,,,,,,as 26 with 75 ps of extra bist margin; bist -3.0 ps; not kept
route-top-29,2026-12-25,palisade_tmu,GDS,-0.8,,,,,,,route-top-26 with a third ECO round; bist -12.9 ps; not kept
route-top-30,2026-12-25,palisade_tmu,GDS,-1.3,-1.3,10.0,78,0,13794,105735,as 26 with the ECO rounds at the plain bist margin (e16a9f5): 752 and 46 cells changed; bist -1.3 ps on the same dma_in_valid path; flat all 72 rows pass (+1.3 ps)
route-top-31,2026-12-25,palisade_tmu,eco,-136.2,,9.8,412,1293,,,as 30 with the DMA input control registers fenced east of tile 3: placement moved congestion into the operand store area and the first ECO round left 1293 router violations; stopped; not kept
route-top-32,2026-12-25,palisade_tmu,global_route,-242.4,-28475.9,1.2,149,,14017,108701,as 30 with dma_in_valid's fan-out cone (105 cells) moved by its pin after global placement: the next-state logic of the same registers stayed in the middle channel (in_left[2] to in_left[10] -242.4 ps); stopped; not kept
route-top-33,2026-12-25,palisade_tmu,GDS,0.9,0,9.6,70,0,14098,108358,as 30 with the DMA input control (34 registers and the 124 cells that drive only them) moved by dma_in_valid's pin after global placement: hold cells on the now short input paths (dma_in_valid -8.4 ps in the first report) and dma_out_ready -11.7 ps; bist -13.8 ps on operand store group 0; not kept
