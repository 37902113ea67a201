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
