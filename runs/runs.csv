run,date_utc,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
first_placement_default_halo,2026-12-20 16:37,pitaya_engine,global placement,-40.0,-1858,,,,,8 lanes; platform's 10 um macro halo
first_placement_default_halo,2026-12-20 16:37,pitaya_linebuf,global placement,40.3,0,,,,,8 lanes
first_placement_default_halo,2026-12-20 16:37,pitaya_top,global placement,-2570.7,-1107652,,,,,port buffers spread across the die by the halo blockages
first_placement_keepout_halo,2026-12-20 16:39,pitaya_engine,global placement,-1.5,-2.9,,,,,halo set to the keep-outs
first_placement_keepout_halo,2026-12-20 16:39,pitaya_linebuf,global placement,43.0,0,,,,,
first_placement_keepout_halo,2026-12-20 16:39,pitaya_top,global placement,-201.0,-8985,,,,,
first_placement_strip,2026-12-20 16:43,pitaya_top,global placement,-158.3,-3012,,,,,port cells moved into the west strip
first_placement_final,2026-12-20 16:53,pitaya_engine,global placement,20.3,0,,,,,8 lanes; 52.2% utilisation
first_placement_final,2026-12-20 16:53,pitaya_linebuf,global placement,43.0,0,,,,,46.6% utilisation
first_placement_final,2026-12-20 16:53,pitaya_top,global placement,-157.3,-2489,,,,,RTL paths: AXI ready gating; merge counters; rec valid to gate enable
top_timing_rtl_before,2026-12-20 17:14,pitaya_top,global placement,-692.5,-1963,,,,,6 lanes; before the top's RTL timing changes
top_timing_rtl_after,2026-12-20 17:47,pitaya_engine,global placement,13.1,0,,,,,6 lanes; 51% utilisation; 31166 placed cells
top_timing_rtl_after,2026-12-20 17:47,pitaya_linebuf,global placement,40.0,0,,,,,47% utilisation; 3639 placed cells
top_timing_rtl_after,2026-12-20 17:47,pitaya_top,global placement,58.0,0,,,,,81% of the core with partitions; 16083 own placed cells; total placed 144386
route_leaf_branch,2026-12-20 17:21,pitaya_linebuf,detailed route,1.0,0,0.8,0,0,11978,SRAM clocks hung from the nearest leaf's parent; flow's final report; area with the banks
route_one_tree,2026-12-20 17:22,pitaya_linebuf,detailed route,35.7,0,11.2,0,0,,SRAMs in the register tree; 244 ps insertion; flow's final report
route_sram_tree,2026-12-20 17:28,pitaya_linebuf,GDS,53.3,0,2.1,0,0,,SRAMs on a tree of their own from the port; sign-off reading; bench failed on the register reset test
route_final,2026-12-20 18:01,pitaya_linebuf,GDS,61.0,0,13.5,0,0,12004,hold margin 20; constraints read again after global routing; sign-off FAIL on mutants and record only
route_first,2026-12-20 17:35,pitaya_engine,detailed route,-0.4,,9.6,35,0,,one-corner reading for setup and flow's report for hold; M6 overflow below the register files
route_margins,2026-12-20 17:38,pitaya_engine,detailed route,8.3,0,1.7,1,0,,setup margin 10; hold margin 20; M6 derate 0.10; 1536 hold buffers; one-corner reading
route_hold15,2026-12-20 17:44,pitaya_engine,detailed route,16.3,0,9.0,1,0,,hold margin 15; 786 hold buffers; one-corner reading
route_signoff_first,2026-12-20 17:47,pitaya_engine,GDS,14.7,0,3.8,2,0,,sign-off reading; electrical failed on rec_data[13] and rec_data[22] without port buffers
route_final,2026-12-20 18:10,pitaya_engine,GDS,20.0,0,5.6,2,0,7131,port buffers restored; constraints read again after global routing; sign-off FAIL on structure mutants and record only
route_final_recheck,2026-12-20 18:36,pitaya_engine,GDS,20.0,0,5.6,2,0,7131,rerun of the final settings; sign-off FAIL on record only
route_final_recheck,2026-12-20 18:48,pitaya_linebuf,GDS,61.0,0,13.5,0,0,12004,sign-off rerun on the same layout; FAIL on mutants and record only
top_place_routed_views,2026-12-20 18:25,pitaya_top,global placement,31.8,0,,,,,partitions as routed views (engine 18:10; line buffer 18:01); slow and fast corners
top_route_stock_layers,2026-12-20 18:42,pitaya_top,global route,,,,14517,,,failed: own clock trunk; channel beside engine 2 short of tracks at the platform's 25% layer adjustment
top_route_queues_held,2026-12-20 18:53,pitaya_top,global route,48.4,0,,1437,,,failed: dispatch queues held above their engines; wns at global placement; M5 and M7 adjustment 10%
top_route_first_routed,2026-12-20 18:55,pitaya_top,final report,17.6,0,6.6,0,0,,flow's reading; layer adjustments M3 10% M5 5% M7 0; partitions 5 to 27 ps late on extracted wires
top_signoff_groups_1,2026-12-20 19:00,pitaya_top,sign-off groups,13.1,0,6.1,,,2296.8,12 groups; electrical failed on 3 slews
top_route_response_held,2026-12-20 19:28,pitaya_top,global route,-117.7,,,2099,,,failed trial: response registers held above their engines; wns at global placement
top_route_request_held,2026-12-20 19:57,pitaya_top,final report,14.1,0,12.6,0,0,,request register held beside the line buffer's pins; extraction rules in estimates; routed clock offsets and repair
top_signoff_groups_2,2026-12-20 20:04,pitaya_top,sign-off groups,15.0,0,6.4,,,2191.3,12 groups; electrical failed on 4 slews (test_mode at the clock gates)
top_route_engine_2017,2026-12-20 20:30,pitaya_top,global route,35.0,,,638,,,failed: engine re-routed at 20:17 with 198 ps of insertion; wns at global placement
top_route_pin_keepouts,2026-12-20 20:42,pitaya_top,final report,9.8,0,14.5,1,0,,keep-outs beside the partitions' pins; one gcell edge one track over; router 9013 to 0 violations; GDS merged
top_signoff_groups_3,2026-12-20 20:48,pitaya_top,sign-off groups,6.3,0,14.4,,,2194.7,all 12 groups pass; 289.2 mm of wire
engine_signoff_pass,2026-12-20 20:51,pitaya_engine,sign-off,19.6,0,9.9,,0,7131,SIGNOFF PASS at commit 8b242a1 (28 checks passed); global-route overflow of the 20:17 re-route not read
linebuf_signoff_open,2026-12-20 21:08,pitaya_linebuf,sign-off,61.0,0,13.5,0,0,12004,SIGNOFF OPEN at commit a3456ef: only mutants open (23 of 30); figures recorded
top_signoff_whole,2026-12-20 21:06,pitaya_top,sign-off,6.3,0,14.4,,0,2194.7,FAIL on structure (70 unread inputs) levels (line buffer) and record; DRC LVS IR 0.71% and 27 checks pass; run in a copy with one list of open items
top_trial_one_channel_gate,2026-12-20 22:18,pitaya_top,global route,,,,3570,,,storage gates with one gate for the channel; queue gate free; global routing failed
top_trial_queue_gate_north,2026-12-20 22:25,pitaya_top,detailed route,,,,1673,,,queue gate held at the north queue; router at 361566 violations in pass 4; stopped
top_trial_clock_nets,2026-12-20 22:25,pitaya_top,detailed route,,,,1727,,,gated clock nets marked as clock nets; router stopped with 1871 violations
top_trial_group_gates,2026-12-20 22:33,pitaya_top,detailed route,,,,312,,,a gate for each channel group held beside its engine; router stopped with 5071 violations
top_trial_pinned_responses,2026-12-20 22:45,pitaya_top,sign-off groups,-6.8,,-2.6,1 edge,,,router clean; response register bits held level with their pins; 4 slew misses; 12 scan outputs without port buffer; clock aim 561 ps
top_trial_free_queue_gate,2026-12-20 23:00,pitaya_top,sign-off groups,14.1,0,0.6,1 edge,,,router clean; queue gate free; chains stitched after global placement; scan outputs buffered; clock aim 494 ps
release_engine_signoff,2026-12-20 23:15,pitaya_engine,sign-off,19.6,0,9.9,,0,4742.8,SIGNOFF PASS (27 checks) in a clean clone of 1df401c; final netlist identical to the first pass
release_linebuf_signoff,2026-12-20 23:34,pitaya_linebuf,sign-off,61.0,0,13.5,,0,651.2,SIGNOFF PASS (27 checks) with its own bench; mutants 27 of 30 and 19 of 20; repeated at 00:34 on 2866c94 to record
release_top_signoff,2026-12-20 23:53,pitaya_top,sign-off,14.1,0,0.6,,0,2192.9,SIGNOFF PASS (29 checks) in a clean clone of 2866c94; levels pass; IR 0.72%; idle power 9.2% by the own check
eco_engine_round,2026-12-21 01:51,pitaya_engine,ECO round 870 ps,11.6,0,7.4,,,,189 cells resized (0.53%); margin 25 ps; router clean
eco_top_round,2026-12-21 01:52,pitaya_top,ECO round 870 ps,5.1,0,12.4,,,,11 cells resized (0.05%) on the engine's ECO views; router clean
eco_engine_signoff,2026-12-21 02:08,pitaya_engine,sign-off 870 ps,11.8,0,10.3,,0,4744,SIGNOFF PASS pitaya_engine_eco (28 checks; frozen included)
eco_linebuf_signoff,2026-12-21 02:15,pitaya_linebuf,sign-off 870 ps,33.2,0,13.5,,0,651.2,SIGNOFF PASS pitaya_linebuf_eco (27 checks) on the signed-off layout
eco_top_signoff,2026-12-21 02:15,pitaya_top,sign-off 870 ps,,,-2.0,,7879,,FAIL on sdc (absolute port delays of the specification) slack (hold on ref0_ready) lvs and drc (fill cells of the ECO GDS)
outline_engine_route,2026-12-21 03:27,pitaya_engine,final report,21.9,0,7.8,2,0,7215.1,new floorplan 161.676 x 85.86 um; 54.04% routed; own insertion 172.2 ps at SS
outline_linebuf_route,2026-12-21 03:27,pitaya_linebuf,final report,49.1,0,13.6,0,0,11981.8,new floorplan 91.80 x 293.22 um; 45.92% routed
outline_top_first,2026-12-21 03:33,pitaya_top,final report,41.9,0,15.7,0,0,,new outline with the old trunk; top registers at 491.3 ps in the flow
outline_top_trunk,2026-12-21 03:35,pitaya_top,final report,14.0,0,15.6,0,0,,two trunk stages and branch repeaters; top registers at 477.0 ps; channels 12.012 um (floorplan check FAIL)
outline_top_spaced,2026-12-21 04:27,pitaya_top,final report,29.3,0,17.1,6,0,,engines spaced by whole tracks; channels 11.964 um; top registers at 471.2 ps
outline_top_strap_trial,2026-12-21 05:07,pitaya_top,final report,-72.0,-2373.2,16.9,484,0,,M7 straps moved over the engines' centre line; a pair in mid-channel; dropped
outline_engine_signoff,2026-12-21 04:00,pitaya_engine,sign-off,21.4,0,9.1,,0,4753.4,SIGNOFF PASS (27 checks) on the working build
outline_linebuf_signoff,2026-12-21 03:53,pitaya_linebuf,sign-off,61.5,0,11.6,,0,626.5,SIGNOFF PASS (27 checks) on the working build
outline_top_signoff,2026-12-21 05:50,pitaya_top,sign-off,27.9,0,14.2,,0,2179.8,SIGNOFF OPEN (28 passed; ir open as a tool row: 1.20% at the engines' centres); own top-ir VDD 0.747%
outline_eco_engine_round,2026-12-21 04:01,pitaya_engine,ECO round 870 ps,14.9,0,13.5,,0,,208 of 36162 instances changed (0.58%); hold repair after setup
outline_eco_top_round,2026-12-21 05:12,pitaya_top,ECO round 870 ps,9.4,0,17.1,,0,,6 of 22047 instances changed (0.03%); GDS merge finds every LEF
outline_eco_engine_signoff,2026-12-21 04:30,pitaya_engine,sign-off 870 ps,14.0,0,13.6,,0,4757.7,SIGNOFF PASS pitaya_engine_eco (28 checks; frozen included)
outline_eco_linebuf_signoff,2026-12-21 04:14,pitaya_linebuf,sign-off 870 ps,40.2,0,11.6,,0,626.5,SIGNOFF PASS pitaya_linebuf_eco (27 checks)
outline_eco_top_signoff,2026-12-21 05:50,pitaya_top,sign-off 870 ps,6.1,0,14.2,,0,2180.2,SIGNOFF OPEN pitaya_top_eco (29 passed; ir open as a tool row: 1.23%); lvs and drc pass
release_1_0_engine,2026-12-21 06:08,pitaya_engine,sign-off,21.4,0,9.1,2,0,4753.4,release 1.0 (clean clone of 7b92554): SIGNOFF PASS (28 checks; record compared)
release_1_0_linebuf,2026-12-21 06:14,pitaya_linebuf,sign-off,61.5,0,11.6,0,0,626.5,release 1.0: SIGNOFF PASS (28 checks)
release_1_0_top,2026-12-21 06:55,pitaya_top,sign-off,27.9,0,14.2,6,0,2179.8,release 1.0: SIGNOFF OPEN (29 passed; ir a tool row); own checks PASS at 909 ps; top-ir VDD 0.747%
release_1_0_engine_eco,2026-12-21 07:36,pitaya_engine,sign-off 870 ps,14.0,0,13.6,,0,4757.7,release 1.0: SIGNOFF PASS pitaya_engine_eco (29 checks); 208 instances changed (0.58%)
release_1_0_linebuf_eco,2026-12-21 07:42,pitaya_linebuf,sign-off 870 ps,40.2,0,11.6,,0,626.5,release 1.0: SIGNOFF PASS pitaya_linebuf_eco (28 checks)
release_1_0_top_eco,2026-12-21 08:07,pitaya_top,sign-off 870 ps,6.1,0,14.2,,0,2180.2,release 1.0: SIGNOFF OPEN pitaya_top_eco (30 passed; ir a tool row); own flat timing -0.25 ps (missed); make signoff failed: eco-checks
eco_port_buffers_top,2026-12-21 09:47,pitaya_top,sign-off 870 ps,34.5,0,14.2,,0,2181.3,working build: top ECO round sizes 9 port buffers (margin 30 ps); SIGNOFF OPEN pitaya_top_eco (29 passed; ir a tool row); own flat timing +17.86 ps at 870 (was -0.25); ECO own checks PASS
release_1_1_engine,2026-12-21 11:49,pitaya_engine,sign-off,21.4,0,9.1,2,0,4753.4,release 1.1 (clean clone of c967d4b): SIGNOFF PASS (28 checks; record compared 24 of 24)
release_1_1_linebuf,2026-12-21 11:58,pitaya_linebuf,sign-off,61.5,0,11.6,0,0,626.5,release 1.1: SIGNOFF PASS (28 checks; record 16 of 16)
release_1_1_top,2026-12-21 13:21,pitaya_top,sign-off,27.9,0,14.2,6,0,2179.8,release 1.1: SIGNOFF OPEN (29 passed; ir a tool row; record 25 of 25); own checks PASS at 909 ps; top-ir VDD 0.756% with the partitions' via arrays; flat setup +19.36 hold +13.61
release_1_1_engine_eco,2026-12-21 14:34,pitaya_engine,sign-off 870 ps,14.0,0,13.6,,0,4757.7,release 1.1: SIGNOFF PASS pitaya_engine_eco (29 checks; record 24 of 24); 208 instances changed (0.58%)
release_1_1_linebuf_eco,2026-12-21 14:44,pitaya_linebuf,sign-off 870 ps,40.2,0,11.6,,0,626.5,release 1.1: SIGNOFF PASS pitaya_linebuf_eco (28 checks; record 16 of 16)
release_1_1_top_eco,2026-12-21 16:00,pitaya_top,sign-off 870 ps,34.5,0,14.2,,0,2181.3,release 1.1: SIGNOFF OPEN pitaya_top_eco (30 passed; ir a tool row; record 25 of 25); ECO own checks PASS at 870 ps: flat setup +17.86 hold +13.99; top-ir VDD 0.790%; ir-sum VDD 1.567%; make signoff exit 0
offsets_trial,2026-12-21 17:53,pitaya_top,route,34.7,0,17.2,6,0,,release 1.1 top from its tree database with the clock offsets set again on the global routes (flow's final report); top registers mean 438.2 ps at SS
offsets_first,2026-12-21 18:09,pitaya_top,route,32.8,0,17.2,6,0,,commit 6556376 from sources; sign-off electrical failed in both revisions: slew 341.5 ps at rebuffer2213/A against 320; sign-offs stopped during drc
offsets_top,2026-12-21 20:23,pitaya_top,sign-off,29.1,0,8.5,6,0,2155.1,commit 9f38886 working run on release 1.1 partitions: SIGNOFF OPEN (29 passed; ir a tool row; record 25 of 25); clock latency 474.7 ps (release 1.1: 496.3); flat setup +17.48 hold +13.61; top-ir VDD 0.762%; ir-sum VDD 1.521%
offsets_top_eco,2026-12-21 20:36,pitaya_top,sign-off 870 ps,18.9,0,8.5,,0,2155.7,commit 9f38886 working run: SIGNOFF OPEN pitaya_top_eco (30 passed; ir a tool row; record 25 of 25); 9 instances changed (0.04%); flat setup +14.84 hold +13.99
release_1_2_engine,2026-12-21 22:43,pitaya_engine,sign-off,21.4,0,9.1,2,0,4753.4,release 1.2 (clean clone of 2cbb87a): SIGNOFF PASS (28 checks; record 24 of 24)
release_1_2_linebuf,2026-12-21 22:53,pitaya_linebuf,sign-off,61.5,0,11.6,0,0,626.5,release 1.2: SIGNOFF PASS (28 checks; record 16 of 16)
release_1_2_top,2026-12-21 23:56,pitaya_top,sign-off,29.1,0,8.5,6,0,2155.1,release 1.2: SIGNOFF OPEN (29 passed; ir a tool row; record 25 of 25); clock latency 474.7 ps skew 41.7 ps at SS; own checks PASS at 909 ps; top-ir VDD 0.762%; flat setup +17.48 hold +13.61
release_1_2_engine_eco,2026-12-22 00:51,pitaya_engine,sign-off 870 ps,14.0,0,13.6,,0,4757.7,release 1.2: SIGNOFF PASS pitaya_engine_eco (29 checks; record 24 of 24); 208 instances changed (0.58%)
release_1_2_linebuf_eco,2026-12-22 00:57,pitaya_linebuf,sign-off 870 ps,40.2,0,11.6,,0,626.5,release 1.2: SIGNOFF PASS pitaya_linebuf_eco (28 checks; record 16 of 16)
release_1_2_top_eco,2026-12-22 01:42,pitaya_top,sign-off 870 ps,18.9,0,8.5,,0,2155.7,release 1.2: SIGNOFF OPEN pitaya_top_eco (30 passed; ir a tool row; record 25 of 25); ECO own checks PASS at 870 ps: flat setup +14.84 hold +13.99; top-ir VDD 0.796%; ir-sum VDD 1.573%; 9 instances changed (0.04%); make signoff exit 0
release_1_3_engine,2026-12-22 15:01,pitaya_engine,sign-off,21.4,0,9.1,2,0,4753.4,release 1.3 (clean clone of b9934c2): SIGNOFF PASS (28 checks; record 24 of 24); gatesim 24 of 24 with wide and small422
release_1_3_linebuf,2026-12-22 15:05,pitaya_linebuf,sign-off,61.5,0,11.6,0,0,626.5,release 1.3: SIGNOFF PASS (28 checks; record 16 of 16)
release_1_3_top,2026-12-22 15:35,pitaya_top,sign-off,29.1,0,8.5,6,0,2155.1,release 1.3: SIGNOFF OPEN (29 passed; ir a tool row; record 25 of 25); clock latency 474.7 ps skew 41.7 ps at SS; own checks PASS at 909 ps; flat setup +17.48 hold +13.61; bench-netlist wide and small422 PASS
release_1_3_engine_eco,2026-12-22 16:18,pitaya_engine,sign-off 870 ps,14.3,0,12.2,,0,4755.7,release 1.3: SIGNOFF PASS pitaya_engine_eco (29 checks; record 24 of 24); round with the timer read as sign-off: 97 instances changed (0.27%); round +14.1 / +12.0
release_1_3_linebuf_eco,2026-12-22 16:23,pitaya_linebuf,sign-off 870 ps,40.2,0,11.6,,0,626.5,release 1.3: SIGNOFF PASS pitaya_linebuf_eco (28 checks; record 16 of 16)
release_1_3_top_eco,2026-12-22 16:52,pitaya_top,sign-off 870 ps,36.2,0,8.5,,0,2160.0,release 1.3: SIGNOFF OPEN pitaya_top_eco (30 passed; ir a tool row; record 25 of 25); round +36.3 against sign-off +36.2; 66 instances changed (0.30%); ECO own checks PASS: flat setup +8.69 hold +13.99; bench-netlist PASS; make signoff exit 0
area_recovery_c3,2026-12-23 00:24,pitaya_engine,sign-off,27.1,0,12.7,,0,4322.2,run C3 (layout inputs of 6ea519f; 27 register gates; new outline): SIGNOFF PASS with --record; 28663 placed cells
area_recovery_c3,2026-12-23 00:24,pitaya_top,sign-off,50.3,0,14.1,,0,2150.4,run C3: SIGNOFF OPEN (ir a tool row) with --record; 15134 placed cells; 133639 in all
release_2_0_engine,2026-12-23 01:23,pitaya_engine,sign-off,27.1,0,12.7,,0,4322.2,release 2.0 (clean clone of 44aff1e): SIGNOFF PASS (28 checks; record 24 of 24); 28663 placed cells
release_2_0_linebuf,2026-12-23 01:28,pitaya_linebuf,sign-off,66.3,0,18.7,,0,544.6,release 2.0: SIGNOFF PASS (28 checks; record 16 of 16); 3853 placed cells
release_2_0_top,2026-12-23 01:54,pitaya_top,sign-off,50.3,0,14.1,,0,2150.4,release 2.0: SIGNOFF OPEN (29 passed; ir a tool row; record 25 of 25); clock latency 445.6 ps skew 46.7 ps at SS; own checks PASS at 909 ps; flat setup +35.13 hold +13.48; 133639 placed cells in all
release_2_0_engine_eco,2026-12-23 02:24,pitaya_engine,sign-off 870 ps,18.8,0,14.1,,0,4324.4,release 2.0: SIGNOFF PASS pitaya_engine_eco (29 checks; record 24 of 24); 79 instances changed (0.25%); round +18.5
release_2_0_linebuf_eco,2026-12-23 02:28,pitaya_linebuf,sign-off 870 ps,57.5,0,18.7,,0,544.6,release 2.0: SIGNOFF PASS pitaya_linebuf_eco (28 checks; record 16 of 16)
release_2_0_top_eco,2026-12-23 02:53,pitaya_top,sign-off 870 ps,30.5,0,14.0,,0,2155.6,release 2.0: SIGNOFF OPEN pitaya_top_eco (30 passed; ir a tool row; record 25 of 25); ECO own checks PASS: flat setup +14.12 hold +14.52; top-ir VSS 0.609%; ir-sum VSS 1.398%; 76 instances changed (0.36%); make signoff exit 0
release_2_1_engine,2026-12-23 16:36,pitaya_engine,sign-off,25.1,0,11.5,,0,4403.2,release 2.1: SIGNOFF PASS (28 checks; record matched); 29015 placed cells; utilisation 54.58%
release_2_1_linebuf,2026-12-23 16:40,pitaya_linebuf,sign-off,66.3,0,18.7,,0,544.6,release 2.1: SIGNOFF PASS (28 checks; record matched); 3853 placed cells
release_2_1_top,2026-12-23 17:08,pitaya_top,sign-off,26.8,0,14.8,,0,2167.8,release 2.1: SIGNOFF OPEN (29 passed; ir a tool row; record matched); clock latency 442.4 ps skew 42.0 ps at SS; own checks PASS at 909 ps; flat setup +31.89 hold +12.89; 134693 placed cells in all
release_2_1_engine_eco,2026-12-23 17:47,pitaya_engine,sign-off 870 ps,21.1,0,15.0,,0,4409.5,release 2.1: SIGNOFF PASS pitaya_engine_eco (29 checks; record matched); 215 instances changed (0.68%); round +21.1
release_2_1_linebuf_eco,2026-12-23 17:52,pitaya_linebuf,sign-off 870 ps,57.5,0,18.7,,0,544.6,release 2.1: SIGNOFF PASS pitaya_linebuf_eco (28 checks; record matched)
release_2_1_top_eco,2026-12-23 18:26,pitaya_top,sign-off 870 ps,27.2,0,14.8,,0,2172.8,release 2.1: SIGNOFF OPEN pitaya_top_eco (30 passed; ir a tool row; record matched); ECO own checks PASS: flat setup +15.40 hold +14.76; top-ir VSS 0.883%; ir-sum VSS 1.671%; 75 instances changed (0.36%); make signoff exit 0
release_2_2_engine,2026-12-23 23:17,pitaya_engine,sign-off,25.1,0,11.5,,0,4403.2,release 2.2: SIGNOFF PASS (28 checks; record matched); 29015 placed cells; utilisation 54.58%; the layout of release 2.1
release_2_2_linebuf,2026-12-23 23:21,pitaya_linebuf,sign-off,66.3,0,18.7,,0,544.6,release 2.2: SIGNOFF PASS (28 checks; record matched); 3853 placed cells
release_2_2_top,2026-12-23 23:51,pitaya_top,sign-off,33.0,0,16.5,,0,2196.0,release 2.2: SIGNOFF OPEN (29 passed; ir a tool row; record matched); clock latency 445.5 ps skew 52.6 ps at SS; own checks PASS at 909 ps; flat setup +31.89 hold +12.89; 135638 placed cells in all
release_2_2_engine_eco,2026-12-24 00:26,pitaya_engine,sign-off 870 ps,21.1,0,15.0,,0,4409.5,release 2.2: SIGNOFF PASS pitaya_engine_eco (29 checks; record matched); 215 instances changed (0.68%); round +21.1
release_2_2_linebuf_eco,2026-12-24 00:31,pitaya_linebuf,sign-off 870 ps,57.5,0,18.7,,0,544.6,release 2.2: SIGNOFF PASS pitaya_linebuf_eco (28 checks; record matched)
release_2_2_top_eco,2026-12-24 01:00,pitaya_top,sign-off 870 ps,26.2,0,16.5,,0,2220.5,release 2.2: SIGNOFF OPEN pitaya_top_eco (30 passed; ir a tool row; record matched); ECO own checks PASS: flat setup +15.40 hold +14.76; top-ir VDD 0.770%; ir-sum VDD 1.547%; 342 instances changed (1.55%); make signoff exit 0
