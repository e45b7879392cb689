run,stage,wns_ns,tns_ns,hold_wns_ns,wns_repaired_ns,tns_repaired_ns,overflow,congestion,drc,cells,cell_area_mm2,decided
synthesis-lanes-3,synthesis (flat Yosys count),,,,,,,,not run,50630,1.105,LANES = 2 (two lanes: 35380 cells 0.778 mm2)
place-two-lanes,global placement,-9.233,-16654.658,-0.703,-1.732,-5314.294,0.0998,1.1545,not run,49263,1.028,first placement with a ripple carry in T1
place-density-045,global placement,-10.472,-23843.416,-0.699,,,0.0992,1.1068,not run,49263,1.028,PLACE_DENSITY stays 0.60
place-noabc,global placement,-7.872,-18280.324,-0.701,-0.252,-86.359,0.0995,1.1200,not run,54136,1.065,SYNTH_ARGS = -noabc
place-registers,global placement,-7.933,-21507.234,-0.700,-0.459,-279.620,0.0985,1.1217,not run,54136,1.065,capture and word registers fixed at their pad and macros
place-in-ready-pad,global placement,-9.018,-18087.123,-0.700,-0.347,-59.545,0.1000,1.1093,not run,54136,1.065,in_ready pad beside in_clk
place-lane-grant-record,global placement,-6.330,-21259.461,-0.701,-0.409,-95.031,0.0993,1.1378,not run,55284,1.077,lane follows its own grants; explicit prefix adders (commit 9a2bd60)
place-eb50f9e,global placement,,,,,,,,not run,55284,1.077,baseline for the clock tree (placement of the first landing rebuilt)
cts-first,clock tree,-6.328,-3144.0,-4.890,-4.877,-130.6,,,not run,70873,1.366,output link read in two corners at once; slow alone -0.617 setup -0.951 hold; in_ready -0.204
cts-output-registers,clock tree,-6.955,,-1.978,-0.462,-0.5,,,not run,,,output registers at their pads: output link slow -1.300 setup -0.887 hold; in_ready +0.063
cts-output-buffers,clock tree,-6.955,,-1.978,-0.462,-0.5,,,not run,72279,1.387,one cell per output register driving its pad alone: output link slow -0.099 setup +0.245 hold; fast met
route-flat,global route,,,,,,1321,,not run,,,flat 0.3 derating: channel mouths of banks 0 and 2 overflow
route-channels,global route,,,,,,58,,not run,,,horizontal layers derated 0.15
route-detailed,detailed route (8 threads),-4.250,,,,,58,,0 router markers; 0 antenna nets after five rounds (1425 diodes),,,slow corner alone on extracted parasitics before the ECO: lane 1 test unit spread into the bank 2 channel; output link -1.205; in_ready -0.483
signoff-1,sign-off (full run; 8 cores),-5.268,-438.6,-0.563,,,58,,LVS 26 of 26; DRC unfinished at the stop,,,database of route-detailed without the ECO stage; fails: placement overlaps; SPEF names (parasitics; power; ir); electrical; slack; clocks; routing top layer
place-lanes,clock tree,-5.869,-1580.7,-2.217,-0.465,-0.5,,,not run,,,lanes seeded apart; output register strip; bank channels at 40% in global placement; bank data registers at their pins; core clock after hold repair -0.085
grt-lanes,global route,-1.637,-290.7,-0.518,,,0,,not run,,,global route from place-lanes: 0 overflow in 2 min 41 s; worst paths from gated walk-slot box registers whose clock arrives 1.64 ns late
grt-07b19ed,global route,-1.599,-245.1,-0.413,,,0,,not run,,,the flow of commit 07b19ed (seeds kept off hard blockages) to global route: 0 overflow; the database that build/flow holds
drc-noeco,DRC of signoff-1's sealed GDS (3 jobs; stopped at 100 min),,,,,,,,density 31 (M2.j; M2Fil.h to M5Fil.h); front-end 0; wells 0; extra 1 to 4: 0; main not finished,,,fill bars along each metal's routing direction: the kit's density deck finds 0 on the refilled GDS
route-lanes,detailed route (8 threads) and extraction,-1.849,-134.264,-0.161,,,0,,0 markers after the first call (93 min) and after antenna rounds of 442 (1293 diodes) 76 15 4 and 2 nets; 1 antenna net left,,,slow corner alone on extracted parasitics before the ECO; fast setup +0.174 and hold -0.108; output link -0.083; in_ready -0.479; 5.28 m of wire
eco-lanes-1,ECO on route-lanes (8 threads) and extraction,-2.963,-141.612,-0.091,,,0,,0 router markers; 68 antenna nets left (not repaired by the stage then),,,ECO as of commit 04dca7f: repair_design buffering read +0.004 ns in session; extracted one corner at a time it read -2.963 ns (new nets had no parasitics in the session); fast setup +0.174 and hold -0.097
eco-lanes-2,ECO on route-lanes (8 threads) finish and extraction,-0.362,-5.607,-0.098,,,0,,0 router markers; 0 antenna nets after 3 rounds (37 6 2 nets),71483,1.381,ECO of commit 50399ba (sizing only; reset trees; capture branch; out_clk delay; antenna rounds); slow hold +0.066; fast setup +0.216; shift recovery from rst_n +0.882; per-bank slack all positive (0.400 to 5.910 ns)
cts-bufdist-200,global route (4 threads),-1.480,-218.454,-0.394,,,0,,not run,,,main's placement (commit 5954e15) with CTS_BUF_DISTANCE 200 in place of 100: clock latency 0.2 to 0.3 ns shorter; against grt-07b19ed (-1.599 TNS -245.1 hold -0.413); not taken into main yet (main's routing of the old tree was under way)
route-main,detailed route (6 threads) and extraction,-1.117,-102.918,-0.139,,,0,,0 markers after the first call (10 passes) and after antenna rounds of 89 18 and 1 nets; 0 antenna nets,,,main's own flow (commit 5954e15 keys; placement of 07b19ed) in build/flow; 5.32 m of wire and 531549 vias in 3 h 48 min; slow corner alone on the platform's extraction before the ECO; fast setup +0.189 and hold -0.152
signoff-2,sign-off (full run; 8 cores) on eco-lanes-2,-0.882,-82.0,-0.067,,,0,,LVS 26 of 26; DRC: Pad.fR 1283 (recommended pad exit length; inside the kit's pad cells; not counted); fill spacing 57 (removed by the fill step since); density front wells and four extra decks 0; all decks finished (7962 s); SIGNOFF FAIL,71483,1.381,passes now: placement; parasitics; power; IR (VDD 0.87% VSS 0.70%); in_ready; output hold and port skew; removal; shift recovery and scan-input hold; fails: setup (-0.882 ns 328 endpoints); one hold path; out_data[24] -0.009 ns; electrical 72 slew 90 cap; clock pin slew; shift port skew; top layer; DRC
eco-main,ECO on route-main (8 threads) finish and extraction,-0.791,-34.313,0.008,,,0,,0 router markers; 0 antenna nets after 3 rounds (52 9 1 nets),71545,1.383,ECO of commit 0d18539: repair on corner parasitics (capacitance x1.12 at slow and x0.88 at fast; -1.878 ns and TNS -350.4 before); scan chain 3 ends on a core flop behind a second lockup latch; in session -0.359 ns after sizing; slow hold +0.158; fast setup +0.248; in_ready +0.089; out_data[27] -0.028; per-bank slack all positive with signoff-3's parasitics
signoff-3,sign-off (full run; 14 jobs) on eco-main,-0.791,-34.3,0.008,,,0,,LVS 26 of 26; DRC: no counted marker (Pad.fR 1283 inside the kit's pad cells not counted); all decks finished (7830 s); SIGNOFF FAIL,71545,1.392,passes now: hold in both modes; DRC (fill spacing); shift port skew (0.38 ns); fails: setup (-0.791 ns 134 endpoints); out_data[27] -0.028 ns; electrical 72 slew 13 cap; clock pin slew (391 ps 104 pins); top layer; drc and slack failed only on pending rows that no longer fail (removed)
cts-gate-trials,clock tree only (2 threads) on route-main's placement,-5.537,,,,,,,not run,,,placement estimates before repair; -balance_levels left the tree unchanged (box registers 0.82 ns after the test stages' median); buffer distance 200 cut that gap to 0.61 ns; the 24 slot clock gates re-hung on level-2 nets of the macro tree cut it to 0.26 ns (0.20 ns at distance 200) but put 600 to 900 um of wire on those nets and clocked the writer queue registers 0.2 ns later; not in main
eco-gates-trial,ECO on route-main (6 threads) finish and extraction,-0.596,-14.613,-0.022,,,0,,0 router markers; 0 antenna nets after 3 rounds (55 8 1 nets),,,ECO of commit 0d18539 plus a trial section (not in main) that moves the 24 slot clock gates' clock inputs up the macro tree by 0.6 ns; one corner per session at max and min RC: setup -0.596 (TNS -14.6) against -0.791 (TNS -34.3) without it; worst path now box_pick into t1_shift (launch 3.125 ns capture 2.463 ns); hold -0.022 slow and -0.017 fast at bank 1 SRAM A_DIN[8] and A_DIN[10] (the SRAM clocks share the macro tree nets that took the gates); 167 slew and 57 capacitance pins at slow; not signed off
eco-gates,ECO on route-main (6 threads) finish and extraction,-0.854,-23.835,0.027,,,0,,0 router markers; 0 antenna nets after 3 rounds (57 13 3 nets),73517,1.398,ECO of commit 4ac63c8: slot gates clocked from higher up the macro tree through 6 buffers (box registers' median clock 3.64 to 3.02 ns); two buf_1 before out_clk's register; one corner per session at max and min RC; 442 hold buffers and three of them on the worst path (box_word[64] into t1_shift_select[44]); out_data[27] +0.075; slow hold +0.141
signoff-4,sign-off (full run; 7 jobs) on eco-gates,-0.854,-23.8,0.027,,,0,,LVS 26 of 26; DRC: no counted marker; all decks finished (7111 s); SIGNOFF FAIL,73517,1.398,passes now: output link setup (+0.075 ns) and its pending row removed; shift port skew 0.15 ns; fails: setup (-0.854 ns 113 endpoints TNS -23.8); electrical 60 slew 11 cap; clock pin slew (378 ps 110 pins); top layer; own checks pass (scan shift; utilization 59.58%; keep-out; current 0.920; TM2.bR; per-bank table positive)
tree-cts,clock tree with repair (8 threads) on route-main's placement,-0.463,-1.374,0.046,,,,,not run,,,tree adjustments of commit 54c942a (cts_tree.tcl); placement estimates at slow; core clock -0.130 (in_ready -0.463 as in route-main); box registers' median clock 3.38 ns against 3.28 for the register tree (3.98 before); 0 clock pins over 150 ps at slow (39 before) and 0 over 200 um from their driver (362); 1 slew and 0 capacitance misses besides pads (34 and 2); 1960 hold buffers (2660)
tree-grt,global route (8 threads),-1.715,-246.657,-0.528,,,0,,not run,,,global routing parasitics (which read bank 1's long clock nets about 0.8 ns slower than extraction in route-main); 23 slew and 10 capacitance misses besides pads (148 and 54 in route-main at this stage)
tree-route,detailed route (8 threads) and extraction,-2.227,,-0.110,,,0,,0 markers; 0 antenna nets after the antenna rounds,,,2 h 15 min; maximum RC at slow one corner per session; gated registers level with the test stages (box 2.96 node buffer 2.89 test stage 2.89 ns); worst path box_pick[45] into t1_shift[2] through a nand3_1 driving 0.216 pF over 500 um that the repair after the tree left unbuffered (route-main had a buf_4 there); ECO stage running at landing
tree-eco,ECO on tree-route (8 threads) finish and extraction,-0.978,-40.784,0.045,,,0,,0 router markers; 0 antenna nets after 1 round,,,ECO of main's flow (no gate section) on tree-route; one corner per session at max and min RC; slow hold +0.121; out_data[27] +0.081; 23 slew and 2 capacitance misses at slow besides pads (58 and 10 on eco-gates by the same count); 0 clock pins over 150 ps at typical (116 on eco-gates); every miss from box_pick or node_pick into the first test stage; per-bank table positive; not signed off
signoff-5,sign-off (full run; 7 jobs) on tree-eco,-0.978,-40.8,0.045,,,0,,LVS 26 of 26; DRC: no counted marker; all decks finished (6735 s); SIGNOFF FAIL,72661,1.393,first sign-off of the tree adjustments (commit f2e446f): clock pin slew passes (126 ps worst at typical; 0 of 10958 pins over) and its pending row removed; fails: setup (-0.978 ns 129 endpoints TNS -40.8; every miss from the select registers into the first test stage); electrical 24 slew 2 cap at slow and 2 slew at typical; top layer; own checks pass (scan shift 4 chains; utilization 59.46%; keep-out; current 0.892; TM2.bR; per-bank table positive)
wire-cts,clock tree with repair (4 threads) on tree-eco's placement,-0.406,,0.046,,,,,not run,,,slow-corner wire model 0.21 fF/um and 2.32 ohm/um for the repair after the tree (commit 476e15d) and a buffer on the test_mode net; 575 electrical buffers (393 in tree-cts); 0.205 fF/um one-corner check -0.403 ns TNS -1.9 (tree-cts -0.890 and -199.9); the setup repair's worst endpoint is in_ready (-0.361)
wire-grt,global route (4 threads),-0.540,-16.4,-0.598,,,0,,not run,,,core clock on global routing parasitics (tree-grt -1.176 and -223.1 in the same report); in_ready -0.611 with both corners loaded
wire-route,detailed route (8 threads) and extraction,-0.932,-54.8,,,,0,,0 markers; 0 antenna nets after the antenna rounds,,,2 h 29 min; maximum RC at slow one corner per session (tree-route -2.227); worst path the decoder's status read through a nand3_1 on a net routed 854 um for 491 um between its ends
wire-eco,ECO on wire-route (8 threads) finish and seal,-0.388,-8.98,0.039,,,0,,0 router markers; 0 antenna nets after 1 round,73021,1.397,ECO of commit cf0d5b6 (macro bus pins found for resizing); 16 drivers resized for slew; 176 for setup; 283 hold buffers; figures from signoff-6
signoff-6,sign-off (partial run; 14 jobs) on wire-eco,-0.388,-8.98,0.039,,,0,,DRC and LVS not run; routing opens shorts rules 0; SIGNOFF PARTIAL,73021,1.397,--only without drc lvs bench coverage mutants rtl; setup -0.388 ns 65 endpoints (signoff-5 -0.978 129); electrical 22 slew 2 cap at slow (24 and 2) and none at typical (2); clock pin slew 119 ps; hold +0.039 fast; IR 0.90% 0.70%; power 170.4 mW; own checks pass (scan shift; utilization 59.56%; keep-out; current 0.928; TM2.bR; per-bank table positive)
signoff-7,sign-off (full run; 7 jobs) on wire-eco,-0.388,-8.98,0.039,,,0,,LVS 26 of 26; DRC: no counted marker; all decks finished (7249 s); SIGNOFF OPEN,73021,1.397,first full sign-off of main's flow (commit f804413): every miss on the pending list; timing and electrical as in signoff-6; lock N/A (checkout with no locked limits beside it; the lock check alone passes)
drive-eco,ECO on wire-route (8 threads) finish and seal,-0.121,-0.486,0.029,,,0,,0 router markers; 0 antenna nets after 1 round,73126,1.399,ECO of commit 3371fc2: electrical judged at 10% more wire capacitance (35 resized; 15 one-size drivers kept); 2 setup passes without pin swaps on re-read parasitics (266 resized); 93 buffers beside one-size gates; 283 hold buffers; figures from signoff-8
signoff-8,sign-off (full run; 14 jobs) on drive-eco,-0.121,-0.486,0.029,,,0,,LVS 26 of 26; DRC: no counted marker; all decks finished (7047 s); SIGNOFF FAIL,73126,1.399,electrical passes at every corner (22 slew and 2 cap in signoff-7) and fails only on its now empty pending row; setup -0.121 ns 7 endpoints TNS -0.486 (select registers into the first test stage through nand3_1 gates left unbuffered; one list buffer SRAM input -0.020); hold +0.029 fast; output setup +0.082 hold +0.112; clock pin slew 124 ps; IR 0.90%; power 170.5 mW; own checks pass (scan shift 4 chains; utilization 59.60%; keep-out; current 0.928; TM2.bR; per-bank table positive)
drive-eco-2,ECO on wire-route (4 threads) finish and seal,-0.007,-0.007,0.037,,,0,,0 router markers; 0 antenna nets after 2 rounds,73162,1.400,ECO of commit 8c35fda: as drive-eco with sizing aimed at 0.1 ns (330 resized) and four rounds of the search for one-size gates (89 19 14 8: 130 buffers; the fourth round still found gates); session +0.009 ns; figures from signoff-9
signoff-9,sign-off (partial run; 14 jobs) on drive-eco-2,-0.007,-0.007,0.037,,,0,,DRC and LVS not run; routing opens shorts rules 0; SIGNOFF PARTIAL,73162,1.400,--only without drc lvs bench coverage mutants rtl; setup -0.007 ns on 1 endpoint (box_pick[41] into t1_shift_select[42] of lane 1 through a nand3_1 driving 86 fF that the four rounds did not reach); electrical met; hold +0.037 fast; output setup +0.082 hold +0.112; clock pin slew 124 ps; IR 0.90% 0.70%; power 170.5 mW; gatesim 24 of 24; own checks pass (scan shift; utilization 59.61%; keep-out; current 0.929; TM2.bR; per-bank table positive)
drive-eco-3,ECO on wire-route (8 threads) finish and seal,0.004,0,0.028,,,0,,0 router markers; 0 antenna nets after 2 rounds,73165,1.400,ECO of commit b085502: driver buffer search of four paths to each endpoint in rounds until none found (92 23 10 6 3 0: 134 buffers); the gate of signoff-9's miss still unbuffered; figures from signoff-10
signoff-10,sign-off (partial run; 8 jobs) on drive-eco-3,0.004,0,0.028,,,0,,DRC and LVS not in this run; routing opens shorts rules 0; SIGNOFF FAIL,73165,1.400,--only without drc lvs bench coverage mutants rtl; every timing item met; fails only on the setup pending row under which nothing fails (row removed); electrical met; clock pin slew 124 ps; IR 0.90%; power 170.5 mW
drive-eco-4,ECO on wire-route (7 threads) finish and seal,0.021,0,0.044,,,0,,0 router markers; 0 antenna nets after 1 round,73239,1.401,ECO of commit f9618ca: driver buffers chosen by the setup slack at each one-size gate's output (208 in one round; the second found none); 330 resized; 283 hold buffers; figures from signoff-11 and signoff-13
signoff-11,sign-off (partial run; 7 jobs) on drive-eco-4,0.021,0,0.044,,,0,,DRC and LVS not in this run; routing opens shorts rules 0; SIGNOFF FAIL,73239,1.401,--only as signoff-10; every timing item met; fails only on the setup pending row; electrical met; clock pin slew 124 ps; IR 0.90%; power 170.6 mW; own checks pass (scan shift 4 chains; utilization 59.64%; keep-out; current 0.930; TM2.bR; per-bank table positive)
signoff-12,sign-off (full run; 7 jobs; stopped) on drive-eco-3,0.004,0,0.028,,,0,,not finished: killed by the out-of-memory killer during DRC and LVS beside signoff-13,73165,1.400,every check that finished as in signoff-13 with signoff-10's timing; not rerun since main builds drive-eco-4
signoff-13,sign-off (full run; 7 jobs) on drive-eco-4,0.021,0,0.044,,,0,,LVS 26 of 26; DRC: no counted marker; all decks finished (6953 s); SIGNOFF OPEN,73239,1.401,first full run with every timing item met: setup +0.021 ns slow; hold +0.044 ns fast; output setup +0.082 hold +0.112; electrical met; clock pin slew 124 ps; IR 0.90% 0.70%; power 170.6 mW; bench 16 of 16; mutants 28 of 30; gatesim 24 of 24; only open item the locked top layer (signal ports on the bond pads' TopMetal2)
make-signoff-1,make signoff from a fresh checkout (14 threads): flow to the sealed GDS,0.021,0,0.044,,,0,,0 router markers; 0 antenna nets after 1 round,73239,1.401,first run of make signoff in one piece (commit c4ffcf8; empty build folder): 9848 s to the sealed GDS; every database from placement to the routed one identical to wire-route's and from the ECO on to drive-eco-4's (detailed route 1 h 31 min at 14 threads against 2 h 29 min at 8); the sealed GDS equal to drive-eco-4's by strmcmp; own checks pass; 4 h 45 min in all (runs/clean-1.rst)
signoff-14,sign-off (full run; 14 jobs) within make-signoff-1,0.021,0,0.044,,,0,,LVS 26 of 26; DRC: no counted marker; all decks finished (6869 s); SIGNOFF OPEN,73239,1.401,the command step of make signoff: 29 passed; only open item the locked top layer; record check 21 of 21 figures equal to signoff-13's
closure-eco,ECO first pass with the 10% antenna margin (14 threads) to the sealed GDS,-0.106,-0.302,,,,0,,0 router markers; 99 diodes in 4 margin rounds; 0 pins within 10% of the antenna limit,,,"commit a2b2415: the ECO reads the router's verbose antenna report and puts a diode beside each gate over 90% of its limit; driver-buffer bound 0.04 pF; 898 changed cells, 268 driver buffers; 67 min; its slack as read by signoff-15 (runs/closure-1.rst)"
signoff-15,sign-off (14 jobs; stopped after the slack check) on closure-eco,-0.106,-0.302,,,,0,,not finished: stopped once slack had failed,,,"setup -0.106 ns at slow, 3 endpoints, through an a221oi_1 and a nand3_1 of lane 0's slot select at 47.2 and 42.1 fF; the first ECO pass had read +0.136 ns without parasitics on its new nets; every check before slack passed"
closure-eco-2,second ECO pass on the extracted first pass (14 threads) to the sealed GDS,0.081,0,0.050,,,0,,0 router markers; 0 antenna violations; 0 pins within 10%,73379,1.403,"commit c948ffa: setup sizing and 7 driver buffers on parasitics extracted from closure-eco; session -0.106 ns before and +0.139 ns after; 20 changed cells, 42 nets rerouted; 19 min"
signoff-16,sign-off (full run; 14 jobs; --record) on closure-eco-2,0.081,0,0.050,,,0,,LVS 26 of 26; DRC: no counted marker; all decks finished (7170 s); SIGNOFF PASS,73379,1.403,"first SIGNOFF PASS (commit 658c1aa): 29 passed; setup +0.081 ns slow (core clock +0.138); hold +0.050 fast; shift setup +0.433; mutants 30 of 30; power 170.7 mW; IR 0.90% 0.70%; no wire on TopMetal1 or TopMetal2 (runs/closure-1.rst)"
rebuild-1,make signoff from a clean checkout of d9b9c82 (14 threads): flow to the sealed GDS in 14368 s,0.030,0,0.050,,,0,,0 router markers; 112 diodes in 5 margin rounds; 0 antenna violations; 0 pins within 10%,73631,1.409,"lane tag change (aff7474) and keep-out margin at global placement (d9b9c82); first ECO pass 91 min, 803 changed cells, 252 driver buffers; second pass 3 buffers, 16 changed cells (runs/rebuild-1.rst)"
signoff-17,sign-off without DRC (12 jobs; --record) on rebuild-1,0.030,0,0.050,,,0,,LVS 26 of 26; DRC not run; SIGNOFF FAIL,73631,1.409,"27 passed; electrical: hold14149/X 301.5 fF against 300 at slow (signoff/pending); setup +0.031 ns at slow (out_data window), core clock +0.135; hold +0.050 fast; power 166.8 mW; IR 0.92% 0.69%; record written (runs/rebuild-1.rst)"
eco-timing-2,second ECO pass with the electrical step (14 threads) to the sealed GDS,0.030,0,0.050,,,0,,0 router markers; 1 diode for the antenna margin; 0 antenna violations; 0 pins within 10%,73634,1.409,"commit feafe88 on rebuild-1's first pass: 5 drivers over slew or capacitance on the margin parasitics, 3 sized up and 2 buffered (hold14149 among them); 13 hold buffers; 21 changed cells, 46 nets rerouted; 43 min with finish and seal (runs/release-1.rst)"
signoff-18,sign-off (full run; 14 jobs; --record) on eco-timing-2,0.030,0,0.050,,,0,,LVS 26 of 26; DRC: no counted marker (6572 s); SIGNOFF PASS,73634,1.409,"commit fa6d27a: 29 passed; setup +0.031 ns slow (out_data window), core clock +0.135; hold +0.050 fast; shift setup +0.542; electrical 19 of 19; power 166.8 mW; IR 0.92% 0.69%; 114 min with the own checks (runs/release-1.rst)"
release-1,release sign-off (make signoff THREADS=14 SIGNOFF_ARGS=--release; 14 jobs) from a clean checkout of 65cda07 on eco-timing-2,0.030,0,0.050,,,0,,LVS 26 of 26; DRC: no counted marker with the release deck (591 rules; the kit's extra rules are not run for over 10000 cells); SIGNOFF PASS,73634,1.409,"release 1.0: 30 passed, record 21 of 21 within 2% of signoff-18; every stage found current from the kept build folder (flow step 20 s); 2873 s in all; own checks 7 of 7 (runs/release-1.rst)"
rebuild-2,make sealed from a clean checkout of 724f443 with an empty build folder (12 threads): flow to the sealed GDS in 8331 s,0.139,0,0.050,,,0,,0 router markers; 101 diodes in 3 margin rounds; 0 antenna violations; 0 pins within 10%,73069,1.402,"core reset and lane-enable mends (724f443); session estimates after the second pass; first ECO pass 31 min, 749 changed cells, 179 driver buffers; second pass 4 driver buffers and 3 electrical changes, 16 changed cells (runs/rebuild-2.rst)"
signoff-19,sign-off (make signoff THREADS=14 SIGNOFF_ARGS=--record at 194739d; 14 jobs) on rebuild-2,0.102,0,0.050,,,0,,LVS 26 of 26; DRC: 863 rules and density with no counted marker (4524 s); SIGNOFF PASS,73069,1.402,"29 passed; setup +0.102 ns slow (in_ready), core clock +0.140, out_data +0.234; hold +0.050 fast; shift setup +0.601; electrical 19 of 19; mutants 30 of 30 and 20 of 20; power 166.1 mW; IR 0.89% 0.69%; own checks 7 of 7; 4723 s in all (runs/rebuild-2.rst)"
rebuild-3,make sealed in the checkout of 8fdcc23 with an empty build folder (12 threads): diodes at the macro pins,0.092,0,0.050,,,0,,0 router markers; 3456 macro pin diodes; 1054+86+11+1 diodes in the routing stage's antenna rounds; 89 and 1 margin diodes in the ECO passes; 0 pins within 10%,76390,1.418,"diodes beside every macro input and macro-driven gate (8fdcc23); session estimates after the second pass; first ECO pass 77 min, 600 changed cells, 193 driver buffers, 1 macro pin diode added (runs/rebuild-3.rst)"
signoff-20,sign-off (make signoff THREADS=13 SIGNOFF_ARGS=--record at 8fdcc23; 13 jobs) on rebuild-3,0.094,0,0.046,,,0,,LVS 26 of 26; DRC: 863 rules and density with no counted marker; strict antenna deck: no marker; SIGNOFF PASS,76390,1.418,"29 passed; setup +0.094 ns slow (core clock), in_ready +0.104; hold +0.046 fast; shift setup +0.633; mutants 30 of 30 and 20 of 20; power 166.1 mW; IR 0.89%; own checks 8 of 8; command 6992 s (runs/rebuild-3.rst)"
