run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,cells,note
r01_first_synthesis,2026-12-25,e9eb17e,synthesis,0.002,0.000,,,,12531,58840,first whole synthesis at SS; slack by the synthesis layout estimate; ideal-clock slack -0.171
r02_first_placement,2026-12-25,2df225e,global route,0.021,0.000,-0.006,1,,13457,61262,placed at 54.9% with scan flops; setup 0.042 after placement; hold before repair
r03_clock_tree_and_route,2026-12-25,72932c0,route,0.025,0.000,0.010,0,0,13767,64382,trees at 170 ps insertion and 27 ps skew (SS); extracted slack from the flow; router clean
r04_first_signoff,2026-12-25,8567178,sign-off,0.045,0.000,0.010,0,166,13766,64245,whole run failed crossings (unlisted) and drc (M6.W.2 on supply stacks); port buffers added after the timing run
r05_signoff_pass,2026-12-25,dd4f790,sign-off,0.039,0.000,0.010,0,0,13766,65141,whole sign-off passed; own view check still fails (pending)
r06_rtl_freeze,2026-12-25,506f968,freeze,,,,,,25973,,RTL frozen at 1f690a5; outline frozen; die 131.598 x 197.370 um
r07_frozen_signoff,2026-12-25,506f968,sign-off,0.039,0.000,0.010,0,0,13735,65141,whole sign-off passed at the frozen outline; view check open
r08_clean_signoff,2026-12-25,da66101,sign-off,0.039,0.000,0.010,0,0,13735,65141,clean checkout; sign-off passed and every own check passed
r09_closure_signoff,2026-12-25,2ec3a47,sign-off,0.039,0.000,0.013,0,0,13835,66388,clean checkout with the lock in place; sign-off passed with lock and goals; every own check passed; recorded
r10_release_signoff,2026-12-25,40a6307,release sign-off,0.039,0.000,0.013,0,0,13835,66388,release 1.0; clean checkout with the lock in place and the release bars; sign-off, record and rebuilt passed; every own check passed
r11_outline_1_1,2026-12-25,83ea0e2,sign-off,0.036,0.000,0.015,0,0,13816,66246,1.1 outline 129.600 x 200.340 um with 164 spare cells; M9 straps at 10.8 um; sign-off passed but rebuilt (views of an earlier run); every own check passed; recorded
r12_release_1_1,2026-12-25,a2645b3,release sign-off,0.036,0.000,0.015,0,0,13816,66246,release 1.1; clean checkout with the lock in place and the release bars; sign-off, record and rebuilt passed; every own check passed; same GDS as r11
r13_outline_1_0,2026-12-25,a2645b3,sign-off,0.039,0.000,0.013,0,0,13835,66388,1.0 outline rebuilt from release 1.1's commit beside r12; sign-off passed with its die area and views; GDS and views equal to r10's; grid check and one-pattern trial route fail as G1 states
r14_outline_1_2,2026-12-25,d7325d9,sign-off,0.037,0.000,0.016,0,0,13882,66807,1.2 outline 129.600 x 194.400 um at 54.22% from a 1.08 um margin; M8 straps at 5.76 um a net; drop 1.05% VDD; sign-off passed with lock and goals; every own check passed; recorded
r15_release_1_2,2026-12-25,2e142eb,release sign-off,0.037,0.000,0.016,0,0,13882,66807,release 1.2; clean checkout with the lock in place and the release bars; sign-off with goals on die area width and height, record and rebuilt passed; every own check passed; same views as r14; first attempt stopped by the out-of-memory killer with three runs side by side
r16_outline_1_1,2026-12-25,2e142eb,sign-off,0.036,0.000,0.015,0,0,13816,66246,1.1 outline rebuilt from release 1.2's commit; sign-off passed with its die area and views; every view equal to r12's; floorplan check fails on the aspect as G4 states
r17_outline_1_0,2026-12-25,2e142eb,sign-off,0.039,0.000,0.013,0,0,13835,66388,1.0 outline rebuilt from release 1.2's commit beside r15; sign-off passed with its die area and views; every view equal to r10's; grid check and one-pattern trial route fail as G1 states
r18_eco_1_3,2026-12-25,6f0f96e,sign-off,0.037,0.000,0.016,0,0,13882,66807,release 1.3 metal-only change of release 1.2 on 26 spares; 69 nets rerouted; frozen and goals passed with no cell added removed moved or resized; every own check passed; first map failed equivalence on queue_swap_q[7] and was fixed
r19_release_1_3,2026-12-26,0297a61,release sign-off,0.037,0.000,0.016,0,0,13882,66807,release 1.3; clean checkout with the lock in place and the release bars; release 1.2 rebuilt and held to r15's SHA-256; frozen goals record and rebuilt passed; every own check and self-test passed; same views as r18; first attempt at 9225741 stopped on the missing reference synthesis
r20_release_1_2_at_1_3,2026-12-26,0297a61,release sign-off,0.037,0.000,0.016,0,0,13882,66807,release 1.2 rebuilt from release 1.3's commit beside r19; sign-off with the release bars passed; every own check and self-test passed; every view equal to r15's
r21_releases_1_1_1_0_at_1_3,2026-12-26,0297a61,hand-off views,,,,,,,,releases 1.1 and 1.0 rebuilt to their views from release 1.3's commit; all 20 views of each equal to r12's and r10's; sign-off not run
r22_baseline_1_3,2026-12-26,0297a61,power baseline,,,,,,,,release 1.3 measured for release 1.4: whole-workload and streaming-window power; standard-cell leakage 0.995 mW; hold buffers and cells by kind; no layout built
r23_recovery_1_4,2026-12-26,5a36944,whole sign-off,0.024,0.000,0.010,0,0,13684,64911,release 1.4 development run with --record; SIGNOFF PASS; power 23.28 mW; standard-cell leakage 53.9% of r22; every own check passed
r24_release_1_4,2026-12-26,7e3c186,release sign-off,0.024,0.000,0.010,0,0,13684,64911,release 1.4; clean checkout with the lock in place and the release bars; goals record and rebuilt passed with the abstract and pin order equal to release 1.3's; every own check and self-test passed; same views as r23; a first run at d60770f failed the scan self-test on a placed design without chains
r25_release_1_3_at_1_4,2026-12-26,d60770f,release sign-off,0.037,0.000,0.016,0,0,13882,66807,release 1.3 signed off again at release 1.4 with the release bars; release 1.2 rebuilt and held to r15's SHA-256; every view equal to r19's; one commit before release 1.4's whose code change release 1.3 reads with the same value; a first attempt stopped when memory ran out
r26_release_1_2_at_1_4,2026-12-26,7e3c186,release sign-off,0.037,0.000,0.016,0,0,13882,66807,release 1.2 rebuilt from release 1.4's commit; sign-off with the release bars passed; every own check passed; every view equal to r15's
r27_releases_1_1_1_0_at_1_4,2026-12-26,7e3c186,hand-off views,,,,,,,,releases 1.1 and 1.0 rebuilt to their views from release 1.4's commit; all 20 views of each equal to r12's and r10's; sign-off not run
r28_trial_1_5,2026-12-26,5c09a31,global route,0.014,0.000,0.010,0,,13858,65530,release 1.4's function synthesized to 1.000 ns and laid out through the global route with release 1.5's stages; no class fails and SLVT is 29.1% against 35%; no RTL change needed
r29_grade_1_5,2026-12-26,9e511e3,whole sign-off,0.025,0.000,0.007,0,0,13799,66075,release 1.5 development run with --record; SIGNOFF PASS at 1.000 ns on the speed grade's limits; power 24.58 mW; every own check passed; a first attempt before 9e511e3 failed only the spare check (lanes off their clusters) and the rebuilt check (views not yet committed)
r30_release_1_5,2026-12-26,1e72da4,release sign-off,0.025,0.000,0.007,0,0,13799,66075,release 1.5 at 1.000 ns; clean checkout with the lock in place and the release bars; SIGNOFF PASS with goals record and rebuilt passing and the abstract and pin order equal to release 1.3's; every own check and self-test passed; same views as r29
r31_release_1_4_at_1_5,2026-12-26,1e72da4,release sign-off,0.024,0.000,0.010,0,0,13684,64911,release 1.4 signed off again from release 1.5's commit with the release bars; every own check and self-test passed; every view equal to r23's
r34_releases_1_1_1_0_at_1_5,2026-12-26,1e72da4,hand-off views,,,,,,,,releases 1.1 and 1.0 rebuilt to their views from release 1.5's commit; all 20 views of each equal to r12's and r10's; sign-off not run
r32_release_1_3_at_1_5,2026-12-26,1e72da4,release sign-off,0.037,0.000,0.016,0,0,13882,66807,release 1.3 signed off again from release 1.5's commit with the release bars; release 1.2 rebuilt and held to r15's SHA-256; every own check and self-test passed; every view equal to r19's
r33_release_1_2_at_1_5,2026-12-26,1e72da4,release sign-off,0.037,0.000,0.016,0,0,13882,66807,release 1.2 rebuilt from release 1.5's commit; sign-off with the release bars passed; every own check passed; every view equal to r15's
r35_trial_1_5_enables,2026-12-26,5c09a31,global route,0.014,0.000,0.010,0,,13858,65530,trial r28 rebuilt from its commit to the same class table; the enable report names all seven macro gates' enables with their start points and slack from 262.7 to 480.5 ps
r36_ci_1_5,2026-12-26,489000d,placement,,,,,,,,CI places release 1.5 through stitching with equivalence early sign-off and floorplan check; four broken inputs each fail it; an open ground had passed the placement of 1.2 and 1.5 until the supply item of the floorplan check
r37_window_1_5,2026-12-26,15e81ed,streaming-window power,,,,,,,,release 1.5 rebuilt and held to r29's views; streaming-window power 41.23 mW at 1.000 GHz against 37.48 mW for 1.4 and 42.13 mW for 1.3; no limit
r38_releases_at_1_5_1,2026-12-26,15e81ed,hand-off views,,,,,,,,releases 1.4 1.3 1.2 1.1 and 1.0 rebuilt from release 1.5.1's code; every view equal to r23's r19's r15's r12's and r10's; sign-off not run
r39_status_bridge_1_6,2026-12-27,eb03dc2,sign-off,0.025,0.000,0.010,0,0,9046,65581,release 1.6 development: status bridge reset in order (two handshakes and returned resets) then the masked first core_reset reply and the drop mark; 1000 MHz part SIGNOFF PASS setup +25.1 ps hold FF +10.1 ps 24.55 mW; 900 MHz part SIGNOFF PASS setup +25.0 ps hold FF +9.6 ps 23.23 mW 8900.4 um2 64855 cells (figures of the 1000 MHz part in the columns)
r40_release_1_6,2026-12-27,ed281c6,release sign-off,0.025,0.000,0.010,0,0,9046,65581,release 1.6 1000 MHz part from a clean checkout with the release bars: SIGNOFF PASS 30 passed; views equal to r39's; own checks all pass but utilization at the floorplan 54.84% over the 54.5% band; window power 41.16 mW
r41_release_1_6,2026-12-27,ed281c6,release sign-off,0.025,0.000,0.010,0,0,8900,64855,release 1.6 900 MHz part from a clean checkout with the release bars: SIGNOFF PASS 30 passed; views equal to r39's; own checks all pass but the flat ring hop (21.9 ps from the views at SS) and lanes 1 and 2 at 50.3 and 52.7 um from their spare clusters; leakage 0.538 mW and window 37.45 mW pass the recovery check
r42_releases_at_1_6,2026-12-27,ed281c6,hand-off views,,,,,,,,releases 1.5 1.4 1.3 1.2 1.1 and 1.0 rebuilt from release 1.6's code (1.2 and 1.3 at eb03dc2 and 1.0 at 7662ce6); every view equal to r29's r23's r19's r15's r12's and r10's; sign-off not run
r43_ci_1_6,2026-12-27,7662ce6,placement,,,,,,,,CI at ed281c6 failed on the 1000 MHz part's floorplan utilization; CI placing the 900 MHz part passed at 7662ce6 in 27 min 34 s beside other runs
r44_layouts_1_7,2026-12-27,0f735e2,sign-off,0.025,0.000,0.010,0,0,8782,63040,release 1.7 development: 1000 MHz part synthesized at high effort and both parts laid out again with the lane placement and the ring ports buffered; 1000 MHz SIGNOFF PASS setup +25.4 ps hold FF +10.2 ps 24.49 mW floorplan 53.58%; 900 MHz SIGNOFF PASS setup +26.1 ps hold FF +9.2 ps 23.29 mW 8875.8 um2 64420 cells flat ring hop within 3.0 ps and spares within 14.1 um; every own check passes (figures of the 1000 MHz part in the columns)
r47_releases_at_1_7,2026-12-27,0f735e2,hand-off views,,,,,,,,releases 1.6 (both parts) 1.5 1.4 1.3 1.2 1.1 and 1.0 rebuilt from release 1.7's code; every view equal to r39's r29's r23's r19's r15's r12's and r10's; sign-off not run
r48_ci_1_7,2026-12-27,069e0fa,placement,,,,,,,,CI at the release commit placing the 1.2 outline and the 1000 MHz part of release 1.7 passed in 28 min 40 s beside other runs and at e6504af in 26 min 14 s alone; floorplan 53.58%
r45_release_1_7,2026-12-27,069e0fa,release sign-off,0.025,0.000,0.010,0,0,8782,63040,release 1.7 1000 MHz part from a clean checkout with the release bars: SIGNOFF PASS 30 passed; views equal to r44's; every own check passes with r44's figures; floorplan 53.58%; window power 41.01 mW
r46_release_1_7,2026-12-27,069e0fa,release sign-off,0.026,0.000,0.009,0,0,8876,64420,release 1.7 900 MHz part from a clean checkout with the release bars: SIGNOFF PASS 30 passed; views equal to r44's; every own check passes with r44's figures; flat ring hop within 3.0 ps of the views and spares within 14.1 um; leakage 0.553 mW and window 37.55 mW pass the recovery check
