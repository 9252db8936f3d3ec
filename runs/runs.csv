run,level,rtl,stage reached,setup wns ps,setup tns ns,hold wns ps,overflow,drc,cell area um2,cells (taps and macros out),record
synth-1,spe_lane,snapshot 1,synthesis,,,,not run,not run,8002,65401,synthesis.rst
synth-1,spe_eigen,snapshot 1,synthesis,,,,not run,not run,9925,80159,synthesis.rst
synth-2,spe_lane,snapshot 2,synthesis,,,,not run,not run,6716,53115,synthesis.rst
synth-2,spe_eigen,snapshot 2,synthesis,,,,not run,not run,9112,72750,synthesis.rst
synth-2,spe_top,snapshot 2,synthesis,,,,not run,not run,2455,17391,synthesis.rst
synth-3,spe_lane,snapshot 3,synthesis,,,,not run,not run,6750,53509,synthesis.rst
synth-r1,spe_eigen,snapshot 2 with ROT_PIPES = 1,synthesis,,,,not run,not run,5850,46823,synthesis.rst
lane-gp-1,spe_lane,snapshot 1,global placement,-1241,-3627,-7.2,not run,not run,,,lane-gplace-1.rst
lane-gp-2,spe_lane,snapshot 2,global placement (stage stopped at save),-382,-37.5,-11.7,not run,not run,,,lane-gplace-1.rst
eigen-gp-1,spe_eigen,snapshot 1,global placement (stopped by hand),,,,not run,not run,,,eigen-place.rst
eigen-fp-2,spe_eigen,snapshot 2,floorplan (failed: 8929 flops over 4 chains),,,,not run,not run,,,eigen-place.rst
lane-3,spe_lane,snapshot 3,global placement,-372,-23.3,-11.8,not run,not run,,,lane-place-3.rst
lane-3,spe_lane,snapshot 3,detailed placement,-369,-6.93,0.1,not run,not run,8155,62305,lane-place-3.rst
eigen-r1,spe_eigen,snapshot 2 with ROT_PIPES = 1,global placement,-63,-2.47,-9.8,not run,not run,,,eigen-place.rst
eigen-r1,spe_eigen,snapshot 2 with ROT_PIPES = 1,detailed placement,-15.5,-0.151,-0.7,not run,not run,6424,46087,eigen-place.rst
top-r1,spe_top,snapshot 2 with lane-3 and eigen-r1 abstracts,global placement,-27,-0.027,-9.7,not run,not run,,,top-place.rst
top-r1,spe_top,snapshot 2 with lane-3 and eigen-r1 abstracts,detailed placement,5.2,0,4.1,not run,not run,3002,19229,top-place.rst
lane-4h,spe_lane,snapshot 4,global placement,-150,-3.85,-12.5,not run,not run,,,lane-synthesis-hierarchy.rst
lane-4h,spe_lane,snapshot 4,detailed placement,-3.0,-0.006,-1.4,not run,not run,8025,60752,lane-synthesis-hierarchy.rst
lane-5f,spe_lane,snapshot 5,global placement,-49.7,-0.308,-11.6,not run,not run,,,lane-synthesis-hierarchy.rst
lane-5f,spe_lane,snapshot 5,detailed placement,-13.4,-0.095,0.5,not run,not run,7538,55095,lane-synthesis-hierarchy.rst
lane-5h,spe_lane,snapshot 5 with kept hierarchy,global placement,-17.8,-0.074,-13.1,not run,not run,,,lane-synthesis-hierarchy.rst
lane-5h,spe_lane,snapshot 5 with kept hierarchy,detailed placement,-1.2,-0.004,-1.6,not run,not run,7924,59313,lane-synthesis-hierarchy.rst
synth-5,spe_lane,snapshot 5,synthesis,,,,not run,not run,6697,52892,synthesis.rst
synth-6,spe_eigen,snapshot 6 (ROT_PIPES = 1 in the RTL),synthesis,,,,not run,not run,5815,46420,synthesis.rst
lane-6,spe_lane,snapshot 5,global placement,-49.7,-0.308,-11.6,not run,not run,,,lane-synthesis-hierarchy.rst
lane-6,spe_lane,snapshot 5,detailed placement,-13.4,-0.095,0.5,not run,not run,7538,55095,lane-synthesis-hierarchy.rst
eigen-6,spe_eigen,snapshot 6 (ROT_PIPES = 1 in the RTL),global placement,-61.7,-1.0,-11.0,not run,not run,,,eigen-place.rst
eigen-6,spe_eigen,snapshot 6 (ROT_PIPES = 1 in the RTL),detailed placement,-28.1,-0.095,-2.5,not run,not run,6379,45577,eigen-place.rst
top-r2,spe_top,snapshot 2 with lane-6 and eigen-6 abstracts,global placement,-31,-0.031,-9.6,not run,not run,,,top-place.rst
top-r2,spe_top,snapshot 2 with lane-6 and eigen-6 abstracts,detailed placement,34.6,0,3.8,not run,not run,3002,19175,top-place.rst
top-r3,spe_top,snapshot 7 (24 scan pins) with lane-6 and eigen-6 abstracts,detailed placement,-61.4,-0.061,4.1,not run,not run,3001,,top-place.rst
top-r4,spe_top,snapshot 7 with a wire-length bound in repair,global placement,-49.8,-0.050,-9.6,not run,not run,,,top-place.rst
top-r4,spe_top,snapshot 7 with a wire-length bound in repair,detailed placement,-1.0,-0.001,4.1,not run,not run,3334,21009,top-place.rst
lane-r1,spe_lane,snapshot 5 (lane-6 placement),clock tree,-23.0,-0.024,9.9,not run,not run,8048,,route-1.rst
lane-r1,spe_lane,snapshot 5 (lane-6 placement),global route,-28.7,-0.076,9.9,0,not run,8112,,route-1.rst
lane-r1,spe_lane,snapshot 5 (lane-6 placement),detailed route (failed: DRT-0255 at SRAM pins off the M4 grid),,,,,,,,route-1.rst
eigen-r1,spe_eigen,snapshot 6 (eigen-6 placement),clock tree,-27.5,-0.421,9.5,not run,not run,6860,,route-1.rst
eigen-r1,spe_eigen,snapshot 6 (eigen-6 placement),global route,-25.1,-0.114,10.0,0,not run,6878,,route-1.rst
eigen-r1,spe_eigen,snapshot 6 (eigen-6 placement),detailed route (failed: DRT-0255 at SRAM pins off the M4 grid),,,,,,,,route-1.rst
eigen-r2,spe_eigen,e6eb614 (SRAMs on the M4 grid),clock tree,-29.8,-0.443,9.6,not run,not run,6871,,route-1.rst
eigen-r2,spe_eigen,e6eb614 (SRAMs on the M4 grid),global route,-12.8,-0.051,9.2,0,not run,6906,,route-1.rst
top-cts-1,spe_top,snapshot 7 on lane-r1 and eigen-r1 clock-tree views,clock tree,-117.6,-0.244,-68.0,not run,not run,4101,,top-cts.rst
top-cts-2,spe_top,end buffers on the free clock,clock tree,-0.005,-0.000,8.4,not run,not run,4314,,top-cts.rst
top-cts-2,spe_top,end buffers on the free clock,global route,-16.8,-0.129,-16.6,0,not run,4697,,top-cts.rst
targets-1,all,3816c83,own target checks on floorplan placed and clock-tree databases,,,,,,,,flat-timing.rst
clock-cts-1,all,3816c83,clock report on clock-tree databases (fails: partitions 52 to 124 ps early),,,,,,,,flat-timing.rst
flat-placed-1,flat,3816c83,flat timing on placed netlists with ideal clocks and no parasitics,71.6,,-16.7,,,,,flat-timing.rst
flat-cts-1,flat,3816c83,flat timing on clock-tree netlists with estimated parasitics,-73.8,,-69.7,,,,,flat-timing.rst
lane-r2,spe_lane,e6eb614 (SRAMs on the M4 grid),detailed placement,-52.8,-0.260,-0.4,not run,not run,7774,,route-2.rst
lane-r2,spe_lane,e6eb614 (SRAM clocks joined to the nearest tree leaf),clock tree,-130.5,-3.439,-252.4,not run,not run,8843,,route-2.rst
lane-r3,spe_lane,SRAM clocks behind their own buffers,clock tree,-58.7,-0.577,-25.2,not run,not run,8343,,route-2.rst
eigen-r3,spe_eigen,SRAM clocks behind their own buffers,clock tree,-41.0,-0.425,-38.0,not run,not run,6995,,route-2.rst
eigen-r3,spe_eigen,SRAM clocks behind their own buffers,global route,-13.1,-0.123,-2.6,0,not run,7049,,route-2.rst
lane-r3,spe_lane,SRAM clocks behind their own buffers,global route,-63.3,-1.022,2.9,0,not run,8424,,route-2.rst
cts-probe-1,spe_lane,lane-r2 placement; -delay_buffer_derate 0.5,clock tree before repair,-124.9,,-96.9,not run,not run,,,route-2.rst
cts-probe-2,spe_lane,lane-r2 placement; -delay_buffer_derate 1.0,clock tree before repair,-124.9,,-96.9,not run,not run,,,route-2.rst
lane-r3,spe_lane,SRAM clocks behind their own buffers,detailed route and fill (signoff run so-lane-1),-57.2,,1.6,0,0,8424,52668 at synthesis,signoff-1.rst
eigen-r3,spe_eigen,SRAM clocks behind their own buffers,detailed route and fill (signoff run so-eigen-1),-13.8,,-3.5,0,0,7049,46418 at synthesis,signoff-1.rst
top-r5,spe_top,736dbe1 on lane-r3 and eigen-r3 clock-tree views,detailed placement,-23.3,-0.029,4.0,not run,not run,3557,,signoff-1.rst
top-r5,spe_top,736dbe1 on lane-r3 and eigen-r3 clock-tree views,clock tree (failed: RSZ-0060 after 7307 hold buffers at hold -78.1 ps),,,,,,,,signoff-1.rst
top-r6,spe_top,8b51af8 (hold buffers up to 50% of the instances; top-r5 placement),clock tree,-27.4,-2.462,8.9,not run,not run,4494,,signoff-1.rst
top-r6,spe_top,8b51af8 (hold buffers up to 50% of the instances; top-r5 placement),global route,-94.6,-8.083,-13.8,0,not run,4942,,signoff-1.rst
lane-r4,spe_lane,579572c (clock-wire repair and balancing; lane-r3 placement),clock tree,-42.4,-0.290,7.4,not run,not run,8288,,clock-balance.rst
lane-r4,spe_lane,579572c (clock-wire repair and balancing; lane-r3 placement),global route,-47.2,-0.524,9.5,0,not run,8352,,clock-balance.rst
eigen-r4,spe_eigen,579572c (clock-wire repair and balancing; eigen-r3 placement),clock tree,-9.9,-0.010,9.9,not run,not run,6911,,clock-balance.rst
eigen-r4,spe_eigen,579572c (clock-wire repair and balancing; eigen-r3 placement),global route,-3.3,-0.004,9.5,0,not run,6930,,clock-balance.rst
lane-r4,spe_lane,579572c (clock-wire repair and balancing; lane-r3 placement),detailed route and fill (signoff run so-lane-r4-sc: slack and clocks only),-22.7,-0.184,-5.7,0,0,8352,,clock-balance.rst
lane-r4,spe_lane,579572c (clock-wire repair and balancing; lane-r3 placement),detailed route and fill (whole signoff run so-lane-2),-22.7,-0.184,-5.7,0,0,8352,,route-4.rst
eco-probe-4,spe_lane,lane-r4 routed database (hold-only ECO on extracted wires; stopped before detailed routing),ECO repair,-22.7,,5.0,not run,not run,,,route-4.rst
top-r6b,spe_top,top-r6 global-route database (router capped at four iterations; 11 threads),detailed route (killed by the out-of-memory killer in iteration 3 at 1852 violations),,,,0,1852,,,route-4.rst
eigen-r4,spe_eigen,579572c (clock-wire repair and balancing; eigen-r3 placement),detailed route and fill (whole signoff run so-eigen-2; routed at 4 threads),-16.1,-0.177,3.0,0,0,6930,,route-4.rst
top-r6c,spe_top,top-r6 global-route database (ROUTE_END_ITER=1 on the command line; 11 threads),detailed route (iteration 0: 19130 violations; stopped in iteration 1),,,,0,19130,,,route-4.rst
lane-eco-2,spe_lane,lane-r4 routed database (ECO stage whole; 8 threads),ECO detailed route (556899 violations at 30% of iteration 0; stopped),,,,not run,556899,,,route-4.rst
top-cts-2,spe_top,9bd6c25 (top clock tree on one common buffer; lane-r4 and eigen-r4 final views; 2 threads),global route (3373 + 1287 hold buffers),-17.7,-0.036,7.0,0,not run,4188,,top-hold.rst
top-r6d,spe_top,top-r6 global-route database (ROUTE_END_ITER=3; 13 threads; finished with lane-r4 and eigen-r4 views and GDS),detailed route and fill (iterations 0 to 3: 19130/6070/5288/1260 violations; whole signoff run so-top-1),123.9,0,-58.3,0,1260,,,route-5.rst
lane-eco-3,spe_lane,lane-r4 routed database (ECO stage with an incremental global route; 1 thread; 15 GB address-space cap),ECO detailed route (0 violations at 10% of iteration 0; aborted at the 15 GB cap),-22.7,,5.0,not run,not run,,,route-5.rst
top-cts-2-route,spe_top,top-cts-2 global-route database (5 threads),detailed route iteration 0 (10962 violations at 90%; stopped),,,,0,10962,,,route-5.rst
lane-eco-4,spe_lane,lane-r4 routed database (ECO stage with an incremental global route; 4 threads),ECO detailed route (0 violations at 20% of iteration 0; 556914 at 30%; 885646 at 60%; 21 GB; stopped),-22.7,,5.0,not run,885646,,,route-5.rst
eigen-r5a,spe_eigen,fd74aac (pins spread; port buffers at the pins; fanout 24 and data slew 200 ps bounds; clock slew bound 50 ps; large clock leaves split; split supply pins),clock tree,-7.3,-0.035,-37.6,not run,not run,7032,,route-6.rst
eigen-r5a,spe_eigen,fd74aac (as above),global route (stopped in detailed routing; same figures as eigen-r5),-40.6,-0.399,-5.9,0,not run,7086,,route-6.rst
lane-r5,spe_lane,01ddf8d (pins spread; port buffers at the pins; fanout 24 and data slew 200 ps bounds; large clock leaves split; split supply pins),detailed placement,-27.8,-0.234,0.1,not run,not run,7735,,route-6.rst
lane-r5,spe_lane,01ddf8d (as above),clock tree,-54.4,-0.218,9.9,not run,not run,8285,,route-6.rst
lane-r5,spe_lane,01ddf8d (as above),global route,-59.1,-0.540,10.0,0,not run,8350,,route-6.rst
lane-r5,spe_lane,01ddf8d (as above),detailed route and fill (iterations 8104/1152/710/13/0; 64 min at 8 threads),,,,0,0,8350,,route-6.rst
eigen-r5,spe_eigen,01ddf8d (as lane-r5),detailed placement,-6.8,-0.020,-3.9,not run,not run,6404,,route-6.rst
eigen-r5,spe_eigen,01ddf8d (as lane-r5),clock tree,-7.3,-0.035,-37.6,not run,not run,7032,,route-6.rst
eigen-r5,spe_eigen,01ddf8d (as lane-r5),global route,-40.6,-0.399,-5.9,0,not run,7086,,route-6.rst
eigen-r5,spe_eigen,01ddf8d (as lane-r5),detailed route (7 threads beside the lane's router; iteration 0 ended at 9537 violations; stopped in iteration 1),,,,0,9537,,,route-6.rst
eco-probe-5,spe_lane,lane-r4 routed database as it stands (router capped at one iteration; 4 threads),detailed route (63 violations at 30% of iteration 0; DRT-1231 on an untouched pin at about 55%),,,,not run,63,,,route-6.rst
eco-probe-6,spe_lane,lane-r4 routed database after extract_parasitics in the same session (4 threads),detailed route (559244 violations at 30% of iteration 0),,,,not run,559244,,,route-6.rst
lane-eco-5,spe_lane,lane-r4 routed database (ECO stage with extraction in a child session and every net routed again from its guide; 4 threads),ECO detailed route (iteration 0 ended at 11747 violations; 8475 in iteration 1; stopped by a 20 GB memory watch after 69 min),-22.7,,-3.8,not run,8475,,,route-6.rst
top-band-1,spe_top,2d1c5c3 with a 10 um cell-free strip under each lane and padded register tables (lane-r4 and eigen-r4 views; 3 threads),global route,0.4,,9.5,0,not run,,,route-6.rst
so-lane-r5-part,spe_lane,01ddf8d (lane-r5 final layout; signoff --only the layout checks but drc and power),sign-off (slack and ir fail: ir 0.505% against 0.5%),-36.1,,-12.3,0,not run,8350,,route-6.rst
lane-pb-1,spe_lane,port buffers before global placement (scratch clone; 4 threads),detailed placement,-17.2,-0.167,0.3,not run,not run,7728,,route-6.rst
top-band-2,spe_top,8d0ffbb with abstracts of lane-r4 and eigen-r4 blocking M6 one wire wide per track (top netlist from before 8187a2e; 3 threads),global route (M6 over the lanes still read full),-47.0,-6.227,8.2,0,not run,,,route-6.rst
eigen-r6,spe_eigen,6aaf947 (free clock built as a tree; SRAM clock pins hung on it after the tree; first M6 strap pair lower),detailed placement,-16.2,-0.044,-2.2,not run,not run,6392,,route-7.rst
eigen-r6,spe_eigen,6aaf947 (as above),clock tree,-7.7,-0.040,8.4,not run,not run,6943,,route-7.rst
eigen-r6,spe_eigen,6aaf947 (as above),global route,-14.7,-0.134,10.0,0,not run,6958,,route-7.rst
eigen-r6,spe_eigen,6aaf947 (as above),detailed route and fill (iterations 15614/1793/1136/13/2/2/0; 2 h 13 min at 6 threads; 17.2 GB peak),,,,0,0,6958,,route-7.rst
eigen-r6,spe_eigen,2e85a2b (ECO stage mode 3 on eigen-r6's routed database),timing ECO (9 cells to a slower threshold voltage; no wire changed; hold 0.7 to 1.2 ps on the stage's extraction),2.5,,1.2,0,0,6958,,route-7.rst
lane-r6,spe_lane,6aaf947 (as eigen-r6),detailed placement,-15.5,-0.119,1.7,not run,not run,7730,,route-7.rst
lane-r6,spe_lane,6aaf947 (as eigen-r6),clock tree (five write-back port registers 91 ps after the mean),-27.9,-0.119,4.6,not run,not run,8258,,route-7.rst
lane-r6,spe_lane,6aaf947 (as eigen-r6),global route (stopped before detailed routing),-46.6,-0.228,2.6,0,not run,,,route-7.rst
lane-r7,spe_lane,20c7d91 (far clock sinks to a nearer leaf; single-load buffers out above late port registers; lane-r6 placement),clock tree (port registers -25 to +38 ps from the mean),-27.9,-0.119,9.8,not run,not run,8255,,route-7.rst
lane-r7,spe_lane,20c7d91 (as above),global route (detailed routing stopped in iteration 0),-43.9,-0.215,9.2,0,not run,8330,,route-7.rst
lane-r8,spe_lane,69f0302 (useful skew at the clock-tree stage; lane-r6 placement),clock tree (86 registers behind 159 skew buffers),-0.5,-0.001,-11.0,not run,not run,8260,,route-7.rst
lane-r8,spe_lane,69f0302 (as above),global route,-9.5,-0.054,10.0,0,not run,8307,,route-7.rst
lane-r8,spe_lane,69f0302 (as above),detailed route and fill (iterations 12158/1381/783/14/0; 70 min at 8 threads beside the eigen router; 18.3 GB peak),,,,0,0,8307,,route-7.rst
top-band-3,spe_top,top-band-1 clock-tree database (global route on partition abstracts without M6 obstructions and M6 reduced by two thirds over the partitions; lane-r4 and eigen-r4 views; old top netlist; 4 threads),global route (M6 guides over the lanes 557 um),-0.8,-0.001,-18.4,0,not run,4330,,route-7.rst
so-eigen-r6,spe_eigen,6aaf947 (eigen-r6 final layout; whole signoff run),sign-off (fails slack on a 0.6 ps hold miss at rst_n; clocks and electrical only on stale pending rows; record on wire length),2.5,0,-0.6,0,0,6958,,route-7.rst
so-eigen-r6b,spe_eigen,2e85a2b (eigen-r6 after the ECO stage's threshold-voltage swaps; whole signoff run with --record),sign-off (SIGNOFF PASS),2.5,0,1.2,0,0,6958,,route-7.rst
so-lane-r8,spe_lane,69f0302 (lane-r8 final layout; whole signoff run),sign-off (fails electrical at scan_out[1] and sdc on the configuration's budget of two inputs; slack open; ir only on a stale pending row),-8.3,-0.031,-14.0,0,0,8307,,route-7.rst
so-lane-r8-sdc,spe_lane,8bc5fe7 (lane-r8 final layout; signoff --only sdc with the configuration's new input budgets),sign-off partial (sdc passes),,,,not run,not run,8307,,route-7.rst
eco-lane-r8,spe_lane,snapshot 8 (lane-r8 routed database),timing ECO mode 3 with setup swaps (SDC read before extraction),3.3,,-0.7,not run,not run,,,route-8.rst
eco-lane-r8b,spe_lane,snapshot 8 (lane-r8 routed database),timing ECO mode 3 with setup swaps (SDC read again after extraction),3.3,,-9.4,not run,not run,,,route-8.rst
lane-r9,spe_lane,4853346 (scan stitch keeps the port buffer; SDC read again on estimated wires; hold margin 25 ps),global route (route stopped for lane-r10),-23.5,-0.383,13.6,0,not run,8801,,route-8.rst
top-r7,spe_top,7bdf09d (RTL 8187a2e and c9b2e57) on the lane-r8 and eigen-r6 views,detailed placement,-6.6,-0.012,-2.0,not run,not run,3586,24734,route-8.rst
top-r7,spe_top,7bdf09d (RTL 8187a2e and c9b2e57) on the lane-r8 and eigen-r6 views,clock tree,-6.3,-0.007,9.8,not run,not run,4069,,route-8.rst
top-r7,spe_top,7bdf09d (RTL 8187a2e and c9b2e57) on the lane-r8 and eigen-r6 views,global route,-11.0,-0.374,9.4,0,not run,4217,,route-8.rst
lane-r10,spe_lane,5a6586a (registered dither in the update engine),clock tree (stopped: cov_rsp_ready into the readout port gate -24.2 ps on the 600 ps budget),-24.2,-0.044,9.6,not run,not run,8053,,route-8.rst
eigen-r7,spe_eigen,7bdf09d (SDC read again on estimated wires; hold margin 25 ps at global route),detailed placement,-30.6,-0.057,-4.1,not run,not run,6391,46338,route-8.rst
eigen-r7,spe_eigen,7bdf09d,clock tree,-7.1,-0.056,-12.0,not run,not run,6898,,route-8.rst
eigen-r7,spe_eigen,7bdf09d,global route,-22.7,-0.392,16.4,0,not run,7349,,route-8.rst
eigen-r7,spe_eigen,7bdf09d with the ECO stage of 5a6586a (threshold-voltage swaps both ways; 11 cells faster),detailed route and timing ECO (6 threads; 0 violations after 7 iterations),4.5,0,6.8,0,0,7349,,route-8.rst
eco-gain-1,spe_lane,fc78475 with eco/lane.patch (lane-r8 final layout; coefficient gains copied in by eco-gain-spe_lane; 4 threads),detailed route iteration 0 (stopped at 90% by an outside SIGTERM after 41 min; 13532 violations; 18.8 GB peak),-243.5,,0.0,0,13532,9211,71695,eco-gain-1.rst
so-eigen-r7,spe_eigen,ee71cd0 (eigen-r7 final layout; whole signoff run with --record),sign-off (SIGNOFF PASS),4.5,0,6.8,0,0,7349,,route-8.rst
lane-r11,spe_lane,44428ce (registered dither; 500 ps budget on the clock-gate enables),detailed placement,-19.7,-0.096,0.6,not run,not run,7566,55939,route-8.rst
lane-r11,spe_lane,44428ce,clock tree,0.1,0,10.0,not run,not run,8045,,route-8.rst
lane-r11,spe_lane,44428ce,global route,-15.4,-0.053,11.4,0,not run,8583,,route-8.rst
lane-r11,spe_lane,44428ce with the ECO stage of 5a6586a (43 cells faster),detailed route and timing ECO (8 threads; 0 violations),4.2,0,7.3,0,0,8583,,route-8.rst
so-lane-r11,spe_lane,ee71cd0 (lane-r11 final layout; whole signoff run with --record),sign-off (fails goals only: die 22051 against 21831 um2),4.9,0,7.3,0,0,8583,,route-8.rst
top-gates-1,spe_top,e2e5694 with the top's gates moved to their registers' centroid; top-r7's placement and views,clock tree,-16.7,-0.920,9.8,not run,not run,4165,,top-clock-1.rst
top-wire-1,spe_top,e2e5694 with the top's clock repeaters every 100 um; top-r7's placement and views,clock tree,-28.2,-0.650,9.4,not run,not run,4093,,top-clock-1.rst
top-gates-2,spe_top,e2e5694 with both changes of top-gates-1 and top-wire-1,clock tree,-1.4,-0.001,9.7,not run,not run,4122,,top-clock-1.rst
top-gates-3,spe_top,top-gates-2 and each top gate beside its tree's root,clock tree,-6.4,-0.078,9.9,not run,not run,4089,,top-clock-1.rst
top-gates-4,spe_top,top-gates-3 and early port registers delayed (31 buffers),clock tree,-0.1,-0.000,9.9,not run,not run,4084,,top-clock-1.rst
top-eco-1,spe_top,90e5b02 on stand-ins (top-r6d final layout as the signed-off top; lane-r11 final layout and views as the changed lane; 2 threads),stopped at the ECO stage's abstract check (lane outline 121.536 x 181.440 um against 120.960 x 180.480 um; 638 of 639 pins moved),,,,not run,not run,,,top-eco-1.rst
top-eco-1,spe_top,90e5b02 on stand-ins (top-r6d final layout; lane-r4 as the changed lane with views written from its final database; eigen-r7 views; 2 threads),ECO through GDS (threshold-voltage swaps on the top's SPEF; 575 cells changed; every wire kept),-68.5,-0.310,-39.4,not run,not run,64196,,top-eco-1.rst
lane-r12,spe_lane,e2e5694 (frozen core 118.8 x 178.2 um),detailed placement,-30.3,-0.142,1.8,not run,not run,7553,55803,route-9.rst
lane-r12,spe_lane,e2e5694,clock tree,-0.3,-0.001,8.2,not run,not run,8052,,route-9.rst
lane-r12,spe_lane,e2e5694,global route,-30.5,-0.415,6.2,0,not run,8573,,route-9.rst
lane-r12,spe_lane,e2e5694 (ECO mode 3: 254 cells faster),detailed route and timing ECO (8 threads; 0 violations),1.3,0,11.2,0,0,8573,,route-9.rst
so-lane-r12,spe_lane,e2e5694 (lane-r12 final layout; stopped in mutants),sign-off (fails clocks: port skew 51.9 ps at 7 write-back port registers),,,,0,0,8573,,route-9.rst
lane-r12b,spe_lane,lane-r12 routed database through the ECO stage with late port registers' clock cells swapped (12 cells; 429 data cells faster),timing ECO and final,3.2,0,6.3,0,0,8573,,route-9.rst
so-lane-r12b,spe_lane,lane-r12b final layout; whole signoff run with --record,sign-off (SIGNOFF PASS),2.7,0,11.4,0,0,8573,,route-9.rst
top-r8,spe_top,51044cc on the lane-r12b and eigen-r7 views,detailed placement,-8.7,-0.009,-2.7,not run,not run,3673,25553,top-clock-1.rst
top-r8,spe_top,51044cc on the lane-r12b and eigen-r7 views,clock tree,0.2,0,8.9,not run,not run,4099,,top-clock-1.rst
top-r8,spe_top,51044cc on the lane-r12b and eigen-r7 views,global route,-0.3,-0.001,3.1,0,not run,4209,,top-clock-1.rst
eco-gain-2,spe_lane,4c43d74 with eco/lane.patch of 47ba957 (lane-r11 final layout; cones and edited netlist proved equal to the patched synthesis; 4 threads),detailed route iteration 6 (24896 nets routed with 50878 held; 12 violations after iterations 4 and 5; stopped by the 21 GB memory watch after 95 min; nothing written; setup and hold on global routes),-9.0,,10.2,0,12,9468,75059,eco-gain-2.rst
eco-gain-2-r12,spe_lane,011c6aa with eco/lane.patch of 47ba957 (lane-r12 final layout; 4 threads; edit at 2),detailed route iteration 2 (25954 nets routed with 49816 held; 1719 violations at 80% of iteration 2; stopped at the time limit after 90 min; nothing written; setup and hold on global routes),-10.7,,6.8,0,1719,,,eco-gain-2.rst
top-r8,spe_top,51044cc on the lane-r12b and eigen-r7 views,detailed route (10 threads; stopped after iteration 3 as set),,,,0,1182,4209,,top-clock-1.rst
top-r9,spe_top,37bc2ee on the lane-r12b and eigen-r7 views (abstracts with one shape per blocked M6 track),global route,-0.3,-0.001,3.1,0,not run,4209,,route-10.rst
top-r9,spe_top,37bc2ee on the lane-r12b and eigen-r7 views (abstracts with one shape per blocked M6 track),detailed route (10 threads; clean after iteration 7; 2 h 34 min),,,,0,0,4209,,route-10.rst
top-r9,spe_top,37bc2ee on the lane-r12b and eigen-r7 views (abstracts with one shape per blocked M6 track),final (extracted; timing ECO off),-18.3,-1.388,-31.0,0,0,,,route-10.rst
top-eco3-1,spe_top,top-r9 routed database with the timing ECO in mode 3 (trial outside make; 2 threads),timing ECO (extracted; 486 cells swapped in round 0),3.1,,-4.5,0,not run,,,route-10.rst
eco-gain-4,spe_lane,a1a82e8 with eco/lane.patch (lane-r12b final layout; 4 threads; final step of b7380d4 with threshold-voltage swaps at 6 threads),final (extracted; 163 cells swapped; 27 router violations),2.7,0,4.7,0,27,,,eco-gain-3.rst
top-r10,spe_top,1f72f21 on the lane-r12b and eigen-r7 views,global route,-6.1,-0.114,6.4,0,not run,4539,,route-11.rst
eco-gain-5,spe_lane,e23909b with eco/lane.patch (lane-r12b final layout; own clock leaf buffers for the new registers; held nets as plain wires with the router in rip-up mode 3 then 0; 4 threads; repair rounds stopped as they started),final (extracted; 196 cells swapped; 1 router violation; 319 held nets moved by the router),2.4,0,6.5,0,1,,,eco-gain-4.rst
so-lane-eco-r10,spe_lane,eco-gain-5 final layout; signoff --only routing clocks from the patched copy,partial sign-off (clocks pass: slew 29.5 ps and port skew 32.3 ps; routing fails on 2 markers),,,,0,2,,,eco-gain-4.rst
so-lane-eco-r10b,spe_lane,eco-gain-5 final layout; signoff --only drc lvs ir antenna grid macros rtl crossings corners sdc constrained exceptions power from the patched copy,partial sign-off (12 checks pass; drc on 50 of 247 windows),,,,0,0,,,eco-gain-4.rst
top-r10,spe_top,1f72f21 on the lane-r12b and eigen-r7 views,detailed route (11 threads; stopped after iteration 3 with 210 violations; 1 h 34 min),,,,0,210,,,route-11.rst
top-r10,spe_top,1f72f21 on the lane-r12b and eigen-r7 views,final (detailed route clean after iteration 8 at 11 threads in 2 h 41 min; timing ECO mode 3: 636 cells swapped; the flow's own extraction),-36.7,-4.472,-5.2,0,0,4539,,route-12.rst
flat-r10,spe_top,so-lane-r12b + so-eigen-r7 + so-top-r10 netlists and parasitics,flat timing (func slow setup; func fast hold),-21.9,-1.316,-2.6,,,,,route-12.rst
clock-r10,spe_top,lane-r12b + eigen-r7 + top-r10 final layouts,clock report (fails at slow and fast: u_lane1 -36.1 ps and u_lane2 -39.0 ps from the top's mean at the slow corner),,,,,,,,route-12.rst
eco-gain-6,spe_lane,363f837 with eco/lane.patch (eco-gain-5's route; repair round 1 from the whole-layout check: 35 -> 15 two-net violations; round 2 stopped for time; round 1's layout taken on by hand to final and GDS),final (extracted; 232 cells swapped; 1 router violation),2.7,0,6.0,0,2,9469,,eco-gain-6.rst
so-lane-eco-r11,spe_lane,eco-gain-6 final layout; whole signoff run from the patched copy (-j 12),sign-off (27 checks pass; routing fails on 2 markers; record fails with no runs/signoff.csv in the copy),2.7,,6.0,0,2,9469,,eco-gain-6.rst
top-r10c,spe_top,f3ebc35 on the lane-r12b and eigen-r7 views (top-r10's routed database; timing ECO mode 3 with clock-buffer swaps: 47 clock cells),final (eco on its own extraction: setup +3.6 ps and hold +0.8 ps; final step's report below),-10.6,-0.040,-5.2,0,0,4539,,route-13.rst
so-top-r10c,spe_top,top-r10c final layout; whole signoff run (-j 7; --record),sign-off (SIGNOFF PASS; 29 checks),3.2,,0.8,0,0,4539,,route-13.rst
flat-r10c,spe_top,so-lane-r12b + so-eigen-r7 + so-top-r10c netlists and parasitics,flat timing (func slow setup; func fast hold),-6.2,-0.0125,-0.7,,,,,route-13.rst
clock-r10c,spe_top,lane-r12b + eigen-r7 + top-r10c final layouts,clock report (fails at slow and fast: u_lane1 -39.6 ps and u_lane2 -42.5 ps from the top's mean at the slow corner),,,,,,,,route-13.rst
eco-gain-7,spe_lane,f3ebc35 with eco/lane.patch (eco-gain-5's route; repair stage under make at 8 threads: 3 rounds; two-net violations 35 -> 15 -> 5 -> 3),final (extracted; 209 cells swapped),2.6,0,5.6,0,0,9469,,eco-gain-7.rst
so-lane-eco-r12,spe_lane,eco-gain-7 final layout; whole signoff run from the patched copy (-j 8; --record),sign-off (SIGNOFF PASS; 28 checks),2.6,,5.6,0,0,9469,,eco-gain-7.rst
top-eco-2,spe_top,top-r10c final layout with the eco-gain-7 lane views (45 cells swapped),final (the top's own SPEF; wires unchanged),1.2,,0.8,0,0,,,eco-gain-7.rst
flat-eco1,spe_top,so-lane-eco-r12 + so-eigen-r7 + so-top-eco-r1 netlists and parasitics,flat timing (func slow setup; func fast hold),-7.0,-0.0543,-0.3,,,,,eco-gain-7.rst
so-top-eco-r1,spe_top,top-eco-2 final layout; whole signoff run from the patched copy (-j 8; --record),sign-off (SIGNOFF FAIL on levels only: so-eigen-r7 out of date in the patched copy; 28 checks pass),3.3,,0.8,0,0,4539,,eco-gain-7.rst
so-eigen-eco-r1,spe_eigen,eigen-r7 final layout judged from the patched copy (signoff/spe_eigen_eco.toml; -j 8; --record),sign-off (SIGNOFF PASS; 27 checks),4.5,0,6.8,0,0,7349,,route-14.rst
flat-r10c2,spe_top,so-lane-r12b + so-eigen-r7 + so-top-r10c netlists and parasitics; clock gates' SE at 0 in shift,flat timing (func slow setup; fast hold; shift slow passes; shift fast hold -2.0),-6.2,-0.0125,-0.7,,,,,route-14.rst
top-eco12-1,spe_top,top-r10 routed database through the ECO stage with 12 ps of setup margin (trial outside make),final (own extraction; flat func slow setup +0.5 ps and hold +14.6 ps with the partitions' sign-off parasitics),3.6,,0.8,0,0,4539,,route-14.rst
clock-pins-1,spe_top,top-r10 routed database with delay buffers at u_lane1/clk and u_lane2/clk (31 nets freed),pins stage (router stopped at 30% of its first pass: DRT-1231 at an untouched register pin),,,,,,,,route-14.rst
clock-pins-2,spe_top,as clock-pins-1 with the buffers on free row stretches (4 clock nets to route),pins stage (router stopped at 30%: the same DRT-1231),,,,,,,,route-14.rst
clock-pins-3,spe_top,as clock-pins-2 with 95 nets near that pin freed; one router step (outside make),pins stage (first pass ended: 1254 markers; 318 on routed nets),,,,,,,,route-14.rst
flat-eco2,spe_top,so-lane-eco-r12 + so-eigen-eco-r1 + so-top-eco-r2 netlists and parasitics; clock gates' SE at 0 in shift,flat timing (func slow setup; fast hold; shift slow passes; shift fast hold -0.3),-7.0,-0.0543,-0.3,,,,,route-14.rst
clock-eco1,spe_top,eco-gain-7 lane + eigen-r7 + top-eco-2 final layouts (make clock-report-eco),clock report (fast passes; slow fails at u_lane3 +33.5 ps: the changed lane's tree is 13.4 ps slower),,,,,,,,route-14.rst
so-top-eco-r2,spe_top,top-eco-2 final layout; whole signoff run from the patched copy with so-eigen-eco-r1 (-j 8; --record),sign-off (SIGNOFF FAIL on levels only: its pending row no longer failed; every item passed),3.3,,0.8,0,0,4539,,route-14.rst
clock-pins-4,spe_top,as clock-pins-3 with all five router steps (outside make; 7 threads),pins stage (markers 1254 -> 975 -> 25 -> 4 -> 4: four M2 spacing markers on gated clock nets left; stage stopped),,,,,,,,route-14.rst
clock-pins-4t,spe_top,clock-pins-4's database (4 router markers left) through the ECO stage (12 ps setup margin) and the final step (trial outside make),clock report with clock-r10c's partition reports (PASS at slow and fast: offsets -17.9 to +22.9 ps at slow),3.6,,0.8,,4,,,route-14.rst
so-top-eco-r3,spe_top,top-eco-2 final layout; whole signoff run from the patched copy with so-lane-eco-r12 and so-eigen-eco-r1 (-j 8; --record),sign-off (SIGNOFF PASS; 29 checks),3.3,,0.8,0,0,4539,,route-14.rst
lane-r13,spe_lane,partition RTL and flow of 9d4246e (new build machine; route at 8 threads),detailed placement,-30.3,-0.142,1.8,not run,not run,7553,,rebuild-1.rst
lane-r13,spe_lane,as above,clock tree,-0.3,-0.001,8.2,not run,not run,8052,,rebuild-1.rst
lane-r13,spe_lane,as above,global route,-30.5,-0.415,6.2,0,not run,8573,,rebuild-1.rst
lane-r13,spe_lane,as above (timing ECO mode 3: 441 cells swapped),final (extracted; route clean),3.2,0,6.3,0,0,8573,,rebuild-1.rst
so-lane-r13,spe_lane,lane-r13 final layout; whole signoff run with --record (-j 4),sign-off (SIGNOFF PASS; 28 checks),2.7,,11.4,0,0,8573,,rebuild-1.rst
eigen-r8,spe_eigen,partition RTL and flow of 9d4246e (new build machine; route at 6 threads),detailed placement,-30.6,-0.057,-4.1,not run,not run,6391,,rebuild-1.rst
eigen-r8,spe_eigen,as above,clock tree,-7.1,-0.056,-12.0,not run,not run,6898,,rebuild-1.rst
eigen-r8,spe_eigen,as above,global route,-22.7,-0.392,16.4,0,not run,7349,,rebuild-1.rst
eigen-r8,spe_eigen,as above (timing ECO mode 3: 11 cells swapped),final (route clean after 7 iterations in 2 h 33 min),4.5,0,6.8,0,0,7349,,rebuild-1.rst
so-eigen-r8,spe_eigen,eigen-r8 final layout; whole signoff run with --record (-j 3),sign-off (SIGNOFF PASS; 28 checks),4.5,,6.8,0,0,7349,,rebuild-1.rst
lane-read-1,spe_top,4a2035c top unit bench run registers with the lane's RTL in place of the stand-in,simulation (lane register read 5 to 6 hclk cycles),,,,,,,,rebuild-1.rst
top-r11,spe_top,973510f on the lane-r13 and eigen-r8 views (7 threads),detailed placement,-1.2,-0.001,-7.1,not run,not run,3670,,rebuild-1.rst
top-r11,spe_top,973510f on the lane-r13 and eigen-r8 views (7 threads),clock tree,0.2,0,18.9,not run,not run,4432,,rebuild-1.rst
top-r11,spe_top,973510f on the lane-r13 and eigen-r8 views (7 threads),global route,-6.0,-0.028,8.5,0,not run,4519,,rebuild-1.rst
eco-gain-8,spe_lane,4a2035c with eco/lane.patch (lane-r13 final layout; route at 4 threads),detailed route (stopped in the router's third iteration: 14119 then 1398 violations),,,,,,,,rebuild-1.rst
top-r12,spe_top,6d58091 on the lane-r13 and eigen-r8 views (11 threads),detailed placement,0.9,0,-1.4,not run,not run,3684,,rebuild-1.rst
top-r12,spe_top,6d58091 on the lane-r13 and eigen-r8 views (11 threads),clock tree,-0.2,-0.000,19.7,not run,not run,4447,,rebuild-1.rst
top-r12,spe_top,6d58091 on the lane-r13 and eigen-r8 views (11 threads),global route,-6.5,-0.061,5.6,0,not run,4509,,rebuild-1.rst
top-r12,spe_top,6d58091 on the lane-r13 and eigen-r8 views (11 threads),detailed route (stopped in the router's fourth iteration: 23753 then 2439 then 1813 violations),,,,,,,,rebuild-1.rst
eco-gain-9,spe_lane,4a2035c with eco/lane.patch (lane-r13 final layout; route at 4 threads),repair (stopped in round 2: the whole layout's check 48 then 28 violations),,,,,,,,rebuild-1.rst
top-r12,spe_top,6d58091 on the lane-r13 and eigen-r8 views (11 threads),detailed route (clean after iteration 8 at 11 threads in 2 h 58 min: 23753 2439 1813 232 54 23 4 4 0),,,,0,0,,,route-15.rst
top-r12,spe_top,6d58091 on the lane-r13 and eigen-r8 views (timing ECO mode 3 at d262edb: 33 clock cells and 489 data cells swapped; own extraction setup +2.8 ps and hold +3.3 ps),final (the final step's report with one SPEF for both corners),-10.2,-0.226,-3.1,0,0,4508,,route-15.rst
so-top-r12a,spe_top,top-r12 final layout with the timing ECO of 89c031f (-j 10; --record),sign-off (stopped after the clocks check failed: port skew 57.1 ps at u_scheduler.buffer[1][435] against 50.85),,,,,,,,route-15.rst
so-top-r12b,spe_top,top-r12 final layout with the timing ECO of 7c51503 (-j 12; --record),sign-off (stopped after the clocks check failed: port skew 57.8 ps at the same register),,,,,,,,route-15.rst
clock-r12,spe_top,lane-r13 + eigen-r8 + top-r12 final layouts,clock report (fails at slow: u_lane0 +37.3 ps and u_lane3 +62.2 ps and u_eigen +65.6 ps from the top's mean; fast: u_lane3 +35.3 ps and u_eigen +34.3 ps),,,,,,,,route-15.rst
flat-r12,spe_top,so-lane-r13 + so-eigen-r8 + so-top-r12c netlists and parasitics,flat timing (func slow setup; func and shift fast hold; shift slow counted the partitions' hierarchical scan_en pins),-13.3,-0.4176,-18.2,,,,,route-15.rst
flat-r12b,spe_top,the same with the scan enable count of 34c44ca,flat timing (shift slow passes: 37816 of 37816 enable pins timed),603.4,0,18.7,,,,,route-15.rst
eco-gain-9,spe_lane,4a2035c with eco/lane.patch (lane-r13 final layout; route at 4 threads and repair at 8),repair (3 rounds: the checker's two-net violations 48 then 28 then 12 then 7),,,,,,,,route-15.rst
eco-gain-9,spe_lane,4a2035c with eco/lane.patch (lane-r13 final layout),final (200 cells swapped; own extraction; cone proof 7910 of 7910 equal),1.1,,7.7,,,,,route-15.rst
top-eco-3,spe_top,top-r12 final layout with the eco-gain-9 lane views (21 cells slower and 241 faster),final (the top's own SPEF; wires unchanged; u_lane3/vout_valid into u_egress.u_port.egr_data),-20.4,-1.119,1.3,0,,,,route-15.rst
so-top-r12c,spe_top,top-r12 final layout (timing ECO of d262edb); whole signoff run (-j 12; --record),sign-off (SIGNOFF FAIL on levels alone: the partitions' runs predate rtl/top/spe_top_ahb.sv; 28 checks pass),2.8,,3.3,0,0,4508,,route-15.rst
lane-r14,spe_lane,partition RTL of b9f1b47 with the flow of adabbe0 (new build machine; route at 8 threads),detailed placement,-30.3,-0.142,1.8,not run,not run,7553,,rebuild-2.rst
lane-r14,spe_lane,as above,clock tree,-0.3,-0.001,8.2,not run,not run,8052,,rebuild-2.rst
lane-r14,spe_lane,as above,global route,-30.5,-0.415,6.2,0,not run,8573,,rebuild-2.rst
lane-r14,spe_lane,as above (timing ECO mode 3: 24 clock cells and 439 data cells swapped; own extraction setup +3.1 ps and hold +12.5 ps),final (route clean after 7 iterations in 30 min: 13122 1464 1040 26 11 3 0),3.2,0,8.2,0,0,8573,,rebuild-2.rst
so-lane-r14,spe_lane,lane-r14 final layout; whole signoff run with --record (-j 4),sign-off (SIGNOFF PASS; 28 checks),3.2,,11.9,0,0,8573,,rebuild-2.rst
eigen-r9,spe_eigen,partition RTL of b9f1b47 with the flow of adabbe0 (new build machine; route at 6 threads),detailed placement,-30.6,-0.057,-4.1,not run,not run,6391,,rebuild-2.rst
eigen-r9,spe_eigen,as above,clock tree,-7.1,-0.056,-12.0,not run,not run,6898,,rebuild-2.rst
eigen-r9,spe_eigen,as above,global route,-22.7,-0.392,16.4,0,not run,7349,,rebuild-2.rst
eigen-r9,spe_eigen,as above (timing ECO mode 3: 11 data cells swapped; own extraction setup +4.5 ps and hold +6.7 ps),final (route clean after 7 iterations in 1 h 6 min: 15748 1774 1145 35 3 3 0),1.7,0,2.7,0,0,7349,,rebuild-2.rst
so-eigen-r9,spe_eigen,eigen-r9 final layout; whole signoff run with --record (-j 3),sign-off (SIGNOFF PASS; 28 checks),4.5,,6.7,0,0,7349,,rebuild-2.rst
pin-clock-2,spe_top,adabbe0 in a separate tree on views written from the lane-r14 and eigen-r9 clock-tree databases (3 threads; for the tree's structure only),global route (partitions -11.1 to +9.6 ps from the top's register mean after 7 + 6 buffers at their clock pins),-44.7,-2.335,10.0,0,not run,,,rebuild-2.rst
top-r13,spe_top,adabbe0 on the lane-r14 and eigen-r9 views (4 threads),detailed placement,-4.8,-0.005,-6.9,not run,not run,3679,,rebuild-2.rst
top-r13,spe_top,as above,clock tree (partitions -14.9 to +8.0 ps from the top's register mean on the estimate after 9 buffers at their clock pins and 4 of common delay),0.5,0,19.2,not run,not run,4408,,rebuild-2.rst
top-r13,spe_top,as above,global route (partitions -14.1 to +13.7 ps from the top's register mean after 3 more buffers at their clock pins),-12.8,-0.086,10.1,0,not run,4461,,rebuild-2.rst
top-r13,spe_top,as above (11 threads),detailed route (stopped at the iteration limit with 26 violations in 1 h 35 min: 22580 2499 1905 309 82 43 35 33 27 26),,,,0,26,,,rebuild-2.rst
top-r13,spe_top,as above (timing ECO mode 3: 33 clock cells and 564 data cells and 4 clock buffers swapped; own extraction setup +5.8 ps and hold -0.7 ps),final (the final step's report with one SPEF for both corners),5.8,0,-18.3,0,26,4461,,rebuild-2.rst
clock-r13,spe_top,lane-r14 + eigen-r9 + top-r13 final layouts,clock report (fails at slow: partitions +42.6 to +55.5 ps from the top's mean; fast: u_lane0 +30.8 ps),,,,,,,,rebuild-2.rst
flat-r13,spe_top,so-lane-r14 + so-eigen-r9 netlists and parasitics + top-r13 from signoff run --only parasitics,flat timing (func slow setup from egr_ready into u_egress.u_port.spare_beat; func and shift fast hold into u_eigen/cov_word[59]; shift slow passes),-21.5,-1.0784,-6.4,,,,,rebuild-2.rst
eco-gain-10,spe_lane,adabbe0 with eco/lane.patch (lane-r14 final layout; route at 4 threads and repair at 8),repair (3 rounds: the checker's two-net violations 44 then 18 then 5; round 3 dropped),,,,,,,,rebuild-2.rst
eco-gain-10,spe_lane,adabbe0 with eco/lane.patch (lane-r14 final layout),final (138 cells swapped; own extraction; cone proof 7910 of 7910 equal; SLVT 14.05%),3.2,,8.7,,,,,rebuild-2.rst
top-eco-4,spe_top,top-r13 final layout with the eco-gain-10 lane views (33 cells slower and 8 faster),final (the top's own SPEF; wires unchanged; setup u_lane3 into u_egress.u_port.spare_beat[69]; hold ing_user[4] into u_ingress.port_user[4]),-1.7,,-5.2,0,26,,,rebuild-2.rst
so-lane-eco-r13,spe_lane,eco-gain-10 final layout; whole signoff run from the patched copy with --record (-j 5),sign-off (SIGNOFF PASS; 28 checks),3.5,,8.7,0,0,9472,,rebuild-2.rst
so-eigen-eco-r2,spe_eigen,eigen-r9 final layout; whole signoff run from the patched copy with --record (-j 3),sign-off (SIGNOFF PASS; 27 checks),4.5,,6.7,0,0,7349,,rebuild-2.rst
