run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_quadrant_cmul4,bf_quadrant,synthesis,,,,,,108884
synth_quadrant_cmul2,bf_quadrant,synthesis,,,,,,69837
synth_top,cyclades_bf,synthesis,,,,,,1831279
place_quadrant_1,bf_quadrant,placement,-10.278,-688.106,-0.161,,,117560
place_quadrant_2,bf_quadrant,placement,1.797,0.000,-0.158,,,115884
place_quadrant_3,bf_quadrant,placement,1.781,0.000,-0.167,,,116818
floorplan_top_1,cyclades_bf,power grid,,,,,,
place_top_1,cyclades_bf,placement,-3.228,-54.475,0.131,,,3150291
place_top_2,cyclades_bf,placement,-3.191,-67.411,0.131,,,3149543
place_top_3,cyclades_bf,placement,-1.518,-46.652,0.130,,,3149250
place_top_4,cyclades_bf,placement,-0.701,-0.921,0.117,,,3151092
place_top_5,cyclades_bf,placement,-0.093,-0.195,0.117,,,3151101
cts_top_1,cyclades_bf,clock tree (stopped),,,,,,
cts_top_2,cyclades_bf,clock tree,0.108,0.000,0.029,,,3166774
cts_quadrant_1,bf_quadrant,clock tree,1.446,0.000,0.048,,,123725
cts_quadrant_2,bf_quadrant,clock tree,1.460,0.000,0.037,,,120687
route_quadrant_1,bf_quadrant,global route,,,,0,,
route_quadrant_2,bf_quadrant,final,1.022,0.000,0.035,0,0,122619
signoff_quadrant_1,bf_quadrant,sign-off,1.023,0.000,-0.623,0,0,122619
route_quadrant_3,bf_quadrant,final,0.909,0.000,0.027,0,0,122674
signoff_quadrant_2,bf_quadrant,sign-off,0.909,0.000,0.026,0,0,122674
route_quadrant_4,bf_quadrant,final,1.026,0.000,0.028,0,0,122775
signoff_quadrant_3,bf_quadrant,sign-off,1.027,0.000,0.026,0,0,122775
route_top_1,cyclades_bf,global route (stopped),,,,445,,3166774
place_top_6,cyclades_bf,placement (failed),,,,,,
route_top_2,cyclades_bf,global route (stopped),,,,76,,3166774
route_top_3,cyclades_bf,global route,-0.030,,,0,,3166774
signoff_quadrant_4,bf_quadrant,sign-off (pass),1.027,0.000,0.026,0,0,122775
cts_top_3,cyclades_bf,clock tree,0.415,0.000,0.043,,,3223585
route_top_4,cyclades_bf,antenna repair (stopped),,,,overflow,,
route_top_5,cyclades_bf,global route and antennas,-1.093,-18.655,-0.111,0,,3248698
eco_top_1-4,cyclades_bf,eco (stopped),-2.432,-29.6,-0.015,,,
route_top_6,cyclades_bf,detailed route,-2.432,-29.621,-0.015,0,0,3248698
signoff_top_1,cyclades_bf,sign-off (fail),-2.448,-30.78,-2.088,0,,3248698
place_top_7,cyclades_bf,placement (current netlist),0.130,0.000,,,,
cts_top_4,cyclades_bf,clock tree (current netlist),-0.022,-0.022,0.036,,,3227708
route_quadrant_5,bf_quadrant,final (own tree),1.225,0.000,0.048,0,0,122103
signoff_quadrant_5,bf_quadrant,sign-off (pass),1.224,0.000,0.041,0,0,122103
place_top_8,cyclades_bf,placement (strips kept clear),-0.104,-0.104,,,,3151936
cts_top_5,cyclades_bf,clock tree (quadrant's own tree),0.097,0.000,0.048,,,3226538
route_top_7,cyclades_bf,global route and antennas,-1.660,-15.958,-0.167,248,,3256652
route_top_8,cyclades_bf,global route trial (no met3 south),-2.347,-7.073,0.036,794,,3254227
route_top_9,cyclades_bf,detailed route (stopped at 23 iterations),,,,,209,
route_top_10,cyclades_bf,final (16 iterations),-4.217,-26.903,-0.007,248,345,3256652
signoff_top_2,cyclades_bf,sign-off (fail),-4.272,-27.14,-1.621,248,82,3256652
route_quadrant_6,bf_quadrant,final (50% floorplan first tree),0.257,0.000,0.063,0,0,121094
route_quadrant_7,bf_quadrant,final (one root gates at registers leaves to clkbuf_2),0.616,0.000,0.048,0,0,118694
signoff_quadrant_6,bf_quadrant,sign-off (fail: clock slew at tt; leaves to clkbuf_8),0.694,0.000,0.037,0,0,115680
route_quadrant_9,bf_quadrant,final (no downsizing 16 registers a gate leaf),0.769,0.000,0.038,0,0,119914
signoff_quadrant_7,bf_quadrant,sign-off (pass),0.758,0.000,0.026,0,0,115890
place_top_9,cyclades_bf,placement (forwarded clocks and register stages),0.206,0.000,,,,2949873
cts_top_6,cyclades_bf,clock tree (trunk chains and region taps),-0.029,-0.029,-3.534,,,3031092
route_top_11,cyclades_bf,global route (no overflow) repair and diodes,0.064,0.000,0.053,0,,3061586
route_top_12,cyclades_bf,detailed route (0 markers at 18 iterations),,,,0,0,
route_top_13,cyclades_bf,antenna rounds (51 markers on ref_clk into the PLL zone),,,,,51,
eco_top_2,cyclades_bf,ECO timing repair and reroute (antenna round not kept),0.093,0.000,0.053,,2,
signoff_top_3,cyclades_bf,sign-off (fail: trunk opens),-0.058,-0.058,-1.205,0,21,489552
eco_top_3,cyclades_bf,ECO on the third rebuild with the rule nets rerouted (partial sign-off: no opens),,,,,2,
place_top_10,cyclades_bf,placement (0.5 ns design transition),0.080,0.000,-0.461,,,3019827
cts_top_7,cyclades_bf,clock tree (stopped: port measure; rerun),,,,,,
cts_top_8,cyclades_bf,clock tree (pin buffers gate taps ring spine sum tree),,,,,,3042705
route_top_14,cyclades_bf,global route (stopped: RSZ-3006 at a pin buffer),,,,,,
route_top_15,cyclades_bf,global route and repair,0.050,0.000,0.048,0,,3069308
route_top_16,cyclades_bf,detailed route (0 markers at 16 iterations),,,,0,0,
route_top_17,cyclades_bf,antenna rounds (stopped in the third: ref_clk worker),,,,,1,
eco_top_4,cyclades_bf,ECO (stopped: balance variable took every net),,,,,,
eco_top_5,cyclades_bf,ECO (stopped: DRT-1231 at a register pin),,,,,,
eco_top_6,cyclades_bf,ECO (stopped: DRT-1231 again with neighbours rerouted),,,,,,
eco_top_7,cyclades_bf,ECO (stopped: DRT-1231 again with padding),,,,,,
eco_top_8,cyclades_bf,ECO (stopped: DRT-1231 after pin_access),,,,,,
eco_top_9,cyclades_bf,ECO (stopped: DRT-1231 with trunk at default width),,,,,,
signoff_top_4,cyclades_bf,sign-off of the routing stage database (no ECO; fail: antenna electrical shift slack),0.203,,-0.709,0,0,495900
eco_top_10,cyclades_bf,ECO with every net rerouted (stopped in the first antenna round: GRT-0183),,,,,0,
eco_top_11,cyclades_bf,ECO (stopped after the first antenna round: shrink check read a handle),,,,,0,
signoff_top_5,cyclades_bf,sign-off of eco_top_11's first detailed route (trial in a worktree; fail: ref_clk open and short; setup at elem_slot),-2.066,,-0.106,0,3,497550
eco_top_12,cyclades_bf,ECO (stopped by hand after signoff_top_5's findings),,,,,,
eco_top_13,cyclades_bf,ECO inside make signoff (1 marker; antenna round not kept),0.010,,0.050,,1,
signoff_top_6,cyclades_bf,make signoff at ccf21eb (fail: routing antenna slack electrical open; stale pending rows),-0.201,-0.201,0.005,0,0,498130
signoff_top_7,cyclades_bf,sign-off of signoff_top_6's layout again with the pending list up to date (open: routing antenna slack electrical),-0.201,-0.201,0.005,0,0,498130
eco_top_14,cyclades_bf,ECO second pass (stopped by hand during detailed routing to add the elem_slot repeater),,,,,,
eco_top_15,cyclades_bf,ECO second pass at 7e5d118 (no marker; antenna round not kept),,,0.050,,0,
signoff_top_8,cyclades_bf,make signoff at 7e5d118 (fail: routing on a stale pending row; open: antenna slack electrical),-0.067,-0.067,0.012,0,0,498150
signoff_top_9,cyclades_bf,routing antenna slack electrical of signoff_top_8's layout with the pending list up to date (routing pass; open: antenna slack electrical),-0.067,,0.012,,0,
eco_top_16,cyclades_bf,ECO trial in a worktree at 86fdc4f (rounds judged after ref_clk drawn and continued; 2 elem_slot repeaters per run): 0 markers and 0 antenna nets after 3 rounds,-0.245,,0.050,,0,
signoff_trial_16,cyclades_bf,sign-off of eco_top_16's layout in the worktree (antenna clean; 1 met3 marker on ring_trunk_2_net; shift hold -0.099 tt; setup -0.261),-0.261,,-0.099,0,1,
signoff_quadrant_8,bf_quadrant,sign-off of the fifth rebuild at 6c082b4 (elem_slot and elem_valid at 5.5 ns; mute-link crossing delay cells): every check passes but record,0.022,0.000,0.045,0,0,115895
cts_top_trial_5,cyclades_bf,tree stage at 9de718d up to its repair on the fourth rebuild's placement (balance target 5.172 ns; 0 clock pins over 0.45 ns at ss estimated),,,,,,
place_top_9,cyclades_bf,placement on the fifth rebuild's quadrant views (elem_slot -0.716 ns before repair; +0.083 after),0.083,,,,,3019736
cts_top_9,cyclades_bf,clock tree at 9de718d (stopped: RSZ-3009 in hold repair at an element port buffer),,,,,,
cts_top_10,cyclades_bf,clock tree at 3486e2e (balance target 5.172 ns; 12 twins; element and sum ports out of its hold repair),-0.669,,0.050,,,3042244
route_top_18,cyclades_bf,global route and repair of the fifth rebuild (setup short only on elem_slot to u_quad3 and u_quad0),-0.200,-0.345,0.057,0,,3067967
route_top_19,cyclades_bf,detailed route of the fifth rebuild (0 markers; 71 nets over the antenna ratio),,,,0,0,
eco_top_17,cyclades_bf,ECO of the fifth rebuild at 663ad07 (balance target 4.687 ns; round 1 kept: 0 markers and 1 antenna net),-0.201,,0.055,,0,
signoff_top_10,cyclades_bf,signoff run --only routing antenna slack electrical clocks on eco_top_17's layout (13 met3 markers on two trunk nets; 1 antenna net; 27 slew pins; setup -0.066; shift hold and removal misses),-0.066,,-0.444,,13,
flat_top_10,cyclades_bf,flat checks on eco_top_17's layout (insertion 5.205 ns and skew 0.799 ns at ss; forwarded clocks pass; flat setup -0.291 ns),-0.291,-0.477,-0.457,,,
signoff_top_11,cyclades_bf,signoff run --only lvs drc ir power on eco_top_17's layout (LVS pass; 150.7 mW; IR 0.741/0.764%; DRC 14 m3.2 markers on two trunk nets),,,,,14,
eco_top_18,cyclades_bf,second ECO pass on the fifth rebuild at e79128d with diodes at the trunk nets' loads (stopped: GRT-0273 on five trunk nets; detailed route at 227 markers after 14 iterations),,,,,227,
eco_top_19,cyclades_bf,second ECO pass on the fifth rebuild at 48f4828 (detailed route 0 markers at iteration 20; rounds 1 to 3 kept: 8/4/1 antenna nets; 18 of 19 trunk nets routed again in whole),-0.216,,0.052,,0,
eco_top_20,cyclades_bf,second ECO pass variant at 9d1ddb6 (reset cells at tree roots; repair margin 10%; stopped in its detailed route once eco_top_19 ended),,,,,,
signoff_top_12,cyclades_bf,make signoff on eco_top_19's layout (SIGNOFF FAIL; routing 2 and DRC 4 markers on two trunk nets; 1 antenna net; 21 slew pins; setup -0.029 elem_slot; recovery -0.086; shift removal -0.0135; quadrant SIGNOFF PASS),-0.086,,-0.014,,4,505635
flat_top_11,cyclades_bf,flat checks in make signoff on eco_top_19's layout (insertion 5.187 ns and skew 0.809 ns at ss; flat setup -0.232 ns; shift hold -0.003 ns),-0.232,-0.744,-0.003,,,
eco_top_21,cyclades_bf,third ECO pass on the fifth rebuild at 44dd0ec (reset cells at tree roots; margin 10%; detailed route 0 markers after 19 iterations; rounds 1 and 2: 3 and 0 antenna nets),,,,,0,
signoff_top_13,cyclades_bf,signoff run --only routing antenna slack electrical clocks on eco_top_21's layout (slack pass: setup +0.028 and hold +0.035; antennas none; clocks pass; 8 met3 markers on trunk nets; 36 slew pins),0.028,,0.035,,8,
signoff_top_14,cyclades_bf,signoff run --only drc lvs on eco_top_21's layout (LVS pass; DRC 11 m3.2 markers on trunk nets),,,,,11,
flat_top_12,cyclades_bf,flat checks on eco_top_21's layout (insertion 5.242 ns and skew 0.814 ns at ss; flat setup -0.198 ns at one endpoint; flat hold passes; forwarded clocks pass),-0.198,-0.198,0.035,,,
signoff_quadrant_9,bf_quadrant,sign-off in make signoff at 55124ae on the fifth rebuild's quadrant (SIGNOFF PASS; 27 checks with record),0.022,0.000,0.045,0,0,115895
signoff_top_15,cyclades_bf,make signoff on eco_top_21's layout at 55124ae (SIGNOFF OPEN; open routing 8 and DRC 11 markers on trunk nets and 36 slew pins; slack passes),0.028,,0.035,,11,498498
flat_top_13,cyclades_bf,flat checks in make signoff on eco_top_21's layout (flat setup -0.198 ns at one endpoint; skew 0.814 ns at ss; forwarded clocks pass),-0.198,-0.198,0.035,,,
eco_final_1,cyclades_bf,final ECO stage trial at 8616e62 on eco_top_21 (electrical repair at 10% on routed parasitics and 32 halfway repeaters; 219 nets routed alone; detailed route stalled at 1226 markers),,,,,1226,
eco_final_2,cyclades_bf,final ECO stage trial at ee214f3 (13 nets over 0.49 ns mended by 6 resizes and 7 repeaters; 20 nets routed alone; detailed route stalled at 190 markers),,,,,190,
eco_final_3,cyclades_bf,final ECO stage trial at 4b0820c (same touch-up; every net routed again: 2 markers after 24 iterations; stopped before its antenna rounds since its open-net test misread clock-gate nets),,,,,2,
eco_final_4,cyclades_bf,final ECO stage at 18a674d on eco_top_21 (13 nets touched; every net routed again: 2 router markers; antenna rounds 27 to 2/1/1 nets; round 2 kept),,,,,2,
signoff_top_16,cyclades_bf,signoff run --only routing antenna slack electrical clocks on eco_final_4's layout (routing clean; slack pass: setup +0.113 and hold +0.032; 1 antenna net; 1 slew pin at 0.508 ns),0.113,,0.032,,0,
signoff_quadrant_10,bf_quadrant,sign-off in make signoff at 85e61e1 (SIGNOFF PASS; 27 checks),0.022,0.000,0.045,0,0,115895
signoff_top_17,cyclades_bf,make signoff on eco_final_4's layout at 85e61e1 (SIGNOFF OPEN; 28 pass with routing DRC and LVS clean; open antenna net25956 and slew scan_out[0] 0.508 ns),0.113,,0.032,,0,498883
flat_top_14,cyclades_bf,flat checks in make signoff on eco_final_4's layout (flat setup -0.113 ns at one endpoint; skew 0.801 ns at ss; conv_clk -0.214 ns at ss),-0.113,-0.113,0.043,,,
release_1_1,cyclades_bf,make handoff at be9e5b0 (both levels) from the databases of signoff_top_17 and signoff_quadrant_10 (29 files; quadrant SIGNOFF PASS; top SIGNOFF OPEN),,,,,,
quadrant_sizing_1,bf_quadrant,sizing stage trial at 8cfb0f0 (3 cells on the tree database; routing stage again; sign-off run: electrical failed with 48 pins over 1.5 ns on two shadow gate enables' nets),0.898,0.000,0.036,,0,115940
quadrant_sizing_2,bf_quadrant,sizing stage trial at cd3914f (9 cells on the tree database; routing stage again; sign-off run: clocks failed with one gate leaf at 150.94 ps at tt),0.757,0.000,,,0,
quadrant_sizing_3,bf_quadrant,sizing stage at c491790 (9 cells on the routed database; 20 nets routed again; sign-off run: every check passes but the figure record),0.765,0.000,0.045,,0,115960
flat_top_15,cyclades_bf,flat checks with the sized quadrant and release 1.1's top (flat setup and hold pass in both modes),0.509,0.000,0.043,,,
eco_final_5,cyclades_bf,final ECO stage second run at ce6e684 (second scan_out repeater; buf_8 ahead of sram_buffer_425; 0 markers; antennas clean; 6 slew pins on net27035 and the second repeater's net),0.499,,0.029,,0,
eco_final_6,cyclades_bf,final ECO stage third run at 26eed09 (as the second with the outer quadrants' offsets out; 0 markers; antennas clean; 6 slew pins on the same two nets),0.494,,0.033,,0,
eco_final_7,cyclades_bf,final ECO stage fourth run at 52e961c (107 nets over 0.45 ns mended with 42 repeaters; 0 markers; 22 slew pins up to 0.627 ns),0.558,,0.030,,0,
eco_final_8,cyclades_bf,final ECO stage fifth run at e483e83 (66 drivers sized in place; stopped in detailed routing at 181 violations in its 15th iteration),,,,,181,
mend_1,cyclades_bf,mend stage trial at 0e8f8af on eco_final_6 (5 nets; touched nets routed alone after a full global route; stalled at 78 markers),,,,,78,
signoff_quadrant_11,bf_quadrant,sign-off in make signoff at 03410ff on quadrant_sizing_3 (SIGNOFF PASS; 27 checks),0.765,0.000,0.045,0,0,115960
signoff_top_18,cyclades_bf,make signoff at 03410ff on eco_final_6's layout with the sized quadrant (SIGNOFF OPEN; 29 pass with routing DRC LVS and antennas clean; open slew on net27035 0.547 ns and the second scan_out repeater's net 0.508 ns),0.494,,0.033,,0,498910
flat_top_16,cyclades_bf,flat checks in make signoff at 03410ff (flat setup +0.494 and hold pass; conv_clk -0.116 ns at ss passes; skew 0.737 ns at ss missed),0.494,0.000,0.030,,,
release_1_2,cyclades_bf,make handoff at 03410ff (both levels) from the databases of signoff_top_18 and signoff_quadrant_11 (29 files; quadrant SIGNOFF PASS; top SIGNOFF OPEN),,,,,,
eco_final_9,cyclades_bf,final ECO stage sixth run at 99b893d (third run's form; 9 weak buffers sized in place; second scan_out repeater below the SRAM; 0 markers at its 19th iteration; antenna round 1 clean; sign-off electrical and antenna pass),0.533,,0.033,,0,
signoff_quadrant_12,bf_quadrant,sign-off in make signoff at e1e35ae (SIGNOFF PASS; 27 checks); signoff run --release beside it (SIGNOFF PASS; 28 checks),0.765,0.000,0.045,0,0,115960
signoff_top_19,cyclades_bf,make signoff at e1e35ae on eco_final_9's layout with the sized quadrant (SIGNOFF PASS; 30 checks); signoff run --release beside it (SIGNOFF PASS; 31 checks),0.533,,0.033,,0,498974
flat_top_17,cyclades_bf,flat checks in make signoff at e1e35ae (flat setup +0.532 and hold pass; conv_clk -0.110 ns at ss passes; skew 0.748 ns at ss missed),0.532,0.000,0.031,,,
release_1_3,cyclades_bf,make handoff at e1e35ae (both levels) from the databases of signoff_top_19 and signoff_quadrant_12 (29 files; both levels SIGNOFF PASS; --release PASS at both),,,,,,
skew_trial_1,cyclades_bf,clock balance by extremes trial in the final ECO stage's session on eco_final_9's ECO result (masters only; 39 changes; what-if flat skew 0.783 ns at ss),,,,,,
skew_trial_2,cyclades_bf,clock balance by extremes trial at 87f3c33 (6 lifts and 28 masters; what-if flat skew 0.663 ns at ss),,,,,,
eco_final_10,cyclades_bf,final ECO stage with the clock balance by extremes at 87f3c33 (6 lifts; 0 markers at its 21st iteration; antenna clean after round 2; flat skew 0.875 ns at ss on the flow's extraction; not kept),,,,,0,
eco_final_11,cyclades_bf,final ECO stage with the clock balance by extremes at f41842f (4 lifts to strong buffers; 0 markers at its 18th iteration; antenna clean after round 1; flat skew 0.807 ns at ss on the flow's extraction; not kept),,,,,0,
eco_final_12,cyclades_bf,final ECO stage with the masters-only clock balance by extremes at 15fee89 (42 masters; 0 markers at its 21st iteration; antenna clean after round 1; not kept),0.530,,0.076,,0,
signoff_quadrant_13,bf_quadrant,sign-off in make signoff at 15fee89 (unchanged quadrant layout; SIGNOFF PASS; 27 checks),0.765,0.000,0.045,0,0,115960
signoff_top_20,cyclades_bf,make signoff at 15fee89 on eco_final_12's layout (SIGNOFF FAIL; 29 pass; electrical: 4 pins over 0.5 ns at ss on net27837 up to 0.5087 ns),0.530,,0.076,,0,498687
flat_top_18,cyclades_bf,flat checks in make signoff at 15fee89 (flat skew 0.640 ns at ss 0.354 tt 0.252 ff passes; flat timing and forwarded clocks pass),,,0.045,,,
synth_quadrant_rebuild6,bf_quadrant,synthesis of the sixth rebuild at 8a899b4 (both_rst_n port; strobe sets always accepted),,,,,,108862
synth_top_rebuild6,cyclades_bf,synthesis of the sixth rebuild at 8a899b4 (table reset),,,,,,1864051
place_quadrant_rebuild6,bf_quadrant,placement and tree stage of the sixth rebuild (setup and hold from the tree stage at ss and ff),0.586,0.000,0.048,,,115633
route_quadrant_rebuild6,bf_quadrant,routing and final stage of the sixth rebuild (final setup at ss),0.050,0.000,0.059,0,,119687
eco_quadrant_rebuild6,bf_quadrant,quadrant sizing stage at 9c4b42d on the sixth rebuild (22 cells sized; eleven of them over 1.2 ns on the extraction),1.177,0.000,0.058,,0,119874
place_top_rebuild6,cyclades_bf,placement of the sixth rebuild (elem_valid into u_quad3 after repair with ideal clocks),-0.416,-1.166,,,,3023174
groute_top_rebuild6,cyclades_bf,tree stage and global route of the sixth rebuild (setup short only on elem_slot and elem_valid into u_quad0),-0.055,-0.076,0.053,0,,3072300
route_top_rebuild6,cyclades_bf,detailed route of the sixth rebuild (3 markers at the PLL zone's north-east corner; 71 nets over the antenna ratio),,,,0,3,
signoff_quadrant_rebuild6,bf_quadrant,sign-off in make signoff-quadrant at 8d5b150 on the sixth rebuild's sized quadrant (SIGNOFF PASS; 27 checks with record),1.176,0.000,0.033,0,0,115850
route_top_rebuild6_second,cyclades_bf,detailed route of the sixth rebuild's second build from an empty folder (78 nets over the antenna ratio),,,,0,0,
eco_top_rebuild6_second,cyclades_bf,ECO stage of the second build (setup on its estimate; elem_slot into u_quad0; 0 nets over the antenna ratio after its first round),-0.125,-0.1,0.050,,0,
eco_final_top_rebuild6_second,cyclades_bf,final ECO stage of the second build (figures on its extraction and estimates; 11 router markers at the PLL zone's north-east corner),-0.215,,0.058,,11,
eco_markers_top_rebuild6_second,cyclades_bf,marker stage at 50a2a6e (router on the routed database; 2 markers found; none left; no wire changed),,,,,0,
signoff_quadrant_rebuild6_second,bf_quadrant,make signoff-quadrant at 90422db on the second build (SIGNOFF PASS; 27 checks with record; figures as the first build's),1.176,0.000,0.033,0,0,115850
signoff_top_rebuild6,cyclades_bf,make signoff-top at 50a2a6e on the sixth rebuild (SIGNOFF FAIL: electrical; slack (hold in mode shift); clocks),0.220,0.000,-0.048,,0,503907
place_top_rebuild7,cyclades_bf,placement of the seventh rebuild at eb8953d (element bus as two buf_16 chains; setup after repair with ideal clocks),0.513,0.000,,,,3023039
cts_top_rebuild7,cyclades_bf,tree stage of the seventh rebuild (estimate; hold at ff),-0.203,-0.443,0.040,,,3045782
groute_top_rebuild7,cyclades_bf,global routing of the seventh rebuild (hold at ff; 95290 cells),-0.066,-0.117,0.057,0,,3072456
route_top_rebuild7,cyclades_bf,detailed routing of the seventh rebuild (94 nets over the antenna ratio),,,,,0,
eco_top_rebuild7,cyclades_bf,ECO stage of the seventh rebuild at 3fbb1a4 (681 cells new or changed; 0 nets over the antenna ratio after three rounds),,,,,0,
eco_final_top_rebuild7,cyclades_bf,final ECO stage of the seventh rebuild (setup and hold on its extraction and estimates before its route; 1 net over the antenna ratio after three rounds),-0.162,,0.061,,0,
eco_slew_top_rebuild7_first,cyclades_bf,slew stage at 3fbb1a4 (signal nets only; figures on its extraction),-0.128,,0.064,,0,
signoff_quadrant_rebuild7,bf_quadrant,make signoff at 3fbb1a4 on the seventh rebuild's build (SIGNOFF PASS; 27 checks with record; figures as the sixth rebuild's),1.176,0.000,0.033,0,0,115850
signoff_top_rebuild7_first,cyclades_bf,make signoff at 3fbb1a4 on the seventh rebuild (SIGNOFF FAIL: antenna on net26601; slack and clocks on pending rows with nothing under them; electrical open on 8 clock pins at ss; every project check passes; flat skew 0.688 ns at ss),0.139,0.000,0.065,,0,505500
eco_slew_top_rebuild7_second,cyclades_bf,slew stage at e922093 (clock nets and antenna pins too; two clock repeaters; one antenna round; figures on its extraction),-0.128,,0.064,,0,
signoff_top_rebuild7,cyclades_bf,make signoff at e922093 on the seventh rebuild (top SIGNOFF PASS; 30 checks with record; make signoff fails on check-clock-skew: 0.852 ns at ss),0.140,0.000,0.065,,0,505565
place_top_rebuild7_empty,cyclades_bf,placement of the seventh rebuild's build from an empty folder at 77c81df (as the first build),0.513,0.000,,,,3023039
cts_top_rebuild7_empty,cyclades_bf,tree stage of the build from an empty folder (estimate; hold at ff; as the first build),-0.203,-0.443,0.040,,,3045782
groute_top_rebuild7_empty,cyclades_bf,global routing of the build from an empty folder (hold at ff; 95355 cells; differs from the first build),-0.051,-0.052,0.057,0,,3072605
route_top_rebuild7_empty,cyclades_bf,detailed routing of the build from an empty folder (19 markers at the PLL zone's north-east corner; 84 nets over the antenna ratio),,,,,19,
eco_top_rebuild7_empty_first,cyclades_bf,ECO stage at 77c81df on the build from an empty folder (stopped: GRT-0183 on net28514 in the repair's global route),,,,,,
eco_top_rebuild7_empty,cyclades_bf,ECO stage at 3f4d986 on the build from an empty folder (676 cells; route of 61942 nets left 2 markers at the PLL zone's corner and 56 nets over the antenna ratio before the rounds; unfinished when recorded),,,,,2,
