run,date,commit,level,stage,setting,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,notes
qd6,2026-12-20,5a007ef,cseq_chan,detail_place,QUEUE_DEPTH=6,78.3,0,,,,21818,,synthesis 20721 cells; die 54.1 x 107.2 um
qd8,2026-12-20,5a007ef,cseq_chan,detail_place,QUEUE_DEPTH=8,138.6,0,-5.7,,,24512,,synthesis 23228 cells; die 56.6 x 112.3 um; chosen depth
qd10,2026-12-20,5a007ef,cseq_chan,detail_place,QUEUE_DEPTH=10,38.2,0,,,,27870,,synthesis 26394 cells; die 59.6 x 118.3 um
qd12,2026-12-20,5a007ef,cseq_chan,detail_place,QUEUE_DEPTH=12,57.6,0,,,,30080,,synthesis 28287 cells; die 62.0 x 123.1 um
top_place1,2026-12-20,1543df1,cseq_top,detail_place,scan_out func budget 555 ps,-104.1,-574.9,,,,,,8 failing endpoints all scan_out; +27 ps elsewhere
top_place2,2026-12-20,548607d,cseq_top,detail_place,scan_out func budget 0 ps,86.1,0,,,,,,every endpoint meets
chan_place3,2026-12-20,14930b2,cseq_chan,detail_place,QUEUE_DEPTH=8; 6-bit read spacing,21.0,0,-5.6,,,24173,3300.9,synthesis 22908 cells; shift WNS 1103.5 ps; equivalence passed; early sign-off PARTIAL with no failure
top_place3,2026-12-20,1472250,cseq_top,detail_place,scan_out func budget 100 ps,65.5,0,,,,,10621.0,synthesis 36135 cells incl. 16 SRAMs as macros; early sign-off on the synthesized netlist PARTIAL with no failure
chan_place4,2026-12-20,d1902cb,cseq_chan,detail_place,write bound fix in the column pipeline,25.9,0,-5.5,,,24189,,synthesis 22818 cells; shift WNS 1097.2 ps; equivalence passed; early sign-off PARTIAL with no failure
top_place4,2026-12-20,d1902cb,cseq_top,detail_place,partition views of chan_place4,74.7,0,,,,,,early sign-off not rerun for this run
chan_cts_trial,2026-12-20,d1902cb,cseq_chan,cts (trial),stock tree builder; BUFx4/8/12; clock wires on M5,14.2,0,5.9,,,,3886,trial only; ch_clk latency 237-260 ps skew 23 ps; core_clk 266-288 ps skew 22 ps; 488 hold buffers (+1.0% area)
chan_route1,2026-12-20,d8ba4ec,cseq_chan,route+signoff,first back end; ch_clk padded to 350 ps,59.7,0,3.7,0,0,25307,3893.4,sign-off FAIL: gatesim (bench judged before reset) crossings (no entries) electrical (ch_rst_n unbuffered) mutants 23/30 record; utilization 63.6%
chan_route2,2026-12-20,9165964,cseq_chan,route+signoff,port buffers; core sized for 6% back-end growth; assertions after reset,89.2,0,14.0,0,0,25591,3931.5,sign-off FAIL: gatesim 18/20 (random run from random starts) mutants 23/30 record; crossings and electrical pass; utilization 60.6%; skew 48 ps; ch_clk 356 ps
cov_top1,2026-12-20,16c3bcb,cseq_top,coverage,bench of ten runs,,,,,,,,lines 99.82% branches 99.12%; 4 branches unreached of which 3 excluded later as unreachable
cov_chan1,2026-12-20,16c3bcb,cseq_chan,coverage,bench of ten runs,,,,,,,,lines 100% branches 99.26%; 2 branches unreached and excluded later as unreachable
cov_chan_mut1,2026-12-20,16c3bcb,cseq_chan,mutants,bench of ten runs,,,,,,,,23 of 30 caught (bar 26); control 18 of 20; seven survivors
cov_top_mut1,2026-12-20,16c3bcb,cseq_top,mutants,order run and scan_clk running,,,,,,,,25 of 30 caught (bar 26); control 16 of 20; resume survivor of u_chan3 caught; 26 min at 4 threads
cov_chan_mut2,2026-12-20,16c3bcb,cseq_chan,mutants,order run and scan_clk running,,,,,,,,27 of 30 caught; control 19 of 20
cov_top_mut2,2026-12-20,64a37a9,cseq_top,bench+coverage+mutants,wrapped-queue read and test-mode phase,,,,,,,,26 of 30 caught (bar met); control 18 of 20; lines 99.83% branches 99.78% with 3 exclusions; bench 15.5 s; 23 min at 4 threads
cov_chan_mut3,2026-12-20,64a37a9,cseq_chan,bench+coverage+mutants,wrapped-queue read and test-mode phase,,,,,,,,28 of 30 caught; control 19 of 20; lines and branches 100% with 2 exclusions; 10 min at 4 threads
top_cts_trial,2026-12-20,c736062,cseq_top,cts (trial),tree builder on RVT BUFx4/8/12; skew limit 40 ps,,,,,,,,trial on the placed top of top_place4; core_clk 700-777 ps over 14 levels; with LVT buffers 597-659 ps; see runs/top_cts.rst
top_cts1,2026-12-20,c736062,cseq_top,cts,LVT tree; SRAM clocks hung on their trackers' trees,-136.8,-265.9,-202.3,,,52642,7284.8,stage scripts not yet committed (first version of 2b0061c); cfg_clk 657 ps with the AXI registers spread over 480 um; shift-mode reset recovery -137 ps and cfg_clk_out shift hold -202 ps
top_route1,2026-12-20,f527033,cseq_top,global_route,AXI region 60 um; no channel blockages,,,,3989 congested gcells,,,,stopped in global routing; 1843 cells in the 6 um east channel; stage scripts not yet committed
top_route2,2026-12-20,f527033,cseq_top,global_route,soft blockages in the channels,,,,336 nets over 251 tracks,,,,east channel; legalization put AXI logic there
top_route3,2026-12-20,f527033,cseq_top,global_route,hard blockages; AXI region 60 um,-57.7,-191.5,6.9,1621 nets over 1485 tracks,,52906,7323.9,WNS and hold at the clock tree stage; trackers of channel 7 pushed into the SRAM gap of channels 6 and 7; ch_clk buffers in the band (PHY hold -474 ps)
top_route4,2026-12-20,f527033,cseq_top,detail_route,AXI region 6.3 um; ch_clk buffers removed,50.0,0,,0,264,54405,7390.7,264 router markers on M4 side pins; shift hold read against the bare clock (scene order)
top_route5,2026-12-20,2b0061c,cseq_top,finish,side pins along M4; scenes before constraints,105.3,0,-4.9,0,0,54405,7390.7,hold -4.9 ps at FF by our timer and +11.5 ps by sign-off; PHY feed-through hold -255.8 ps; 5059 hold buffers (4.6%); sign-off timing fails only the PHY feed-throughs (parasitics and port buffers and hold); core_clk 408.5 ps and cfg_clk 449.1 ps at SS
top_route6,2026-12-20,96d5107,cseq_top,finish,nine BUFx4 at the core_clk root; divider fed ahead of them,-113.2,-749.7,-86.1,0,0,52605,7324.7,trial not kept; every clock target met (core_clk 624.5 ps skew 79.9; cfg_clk 407.7; across levels +79.0); setup on functional scan_in paths into the AXI slave and hold behind the cfg_clk lockup latches failed; 184 pins over slew or load limits
chan_route4,2026-12-21,0ac2be3,cseq_chan,route+signoff,NOP fix; port buffers kept; ch_clk padded to the estimate's 350 ps,100.0,0,12.2,0,0,26386,3939.6,SIGNOFF PASS (26 checks); utilization 60.4%; ch_clk 364 ps; core_clk 252 ps; skew 44 ps; drop 0.22%
top_route7,2026-12-21,17cc0fc,cseq_top,finish,exact extraction and 5 ps hold margin in the routed repair,113.7,0,-13.2,0,0,52410,7285.1,partition abstract 58.428 x 115.83 um; sign-off setup +54.6 ps and own hold +12.5 ps at FF; PHY feed-through hold -255.6 ps; 29 scan_en pins over the slew limit; 3631 hold buffers (3.2%); core_clk 399.9 ps; cfg_clk 420.5 ps; across levels +77.3 ps
top_route8,2026-12-21,6fd0ecb,cseq_top,finish,scan_en case analysis lifted for the routed repair,113.7,0,-13.2,0,0,52460,7288.8,sign-off setup +54.6 ps and own hold +12.5 ps at FF; PHY feed-through hold -255.6 ps; 2 test_mode pins over the slew limit; our hold -13.2 ps is the divided clock's latency mixing corners; clock figures as top_route7
top_signoff1,2026-12-21,cb4ad36,cseq_top,signoff,layout of top_route8; partition of chan_route4,54.6,0,-255.6,0,0,52460,7288.8,SIGNOFF FAIL: 24 pass; equiv and rtl fixed by holding the partitions' scan_in (7be0b17); parasitics port_buffers and PHY hold pending as tool faults; 2 slew pins; drop 0.75%
cells1,2026-12-21,f5ee378,cseq_top,cell count,routed layouts of chan_route4 and top_route8 read only,,,,,,52460,7288.8,partition 26386 placed of which 23567 from synthesis; top 35938 from synthesis and 16522 from the back end (11026 repair 3631 hold 1112 scan); whole block 263548 placed (112.6% of the estimate of 234000) and 224474 without the back end's cells (95.9%); see runs/cells.rst
flat_timing1,2026-12-21,8379805,cseq_top,flat timing,sign-off netlists and SPEF of chan_route4 and top_signoff1; abutted PHY nets bridged at zero top length; shift judged by library role,54.0,0,-319.2,,,,,FAIL: shift hold on the top lockup latches behind u_chan0 to u_chan4 (30 at SS -319.2 ps; 35 at FF -205.7 ps); func hold +40.7 / +12.5 ps; 624 abutted nets touch in DEF and GDS and none lacks parasitics; 1061 shift hold ends set apart at SS (D pins; clock-gate enables; functional outputs) worst -364.5 ps; scan_clk offset to the top -418.9 to +193.5 ps at SS; see runs/flat_timing.rst
top_idle_groups1,2026-12-21,aab8afb,cseq_top,idle power by group,sign-off netlists and SPEF of top_signoff1 with the idle-power check's dumps at TT,,,,,,52460,7288.8,top's own cells 6.4695 mW idle against 19.1641 mW (33.8%) split into groups that add up to the check's totals; shared core_clk trunk 1.61 mW (24.9%); register file 1.87 and copies 1.20 mW (2366 registers on the free clock); bus units' port registers 0.76 mW (660); four gated bus regions 0.26 mW in all; trunk to the partitions 0.057 and to the bus gates 0.016 mW; see runs/idle_power.rst
bench_top3,2026-12-21,1898c3c,cseq_top,bench,window breaks at REF_INT 64; exit at tXP; PDE at a window; reset edges; counter split; resets in power-down,,,,,,,,22 of 22 items; rtl_simulation_s 17.1 (15.8 before); col_per_kcycle 8000; col_latency_max 10; 240 s with the build (translate 41 s; compile 173 s at 4 jobs)
chan_route5,2026-12-21,e0d7af2,cseq_chan,route+signoff,refresh goes ahead of a PDE at the row queue head; ECO stage 10_eco,128.6,0,9.2,0,0,26111,3936.3,SIGNOFF FAIL: crossings (chain 1's core_clk part ended on the read-pointer synchronizer's first stage; it fed a lockup latch) and record; the ECO found no miss and left the DEF unchanged
top_route9,2026-12-21,abdc052,cseq_top,eco,chains west to east then u_chan7 to u_chan0; gates at the root; root delay of 8 LVT BUFx4; early edge for the divider and the cfg_clk latches; scan_clk pads; register-file gates,1.8,0,-12.1,0,0,58066,7613.3,clock check: core_clk 602.0 ps but skew 128.9 ps (free-clock event registers 523.6 ps against gated slot trees 652.5 ps); cfg_clk 446.1 ps; across levels +66.7 ps; one SRAM 13.2 ps behind its tracker; hold buffers 7.24%; not signed off
chan_route6,2026-12-21,91c3dca,cseq_chan,route+signoff,every chain part kept off a synchronizer's first stage,128.7,0,9.1,0,0,26111,3936.3,SIGNOFF PASS (27 checks); utilization 60.4%; die 6767.7 um2; aspect ratio 1.982; drop 0.20%; mutants 28 of 30; control 19 of 20
bench_top4,2026-12-21,f7ccc3e,cseq_top,bench,REF_INT 600 phase added to the refresh run,,,,,,,,22 of 22 items; rtl_simulation_s 21.6 on a busier machine; 246 s with the build (translate 44 s; compile 168 s at 4 jobs)
mut_top3,2026-12-21,1898c3c,cseq_top,mutants,bench of bench_top3,,,,,,,,25 of 30 caught (bar 26); control 19 of 20; tRFC-load survivor caught; new survivor on the timebase position bit 9; 24.6 min at 4 threads
mut_top4,2026-12-21,f7ccc3e,cseq_top,mutants,bench of bench_top4 on the RTL with the bus port gates (0b00a0a),,,,,,,,26 of 30 caught (bar met); control 18 of 20; timebase and tRFC-load mutants caught by the refresh run; 24.5 min at 4 threads
bench_chan3,2026-12-21,efb93cb,cseq_chan,bench,bench of bench_top4,,,,,,,,15 of 15 items; rtl_simulation_s 21.1; 252 s with the build
mut_chan4,2026-12-21,efb93cb,cseq_chan,mutants,bench of bench_top4,,,,,,,,28 of 30 caught; control 19 of 20; survivors unchanged from cov_chan_mut3; 8.2 min at 4 threads
top_route10,2026-12-21,c70e4c5,cseq_top,eco,port gates and REF_INT fix; leaf balance after the root delay; SRAM level walk; two AXI port buffers in the ECO stage,14.8,0,-40.0,0,0,56884,7645.0,our timer after the ECO (the -40.0 ps is cfg_clk_out in shift with the corners mixed; sign-off reads +40.5 ps); clock check: core_clk 602.7 ps; skew 135.1 ps with the boundary lockup latches and 106 ps without; cfg_clk 441.2 ps; across levels +41.1 ps; hold buffers 5.72%
top_signoff2,2026-12-21,bebbbe0,cseq_top,signoff,layout of top_route10; partition of chan_route6,11.1,0,-262.2,0,0,56884,7645.0,SIGNOFF FAIL: 25 pass; open only on the three tool rows (parasitics; port_buffers; PHY hold -262.2 ps SS and -146.3 ps FF); mutants 25 of 30 on the bench before its REF_INT 600 phase (the final bench's mut_top4 catches 26 of 30); own hold +41.9 / +13.4 ps func and +40.5 / +13.4 ps shift; drop 0.77%; die 95990 um2
flat_timing2,2026-12-21,bebbbe0,cseq_top,flat timing,sign-off netlists and SPEF of chan_route6 and top_signoff2,3.6,0,6.2,,,,,make figures-flat-timing passes: func setup +3.6 ps SS; hold +18.9 SS and +6.2 FF; shift hold +41.9 SS and +13.4 FF judged; 624 abutted nets bridged
clocks2,2026-12-21,bebbbe0,cseq_top,clock figures,sign-off netlists and SPEF of chan_route6 and top_signoff2,,,,,,,,make figures-clocks fails: top core_clk mean 603.3 ps with 106.0 ps of skew (limit 80); partitions' registers 610 to 627 ps; across levels 106.0 ps (limit 100); cfg_clk 443.3 ps; ch_clk 355.1 ps; three SRAM clock pins over 80 ps ahead of their trackers' registers
top_bench_final,2026-12-21,d07193e,cseq_top,bench+coverage+gatesim,final bench on the RTL and netlists of top_signoff2,,,,,,,,bench 22 of 22; coverage and gate-level runs pass; lines 99.83% branches 99.78%; the final bench's mutant run is mut_top4 (26 of 30)
idle_power2,2026-12-21,bebbbe0,cseq_top,idle power,netlist runs of the bench on the sign-off netlists of chan_route6 and top_signoff2; TT,,,,,,,,make figures-idle-power passes: partition 10.86%; the top's own cells 2.2159 of 17.4350 mW = 12.71%; whole block 11.22% (limit 15%); hold-buffer area 2.10% and 7.48%; SLVT 0%; utilization 60.38%; channels 9.828 um
top_idle_groups2,2026-12-21,bebbbe0,cseq_top,idle power by group,sign-off netlists and SPEF of top_signoff2 with the idle-power check's dumps at TT,,,,,,56884,7645.0,top's own cells 2.2159 mW idle against 17.4350 mW (12.7%); register file 0.48 mW; copies 0.01 mW; bus port registers 0.03 mW; shared trunk 0.82 mW (37%)
model2,2026-12-21,6916b1d,protocol,model check,make model,,,,,,,,message model PASS (617230 states in 46 s) and wheel model PASS (438554 states in 96 s); each of the 8 faulty variants shows its error; 3 min 56 s
xcheck2,2026-12-21,6916b1d,cseq_top,four-state check,make xcheck,,,,,,,,PASS: no control output unknown after reset; 8 ACT 8 RD and 248 REF or RFM seen on the slots
cells2,2026-12-21,ac829da,both,placed cells by kind,make figures-cells on the routed DEFs of chan_route6 (10_eco) and top_route10 (7_eco),,,,,,56884,7645.0,partition 26111 placed (23303 logic 2808 back end); top 56884 (35862 logic 21022 back end: 12572 repair 6312 hold 904 clock 1230 scan); whole block 265772 placed (113.6% of 234000) and 222286 logic (95.0%); spoiled layout fails on its planted cell
release1,2026-12-21,b312adb,cseq_chan,make signoff,clean checkout; THREADS 8; SIGNOFF_FLAGS=--record,128.7,0,9.1,0,0,26111,3936.3,SIGNOFF PASS (27 checks); routed DEF equal to chan_route6; mutants 28 of 30 and 19 of 20; drop 0.20%; utilization 60.38%; idle power 10.86%
release1,2026-12-21,b312adb,cseq_top,make signoff,clean checkout; TOP_THREADS 4; SIGNOFF_FLAGS=--record,11.1,0,-262.2,0,0,56884,7645.0,SIGNOFF OPEN (26 pass; open only on the three tool rows); routed DEF equal to top_route10; mutants 26 of 30 and 18 of 20; own hold +41.9 / +13.4 ps; flat timing pass; figures-clocks fails (core_clk skew 106.0 ps); idle power 12.71% top cells and 11.22% block; 2 h 10 min with layouts
ci_refresh_fix1,2026-12-21,45e3f99,both,CI,.ci/run on a clean clone of the refresh fix with an empty HOME; bench beside layout,,,,,,,,pass in 1194 s on a loaded machine; top bench 22 of 22; coverage lines 99.83% branches 99.78%; mutants 26 of 30 and 18 of 20; partition bench 15 of 15; early sign-off of both levels
release1_bars,2026-12-21,af21d7c,cseq_chan,release bars,clean checkout on a new machine; make handoff at THREADS 8; signoff 1.6d --release into build/signoff/cseq_chan,128.7,0,9.1,0,0,26111,3936.3,SIGNOFF PASS (28 checks; record check equal to runs/signoff.csv); routed DEF equal to chan_route6
release1_bars,2026-12-21,af21d7c,cseq_top,release bars,same checkout; TOP_THREADS 4; signoff 1.6d --release into build/signoff/release_cseq_top,11.1,0,-262.2,0,0,56884,7645.0,"SIGNOFF FAIL (27 pass; failed only parasitics, slack and electrical: the three tool rows, which the release bars do not allow open); record check equal to runs/signoff.csv; PHY hold -262.2 ps SS, -190.3 TT, -146.3 FF; shift SS audit 58.8 of its 60 minutes"
fix_signoff1,2026-12-21,0c09b54,cseq_chan,make signoff,clean checkout; THREADS 8; SIGNOFF_FLAGS=--record; signoff 1.6d,99.3,0,10.4,0,0,26142,3928.6,SIGNOFF FAIL (26 pass): port_buffers on ch_rst_n; placement's repair buffer on the port was taken for a port buffer and removed by the tree stage's repair
fix_signoff1,2026-12-21,0c09b54,cseq_top,make signoff,same checkout; TOP_THREADS 4; stopped after the timing checks,,,-257.6,0,0,58542,7734.2,the three tool rows as in release1 (PHY hold -257.6 ps SS; -187.4 TT; -145.9 FF); flow's hold buffers 7.52%; run stopped to free the machine for fix_signoff2
fix_signoff2,2026-12-21,ee6b137,cseq_chan,make signoff,clean checkout; THREADS 8; SIGNOFF_FLAGS=--record; signoff 1.6d,67.6,0,9.0,0,0,26104,3921.0,SIGNOFF PASS (27 checks); mutants 28 of 30 and 19 of 20; utilization 60.21%; die 6761.5 um2; hold-buffer area 2.20%
fix_signoff2,2026-12-21,ee6b137,cseq_top,make signoff,same checkout; TOP_THREADS 4,35.1,0,-257.5,0,0,61044,7941.9,SIGNOFF FAIL (22 pass): shift SS audit timed out after 60 min (clocks; sdc; constrained; exceptions) and the three tool rows; mutants 26 of 30 and 18 of 20; flat timing pass (+34.8; +38.0 / +13.2 ps); own hold +38.1 / +13.2 ps; hold-buffer area 11.59% (miss); core_clk skew 141.9 ps (miss); idle power not measured; not released
ci_main1,2026-12-21,ee6b137,both,CI,.ci/run on a clean clone of the main line after release 1.0 with an empty HOME (code equal to the landing head; only documents; run records and the top sign-off patience differ),,,,,,,,pass in 1234 s; the top release run was ending beside it
ci_main2,2026-12-21,b09ed13,both,CI,.ci/run on a clean clone of the landing head with an empty HOME,,,,,,,,pass in 1206 s; top bench and mutants and the partition bench in parallel with the partition to placement
eco_patch1,2026-12-21,4c4e2f7 (before),cseq_chan,ECO patch,patch made on release 1.0's synthesized netlist; development build,23.6,0,16.1,0,0,,,1252 cells added and 392 removed; met timing in the flow; sign-off equiv failed (729 registers differ) and gate simulation failed with bad slot parity; not used
eco_patch2,2026-12-21,4c4e2f7 (before),cseq_chan,ECO patch,patch made on the netlist of release 1.0's routed partition; development build,22.3,0,16.8,0,0,,,1505 cells added and 455 removed; own simulation check passed on 5137 register inputs; sign-off equiv failed (913 registers differ); not used
eco_layout1,2026-12-21,4c4e2f7,cseq_chan,route + ECO,fixed netlist laid out again inside release 1.0's floorplan; development build,97.5,0,14.2,0,0,,,LEF equal to release 1.0's; sign-off equiv passed; its rtl check read release 1.0's RTL through a fault in the ECO copy's design files (32 col_queue_banks registers differ; fixed in c1ab5a2)
release11_try,2026-12-21,c1ab5a2,both,make signoff,clean checkout; stopped,,,,,,,,killed: out of memory (the top's tree stage and sign-off processes) with CI running beside it on the same machine
ci_eco1,2026-12-21,ae2614a,both,CI,.ci/run on a clean clone with an empty HOME,,,,,,,,pass in 1299 s; the ECO copy's bench checks and the ECO configurations' top bench (22 of 22) coverage mutants and partition bench (15 of 15)
release11,2026-12-21,2d79a81,cseq_chan,make signoff,clean checkout (first attempt on ae2614a stopped at the frozen check; layouts kept); THREADS 8; SIGNOFF_FLAGS=--record; signoff 1.6d,107.4,0,10.5,0,0,26208,3921.2,SIGNOFF PASS (28 checks; frozen outline pins and pin order pass; 1126 cells added 1029 removed 16831 resized 25082 moved); mutants 28 of 30 and 19 of 20; utilization 60.15%; die 6767.7 um2 as release 1.0; LEF equal to release 1.0's; hold-buffer area 2.19%
release11,2026-12-21,2d79a81,cseq_top,make signoff,same checkout; TOP_THREADS 4; 8_fix on release 1.0's 7_eco,11.1,0,-257.1,0,0,56892,7645.5,SIGNOFF OPEN (27 pass; open only on the three tool rows; PHY hold -257.1 SS -188.1 TT -146.7 FF; frozen pass with 8 cells added and none moved; goals 7 of 7; levels pass); mutants 26 of 30 and 18 of 20; flat timing pass (+3.6; +18.1 / +6.4; shift +36.9 / +9.1); hold-buffer area 7.49%; core_clk skew 106.0 ps (miss as release1); release 1.0's 7_eco.def rebuilt equal byte for byte; own hold +41.9 / +13.4 ps func and +40.6 / +13.4 ps shift; idle power 10.84% / 12.71% / 11.21% (block); make signoff took 7794 s and failed only on figures-clocks and the top not signed off
release11_bars,2026-12-22,2d79a81,cseq_chan,make release,same checkout as release11; signoff 1.6d,,,,,,,,SIGNOFF PASS under the release bars (29 checks; frozen 3 of 3; record 22 of 22); 1252 s
release11_bars,2026-12-22,2d79a81,cseq_top,make release,same checkout as release11; signoff 1.6d,,,,,,,,SIGNOFF FAIL under the release bars on the three tool rows alone (28 passed; failed parasitics slack electrical; frozen 6 of 6; goals 7 of 7; record 21 of 21); 4136 s; release 1.1 declared as a29f057
balance0,2026-12-22,(development),cseq_top,9_balance + 10_mend,window at the latest register; then target from the partitions' pins; development build,,,,,0,,,first form: all sinks 69.1 ps SS; second: target read 17 ps late (636.9 ps) and nothing resized (registers 72.6 ps); neither kept
balance1,2026-12-22,8dafbf5,cseq_top,9_balance + 10_mend,target 616.4 ps window 66 ps; TOP_THREADS 4; development build,12.3,0,-35.4,,0,57290,7678.2,our timer after 10_mend (hold -35.4 is cfg_clk_out in shift as in 7_eco); 2 buffers resized and 90 delay buffers; 330 hold misses mended; top sinks 58.0 ps SS 47.4 ps FF (152.1 and 90.0 at 8_fix); hold-buffer area 7.72%
release12_try,2026-12-22,8dafbf5 (checkout pulled to 5e3ed9a),cseq_chan,make signoff,clean checkout; THREADS 8; SIGNOFF_FLAGS=--record; signoff 1.6d,107.4,0,10.5,0,0,26208,3921.2,SIGNOFF PASS (28 checks) as release11
release12_try,2026-12-22,8dafbf5 (checkout pulled to 5e3ed9a),cseq_top,make signoff,same checkout; TOP_THREADS 4; 10_mend after 9_balance,23.0,0,-257.1,0,0,57290,,SIGNOFF OPEN (27 pass; open only on the three tool rows); frozen 4 of 4 against 8_fix (398 added 0 removed 1788 resized 65 moved); goals 5 of 5; figures-clocks PASS (top sinks 58.1 ps SS 48.0 ps FF); flat timing FAIL (shift FF hold -23.6 ps at scan_lockup_6_57 behind u_chan6); hold-buffer area 7.72%; not a release
balance2,2026-12-22,33968d1,cseq_top,9_balance + 10_mend,lockup latches behind the partitions on their partitions' core_clk pin nets; development build,15.5,0,-35.4,,0,57278,7682.3,our timer after 10_mend; 56 latches behind 7 buffers; 2 resized and 91 delay buffers; 324 hold misses mended; top sinks 58.0 ps SS 42.7 ps FF; flat timing on our extraction PASS (func setup +14.0 hold +36.3 / +6.1; shift hold +36.3 / +6.1)
ci_bal1,2026-12-22,22c7535,both,CI,.ci/run on a clean clone with an empty HOME,,,,,,,,pass in 1294 s with nothing else running (a first try beside the partition's sign-off of release12_try was killed by the machine's out-of-memory handler in its Verilator and Yosys steps)
release12,2026-12-22,e32040e,cseq_top,make signoff,clean checkout; TOP_THREADS 4; SIGNOFF_FLAGS=--record; signoff 1.6d,29.1,0,-257.1,0,0,57278,,SIGNOFF OPEN (27 pass; open only on the three tool rows); frozen 4 of 4 against 8_fix (386 added 0 removed 2009 resized 124 moved); goals 5 of 5; partition SIGNOFF PASS (28 checks); own checks see the run record
release12_rebuild,2026-12-22,5adc4bc,both,make signoff,clean checkout on a new machine; THREADS 8; TOP_THREADS 4; SIGNOFF_FLAGS=--record; signoff 1.6d,29.1,0,-257.1,0,0,57278,7682.3,partition SIGNOFF PASS (28 checks); top SIGNOFF OPEN on the three tool rows alone (tried again; still failing with the same figures); frozen against 8_fix 386 added 0 removed 2009 resized 124 moved as release12; scan shift and xcheck pass; FLAT TIMING PASS; CLOCKS PASS; top hold-buffer area 7.69%; stopped during the area checks at the session's landing time; make release not run
release12_final,2026-12-22,1e595c9,cseq_chan,make signoff,clean checkout on a new machine with an empty build folder; THREADS 8; SIGNOFF_FLAGS=--record; signoff 1.6d,107.4,0,10.5,0,0,26208,3921.2,SIGNOFF PASS (28 checks) as release11; mutants 28 of 30 and 19 of 20; hold-buffer area 2.19%; utilization 60.15%; runs/signoff.csv written equal to the committed file
release12_final,2026-12-22,1e595c9,cseq_top,make signoff,same checkout; TOP_THREADS 4; 9_balance and 10_mend on release 1.1's 8_fix,29.1,0,-257.1,0,0,57278,7682.3,SIGNOFF OPEN (27 pass; open only on the three tool rows; tried again with the same figures: PHY hold -257.1 SS -188.1 TT -146.7 FF); frozen 4 of 4 against 8_fix (386 added 0 removed 2009 resized 124 moved; 3228 nets rerouted); goals 5 of 5; mutants 26 of 30 and 18 of 20; scan shift and xcheck pass; FLAT TIMING PASS (+24.7; +32.8 / +5.7; shift +35.1 / +5.7); CLOCKS PASS (core_clk 58.0 ps SS 43.4 ps FF at the top's sinks and across levels); hold-buffer area 7.69%; SLVT 0%; idle power 10.84% / 12.86% / 11.24% (block); own hold +35.1 / +5.8 ps in both modes; make signoff took 4081 s and failed only on the top not signed off
release12_bars,2026-12-22,1e595c9,cseq_chan,make release,same checkout as release12_final; signoff 1.6d,,,,,,,,SIGNOFF PASS under the release bars (29 checks; record pass)
release12_bars,2026-12-22,1e595c9,cseq_top,make release,same checkout as release12_final; signoff 1.6d; started while the last own checks of make signoff (idle power and own hold) were ending and after both sign-off runs,,,,,,,,SIGNOFF FAIL under the release bars on the three tool rows alone (28 passed; failed parasitics slack electrical; frozen 4 of 4; goals 5 of 5; record 21 of 21); make release took 2174 s; release 1.2 declared
ci_rel12,2026-12-22,fc073ca,both,CI,.ci/run on a clean clone with an empty HOME,,,,,,,,pass in 884 s with nothing else running
spares_chan1,2026-12-22,5fd533a,cseq_chan,11_spares,28 clusters on a 4 by 7 grid over release 1.2's 10_eco; THREADS 8,97.5,0,10.5,,0,26684,3979.6,476 cells added (420 spares and 56 tie cells) on the sites of 661 fillers and decaps; farthest logic cell 15.9 um; router 111 violations to 0 in three rounds; no miss of any kind before or after; 60 nets of release 1.2 rerouted (2 clock leaves); figures from the flow's final reports
spares_top1,2026-12-22,5fd533a,cseq_top,11_spares,first run on release 1.2's 10_mend,,,,,,,,stopped before placing: no cell of u_regs (the database escapes the divider in the top's cell names)
spares_top2,2026-12-22,5fd533a,cseq_top,11_spares,54 grid clusters on 30 x 25 um squares and 3 configuration clusters of 6 flops and 6 AND-ORs; TOP_THREADS 4,91.1,0,-14.4,,0,58250,7805.0,972 cells added; superseded by spares_top3 (a load-enabled bit of the kit's QN-only scan flop takes an OR-AND-inverter); slack and hold by the stage's own timing with the scan constants held (sign-off's own hold of the same layout is met)
spares_top3,2026-12-22,c910659,cseq_top,11_spares,configuration clusters of 6 flops 6 OAI22 and 2 AO22; TOP_THREADS 4,91.1,0,-14.4,,0,58256,7806.0,978 cells added (864 spares and 114 tie cells) on the sites of 4480 fillers; farthest logic cell 28.7 um; misses unchanged by the stage's count (92 hold and 592 PHY inputs as on 10_mend); 351 nets of release 1.2 rerouted (5 clock leaves)
spares_trial,2026-12-22,c910659,both,make signoff,development build; THREADS 8; TOP_THREADS 4,,,,,,,,partition SIGNOFF PASS (29 checks); top sign-off killed by the out-of-memory handler at 296 s beside another sign-off run (lock size structure crossings placement design equiv frozen had passed); scan shift failed on 56 spare flops on no chain and the clock figures on 2520 unclocked spare flop pins; both checks set spares apart since (e8bcb71 bc6b7be)
release13,2026-12-22,5fa6292,cseq_chan,make signoff,clean checkout on an empty build folder; THREADS 8; SIGNOFF_FLAGS=--record; signoff 1.6d,107.4,0,10.5,0,0,26684,3979.6,SIGNOFF PASS (28 checks); frozen 7 of 7 against release 1.2's 10_eco (476 added 0 removed 0 resized 0 moved; 116 nets rerouted with the 56 new tie nets); goals 8 of 8; mutants 28 of 30 and 19 of 20; utilization 61.04%; hold-buffer area 2.16%; idle power 10.84%
release13,2026-12-22,5fa6292,cseq_top,make signoff,same checkout; TOP_THREADS 4; 11_spares on release 1.2's 10_mend,29.1,0,-257.1,0,0,58256,7806.0,SIGNOFF OPEN (27 pass; open only on the three tool rows; tried again with the same figures: PHY hold -257.1 SS -188.1 TT -146.7 FF); frozen 7 of 7 against 10_mend (978 added 0 removed 0 resized 0 moved; 464 nets rerouted with the 114 new tie nets); goals 8 of 8; mutants 27 of 30 and 18 of 20; every own check passes (see run record Spare cells on release 1.2's layouts)
release13_bars,2026-12-23,5fa6292,cseq_chan,make release,same checkout as release13; signoff 1.6d,,,,,,,,SIGNOFF PASS under the release bars (29 checks; frozen 7 of 7; goals 8 of 8; record 22 of 22)
release13_bars,2026-12-23,5fa6292,cseq_top,make release,same checkout as release13; signoff 1.6d; nothing else running,,,,,,,,SIGNOFF FAIL under the release bars on the three tool rows alone (28 passed; failed parasitics slack electrical; frozen 7 of 7; goals 8 of 8; record 21 of 21); make release fails while they stand
handoff13,2026-12-23,fcf6f95,both,make handoff,release13's checkout brought to fcf6f95 after make release,,,,,,,,hand-off set written again with the routed DEFs; MANIFEST.sha256 names fcf6f95 with no local changes; both GDS files have the checksums that release13's sign-off runs recorded
ci_rel13,2026-12-23,fcf6f95,both,CI,.ci/run on a clean clone with an empty HOME,,,,,,,,pass in 1015 s with nothing else running (bench-read-gate-check among the bench checks; top mutants pass in 781 s)
trial14,2026-12-23,87892e9 (before),both,10_spares,release 1.3's RTL through the new single chain (partition 1 to 11_spares; top 2 to 10_spares on release 1.3's partition views); THREADS 8; TOP_THREADS 4; development build,12.6,0,4.6,,0,62052,8118.6,our timer after 9_mend; the chain runs end to end; the top's 10_spares counts 156 hold misses of our timer as its 9_mend input did
r14_layout,2026-12-23,737d60d,both,10_spares,release 1.4's RTL (order by recorded write pointers; reset and crossing repairs); partition floorplan estimate with the spares' 58.3 um2 (56.6% without: the floorplan stopped); THREADS 8; TOP_THREADS 4; development build,-0.0,0,-35.5,,0,61514,8000.3,partition: floorplan 57.5%; final func SS +88.5 ps and FF hold +14.9 ps. top: global-route setup repair taken back by the tool (ended at -293 ps timed in full); 6063 hold buffers at global route; our timer after 9_mend setup -0.0 ps and hold -35.5 ps (cfg_clk_out in shift)
try_chan14,2026-12-23,737d60d,cseq_chan,signoff --only slack electrical,r14_layout's partition,105.5,0,7.3,,,,,PASS slack 36 of 36 and electrical 13 of 13; worst hold shift FF +7.3 ps at the event-count synchronizer (release13: +10.5 ps)
try_top14,2026-12-23,737d60d,cseq_top,signoff --only slack electrical,r14_layout's top,1.0,0,-265.3,,,,,OPEN only on the tool rows (PHY hold -265.3 SS -188.1 TT -148.8 FF; port buffers); worst setup a partition's scan_out into a lockup latch; make top-own-hold on it: own hold +32.2 / +4.3 ps (release13: +35.1 / +5.8); make figures-hold-area on the 10_spares DEF: top 11.19% against the limit of 10% (release13: 7.57%) and partition 2.18%
views10,2026-12-23,ebc3b64 (before),cseq_top,6_final,r14_layout's top RTL and flow with release 1.0's partition views in place of release 1.4's; TOP_THREADS 4; development build,77.7,0,-23.7,,0,58181,7721.9,diagnosis only: global-route setup repair kept (+8.3 ps); hold-buffer area at 6_final 8.93% against 10.57% with release 1.4's views (other paths 317.6 against 503.0 um2); the partition views alone move the top's hold repair
rel14_try,2026-12-23,a237785,both,make signoff,clean checkout; THREADS 8; TOP_THREADS 4; SIGNOFF_FLAGS=--record; signoff 1.6d,105.5,0,7.3,,,,,stopped during the top's sign-off. Layouts equal to r14_layout. Partition SIGNOFF FAIL (26 passed; failed gatesim): the bench judged phy_ref_mark at cycles 1 and 2 of power-up from random start states (seeds 2 and 3); fixed in the bench at b3d1230 (the channel reset now reaches the output registers at the second ch_clk edge); no whole sign-off ran after the fix
mut14,2026-12-23,c42e714,cseq_top,signoff --only mutants,the bench with read_after_write on every PC,,,,,,,PASS mutants: all 26 of 30 (86.7%); control passes; a first draw on the bench without the step (and with it on one PC) caught 25 of 30 and failed, as did CI on a clean clone of b3d1230 (ci14_try)
r14_layout,2026-12-23,a509de9,both,10_spares,the same commit rebuilt on a new machine; THREADS 8; TOP_THREADS 4; development build,36.5,0,-9.3,,0,61514,8000.3,equal to the earlier r14_layout (hold-buffer area 11.19%); rest 520.3 um2 of which 257.5 between the slot output registers and the tsv_slot ports; tsv_slot0[0] with five hold buffers and +100.3 ps of hold at FF
hold_x1,2026-12-23,a509de9 (changed),cseq_top,10_spares,no hold repair at the tree stage; TOP_THREADS 4; development build,18.2,0,-8.0,,0,63403,8168.8,diagnosis only: hold-buffer area 11.82%; global route then repaired hold alone
hold_x2,2026-12-23,a509de9 (changed),cseq_top,10_spares,no hold repair at the tree stage or at global route; TOP_THREADS 4; development build,8.3,0,-8.0,,0,59201,7846.0,diagnosis only: hold-buffer area 8.48%; the routed repair added 6868 hold buffers on the pre-balance tree
hold_x3,2026-12-23,a509de9 (changed),cseq_top,10_spares,hold repair in 9_mend only; TOP_THREADS 4; development build,8.3,0,-8.0,,0,54046,7506.2,diagnosis only: hold-buffer area 4.05%; our timer's figures on zero wires (see so_x3)
so_x3,2026-12-23,a509de9 (changed),cseq_top,signoff --only slack electrical,hold_x3's top,-5.0,,-12.8,,,,,FAIL slack: own hold misses at FF (54 func and 57 shift; worst -12.8 ps u_regs/event_in[61] to u_dist/bus_trfc[20] SI) and setup -5.0 ps at an SRAM input; our timer read the hold path +19.2 ps because extract_parasitics had not reached the timer
r15,2026-12-23,bb05a3f (margin 8),cseq_top,10_spares,hold repair in 9_mend only at 8 ps; every routed stage timed on its extraction read back; TOP_THREADS 4; development build,-0.0,0,-61.8,,0,58885,7843.4,hold-buffer area 6.40%; sign-off slack and electrical open only on the tool rows; own hold +35.7 / +3.4 ps (release13 +5.8 at FF)
r15_layout,2026-12-23,bb05a3f,cseq_top,10_spares,as r15 with the 12 ps margin; TOP_THREADS 4; development build,-0.0,0,-62.2,,0,59734,7901.6,hold-buffer area 7.09% (release13 7.57%); sign-off slack and electrical open only on the tool rows (PHY hold -265.3 SS -193.3 TT -148.8 FF); make top-own-hold +35.4 / +15.3 ps; our timer's one own miss is cfg_clk_out in shift
rel15,2026-12-23,d504996,both,make signoff,clean checkout; THREADS 8; TOP_THREADS 4; SIGNOFF_FLAGS=--record; signoff 1.6d,17.2,0,15.3,,,,,76 min; layouts equal to r15_layout; cseq_chan SIGNOFF PASS (27); cseq_top OPEN only on the three tool rows (26 passed); every own check passed but figures-clocks (top registers and SRAM clock pins 89.4 ps against 80; u_track14 and u_track15 late by 29 and 35 ps); hold area 2.18 / 7.09%; idle power 10.94 / 11.99 / 11.16%; setup and hold columns: the top's worst flop setup at SS and own hold at FF
r15_balance,2026-12-23,4713997,cseq_top,10_spares,SRAM clock pins padded once the registers' trees stop moving and up to the window's floor; TOP_THREADS 4; development build,17.9,0,14.7,,0,58951,7841.5,balance all sinks 73.5 ps (our timer); make figures-clocks on sign-off's extraction (so_bal) PASS at 76.2 ps; hold-buffer area 6.38%; own hold +41.1 / +14.7 ps; sign-off slack and electrical open only on the tool rows; worst flop setup +17.9 ps (u_sched1)
setup25,2026-12-23,4713997 (changed),cseq_top,10_spares,the routed repair at a 25 ps setup margin (tools/routed_repair.tcl); TOP_THREADS 4; development build,31.1,0,14.7,,0,58916,7839.6,trial for the next layout; not committed: routed repair +28.0 ps at 5_route; sign-off slack (so_x2s) open only on the PHY-hold tool row; worst flop setup +31.1 ps (release13 +29.1); own hold +41.1 / +14.7 ps; hold-buffer area 6.32%; balance all sinks 73.3 ps; figures-clocks not run
rel15b,2026-12-23,4713997,both,make signoff,clean checkout; THREADS 8; TOP_THREADS 4; SIGNOFF_FLAGS=--record; signoff 1.6d,17.9,0,14.7,,,58951,7841.5,75 min; layouts equal to r15_balance; cseq_chan SIGNOFF PASS (27; setup +105.5 ps; hold +7.3 ps); cseq_top OPEN only on the three tool rows (26 passed; PHY hold -265.3 SS -193.3 TT -148.8 FF); every own check passes: flat timing (func hold +24.3 / +3.2; shift hold +40.6 / +14.5 ps); clocks 76.2 ps; own hold +41.1 / +14.7 ps; hold area 2.18 / 6.38%; idle 10.94 / 12.03 / 11.17%; partition utilization 58.18%; make signoff fails only on the top's open verdict; setup and hold columns: the top's worst flop setup at SS and own hold at FF
ci15,2026-12-23,d4ce070,both,CI,.ci/run on a clean clone with an empty HOME,,,,,,,,pass in 1111 s with nothing else running (top mutants pass in 820 s)
r16,2026-12-24,39651a3,both,7_eco,mark toggle RTL; partition ECO in both modes on extracted wires; routed repair at 25 ps setup margin; THREADS 8; TOP_THREADS 4; development build,24.1,0,,,0,,,top 7_eco stopped on new setup misses 0 -> 2 (u_sched1 head_spaced[3] to in_spaced[22] -5.3 ps) after the slew repair's buffers; partition 10_eco added 148 hold buffers; partition sign-off slack (so_r16c) setup +72.4 hold +14.3 ps; top placed against the partition's earlier views (stale stamp)
r16b,2026-12-24,6561753,cseq_top,10_spares,second setup round in the ECO stages; development build,14.1,0,-27.2,,0,55983,7615.3,7_eco +3.1 ps; balance all sinks 65.8 ps; sign-off slack (so_r16t) open only on the tool rows; worst flop setup +23.9 ps; own hold +42.2 / +15.4 ps; stale placement
r16c,2026-12-24,6561753 (changed),cseq_top,10_spares,25 ps in the setup rounds that run on misses; development build,13.3,0,-27.2,,0,55957,7613.5,7_eco +23.9 ps; balance all sinks 65.2 ps; stale placement
r16d,2026-12-24,6561753 (changed),cseq_top,10_spares,setup repaired to 25 ps wherever the worst path is under it; development build,27.4,0,-27.2,,0,57669,7727.9,balance padded the SRAM pins in its last round: registers 584.2 to 696.3 ps; all sinks 121.8 ps; hold-buffer area 6.64%; stale placement
r16e,2026-12-24,317b4d2,cseq_top,10_spares,balance up to six rounds; development build,27.0,0,-27.0,,0,56060,7619.7,balance all sinks 64.3 ps; stale placement
rel16,2026-12-24,317b4d2,both,make signoff,clean checkout; THREADS 8; TOP_THREADS 4; SIGNOFF_FLAGS=--record; signoff 1.6d,40.5,0,15.5,,,56149,7626.1,58 min; cseq_chan SIGNOFF PASS (27); cseq_top OPEN only on the three tool rows (26 passed); every own check passes; clocks 77.7 ps (u_track3's SRAM pin 49 ps behind its registers); flat func setup +27.7 hold +32.7 / +6.8; shift hold +39.3 / +14.3 ps; own hold +42.2 / +15.5 ps; partition hold-buffer area 2.51%; setup and hold columns: the top's worst flop setup at SS and own hold at FF
r17,2026-12-24,4313a13,cseq_top,10_spares,SRAM pins padded no further than the window's centre; stamps list the partition's views; development build,20.2,0,-29.5,,0,56101,7622.7,placement equal to rel16's; balance all sinks 71.2 ps (our timer); sign-off slack (so_r17t) open only on the tool rows; worst flop setup +40.2 ps; own hold +42.2 / +15.5 ps; make figures-clocks on so_r17t 70.6 ps
rel17,2026-12-24,4313a13,both,make signoff,clean checkout; THREADS 8; TOP_THREADS 4; SIGNOFF_FLAGS=--record; signoff 1.6d,40.2,0,15.5,,,56101,7622.7,62 min; layouts equal to r17 by DEF checksum; cseq_chan SIGNOFF PASS (27; setup +72.4 hold +14.3 ps); cseq_top OPEN only on the three tool rows (26 passed; PHY hold -259.1 SS -190.7 TT -148.2 FF); every own check passes: flat func setup +30.8 hold +32.6 / +6.8; shift hold +39.3 / +14.3 ps; clocks 70.6 / 51.3 ps; own hold +42.2 / +15.5 ps; hold area 2.51 / 5.34%; idle 10.63 / 12.90 / 11.11%; utilization 58.12%; mutants chan 26/30 18/20 top 26/30 16/20; setup and hold columns: the top's worst flop setup at SS and own hold at FF
rel17_bars,2026-12-24,4313a13,both,make release,same checkout as rel17; signoff 1.6d,,,,,,,,cseq_chan SIGNOFF PASS (28); cseq_top killed by the kernel for memory inside make release and again with coverage and gatesim in error (cc1plus killed) beside other simulations; third run alone: SIGNOFF FAIL only on parasitics slack electrical (the three tool rows; 27 passed)
ci17,2026-12-24,3cc78bc,both,CI,.ci/run on a clean clone with an empty HOME,,,,,,,,pass in 1074 s with nothing else running; top mutants on the bench with precharge_wait and row_past_read: 26 of 30 and 18 of 20 (the tRTP and write-recovery control survivors of rel17 caught)
r18a,2026-12-24,2357956,cseq_chan,11_spares,hold repair may use HB1xp67 to HB4xp67 in every stage; development build,72.5,0,14.2,,0,25076,3748.2,838 hold buffers (580 HB1 107 HB3 83 HB4 62 HB2 6 BUFx2) against rel17's 1105 BUFx2 and BUFx4; hold-buffer area 1.51% (rel17 2.51%); utilization 57.52%; sign-off slack and electrical pass
r18b,2026-12-24,b5d05ea,cseq_top,10_spares,balance takes out late delay buffers and sizes cfg_clk leaves one at a time; window 52 ps on rel17's partition and 7_eco; development build (uncommitted),36.7,0,-259.1,,0,,,15 delay buffers taken out; balance registers 590.6 to 643.7 ps; make figures-clocks top sinks 52.3 / 48.0 ps across levels 55.7 / 48.0 ps cfg_clk 4.6 / 6.2 ps (SS / FF)
r18c,2026-12-24,b5d05ea,cseq_top,8_balance,r18a's partition; top placed again; window 44 ps; stages over 33 ps resized; development build (uncommitted),,,,,0,,,109 buffers resized; not converged after six rounds (registers 595.3 to 650.6 ps); not judged
r18d,2026-12-24,b5d05ea,cseq_top,10_spares,as r18c with the 45 ps resize and up to ten rounds; development build (uncommitted),34.9,0,-258.2,,0,,,partitions' registers 625.7 to 657.2 ps at SS; make figures-clocks top sinks 51.2 / 45.7 ps across levels 62.4 / 45.7 ps cfg_clk 2.9 / 3.5 ps; own hold shift SS +33.5 ps
r18e,2026-12-24,b5d05ea,cseq_top,8_balance,as r18d with a trial of each late buffer's next size kept where the estimate gained 1 ps; development build (uncommitted),,,,,0,,,a subtree routed at 682.8 ps against 647.0 ps in r18d; not judged; step dropped
r18f,2026-12-24,b5d05ea,cseq_top,10_spares,as r18d with target 627.2 ps; development build (uncommitted),35.5,0,-258.2,,0,,,make figures-clocks top sinks 51.0 / 43.2 ps across levels 52.8 / 43.2 ps cfg_clk 4.2 / 4.7 ps; hold area 1.51 / 6.74%; idle 10.65 / 12.45 / 11.04%; own hold func +40.4 / +14.6 shift +28.3 / +14.6 ps
r18g,2026-12-24,9da3cf1,cseq_top,10_spares,target 629.2 ps window 40 ps; cfg_clk leaves also sized in pairs; development build,30.9,0,-258.2,,0,,,make figures-clocks top sinks 48.8 / 41.2 ps across levels 49.4 / 41.2 ps cfg_clk 3.3 / 3.9 ps; hold area 1.51 / 6.59%; idle 10.65 / 12.44 / 11.04%; own hold func +37.1 / +12.4 shift +27.1 / +12.4 ps; rebuilt at 9da3cf1 equal by DEF checksum
rel18,2026-12-24,9da3cf1,both,make signoff,clean checkout; THREADS 8; TOP_THREADS 4; SIGNOFF_FLAGS=--record; signoff 1.6d,44.0,0,12.4,,,57727,7736.4,56 min; layouts equal to r18a and r18g by DEF checksum; cseq_chan SIGNOFF PASS (27; setup +72.5 hold +14.2 ps); cseq_top OPEN only on the three tool rows (26 passed; PHY hold -258.2 SS -189.0 TT -147.8 FF); every own check passes: flat func setup +27.3 hold +37.1 / +12.3; shift hold +37.1 / +12.4 ps; clocks 49.4 / 41.2 ps; cfg_clk 3.3 ps; own hold func +37.1 / +12.4 shift +27.1 / +12.4 ps; hold area 1.51 / 6.59%; idle 10.65 / 12.44 / 11.04%; utilization 57.52%; mutants chan 29/30 19/20 top 26/30 18/20; setup and hold columns: the top's worst flop setup at SS and own hold at FF
rel18_bars,2026-12-24,9da3cf1,both,make release,same checkout as rel18 with nothing else running; signoff 1.6d,,,,,,,,37 min; cseq_chan SIGNOFF PASS (28); cseq_top SIGNOFF FAIL only on parasitics slack electrical (the three tool rows; 27 passed)
ci18,2026-12-24,1f64229,both,CI,.ci/run on a clean clone with an empty HOME,,,,,,,,pass in 1201 s with nothing else running
depth12,2026-12-25,eb57614,both,bench,make bench-depth-check on a clean checkout; QUEUE_DEPTH 12 on all eight partitions; 4 threads,,,,,,,,25.7 s; the twelve runs pass on the RTL and errors finds 12 words in both queues; workload fails on the copy whose pointer decode ORs GRAY_ZERO (11 of 12 runs fail on it by hand; at depth 8 it passes errors and workload)
ci37,2026-12-25,eb57614,both,CI,.ci/run on a clean clone with an empty HOME,,,,,,,,pass in 1081 s with nothing else running (bench-depth-check among the bench checks)
