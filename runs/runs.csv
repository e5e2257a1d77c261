run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
slice_trial_1,inr_slice,synth,-157,,,,,21352,105186,72c6ded,synthesis estimate; slice RTL not yet committed
slice_trial_1,inr_slice,place,-60.5,-137546,-2.7,,,24323,121416,72c6ded,first placement; core 250 x 160 um from the netlist's area
slice_trial_2,inr_slice,place,-82.7,-82611,,,,24298,,72c6ded,wb_ready at 50%; new RTL; sd_valid enables the descriptor queue
slice_trial_3,inr_slice,place,-62.0,-13119,,,,,,72c6ded,link request pins beside the chunk-state pair
slice_trial_4,inr_slice,place,-70.4,-34865,8.5,,,24075,118386,d044e3c,port budgets in the configuration; early run SIGNOFF PARTIAL
slice_trial_5,inr_slice,place,-58.7,-18256,7.5,,,24106,118512,d044e3c,staging bank 0 north-west; repair price 30; SLVT 17.6%
slice_trial_6,inr_slice,place,-30.9,-3155,11.3,,,24247,120191,d044e3c,staging banks in opposite corners; gpl net weights; SLVT 21.6%
top_trial_1,inr_top,synth,2,,,,,6292,42676,d044e3c,slices and PLL as black boxes; 42676 cells against the planned 30000
top_trial_1,inr_top,place,-988.8,-5113659,4.8,,,,,d044e3c,stand-in slice abstract; scan_en free in the functional mode
top_trial_2,inr_top,place,-724.7,-918727,2.7,,,,,d044e3c,scan_en held at 0 in the functional mode; merges unfenced
top_trial_2,inr_top,place,-497.9,-1242796,-4.5,,,,,d044e3c,merges fenced on the south edge with their gate cones
top_trial_3,inr_top,early,,,,,,,,d044e3c,early run SIGNOFF PARTIAL with 5 of 5 checks after the constraint fixes
top_trial_4,inr_top,place,-507.5,-702946,-3.6,,,9638,72201,d044e3c,reference buffer fixed; channels under 12 um; early run SIGNOFF PARTIAL
slice_trial_7,inr_slice,place,-19.5,-619,13.7,,,24191,119590,d044e3c,first global placement against fixed pins; early run SIGNOFF PARTIAL
top_trial_5,inr_top,place,-732.9,-1124652,-7.0,,,9731,72204,d044e3c,merge 0 and 1 fences split the southwest edge; crossings and early run pass; VDD and VSS bumps not listed
top_trial_6,inr_top,place,-826.2,-1030070,-7.0,,,9920,75264,d044e3c,rows in the channels between slice rows; wires over 150 um buffered; 7 slew pins left; early run SIGNOFF PARTIAL
top_trial_7,inr_top,place,-2521.0,-3478024,3.1,,,13853,99852,d044e3c,slice's own abstract (252.9 x 164.2 um); outline 1080 x 980 um; 667 slew pins; early run SIGNOFF PARTIAL
slice_route_1,inr_slice,cts,-65.9,-36294,7.4,,,24462,116059,d1ecc12,tree on M5 estimates with SLVT buffers; SRAM clocks on copies of their nearest leaf; insertion 245 ps spread 23 ps
slice_route_1,inr_slice,global_route,-73.8,-54185,6.8,0,,24533,116911,d1ecc12,102 gcell edges over the adjusted capacity; all with free tracks
slice_route_1,inr_slice,route,-56.8,-33985,6.4,0,4,24533,116911,d1ecc12,4 markers where staging banks abut; insertion 236 ps spread 26 ps
slice_route_1,inr_slice,signoff,-52.7,-18590,5.9,,,,,d1ecc12,slack and electrical FAIL; 124 ports without a buffer; clocks not finished
slice_route_2,inr_slice,route,-64.8,-44974,5.4,0,0,24625,115538,5d34968,floorplan copy with 2.16 um between stacked staging banks; 1322 port buffers
slice_route_3,inr_slice,cts,-34.8,-2278,6.7,,,,94707,5d34968,654 port buffers kept from repair; insertion 259 ps spread 22 ps on placement estimates
slice_route_3,inr_slice,global_route,-32.8,-918,8.1,0,,,95791,5d34968,29 gcell edges over the adjusted capacity; all with free tracks
slice_route_3,inr_slice,route,-20.5,-305,6.7,0,7,21553,95791,5d34968,83384-cell netlist; 7 markers at abutted banks and a chunk-state pin edge; insertion 246 ps spread 22 ps
slice_route_3,inr_slice,signoff,-17.5,-17.5,6.7,,,,,5d34968,electrical and clocks PASS; slack FAIL on 1 of 58384 ends (sd_valid to u_desc_queue.ready_q)
slice_window_192,inr_slice,synth,,,,,,,102316,6915069,WINDOW 192; 22674 flops
slice_window_48,inr_slice,synth,,,,,,,82968,5e2254d,WINDOW 48; 19170 flops; set as the default
slice_route_4a,inr_slice,route,3.3,0,6.9,0,265,21348,95426,f654af1,2.16 um between stacked staging banks; 265 markers on the chunk-state pin edge beside an M5 strap pair
slice_route_4b,inr_slice,route,5.3,0,7.2,0,0,21348,94328,c10dfb0,chunk-state pin edge midway between M5 strap pairs; no marker
slice_route_4b,inr_slice,signoff,,,,,,,,c10dfb0,slack electrical corners lvs placement grid parasitics equiv crossings PASS; structure FAIL on port net names
slice_route_4c,inr_slice,route,-1.8,-1.8,8.0,0,0,21482,97270,9b6b6dc,port keeps its name outside its buffer; 6% repair share; utilization 64%
top_trial_9,inr_top,synth,-182,,,,,,69853,adf450d,desc_valid writes only the queue pointers; slice port ready takes the credit last
top_trial_9,inr_top,place,-1299.7,-74418,2.2,,,18198,,adf450d,slice abstract 237.06 x 153.36 um; repair buffers pulled into fences up to 798 um
top_trial_9,inr_top,place,-157.3,-8269,2.2,,,18294,,adf450d,grouped cells outside their fence leave the group
top_trial_9,inr_top,place,-95.1,-678,7.0,,,19064,,adf450d,queue ring and counters at the west edge; link and stage fences
top_trial_9,inr_top,place,-97.0,-780,7.0,,,19215,,adf450d,wire limit 175 um; 21 slew pins
top_trial_9,inr_top,place,-35.2,-1229,6.6,,,18885,125341,adf450d,wire limit 200 um; link fences in the upper 8 um; 61 slew pins
top_trial_9,inr_top,place,-211.3,-22434,7.0,,,19971,,adf450d,design repair after the last legalisation; slew clean; taken out again
top_route_1,inr_top,place,-142.5,-14619,3.6,,,18694,,05553c0,new abstract 234.47 x 151.20; SDFH sized by repair; slew repair after the last legalisation; 0 slew pins; one link 0 register held by a scan hop
top_route_1,inr_top,place,-72.9,,,,,,,05553c0,chains stitched after timing-driven placement; scan inputs miss on long hops; stopped and dropped
top_route_1,inr_top,place,-45.5,-78,4.0,,,18261,117060,05553c0,registers moved back to their data pins; worst end a scan hop
top_route_1,inr_top,cts,-148.4,-57152,-54.8,,,20010,136620,05553c0,6050 port buffers; tree 150 um stages without timing; flops 609-668 ps; slices 590-677 ps with their tree; 12990 hold buffers
top_route_1,inr_top,global_route,,,,4110,,,,05553c0,gcell edges short of tracks; 2% of the die up to 382% in the west leg channel and on M7 over slice 2 (write-back buses of slices 1 and 2); stopped before detailed route
top_route_1,inr_top,global_route,-155.6,-823,3.8,1250,,,,05553c0,trial outside the flow: west leg lower row mirrored about y (FN); routed from placement without the tree; 1% of the die up to 410% at slice 2's link pins
slice_ir_1,inr_slice,signoff,,,,,,,,05553c0,build s2 ir only: FAIL VDD 1.52% (10.7 mV) VSS 1.34% (9.37 mV) at g_state[1]; one M5 strap pair crosses it
slice_ir_1,inr_slice,route,6.8,0,6.7,,0,21484,94214,05553c0,build s3: four M5 strap pairs over each chunk-state macro (grid change uncommitted)
slice_ir_1,inr_slice,signoff,,,,,,,,05553c0,build s3: ir PASS VDD 0.99% (6.94 mV top row at x 196) VSS 0.68%; grid PASS; drc PASS (sampled windows miss the macros)
slice_ir_1,inr_slice,route,3.5,0,7.6,,0,21458,96280,05553c0,build s4: as s3 with M6 pairs centred on the core in y (grid change uncommitted)
top_route_1,inr_top,global_route,-9.2,-41,3.5,0,,,,05553c0,trial outside the flow: channels between slices 24 um; outline 1040 x 970 um; routed from placement without the tree; 3872 gcell edges over the adjusted capacity and none over the tracks
slice_ir_1,inr_slice,signoff,,,,,,,,05553c0,build s4: ir PASS VDD 0.65% (4.57 mV) VSS 0.62% (4.33 mV); grid PASS; drc still running (sampled windows miss the macros)
top_route_2,inr_top,place,-9.2,-41,3.5,,,17883,124268,dd2348f,first run: channels 24 um; outline 1040 x 970 um; M5 pins of the mirrored slices 4 and 6 off track
top_route_2,inr_top,cts,-125.2,-118127,-68.8,,,,164589,dd2348f,first run: tree 37 levels; flops mean 1039 max 1077 ps
top_route_2,inr_top,global_route,-234.1,-625890,-42.8,0,,,209432,dd2348f,first run: after repair; detailed route stopped on DRT-0073 (844 pins of slices 4 and 6 without access)
top_route_2,inr_top,place,-243.8,-810,3.5,,,17832,123944,dd2348f,south leg lower row moved east 0.036 um so that its M5 pins stand on tracks; worst end slice 2 write-back after the slew repair
top_route_2,inr_top,cts,-144.6,-130445,-37.6,,,21070,158414,dd2348f,tree 28 levels; flops mean 850 max 914 ps; setup skew 156.3 ps with derates and CRPR
top_route_2,inr_top,global_route,-256.8,-559397,-45.0,0,,23841,193508,dd2348f,after repair (before it -173.6 and -61.9); 4184 gcell edges over the adjusted capacity and none over the tracks; timing guard passed over with ROUTE_DIRTY=1
top_route_2,inr_top,route,-165.9,-378522,-21.5,,5863,23841,193508,dd2348f,extracted; 5073 markers at the notch pins; insertion 897 ps; setup skew 190.8 ps; 1 open and 100 touching nets; 12.7 M fillers
top_route_2,inr_top,signoff,,,,,,,,dd2348f,structure slack electrical on build/inr_top: structure FAIL (44 constant outputs and 18 unread inputs without allowance); run ended by SIGTERM during slack (func TT); no slack or electrical result
slice_signoff_1,inr_slice,signoff,4.0,0,7.3,,0,,96280,404ec30,whole run on s4: 23 checks PASS; constraint audit not ended when recorded
slice_signoff_2,inr_slice,signoff,4.0,0,7.3,,0,14581,96280,39d0d56,whole run on s4: SIGNOFF PASS in 8112 s; 28 checks passed; constraint audit about 110 min a mode
top_route_3,inr_top,place,-20.9,-4398,3.4,,,,,061fbcd,pins inside the die; slew margin through legalisation; 40 um scan columns; ring registers close chain 0
top_route_3,inr_top,cts,-93.0,-102256,-52.6,,,,145924,061fbcd,trees behind the clock muxes at 250 um stages; forwarded clocks within 12.4 ps; insertion 605 ps skew 90 ps routed
top_route_3,inr_top,global_route,-157.0,-133921,-1.1,0,,,207115,061fbcd,after repair (before it -170.8 and -66.8); fences dropped before the repair; 3109 gcell edges over the adjusted capacity and none over the tracks
top_route_3,inr_top,route,-116.4,-90029,-4.9,,573,,207115,061fbcd,extracted; 455 markers after the closing pass; none at the notch; 1.3 M fill cells
top_route_3,inr_top,signoff,,,,,,,,061fbcd,--only layout and timing checks on top route 3: lock design size structure equiv placement PASS; crossings FAIL (ring register to scan_out[0]); the rest not ended at landing
top_route_3,inr_top,early,,,,,,,,65e7a61,early run on top route 3's placement: sdc 22 constrained 19 exceptions 3 PASS; crossings 9 of 9 PASS on the routed layout
top_signoff_1,inr_top,signoff,,,,,,,,069bdb5,whole run on top route 3: 13 checks passed (lock design size bench structure equiv coverage rtl gatesim crossings placement mutants grid); driver ended by the kernel at 47.4 GB in drc after 139 of 2018 windows; no verdict
top_route_4,inr_top,place,-34.6,-10192,3.3,,,,,f4a0f82,grid joined layer by layer on M6 and M7 straps; constraints read again on the estimated tree
top_route_4,inr_top,cts,-106.2,-79333,-43.9,,,,139711,f4a0f82,fwd_clk_lnk3 +14.0 ps without delay buffers
top_route_4,inr_top,global_route,-110.3,-116561,0.0,,,,205651,f4a0f82,after repair; 6 gcell edges over the tracks before it; 1106 over the adjusted capacity after it
top_route_4,inr_top,route,-93.7,-146232,-7.5,,319,,205651,f4a0f82,extracted with the constraints read again; markers after the closing pass
top_route_4,inr_top,closing,-80.3,-70371,-7.5,,316,,198378,f4a0f82,7263 hold buffers out; 16547 SLVT to LVT (top 37.0% to 30.0%); the repair's three rounds taken back; insertion 532 ps skew 61 ps; fwd within 9.5 ps; flat func -74.1 shift hold -56.5
closing_trial_7,inr_top,closing,-80.5,-70832,1.6,,317,,198405,58c8894,closing stage with the plain hold round at -0.5 ps on top route 4's detailed route; 19 hold buffers; no sign-off run
top_route_5,inr_top,closing,-80.5,-70832,1.6,,317,,198405,b916bee,committed flow rebuilt on a new build folder; repeated closing trial 7 figure for figure
top_trial_10,inr_top,place,-1.4,,2.7,,,,,06a23c0,replicated slot select and tightened synthesis budgets; 4 threads
top_trial_10,inr_top,closing,-160.0,,,,297,,184703,06a23c0,repair on extracted wires reached -36.0 and +2.6; the plain round's limit repair took setup to -156.7
top_trial_11,inr_top,closing,-153.2,,,,325,,,06a23c0,setup repair between the plain round's limit and hold repairs; stopped
top_route_6,inr_top,place,-1.4,,2.7,,,,,c095991,one end; same figures at 4 and 8 threads
top_route_6,inr_top,cts,-98.8,-6127,-56.9,,,,137265,c095991,after repair
top_route_6,inr_top,global_route,-84.6,-20598,-7.0,,,,184426,c095991,after repair
top_route_6,inr_top,route,-88.6,-4886,-1.3,,627,,184426,c095991,extracted at the closing stage's start
top_route_6,inr_top,closing,-35.3,-5528,2.6,,357,,184672,c095991,no plain round (hold met); 27601 SLVT to LVT (45.0% to 30.0%); flat func -44.5 shift hold -51.8; insertion 612 ps skew 94 ps
top_signoff_3,inr_top,signoff,-41.7,,-39.7,,,,,c095991,--only slack electrical -j 1 on top route 6: verdict at 8.1 GB; func hold FF -17.3; 20 pins over slew at SS
top_trial_13,inr_top,cts,-150.6,-62360,-34.4,,,,158881,8a8d78a,scan clock repeaters and hold repair in both modes from the tree on; stopped at global route (-347.7 ps)
top_trial_14,inr_top,closing,-40.9,-5339,2.3,,367,,201514,8a8d78a,scan clock repeaters alone; shift hold -21.1 slow -22.4 fast (flow's timing)
top_trial_15,inr_top,closing,-54.1,-14805,3.7,,437,,201660,8a8d78a,trial 14's route with both modes repaired at the closing stage; shift hold -8.0 slow -21.0 fast
top_route_7,inr_top,cts,-103.7,-16460,-74.9,,,,135575,8e7d08c,after repair
top_route_7,inr_top,global_route,-82.4,-37204,0.8,,,,201411,8e7d08c,after repair
top_route_7,inr_top,route,-51.7,-6775,-4.5,,702,,201411,8e7d08c,extracted at the closing stage's start
top_route_7,inr_top,closing,-40.9,-5339,2.3,,367,,201514,8e7d08c,no plain round (hold met); 17644 SLVT to LVT (38.7% to 30.0%); shift hold -21.1 slow -22.4 fast; flat func -60.0 shift hold -11.2; insertion 617 ps skew 111 ps
top_route_8,inr_top,closing,-40.9,-5351,2.3,,428,,201565,7ebe847,top route 7's detailed route with the scan enable tree repaired alone (320 slew pins with scan_en free to 0); shift hold -21.1 slow -22.4 fast; flat func -59.5 shift hold -11.2
top_signoff_4,inr_top,signoff,,,,,,,,8a8d78a,checks alone -j 1 on top route 6 rebuilt: power pass; ir VDD 5.7% VSS 15.2% (limit 2%); clocks/sdc/constrained/exceptions and lvs ended by the kernel (49 and 47 GB); function checks pass
top_signoff_5,inr_top,signoff,-48.5,,-15.7,,,,,8e7d08c,--only slack electrical -j 1 on top route 7: func hold met; shift hold -15.7 FF; 253 slew pins (scan enables)
top_signoff_6,inr_top,signoff,-48.5,,-16.7,,,,,7ebe847,--only slack electrical -j 1 on top route 8: func hold met; shift hold -16.7 FF (566 ends); every electrical limit met
top_trial_16,inr_top,global_route,-153.0,-41268,-3.5,7593,,,187119,b738f95,M5 5.4 M6 10.8 M7 10 grid; stopped in the detailed route
top_trial_17,inr_top,global_route,-150.3,-44929,-3.5,3609,,,188324,b738f95,M5 10.8 M6 10.8 M7 10 grid; trial folder
top_trial_18,inr_top,global_route,-124.5,-12418,-3.4,5468,,,190009,b738f95,M5 7.2 M6 10.8 M7 10 grid; trial folder
top_trial_19,inr_top,global_route,-82.4,-37204,0.8,6140,,,201411,b738f95,top route 8's grid again; equals top route 8
top_trial_20,inr_top,global_route,-162.7,-66868,-4.3,6404,,,199654,b738f95,M5 10.8 M6 10.8 M7 40 grid with the bump rows moved; trial folder
top_trial_21,inr_top,place,,,,,,,,4180725,write-back stages toward the slices; legalisation failed twice (DPL-0036); taken back
top_route_10,inr_top,closing,-35.7,-4632,2.4,,309,,199961,4180725,port-band grid; shift hold +12.2 slow +3.6 fast; clock insertion 659 ps; flat func -53.6 hold -13.5; closing stage repeated in the landing test
top_signoff_7,inr_top,signoff,-35.3,,-0.4,,,,,4180725,--only slack electrical -j 1 on top route 10: shift hold met; func hold -0.4 FF one end; one slew pin 357 ps
top_signoff_8,inr_top,signoff,,,,,,,,4180725,--only ir power -j 1 on top route 10: power pass 114.5 mW; ir VDD 3.45% VSS 3.90% VDDA pass (limit 2%)
top_signoff_9,inr_top,signoff,,,,,,,,ed6abcc,--only clocks sdc constrained exceptions -j 1 on top route 8: ended in 3 h 36 min at 6.8 GB; sdc and exceptions pass; port skew 71 ps (32); 4469 ports with hold cut by the held-input exception (taken back in bbb860e)
top_route_11,inr_top,closing,-53.2,-7872,1.6,,335,,201288,422ea95,closing stage pads shift hold: shift hold still -22.7 fast; padding cost 17 ps of setup; held-input budget changed instead (31ac3c1)
top_route_12,inr_top,closing,-42.9,-4530,3.4,,363,,197001,d697d2d,grid of top trial 22; held-input shift budget 1 ns; shift hold +3.2 fast; clock insertion 558 ps skew 95 ps; flat func -67.7 hold -31.9
top_signoff_10,inr_top,signoff,-63.5,,-6.5,,,,,d697d2d,--only slack electrical -j 1 on top route 12: electrical pass; setup -63.5 SS (408 ends; flow -36.1 on that path); hold -6.5 FF 9 ends func and shift
top_signoff_11,inr_top,signoff,,,,,,,,d697d2d,--only ir power -j 1 on top route 12: power pass; ir VDD 2.72% VSS 2.29% VDDA pass (limit 2%)
top_trial_23,inr_top,global_route,-169.2,-127950,0.1,,963,,206846,d697d2d,M5 straps 0.216 um: probe VDD 14.9 -> 12.3 mV; setup 52 ps worse at global route; not taken
top_signoff_12,inr_top,signoff,,,,,,,,d697d2d,--only clocks -j 1 on top route 12: port skew 40.6 ps SS (32), 696 of 11184 over; 3 h 22 min
top_signoff_13,inr_top,signoff,,,,,,,,d697d2d,--only constrained -j 1 on top route 12: pass (row removed); 3 h 22 min
top_route_13,inr_top,closing,-43.0,-4502,6.6,,359,,196968,37f2de8,closing stage with 8 ps hold margin on top route 12's database (fresh checkout); flat func -67.8 hold -28.9
top_signoff_14,inr_top,signoff,-63.6,,-4.7,,,,,37f2de8,--only slack -j 1 on top route 13: setup -63.6 SS 403 ends; hold -4.7 FF 7 ends func and shift
top_signoff_15,inr_top,signoff,,,,,,,,d697d2d,--only lvs -j 1 on top route 12: ended by the kernel at about 45 GB after 16 min (exit 137); tool: row stays
slice_route_5a,inr_slice,route,-42.1,-1213,5.0,,0,,93525,554f396,build s5a: output registers left on the far edge from their pins; 150 output ends fail
slice_route_5,inr_slice,route,2.2,0,8.7,,0,21494,92113,d5a71bd,build s5: output registers at their pins; x4 port drivers; repair on routed wires; utilization 63.7%
top_trial_24,inr_top,closing,-55.1,-3687,0.8,,375,,195140,554f396,new RTL on the former slice views: shift hold -153.2 ps on the new release synchronizer (SDC fixed in de7387b)
top_route_15,inr_top,route,,,,11899,2740,,,733003d,stopped in the detailed route: 2740 violations from iteration 6 to 24 (2268 M7 shorts); global route overflow in the channel between slices 1 and 2; first attempt stopped after the clock tree on DPL-0033 (bypass mux in the completion fence)
top_route_16,inr_top,closing,-51.3,-9174,2.3,6116,285,,193281,c5bb6d2,mended RTL on slice s5: shift hold +16.4/+3.2; clock insertion 614 ps skew 88 ps; fwd_clk_lnk3 +21.8 ps slow; placement -18.5
slice_signoff_3,inr_slice,signoff,16.3,0,8.5,,0,,92113,d5a71bd,whole run on s5: 27 passed; goals failed on the stale throughput row only
slice_signoff_4,inr_slice,signoff,,,,,,,,51c19b3,function with the new bench checks: mutants 27/30 17/20; coverage 99.8/99.5; goals failed on the stale throughput row only
slice_signoff_5,inr_slice,signoff,16.3,0,8.5,,0,14617,92113,c5bb6d2,whole run on s5: SIGNOFF PASS in 4616 s; 28 checks passed
top_signoff_16,inr_top,signoff,,,,,,,,554f396,function (benches before 51c19b3): lock design bench coverage mutants pass
top_signoff_17,inr_top,signoff,,,,,,,,51c19b3,function: mutants 29/30 16/20; coverage 99.85/99.13; goals: flits 1.000 pass; rsp_to_axi 20 open
top_signoff_18,inr_top,signoff,-51.5,,-6.0,,,,,c5bb6d2,slack and electrical on top route 16: electrical pass; setup -51.5 SS 295 ends; hold -6.0 FF 8 ends; shift hold -0.7 1 end
top_signoff_19,inr_top,signoff,,,,,,,,c5bb6d2,ir and power on top route 16 at two jobs: power pass; VDD 8.52% (59.6 mV at u_slice2) VSS 8.87% (62.1 mV at u_slice0); probe 15.2/12.3 mV; 4536 s
slice_route_6,inr_slice,route,-0.4,-0.7,8.3,,0,,94743,579282e,build s6: counted ticks; SLVT 33.9% over the 32% limit; utilization 64.4%
slice_route_6,inr_slice,route,-0.4,-0.7,8.3,,0,,94237,9fa674a,build s7: SLVT relief after the repair on routed wires (27.9%); utilization 64.4%; wb_data[482] and wb_addr[25] miss their budgets
top_route_17,inr_top,closing,-70.7,,1.7,,368,,195865,22b5a72,slice s6 and supply straps over the slices: insertion 670 ps and SLVT 32.3% fail; probe 46.7 mV VDD 31.6 mV VSS
top_route_18,inr_top,closing,-45.3,-16143.8,5.2,933,417,,208243,a503283,slice s7: shift hold +14.6/+7.8; insertion 605 ps skew 61 ps; forwarded clocks +7.7/-8.5 ps; SLVT 27.6%
top_signoff_20,inr_top,signoff,,,,,,,,9fa674a,function on the counted-tick RTL: stopped after design to free memory for the layouts; not run again
top_signoff_21,inr_top,signoff,,,,,,,,22b5a72,partial on top route 17: size structure rtl crossings pass; stopped when top route 17 was set aside
slice_signoff_6,inr_slice,signoff,9.8,,7.8,,0,14845,,9fa674a,whole run on s7 at three jobs: SIGNOFF PASS in 8066 s; three earlier whole runs were ended by the kernel for memory (exit 137)
top_signoff_22,inr_top,signoff,,,,,,,,a503283,clocks constrained exceptions sdc on top route 18 at two jobs (14646 s): all pass but the stale inr_top:clocks pending row; a second run of the other layout checks at one job passed placement size structure and was ended by the kernel for memory after 464 s
top_route_19,inr_top,route,-354.6,-32348.9,-82.7,18662,,,134813,a467fbd,slice s8 (pins moved with its netlist): global route overflow 18662 tracks between slices 1 and 2; stopped in the detailed route
slice_route_7,inr_slice,route,7.0,0,8.0,,0,,94757,a467fbd,build s8: age steps of 256 cycles and a repair share of 9%; utilization 62.4%; SLVT 24.2%; pins moved with the netlist
slice_route_7,inr_slice,route,0.9,0,8.6,,0,,93636,7c43f8f,build s9: signal pins from slice s6's table; utilization 62.1%; SLVT 22.3%; placement -12.8 ps
slice_route_8,inr_slice,route,2.2,0,8.5,,0,,94806,856c8bf,build s10: repair share 6%; utilization 64.1% (fail); SLVT 25.5%; placement -1.6 ps; built again on a new machine with the same figures
slice_route_8,inr_slice,floorplan,,,,,,,,856c8bf,build s11 (repair share 8%; not committed): die 235.98 x 153.36 um; utilization 62.4%; set aside since it makes the top's die 980 um high
slice_route_8,inr_slice,route,2.5,0,9.0,,0,,94030,ea6c560,build s12: width from the stepped height; repair share 7.5%; utilization 63.3%; SLVT 27.8%; placement +0.1 ps
top_route_20,inr_top,route,-247,,,16800,720,,,7c43f8f,slice s9 (die 980 um high): setup after the global route's repair; stopped in the closing stage
top_route_21,inr_top,closing,-89.1,-4133,-0.2,10109,466,,199937,856c8bf,slice s10: overflow in the channel between slices 1 and 2; shift hold +19.0/-0.2; built again to the repaired global route with the same figures
top_route_22,inr_top,route,,,,15658,,,,856c8bf,experiment on slice s11 (not committed): stopped after the global route
top_route_23,inr_top,closing,-79.5,-6614.9,1.0,16,426,,217780,e2ca6cc,slice s12 with the west leg's upper row mirrored: shift hold +19.6/+8.3; insertion 616 ps skew 77 ps; forwarded clocks within 8.3 ps; SLVT 27.6%
top_route_24,inr_top,route,,,,28862,,,,e2ca6cc,experiment (not committed): slice abstract as drawn within 2 um of its edge; global route overflow in the channel between the west leg's columns; stopped by the flow
slice_signoff_7,inr_slice,signoff,16.3,,8.3,,0,14750,,ea6c560,whole run on s12 at three jobs: SIGNOFF PASS in 12870 s; IR 0.73%/0.72%; mutants 26/30 17/20; coverage 99.79/99.53
top_signoff_23,inr_top,signoff,,,,,,,,e2ca6cc,clocks sdc constrained exceptions on top route 23 at two jobs: no verdict at the time of the record (constraint audit after 3 h 25 min)
top_signoff_24,inr_top,signoff,-69.5,-4747,-4.2,,,,,e2ca6cc,slack electrical corners parasitics on top route 23 at one job: electrical corners parasitics pass; setup 138 ends; hold 7 ends; shift hold +8.0; 3985 s
top_signoff_25,inr_top,signoff,,,,,,,,e2ca6cc,ir and power on top route 23 at two jobs: power and VDDA pass; VDD 3.19% (22.4 mV) VSS 3.03% (21.2 mV) in the south leg's link band; 153.8 mW; 6248 s; a first run was stopped for memory after power passed
top_signoff_26,inr_top,signoff,,,,,,,,9fc9ab2,lock design bench coverage mutants goals at two jobs: 5 pass; goals open (rsp_to_axi 20); mutants 29/30 14/20; coverage 99.85/99.30; 2532 s
top_route_25,inr_top,closing,-80.0,-11000.9,-0.6,10,403,,198757,4cb451e,experiment (not committed): port leaf balancing after the tree and the inputs' hold buffers taken out in the closing stage; old slice abstract; shift hold +18.9/+4.7
top_route_26,inr_top,route,-102.5,-41513.2,-8.6,25,0,,196727,42d326a,slice abstract with its pin rows drawn as laid out: detailed route 8 markers and 0 after the closing pass; stopped in the closing stage (ODB-0368 on a port skew buffer)
top_route_27,inr_top,closing,-55.3,-10798.9,-0.2,25,8,,198310,2f2065d,ports' hold buffers taken out and port leaves delayed in the closing stage: insertion 674 ps skew 98 ps (fail); flat setup -104.8 hold -5.3
top_route_28,inr_top,closing,-55.2,-5756.5,1.2,25,8,,197988,655ca11,layout of record: shift hold +21.5/+8.2; insertion 656 ps skew 69 ps (fail vs 650); flat setup -58.7 hold -5.2 shift hold -5.2; fwd clocks within 12.2 ps; 36 scan chains pass; SLVT 28.3%
top_route_29,inr_top,closing,-117.2,-21894.9,1.1,25,,,216711,29ae133,tree without port leaf balancing: global route repaired -137.4 ps (total -138063 ps)
top_route_30,inr_top,closing,-58.1,-5699.0,1.3,25,8,,198003,aef22f7,clock sizing may upsize port skew buffers: insertion 651 ps skew 63 ps (fail); flat setup -60.4 hold -5.1
top_signoff_27,inr_top,signoff,-57.4,,,,,,,2f2065d,slack electrical corners parasitics on top route 27 at two jobs: stopped after about 50 min once top route 27 was set aside; func SS setup read from its report
top_signoff_28,inr_top,signoff,,,,,,,,2f2065d,clocks sdc constrained exceptions on top route 27 at two jobs: stopped with top sign-off 27; no verdict
top_signoff_29,inr_top,signoff,-57.4,-4905,-6.1,,,,,655ca11,slack electrical corners parasitics on top route 28 at two jobs: electrical corners parasitics pass; setup 257 ends; hold 13 ends; shift hold +8.5; 2255 s
top_signoff_30,inr_top,signoff,,,,,,,,655ca11,clocks sdc constrained exceptions on top route 28 at two jobs: stopped after 1 h 50 min without a verdict (constraint audit of func SS after 73 min)
top_signoff_31,inr_top,signoff,,,,,,,,655ca11,ir and power on top route 28 at two jobs: power and VDDA pass; VDD 3.226% (22.6 mV) VSS 3.057% (21.4 mV) in the south leg's link band; 145.2 mW; 4242 s
top_signoff_32,inr_top,signoff,,,,,,,,655ca11,layout and logic checks on top route 28 at two jobs: size structure crossings pass; antenna frozen rebuilt N/A; ended by the kernel for memory (26.2 GB) during the routing check's trace after 1179 s
top_signoff_33,inr_top,signoff,,,,,,,,655ca11,placement macros grid levels equiv on top route 28 at two jobs: placement macros grid equiv pass; levels fails (no whole slice run on this build of the slice GDS); 1312 s
top_signoff_34,inr_top,signoff,,,,,,,,655ca11,routing alone on top route 28 at one job: stopped without a verdict for want of time
