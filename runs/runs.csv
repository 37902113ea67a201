run,date,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,commit or note
kvt_table-1,2026-12-23,kvt_table,place,369.1,0.0,-13.4,0.099,-,5855,scan twins left off the supply nets; no routing layer limit
kvt_table-2,2026-12-23,kvt_table,place (failed),-,-,-,-,-,-,supply check stopped the run: every tile supply pin dropped
kvt_table-3,2026-12-23,kvt_table,place,196.8,0.0,-12.8,0.099,-,5885,M6 supply pins only; signals M2 to M5
kvt_table-4,2026-12-23,kvt_table,clock,287.2,0.0,5.8,0.099,-,5885,tree of 30 buffers; hold at SS only
kvt_table-5,2026-12-23,kvt_table,clock,299.1,0.0,-29.2,0.099,-,-,SS and FF in one session; hold buffer limit reached
kvt_table-6,2026-12-23,kvt_table,clock,308.5,0.0,-22.0 (FF),0.099,-,-,bank clocks on the root net; taken back
kvt_table-7,2026-12-23,kvt_table,clock,290.0,0.0,5.4 (FF),0.100,-,5878,FF hold in its own session; views from this stage
kvt_table-8,2026-12-23,kvt_table,clock,296.6,0.0,6.6 (FF),0.100,-,5878,banks clocked ahead by own buffers; request inputs min 20 ps; views from this stage
kvt_table-9,2026-12-23,kvt_table,place,196.8,0.0,-12.8,16083 trial route violations,-,5885,M5 straps over the bank pin edges
kvt_table-10,2026-12-23,kvt_table,place,221.7,0.0,-12.6,1740 trial route violations,-,5874,M5 strap offset 2.08 um
kvt_table-11,2026-12-23,kvt_table,place,282.8,0.0,-12.5,715 trial route violations,-,5880,routability driven placement; kept
kvt_table-12,2026-12-23,kvt_table,place,163.8,0.0,-12.7,4578 trial route violations,-,5883,channels at half density; taken back
kvt_table-13,2026-12-23,kvt_table,place,312.3,0.0,-13.4,1775 trial route violations,-,5868,channels of 12 um; taken back
kvt_table-14,2026-12-23,kvt_table,place,314.2,0.0,-12.9,4056 trial route violations,-,5871,band of 14 um; taken back
kvt-1,2026-12-23,kvt,place,62.8,0.0,-11.6,trial route passes,-,41258,first top placement; north row on tracks by chance
kvt-2,2026-12-23,kvt,place,69.2,0.0,-12.6,2031 block pins off track,-,40748,macros placed exactly; trial route refused
kvt-3,2026-12-23,kvt,place,48.0,0.0,-13.5,166 tracks over 115%,-,40380,macros snapped to their pin tracks; clean snapshot run
kvt-4,2026-12-23,kvt,place,63.0,0.0,-7.2,257 tracks over 115%,-,40432,soft blockages over SRAM channel mouths
kvt-eq-1,2026-12-23,kvt,equivalence,-,-,-,-,-,-,placed netlist: inconclusive at 900 s (no register relation found)
kvt-eq-2,2026-12-23,kvt,equivalence,-,-,-,-,-,-,synthesized netlist: inconclusive at 300 s
kvt-eq-3,2026-12-23,kvt,equivalence,-,-,-,-,-,-,clean snapshot placed netlist with crossings best effort: inconclusive at 900 s
kvt-eq-4,2026-12-23,kvt,equivalence,-,-,-,-,-,-,synthesized netlist with registers paired: 802 reference registers without partner
kvt-5,2026-12-23,kvt,place,55.9,0.0,-12.3,trial route passes,-,40497,clean snapshot of place-ci in 7 min 36 s; early sign-off passes both levels
kvt-eq-5,2026-12-23,kvt,equivalence,-,-,-,-,-,-,placed netlist with registers paired: 600 reference registers without partner
kvt_table-15,2026-12-23,kvt_table,clock,152.9,0.0,5.1 (FF),trial route passes,-,5880,port budgets of the sign-off configuration: inputs min 0; results 700 ps; 659 hold buffers
kvt-6,2026-12-23,kvt,place,71.3,0.0,-13.4,trial route passes,-,40154,current RTL; 56214 cells synthesized; core 346.7 x 173.3 um at 52.0%
kvt_table-16,2026-12-23,kvt_table,final,151.4,0.0,6.8 (FF),3232,0,5932,first route; 3 router markers at the east channel mouth cleared by a second call
kvt_table-17,2026-12-23,kvt_table,final,151.4,0.0,6.0 (FF),3232,0,-,LVT delay cells freed for hold repair; 168 hold buffers at the clock stage (659 before)
kvt_table-18,2026-12-23,kvt_table,final,151.6,0.0,6.3 (FF),1099,0,5912,global route reserve 30% on M2 and M3 and 10% above; detailed route closed in one call
kvt_table-19,2026-12-23,kvt_table,abstract,-,-,-,-,-,-,views from the routed database; LEF closed inside with 2 um of edge detail over the north pins
kvt-7,2026-12-23,kvt,clock,33.6,0.0,5.1 (FF),-,-,-,first top tree; SRAMs clocked 7 ps after their registers; 11862 hold buffers
kvt-8,2026-12-23,kvt,global route,33.9,0.0,5.6 (FF),8246,-,-,SRAM hook-up corrected by measured arrival; delay cells for hold; overflow above u_table1
kvt-9,2026-12-23,kvt,detailed route (stopped),33.9,0.0,5.4 (FF),0,2533,-,reserve 30% on M2 and M3 and 10% above; markers on M6 at the tiles' north pins
kvt-10,2026-12-23,kvt,final,32.5,0.0,4.4 (FF),0,0,41539,tile view open at its edge; rebuilt from synthesis; SS hold 11.4; 12674 hold buffers
kvt-11,2026-12-23,kvt,final,-19.9,-59.6,4.8 (FF),0,0,41471,SRAM hook-up tries every early tree net: leads 32 to 44 ps; skew between loaded branches; not kept
kvt-12,2026-12-23,kvt,final,17.2,0.0,-2.8 (FF),0,0,-,second setup repair at SS after FF hold; ECO at FF then 4.7 ps hold but -17.0 ps setup; not kept
kvt-13,2026-12-23,kvt,clock,-,-,-,-,-,-,SRAM buffers beside the tree net drivers: leads -24 to 52 ps; dropped
kvt-14,2026-12-23,kvt,final,-31.4,-450.3,2.9 (FF),0,0,41598,every port buffered at placement; rsp_ready enable fans out to 256 registers; not kept
kvt-15,2026-12-23,kvt,final,1.8,0.0,7.0 (FF),0,0,41884,new RTL; ECO stage buffers 66 ports that meet logic and repairs SS setup then FF hold then SS setup
kvt_table-20,2026-12-23,kvt_table,final,151.6,0.0,6.3 (FF),1099,0,5913,ECO stage buffers lkp_valid upd_valid and scan_out; views rewritten
kvt-16,2026-12-23,kvt,final,18.8,0.0,3.5 (FF),0,0,41651,rebuilt from synthesis on the tile's new views; SS hold 18.2; no repair needed after the port buffers
signoff-1,2026-12-23,kvt,signoff (routed b48edb9),37.6,0.0,4.1 (FF),0,2990,66637,whole run: drc IR routing levels mutants gatesim open
signoff-1,2026-12-23,kvt_table,signoff (routed b48edb9),162.7,0.0,6.3 (FF),-,0,8741,whole run: gatesim both_resets and mutants open
kvt-17,2026-12-23,kvt,final,16.5,0.0,6.5 (FF),2,0,41463,M7 straps join the M6 and M8 straps; tile abstract drawn as is with its wires under each north pin made pin shapes; 8212 hold buffers at the clock stage
kvt-18,2026-12-23,kvt,final,4.0,0.0,6.0 (FF),1,0,-,M7 straps every 10.8 um; tile abstract closed on M1 to M4 over its outline; sign-off: SS setup -13.1 ps on rst_n
kvt-19,2026-12-23,kvt,final,26.1,0.0,5.6 (FF),1,0,-,M8 offset centres the bump rows; ECO repairs SS setup to 20 ps and hold at the corner it runs; SS hold 19.3
signoff-2,2026-12-23,kvt_table,signoff (9fb308e),162.7,0.0,6.3 (FF),-,0,8741,whole run: SIGNOFF PASS
signoff-2,2026-12-23,kvt,signoff (9fb308e),21.5,0.0,5.5 (FF),0,0,66637,whole run: record failed on the cell area moved by the new grid; repeated with --record: SIGNOFF PASS
clean-1,2026-12-23,both,make signoff from a clean checkout (d8be37e),-,-,-,-,0,-,6 threads; SIGNOFF PASS on kvt_table (28 checks) and kvt (30 checks, record within 2%); own checks pass; 34 min
kvt-20,2026-12-23,kvt,global route,36.2,0.0,6.1 (FF),-,-,-,chains stitched again in clock tree order after the tree; 1167 hold buffers at the clock stage (8022 in kvt-19) and 1323 at global routing
kvt-21,2026-12-23,kvt,global route,25.5,0.0,6.2 (FF),-,-,-,SRAM clocks through a tap buffer beside the tree net's driver; FF register arrivals 164.9 to 182.7 ps (170.9 to 218.6 before); 737 hold buffers at the clock stage and 1222 at global routing
kvt-22,2026-12-23,kvt,final,20.0,0.0,6.2 (FF),-,0,-,placer repair passes and crosstalk cures off; hold repair only below its margin before routing; 1747 hold buffers; placed 1.118 x synthesized; sign-off slack passes and electrical fails on 3 clock gate SE pins (358 ps)
kvt-23,2026-12-23,kvt,final,21.4,0.0,2.2 (FF),4,0,-,scan enable tree repaired with its case removed; ECO repairs slew at SS and hold below its 2 ps margin only; 1089 hold buffers; sign-off FF hold -0.5 ps on cmd_data[37]
kvt-24,2026-12-23,kvt,final,21.4,0.0,5.0 (FF),4,0,-,ECO hold margin 5 ps at FF; 1143 hold buffers; sign-off slack and electrical pass; flat timing FF hold -1.1 ps
kvt-25,2026-12-23,kvt,final,21.4,0.0,10.1 (FF),4,0,39256,ECO hold margin 10 ps at FF; 1382 hold buffers; placed 64029 = 1.112 x synthesized; sign-off slack (+27.6 ps setup and +1.5 ps hold at SS) and electrical pass; flat timing and targets pass
kvt-26,2026-12-23,kvt,final,16.7,0.0,-7.2 (FF),-,0,41654,full-key RTL (375a6a2) on the flow of kvt-25; second setup repair sped up value-cache SRAM data inputs and FF hold missed by 7.2 ps
kvt-27,2026-12-23,kvt,final,16.7,0.0,10.1 (FF),-,0,41654,FF hold read again after the second setup repair; 1155 hold buffers; placed 76735 = 1.109 x 69220 synthesized
kvt_table-19,2026-12-23,kvt_table,final,151.6,0.0,6.3 (FF),-,0,-,unchanged RTL on the current flow; 580 hold buffers on the bank inputs; 1869 placed
kvt-28,2026-12-23,kvt,final,-116.7,-,10.0 (FF),-,-,41220,outline fixed at 365.09 x 182.52 um (55.0% content); placement +24.4 ps setup, routed -300.5 ps before the ECO and -116.7 ps after it with 361 slew and load misses; not closed
kvt-29,2026-12-24,kvt,final,-116.7,-,10.0 (FF),52,0,41220,kvt-28 rebuilt from a clean build folder; global route -333.8 ps before repair with a hot spot over the free-list SRAMs (52 of 84 nets in it clock nets of the bank gates); routed -178.2 ps and -300.5 ps after an ECO that repaired on placement estimates
kvt-30,2026-12-24,kvt,global route,-59.2,-442.9,-167.0 (SS),131,-,41358,placement density 0.55 for 0.70: +56.3 ps at placement and -193.6 ps at global route before repair; the hot spot stayed (156%); not taken
kvt-31,2026-12-24,kvt,global route,-97.9,-190.5,5.1 (FF),91,-,-,77 clock gates split into 79 more copies by register group; wirelength 1309252 um against 1402471; -124.7 ps before repair
kvt-32,2026-12-24,kvt,final,-2.1,-2.1,10.1 (FF),64,0,41901,gate split with port buffers at placement; routed -11.2 ps before the ECO; sign-off slack +3.0 ps setup and +5.6 ps hold; 6 slew misses at SS
kvt-33,2026-12-24,kvt,final,-2.1,-2.1,9.7 (FF),64,0,41901,slew-only ECO sessions twice with delay cells held; no slew or load miss in the flow's final report; sign-off slack +1.1 ps setup and +5.6 ps hold; 878 hold buffers; placed 78824 = 1.139 x 69220 synthesized
kvt-34,2026-12-24,kvt,final,-8.7,-,9.5 (FF),64,0,41901,buffers on unread inputs removed in the first ECO session; the later repairs diverged; not taken
kvt-35,2026-12-24,kvt,final,-2.1,-2.1,8.6 (FF),64,0,41901,buffers on unread inputs removed in the slew sessions; sign-off slack +1.2 ps setup and +5.7 ps hold; electrical and structure pass
kvt-eco-1,2026-12-24,kvt,functional eco,-259.9,-27163.3,-,-,0,-,load inside a shared AND4 ahead of 128 bit gates; setup lost 258 ps; not taken
kvt-eco-2,2026-12-24,kvt,functional eco,-2.1,-2.1,8.6 (FF),-,0,-,load taken inverted at each bit's OA21; entry check at the far register broke slew (0.398 ns)
kvt-eco-3,2026-12-24,kvt,functional eco,-2.1,-2.1,8.7 (FF),-,0,-,entry check OR2x2 beside its register; slew 0.346 ns; sign-off setup +0.4 ps
kvt-eco-4,2026-12-24,kvt,functional eco,-2.1,-2.1,8.7 (FF),-,0,-,entry check OR2x6; 140 cells; sign-off setup +1.7 ps hold +5.4 ps; SIGNOFF PASS from a clean checkout of 9d98cec
spare-1,2026-12-24,kvt_table,spare cells,150.9,0.0,6.5 (FF),0,0,263.4,legalized into open filler; 3 attempts to free pins; 5 clusters 90 spares; 0 other nets changed; sign-off setup +162.7 ps hold +6.3 ps
spare-1,2026-12-24,kvt,spare cells,-,-,-,-,-,-,first plan: legalizer moved a flop 52 um; coverage 37.5 um missed 35; not taken
spare-2,2026-12-24,kvt_table,spare cells,150.9,0.0,6.5 (FF),0,0,263.4,exact places in open filler; first attempt routed; same layout as spare-1
spare-2,2026-12-24,kvt,spare cells,-19.5,-,7.5 (FF),0,0,13816,41 clusters 738 spares; 82 tie nets routed 0 other nets changed; sign-off setup +1.8 ps hold +5.5 ps
metal-a,2026-12-24,kvt,metal-only eco,-19.5,-,7.5 (FF),0,0,13816,3 spares of cluster 36; 11 nets routed 0 other nets changed; sign-off setup +2.8 ps hold +5.5 ps
metal-b,2026-12-24,kvt,metal-only eco,-19.5,-,7.5 (FF),0,0,13816,2 spares and a flop of clusters 12 and 14; 8 nets routed; see runs/metal-eco.rst
corr-1,2026-12-25,kvt,final report,+2.1 and +1.1,-,-,-,-,-,1.1 and 1.2 tops read again with parasitics before the SDC and the cut resistance set; sign-off +1.7 and +1.8
grade-1,2026-12-25,kvt,final,19.2,0.0,8.9 (FF),0,0,41994,b6b34f6 RTL of 1.2 at the 1.1 GHz grade; placed +40.3 global +11.9
grade-2,2026-12-25,kvt,final,25.0,0.0,10.0 (FF),0,0,41980,a225c33 RTL of 2.0; placed +58.3 global +35.2; sign-off hold -5.3 ps on 18 SRAM write data ends
grade-3,2026-12-25,kvt,final,25.0,0.0,10.0 (FF),0,0,41980,bfb20ca SRAM hold repaired with 15 ps more uncertainty (434 hold buffers); sign-off setup +41.1 hold +7.4
spare-3,2026-12-25,kvt,spare cells,25.4,0.0,10.0 (FF),0,0,13886,44 clusters 792 spares; 88 tie nets routed 0 other nets changed
metal-a2,2026-12-25,kvt,metal-only eco,25.4,0.0,10.0 (FF),0,0,13886,3 spares of cluster 38; 11 nets routed 0 other nets changed
metal-b2,2026-12-25,kvt,metal-only eco,27.2,0.0,8.5 (FF),0,0,13886,2 spares and a flop of clusters 17 and 20; 8 nets routed 0 other nets changed
drc-full-3,2026-12-25,kvt,whole-die DRC,-,-,-,-,0 judged (365171 stock),-,9583e65 final GDS c0ce2c86; 45 windows in 5107 s on 6 threads
power-1,2026-12-25,kvt,sign-off power,-,-,-,-,-,-,tile run named by path; 117.829 mW with the grade's tile run read and 115.535 mW after
ci-21,2026-12-25,both,CI,-,-,-,-,-,-,93cc5a9 make ci with parts side by side; exit 0 in 764 s from a clean clone with an empty HOME
metal-a3,2026-12-25,kvt,sign-off (rehearsal a),41.1,0.0,7.4 (FF),0,0,13886,87c65f7 joined reference; SIGNOFF PASS 31 passed; equiv 274 s
metal-b3,2026-12-25,kvt,sign-off (rehearsal b),43.2,0.0,6.5 (FF),0,0,13886,87c65f7 joined reference; SIGNOFF PASS 31 passed; equiv 290 s
drc-metal-a,2026-12-25,kvt,DRC of changed windows,-,-,-,-,0 judged (9911 stock),-,50e4bc9 rehearsal a metal-only GDS; 1 window in 1589 s
drc-metal-b,2026-12-25,kvt,DRC of changed windows,-,-,-,-,0 judged (63178 stock),-,50e4bc9 rehearsal b metal-only GDS; 5 windows in 3106 s
drc-spare-2,2026-12-25,kvt,DRC of changed windows,-,-,-,-,0 judged (285740 stock),-,ef69c7e spare windows of the final GDS c0ce2c86; 31 windows in 5889 s on 6 threads
release-2.1,2026-12-25,both,sign-off,129.4 and 41.1,0.0,7.4 (FF),0,0,13886,ef69c7e clean checkout make -j2 signoff --release 5748 s; rehearsals 5119 s; handoff 74 s; all SIGNOFF PASS
fn1,2026-12-26,kvt,function checks,-,-,-,-,-,-,merged mends; bench 15 of 16 (refill both-rows stream 0.054 below a floor of 0.1); coverage and mutants not run for it
fn2,2026-12-26,kvt,bench,-,-,-,-,-,-,first guard-holder mend; 16 of 16
fn3,2026-12-26,kvt,bench (stopped),-,-,-,-,-,-,guard-holder phase with a fork; compile past 25 minutes; stopped
fn4,2026-12-26,kvt,bench,-,-,-,-,-,-,6bee3bb; 16 of 16; runs 56 s in all on a loaded machine
top3,2026-12-26,kvt,ECO stage (failed),-,-,-,-,-,-,b45d2af; stopped moving a port buffer kept from changes beside logic on one port net
top4,2026-12-26,kvt,GDS with spares,20.6 (flow at 1.1 GHz),0.0,-,0,-,-,5354dd6 ECO stage leaves placement's port buffers on the port net; tile GDS a767a723 unchanged
bench-bad-2.2,2026-12-26,kvt,planted faults,-,-,-,-,-,-,6bee3bb; 12 of 13 refused; refill_any_bucket passed run core_reset (listed miss)
release-2.2-a,2026-12-26,both,sign-off,162.7 and 94.5 (tiles),0.0,6.3 (FF),0,0,-,6bee3bb make -j2 signoff --release; kvt_table and kvt_table_1100 SIGNOFF PASS 29; kvt failed record alone (setup and wire length against the 2.0 record); 3000 s
rec-1100,2026-12-26,kvt_1100,record,28.2,0.0,8.6 (FF),-,-,-,ddeefd2 --record --only slack,routing; 848 s
release-2.2-b,2026-12-26,kvt_1100,sign-off,28.2,0.0,8.6 (FF),0,0,14023,ddeefd2 --release; SIGNOFF PASS 31 passed; IR 2.04%; 121.98 mW; 2116 s
rec-kvt,2026-12-26,kvt,record,76.6,0.0,8.6 (FF),-,-,-,e9832bf --record --only slack,routing; 805 s
checks-2.2,2026-12-26,kvt,own checks,76.6 and 28.2 (flat),0.0,8.0 (FF flat),-,-,-,make checks pass in 109 s; SLVT 6.9%; utilization 59.4%; spare reach 31.9 um
handoff-2.2,2026-12-26,both,hand-off,-,-,-,-,-,-,make handoff handoff-check pass in 97 s; Liberty worst gap 1.1 ps
release-2.2-c,2026-12-26,kvt,sign-off,76.6,0.0,8.6 (FF),0,0,14023,7115687 --release; SIGNOFF PASS 31 passed; IR 1.90%; 115.21 mW; 2169 s
top5,2026-12-26,kvt,GDS with spares,22.0 (flow at 1.1 GHz),0.0,4.3 (FF flow),0,-,-,f8ca7b6 layout from the mended command table; 384 s to GDS; top GDS 2e29f388; tile GDS a767a723 unchanged
rec-1100-2.3,2026-12-26,kvt_1100,record,39.3,0.0,5.2 (FF),-,-,-,49137a6 layout --record --only slack,routing; 1088 s
rec-kvt-2.3,2026-12-26,kvt,record,83.5,0.0,5.2 (FF),-,-,-,--record --only slack,routing; 996 s
full-2.3,2026-12-26,kvt_1100,sign-off (stopped),-,-,-,-,-,-,e1bd22d whole run without --release on the bench before its new streams; 29 checks passed; stopped in its timing audit to free the machine
streams-2.3,2026-12-26,kvt,bench,-,-,-,-,-,-,f8ca7b6 and 7959c86; refill streams at round trips 10 to 160 cycles; seeds 1-4; stash 8 and 32; one row 0.1 up to 120 cycles and both rows 0.05 up to 145 on the mended RTL
bench-bad-2.3,2026-12-26,kvt,planted faults,-,-,-,-,-,-,3142745; 13 of 14 refused; refill_any_bucket passed run core_reset (listed miss)
release-2.3-a,2026-12-26,both,sign-off,162.7 and 94.5 (tiles),0.0,6.3 (FF),0,0,-,3142745 --release; kvt_table and kvt_table_1100 SIGNOFF PASS 29 each; 1190 s side by side
release-2.3-b,2026-12-26,kvt,sign-off,83.5,0.0,5.2 (FF),0,0,13917,3142745 --release; SIGNOFF FAIL on record alone (synth_cells 70626 against 68845); 2610 s
rec-size-2.3,2026-12-26,both,record,-,-,-,-,-,-,--record --only size for kvt and kvt_1100; synth_cells 70626; 51 s and 53 s
release-2.3-c,2026-12-26,kvt,sign-off,83.5,0.0,5.2 (FF),0,0,13917,a0661a1 --release; SIGNOFF PASS 31 passed; IR 1.86%; 114.97 mW; 2650 s
handoff-2.3,2026-12-26,both,hand-off,-,-,-,-,-,-,make handoff handoff-check pass in 87 s; Liberty worst gap 1.0 ps
release-2.3-d,2026-12-26,kvt_1100,sign-off,39.3,0.0,5.2 (FF),0,0,13917,a0661a1 --release; SIGNOFF PASS 31 passed; IR 2.00%; 121.71 mW; 2210 s
checks-2.3,2026-12-26,kvt,own checks,73.5 and 30.2 (flat),0.0,6.5 (FF flat),-,-,-,make checks pass in 84 s; SLVT 11.0%; utilization 59.3%; spare reach 34.2 um
ci-2.3,2026-12-26,both,ci,-,-,-,-,-,-,cf5985c make ci in the working build; pass in 592 s
