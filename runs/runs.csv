run,date,commit,stage,clk_period_ns,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,die_area_um2,note
001,2026-12-20,43db425,place,1.25,7.4,0.0,,,,8466.6,40058,"trial netlist at CONTEXTS 8: 52,666 cells synthesized, 59,637 placed, ideal clocks at SS"
002,2026-12-20,7ef5103,cts,1.25,1.2,0.0,10.0,,,8772.7,,"clk and cfg_clk trees, 9 root buffers bring cfg_clk to clk's mean arrival, SRAM clock pins on the register tree, 3079 hold buffers; placement estimates at SS and FF"
003,2026-12-20,7ef5103,route,1.25,16.9,0.0,7.7,0,9,8941.3,,"global routes repaired at SS and FF, fill in three thresholds, 9 router markers in the gaps between abutted macros (M4); extracted; sign-off slack +24.0 ps setup, +7.8 ps hold"
004,2026-12-20,4204417,final,1.25,40.9,0.0,7.7,0,9,8958.0,,"state_ready buffer put back and port buffers kept dont_touch; sign-off electrical 13/13 and slack 36/36 (+35.3 ps setup, +7.7 ps hold)"
005,2026-12-20,033b1a0,signoff,1.25,36.8,0.0,8.7,0,0,8843.7,39941,frozen RTL (03d0cc2) rebuilt from synthesis; third whole sign-off run SIGNOFF PASS; IR drop 2.97% VDD
006,2026-12-20,8e0aa05,final,1.25,25.3,0.0,8.1,0,0,8846.1,39941,"drop study on run 005: M6 and M7 sideways runs cause most of the 2.97%; M7 and M8 at 10.8 um, M9 from 2 um: 1.25% VDD, 1.16% VSS by the study"
007,2026-12-21,69934bc,signoff,1.25,41.4,0.0,7.4,0,0,8865.7,39941,"closure from a clean checkout: make signoff with --record, SIGNOFF PASS (29 passed, faults 16/16); drop 1.22% VDD, 1.14% VSS; first attempt (515bf7a) missed the X check fault message"
008,2026-12-21,c6fcb21,release,1.25,41.4,0.0,7.4,0,0,8865.7,39941,"release 1.0: signoff run --release on the run 007 build, SIGNOFF PASS (30 passed, record 20/20 against run 007)"
009,2026-12-21,4a1abaf,eco,1.25,46.9,0.0,7.2,0,0,8893.5,39941,"revision 1.1 ECO on run 007's routed database, five trials: carry chain from the stall (-577 ps), stale parasitics (-13.1 ps), hold margin (129 buffers), then +46.9 ps with 345 cells added and 152 removed; flow figures, no OCV"
010,2026-12-21,4a1abaf,signoff,1.25,41.3,0.0,7.4,0,0,8893.2,39941,"make signoff from a clean checkout: release 1.0 rebuilt bit for bit, SIGNOFF PASS (30 passed, record 20/20); revision 1.1 ECO SIGNOFF PASS with --record (30 passed, faults 3/3, frozen 345 added, 152 removed, 0 moved, 797 nets rerouted)"
011,2026-12-21,6aced97,release,1.25,41.3,0.0,7.4,0,0,8893.2,39941,"release 1.1: signoff run --release of tld_eco on the run 010 build, SIGNOFF PASS (31 passed, record 20/20 against run 010)"
012,2026-12-21,03cefa7,final,1.25,27.4,0.0,7.3,0,0,8880.2,35858,"compact derivative, two trials on core 210.924 x 162.270 um: trial 1 (grid centred) sign-off setup +28.4 ps, drop 1.20% VDD and 1.53% VSS at shadow bank 7; drop study of five M9 offsets on placed layouts; trial 2 (M9 and M7 at 7.82 um) 1.21% and 1.13% in the study; flow figures of trial 2"
013,2026-12-21,b7e190d,signoff,1.25,35.1,0.0,6.7,0,0,8880.2,35858,"make signoff from a clean checkout: releases 1.0 and 1.1 rebuilt with run 010's final DEFs and netlists, SIGNOFF PASS (30 and 31 passed, record 20/20 each); compact derivative SIGNOFF PASS with --record (29 passed, faults 16/16), drop 1.21% VDD and 1.13% VSS, 136 minutes"
014,2026-12-21,e950e04,release,1.25,35.1,0.0,6.7,0,0,8880.2,35858,"release 2.0: signoff run --release of tld_compact on the run 013 build, SIGNOFF PASS (30 passed, record 20/20 against run 013, goals 5/5 with the drop goal)"
015,2026-12-21,a7ce99a,final,1.066,17.4,0.0,9.4,0,0,8686.4,35858,"938 MHz grade: release 2.0's layout at 1.066 ns fails 2402 endpoints (-156.6 ps); trials 0 to 3 (synthesis effort, read table region); trial 3 +17.4 ps in the flow, +24.5 ps setup and +7.6 ps hold at FF at sign-off"
016,2026-12-21,cd582a3,final,1.066,28.8,0.0,10.8,0,0,8752.9,35858,"drop study at 938 MHz: 1.41%/1.32% on release 2.0's grid; six grids; committed grid (M5 pitch 5.4 core and 2.16 over macros, M6 0.544 core) 0.93% VDD, 0.95% VSS at sign-off"
017,2026-12-21,247596e,signoff,1.066,28.3,0.0,10.7,0,0,8752.9,35858,"make signoff of four configurations from a clean checkout, two streams, 109 min: tld_fast SIGNOFF PASS with --record (29 passed, faults 17/17), drop 0.93%/0.95%, 132.1 mW; tld, tld_eco, tld_compact SIGNOFF PASS, releases 1.0, 1.1, 2.0 bit for bit"
018,2026-12-21,357a67e,release,1.066,28.3,0.0,10.7,0,0,8752.9,35858,"release 3.0: signoff run --release of tld_fast on the run 017 build, SIGNOFF PASS, 30 passed, record 20/20, faults 17/17, nothing open"
019,2026-12-21,11b2977,power,1.066,,,,,,8752.9,35858,"power study on run 017's sign-off: release 3.0's 132.1 mW by part (48.9 specification, 60.6 macro clock pins, 4.6 line state); macros accessed 1.95 a cycle, line gates open 4.6%; revision 1.2 estimated at 70.0 to 70.2 mW"
020,2026-12-21,9a80d76,final,1.066,3.8,0.0,6.9,0,0,8791.5,35858,"revision 1.2 layouts A to E: A -1.8 ps at the read ID match, B (repair option) -41.1 ps at global route, C and D withdrawn, E (order registers 20 ps late) +3.8 ps flow, sign-off slack +12.0 ps, hold +6.8 ps"
021,2026-12-21,950f3a8,signoff,1.066,12.0,0.0,6.8,0,0,8791.5,35858,"make signoff with three streams from a clean checkout: 47.6 GB in use with three sign-off runs, tld_fast's stopped for want of memory; tld_gated SIGNOFF PASS with --record (28 passed, faults 18/18, 70.0 mW, drop 0.69%/0.65%), tld_compact SIGNOFF PASS"
022,2026-12-21,93ad89e,signoff,1.066,12.0,0.0,6.8,0,0,8791.5,35858,"make signoff of five configurations from a clean checkout, two streams, 64 min, peak 34.7 GB in use: tld_gated SIGNOFF PASS (29 passed, record 20/20, faults 18/18, 70.0 mW, drop 0.69%/0.65%); tld, tld_eco, tld_compact, tld_fast SIGNOFF PASS, releases 1.0 to 3.0 bit for bit"
023,2026-12-21,13940f6,release,1.066,12.0,0.0,6.8,0,0,8791.5,35858,"release 4.0: signoff run --release of tld_gated on the run 022 build, SIGNOFF PASS, 30 passed, lock 3/3, record 20/20, faults 18/18, goals 6/6, nothing open"
024,2026-12-22,13940f6,study,1.066,3.8,0.0,6.8,,,,35858,"release 4.0's final layout timed by group before the spare layout: write fan-out +180.3 ps, fetch select at macros +97.8 ps, clock-gate enable +76.9 ps, line read +3.8 ps (flow's extraction, SS)"
025,2026-12-22,1ee58da,signoff,1.066,12.5,0.0,8.8,0,0,8992.2,35858,"spare-cell level: layouts A to G, G taken (97 groups, 1,149 spare cells, reach 16.71 um; line read +67.4 ps and read ID match +15.2 ps in the flow); first whole run of tld_spare with --record SIGNOFF PASS, 29 passed, faults 19/19, 70.4 mW, drop 0.64%/0.61%"
026,2026-12-22,e1d4f92,signoff,1.066,,,,,,,,"make signoff of five configurations from a clean checkout at six threads, each stream timed: tld 29, tld_eco 29, tld_compact 41, tld_fast 44, tld_gated 43 min; 115 min in all, peak 35.0 GB; SIGNOFF PASS each, releases 1.0 to 4.0 bit for bit"
027,2026-12-22,d71be9d,signoff,1.066,12.5,0.0,8.8,0,0,8992.2,35858,"make signoff of six configurations from a clean checkout beside the lock, two streams longest first, 86 min, peak 35.8 GB: SIGNOFF PASS for each (tld_spare 30 passed, lock 3/3, record 20/20, faults 19/19), releases 1.0 to 4.0 bit for bit, tld_spare's final DEF equal to run 025's"
028,2026-12-22,39ce061,release,1.066,12.5,0.0,8.8,0,0,8992.2,35858,"release 4.1: signoff run --release of tld_spare on the run 027 build, SIGNOFF PASS, 30 passed, lock 3/3, record 20/20, faults 19/19, goals 6/6, nothing open"
029,2026-12-22,427d03c,eco,1.066,15.2,0.0,9.4,0,0,8992.2,35858,"metal-only change of revision 1.3 on release 4.1's final DEF: 4 spares taken (g012, g013), 12 nets changed on M1 to M4, layer check and frozen 17 of 17 pass (no cell added, removed, resized or moved); changed paths setup +379.1 ps at least, hold at FF +32.0 ps at least; own equivalence run inconclusive (flow's timing in this row)"
030,2026-12-22,d168442,signoff,1.066,12.5,0.0,8.8,0,0,8992.2,35858,"tld_metal first whole run with --record: SIGNOFF PASS, 30 passed, faults 9 of 9, goals 11 of 11, frozen figures 0/0/0/0 and 12 nets rerouted, 70.42 mW, drop 0.643% VDD 0.614% VSS, equal to release 4.1"
031,2026-12-22,d7bc53e,release,1.066,12.5,0.0,8.8,0,0,8992.2,35858,"signoff run --release of tld_metal on the run 030 build: SIGNOFF PASS, 31 passed, lock 2/2, record 20/20, faults 9/9, goals 11/11, frozen 17/17, nothing open; no clean-checkout make signoff of the seven configurations"
032,2026-12-22,bb71174,proof,1.066,,,,,,,35858,"release 4.2 final netlist against revision 1.3: five direct proofs from the RTL end with exit 2 (revision 1.3 hints, release 4.1 hints with 3 points undecided, those with the change made in the guide stages, reset named, longer budget); taken: RTL against synthesized netlist (exit 0), then synthesized against final register by register (exit 0, 3 s); its XNOR2 fault fails on irq_enable[6]"
033,2026-12-22,1d573e3,signoff,1.066,12.5,0.0,8.8,0,0,8992.2,35858,"make signoff of seven configurations from a clean clone: first pass (bb71174) SIGNOFF PASS for six in 78 min, peak 36.9 GB, tld_metal stream stopped by its layer fault running beside the change stage; after the make-order fix the same clone ran tld_metal (12 + 14 min, SIGNOFF PASS 31 passed, lock 2/2, record 20/20, frozen 17/17) and the released check (1.0 to 4.1 bit for bit) in 27 min"
034,2026-12-22,0e8ebd4,release,1.066,12.5,0.0,8.8,0,0,8992.2,35858,"release 4.2: signoff run --release of tld_metal on the run 033 build, SIGNOFF PASS, 31 passed, lock 2/2, record 20/20, frozen 17/17, faults 9/9, goals 11/11, nothing open"
035,2026-12-23,ab80657,signoff,1.066,26.4,0.0,9.4,0,0,8995.8,35858,"revision 1.4 (tld_repair) laid out with release 4.1's settings: layout 1 +23.3 ps in the flow but spare reach 17.14 um; north-west corner blockages before placement and before its legalisation moved the layout (+4.9, +3.3 ps), at the route stage's legalisation kept it (+27.4 ps, reach 16.73 um); first whole run with --record on ab80657's build SIGNOFF PASS, 29 passed, faults 20/20, 70.44 mW, drop 0.643%/0.639%"
036,2026-12-23,c97cbb3,signoff,1.066,26.4,0.0,9.4,0,0,8995.8,35858,"make signoff of six configurations from a clean clone of c97cbb3 (empty build): SIGNOFF PASS for tld_repair (30 passed, lock 2/2, record 20/20, faults 20/20, goals 6/6; 19 + 23 min), tld_spare, tld_gated, tld_fast, tld_compact and tld (30 each); releases 1.0 to 4.1 bit for bit; 100 min, peak 37,571 MiB; release 4.3 final DEF 15d9a391, netlist 369fa43e"
037,2026-12-23,c4f9f61,release,1.066,26.4,0.0,9.4,0,0,8995.8,35858,"release 4.3: signoff run --release of tld_repair on the run 036 build, SIGNOFF PASS, 30 passed, lock 2/2, record 20/20, faults 20/20, goals 6/6, nothing open, 18 min"
038,2026-12-23,33f4a3b,study,1.066,,,,,,,,"other draws of the sustained workload: the case made with seeds 1001 to 1064 of its generator on revision 1.4's bench (make repair-workload-draws), 3.166 to 3.381 indices a cycle, median 3.279, two below 3.2 (failed on the rate alone); the case's own draw 3.406 (8,088 indices in 2,375 cycles, 168 bitmask records); revision 1.0 gives the same table"
