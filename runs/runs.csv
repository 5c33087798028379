run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,snap_lane,synthesis,,,,,,1431.6,first synthesis at DESKEW_DEPTH 20 (6903 cells); 16 and 24 give 6474 and 7344; depth set to 24
001,snap_top,synthesis,-25,,,,,2066.5,first synthesis with the lanes as black boxes (12367 cells); 48-bit counter 25 ps short before layout
002,snap_top,bench,,,,,,,deskew runs drop at a spread of DESKEW_DEPTH; head register cost a cycle; fixed in 9888c2b
003,snap_lane,placement,159.4,0,,,,1943.6,DESKEW_DEPTH 24; 8990 cells; 59.3% utilization; worst path fab_rx_ready input into the skid buffer
003,snap_top,placement,119.4,0,,,,3008,lane chains passed through in 2cee48c; flat utilization 54.4%; worst path scan_en
010,snap_lane,routed,,,,,,2352.4,hold margin 15 ps; 4063 hold buffers; slack and routing figures not kept
011,snap_lane,routed,,,,,,2183.2,hold margin 4 ps; 2333 hold buffers (8.1%); slack and routing figures not kept
012,snap_lane,routed,108.9,0,-11.0,,,2101.4,hold margin 0 after the tree and 2 on global routes; 1253 hold buffers; hold read wrongly by the view session (run 013)
013,snap_lane,routed,98.7,0,-0.6,,0,2101.9,constraints read again on global routes; view session reads parasitics first and reports with port drivers
014,snap_lane,signoff,100.1,0,-0.6,,0,2101.9,first whole sign-off of run 013: FAIL on a net named as its buffer and 7 hold misses
015,snap_lane,signoff,99.5,0,2.9,,0,2122.4,scan enable nets renamed and hold repaired on the routed database; FAIL on unread stamp inputs alone
016,snap_lane,signoff,99.6,0,2.3,0,0,2123.7,scan stitching connects its buffers' supplies; unread stamp inputs listed; SIGNOFF PASS; figures recorded in signoff.csv
017,snap_lane,signoff,99.6,0,2.3,0,0,2123.7,GDS written without time stamps; SIGNOFF PASS with the figures of run 016
018,snap_lane,signoff,99.6,0,2.3,0,0,2123.7,pin shapes of the unread stamp inputs copied to drawn metal in the GDS; SIGNOFF PASS
020,snap_top,routed,40.9,0,6.2,0,0,3318.0,clock tree with bank offset 84.3 ps (SS) and 44.2 ps (FF); 3146 hold buffers (7.9%); see 020_top_layout
021,snap_top,signoff,41.3,0,6.4,0,0,3318.0,first whole sign-off: every check passes but drc and lvs (lane cell differs from its GDS) and record
022,snap_top,signoff,41.3,0,6.4,0,0,3318.0,lane merged unchanged with its pins drawn in its own GDS; SIGNOFF PASS; figures recorded in signoff.csv
023,snap_top,own checks,119.7,0,2.9,,,,flat timing and own checks on the layouts of runs 018 and 022; skew schedule misses at the fast corner (lane 0 banks 31.9 and 32.7 ps against 50 +/- 15); four-state check needs an 80 ns joint power-up reset
024,snap_top,global route,,,,6206,,,die 242.46 x 121.23 with the partition at ratio 1.37 (52.11 x 70.74); band 3.1 um under the macros; GRT-0116 on M6 along the partitions' north edges
025,snap_lane,routed,87.6,0,3.2,0,0,2125.0,ratio 1.285 (53.78 x 68.58); 62.0% utilization; 1575 hold buffers (5.7%)
025,snap_top,routed,50.6,0,4.8,0,0,3353.0,3915 hold buffers (9.5%); 1687 added on global routes where the tree estimate ran 35 ps late; bank clocks tuned at both corners
026,snap_top,routed,52.5,0,6.7,0,0,3339.2,hold repaired on extracted wires only; 3877 hold buffers (9.2%); shift-mode scan inputs take 115.8 um2
027,snap_lane,routed,83.2,0,8.7,0,0,2062.4,flops behind each clock gate kept together in the chains; 627 hold buffers (2.7%); 60.1% utilization
027,snap_top,routed,51.1,0,6.3,0,0,3416.8,same stitching; 2677 hold buffers (6.4%)
028,snap_lane,routed,94.0,0,9.7,0,0,2072.0,sized from run 027 at 62% and ratio 1.30 (52.704 x 68.040); 62.2% utilization; 662 hold buffers (2.9%)
028,snap_top,global route,,,,558,,,die 241.38 x 120.69 from run 027 at 56% flat; overflow at the channel mouths; 1387 cells in the channel of lanes 1 and 2
029,snap_top,routed,50.5,0,5.5,0,0,3278.3,soft blockages over the channels; 1980 hold buffers (4.9%); 55.7% flat; bank offsets 71.8 to 89.2 ps (SS) and 49.4 to 57.6 ps (FF)
030,snap_lane,signoff,96.1,0,9.6,0,0,2072.0,whole sign-off of run 028: every check passes but record (figures moved from run 018)
031,snap_lane,signoff,96.1,0,9.6,0,0,2072.0,run 030 again with --record; SIGNOFF PASS; figures recorded in signoff.csv
032,snap_top,signoff,49.7,0,5.2,0,0,3278.3,whole sign-off of run 029 with --record on the lane's views of run 028; SIGNOFF PASS
033,snap_top,own checks,115.9,0,5.2,,,,every own check passes on runs 031 and 032; skew schedule within 9.8 ps of plan; scan shift through all 20 chains
034,both,make signoff,,,,,,,clean checkout at 855add0: both levels SIGNOFF PASS with the record check passing; scan shift check could not run (top chain list written only by the placement report)
035,both,make signoff,49.7,0,5.2,0,0,,clean checkout after the chain list fix: layouts equal to runs 028 and 029; both levels SIGNOFF PASS; every own check PASS; 31 minutes
036,snap_lane,signoff,96.1,0,9.6,0,0,2072.0,whole sign-off with the frozen outline as a goal (die_area_um2 3586 of 3586.0); SIGNOFF PASS; figures unchanged
037,snap_top,signoff,49.7,0,5.2,0,0,3278.3,whole sign-off with the frozen outline as a goal (die_area_um2 29132 of 29132.2); SIGNOFF PASS; hold 21.7 ps at SS and 11.3 ps at TT
038,snap_top,own checks,115.9,0,5.2,,,,every own check passes on runs 036 and 037; flat timing in shift mode added (setup 382.1 ps at SS; hold 5.2 ps at FF)
039,snap_lane,drc draws,,,,,0,,one further sign-off DRC draw (seed 1) of run 036's layout; every one of the 42 windows checked; no marker
040,snap_top,drc draws,,,,,0,,ten further sign-off DRC draws (seeds 1 to 10) of run 037's layout; 187 of 325 windows checked; no marker; draws skewed to the band
041,both,mutant draws,,,,,,,mutant draws 1 and 2 at both levels; lane draw 2 under its limit (83.3%); 25 survivors over six draws
042,both,mutant draws,,,,,,,the six draws again with nine directed cases; lane 96.7% in every draw, top 96.7 to 100%; eight survivors kept with assertions
043,snap_top,drc probes,,,,,,,windows of seeds 3 to 10 read before the deck ran, to order the draws of run 040
044,both,risk paths,160.8,0,13.3,,,,restore, halt and capture stages met at SS and FF; 5408 tracks over derated capacity at the top's last global route
045,both,hand-off views,,,,,,,views of both levels from the routed databases; abstracts on their DEFs and func models within 3 ps of routed port timing
046,both,make release,49.7,0,5.2,0,0,,clean checkout at 78aea1f: layouts equal to runs 028 and 029; both levels SIGNOFF PASS under the release bars; every own check and the view check pass; 47 minutes
047,both,make release,49.7,0,5.2,0,0,,clean checkout at 0869993 with the directed cases in sign-off's bench: layouts equal to runs 028 and 029; both levels SIGNOFF PASS under the release bars; every own check and the view check pass; 48 minutes
048,both,bench,,,,,,,release_edge failed on the frozen RTL (flits presented six cycles early); fixed at 3dda5b3; model FIX_S6_RELEASE_MARK = 0 finds it; release_halt_again listed as a miss (one late count)
049,snap_lane,signoff,62.8,0,8.6,0,0,2073.8,new layout from the RTL of 3dda5b3; SIGNOFF PASS with --record; worst setup fab_rx_ready to the skid entry's clock gate
050,snap_top,signoff,39.7,0,7.9,3746,0,3229.6,new layout with bank clock chains from the root; SIGNOFF PASS with --record; overflow is tracks over capacity at the last global route
051,both,own checks,82.5,0,7.9,,,,every own check passes on runs 049 and 050; bank offsets within 10.2 ps of plan; hold buffers 3.03% and 5.19%
052,both,drc draws,,,,,0,,lane seeds 1 and 5 (42 of 42 windows with run 049); top seeds 27 and 30 (128 of 325 with run 050); no marker
053,both,mutant draws,,,,,,,lane draws 0 to 2 at 96.7% all; top draw 0 at 96.7%; new survivors lane 2 #96 and top 0 #10 reasoned only; top draws 1 and 2 not ended
054,snap_top,mutant draws,,,,,,,top draws 1 and 2 at 2d7bbf2: 96.7% and 100% over all modules; survivors 8 98 and 99 as in run 042
055,both,make release,39.7,0,7.9,,0,,clean checkout at 2d7bbf2: layouts equal to runs 049 and 050; both levels SIGNOFF PASS under the release bars; every own check and the view check pass; 23 minutes alone
056,both,ci,,,,,,,fresh clone at 2d7bbf2 with an empty environment: 17 passed; make ci 342 s alone; release_halt_again fails as listed
057,both,bench,,,,,,,late count taken at the fabric transfer (156a5c3); all 12 runs pass with bound assertions; release_halt_again passes and joins sign-off's runs
058,snap_lane,signoff,110.3,0,8.3,0,0,2081.8,layout from the RTL of 156a5c3; SIGNOFF PASS with --record; worst setup fab_rx_ready to the skid entry's clock gate
059,snap_top,signoff,59.8,0,8.1,3754,0,3244.6,new layout with BUFx12f and BUFx16f in the bank clock chains; SIGNOFF PASS with --record; overflow is tracks over capacity at the last global route
060,both,own checks,92.7,0,8.0,,,,every own check passes on runs 058 and 059; bank offsets within 12.5 ps of plan; hold buffers 3.07% and 4.06%
061,both,drc draws,,,,,0,,lane seeds 1 and 5 (42 of 42 windows with run 058); top seeds 2 4 25 27 29 30 32 and 36 after probing seeds 1 to 40 (192 of 325 with run 059); no marker
062,both,mutant draws,,,,,,,draws 1 and 2 of both levels on the RTL of 156a5c3: 93.3% to 100% over all modules; new survivor lane 1 #15 covered by an assertion
063,both,make release,59.8,0,8.1,,0,,clean checkout at 3e0d23e: layouts equal to runs 058 and 059; both levels SIGNOFF PASS under the release bars; every own check and the view check pass; 21 minutes alone; release 1.0
064,both,ci,,,,,,,fresh clone at 3e0d23e with an empty environment: 16 passed; make ci 265 s alone
065,snap_top,band count,,,,3754,,,make band-count on the global route of release 1.0 (run 059): 3902 tracks over the gcell map in the band; 3472 over the pairs of lanes 1 and 2; M6 the only free horizontal layer over the macros
066,snap_top,global route candidates,,,,13,,,grid; RTL and floorplan candidates to the top's global route with the router settings of 1.0 (record of run 065; rows A to M); best 13 tracks
067,snap_top,equivalence,,,,,,,make equivalence-replay: sliced replay equal to that of 156a5c3 from a reset of two cycles with registers free; bad case (replay cycle by two) fails
068,both,bench checks,,,,,,,all 12 runs with bound assertions pass at 89e3bf5 in 104 s; restore_cycles 261
069,snap_lane,signoff --record,110.3,0,8.3,,0,2081.8,SIGNOFF PASS; layout equal to release 1.0 (DEF ddbe0ccb); IR 0.23%
070,snap_top,signoff --record,84.8,0,5.5,13,0,3373.9,SIGNOFF FAIL on ir only: 3.31% VDD and 6.29% VSS with the banks' own M6 straps every 21.6 um; grid reverted
071,snap_top,signoff --record,81.3,0,6.5,15,0,3373.0,SIGNOFF PASS but the pin script had moved the 656 fabric pins over the new gaps; superseded by run 074
072,both,own checks,111.3,0,6.5,,,,every own check passes on runs 069 and 071; superseded by run 075
073,snap_top,mutant draws,,,,,,,draws 1 (at 89e3bf5) and 2 (at 2c7788c): 96.7% and 100% over all modules; 90% and 95% in control; survivor 107 with assertion evidence
074,snap_top,signoff --record,71.3,0,5.8,60,0,3353.3,SIGNOFF PASS with every pin of release 1.0; control gap 40.4 um; IR 0.98% VDD and 1.19% VSS; wire length 234350 um; draw 0 survivors 10 28 95
075,both,own checks,117.3,0,5.8,,,,every own check passes on runs 069 and 074; bank offsets within 8.1 ps of plan; hold buffers 3.07% and 3.60%; fabric in 117.3 ps and ring out 4670.2 ps setup
076,both,bench checks,,,,,,,all 12 runs with bound assertions pass at f28e3aa in 89 s; restore_behind kills draw 0 survivor 95; read-data check fires on survivor 28
077,both,make release,71.3,0,5.8,60,0,,clean checkout at 1dfa83e: layouts equal to runs 069 and 074; both levels SIGNOFF PASS under the release bars; every own check and the view check pass; 25 minutes beside other runs; release 1.1
078,snap_top,drc draws,,,,,0,,seeds 1 2 7 10 11 18 19 22 27 32 after probing seeds 1 to 33 on the GDS of run 074: 198 of 325 windows with the default draw; no marker
079,both,ci,,,,,,,fresh clone at 6066ce4 with the lock beside it and an empty environment: 16 passed; make ci 253 s
080,snap_top-restore_mask,eco build,71.5,0,5.6,1,0,3368.8,restore mask change on the routed top of 1.1 (start DEF 110777b9): 289 cone cells; 295 cells added and 109 removed; 20396 cells locked; 670 nets routed again; incremental global route 1 edge 1 track over; router 0 markers; 20 s from edit to GDS
081,snap_top-restore_mask,signoff --record,71.5,0,5.6,,0,3368.8,SIGNOFF PASS at c428336 with frozen and goals judged: 0 moved; 295 added (578); 950 nets rerouted (1191); IR 0.98% VDD and 1.19% VSS; draw 0 survivors 10 28
082,snap_top-restore_mask,own checks,117.7,0,5.6,,,,every own check passes on runs 069 and 081; chains 1518 1518 1519; hold buffers 3.58%; bank offsets within 8.1 ps; read_more setup 324.3 ps against 429.9 in 1.1
083,snap_top-restore_mask,mutant draws,,,,,,,draws 1 and 2: 96.7% and 100% over all modules; 90% and 95% in control; survivors those of 1.1 (8 101 107 and 99)
084,snap_top-restore_mask,drc draws,,,,,0,,seeds 22 1 first for the 24 windows of new cells then 2 7 10 11 18 19 27 32: 196 of 325 windows with the default draw; no marker
085,all,make release,71.5,0,5.6,,0,,clean checkout at 1468059: layouts equal to runs 069 074 081; lane and both tops SIGNOFF PASS under the release bars; every own check and the view check pass; 30.7 minutes; release 1.2
086,both,ci,,,,,,,fresh clone at c7e4689 with the lock beside it and an empty environment: 19 passed; the change's bench coverage and mutants after the lane's; make ci 604 s
087,both,bench and equivalence,,,,,,,RTL with the restore mask at 178eee4: 12 runs and 12 runs with assertions pass; 12 bad copies caught; replay and registers proven equal to 1.1 away from the mask; 3 bad copies differ
088,both,spare budget,,,,,,,cost of each spare cell with both wires at SS; worst control endpoints of 1.2 by unit: lane u_rx_out 109.5 ps and top u_cycle 156.8 ps; clusters added after global placement moved up to 9 um in the control gap
089,both,layouts with spares,69.8,0,6.2,45,0,3384.7,14 attempts judged at global route and by the spare check; final: lane 32 and top 55 clusters; worst distance 9.94 and 14.80 um; free M3+M4 tracks 12 and 11; bank offsets 73.4 to 80.6 ps slow
090,snap_lane,signoff --record,88.0,0,8.9,,0,2127.3,SIGNOFF PASS on attempt 5's lane; superseded by run 094
091,snap_top,signoff --record,59.7,0,4.7,57,0,3471.9,SIGNOFF PASS on an earlier top; superseded by run 095
092,both,own checks,94.1,0,4.6,,,,every own check passes on runs 090 and 091; superseded by run 096
093,snap_top,mutant draws,,,,,,,draws 1 and 2 at 178eee4: 96.7% and 100% over all modules; 90% and 95% in control; survivors 8 101 107 and 99 as in 1.2
094,snap_lane,signoff --record,97.3,0,9.1,,0,2132.1,SIGNOFF PASS on the final lane; IR 0.17%; draw 0 survivors 5 98
095,snap_top,signoff --record,80.1,0,5.6,45,0,3479.3,SIGNOFF PASS on the final top; IR 1.20%; 60.27 mW; draw 0 survivors 10 28
096,both,own checks,115.2,0,5.6,,,,every own check and the port report pass on runs 094 and 095; bank offsets within 7.4 ps of plan; hold buffers 2.97% and 4.84%; spare flops out of the chains
097,both,drc draws,,,,,0,,lane default and seed 1: 42 of 42 windows; top default and 14 seeds chosen from probes of seeds 37 to 84: 220 of 325 windows and all 62 with spare cells; no marker
098,all,make release,80.1,0,5.6,45,0,,clean checkout at 65e900e: layouts equal to runs 094 and 095; both levels SIGNOFF PASS under the release bars; floorplan spare and own checks and the view check pass; 24.0 minutes; release 1.3
099,both,ci,,,,,,,fresh clone at 65e900e with the lock beside it and an empty environment: 16 passed; make ci 391 s
100,snap_top,repeat halt change: build bench proofs model,82.3,0,6.1,,0,,REPEAT on release 1.3's routed top with 5 spares of spare_x10_y08; 16 nets rerouted on M2-M7; cells added removed resized moved 0; 12 runs and 12 with assertions pass; 13 bad copies caught; 4 proofs equivalent; halt model and 16 counterexamples
101,snap_top-repeat_halt,signoff --record,80.1,0,5.6,45,0,3479.3,SIGNOFF PASS with frozen layers and goals judged; nets_rerouted 16 of 16; IR 1.20%; 60.28 mW; draw 0 survivors 10 28
102,snap_top-repeat_halt,own checks,116.0,0,5.6,,,,every own check and the port report pass; chain 17 1519 inverted; spare check 54 of 55 full and 6 registers lost to the used cluster; new paths: arm 258.9 ps SS and REPEAT data 41.9 ps FF hold
103,snap_top-repeat_halt,mutant draws,,,,,,,draws 1 and 2: 96.7% and 100% over all modules; 90% and 95% in control; survivors 9 101 107 and 99 as in 1.3
104,snap_top-repeat_halt,drc draws,,,,,0,,default and seeds 1 64: 118 of 325 windows and all 11 crossed by changed nets; no marker
105,all,make release,80.1,0,5.6,45,0,,clean checkout at 7495257: layouts equal to runs 094 095 100; lane and both tops SIGNOFF PASS under the release bars; floorplan spare and own checks and the view check pass; 36.1 minutes; release 1.4
106,both,ci,,,,,,,fresh clone at 7495257 with the lock beside it and an empty environment: 19 passed; make ci 958 s
107,both,release 1.4 rebuilt and timed at 833 ps,-51.0,,5.6,,,,clean clone of 9126dc9: layouts equal to run 105 (8eff88ad 5160f326 0dc24bd0); flat at 833 ps: 80 failing setup ends in three classes (fabric ready into clock gates -51.0; deskew age compare -19.9; counter -4.6); top alone -3.5 on scan_out[15]; no hold miss
108,both,layouts at the 1.2 GHz grade,30.6,0,6.4,48,0,3411.7,RTL a3012ec at SNAP_PERIOD 833: a top -5.7 ps on scan_out[15]; b rx chain scan budget half+225 top +29.6 but spare tracks 8; c spare routing cut 0.6 tracks 7; d M4 kept out over the top's clusters: 55 tracks; lane DEF 47861e1b top DEF 22d4a317
109,all,signoff --record of four configurations,35.4,0,6.1,48,0,3501.2,snap_lane and snap_top SIGNOFF PASS (setup +156.6 +143.7 hold +8.4 +6.1; top IR 1.19% 59.73 mW); snap_lane-1200 and snap_top-1200 SIGNOFF OPEN on power and ir (setup +18.1 +35.4); the locked bench fails at 0.833 and 0.832 ns and runs at 1.0 ns for the grade
110,both,own checks at both grades,25.7,0,6.1,,,,every own check passes at 1.0 and 1.2 GHz; flat setup +142.5 and +25.7 ps; hold buffers 2.91% 3.65%; SLVT 5.28% 10.10%; grade survey of the new layouts: no failing endpoint; fabric share of the top 62.2 in 68.0 out
111,both,mutant draws 1 and 2,,,,,,,lane 93.3/100 (15 30) and 96.7/95 (3 96); top 96.7/90 (9 101 107) and 100/95 (99); no survivor in REPEAT logic
112,both,drc draws,,,,,0,,top default and seeds 1 to 5: 151 of 325 windows; lane default and seed 1: 42 of 42; no marker
113,all,make release,143.7,0,6.1,48,0,,clean clone of c110ee5: layouts equal to runs 108 and 109; snap_lane and snap_top SIGNOFF PASS under the release bars; snap_lane-1200 and snap_top-1200 SIGNOFF OPEN on power and ir; floorplan spare and own checks at both grades and the view check pass; 42.8 minutes; release 1.5
114,both,ci,,,,,,,fresh clone of c110ee5 with the lock beside it and only PATH set: 16 passed; make ci 500 s
115,both,directed cases on a3012ec and 5c0db64,,,,,,,halt_stopped_sending reset_overlap_fifo overrun_late_frame fail on a3012ec and pass on 5c0db64; reset_overlap_ring passes on both; workload still fails at 0.833 and 0.832 ns
116,both,layouts of release 1.6,19.9,0,6.1,98,0,3382.8,RTL 5c0db64 at SNAP_PERIOD 833; lane DEF 1337ffbf top DEF c126372b; router clean
117,all,signoff --record of four configurations,20.4,0,4.6,98,0,3382.8,snap_lane and snap_top SIGNOFF PASS (setup +138.3 +135.6 hold +6.9 +4.6; top IR 1.19% 59.85 mW); snap_lane-1200 and snap_top-1200 SIGNOFF OPEN on power and ir (setup +14.1 +20.4); lane survivors 3 4 6 in repaired logic
118,both,own checks at both grades,15.9,0,7.1,,,,every own check passes at 1.0 and 1.2 GHz; flat setup +144.6 and +15.9 ps; hold buffers 3.18% 3.80%; SLVT 6.13% 8.21%
119,both,clean rebuild and hand-off,,,,,,,clean clone of c2b3fc2: both layouts equal to run 116 in 8.2 minutes; make handoff and its view check pass
120,both,ci,,,,,,,fresh clone of c2b3fc2 with the lock beside it and only PATH set: 16 passed; 1150 s beside a sign-off run
121,snap_top,first PHY flit after a core reset,,,,,,,analysis bench on the RTL of 5c0db64 (322 runs): first flit after a receive reset outlasting a core reset at edge 10 (11 at coincident edges); crossing delays of the routed lane 107.3 and 205.4 ps with setup at SS; edges bounded by analysis for interface specification 3.1 and 3.2
122,both,ci,,,,,,,fresh clone of 0fa90b9 with the lock beside it and only PATH set: 16 passed; make ci 975 s; later commits change documents only
123,both,ci,,,,,,,fresh clone of 7ad9073 with the lock beside it and only PATH set: 16 passed; make ci 383 s from an empty build folder
