run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
p01-partition-first-size,place,-11.1,-145.5,-1.6,0,,13538,"8 banks; 38,635 placed cells; rec_ready with half the period of input delay; trial global route -40.2 ps"
p02-spine-budgets,place,8.6,0.0,-1.4,0,,13574,"spine inputs at 200 ps; 38,938 placed cells; trial global route -95.2 ps, 9.9% of the die over capacity"
p03-bank-regions,place,-2.1,-2.1,-1.5,0,,13574,"bank registers held over their channels; trial global route -136.3 ps, 41.1% of the die over capacity; not kept"
t01-top-strip-blockage,place,20.8,0.0,21.2,,,128175,"top; partition view from its power-grid stage; strips blocked during placement; 28,360 placed cells; -1180.3 ps before"
t02-top-placed-views,place,4.5,0.0,33.5,,,126561,"top; placed partition's views; end blocks 9.936 um; 28,344 placed cells; trial global route -292.6 ps, 770 congested edges"
t03-top-spine-m6,place,19.1,0.0,33.0,,,126561,"top; M6 bands over the rows only; 28,317 placed cells; trial global route -145.3 ps, 22 congested edges"
p04-route-first,route,,,,0,1104,13574,"clock tree and route on p02's placement; SRAM M5 straps 0.3 um from the pin edge; timing not extracted"
p04-route-straps-centred,route,,,,0,1187,13574,"SRAM M5 straps 1.4 um from both edges; violations stay at the R0 pin edges"
p04-route-r0-shift,route,22.9,0.0,8.7,0,196,13574,"R0 SRAMs half an M5 pitch off the track grid; extracted, every mode, slow and fast corners"
p05-keepout-2um,route,,,,0,46,13574,"SRAM keep-out 2.16 um on the pin side; 16 nm slivers between back-to-back SRAMs; timing not extracted"
p05-sram-abutment,route,76.2,0.0,6.1,0,6,13574,"newer RTL; back-to-back SRAMs abut; 6 violations at two pins of bank 5; extracted, every mode, slow and fast corners"
p06-sram-pin-edge,final,81.9,0.0,7.5,0,0,13574,"V4 blocked inside the SRAM pin edge at the supply stripes; GDS; whole sign-off run: clocks fail, clock slew 84.0 ps at the typical corner on the leaves that carry SRAM clock pins"
t04-top-first-route,route,-36.7,-451.0,2.3,0,,126561,"top; first clock tree on the routed partition's views; density 0.65; 7,340 crosstalk buffers and 7,646 hold buffers in the spine; detailed route stopped at 30 to 120 violations; timing at global route"
t05-top-handoff-views,route,0.0,0.0,10.3,0,2873,126561,"top; partition hand-off views; crosstalk buffering off; 6,063 hold buffers; 2,504 of the violations are end-block rails against the partitions' abstract; timing at global route"
t06-top-routed,final,-537.3,-2080.0,9.5,0,0,126561,"top; rows clear of the partitions; GDS; sign-off slack and electrical fail on scan_en (shift, SS) and test_mode slew; func SS +58.3 ps"
t07-top-test-controls,final,45.7,0.0,10.3,0,0,126561,"top; scan_en and test_mode repaired behind the tree; sign-off placement, grid, electrical, slack and routing pass; 5,832 hold buffers"
p07-eco-sram-leaf-drivers,final,82.2,0.0,7.5,0,0,13574,"ECO: SRAM leaf drivers BUFx16f; whole sign-off run: clocks pass, open only on the constant_output row of structure"
p08-partition-signoff-pass,final,82.2,0.0,7.5,0,0,13574,"clean rebuild of p07, identical DEF, netlist and SPEF; GDS without dates; whole sign-off run: SIGNOFF PASS"
t08-top-clean-rebuild,final,45.4,0.0,7.5,0,0,126561,"top rebuilt from the sources on the p08 partition; chains stitched in 1.5 um bins (scan wiring 3.98%); 2,452 hold buffers at the global route; whole sign-off run: FAIL on IR drop alone (13.9% VDD, 14.3% VSS), OPEN with it listed"
p09-partition-54-outline,final,17.2,0.0,9.5,0,0,14484,"54% outline (171.936 um), supply pins at landing sites every 5.508 um; sign-off FAIL on VSS drop 0.791% (east SRAM beyond the last site) and on the record of p08; scan wiring 4.36%"
t09-top-landing-grid,route,,,,0,,134632,"M7 on the landing lattice, M8 and M9 2.0 um every 6.25 um, drawn landings; floorplan analysis 0.22%; sign-off stopped in DRC: min period 1,256 ps from the partition view; drop 0.36% with the top's cells alone"
p10-partition-closing,final,15.6,0.0,2.4,0,0,14484,"closing make signoff on 2710fbb: landing sites every 2.754 um, two-opt chains, test-mode paths repaired; FAIL on clock slew alone (80.2 ps at the bank 5 SRAM leaf); IR 0.585%; with the SRAM leaf split by ECO on a copy: 30.1 ps"
t10-top-closing,final,35.5,0.0,5.0,0,0,134632,"closing make signoff on 2710fbb: IR 0.44% VDD, 0.41% VSS at 547 mW; FAIL on two slews (354 ps) and the partition's verdict; scan wiring 4.17%; summed drop at 1.25 x peak 1.16% and 1.24%"
p11-partition-leaf-drivers,final,16.2,0.0,5.8,0,0,14484,"make signoff on fcea2f4, stopped after the partition's sign-off: FAIL on static drop alone (0.707% VDD, 0.663% VSS) at the SRAM leaf driver of bank 5 on a row stub; ECO on the nearest VDD strap: 0.407% and 0.378% on a copy"
t11-top-chain-order,final,58.9,0.0,6.5,0,0,134632,"trial top of fcea2f4 (same DEF as that make signoff): chains ordered by the branch each hop adds, scan wiring 4.07% to 3.81%, 1,329 hold buffers against 2,242; sign-off passed all but levels and record (no partition run in that build)"
p12-partition-closing,final,16.0,0.0,5.6,0,0,14484,"make signoff on e616da9 (layout inputs of c6d80d8): SIGNOFF PASS, recorded; IR 0.407% VDD, 0.378% VSS; clock slew 30.1 ps"
t12-top-closing,final,64.8,0.0,3.8,0,,134632,"same run: FAIL on electrical alone, 346 ps at two partitions' test_mode pins against 320 (the net held constant for the last slew repair and the router); scan wiring 3.50%; stopped in DRC; slack from its timing reports"
p13-partition-closing,final,16.0,0.0,5.6,0,0,14484,"closing make signoff on edc63ef: SIGNOFF PASS, figures equal to p12's; release run SIGNOFF PASS"
t13-top-closing,final,60.8,0.0,3.4,0,0,134632,"closing make signoff on edc63ef: SIGNOFF PASS; test_mode freed for the last slew repair; IR 0.431% VDD, 0.398% VSS at 548.0 mW; scan wiring 3.50%; every project check passed; release run SIGNOFF PASS"
e01-eco-first-trial,eco,-70.3,-1690.5,25.1,0,0,,"ECO of release 1.1 on the routed 1.0 top; flow report, func SS; decode on the request registers' own outputs; u_column2.req_addr[4] to local_data missed by 70 ps"
e02-eco-taps,eco,-6.9,-52.6,24.6,0,0,,"buffers beside every register that the ECO reads; one keep trunk for 32 leaves missed the clear path by 7 ps"
e03-eco-branches,eco,17.1,0.0,24.4,0,0,,"branch level of four buffers a column; 2,046 cells added, 3,905 nets touched"
e04-eco-first-signoff,final,28.4,0.0,2.0,,0,134632,"sign-off of e03 without the function group: FAIL on electrical alone, 8 pins over the slew limit at the IDCODE decode and a column trunk; frozen, equiv, rtl and slack passed; nets rerouted 6,111"
e05-eco-decode-moved,eco,19.0,0.0,25.1,0,0,,"IDCODE decode among the TAP registers, trunk at the counters' centre; flow analysis: two pins at 348 ps against 320"
e06-eco-repeaters,eco,18.2,0.0,25.7,0,0,,"two repeaters on the IDCODE result; no ECO pin over the slew limit; sign-off frozen and electrical passed; 2,049 cells added, nets rerouted 5,899; DRC draws --seed 2 and 3 passed"
p14-partition-release-1.1,final,16.0,0.0,5.6,0,0,14484,"closing make signoff of release 1.1 on 48e80b3: SIGNOFF PASS, figures equal to p13's; release run SIGNOFF PASS"
t14-top-release-1.1,final,60.8,0.0,3.4,0,0,134632,"same run, the 1.0 top rebuilt: SIGNOFF PASS, final DEF equal to t13's"
e07-eco-release-1.1,final,30.7,0.0,3.6,0,0,134632,"same run, the ECO'd top: SIGNOFF PASS, 30 passed; release run SIGNOFF PASS, 31 passed; 2,049 cells added, 0 moved, 5,899 nets rerouted; IR 0.431% VDD, 0.398% VSS; final DEF equal to e06's"
t15-top-rolled-in,final,36.9,0.0,10.3,0,,134632,"top from the RTL with the statistics clear over p14's partition; 30,255 placed cells; sign-off FAIL on electrical alone: u_column3.req_wdata[4] D at 356 ps"
t15b-top-routed-eco,final,36.9,0.0,10.3,0,,134632,"routed ECO stage: one buffer on that net, 0 pins over the slew limit; placement, electrical, slack, routing, power and ir passed"
p15-partition-closing-attempt,final,16.0,0.0,5.6,0,0,14484,"make signoff on 66d0863: SIGNOFF PASS, final DEF equal to p14's"
t16-top-closing-attempt,final,36.9,0.0,10.3,0,0,134632,"same run: SIGNOFF PASS, 29 passed; project check scan wiring FAIL, 4.25% of 283,136 um; make signoff exit 1"
t17a-top-scan-order,final,,,,0,,134632,"chain order finished by two-opt and or-opt on branch costs: scan wiring 4.11% of 283,284 um; not signed off"
t17-top-scan-reorder,final,56.4,,9.5,0,,134632,"chain stretches ordered again after legalization: scan wiring 3.96% of 282,212 um; sign-off slack and electrical passed"
p16-partition-closing,final,16.0,0.0,5.6,0,0,14484,"make signoff on db378ab: SIGNOFF PASS, final DEF equal to p14's"
t18-top-closing,final,56.4,0.0,9.5,0,0,134632,"same run: SIGNOFF PASS, 29 passed; 29,392 placed cells; scan wiring 3.96%; project check flat timing FAIL, func and bist setup -4.6 ps at SS on desc1_valid[1] into u_ingress.in_flight[3]; make signoff exit 2"
t19-top-reorder-after-repair,final,,,,0,,134632,"chain stretches ordered again after repair and legalization: scan wiring 3.73%; flat timing func and bist setup -13.8 ps at SS; not kept"
t20-top-descriptor-margin,final,,,,0,,134632,"layout takes desc*_valid input delay 60 ps later: flat setup at SS +28.8 ps, scan wiring 3.36%"
p17-partition-closing,final,16.0,0.0,5.6,0,0,14484,"make signoff on b7d5ade: SIGNOFF PASS, final DEF equal to p14's"
t21-top-closing,final,7.3,0.0,6.9,0,0,134632,"same run: SIGNOFF PASS, 29 passed; every project check passed (flat setup +28.8 ps, scan wiring 3.36%); 29,326 placed cells; IR 0.473% VDD, 0.412% VSS; make signoff exit 0"
p17w-partition-window,power,,,,,,14484,"release 1.1's partition rebuilt (DEF equal to p17's), sign-off power alone over the window 3101.5 to 8765.5 ns: 69.077 mW"
t21w-top-window,power,,,,,,134632,"release 1.1's top rebuilt (DEF equal to t21's), sign-off power alone over the window: own cells 14.118 mW; die 14.118 + 8 x 69.077 = 566.73 mW"
p18-partition-first-gates,route,-7.1,,,0,,14193,"first layout with clock gates; outline derived from the cells, 168.48 um wide; no ECO: record count 7 ps short, 11 pins over the slew limit; power 30.395 mW over the window"
t22-top-on-p18,pdn,,,,,,,"grid failed (PDN-0233): the narrower partition had 47 landing sites a rail fewer"
p19-partition-outline-set,final,,,,0,,14484,"outline set to 1.1's; pins placed from 2.0's cells; 636 clock and 2,361 hold buffers in the tree stage; routed ECO changed 903 cells (wns -91.4 to 0)"
t23-top-on-p19,route,,,,overflow,,134632,"pins moved (525 of 553 by more than 1 um): global routing 391,064 um against 351,981 in t21, GRT-0116"
p20-partition-pins-set,final,,,,0,,14484,"pins of 1.1 (from p17's DEF); 830 clock and 3,056 hold buffers in the tree stage; utilization 55.8% (FAIL), scan wiring 3.12%"
t24-top-on-p20,route,,,,978,,134632,"global routing 371,616 um; overflow 978 after incremental repair; stopped in detailed routing"
p21-partition-gate-aware-chains,final,12.3,0.0,10.2,0,,14484,"2 um a hop between gates' registers in the chain order: 1,595 hold buffers, utilization 54.4%, scan wiring 3.92%; ECO 69 cells; sign-off timing PASS; power 29.98 mW"
t25-top-on-p21,final,,,,0,,134632,"global routing 358,552 um (2.7% of the die over capacity); sign-off slack, electrical, parasitics and corners PASS"
p22-partition-closing,final,12.3,0.0,10.2,0,0,14484,"make signoff on 824db63: SIGNOFF PASS; DEF equal to p21's; 29.98 mW against 69.08 (goal 34.54); survivors: write gate enable stuck at 1, bypass_load inverted"
p22m-partition-mutants,mutants,,,,,,14484,"mutants alone with the SRAM model that fails on a port clock edge without an access: 30 of 30, 19 of 20 (bypass_load inverted survives)"
t26-top-closing,final,8.4,0.0,7.9,0,0,134632,"make signoff on 824db63: SIGNOFF PASS, 29 passed; DEF equal to t25's; 253.13 mW against 566.73 (goal 283.37); every project check passed (flat setup +40.9 ps, scan wiring 3.57%); 29,222 placed cells; make signoff exit 0 in 162 minutes"
d2p-partition-drc-seeds,drc,,,,,0,14484,"sign-off DRC alone with --seed 2, 3 and 4 on p22's layout: PASS each; with p22's draw 94 of 162 windows (58.0%)"
d2t-top-drc-seed2,drc,,,,,,134632,"sign-off DRC alone with --seed 2 on t26's layout: stopped after 67 of 278 windows"
r20-release-runs,release,,,,,0,,"signoff run --release on the closing build of 824db63: SIGNOFF PASS fce_partition (29 passed) and tatting_fce (30 passed)"
p23-partition-rtl-mends,final,13.1,0.0,10.0,0,,14484,"record queue with eight write ports; flow from synthesis to GDS in 3 minutes; sign-off slack and electrical PASS; rtl, structure and crossings PASS"
t27-top-rtl-mends,final,30.6,0.0,6.8,0,,134632,"AXI readies gated by the reset flag, desc_ready gates, merge turn, TAP falling-edge update; 4,367 hold buffers; sign-off slack and electrical PASS; rtl, structure and crossings PASS"
p24-partition-closing,final,13.1,0.0,10.0,0,0,14484,"make signoff on 2a97a53: SIGNOFF PASS; 30.83 mW (goal 34.54); 45,259 placed cells; mutants 28 of 30 (29 of 30 rerun on 28babf6); targets utilization 57.7% and drop at 1.25 x peak 0.861% not met"
t28-top-closing,final,30.6,0.0,6.8,0,0,134632,"make signoff on 2a97a53: SIGNOFF PASS, 29 passed; 259.99 mW (goal 283.37); 31,734 placed cells; make signoff exit 2 in 175 minutes (two partition targets); CI 9 passed, 0 failed in 1,191 s"
p25a-partition-wider-outline,final,10.7,0.0,7.0,0,,15321,"die 181.872 x 84.24 um; utilization 53.8%; drop 0.491% VDD and 0.515% VSS at clock buffers with M5 straps every 5.4 um; 46 scan enable pins at 0.375 ns (limit 0.32); slack PASS"
p25b-partition-m5-straps,final,14.7,0.0,5.5,0,,15321,"M5 straps every 2.7 um and the scan enable slew repaired in the ECO; utilization 53.5%; drop 0.213% VDD and 0.179% VSS; 30.24 mW; slack, electrical, power and ir PASS"
t29a-top-wider-die,final,-13.2,-42.9,4.2,0,,142058,"die 760.32 x 186.84 um, M7 landing lattice 2.586 um; rec_ready to u_export.head_data[72] 13 ps short at SS behind global-route hold buffers, 15 endpoints; electrical PASS"
t29b-top-routed-setup-eco,final,18.6,0.0,0.9,0,,142058,"routed ECO repairs setup and hold at the slow corner only; 21 cells resized; slack and electrical PASS with hold +0.9 ps at FF; flat timing and floorplan targets PASS"
t29c-top-fast-corner-eco,final,25.6,0.0,9.7,0,,142058,"routed ECO at both corners with 5 ps of hold; 207 hold buffers and 496 cells resized; slack and electrical PASS"
t29d-top-moved-test-pins,final,12.3,0.0,7.4,0,,142058,"partition test pins at the east corner and clk near the middle again (837ba79); 37 hold misses at FF in the routed ECO, 1,386 hold buffers; slack and electrical PASS"
p26-partition-closing,final,9.4,0.0,8.0,0,0,15321,"make signoff on 837ba79: SIGNOFF PASS, 28 passed; 30.19 mW (goal 34.54); 44,773 placed cells; utilization 53.5%; drop 0.195% VDD and 0.227% VSS, 0.284% and 0.331% at 1.25 x peak; mutants 30 of 30 and 19 of 20"
t30-top-closing,final,12.3,0.0,7.4,0,0,142058,"top sign-off on acd2110 after make signoff on 837ba79 (ir error on the old feed points): SIGNOFF PASS, 29 passed; 255.62 mW (goal 283.37); 32,581 placed cells; flat timing -18.7 ps at SS on descriptor valid ports; CI 9 passed, 0 failed in 1,062 s"
t31a-top-eco-hold-off-desc-valid,final,12.4,0.0,-4.8,0,,142058,"trial on 06c0576 with the routed ECO's hold repair kept off desc*_valid, not kept: hold -4.8 ps at FF on desc4_valid[2] into partition 4 (6 endpoints); flat setup at SS -2.8 ps against -18.7 ps with the repair"
p27-partition-descriptor-margins,final,9.3,0.0,8.2,0,,15321,"layout takes desc_valid 40 ps later for setup and 20 ps earlier for hold; desc_valid to in_flight[3] +63.2 ps at SS in the partition alone (p26: +20.2); utilization 53.7%; slack and electrical PASS"
t32a-top-on-p27,route,,,,0,35,142058,"partition p27, taps for 18 ps of lead at SS; 6,261 hold buffers on global routes; 35 routing violations left in the spine; the routed ECO stopped on the shorts in its extraction"
t32b-top-lead-30,route,,,,,64,142058,"taps for 30 ps at SS; BUFx2 taps left partitions 1, 2, 5 and 6 6.4 to 8.9 ps of lead at FF; 1,283 endpoints under 5 ps of hold on global routes, 472 of them column registers; 6,221 hold buffers; stopped in detailed route"
t33-top-taps-both-corners,route,,,,,53,142058,"taps chosen among sizes that keep 15 ps of lead at FF: 11.1 to 17.5 ps at FF; 300 column endpoints under 5 ps of hold; 6,165 hold buffers; stopped in detailed route"
p28-partition-closing,final,7.1,0.0,8.3,0,0,15321,"make signoff on 8703ea5: SIGNOFF PASS, 28 passed; outputs into the columns with 20 ps of hold margin in the layout; 30.16 mW (goal 34.54); 44,810 placed cells; utilization 53.6%; drop 0.194% VDD and 0.189% VSS, 0.282% and 0.276% at 1.25 x peak"
t34-top-closing,final,24.8,0.0,12.4,0,0,142058,"make signoff on 8703ea5, exit status 0 in 144 minutes: SIGNOFF PASS, 29 passed; 255.04 mW (goal 283.37); 32,161 placed cells; 3,074 hold buffers on global routes and 1,344 in the routed ECO; flat timing setup +50.3 ps at SS, hold +15.8 ps at FF; CI 9 passed, 0 failed in 998 s"
