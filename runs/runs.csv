run,level,stage reached,cells,die um,utilisation %,SLVT %,setup WS slow ps,setup TNS slow ps,setup WS fast ps,hold WS ps,overflow,DRC count,result
bank-01,hje_bank,global placement,25913,106.2 x 174.7,58.3,30.6,,,,,not routed,not routed,stopped: 11712 unconstrained endpoints
bank-02,hje_bank,placement,27141,110.5 x 174.7,57.2,29.5,-0.3,-0.4,89.9,4.7,not routed,not routed,setup and hold near zero; SLVT over 28%; scan_en unbuffered
front-01,hje_front,floorplan,53843,142.1 x 103.1,56.0,31.3,,,,,not routed,not routed,2.8 times the planned cells; 421 flops a chain
bank-03,hje_bank,placement,27518,110.6 x 174.7,57.8,0.5,-3.6,-43.8,110.2,4.9,not routed,not routed,setup 3.6 ps short after legalisation; floorplan check passes
front-02,hje_front,legalisation (repair stopped),53771,142.1 x 103.1,,0.0,-1704.4,-6080355.0,-448.3,-15.6,not routed,not routed,reorder loop about three periods deep; chains over 300; outside the flow
bank-04,hje_bank,placement,29039,110.2 x 174.7,57.6,0.8,-0.3,-0.3,106.2,4.9,not routed,not routed,later bank RTL; early views for the top written from it
bank-05,hje_bank,GDS,27761,105.8 x 174.7,59.3,0.9,-16.7,-22.4,108.2,-2.2,0,0,routed clean; sign-off slack misses scan_out by 141.6 ps (false-pathed in the flow) and hold by 1.7 ps; IR 3.04% at the key stores
bank-06,hje_bank,GDS and views,30363,105.8 x 174.7,60.3,1.2,14.8,0.0,95.1,3.6,0,0,sign-off slack passes in every mode; one slew 328 ps of 320; IR at the key stores open
front-03,hje_front,placement,39475,130.2 x 94.5,58.6,3.6,-27.8,-1005.9,35.6,4.9,not routed,not routed,pipelined retirement; rst no longer gates rsp_ready; within 5% of the period
top-01,hje_top,placement,11818,231.4 x 473.3,,0.4,-1.3,-2.6,137.0,13.4,not routed,not routed,own cells with partition views from placement; channels 9.756 um
bank-07,hje_bank,GDS; views; whole sign-off,30215,105.9 x 174.7,60.3,1.3,9.3,0.0,89.5,0.2,0,0,sign-off: 25 checks pass incl. drc lvs routing ir (0.61%/0.69%) electrical; hold -1.03 ps on req_tag[31] and the bench's gate-level fault injection open
front-04,hje_front,global route (hold repair unfinished),43304,133.0 x 96.7,58.4,3.7,-38.0,-234.5,19.6,0.3,0,not routed,entry and queue clock gates replaced by enables; figures after the clock tree; output ports 139 ps short at global route
top-02,hje_top,detailed route (unfinished),11581,231.5 x 475.5,,0.1,9.9,0.0,115.0,14.0,0,not routed,early partition views; die 231.498 x 475.470 um; partition clock pins at 210-283 ps and own clk flops near 490 ps at SS
bank-08,hje_bank,ECO with hold buffers; GDS; views; whole sign-off,30220,105.9 x 174.7,60.3,1.3,9.3,0.0,90.5,6.4,0,0,SIGNOFF PASS (27 checks); hold +5.23 ps and setup +8.91 ps in sign-off; gatesim 24 of 24
front-05,hje_front,detailed route (stopped after two passes with 14544 violations),43504,133.0 x 96.7,58.8,3.7,-105.2,-30812.6,54.7,9.4,0,not routed,output registers at their pins; 15% of the tracks kept back at global route after an overflow of 108 at 25%; setup repair at global route still skipped
top-03,hje_top,final database (no GDS: the front end has none yet),13163,231.5 x 475.5,81.8,0.9,-37.0,-143.9,87.8,9.4,0,0,clock-tree front-end views; output drivers at their pins; electrical repair repeated at global route; 5 slew misses up to 24 ps
top-04,hje_top,detailed route by make on early partition views (ECO and final wait for the front end's final views),11827,231.5 x 475.5,,0.1,3.2,0.0,133.3,14.0,0,0,figures of placement (cells) and global route (timing); repeats top-03 to detailed route; new ECO took top-03's routed database from -37.0 to -22.2 ps in a trial
front-06,hje_front,ECO route running (240 violations after pass 16 of 30),43504,133.0 x 96.7,58.8,,-65.0,-1025.8,-1.6,-3.1,0,5,detailed route ended after pass 45 with 5 violations (4 h 13 min); setup -157.7 ps TNS -123.4 ns routed; 5932 cells to SLVT in the ECO; 7 hold buffers
bank-09,hje_bank,rebuilt by make to GDS and views; whole sign-off,30220,105.9 x 174.7,60.3,1.3,9.3,0.0,90.5,6.4,0,0,SIGNOFF PASS (27 checks) again; figures equal to bank-08
front-07,hje_front,GDS; views; whole sign-off,50742,133.0 x 96.7,63.3,13.7,-48.6,-821.5,20.2,6.0,0,142,SIGNOFF FAIL (19 checks passed); sign-off setup -44.7 ps and scan_out[9] -47.3 ps; 142 route violations left after pass 15; misses listed
top-05,hje_top,GDS; whole sign-off,13639,231.5 x 475.5,81.8,2.2,8.8,0.0,93.7,1.4,0,0,SIGNOFF FAIL; slew up to 2.02 ns; scan outputs -813.6 ps; IR 3.66%/4.84%; one short; misses listed
front-08,hje_front,GDS; views (no sign-off run),48316,133.0 x 96.7,61.6,10.5,-44.8,-226.8,23.7,6.0,0,0,route clean after pass 14 in 26 min (front-07: 156 after pass 15 in 2 h 7 min); chains by clock leaf and per-layer route reserve; setup -44.8 ps on a buffer tree and scan_out[14] -43.4 ps left
bank-10,hje_bank,whole sign-off of bank-09 on the changed assertions and bench,30220,105.9 x 174.7,60.3,1.3,8.9,0.0,91.6,5.2,0,0,SIGNOFF PASS (27 checks); mutants 30/30 and 19/20
front-09,hje_front,GDS; views; whole sign-off,48414,133.0 x 96.7,61.6,11.1,-40.3,-380.7,26.0,3.7,0,0,SIGNOFF FAIL: routing lvs drc electrical clocks pass; equiv and gatesim fail (restitching moved a functional buffer); setup -40.3 ps
top-06,hje_top,GDS; sign-off without drc,12827,231.5 x 475.5,81.8,1.9,31.4,0.0,173.4,7.8,0,0,SIGNOFF FAIL: 8 slews up to 365 ps; test_mode to scan_out[132] in shift; IR VSS 2.43%; levels; LVS and LEF misses gone
front-10,hje_front,GDS; views; whole sign-off,48560,133.0 x 96.7,61.7,10.1,-73.4,-549.1,107.1,5.9,0,0,SIGNOFF OPEN (25 checks passed); open: slack -73.4 ps and req_tag[14] -0.58 ps; rtl (listed)
top-07b,hje_top,GDS; sign-off without drc,13069,231.5 x 475.5,81.8,2.0,36.6,0.0,173.3,5.9,0,0,SIGNOFF PARTIAL (26 passed); open: 1 slew 414 ps; levels (front end not signed off); IR 1.76%
bank-11,hje_bank,clean rebuild of 9b6338b to GDS and views; whole sign-off and release bars,29915,105.8 x 174.7,60.2,1.2,12.2,0.0,99.5,6.0,0,0,SIGNOFF PASS (27 checks); with --release SIGNOFF PASS (28)
front-11,hje_front,clean rebuild of 9b6338b; detailed route stopped after pass 16,44714,134.8 x 96.7,59.2,5.2,-120.3,-59288.1,58.1,19.8,0,236,route at 236 violations after pass 16 (12 min a pass); 186 OA33x2 in one 10 um square
front-12,hje_front,GDS; views; whole sign-off,49740,134.9 x 96.7,61.6,15.0,-6.2,-6.2,109.3,1.0,0,0,SIGNOFF FAIL (25 passed; rtl passes); setup -6.2 ps; shift hold -8.5 ps at SS; IR 0.93%
top-08,hje_top,GDS; whole sign-off,12976,231.3 x 475.5,82.0,1.2,21.7,0.0,178.7,9.8,0,89,SIGNOFF FAIL (26 passed); drc M7.W.2 89; one slew 342 ps and 120 scan outputs without port buffer; levels; flat timing -134.2 ps and -5.1 ps
bank-12,hje_bank,clean build of 9033ec8 to GDS and views; whole sign-off,29898,105.8 x 174.7,60.2,1.1,14.3,0.0,93.1,6.0,0,0,SIGNOFF PASS (27 checks)
front-13,hje_front,clean build of 9033ec8 to GDS and views; whole sign-off,47059,134.9 x 96.7,61.3,9.9,-30.4,-422.4,102.4,2.3,0,0,SIGNOFF FAIL (26 passed); setup -30.4 ps on 35 endpoints; hold and IR pass
top-09,hje_top,side checkout to global route on early front views with 250 ps pin limits,13086,231.3 x 475.5,,0.1,-551.5,-24389.3,-126.0,-334.9,0,not routed,stopped: bank 2 clock net detoured round the front end (1.28 ns slew at its pin)
top-10,hje_top,final views without pin limits; stopped after detailed route,12244,231.3 x 475.5,,0.1,-29.8,-29.8,165.2,5.6,0,1,stopped: detailed route 1 short against the front end's M6 obstruction; no sign-off
bank-13,hje_bank,clean build by make signoff to GDS and views; whole sign-off and --release,29898,105.8 x 174.7,60.2,1.1,14.3,0.0,93.1,6.0,0,0,SIGNOFF PASS (27 checks; 28 under --release)
front-14,hje_front,clean build by make signoff; ECO resizer repair and close stage; whole sign-off,47103,134.9 x 96.7,61.3,10.2,1.35,0.0,106.3,5.5,0,0,SIGNOFF PASS (27 checks)
top-11,hje_top,final views of bank-13 and front-14; GDS; whole sign-off,13695,231.3 x 475.5,82.1,1.3,37.2,0.0,197.4,8.6,0,0,SIGNOFF FAIL (27 passed); lvs 1 short (finding I-13); 1 slew 368 ps; flat timing -82.8 ps on 8 endpoints
top-12,hje_top,trials on top-11's tree and route databases with the views of bank-13 and front-14: partition input limit at global route; margin blockage and wide nets dropped; split buffer kept,14276,231.3 x 475.5,82.3,0.9,41.7,0.0,198.7,10.4,0,0,not signed off; flat timing setup +1.3 ps and hold +6.0 ps (was -82.8 ps); worst partition pin slew 253 ps (was 2.06 ns)
front-15,hje_front,placement to GDS and views with port-driving buffers kept; ECO repair restarted after RSZ-0074; whole sign-off,47110,134.9 x 96.7,61.4,10.6,0.67,0.0,105.5,6.4,0,0,SIGNOFF PASS (27 checks)
top-13,hje_top,final views of bank-13 and front-15; partition input limit at global route; ECO split buffers; GDS; whole sign-off,14371,231.3 x 475.5,82.3,1.0,32.5,0.0,194.0,9.9,0,0,SIGNOFF FAIL (26 passed): IR drop VDD 4.84% (limit 2.25) in the row above the front end; lvs and electrical failed only on stale pending rows; flat timing passes (+0.7 ps setup; +6.1 ps hold)
top-14,hje_top,floorplan to GDS on bank-13 and front-15 views; front-end grid north halo 0.5 um so every rail reaches a strap via; whole sign-off,14317,231.3 x 475.5,82.3,1.2,25.9,0.0,188.5,10.2,0,0,SIGNOFF PASS (30 checks): IR drop VDD 1.95% and VSS 1.82%
release-1.0 bank,hje_bank,synthesis to GDS and views from an empty build folder (commit 8b847d1); signoff --release,29898,105.8 x 174.7,60.2,1.1,13.7,0.0,92.9,6.1,0,0,SIGNOFF PASS (28 checks under --release)
release-1.0 front,hje_front,synthesis to GDS and views from an empty build folder (commit 8b847d1); ECO in one session; signoff --release,47110,134.9 x 96.7,61.4,10.6,0.67,0.0,105.5,6.4,0,0,SIGNOFF PASS (28 checks under --release); netlist and DEF equal to front-15
release-1.0 top,hje_top,synthesis to GDS on the release partitions' views; signoff --release,14250,231.3 x 475.5,82.2,1.9,33.0,0.0,204.4,11.3,0,0,SIGNOFF PASS (30 checks under --release); IR 1.95% VDD and 1.82% VSS; flat timing +0.7/+6.1 ps
record-1 bank,hje_bank,synthesis to GDS from an empty build folder on another machine (commit f0cd339); signoff --record,29902,105.8 x 174.7,60.2,1.1,15.6,0.0,105.9,6.1,0,0,SIGNOFF PASS (27 checks); figures recorded in runs/signoff.csv
record-1 front,hje_front,synthesis to GDS from an empty build folder on another machine (commit f0cd339); signoff --record,47110,134.9 x 96.7,61.4,10.6,0.67,0.0,105.5,6.4,0,0,SIGNOFF PASS (27 checks); figures equal to release-1.0
record-1 top,hje_top,synthesis to GDS on record-1's partition views; signoff --record,14226,231.3 x 475.5,82.2,1.1,31.0,0.0,206.8,9.0,0,0,SIGNOFF PASS (29 checks); IR 1.95%; own checks all pass
bank-14,hje_bank,GDS and views; signoff,24594,105.8 x 174.7,58.0,1.7,10.0,0.0,110.6,-1.1,0,0,SIGNOFF FAIL: hold -1.1 ps at input ports (budget reference register); drc and lvs on a stale GDS; record
bank-15,hje_bank,GDS and views; signoff,24758,105.8 x 174.7,58.1,1.4,3.4,0.0,99.4,7.1,0,0,SIGNOFF FAIL on record only; setup +3.4 ps at outputs (budget reference register)
bank-16,hje_bank,GDS and views; signoff,24732,105.8 x 174.7,58.1,1.5,17.1,0.0,125.0,7.3,0,0,SIGNOFF FAIL on record only (figures moved from record-1's); 382 hold buffers
front-17,hje_front,GDS and views; signoff --record,45742,134.9 x 96.7,60.6,12.4,10.45,0.0,119.3,7.07,0,0,SIGNOFF PASS (27 checks); close-stage repair margin 30 ps; 2501 hold buffers
top-15,hje_top,synthesis to GDS on bank-16 and front-17 views; signoff --record,14336,231.3 x 475.5,82.3,1.1,24.9,0.0,196.3,10.6,0,0,SIGNOFF PASS (29 checks); IR 1.95%; flat timing -4.3 ps at m_result_tready
release-1.1 bank,hje_bank,synthesis to GDS and views from an empty build folder (files of 772591d); signoff --release,24732,105.8 x 174.7,58.1,1.5,17.1,0.0,125.0,7.3,0,0,SIGNOFF PASS (28 checks under --release); netlist equal to bank-16
release-1.1 front,hje_front,synthesis to GDS and views from an empty build folder (files of 772591d); signoff --release,45742,134.9 x 96.7,60.6,12.4,10.45,0.0,119.3,7.07,0,0,SIGNOFF PASS (28 checks under --release); ECO database equal to front-17
release-1.1 top,hje_top,synthesis to GDS on the release partitions' views (commit fc28d58: status mend and 30 ps flow margin at m_result_tready); signoff --release,14032,231.3 x 475.5,82.2,3.2,34.3,0.0,202.1,6.7,0,0,SIGNOFF PASS (30 checks under --release); IR 1.94%; flat timing +10.5/+6.7 ps
