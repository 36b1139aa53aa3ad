stage,run,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth,first_full,,,,,,18833,117167,24927 flip-flops and 248 clock gates; 0% SLVT
place,timing_driven_20_37,,,,0.23,,,,repair_design inserted 109340 buffers; DPL-0016 cannot place instance
global_place,plain_6_threads,,,,0.231,,20261,110696,plain global placement and stitching in 109 s; diverged and reverted to its best snapshot
cts,trial_scaffold_1,-35337.1,-132316724.0,-161.2,,,20148.8,121147,scaffold placement without repair; macro clock pin 52 um from leaf at 860 ps
cts,trial_scaffold_2,-35337.1,-132333269.5,-133.8,,,20150.9,121156,leaf buffer copied at far macro clock pins; clk skew 382 ps between gated and ungated branches
synth,rtl_ee84d5a,,,,,,16352,103286,"20247 flip-flops and 217 clock gates at 48 slots; outline 363.74 x 227.34 um, notch 145.58 x 102.06 um"
place,merged_rtl_894f101,-5623.9,-21477952.1,,,,25409,208376,repair_design inserted 98653 buffers; reset net buffered as a chain of over 150 buffers
place,fanout32_ee84d5a,-1776.5,-5437874.3,,,,23434,179858,fanout limit 32 before repair; 76590 buffers; every floorplan check item passes
place,driver_buffers_536c776,-1324.7,-2343071.6,,,,22034,155503,fanout limit 32 and a BUFx4 at each weak driver of a net reaching 20 um or more; 43341 repair buffers
place,repair_timing_trial_536c776,-689.0,-1559762.0,,,,,164895,repair_timing on a copy of the third placement in 243 s; not legalized
repair,full_pass_fcca53e,-690.0,-1570943.5,7.3,,,22044,155481,setup repair on the legal placement in 370 s; 1888 cells to SLVT
cts,full_pass_fcca53e,-1047.4,-2414223.2,-169.8,,,22886,157348,clk setup skew 433 ps; no setup or hold repair
grt,full_pass_fcca53e,-1263.1,-3280156.3,-351.8,323834,,,,overflow at the crossbar's south edge over banks 3 and 7
final,full_pass_fcca53e,-1514.3,-4169822.7,-473.3,,889773,,,two detailed-routing iterations; whole signoff run FAIL (runs/full_pass.rst)
place,front2_routability_4cedbc6,-1010.9,-1081485.6,5.1,,,,,RTL with the front restructured and routability-driven global placement; before setup repair
repair,front2_routability_4cedbc6,-567.3,-710156.0,5.1,,,,,setup repair on that placement in 331 s
place,baseline_probe_8414411,-1010.9,-1081485.6,,89391,,22356.6,157320,4_place of the current RTL through the congestion probe; report full at 20000 markers so the sum is a lower bound; GRT total overflow 257140; global placement 5153 and repaired before legalization 13784
place,probe_fence_joined,-1010.8,-1022225.4,,149286,,22356.6,157320,crossbar repair buffers joined to the fence before legalization; report full at 20000 markers; 3771 slew violators
place,probe_improve_only,-1034.0,-975379.3,,68140,,22356.6,157320,improve_placement and a second legalization on the old legal placement; report full at 20000 markers; GRT total overflow 134180
place,probe_fence_improve,-1021.1,-942005.7,,22564,,22356.6,157320,fence joined then improve_placement and a second legalization; GRT total overflow 24556; 2041 slew violators
place,fence_improve_446daec,-1007.2,-945917.4,,22223,,22356.6,157320,make place at 4 threads in 1867 s; fence joined and improve_placement with 527 cells of the worst paths held; GRT total overflow 24458; 2133 slew violators
place,probe_second_repair,-1007.1,-998164.9,,28428,,,,second repair_design (2023 buffers in 46 s) and legalization on fence_improve_446daec; GRT total overflow 30634; 607 slew violators; not in the flow
cts,earlier_tree_8414411,-882.0,-1239035.8,-197.8,,,23204.8,160234,earlier tree on the current RTL; register spread 189 ps; 3961 clock pins over 40 ps; 742 s at 4 threads
cts,trimmed_tree_d91e95f,-1015.1,-1381225.5,-116.1,,,23775.4,162974,gates at their registers; chains removed; 40 um wires; trim to the 98th percentile; register spread 97 ps; 332 clock pins over 40 ps; no hold repair; 1748 s at 3 threads
repair,second_pass_8414411,-567.3,-714669.6,26.7,,,,145335,port buffers (304 in and 798 out) then setup repair in 376 s at 8 threads
cts,second_pass_8414411,-882.0,-1239034.9,-197.8,,,,146879,earlier tree; clk setup skew 408 ps; ctl_clk 60 ps; 717 s
grt,second_pass_8414411,-1718.8,-1916270.6,-310.2,513424,,,,summed marker overflow at least 125632 (report full at 20000 markers); routes cross the notch
final,second_pass_8414411,-1633.2,-2395866.7,-422.9,,1280856,,,first detailed-routing iteration only (6659 s); whole signoff run (runs/full_pass_2.rst)
repair,r4_df75369,-543.4,-623977.8,26.7,,,,,crossbar fence kept at placement; setup repair 421 s
cts,r4_df75369,-905.9,-1099221.3,-122.3,,,,142896,trimmed tree; clk arrivals 670.9 to 783.1 ps; 441 clock pins over 40 ps; 1618 s
grt,r4_df75369,-1155.9,-1633046.4,-350.9,285511,,,,global routing 1350 s; not detail-routed
synth,r5_4b64c49,,,,,,,106184,tag look-ahead pins and registered footprint split (no miss-unit changes yet)
repair,r5_4b64c49,-759.5,-805974.4,25.9,,,22721.7,159776,worst path table_valid -> 48-wide ripple -> look-ahead set select -> query_pinned
cts,r5_4b64c49,-970.4,-1282529.8,-140.7,,,24231.7,165728,crossbar region at 45% fill (64% full after repair); tree legalization still fell back (DPL-0017) and added 25% wire
stitch,r5_4b64c49,,,,,,,,chains by leaf after the tree; 6886 hold endpoints with scan_en free
grt,r5_4b64c49,-1399.6,-2236480.4,-261.0,276385,,24163.9,164812,global routing after leaf stitching; not detail-routed
synth,r6_81d8d8b,,,,,,,107403,miss unit and fill path changes merged; workload 0.876
repair,r6_81d8d8b,-620.0,-604880.5,28.5,,,23027.0,161397,worst groups: look-ahead pin select from first_port/pass_valid/head; T3 loads from staged and read_set
synth,r7_d5504a0,,,,,,,113285,second tag-stage round (both lookup candidates) and second footprint round
repair,r7_d5504a0,-915.7,-642165.3,31.2,,,24572.5,175004,worst u_tag.head_reg -> u_miss.query_pinned; tag-stage round reverted in e48f012
synth,r8_e48f012,,,,,,,107250,RTL after the revert: r6 with the footprint's second round; 12 threads
repair,r8_e48f012,-629.7,-414697.8,26.6,,,22910.6,160765,every group within 400 ps of the worst in the tag stage
repair,r8_flavour_swap_probe,-476.7,-170378.3,,,,,160765,repair_timing -repair_tns 100 -sequence vt_swap on r8's 4_repair.odb in 238 s at 2 threads; 10926 SLVT cells (6.8%); now in the repair stage
repair,drive_at_flops_probe,-696.5,-428823.1,,,,23494.0,171922,drive buffers only at scan flops and macros on r8's global placement; 61761 repair buffers against 44417; not kept
synth,r9_5287313,,,,,,,107297,tag stage lookups a clock ahead and read-ahead of valid and order bits; footprint row step behind T0; 6 threads
repair,r9_5287313,-527.8,-185820.2,,,,23182.4,162640,worst first_port -> query_pinned through the issued-pass bypass; 2442 failing endpoints
synth,r10_4564a92,,,,,,,107189,third tag-stage and footprint rounds complete; one reset register again
repair,r10_4564a92,-576.0,-247032.9,,,,23110.3,162723,worst first_port -> query_pinned; head -> tN_command -524.4
cts,r10_4564a92,,,,,,,,tree stage stopped: placing the tree's fence cells alone failed (DPL-0017 on drive9092); step made non-fatal in 1a9efc0
synth,r11_62d3b7f,,,,,,,107653,footprint registers the next pass's lookup sets; results swapped by port after the registers
repair,r11_62d3b7f,-415.2,-452674.9,,,,23294.3,164576,pin and entry lookups off the top; reset tree from the west edge leads (26 buffers in series)
repair,r12_5e63c70,-259.6,-128601.0,,,,23305.9,164579,r11 with the reset register centred before repair (from r11's global placement); worst head -> tN_command
cts,r11_62d3b7f,-633.9,-773768.5,-143.7,,,,,tree legalization fell back after the fence step (DPL-0017); HPWL +8.5% after improve_placement; clk spread 103.3 ps; 235 clock pins over 40 ps
stitch,r11_62d3b7f,,,,,,,,6946 hold endpoints with scan_en free
hold,r11_62d3b7f,-743.5,-1048145.2,-82.0,,,,,9224 delay cells and 13930 cells in all; hold endpoints 5623/6937 -> 807/1093 (slow/fast)
grt,r11_62d3b7f,-970.8,-1713043.4,-82.0,60509,,,,global routing 1332 s at 6 threads; not detail-routed
place,fp6_a_8feb969,-695.2,-667671.9,,,,23107.9,162931,r12's netlist; south L2 pins packed next to the banks and a BUFx16f per eight macro pins of a wide net; own global placement
repair,fp6_a_8feb969,-235.1,-127881.5,,,,23204.3,164049,slot write masks out of the 3000 worst endpoints (r12 -247.3); l2_wb_valid -156.3 (r12 -230.4); worst fresh_entry -> tN_command
place,fp6_b_afda5fd,-700.3,-646320.9,,,,23112.4,162984,fp6_a's global placement with the l2_wb_valid gate and its three port registers moved to the pin before repair
repair,fp6_b_afda5fd,-252.5,-98883.9,,,,23210.6,164101,l2_wb_valid +156.0 (fp6_a -156.3); reset -> u_feedback.port_held_reg -68.9; worst fresh_entry -> tN_command; repair spread about 20 ps and 30 ns against fp6_a
cts,r12_5e63c70,-444.4,-454457.7,-116.7,,,,,fence step placed nothing; legalization within 30x15 um failed (DPL-0036); HPWL +7.7% after improve_placement; clk spread 93.5 ps; 232 clock pins over 40 ps
stitch,r12_5e63c70,,,,,,,,15 chains on clk and one on ctl_clk; 6918 hold endpoints with scan_en free
hold,r12_5e63c70,-602.4,-763115.5,-75.9,,,,,9351 delay cells and 13593 cells in all; hold endpoints 5573/6918 -> 786/1044 (slow/fast)
grt,r12_5e63c70,-995.4,-1326919.0,-83.6,55793,,,,global routing 1397 s at 8 threads
route,r12_5e63c70,,,,,398268,,,first detailed-routing iteration only; 3966 s; peak 30.8 GB
final,r12_5e63c70,-1157.3,-1681595.1,-85.8,,,,,extracted; worst bank[0] rd_out[73] -> stage_texel[105] with 1238 ps of wire; third full pass to GDS and recorded sign-off run
hold,post6_r12_tree_setup,-421.1,-563346.4,-81.7,,,,,r12's stitched block with setup repair on the built tree first (-598.8 -> -356.7 ps in 817 s at 4 threads); hold endpoints 826/1076
grt,post6_r12_tree_setup,-884.0,-1099804.1,-94.6,56480,,,,global routing of the run above (r12 without it: -995.4 ps)
synth,r13_764711e,,,,,,,105951,kept copies in the tag stage; footprint block numbers at T1; registered free entry in the miss unit; fp6 floorplan and macro-pin buffers
repair,r13_764711e,-307.4,-66944.5,,,,,171933,instances with tap cells; 1017 failing endpoints; worst u_tag.current -> tN_command
cts,r13_764711e,-434.1,-273958.3,-149.3,,,,,clk spread 120.9 ps (83.8 ps 1-99 pct); 316 clock pins over 40 ps; HPWL +5.0%
hold,r13_764711e,,,,,,,,stopped at the supply check: a hold buffer on an M1 rail piece with no strap after the full legalization (PSM-0069)
synth,r14_9aca17d,,,,,,,106503,current tag copies; footprint tile compares on the way into T0; two-level replay pick; 8 threads
repair,r14_9aca17d,-288.8,-46210.5,,,,,171356,instances with tap cells; 766 failing endpoints; worst u_footprint.tN_same_x -> lookup_set
repair,r15a_5923d0f,-279.1,-49394.0,,,,,171810,r14's RTL with the flow of d0c04ad at 4 threads; 838 failing endpoints
cts,r15a_5923d0f,-622.8,-295220.5,-175.4,,,,,fence step and 30x15 um legalization failed (DPL-0017); full legalization HPWL +21%; clk spread 159.7 ps (97.7 ps 1-99 pct); 211 clock pins over 40 ps; 3700 s
stitch,r15a_5923d0f,,,,,,,,15 chains on clk of 1413 to 1423 flip-flops; 6917 hold endpoints with scan_en free
hold,r15a_5923d0f,-497.6,-402625.1,-79.4,,,,191458,row orientation step turned 0 cells and the supply check passed; hold endpoints 5812/7043 -> 446/626 (slow/fast); incremental legalization failed (DPL-0036)
repair,r15b_1479082,-190.5,-16981.1,,,,,163101,r14's RTL; BUFx16f at 1020 macro outputs reaching 100 um and a BUFx4 at 15047 flip-flops over the slew limit; 311 failing endpoints
synth,r16_f530552,,,,,,,106101,footprint miss and tag branches with the driver buffers
repair,r16_f530552,-212.0,-22894.6,,,,,161246,worst staged_here -> t3_command; reset tree -134.2 ps; 669 failing endpoints
synth,r17_e78e02b,,,,,,,106283,footprint and miss branches with the driver buffers
repair,r17_e78e02b,-176.9,-9827.5,,,,,161469,worst data bank rd_out -> stage_texel; 329 failing endpoints; repair 1805 s
synth,r18_c5922d4,,,,,,,106006,r17 with the T3 bank command's way bits ORed in after the command
repair,r18_c5922d4,-256.6,-11972.8,,,,,161160,worst tag rd_out -> t3_command (r17 -139.1); 271 failing endpoints; not taken
repair,lg10a_634fe17,-139.1,-4901.7,,,,,161469,r17's placement (RTL e78e02b) with the crossbar fence released at the repair stage; legalization 14 s instead of 1172 s; repair stage 646 s
cts,lg10a_634fe17,-369.9,-113715.3,-166.6,,,,,30x15 um legalization failed (DPL-0036) and the full one grew HPWL by 3% (r15a 21%); improve_placement -6.6%; clk spread 169.8 ps (109.4 ps 1-99 pct); 373 clock pins over 40 ps; 2460 s
stitch,lg10a_634fe17,,,,,,,,15 chains on clk of 1416 to 1433 flip-flops and one of 120 on ctl_clk; 452 s
hold,lg10a_634fe17,-404.6,-271682.0,-48.0,,,,181610,setup on the tree -472.2 -> -253.0 ps; hold endpoints 5657/7084 -> 115/413 (slow/fast) worst -31.8/-48.0 ps; incremental legalization failed (DPL-0036) and at 120x60 um HPWL +5%; 3535 s
synth,t3a_9bb4ad8,,,,,,,106192,T3 bank addresses expanded after the T3 register
repair,t3a_9bb4ad8,-91.1,-3711.5,,,,,160395,fence released; one repair round; 155 failing endpoints; t3_command group gone; worst u_footprint.selected
repair,fl10_d53e4c4,-97.9,-2467.0,,,,,161698,t3a's RTL with port buffers before the placement stage's electrical repair and repair rounds (2); repair removed the repeaters of two nets on the worst path; l2_wb_data -53.2 -> -11.9 ps
repair,fl10a_0004018,-77.0,-2206.5,,,,,161793,probe on fl10's placement with the repeaters kept (-skip_buffer_removal); rounds -113.4 -80.2 -77.0 ps; 91 failing endpoints
synth,tf10_f7bfeb3,,,,,,,105909,lookahead lines on the T3 clock gate kept apart from the T3 lines; 21435 flip-flops
repair,tf10_f7bfeb3,-38.2,-982.9,,,,,161742,placement target (-47 ps) met; rounds -78.8 -40.8 -38.2 ps; 82 failing endpoints; worst tag RAM -> ahead_line; SLVT 4.6%
repair,dg10_8c3d4d5,-25.6,-425.1,,,,,168984,tf10 with a drive buffer at every gate over the slew limit that has no stronger size (23249 drive buffers against 14774); 45 failing endpoints; 4255 pins over the slew limit; not taken
repair,v10_5815562,-20.1,-552.3,,,,,161952,tf10's RTL and global placement with a tie cell for each constant pin (170 tie cells); rounds -74.0 -27.5 -20.8 -20.1 ps; 82 failing endpoints; 3911 pins over the slew limit
cts,tf10_f7bfeb3,-421.7,-114334.0,-181.1,,,,,1460 trim delay buffers; 30x15 um legalization failed (DPL-0036) and the full one grew HPWL by 1%; clk spread 193.1 ps (71.5 ps 1-99 pct); 283 clock pins over 40 ps; 2009 s
stitch,tf10_f7bfeb3,,,,,,,,15 chains on clk of up to 1431 flip-flops and one of 120 on ctl_clk; 6682 hold endpoints with scan_en free; 434 s
hold,tf10_f7bfeb3,-376.5,-376078.6,-47.8,,,,180143,setup on the tree -607.3 -> -362.5 ps (worst at clock gate enables); hold endpoints 5217/6741 -> 93/224 (slow/fast) worst -36.6/-47.8 ps; incremental legalization failed (DPL-0036) and at 120x60 um HPWL +4%; 2630 s
stitch,st11_3ca8ce5,,,,,,,,tf10's tree stitched again with a BUFx2 at every shift hop over 10 um and at every scan output (2068 buffers); legalization within 30x15 um failed and within 120x60 um added no HPWL
hold,st11_3ca8ce5,-523.6,-235129.5,-48.3,,,,,main's hold stage on st11: setup with the tree -432.1 -> -216.4 ps (tf10 -607.3 -> -362.5); hold 94/232 endpoints worst -37.6/-48.3 ps; worst setup path a bank write pin through two displaced delay cells (557 ps); 3045 s
hold-probe,tf10_f7bfeb3,-363.1,-293247.7,-80.3,,,,,delay cell recovery on tf10's stage result: 1668 cells slower than 100 ps taken off failing paths in two passes; slow corner only; hold 93/224 -> 709/1599 endpoints
cts-probe,icg11_f7bfeb3,-800.7,-261104.2,-102.6,,,,,tf10's repaired database with 69 clock gates of over 64 loads split into 470 copies of up to 32 loads; clk spread 88.9 ps (40.2 ps 1-99 pct); 73 clock pins over 40 ps; 846 trim buffers; enable nets left unbuffered (worst 87.9 fF 1130.8 ps slew); not taken
synth,rst11_3ca8ce5,,,,,,,106306,a reset register for each of seven units; 21442 flip-flops; outline 367.20 x 229.50 um at 47.9%
repair,rst11_3ca8ce5,-57.5,-5483.5,,,,,162994,rounds -122.5 -57.5 -57.5 ps; 257 failing endpoints; worst l2_rd_valid held in reset by the synchronizer's second stage; SLVT 5.0%
cts,rst11_3ca8ce5,-448.2,-152344.9,-255.1,,,,,2329 trim delay buffers; clk spread 229.9 ps (90.7 ps 1-99 pct); 391 clock pins over 40 ps; reset synchronizer begins 193 failing endpoints (tf10: 641); 2414 s
stitch,rst11_3ca8ce5,,,,,,,,2122 hop buffers; failing setup endpoints 2396 -> 2513 (tf10: 2152 -> 3045); 6506 hold endpoints with scan_en free
hold,rst11_3ca8ce5,-313.8,-211940.6,-97.1,,,,,setup with the tree -519.4 -> -306.6 ps; 9581 delay cells of which 529 taken off by the recovery; hold 413/1041 endpoints worst -97.1/-66.1 ps; worst l2_fill_valid -> data buffer clock gate enable; 2701 s
synth,frz11_eec8581,,,,,,,106174,frozen RTL; 21442 flip-flops; solved die height 229.35 um rounds to the fixed 229.50 um; 47.9%
repair,frz11_eec8581,-92.5,-3356.4,,,,,162712,SLVT 4.5%; rounds -105.1 -94.2 -92.5 ps; 128 failing endpoints; worst u_tag.ahead_status and u_footprint.t0_same_y; held ports l2_rd_valid 88.5 ps and l2_fill_ready 87.9 ps; not taken through the tree
grt,rst11_3ca8ce5,-771.3,-524568.9,-196.5,98839,,,,global routes of rst11's hold database; 2547203 um of wire; worst setup a bank write pin through two hold-repair BUFx2 on about 20 fF each; 2684 s at 8 threads
cts,frz11_eec8581,-394.9,-108053.0,-120.6,,,,,230 clock gates moved; 1925 trim buffers; clk spread 116.2 ps (64.7 ps 1st to 99th percentile); 242 clock pins over 40 ps; 1671 failing setup endpoints by scripts/failing_endpoints.tcl; 2216 s at 8 threads
hold,frz11_eec8581,-249.4,-122709.9,-109.7,,,,,setup with the tree -399.4 -> -244.6 ps; 10318 delay cells in three rounds of which 754 taken off by the recovery; hold 820/1220 endpoints worst -109.7/-63.0 ps; 3293 held short; 2863 s
grt,frz11_eec8581,-684.7,-405638.0,-92.4,89860,,,,2526889 um; probes by scripts/grt_probe.tcl: 10127 on the global placement 36414 after repair 59843 after the tree 64213 after the stitch; 2329 s
route,frz11_eec8581,,,,,428869,,,one detailed-routing iteration; 2156262 um of wire; 29.8 GB peak; 6052 s at 8 threads
final,frz11_eec8581,-911.2,-599459.4,-114.0,,,41096,,extracted; worst a miss entry's clock gate enable driven by an INVx1 124.4 um away after the tree moved the gate (64.9 fF 728 ps slew); 668 s
cts,icg12,-800.3,-237624.3,-187.5,,,,,probe on frz11's repair database: 69 gates split into 470 copies and repair_design after the move (4191 cells); spread 162.2 ps (43.8 ps 1st to 99th); enable nets chained about 20 buffers deep; not taken
repair,xb12,-117.4,-23875.4,25.5,101699,,,,probe: crossbar_fill 0.30 (79.0 um square region); legalization +39% HPWL; GRT overflow of the repair database by scripts/grt_probe.tcl against 36414 on frz11; not taken
global,xb12f,,,,,,,,probe: crossbar_fill 0.30 in a region 45 um high (138.7 x 45.0 um); global placement did not converge (GPL-1010 at 5618 iterations overflow 0.26); 94212 drive buffers at placement; stopped
cts,ena12,-388.7,-98741.3,-120.7,,,,,frz11's repair database with enable buffers after the gate move: meant as chains of 194 BUFx4 on 69 enables over 40 um but one BUFx4 an enable stood (69; the lookup of each new buffer by name failed); 1664 failing endpoints against 1671
rtl,rtlb,,,,,,,,signoff --only rtl on the frozen RTL against frz11's scanned floorplan netlist: 1780 of 21437 registers differ; 573 s
rtl,rf13,,,,,,,,signoff --only rtl after the feedback unit's lowest-pixel bit 0 was dropped (its own synthesis and floorplan): registers pass; 239 s
rtl,rf13b,,,,,,,,signoff --only rtl on the changed RTL against frz11's scanned floorplan netlist: registers pass; 282 s
rtl,rf13c,,,,,,,,signoff --only rtl on the changed RTL against frz11's final netlist: registers pass; 463 s
hold,ena12,-234.5,-107861.0,-101.5,,,,,frz11's repair database with one buffer an enable; 10365 delay cells with 763 taken off again; 3286 endpoints held short; hold left 838 (SS) and 1236 (FF); 2779 s
grt,ena12,-580.2,-394321.7,-114.5,87127,,,,2522072 um; worst still miss entry gate enables (entry 4); 2279 s
route,ena12,,,,,,,,stopped by the kernel's out-of-memory kill after 4821 s beside the sign-off run's routing check; restarted after it and stopped again when the machine's runs ended; started a third time from the global route
signoff,frz11_eec8581,-911.2,,-162.1,,,,,whole signoff run -j 8 --record from commit b3da767: SIGNOFF OPEN (19 passed; open: size rtl routing ir drc lvs slack clocks electrical); routing 169639 markers and 113785 shorts; port skew 160.5 ps; 11711 s
hold,hc13,-221.2,-108463.6,-101.3,,,,,probe on ena12's stitch database: delay cells counted at 75 ps (SS) and 38 ps (FF) with a 92 ps setup cap; 9584 cells with 894 taken off; 2078 held short; hold left 994 (SS) and 1426 (FF); not taken
cts,ck14a,-381.7,-99784.2,-136.0,,,,,ena12's tree stage with the enable buffers found by connection: 194 BUFx4 on 69 enables; clk spread 124.0 ps (65.3 ps 1st to 99th); 239 clock pins over 40 ps; worst l2_fill_valid to a data buffer gate enable; 3 threads; 2439 s
cts,ck14,-425.7,-110039.9,-147.9,,,,,ck14a with each gated tree's root moved beside its gate and 767 tree buffers swapped to BUFx12_L: insertion 771.5 against 691.4 ps; clk spread 121.7 ps (68.6 ps); 123 clock pins over 40 ps (worst 61.8 ps); 2525 trim buffers; 3 threads; 2682 s
route,ena12,,,,,428641,,,third start from the global route: one detailed-routing iteration; 2151646 um; 30.3 GB peak; 6549 s at 8 threads
final,ena12,-804.7,-568322.6,-132.9,,,,,extracted; worst the miss entry 4 gate enable (INVx1 at 334.5 ps slew into the one enable buffer); worst hold l2_fill_data into data buffer 0; 605 s
cts,ck14b,-381.2,-99654.2,-136.0,,,,,ck14a with each gated root that the legalization left over 10 um from its gate moved beside it (2 roots); worst port register +72.0 ps; 238 clock pins over 40 ps; 2 threads; 2300 s
hold,ck14,-316.3,-172176.9,-46.7,,,,,ck14's tree with every clock-net driver do-not-touch through the repairs: setup with the tree -485.0 -> -301.0 ps; 9753 delay cells with 639 taken off; hold left 127 (SS) and 892 (FF); no tree buffer swapped; 6 threads; 3006 s; stopped at the global route
hold,ck14b,-238.9,-109687.3,-85.1,,,,,ck14b's tree with the whole enable chains: setup with the tree -386.9 -> -238.8 ps; 10313 delay cells with 792 taken off; hold left 812 (SS) and 1256 (FF); 171 of 194 enable buffers left by the setup repair; 6 threads; 2769 s
grt,ck14b,-651.0,-357656.7,-118.4,88271,,,,2522875 um; worst miss entry 14 gate enable driven by one upsized enable buffer over 115 um (311.6 ps slew); 2569 s
cts,ck14d,-382.6,-101069.8,-134.6,,,,,ck14a's tree stage with the enable buffers held through the wire length recovery: miss entry 14's last two chain buffers 9 and 12 um (x) from their places against 24 and 15 um on ck14b; 3 threads
hold,ck14c,-307.6,-110151.3,-89.7,,,,,ck14b's stitch database with the 194 enable buffers do-not-touch through the repairs: all kept; setup with the tree -386.9 -> -298.4 ps; hold left 802 (SS) and 1212 (FF); 6 threads; 2903 s; not in the flow
grt,ck14c,-562.6,-364489.1,-229.3,90218,,,,2529315 um; worst miss entry 8 gate enable; worst hold l2_fill_data into data buffer 1 (register clock 935.4 ps against the input's 626.6 ps); not in the flow
grt,p5_probe_flow,-468.7,-375300,,76165,,,,p5 hold database routed as the flow routes it by scripts/clock_stage_arrivals.tcl GRT=1 (SS only); 851 of 3497 port registers outside 46.9 ps; clk spread 226.5 ps; 3 threads
grt,p5_probe_clock_first,-438.6,-273900,,61645,,,,same database with the clock nets above the leaf level routed first (first route on M5 to M7) and a track reserved along each; overflow of the signal route; 0 of 3497 port registers outside 46.9 ps; clk spread 109.4 ps; 6 threads; taken into the flow with the first route on M6 and M7
grt_probe,ena12_cugr,,,,,,,,CUGR on ena12's hold database without timing: 397396 wire overflow by its own count and 2884933 um against FastRoute's 94157 and 2522054 um; not taken
synth,p5,,,,,,,106212,RTL of commit 558ddfb with the flow of commit f43adec; 21442 flip-flops and 230 clock gates; 177 s
place,p5,-398.1,-81487.8,,,,,,28482 buffers in 8548 nets; 3322 s
repair,p5,-61.6,-911.2,24.5,,,22898.5,152281,57.0%; 605 s
cts,p5,-389.3,-83294.7,-114.1,,,24335.0,158075,181 enable buffers on 68 enables; clk spread 116.5 ps (59.2 ps 1st to 99th); 500 clock pins over 40 ps; 2263 s
hold,p5,-262.3,-108698.7,-75.9,,,25683.5,172640,setup with the tree -394.5 -> -214.3 ps; 10375 delay cells with 580 taken off; hold left 753 (SS) and 1054 (FF); 2864 s
grt,p5,-502.8,-397093.2,-159.8,76065,,25683.5,172640,2496870 um; worst bank 0 read data into u_xbar.stage_texel[83] (bank clocked 212 ps after the register); 2396 s
route,p5,,,,,392763,,,one iteration; 2126228 um; 29.8 GB peak; 6667 s
final,p5,-649.8,-534629.7,-166.2,,,25683.5,172640,extracted; worst u_miss.table_pending[138]; sign-off (partial) rtl and equiv pass; setup -0.650 ns and hold -0.166 ns at SS; 736 of 3497 port registers outside 46.9 ps; 796 s
grt,p5cf,-416.9,-260351.1,-73.0,59780,,25683.5,172640,p5 hold database with the clock-first global route (first route on M6 and M7); overflow of the signal route; 6 threads; 2584 s
route,p5cf,,,,,382766,,,one iteration from the clock-first global route; 2119506 um; 29.9 GB peak; 7035 s
final,p5cf,-564.3,-371157.5,-95.3,,,25683.5,172640,extracted; worst u_miss.table_pending[138]; worst hold u_data.buffer[1].data[159]; clknet_0_clk_regs routed 70.4 um against p5's 239.1 um; 668 s
final_clocks,p5cf,,,,,,,,scripts/clock_stage_arrivals.tcl with the flow's SPEF at SS: 152 of 3497 port registers outside 46.9 ps (p5: 736); clk spread 153.1 ps (90.9 ps 1st to 99th) against 263.6 (163.9); mean 687.4 against 798.8 ps
checks,p5cf,,,,,,,,make skew grade on the final database: clk skew 153.1 ps at SS and 128.7 ps at FF (p5 263.5 and 204.2); grade 2088 items out of limits (p5 2232); clock wire above the leaf 44.9 mm with 93.4% on M5 to M7 (p5 55.0 mm and 92.7%)
bench,round_trip_sweep,,,,,,,,hazards run at commit c324cf2: quads per clock 1.000 at round trips of 4 and 12 clocks, 0.971 at 20, 0.888 at 33, 0.708 at 48, 0.662 at 40 to 60; bench 16 of 16
synth,p6,,,,,,,106212,commit 1e11e37 from an empty build at 12 threads; 21442 flip-flops and 230 clock gates; the count of p5; 76 s
place,p6,-334.3,-90086.7,,,,,,28809 buffers in 8632 nets; 2075 s
repair,p6,-71.5,-1735.1,26.2,,,22983.3,153017,57.1%; 363 s
cts,p6,-418.7,-92248.8,-125.7,,,24437.4,158942,198 enable buffers on 76 enables; clk spread 138.9 ps (62.8 ps 1st to 99th); 592 clock pins over 40 ps; 1137 s
hold,p6,-267.1,-99994.6,-107.9,,,25831.6,174087,hold left at 1219 (SS) and 1635 (FF) endpoints; 790 delay cells taken off for setup; 1198 s
grt,p6,-477.6,-240820.6,-74.1,68077,,25831.6,174087,clock-first global route; 2447994 um; 827 s
route,p6,,,,,412832,,,one iteration; 2131519 um; 30.3 GB peak; 1992 s at 12 threads
final,p6,-691.6,-340241.1,-117.3,,,25831.6,174087,extracted; worst u_miss.query_pinned[6] with 94.6 ps of skew against it; 247 of 3498 port registers outside 46.9 ps; clk spread 176.1 ps; 354 s
checks,p6,,,,,,,,make -k checks: SLVT 5.6% and utilization 61.8% pass; xcheck and scan shift pass; clk skew 176.1 ps SS and 104.8 ps FF and grade (2192 items) fail
grt_repair,g6,-477.6,-240820.6,-74.1,68077,,,,p6 hold database; clock-first global route at 3 threads; 29978 slew pins; repair_design in an incremental global route had not ended after 70 min and was stopped
views,p6,,,,,,,,make views at commit 21f0e31: abstract with the notch free on 16 layers; clk insertion 622.6 ps SS and 382.4 ps FF in the constraints for the top
signoff,p6,-691.6,-334400.0,-124.8,,,,,partial signoff run -j 6 (all but routing drc lvs coverage mutants faults record; 4156 s): 17 pass; size slack electrical clocks (port skew 116.8 ps SS; 206 of 3498) ir (3.90%) open
grt_repair,g6b,-477.6,-240820.6,-74.1,68077,,,,p6 hold database; PROBE_INCREMENTAL=0 at 6 threads; global route 1145 s; repair_design on global-route parasitics had not ended after 61 min and was stopped
synth,p7,,,,,,,106210,commit 787212f from an empty build folder at 12 threads; run p6 gave 106212 on another machine
grt,p7,-395.5,-334937.4,-52.7,79826,,,,952 s; hold stage -216.8 ps setup and -60.3 ps hold
route,p7,,,,,378556,,,three detailed-routing iterations: 429139 then 364625 then 378556 violations (31 32 34 min); 2188550 um; 33.1 GB peak; 6552 s
final,p7,-542.0,-498410.3,-90.8,,,,,extracted; 460 s
spacing,p7_iter0,,,,,44333,,,make spacing on the first iteration's database streamed: gaps under the minimum M1 740 M2 8217 M3 20639 M4 8041 M5 2802 M6 3522 M7 372
spacing,p7,,,,,38278,,,make spacing on the final GDS: M1 647 M2 6293 M3 18156 M4 6462 M5 3553 M6 2501 M7 666; 21 of 21 sampled markers are router violations (drt::check_drc)
signoff,p7_drc,,,,,28750,,,signoff run --only drc --seed 1 -j 8 on p7 (1180 s; 171 of 851 windows): OPEN; 17 rules fail (M4.S.2 9239 M5.S.2 5297 V4.S.1-2-3 3689); no M1.S.1 or M3.S.1 marker; 213509 stock markers not judged
