run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,commit,note
trial_stage_step0,stage,place,36.5,0,10.8,,,871,106.7,b0722c5,vectoring pair of steps 0 and 1 alone; LVT; ideal clock
trial_stage_step6,stage,place,36.7,0,10.8,,,826,100.6,b0722c5,vectoring pair of steps 6 and 7 alone; LVT; ideal clock
trial_stage_step12,stage,place,26.5,0,10.8,,,661,85.4,b0722c5,vectoring pair of steps 12 and 13 alone; LVT; ideal clock
tile_place_01,tile,synth,,,,,,40642,5961.7,b0722c5,tile RTL uncommitted (sources 87532c15304c); 8607 flops
tile_place_01,tile,place,26.5,0,11.0,,,43814,6947.8,b0722c5,die 123.822 x 81.810 um; utilization 71.7%; LVT only; ideal clock
node_place_01a,node,place,9.6,0,11.4,,,45403,7921.0,b0722c5,16 tiles; provisional 95 x 62 um tile abstract; LVT only; ideal clock
node_place_01b,node,place,-151.2,-5932.8,11.5,,,63288,9566.6,3b76160,16 tiles; views of tile_place_01; LVT only; 92 failing ends in table lookups and gather; ideal clock
node_place_01c,node,synth,,,,,,33724,,3b76160,node RTL uncommitted (sources 178910ae437b); 11782 flops; 16 tiles; LVT and SLVT
node_place_01c,node,place,0.7,0,6.8,,,60348,11819.6,3b76160,16 tiles; views of tile_place_01; outline 664.416 x 604.800 um; LVT and SLVT (22.6% SLVT); ideal clock
node_place_01d,node,place,-68.3,-1507.6,11.3,,,55629,8459.0,ae96fe9,N_TILES=10; outline 530.496 x 604.800 um; LVT only; ideal clock
node_place_01e,node,place,27.8,0,9.0,,,53060,8950.8,ae96fe9,N_TILES=10; outline 530.496 x 604.800 um; LVT and SLVT (17.1% SLVT); ideal clock
tile_route_01,tile,place,36.1,0,7.3,,,43931,6968.9,a6e4cf5,scan stitched (4 chains of 2152/2152/2152/2151 flops; 181 lockup latches); ideal clock at SS; utilization 71.9%; layout scripts uncommitted
tile_route_01,tile,cts,23.1,0,9.9,,,47042,7369.8,a6e4cf5,setup at SS and hold at FF; tree 1201 buffers; latency 203 to 235 ps; skew 32 ps; utilization 76.1%
tile_route_01,tile,groute,16.6,0,9.5,0,,47501,7398.6,a6e4cf5,after repair and incremental route; adjustment 0.1 on M2 to M6; utilization 76.4%
tile_route_01,tile,route,19.1,0,3.8,0,0,47501,7398.6,a6e4cf5,flow extraction; M2 to M6; 84065 fill cells not counted; LVT only
tile_route_01,tile,signoff,23.0,0,9.1,0,0,46317,7364.1,a6e4cf5,SIGNOFF PASS with the tile testbench of 985cda2; power 20.49 mW at TT; IR drop 0.23%; port skew 21 ps; M5 straps every 2.7 um
node_place_02,node,place,0.0,0,9.9,,,55587,,143c4be,N_TILES=10; CI flow on a clean clone with the SRAM slots at 28 um and estimator and clock pins on the notch faces; outline 530.496 x 639.360 um; 8.9% SLVT; 17 scan chains; ideal clock
node_route_01,node,route,-79.4,,-5.7,0,16,,,21014f6,N_TILES=10; uncommitted node RTL (sources 04372cd3f6b0); 49 unconstrained endpoints; spacing violations between SRAM pins in the bank
node_route_01b,node,route,,,,,723,,,eaaa382,wider SRAM slots and pins off the notch faces; 414 shorts on M6 over the bank; not converging
node_route_01,node,synth,,,,,,31814,,abe8ce8,layout scripts of the working tree then; node RTL sources ad2f3bd6fe07; 10661 flops; N_TILES=10; LVT and SLVT; routed tile views
node_route_01,node,place,42.1,0,11.2,,,55016,9486,abe8ce8,17 scan chains stitched (10 through the tiles); 79 lockup latches; outline 530.496 x 656.640 um; ideal clock
node_route_01,node,cts,0.0,0,10.0,,,58124,8619,abe8ce8,clk and hclk trees; SRAM clocks on the register tree; two clock gates flattened; hold at FF
node_route_01,node,groute,2.3,0,9.1,20,,62408,9408,abe8ce8,M2-M7; overflow 3 tracks before repair and 20 after; two rounds of repair
node_route_01,node,route,-0.7,-0.7,8.2,,520,62408,9408,abe8ce8,all 520 router markers at the 260 pins on the notch faces; 600720 fill cells; utilization 38%
node_route_02,node,synth,,,,,,31814,,436fb5d,N_TILES=10; 10661 flops; LVT and SLVT; RTL of eaaa382
node_route_02,node,place,0.0,0,11.2,,,55035,9569,436fb5d,17 scan chains (10 through the tiles); outline 530.496 x 656.640 um; ideal clock
node_route_02,node,cts,0.0,0,10.0,,,57920,8743,436fb5d,clk and hclk trees; four clock gates flattened; two of them with branch buffers; hold at FF
node_route_02,node,groute,-13.7,-14.0,8.8,10,,59609,9270,436fb5d,10 gcell edges over the adjusted capacity with free tracks; two rounds of repair
node_route_02,node,route,0.0,0,9.1,,0,59746,9284,436fb5d,after the hold stage on extracted routes (137 buffers); 520 router markers on the notch faces set apart; setup 0.0 is a lockup latch borrowing
node_route_03a,node,route,-7.8,-99.1,3.8,7,0,58578,9240,1f06a22,RTL with the status snapshot change (b578ed7); nine hold buffers on each failing chain input; sign-off setup at SS -8.3 ps on chain_in_data
node_route_03b,node,route,0.0,0,3.8,7,0,58578,9240,5dceb7f,120 threshold swaps after fill; sign-off electrical fails: hresetn drives an AND gate beside its port buffer
node_route_03c,node,route,0.0,0,6.0,19,0,59194,9215,4bd4bcc,port nets frozen after port buffering; 228 hold buffers and 100 swaps; sign-off setup at SS -8.9 ps on chain_in_data (reference register clocked 18 ps later than the flow's)
node_route_03,node,synth,,,,,,31805,,3c20e55,N_TILES=10; 10661 flops; LVT and SLVT; RTL of b578ed7
node_route_03,node,place,0.0,0,9.1,,,54962,9217,3c20e55,17 scan chains (10 through the tiles); port nets frozen after port buffering; ideal clock
node_route_03,node,cts,0.0,0,10.0,,,56309,8640,3c20e55,clk and hclk trees; clock gates flattened with branch buffers; hold at FF
node_route_03,node,groute,0.0,0,8.4,19,,58966,9196,3c20e55,19 gcell edges over the adjusted capacity with free tracks; two rounds of repair
node_route_03,node,route,0.0,0,9.6,,0,59194,9215,3c20e55,228 hold buffers; 710 threshold swaps against input budgets 20 ps later; 520 router markers on the notch faces set apart; setup 0.0 is a lockup latch borrowing
tile_route_01,tile,signoff,23.0,0,9.1,0,0,46317,7364.1,4bd4bcc,SIGNOFF PASS again with the tile testbench of 1f06a22 (coverage 100/100; mutants 29 of 30 and 17 of 20); layout unchanged
tile_route_02,tile,route,21.0,0,9.4,0,0,47829,7426,1043080,outline 110.6 x 91.5 um at the same area (height 0.82 of width); flow otherwise that of tile_route_01
tile_route_02,tile,signoff,24.7,0,9.6,0,0,46888,7387.8,1043080,SIGNOFF PASS; power 20.31 mW at TT; IR drop 0.20%; die 10122 um2 against the goal of 10300
node_route_04a,node,groute,-29.9,-327.4,7.9,15,,,,7a508a2,new floorplan 481.2 x 514.1 um with soft blockages in the gaps between northern tiles; repair buffers legalized into the gaps and upper-row nets detoured; -33.3 ps after the routed stage
node_route_04,node,place,0.0,0,11.3,,,,130513,dbf6b88,gaps between northern tiles blocked outright and their rows removed; area with macros
node_route_04,node,groute,0.0,0,8.8,81,,,,dbf6b88,81 gcell edges over the adjusted capacity with free tracks; 59 of the 75 in the congestion report within 60 um of the inner corner
node_route_04,node,route,0.0,0,1.0,,0,53896,8544.9,dbf6b88,routed stage one corner a session on OpenROAD extraction without margins; 10 hold buffers; no router marker; setup 0.0 is a lockup latch borrowing
node_route_04,node,signoff,0.0,0,0.9,,0,53896,8544.9,dbf6b88,partial sign-off (all but function and decks) passes; power 317.0 mW at TT; IR drop 1.33% VDD and 1.64% VSS; die 247400 um2 against 260000
node_route_04,node,signoff,0.0,0,0.9,,0,53896,8544.9,2467a30,make signoff on a clean clone: SIGNOFF PASS at both levels (tile 27 checks with lock not compared; node 30) and every own check passing in 99 min; worst setup without a latch borrowing +20.8 ps at SS in the slack table
release_1_0,tile,release,24.7,0,9.6,0,0,46888,7387.8,2467a30,signoff run --release on the clean clone's tile: SIGNOFF PASS with 28 checks including lock
release_1_0,node,release,0.0,0,0.9,,0,53896,8544.9,2467a30,make release-node on the clean clone: SIGNOFF PASS with 30 checks including lock; a first run beside three others was killed out of memory and gave no verdict
eco_01,node,route,0.0,0,1.0,,0,54041,8558.3,c62bfac,ECO 1 (counter clear) on the final 1.0 layout: 145 cells added and 292 nets routed again in 5 s; hold repair at FF and SS and swaps at SS found nothing to do; setup 0.0 is a lockup latch borrowing
eco_01,node,signoff,0.0,0,1.2,,0,54041,8558.3,8e8aaf8,signoff run --release on the ECO configuration: SIGNOFF PASS with 31 checks (frozen and goals included) in 79 min at 4 jobs; power 317.0 mW at TT; IR drop 1.33% VDD and 1.64% VSS
eco_01,node,signoff,0.0,0,1.2,,0,54041,8558.3,f179e09,clean clone: make signoff-tile signoff-node (tile 28 and node 30 checks PASS; node DEF equal to 2467a30s) then after git pull the ECO part of make signoff: SIGNOFF PASS with 31 checks; own checks and equivalence pass; final DEF equal to the release run
node16_route_01a,node16,place,-75.4,,8.8,,,,,uncommitted,16 tiles; arrangement A 722.304 x 514.080 um; chain_out_ready to u_gather.delivered over 550 um; chain-in port registers 270 um from their pins
node16_route_01b,node16,place,-455.8,,,,,,,uncommitted,regions with groups for the port registers and core control; not kept by global placement (GPL-0014); withdrawn
node16_route_01c,node16,place,-87.6,-673.9,11.2,,,,,uncommitted,fabric pins over the east column; counters' event registers midway; format_error_q to format_errors
node16_route_01d,node16,groute,-48.3,-80.2,8.2,6,,,,uncommitted,net weights 8 on chain ports and event and grant nets (placement met); rst_n bound missed by the mean clock arrival of 718 ps; scan lockups into tiles
node16_route_01e,node16,groute,-51.0,-89.6,8.2,,,,,uncommitted,BUFx24 root and up to BUFx24 in the clock tree (latency 361 to 633 ps); counters synthesized for half the period; scan shares cut by x end 200 um from their tiles
node16_route_01,node16,synth,,,,,,34726,,f194b67,N_TILES=16 by patch on release 1.1's RTL; 11941 flops; LVT and SLVT
node16_route_01,node16,place,-124.3,-1709.1,8.9,,,,192236,f194b67,scan shares by nearest tile; before the clock tree; area with macros
node16_route_01,node16,groute,0.0,0,8.0,9,,,193355,f194b67,9 gcell edges over the adjusted capacity with free tracks
node16_route_01,node16,route,0.0,0,5.5,,0,69303,10845,f194b67,one lockup latch into tile 9 swapped to SLVT (-3.2 ps before); setup 0.0 is a lockup latch borrowing
node16_route_01f,node16,route,-21.1,-1651.2,10.2,,0,,,uncommitted,scan shares held within 10% of an even share; chain-in port registers carry hold buffers; not kept
node16_route_01,node16,signoff,0.0,0,5.3,,0,69303,10845,f194b67,full sign-off: 29 checks pass and the record check asks for a first record; power 448.8 mW at TT; IR drop 1.29% VDD and 1.46% VSS; port skew 31.7 ps; die 371322 um2 against 378000
node16_route_01,node16,signoff,0.0,0,5.3,,0,69303,10845,1ebc6d4,make signoff SIGNOFF_JOBS=4 on a clean clone with the record of 1e9d067: layout byte for byte; SIGNOFF PASS with 30 checks
release_2_0,node16,release,0.0,0,5.3,,0,69303,10845,8748cd7,signoff run --release on the derivative: SIGNOFF PASS with 30 checks in 42 min at 14 jobs alone; two earlier release runs killed out of memory beside other sign-off runs and CI
make_signoff_01,tile,signoff,24.7,0,9.6,0,0,46888,7387.8,81103c1,make signoff on a clean clone alone: SIGNOFF PASS with 28 checks; DEF byte for byte; whole run 139.6 min
make_signoff_01,node,signoff,0.0,0,0.9,,0,53896,8544.9,81103c1,make signoff on a clean clone alone: SIGNOFF PASS with 30 checks at 12 jobs in 29.4 min; DEF byte for byte
make_signoff_01,node,signoff,0.0,0,1.2,,0,54041,8558.3,81103c1,make signoff on a clean clone alone: ECO 1 SIGNOFF PASS with 31 checks at 12 jobs in 30.7 min; DEF byte for byte
make_signoff_01,node16,signoff,0.0,0,5.3,,0,69303,10845,81103c1,make signoff on a clean clone alone: SIGNOFF PASS with 30 checks at 12 jobs in 43.6 min; DEF byte for byte; side-by-side node sign-offs at 0f1faa8 ran out of memory
ci_01,all,ci,,,,,,,,a8dabd4,.ci/run failed after 2196 s in both nodes' routed hold and fill step; disk 4.6 GB free against an 11.1 GB build
ci_01,all,ci,,,,,,,,2accb93,.ci/run from an empty HOME on a clean clone alone: pass in 49.5 min with the node flows after the function runs
ci_01,all,ci,,,,,,,,0f1faa8,.ci/run from an empty HOME on a clean clone alone: pass in 30.7 min with the node flows beside the function runs
ci_01,all,ci,,,,,,,,5c92af7,.ci/run from an empty HOME on a clean clone alone: pass in 30.5 min
gds_xor_01,all,gds xor,,,,,,,,a6373ad,GDS of releases 2.0 and 1.0 and their tile against GDS from the same DEFs after c5f1236: XOR 0 differences on 33 tile and 46 node layers; files differ only in BGNLIB and BGNSTR time fields; new GDS twice byte for byte
r21_route_01,node16_r21,groute,-46.9,-857.7,8.1,,,,,a4d097a,trial 1: sign-off modes func and shift in the layout with spares and even segments; scan_en tree built for slew alone
r21_route_01,node16_r21,route,-761.8,,3.9,,,,,a4d097a,trial 1 routed at SS: scan_en reaches the scan enables 2.95 ns after the clock against 1.418 ns
r21_route_01,node16_r21,groute,-214.8,-16293.0,8.5,,,,,a4d097a,trial 2 (working tree): the flow's own mode as a third with its scan inputs left out; stopped before routing
r21_route_01,node16_r21,route,-7.7,-25.4,6.9,,0,,,aec6124,trial 3: flow's own mode and shift; sign-off setup -7.9 ps on chain_in_data[25] and port skew 36.2 ps
r21_route_01,node16_r21,route,-2.4,-2.4,6.9,,0,,,ec70b5b,trial 4: chain-in hold trim (370 buffers off 140 inputs); sign-off setup -2.2 ps on one endpoint
r21_route_01,node16_r21,route,0.0,0,6.9,,0,,,8293e2d,trial 5: SS sizing to 2 ps and clock buffers on seven early port registers; sign-off slack and clocks pass (port skew 26.9 ps); flat gather 1 +7.5 ps
r21_route_01,node16_r21,route,0.0,0,6.9,,0,,,42ab135,trial 6 (final): SS sizing to 15 ps; flat gather 1 +20.5 ps
ci_02,all,ci,,,,,,,,2363ffa,.ci/run from an empty HOME on a clean clone: pass in 35.1 min with revision 2.1's function sign-off and flow in place of 2.0's; the workspace sign-off ran beside it for 9 min
r21_route_01,node16_r21,signoff,0.0,0,6.9,,0,76369,11885.6,2363ffa,final layout of trial 6: signoff run --record SIGNOFF PASS 29 checks in 47 min at 12 jobs; port skew 26.9 ps; flat gather 1 +20.5 ps; 1429 spares; chains 9341 or 9342 flops
r21_route_01,node16_r21,release,0.0,0,6.9,,0,76369,11885.6,2363ffa,same layout: signoff run --release SIGNOFF PASS 30 checks in 48 min at 14 jobs
ci_02,all,signoff,,,,,,,,2363ffa,workspace on the GDS without time stamps: make signoff-eco1 SIGNOFF_JOBS=12 passed in 66 min (1.0 node SIGNOFF PASS 30 and ECO 1 SIGNOFF PASS 31 with own checks and equivalence); tile sign-off SIGNOFF PASS 28
ci_02,all,rebuild,,,,,,,,2363ffa,clean clone after CI: every release's final DEF and GDS rebuilt equal to runs/releases.sha256 (10 of 10)
port_faults_01,node_r12,function,,,,,,,,780899e,bench run port_faults fails on release 1.1's RTL (case 1) and passes with the repair at 10 and 16 tiles; locked clear run fails under the new rule and is pending
tile_signoff_03,tile,signoff,,,,,0,,,46229f7,tile sign-off on a rebuilt machine: SIGNOFF PASS 28 checks; final DEF and GDS equal to runs/releases.sha256
r12_route_01,node_r12,route,0.0,0,3.7,,0,,,820a039,trial 1: repair without the snapshot's HEAD and d; layout checks pass but one pin over the slew limit at SS (325.3 ps against 320)
r12_route_01,node_r12,signoff,0.0,0,7.9,,0,62823,9665.9,780899e,trial 3: repair with the snapshot's HEAD and d and the slew swap; signoff FAIL on port skew 41.2 ps at SS (five chain-out registers) and the locked clear run under gatesim coverage mutants
r22_route_01,node16_r22,route,0.0,0,6.5,,0,,,820a039,trial 1: repair without the snapshot's HEAD and d; every layout check of the sign-off passes
r22_route_01,node16_r22,signoff,14.3,0,4.6,,0,76236,11491.8,2cacb7a,trial 2: signoff run --record SIGNOFF OPEN 25 checks passed in 63 min; open bench gatesim coverage mutants on the locked clear run
ci_03,all,ci,,,,,,,,749332e,.ci/run from an empty HOME on a clean clone: pass in 51 min sharing the machine with both node sign-offs and stopped about 4 min; d1fda67 failed at release 2.2's flow gate (-15.85 ps with the SDC read before the parasitics)
r12_route_01,node_r12,signoff,0.0,0,7.9,,0,62828,9666.3,2cacb7a,trial 4: port-register clock buffers; signoff run --record SIGNOFF OPEN 25 checks passed in 39 min; open bench gatesim coverage mutants on the locked clear run
ci_03,all,ci,,,,,,,,7d115d4,.ci/run from an empty HOME on a clean clone, alone on the machine: pass in 38 min
clear_run_01,node_r12,bench,,,,,,,,efbf1bd,counter clear run adapted to the alignment rule: BENCH PASS on 1.2 2.2 1.1 2.1 and BENCH FAIL on 1.0's RTL; signoff --only lock design bench coverage mutants PASS on both releases
make_signoff_02,all,signoff,,,,,0,,,efbf1bd,make signoff on a clean clone: exit 0 in 176 min; SIGNOFF PASS tile 28 checks and releases 1.2 and 2.2 30 checks each; every release's DEF and GDS equal to runs/releases.sha256
ci_04,all,ci,,,,,,,,38532b4,.ci/run from an empty HOME on a clean clone alone on the machine: pass in 42 min; mutants of both releases measured (2.2's 2237 s set the length)
