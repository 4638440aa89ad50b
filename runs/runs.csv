run,rtl,stage_reached,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,area_um2,note
placement_1,2cd7282,global_route,-147.5,-294008,18.4,0,not routed,29876,first full synthesis of six-stage lanes; ideal clocks
placement_2,260816e,global_route,-48.0,-1895,23.0,0,not routed,30200,seven-stage lanes; no setup repair after legalization
placement_3,260816e,global_route,23.6,0,23.0,0,not routed,30264,setup repair after legalization
placement_4,69441b7,global_route,17.5,0,19.1,0,not routed,29921,current RTL; stages of placement 3 unchanged
route_trial_1,260816e,finish,9.0,0,9.8,0,0,30927,back-end stages on placement 3; slack fails on four constraint paths only
route_1,69441b7,global_route,-67.7,-652,9.8,6,not routed,,constraint fixes of route trial 1; lane logic in bank 4's pin channel
route_2,69441b7,global_route,-29.8,-183,10.0,1,not routed,,pin channels held to 30% in global placement; one full M2 gcell above bank 3
route_3,69441b7,finish,10.8,0,9.0,0,0,30467,routability-driven placement; whole sign-off run 1: crossings at scan outputs of APB-ended chains
route_4,69441b7,finish,5.1,0,6.0,0,0,30445,chains start and end on core-clock flops; whole sign-off run 2
route_4_rebuilt,69441b7,finish,5.1,0,6.0,0,0,30445,route 4 rebuilt from a clean clone of c1976e1 (identical final DEF); whole sign-off run 3: SIGNOFF PASS
route_4_signoff,69441b7,finish,5.1,0,6.0,0,0,30445,make signoff on a clean clone of 1818e6b with the lock (identical final DEF); whole sign-off run 4: SIGNOFF PASS with lock
route_5_trial,69441b7,global_route,-45.6,-1119,25.3,2,not routed,30458,4.5:1 die (0.864 um north margin; pins where route 4 had them); full reroute after repair loses 55 ps on lane multiplier nets
route_5,69441b7,finish,11.1,0,8.7,0,0,30458,second timing repair on the final global-route guides; signoff --only slack: setup +18.95 ps and hold +8.81 ps
route_6_trial,69441b7,recover,10.9,0,8.5,0,0,30458,route 5 with leakage recovery at floors of 22 ps setup and 5 ps hold: 20414 swaps and 81.6% RVT; sign-off per endpoint reads hold up to 11.2 ps worse than the flow so the hold floor rose
route_6,69441b7,finish,11.3,0,8.6,0,0,30458,route 5 with leakage recovery at floors of 22 ps setup and 16 ps hold: 20688 swaps and 81.8% RVT; release 1.0 run
eco_1,f86ab88 + eco/eco1.patch,finish,-10.7,-22.8,10.8,0,0,,functional ECO 1 on route 6 (release 1.0): 1196 new registers and 4220 cone cells; 7117 cells added 0 moved; flow ends 10.7 ps short at SS on a release path; sign-off run eco1-1 passes slack and the release run of 4482e03 gives SIGNOFF PASS; clock spread 60.6 ps at SS misses the plan
grade_1600_place,54cfeee,global_route,-5.7,-13.2,24.7,0,not routed,31590,1.60 GHz grade: release 1.1 RTL at 625 ps in release 1.x's outline; placement density 0.68; pins still from the pin placer
grade_1600_back3,54cfeee,finish,7.5,0,8.9,0,0,,SLVT clock buffers and repair after the tree; 74.4% RVT and 16.0% SLVT after recovery; sign-off slack passes and IR fails at 2.07% on VDD at fragment buffer B
grade_1600_back6,b2e8de5,finish,11.4,0,7.7,0,0,,pins from release 1.1's LEF; channel and band blockages; M2 and M4 adjustments 0.15 and 0.05; M8 straps 2.0 um; sign-off IR 1.87% and slack passes
grade_1600_back7,b2e8de5 + ECO stage and floors 16/17,finish,11.3,0,8.8,0,0,,ECO repair stage after routing (20 nets rerouted); recovery floors 16 ps setup and 17 ps hold derived at 625 ps; 73.5% RVT 20.3% LVT 6.2% SLVT
repair_1,0cf42ee,global_route,6.9,0,10.0,1,not routed,,four repairs at the ports; the last full global route left one M4 edge in the quad table's band at its adjusted capacity (22 of 22) so detailed routing did not start
repair_2,0cf42ee + M4 adjustment 0,finish,15.8,0,9.6,0,0,,M4 keeps every track; flow gate passes in 7.7 minutes from synthesis
repair_3,2f6cb8b,finish,4.0,0,9.8,0,0,,table write held back only in a cycle the issue stage reads; flow gate 6.7 minutes and make equiv 3.3 minutes
repair_4,5e97145,finish,0.4,0,9.6,0,0,,bridge refusal in IDLE access phase; liberty-compare failed on new arcs from apb_psel and apb_penable to apb_pready and apb_pslverr
repair_5,6bca67e,finish,4.0,0,9.0,0,0,,bridge HOLD state; superseded by the synchronizer wrapper before make back
repair_6,1e0f8cc,finish,6.8,0,8.2,0,0,,bridge synchronizer wrapper; clock report: mean clk arrival 291.3 ps at SS and 187.7 ps at FF against release 2.0's 311.2 and 198.8
repair_7,1e0f8cc + root buffer before repair,global_route,8.1,0,10.1,1,not routed,,root delay buffer inserted before the tree's repairs: one M2 edge at capacity (23 of 23)
repair_8,repair 7 + M2 adjustment 0.1,global_route,3.3,0,10.0,1,not routed,,one M2 edge at capacity again (20 of 20) in the same place
repair_9,1930e11,finish,8.3,0,7.7,0,0,,root delay buffer after the tree's repairs: mean clk arrival 312.7 ps at SS and 201.8 at FF; skew 50.4 ps at SS
issue_1,4f21930,finish,12.2,0,9.0,0,0,,two fragments a cycle with a copy of pixels 1 and 3: superseded before sign-off by the take at the end of the second row
issue_2,589386c,detail_route,6.7,0,9.2,0,0,,copy of all four pixels: start 62.1% of the core (CI's floorplan check fails at 62.0%); clk mean 343.1 ps at SS with the root buffer (+31.9 against release 2.0)
issue_3,cbe8d96,finish,-0.4,-0.4,8.5,0,0,,copy of pixels 1 and 3 and the root buffer only when short: start 62.2%; clk mean 326.6 ps at SS without the buffer
issue_4,0802e3c,global_route,9.1,0,10.0,1,not routed,,last mark kept by a release-cycle flag: start 61.8%; one horizontal edge at capacity (25 of 25) with M2 at 0.15
issue_5,7829966,finish,9.6,0,9.5,0,0,,M2 at 0.1: no overflow; clk mean 296.3 ps at SS and 191.3 at FF (no root buffer); skew 50.1 ps at SS; the record sign-off's database
order_1,9282f12,finish,14.8,0,9.5,0,0,,quads at their write ahead of table quads and a lane's first request ahead (first order): clk mean 310.8 ps at SS and 198.9 at FF without the root buffer; pclk 56.0 and 34.6; skew 57.3 ps at SS
order_2,c95742d,finish,6.7,0,9.7,0,0,,table quad first only after two passes (setup and hold of the ECO stage; the finish stage's figures were not kept): clk mean 301.2 ps at SS (-10.0) and 192.1 at FF; the tree stage's estimate 317.6 ps
order_3,61622ce,finish,9.6,0,8.3,0,0,,missed register: clk mean 331.6 ps at SS (+20.4) and 211.0 at FF, pclk 75.1 and 47.0; skew 33.2 ps at SS; the tree stage's estimate 350.4 ps
order_4,f7ff9a1,finish,9.2,0,9.8,0,0,30754,leaf clusters of 16 chosen by the extraction rules' means (24: 326.9 ps); clk mean 306.2 ps at SS and 197.4 at FF; pclk 55.1 and 34.1 (tree built without timing); skew 33.3 ps at SS; start 62.0%; the record sign-off's database
