run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note,hold_buffers
synth-ffe3,cdr_lane,e80b2d7,global placement,49.3,0,2.7,not routed,not routed,3457,34503,FFE_TAPS 3,
synth-ffe2,cdr_lane,9c5a96a,synthesis,,,,,,2997,30797,FFE_TAPS 2 trial,
synth-ffe4,cdr_lane,9c5a96a,synthesis,,,,,,3945,38683,FFE_TAPS 4 trial,
place-lane,cdr_lane,9c5a96a,global placement,22.3,0,3.1,not routed,not routed,3714,30797,FFE_TAPS 2,
place-top,turaco_cdr,9c5a96a,global placement,313.6,0,27.3,not routed,not routed,3440,24559,lanes as placed abstracts,
route-lane,cdr_lane,68520df,routed and signed off (OPEN),24.1,0,9.9,0,0,4216,33788,SRAM leaf buffers; sign-off figures at SS func and FF,
route-lane-2,cdr_lane,dc99dbd,routed and signed off (PASS at 403e2ca),30.0,0,5.2,0,0,4370,35144,search for the eye; 20 um leaf clusters; sign-off figures at SS func and FF,
groute-top-2,turaco_cdr,dc99dbd,global route (detailed route stopped at 33 violations),-351.6,-119204.8,14.7,0,not routed,,48297,flow mode figures; new tree and grid; 8244 hold buffers,
route-lane-3,cdr_lane,18e2212,routed and signed off (PASS),30.0,0,4.6,0,0,4370,35144,rebuilt from an empty build folder; same figures as route-lane-2; hold at the ECO,2263
route-top-3,turaco_cdr,6c2a6af,detailed route (18 violations; ECO stopped on DRT-1231),-264.4,-23654.8,14.7,0,18,,45366,flow mode figures at global route; chains by clock group; 4621 and 703 hold buffers; 8 violations after iteration 6 and 18 after two rerouting rounds,
route-top-4,turaco_cdr,8daab36,detailed route (0 violations),-302.7,-31752.9,15.0,0,0,,45259,flow mode figures at global route; one-cut supply stacks; 602 hold buffers at global route; clean after iteration 6,
eco-top-4,turaco_cdr,a9c3476,ECO routed again whole; GDS and views; sign-off FAIL (levels on a stale pending row; drc slack clocks electrical open),32.5,0,-8.0,0,0,,,sign-off figures: setup at SS and hold at FF; 643 hold buffers at the ECO; router clean; 18 M4 markers inside a lane at sign-off,
tree-top-4,turaco_cdr,f80b41a,clock tree only (no repair),,,,,,,,fourth pass's tree rebuilt on its placement; placement parasitics at SS func; registers 678 to 1024 ps; port registers up to 270 ps off the mean (18 over 62.5); clock slew up to 270 ps (34 pins over 60),
tree-top-5,turaco_cdr,9c7f58b,clock tree only (no repair),,,,,,,,far buffers moved to the nearest branch of their depth (44) and port registers aligned (14); registers 653 to 804 ps; port registers up to 47 ps off the mean; clock slew up to 43 ps,
route-top-5,turaco_cdr,9c7f58b,detailed route (0 violations),-39.9,-2470.6,10.5,0,0,,45036,flow mode figures at global route; far tree buffers moved and port registers aligned; clean after iteration 6,
eco-top-5,turaco_cdr,9c7f58b,ECO routed again whole; GDS and views; sign-off FAIL (clocks on a stale pending row; bench coverage mutants gatesim goals levels slack electrical drc open),148.8,0,-9.5,0,0,5008.9,,sign-off figures: setup at SS and hold at FF; 4648 hold buffers at a 25 ps margin; port skew 54.1 ps; hold misses on port inputs only; 18 M4 markers inside a lane at sign-off,
eco-top-6,turaco_cdr,fa179ab,ECO with parasitics before the SDC; GDS and views; sign-off FAIL (slack on a stale pending row; bench coverage mutants gatesim goals levels electrical drc open),139.3,0,7.2,0,0,,,sign-off figures; 5103 hold buffers; port skew 58.8 ps; flat timing hold +0.2 ps at FF; 3 slews over 320 ps at SS; 18 M4 markers inside a lane,10093
place-lane-6,cdr_lane,62ecac9,global placement,33.5,0,16.0,not routed,not routed,,34714,new outline 176.26 x 84.24 um on the fifth pass netlist (scratch build); density 0.475 from 0.375 free-core utilization; cells spread over the core,
groute-lane-6,cdr_lane,62ecac9,global route,0.0,0,15.0,0,not routed,,36825,"flow mode figures; same netlist as route-lane-3, which read -35.1 ps here",
eco-lane-6,cdr_lane,62ecac9,"ECO, GDS and views (scratch)",2.7,0,5.3,0,0,,,"ECO view; sign-off subset: slack, routing, ir, lvs, electrical pass; clocks fail on one register 80 um from its branch (60.6 ps of clock slew at TT), fixed in the tree stage since",
groute-top-g0,turaco_cdr,62ecac9,clock tree and global route on the fifth pass placement (scratch),-85.1,-6014.7,11.3,0,not routed,,45064,flow mode figures (scan_en paths); register spread 740 to 914 ps at SS with global-route parasitics,
groute-top-g70,turaco_cdr,51c511a,clock tree and global route on the fifth pass placement (scratch),-78.2,-5754.1,14.5,0,not routed,,45373,flow mode figures (scan_en paths); 455 delay buffers on early leaves; register spread 827 to 912 ps at SS with global-route parasitics,
route-lane-6,cdr_lane,f516fe4,"routed, ECO, GDS and views; whole sign-off OPEN (bench coverage mutants gatesim goals)",5.6,0,5.0,0,0,4322.8,,"sign-off figures: setup at SS func (u_regs/loop_gain to the loop filter integral), hold at FF; acquisition redesign; outline 176.26 x 84.24 um (14848 um2); clock slew 34.5 ps at TT; port skew 32.7 ps; IR 0.41% VDD; 35.1 mW; global route -1.1 ps flow mode",1997
eco-top-6s,turaco_cdr,e7dba02,"scratch top on the new outline, lanes of the fifth pass netlist; ECO routed again whole; GDS and views; sign-off --only layout and timing: FAIL (clocks port skew; drc on a stale pending row)",208.1,0,5.1,0,0,4932.4,34083,sign-off figures; 158850 um2 at 3.62 to 1; register skew 117.7 ps; port skew 63.5 ps SS 67.4 ps FF; one slew at 330 ps; IR 1.17/1.28%; no M4 markers,7401
route-lane-7,cdr_lane,a62d068,"synthesis to GDS and views from the new RTL; whole sign-off OPEN (bench coverage mutants gatesim goals)",19.8,0,6.2,0,0,4341.4,36674,"sign-off figures: setup at SS func (u_regs/req_q to the loop filter coefficients), hold at FF (rst_n to the reset register); ECO found no miss (its view +19.8 / +6.4 ps); global route +0.1 ps flow mode; clock slew 40.7 ps at TT; port skew 31.4 ps; IR 0.41% VDD; 35.1 mW; cells counted after global route",1987
route-top-7,turaco_cdr,a62d068,"synthesis to GDS and views on the lane of route-lane-7; whole sign-off FAIL (electrical on its stale pending row) and OPEN (bench coverage mutants gatesim clocks levels goals)",138.5,0,6.4,0,0,4841.7,44653,"sign-off figures: setup at SS func, hold at FF (a scan path inside the strip); port skew 61.4 / 64.7 / 65.5 ps at SS / TT / FF (rx_dec[112]); register skew 134.1 ps; clock slew 38.2 ps at TT; IR 1.43 / 1.12% (with the lane 1.83 / 1.52%); 286.8 mW; no slew over 320 ps; 10 port registers moved in the ECO; flat timing and scan shift pass; cells counted after global route",5632
route-top-7b,turaco_cdr,5fbddad,"ECO of route-top-7 again with ECO_PORT_ALIGN_PS=20 (29 port registers moved), GDS and views; whole sign-off OPEN (bench coverage mutants gatesim levels goals), 22 passed",131.5,0,8.5,0,0,4841.4,44653,"sign-off figures: setup at SS func, hold at FF (bus path in the strip); port skew 55.4 / 58.4 / 59.9 ps at SS / TT / FF; register skew 134.7 ps; clock slew 37.0 ps at TT; IR 1.43 / 1.13% (with the lane 1.83 / 1.53%); 286.9 mW; flat timing setup +23.2 ps hold +7.0 ps; scan shift and views read-back pass; run from a worktree, where lock had no locked copy to compare (signoff lock passes in the project); cells counted after global route",5627
route-lane-8,cdr_lane,08aaef4,"floorplan to GDS and views on the fixed-height outline (synthesis of a62d068 unchanged); whole sign-off OPEN (bench coverage mutants gatesim goals), 23 passed",21.6,0,3.8,0,0,4351.5,36720,"sign-off figures: setup at SS func (u_regs/adapt_step to the precursor tap accumulator), hold at FF (a scan neighbour into u_regs/req_q); ECO found no miss; utilization 52.96% of a 14,316 um2 core; register skew 98.1 ps (flow extraction, SS); clock slew 36.8 ps at TT; port skew 35.5 ps; IR 0.41% VDD; 35.1 mW; cells counted after global route",2102
route-top-8,turaco_cdr,08aaef4,"floorplan to GDS and views on the lane of route-lane-8, with gated roots beside their gates, wide branches split and twelve balance rounds; whole sign-off FAIL (ir) and OPEN (bench coverage mutants gatesim levels goals), 22 passed",147.9,0,6.4,0,0,4960.5,46336,"sign-off figures: setup at SS func, hold at FF; register skew 89.6 ps; port skew 55.5 / 51.1 / 47.8 ps at SS / TT / FF; clock slew 37.5 ps at TT; IR 1.791 / 1.157% (feed points regenerated for the new outline, 1.783% before); flat timing hold -4.0 ps at FF on 47 ADC inputs, views read-back -1.0 ps; 286.8 mW; cells counted after global route",6770
route-top-8b,turaco_cdr,873fe36,"ECO of route-top-8 again with the ADC inputs' hold margin (ECO_LANE_INPUT_HOLD_PS=25), GDS and views; whole sign-off OPEN (bench coverage mutants gatesim ir levels goals), 22 passed",154.0,0,6.2,0,0,5007.6,46336,"sign-off figures: setup at SS func, hold at FF (rx_err[64] to rx_err[65]); register skew 90.5 ps; port skew 56.8 / 52.3 / 49.0 ps; clock slew 39.8 ps at TT; IR 1.791 / 1.157% (with the lane 2.198 / 1.557%); flat timing setup +24.9 ps hold +5.0 ps; scan shift, views read-back and targets pass; 286.9 mW; 735 hold buffers added in the ECO; cells counted after global route",7416
route-top-9a,turaco_cdr,67f3b78,"grid to GDS and views on the lane of route-lane-8, with the M7 pair on the lanes' centre line; whole sign-off OPEN (bench coverage mutants gatesim levels goals), 23 passed",150.1,0,0.6,0,0,4982.4,46366,"sign-off figures: setup at SS func, hold at FF (rx_err[64] to rx_err[65]); IR 1.233 / 1.094% (with the lane 1.640 / 1.494%); register skew 96.0 ps; port skew 55.3 / 51.4 / 48.4 ps; clock slew 39.2 ps at TT; flat timing setup +24.8 ps hold +0.6 ps; scan shift, views read-back and targets pass; 286.8 mW; 340 hold cells added in the ECO; cells counted after global route",7046
route-top-9,turaco_cdr,8524f04,"tree to GDS and views from the placement of route-top-9a with the tree and global-route hold margin at 5 ps (TREE_HOLD_MARGIN), built in a work tree at 9bbba0d; whole sign-off OPEN (bench coverage mutants gatesim levels goals), 23 passed; not the build",135.6,0,5.7,0,0,4747.4,43373,"sign-off figures: setup at SS func, hold at FF; hold at SS +10.3 ps; IR 1.233 / 1.113%; port skew 49.2 / 45.3 / 42.6 ps; clock slew 50.1 ps at TT; flat timing FAIL hold -4.8 ps at SS (scan_in[35] into g_counters[4].u_counters/held[38]); scan shift and views read-back pass; 1,136 hold cells added in the ECO; cells counted after global route; margin reverted in 1565cb6",4852
route-top-9b,turaco_cdr,3b3fcda,"ECO of route-top-9 again with the scan inputs of clk in the ECO's input hold margin (ECO_LANE_INPUT_HOLD_PS=25), GDS and views; whole sign-off OPEN (bench coverage mutants gatesim levels goals), 23 passed; the build",134.9,0,5.8,0,0,4748.5,43373,"sign-off figures: setup at SS func, hold at FF (g_bus[3] response_count_out[1] into rx_lock[5]); hold at SS +25.3 ps; IR 1.233 / 1.112% (with the lane 1.640 / 1.511%); register skew 85.1 ps; port skew 48.8 / 44.8 / 42.2 ps; clock slew 49.1 ps at TT; flat timing setup +24.9 ps hold +4.9 ps at FF and +25.3 ps at SS; scan shift, views read-back and targets pass; 286.8 mW; 1,151 hold cells added in the ECO; cells counted after global route",4867
route-top-10,turaco_cdr,3b262f4,"tree to GDS and views on the placement of route-top-9 and the lane of route-lane-8, with copy gates on a buffer of their own, the far-sink split on the builder's delay nets and delay on leaves that launch hold misses; whole sign-off OPEN (bench coverage mutants gatesim levels goals), 23 passed; the build until route-top-11 (check-targets added later reads its clock gates at 62.8 ps against 60)",144.4,0,1.8,0,0,4689.2,42697,"sign-off figures: setup at SS func, hold at FF (g_counters[2] held[81] into read_word[0]); hold at SS +23.6 ps; IR 1.233 / 1.144% (with the lane 1.640 / 1.543%); register skew 86.1 ps; port skew 33.9 / 34.4 / 34.6 ps; clock slew 35.4 ps at TT at registers, 62.8 ps at the histogram's clock gates; flat timing setup +24.9 ps hold +1.8 ps at FF and +23.6 ps at SS; scan shift, views read-back and targets pass; 287.0 mW; tree stage 1,064 hold endpoints with 1,367 cells and 686 delay buffers; 1,295 hold cells added in the ECO; cells counted after global route",4378
route-top-10b,turaco_cdr,c419487,"tree to GDS and views as route-top-10 with each group of copy gates on a BUFx12 and no far buffer moved onto its net, built in a work tree on branch copy-gates; not signed off; not the build",154.4,0,-0.5,0,,,42887,"ECO's own report after routing: hold -0.5 ps at FF on a scan shift from rx_dec[74] into rx_dec[70], port registers that the ECO's port alignment moved to leaves 56 ps apart; clock gates' clock slew 44.1 ps at TT at most; tree stage 1,086 hold endpoints with 1,389 cells and 660 delay buffers; 1,035 hold cells added in the ECO; cells counted after global route",4334
route-top-11,turaco_cdr,0da1a25,"tree to GDS and views on the placement of route-top-9 and the lane of route-lane-8, with each group of copy gates on a BUFx12, no hold repair at global route and a second ECO hold round; whole sign-off OPEN (bench coverage mutants gatesim levels goals), 23 passed; the build",149.3,0,8.0,0,0,4579.5,40975,"sign-off figures: setup at SS func, hold at FF (g_counters[2] held[133] into read_word[3]); hold at SS +17.6 ps; IR 1.233 / 1.094% (with the lane 1.640 / 1.494%); register skew 108.8 ps; port skew 54.2 / 50.6 / 47.7 ps (rx_dec[11]); clock slew 40.8 ps at TT at registers, 43.9 ps at clock gates; flat timing setup +24.8 ps hold +3.0 ps at FF and +17.6 ps at SS; scan shift, views read-back and targets pass; 286.8 mW; tree stage 1,086 hold endpoints with 1,389 cells and 660 delay buffers; ECO 1,338 endpoints with 1,502 cells, then 44 endpoints under 8 ps with 44 cells; cells counted after global route",2935
release-lane-1.0,cdr_lane,2ca425d,"release 1.0: synthesis to GDS and views from a clean checkout with an empty build folder, the same bytes as route-lane-8 at every stage (the SPEF view differs in its date line); sign-off with the release bars FAIL on bench coverage mutants gatesim goals only, 24 passed, record within 2%",21.6,0,3.8,0,0,4351.5,36720,"sign-off figures: setup at SS func, hold at FF; clock slew 36.8 ps at TT; port skew 35.5 ps; register skew 123.9 ps; IR 0.41% VDD; 35.1 mW; flow 24 minutes at 8 threads; cells counted after global route",2102
release-top-1.0,turaco_cdr,2ca425d,"release 1.0: synthesis to GDS and views from a clean checkout on the lane of release-lane-1.0, the same bytes as route-top-11 up to the tree builder, its mirroring step 0.9 um of HPWL apart after it; sign-off with the release bars FAIL on bench coverage mutants gatesim levels goals only, 24 passed, record within 2%",138.6,0,8.0,0,0,4583.6,40978,"sign-off figures: setup at SS func (u_top_registers read_index[2] into g_counters[2] read_word[12]), hold at FF (g_counters[5] count[28] into held[28]); hold at SS +21.3 ps; IR 1.233 / 1.122% (with the lane 1.640 / 1.521%); register skew 103.2 ps; port skew 41.9 / 41.8 / 40.8 ps (rx_dec[11]); clock slew 38.6 ps at TT at registers, 45.1 ps at clock gates; flat timing setup +24.8 ps hold +2.5 ps at FF and +21.3 ps at SS; scan shift, views read-back, targets and reset check pass; 286.9 mW; ECO 32 port registers moved, 1,585 then 13 hold cells; flow 107 minutes after the lane's views at 8 threads; cells counted after global route",2987
release-lane-1.1,cdr_lane,803b581,"release 1.1: make release as one command from a clean checkout with an empty build folder; the lane's tree stage mirrors in a session of its own and every database and view is the same bytes as release-lane-1.0; sign-off with the release bars FAIL on bench coverage mutants gatesim goals only, 24 passed, record within 2%",21.6,0,3.8,0,0,4351.5,36720,"sign-off figures: setup at SS func, hold at FF; clock slew 36.8 ps at TT; port skew 35.5 ps; register skew 123.9 ps; IR 0.41% VDD; 35.1 mW; flow 23 minutes at 8 threads; sign-off 8 minutes; cells counted after global route",2102
release-top-1.1,turaco_cdr,803b581,"release 1.1: make release as one command from a clean checkout on the lane of release-lane-1.1; the tree stage mirrors no cells (CTS_MIRROR=0), and its database and global route's are the same bytes from two folders; sign-off with the release bars FAIL on bench coverage mutants gatesim levels goals only, 24 passed, record within 2%",130.5,0,8.1,0,0,4621.8,40975,"sign-off figures: setup at SS func (u_top_registers read_index[2] into g_counters[2] read_word[6]), hold at FF (u_histogram block_end into u_top_registers control_word[23] scan input); hold at SS +26.2 ps; IR 1.233 / 1.087% (with the lane 1.640 / 1.486%); register skew 105.5 ps; port skew 56.0 / 53.4 / 50.8 ps (rx_dec[11]); clock slew 39.1 ps at TT at registers, 48.6 ps at clock gates; flat timing setup +24.7 ps hold +2.5 ps at FF and +23.8 ps at SS; scan shift, views read-back, targets and reset check pass; 286.9 mW; ECO 39 port registers moved, 2,074 then 80 new or resized cells; flow 105 minutes after the lane's views at 8 threads; whole make release 192 minutes; cells counted after global route",3519
trial-clock-spacing-top,turaco_cdr,2b48992,"global route (trial, not carried on)",-6.9,-218.4,-66.5,0,not routed,,40976,flow mode figures at global route on release-top-1.1's tree stage with twice the spacing on M4 and above for the 767 clock nets above the leaves (runs/excerpts/clock_spacing_trial.diff); the trunk's crossing delaynet_40_clk took 231.4 um of M4 guides against 180.7 um and its arc 197.0 ps at SS against 159.4 ps; release-top-1.1 read +1.7 ps TNS 0 and hold -48.1 ps at the same stage,
release-lane-1.2,cdr_lane,3dac6bd,"release 1.2: make release as one command from a clean checkout with an empty build folder; every database and view is the same bytes as release-lane-1.1 (the extractions but for their date line); sign-off with the release bars FAIL on bench coverage mutants gatesim goals only, 24 passed, record within 2%",21.6,0,3.8,0,0,4351.5,36720,sign-off report's figures all equal to release-lane-1.1's; flow 22 minutes at 8 threads; sign-off 8 minutes; cells counted after global route,2102
release-top-1.2,turaco_cdr,3dac6bd,"release 1.2: make release as one command from a clean checkout on the lane of release-lane-1.2; every database and view is the same bytes as release-top-1.1 but the detailed placement database, which is release-top-1.0's, 6 bytes apart, and gives the same tree stage; sign-off with the release bars FAIL on bench coverage mutants gatesim levels goals only, 24 passed, record within 2%",130.5,0,8.1,0,0,4621.8,40975,sign-off report's figures all equal to release-top-1.1's; flow 103 minutes after the lane's views at 8 threads; cells counted after global route,3519
trial-place-mirror-top,turaco_cdr,1399a4c,"placement (trial, not carried on)",304.1,0,35.5,not routed,not routed,,,"flow mode figures at placement with the mirroring in a session of its own; from one legalized database three sessions in a scratch folder wrote release-top-1.2's 4_place.odb and one in the checkout's build release-top-1.1's; 37,821 instances",
release-lane-1.3,cdr_lane,89fc235,"release 1.3: built again in an empty build folder on a new machine (the RTL changed only in a comment); sign-off with the release bars at 8fc5a58 FAIL on bench coverage mutants gatesim goals only, 24 passed, record within 2%",21.6,0,3.8,0,0,4351.5,36720,every sign-off figure equal to release-lane-1.2's; flow 30 minutes at 8 threads; cells counted after global route,2102
release-top-1.3,turaco_cdr,89fc235,"release 1.3: the histogram's block trigger two cycles after the port registers; top built again from synthesis on the lane of release-lane-1.3; sign-off with the release bars at 8fc5a58 FAIL on bench coverage mutants gatesim levels goals only, 24 passed, record within 2% of turaco_cdr-record",41.8,0,8.2,0,0,4561.5,41137,"worst setup on a bin counter's incrementer, the block trigger's path +181.9 ps; ECO 1,209 cells in round 1 and 9 in round 2; flow 125 minutes after the lane's views at 8 threads; cells counted after global route",2329
release-lane-1.4,cdr_lane,89fc235,"release 1.4: the lane of release-lane-1.3, unchanged; its new electrical stage found no miss and its final files and views came out with the same bytes; sign-off with --record and with the release bars at 7de2c94, the bars FAIL on bench coverage mutants gatesim goals only, 24 passed, record within 2%",21.6,0,3.8,0,0,4351.5,36720,every sign-off figure equal to release-lane-1.3's; cells counted after global route,2102
release-top-1.4,turaco_cdr,be31d5b,"release 1.4: the histogram's first block after a counter clear; top built again from synthesis on the lane of release-lane-1.3 and finished by the electrical stage of 444d37e; sign-off with --record at 7de2c94 OPEN on the pending rows only, 23 passed; with the release bars FAIL on bench coverage mutants gatesim levels goals only, 24 passed, record within 2%",32.2,0,8.0,0,0,4713.9,41889,"worst setup on a bin counter's incrementer, the block trigger's path +173.1 ps; ECO 1,202 cells in round 1 and 7 in round 2; the electrical stage swapped one INVx1 to SLVT (331.7 ps of slew at SS before); flow 129 minutes from synthesis to views at 8 threads; cells counted after global route",2444
