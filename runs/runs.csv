run,commit,stage,lanes,cells,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,area_um2,note
S1,before 6b4668a,synthesis,4,81363,2,0,,,,39149.6,first synthesis; layout estimate of the synthesis tool
S2,7a9fdb8,synthesis,3,63876,2,0,,,,29838.4,LANES set to 3; layout estimate of the synthesis tool
P1,before 7a9fdb8,global placement,3,70341,-99.6,,-12.4,28,,62019.8,scan_en at 500 ps in the flow constraints; func +29.0 ps
P2,7a9fdb8,global placement,3,70309,61.1,0,-10.5,33,,62019.8,scan_en at 0 ps in the flow constraints
F1,9e59120,bench coverage mutants,3,,,,,,,,sign-off function checks pass; 845 symbols per 1000 cycles per lane
C1,be4f7fe parent,clock tree,3,,14.9,0,10.0,,,,5651 hold cells; skew 38.4 ps
G1,be4f7fe parent,global route,3,,34.1,0,10.0,51,,,track reserve 0.25; hot spots at output-buffer pin corners
G2,be4f7fe parent,global route,3,,30.8,0,10.0,8,,,reserve 0.15 on M5 to M7
G3,be4f7fe parent,global route,3,,27.5,0,10.0,1,,,M2 0.25 M3 0.20 M4 to M7 0.10
R1,be4f7fe parent,detailed route,3,,,,,,8,,spacing between SRAMs of neighbouring lanes 14 nm apart
P3,be4f7fe,global placement,3,,53.8,0,-5.9,42,,62019.8,one grid step between lane columns
C2,be4f7fe,clock tree,3,,13.5,0,10.0,,,,5466 hold cells; skew 32.9 ps
G4,be4f7fe,global route,3,77576,51.1,0,9.9,1,,,
F2,be4f7fe,final,3,77576,58.2,0,7.4,,0,62019.8,extracted; skew 43.8 ps
SO1,be4f7fe,sign-off,3,77576,66.0,0,5.6,,0,,SIGNOFF FAIL: gatesim clocks electrical record (structure allowed since)
S3,f76ec6c,synthesis,3,64235,2,0,,,,29858.4,RTL of ff33137; layout estimate of the synthesis tool
C3,before 7de517f,clock tree,3,,5.8,0,10.0,,,,SRAM clock buffer after the leaf; 9470 plain hold buffers
F3,before 7de517f,final,3,82044,32.4,0,0.7,1,0,62622.8,SRAM clock buffer after the leaf
C4,7de517f,clock tree,3,,24.4,0,10.0,,,,SRAM clock buffer beside the leaf driver; 3269 HB delay cells
G5,7de517f,global route,3,75778,39.4,0,10.0,1,,,
F4,7de517f,final,3,75778,48.2,0,8.3,1,0,62622.8,extracted; skew 27.2 ps; same DEF at f76ec6c
B1,90cb81c,bench throughput,3,,,,,,,,workload 845 and mixed 519 symbols per 1000 cycles per lane (RTL ff33137)
B2,811caa8,bench throughput,3,,,,,,,,workload 865 and mixed 716 symbols per 1000 cycles per lane (two pages an output buffer)
S4,811caa8,synthesis,3,64775,1,0,,,,29953.7,two pages an output buffer; 13647 registers
C5,811caa8,clock tree,3,,7.3,0,9.7,,,,3112 HB delay cells; skew 12.3 ps
G6,811caa8,global route,3,76115,46.7,0,9.9,3,,,
F5,811caa8,final,3,76115,50.5,0,5.7,3,0,62734.1,extracted; skew 24.6 ps; frozen RTL
RB1,fbb3588,final,3,76991,22.5,0,2.5,1,0,55632.2,revision B outline trial: core 273.996 x 203.040 um at 56.2%; skew 29.4 ps; 686 west and east pins in place and 155 north pins moved down only
SO3,fbb3588,sign-off,3,76115,68.3,0,3.8,,0,62734.1,SIGNOFF PASS: 28 passed; lock compared; recorded in runs/signoff.csv
F5R,1a667eb,final,3,76115,50.5,0,5.7,3,0,62734.1,F5 rebuilt on a new machine from committed files: the same figures as F5
F6,2af4e2a,final,3,76656,23.3,0,6.3,2,0,62734.1,repair keeps the netlist's logic (no rebuilt cones or pin swaps); skew 24.4 ps; outline record written
RB2,2af4e2a,final,3,78310,45.1,0,2.6,2,0,55632.1,revision B from F6's scan netlist: core 273.996 x 203.040 um (94 rows at 56% of F6's recorded cell area); skew 30.6 ps; frozen logic and pin order pass; 259 west and 427 east pins in place and 153 north pins moved down 25.92 um
T1,8a11d93,bench,3,,,,,,,,mixed run with the lane cycle account: window 13427 cycles; 716.6 measured; best schedule 746.9
K1,8a11d93,bench,3,,,,,,,,ring run with a 5 ns core-clock step: the ring-node mutant that loads a dropped clear's mask fails it; the unchanged RTL passes 12 of 12; coverage 99.7% and 99.1%; mutants 93.3% and 80%
SQ1,2af4e2a,sign-off --only,3,76656,38.4,0,4.2,,,62734.1,"F6: slack 42 of 42, electrical, placement, macros, grid and routing pass"
SQ2,2af4e2a,sign-off --only,3,78310,56.0,0,9.3,,,55632.1,"RB2: frozen (logic, pin order), slack 42 of 42, electrical, placement, macros, grid and routing pass"
V1,f4ea116,views,3,,,,,,,,"hand-off views of F6 and RB2 (make views): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of func and shift written by the timer and read alone again; LEF pins of RB2 against F6 pass"
SO4,fcf596e,sign-off,3,76656,38.4,0,4.2,,0,62734.1,make signoff from a clean checkout: edec SIGNOFF PASS (28 passed) on F6; own checks pass but mixed throughput (pending); recorded in runs/signoff.csv
SO4B,fcf596e,sign-off,3,78310,56.0,0,9.3,,0,55632.1,same run: edec_revb SIGNOFF FAIL on ir (VDD 2.09%; 28 passed) on RB2; own checks and pin comparison pass
RB3,a797ee5,final,3,78527,45.6,0,9.3,2,0,55632.1,"revision B with M8 straps at 12.5 um; skew 29.6 ps; own checks pass (placed 57.4%, skew 31.4 ps at FF, SLVT 4.15%, idle 12.7%, four-state, scan, pins)"
V2,05bc61c,views,3,,,,,,,,"hand-off views of F6 and RB3 (make views): SDC read alone again in both timers, LEF pins of RB3 against F6 pass; insertion delay of each corner"
D2,2af4e2a,sign-off --only drc,3,,,,,,0,,DRC with seed 2 on F6 (135 of 672 windows) and RB2 (118 of 588): clean
D3,2af4e2a,sign-off --only drc,3,,,,,,0,,DRC with seed 3 on F6 and RB2: clean; with SO4 259 of 672 windows of F6 and 233 of 588 of RB2 drawn
SO5,a797ee5,sign-off,3,78527,51.7,0,9.3,,0,55632.1,edec_revb SIGNOFF PASS (29 passed) on RB3: VDD drop 1.78% (12.5 mV); recorded in runs/signoff.csv
SO6,36412be,sign-off --release,3,76656,38.4,0,4.2,,0,62734.1,release 1.0: make signoff from a clean checkout with the release bars; edec SIGNOFF PASS (29 passed) on F6 rebuilt; record check equal to runs/signoff.csv; own checks pass but mixed throughput (pending)
SO6B,36412be,sign-off --release,3,78527,51.7,0,9.3,,0,55632.1,same run: edec_revb SIGNOFF PASS (30 passed) on RB3 rebuilt; own checks and pin comparison pass
D4,36412be,sign-off --only drc,3,,,,,,0,,DRC with seeds 2 to 5 on RB3: clean; with SO6 308 of 588 windows drawn (scripts/drc_windows.py of 31af9e3)
V3,36412be,views,3,,,,,,,,make views in the clone of SO6: both revisions' views pass their checks; LEF and Liberty and SDC and netlist and SPEF byte for byte V2's
SP1,before e726f29,final,3,77730,54.8,0,-2.0,1,0,62734.1,"first spare islands (96 of 13 cells); the spare check found every spare flip-flop's clock pin on no net; flow report hold -2.0 ps at FF on a table bank's write data"
SP2,before e726f29,final,3,86169,51.1,0,8.1,,0,62734.1,"SP1 with HOLD_SLACK_MARGIN 20 ps: hold buffers 3,114 to 12,002; not kept"
SP3,before e726f29,final,3,78206,30.4,0,5.2,4,0,62734.1,"spare flip-flops clocked; sign-off timing group passes every slack item; parasitics fail on 192 tie nets that carried their tie cells' names, and the logic group stops on the same names"
SPB1,before e726f29,final,3,79994,25.7,0,10.0,0,0,55632.1,"revision B from SP1's netlist: 96 islands on rows 17.28 um apart; farthest placed cell 23.1 um from an island"
SPB2,before e726f29,final,3,80041,42.4,0,10.2,1,0,55632.1,revision B from SP3's netlist
F7,e726f29,final,3,78206,30.4,0,5.2,4,0,62734.1,"revision A with 96 spare islands (1,248 cells); own checks pass (placed 51.0%, skew 34.6 ps at FF, SLVT 2.88%, idle 14.8%, four-state, scan, spares within 21.8 um)"
RB4,e726f29,final,3,80041,42.4,0,10.2,1,0,55632.1,"revision B from F7's scan netlist; own checks pass (placed 57.6%, skew 32.3 ps at SS, SLVT 6.28%, idle 14.4%, four-state, scan, spares within 21.0 um, 259 west and 427 east pins in place and 153 north moved down)"
R7,ca440a3,"sign-off --only logic,layout,timing,decks,project,gatesim --record",3,78206,42.8,0,2.1,,0,62734.1,"edec on F7: every check passes but goals, which has no bench figure with the function group left out; 14 figures written to runs/signoff.csv"
R7B,ca440a3,"sign-off --only logic,layout,timing,decks,project,gatesim --record",3,80041,52.2,0,9.2,,0,55632.1,"edec_revb on RB4: every check passes but goals (same cause); frozen logic and pin order pass; 13 figures written to runs/signoff.csv"
P10,36412be,placement,3,,,,,,,62734.1,"release 1.0 rebuilt from a clone of its commit through synthesis and placement (4 threads): placed DEF byte for byte that of F6"
V4,a206cac,views,3,,,,,,,,"hand-off views of F7 and RB4 (make views): both levels pass; with the check of b119ec5 revision A failed, as OpenSTA reads mode shift with 18 ps more hold slack than the writing session, since it leaves gated registers untimed there; pin tables of the integration notes unchanged"
D5,b119ec5,sign-off --only drc,3,,,,,,0,,"DRC with seeds 2 and 3 on F7 and RB4: clean; with SO7 262 of 672 windows of F7 (72.7% of the signal wire) and 240 of 588 of RB4 (68.0%) drawn"
SO7,b119ec5,sign-off --release,3,78206,42.8,0,2.1,4,0,62734.1,"release 1.1: make signoff from a clean checkout with the release bars (172 minutes); edec SIGNOFF PASS (29 passed) on F7 rebuilt byte for byte; record check equal to runs/signoff.csv; own checks pass but mixed throughput (pending)"
SO7B,b119ec5,sign-off --release,3,80041,52.2,0,9.2,1,0,55632.1,"same run: edec_revb SIGNOFF PASS (30 passed) on RB4 rebuilt byte for byte; frozen logic and pin order, own checks, spares and pin comparison pass"
ET1,before 3b00099,eco,3,,,,,,,,"first ECO 1 try on F7 and RB4, spares nearest the midpoint of gate and inverter: A 12 nets rerouted with spare_64_xor2_0 27.8 um from lane 1's register; B 13 nets, a neighbour's jog moved from M4 to M2"
ET2,before 3b00099,eco,3,,,,,,,,"ECO 1 on RB4 with every other routed net held as a special wire for the routing run: 882683 router violations left; dropped"
EA1,3b00099,eco,3,78206,42.8,0,2.1,,0,62734.1,"ECO 1 on F7: spares nearest the register (79, 73, 75); 12 nets rerouted, 13 masks (M1 to M7, V1 to V6); cells, pins and supply nets equal to F7"
EB1,3b00099,eco,3,80041,52.2,0,9.2,,0,55632.1,"ECO 1 on RB4: spares 88, 72, 84; 12 nets rerouted, 11 masks (M1 to M6, V1 to V5)"
W2,4bd717c,sign-off --only frozen equiv,3,,,,,,,,"edec_eco1 on EA1 and edec_revb_eco1 on EB1: frozen (base layers, pins, outline, pin order) and equiv against the patched RTL's netlist pass"
B8,da851e9,bench,3,,,,,,,,"patched bench: 12 of 12 runs pass on the patched RTL in the simulator and Verilator (12.2 s); every run fails on release 1.1's RTL; shortest interval 7 cycles on lanes 0 and 1, 10 on lane 2"
R8,7372258,sign-off --record,3,78206,42.8,0,2.1,,0,62734.1,"edec_eco1 on EA1 with the first bench patch: 28 passed; coverage fails (run malformed stalls in the coverage build); frozen, equiv, goals (0 cells changed, 12 nets) pass; DRC on 135 of 672 windows clean"
R8B,7372258,sign-off --record,3,80041,52.2,0,9.2,,0,55632.1,"edec_revb_eco1 on EB1, same bench: 28 passed; coverage fails the same way; frozen, equiv, goals pass; DRC on 118 of 588 windows clean"
R8C,da851e9,"sign-off --only lock,design,bench,coverage --record",3,,,,,,,,"both ECO levels with the second bench patch: bench passes and its figures are recorded; coverage still fails on run malformed in the coverage build"
C1,70da483,signoff_all --only lock,3,,,,,,,,"the driver of make signoff with every sign-off run cut to its lock check, both chains side by side (59 minutes): every own check passes on F7, RB4, EA1 and EB1 but the mixed throughput (open)"
V5,70da483,views,3,,,,,,,,"hand-off views of EA1 and EB1 (make views): both pass their checks, the SDC of both modes read alone again; LEF of each byte for byte release 1.1's (V4); pins of EB1 against EA1 pass"
R9,70da483,sign-off --record,3,78206,42.8,0,2.1,,0,62734.1,"edec_eco1 on EA1 with the third bench patch: SIGNOFF PASS, 29 passed (coverage 99.7% and 99.1%, mutants 93.3% and 80%, the same six survivors); frozen, equiv, goals pass; figures recorded"
R9B,70da483,sign-off --record,3,80041,52.2,0,9.2,,0,55632.1,"edec_revb_eco1 on EB1, same bench: SIGNOFF PASS, 29 passed; frozen with pin order, equiv, goals pass; figures recorded"
DW1,8f93bcd,sign-off --only drc (stopped),3,,,,,,,,"seeds 2 to 9 on edec_eco1 and edec_revb_eco1, each stopped once its window clips were written and before the deck ran: with seed 1 the draws reach 19 of the 30 windows of EA1 and 17 of the 22 of EB1 that hold the ECO's wire; nothing checked (runs/E1_eco1.rst, section 6)"
ED1,9144ff5,own check eco-check-drc,3,,,,,,0,,"router's rule check over the whole die of EA1 and EB1: 0 markers on each; its self-test (a spare in use moved four sites east) 7 and 5 markers, all on rerouted nets"
SO8,759d540,sign-off --release,3,78206,42.8,0,2.1,,0,62734.1,"release 1.2: make signoff from a clean checkout with the release bars, two chains side by side (196 minutes); edec SIGNOFF PASS (29 passed) on F7 rebuilt byte for byte; record check equal to runs/signoff.csv; own checks pass but mixed throughput (pending)"
SO8B,759d540,sign-off --release,3,80041,52.2,0,9.2,,0,55632.1,"same run: edec_revb SIGNOFF PASS (30 passed) on RB4 rebuilt byte for byte; frozen logic and pin order, own checks, spares and pin comparison pass"
SO8C,759d540,sign-off --release,3,78206,42.8,0,2.1,,0,62734.1,"same run: edec_eco1 SIGNOFF PASS (30 passed) on EA1 rebuilt byte for byte from F7 by the ECO stage; frozen, goals, equiv and record pass; ECO own checks pass (3 spares in use)"
SO8D,759d540,sign-off --release,3,80041,52.2,0,9.2,,0,55632.1,"same run: edec_revb_eco1 SIGNOFF PASS (30 passed) on EB1 rebuilt byte for byte from RB4; frozen with pin order, goals, equiv and record pass; ECO own checks and pins against EA1 pass"
SO9,9e44578,sign-off --release,3,78206,42.8,0,2.1,,0,62734.1,"make signoff from a clean checkout on a replaced machine, sign-off command 1.6d, two chains side by side (133 minutes); edec SIGNOFF PASS (29 passed), record check equal to runs/signoff.csv, every figure equal to SO8's (runs/SO9_repeat.rst)"
SO9B,9e44578,sign-off --release,3,80041,52.2,0,9.2,,0,55632.1,"same run: edec_revb SIGNOFF PASS (30 passed); own checks and pins against revision A pass"
SO9C,9e44578,sign-off --release,3,78206,42.8,0,2.1,,0,62734.1,"same run: edec_eco1 SIGNOFF PASS (30 passed); ECO own checks pass, the router's rule check 0 markers; drc draw holds 6 of the 30 windows with ECO wire, as in SO8"
SO9D,9e44578,sign-off --release,3,80041,52.2,0,9.2,,0,55632.1,"same run: edec_revb_eco1 SIGNOFF PASS (30 passed); ECO own checks pass, the router's rule check 0 markers, pins against EA1 pass; drc draw holds 2 of the 22 windows with ECO wire, as in SO8"
DW2,9e44578,sign-off --only drc (stopped),3,,,,,,,,"sign-off command 1.6d: seeds 4, 6, 8 and 10 to 35 on edec_eco1 and 2, 3, 6, 9 and 10 to 35 on edec_revb_eco1, each stopped once its window clips were written: draws of seeds 2 to 9 equal DW1's; with seeds 1 to 35, 24 of the 30 ECO windows of EA1 and 19 of the 22 of EB1 are drawn; nothing checked (runs/E1_eco1.rst, section 6)"
DS1,9e44578,sign-off --only drc,3,,,,,,0,,"drc alone, seed 3 on edec_eco1 and seed 5 on edec_revb_eco1, 7 threads each: PASS; with SO9's draw 12 of 30 and 9 of 22 ECO windows checked"
DS2,9e44578,sign-off --only drc,3,,,,,,0,,"drc alone, seeds 8, 11, 12, 18, 19 on edec_eco1 and 2, 9, 13, 15, 26 on edec_revb_eco1, 5 or 7 threads, two or three side by side: every run PASS; with SO9 and DS1, 24 of 30 and 19 of 22 ECO windows checked (runs/drc_eco_windows/)"
DC1,4ed07fb,sign-off --only drc,3,,,,,,0,,"drc alone on EA1 (SO9's build), seeds 3, 8, 11, 12, 18, 19 (those of DS1 and DS2, run again for their clips) and 36 to 44, 4 or 5 threads, three or four side by side: all 15 PASS; with SO9C's draw 425 of 672 windows (93.73% of the signal wire) checked; of the 30 ECO windows still 24 (runs/DC1_drc_seeds.rst)"
DC1B,4ed07fb,sign-off --only drc,3,,,,,,0,,"drc alone on EB1, seeds 2, 5, 9, 13, 15, 26 and 36 to 44: all 15 PASS; with SO9D's draw 402 of 588 windows (94.63% of the signal wire) checked; of the 22 ECO windows still 19"
RB10,ac1ba64,layout,3,78206,,,,,,,"base and ECO 1 layouts of both revisions rebuilt on a replaced machine with an empty build folder: EA1 and EB1 final DEFs byte for byte SO9's"
EA2,ca20b72,eco,3,78206,42.8,0,2.0,,0,62734.1,"ECO 2 on EA1: nine spare gates (islands 18, 12, 06) and one pin moved; 27 nets rerouted, 13 masks (M1 to M7, V1 to V6); cells, pins and supply nets equal to EA1; router markers 0 (runs/E2_eco2.rst)"
EB2,ca20b72,eco,3,80041,52.2,0,9.2,,0,55632.1,"ECO 2 on EB1: nine spare gates (islands 12, 18, 06) and one pin moved; 28 nets rerouted, 13 masks (M1 to M7, V1 to V6)"
B10,ddf3d42,bench,3,,,,,,,,"patched bench of ECO 2: all 12 runs pass on the patched RTL; ring fails on release 1.2's RTL (held read 0 with not_ready clear at ring edge +3), malformed and overlap fail (four-stream page of L 0 sent as valid, held page overwritten); sign-off bench check 16 of 16 in 938 s"
W4,ca20b72,sign-off --only equiv frozen goals,3,,,,,,,,"edec_eco2 on EA2 and edec_revb_eco2 on EB2: equiv against the patched RTL's netlist (120 s) and frozen against ECO 1's final DEFs pass; cells added, removed, moved, resized 0; nets rerouted 27 and 28"
W5,ca20b72,sign-off --only slack electrical clocks,3,,42.8,0,2.0,,,,"EA2: setup +42.8 ps at SS, hold +2.03 ps at FF (EA1 +2.07); EB2: +52.2 and +9.2 ps; skew 31.7 and 29.8 ps; all pass"
EC2,ca20b72,own checks,3,,,,,,0,,"make eco-check-* ECO_NUMBER=2 on EA2 and EB2: floorplan, skew, SLVT, four states, scan, spares (12 in use as both edit records list) and the router's rule check (0 markers) pass; spare self-test 4 of 4 on EA2"
DR2,b1374a2,sign-off --only drc,3,,,,,,0,,"default draw on EA2 (DR2B: EB2): both PASS, 135 of 672 and 118 of 588 windows; of the windows with ECO 2's rerouted wire 8 of 21 and 11 of 27 drawn"
V6,b1374a2,views,3,,,,,,,,"make views of EA2 and EB2: every view check passes; pins of EB2 against EA2 pass"
R10,ddf3d42,sign-off --only --record,3,78206,42.8,0,2.0,,,,"edec_eco2 on EA2 with bench, size, placement, structure, slack, power, routing, exceptions, constrained, sdc, goals and --record: 23 figures written to runs/signoff.csv (R10B: edec_revb_eco2 on EB2, 22 figures); every check that ran passed but goals, which lacked nets_rerouted from the frozen check that was not run"
SO10,0020acd,sign-off --release,3,78206,42.8,0,2.0,,0,62734.1,"release 1.3: make signoff from a clean checkout, all six layouts built, the ECO 2 levels signed off, two chains side by side (84 minutes); edec_eco2 SIGNOFF PASS (30 passed), record check equal to runs/signoff.csv; base and ECO 1 final DEFs byte for byte SO9's; own checks pass but mixed throughput (pending); drc draw holds 8 of the 21 windows with ECO 2's wire (runs/SO10_release.rst)"
SO10B,0020acd,sign-off --release,3,80041,52.2,0,9.2,,0,55632.1,"same run: edec_revb_eco2 SIGNOFF PASS (30 passed); own checks pass, the router's rule check 0 markers, pins against EA2 pass; drc draw holds 11 of the 27 windows with ECO 2's wire"
DE1,0020acd,sign-off --only drc,3,,,,,,0,,"drc alone on EA2 (SO10's build), seed 3, 4 threads: PASS; with SO10's draw 16 of the 21 windows with ECO 2's wire checked (DE1B: EB2, seed 2, PASS, 17 of 27)"
LC1,2175a44,bench choice-check,3,,,,,,,,"make choice-check and choice-check-selftest, seed 1, on ECO 2's distributor: 4,000 random packets, 0 misses of the Interface Description, section 7 over 3,999 choices (4 to 6 cycles after a last payload beat and 3 or 4 after a last table beat where the arrival set the cycle); the earlier statement (two to three after a last payload beat) gives 371 misses and exit 1"
