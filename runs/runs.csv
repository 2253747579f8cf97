run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,logic_cells,commit
synth_taps16,synthesis,-1.856,-590.54,,,,3263286,56935,54657,95eae46-dirty
synth_taps24,synthesis,-1.574,-357.19,,,,3248631,55403,52737,95eae46-dirty
synth_taps28,synthesis,-1.626,-403.24,,,,3247653,55440,52830,95eae46-dirty
synth2_taps16,synthesis,-1.582,-517.68,,,,3185459,46009,44749,95eae46-dirty
synth2_taps24,synthesis,-1.778,-417.02,,,,3189030,46337,44607,95eae46-dirty
synth2_taps28,synthesis,-1.608,-462.84,,,,3185773,46129,44906,95eae46-dirty
placed_dry_run_before,detail place,-19.94,-159.57,-0.72,0.099,,2197630,,,95eae46-dirty
placed_dry_run_after,detail place,1.17,0.00,-0.72,0.099,,2197630,,,95eae46-dirty
ci_dry_run,detail place,0.64,0.00,-0.72,0.099,,2163909,45667,,975f09a-dirty
synth_ci,synthesis,-1.842,-486.00,,,,3166035,45667,44345,975f09a-dirty
synth3_taps16,synthesis,,,,,,3166035,45667,44345,624ff33
synth3_taps24,synthesis,,,,,,3182757,46377,,624ff33
synth3_taps28,synthesis,,,,,,3190679,46798,,624ff33
placed_taps16,detail place,1.01,0.00,-0.61,0.099,,2162802,45667,44345,624ff33
route_metal3_050,global route,,,,215,,,,,624ff33-dirty
route_metal3_030,global route,,,,84,,,,,624ff33-dirty
route_first,gds,0.197,0.00,-0.510,381,1,2210038,56724,,624ff33-dirty
route_r1,final,0.466,0.00,0.061,192,0,2207170,55489,,c368cb1-noeco
route_r2,final,0.465,0.00,0.061,192,0,2207406,55506,,c368cb1
signoff_full,signoff pass,0.465,0.00,0.061,192,0,2207406,55506,,70f8a46
closure_ties,final,0.461,0.00,0.068,425,0,,58742,,74ef20f
closure_margin_setup,final,0.508,0.00,0.056,431,0,,,,74ef20f-dirty
closure_margin_hold,final,0.552,0.00,0.081,460,0,,,,74ef20f-dirty
closure_skew,final,0.858,0.00,0.114,546,0,,60119,,c0eceaa
signoff_closure,signoff pass,0.858,0.00,0.114,546,0,2258984,60944,,5f7b1c2
release_1_0,signoff pass (release),0.858,0.00,0.114,546,0,2258984,60944,,e9c2995
eco_1p1_dev,final,0.862,0.00,0.114,,0,2270117,61738,,27049b5-dirty
signoff_1p1_record,signoff pass,0.862,0.00,0.114,,0,2270117,61738,,27049b5-dirty
release_1_1_first,signoff pass (release); eco-conv-clk stopped on missing 1.0 parasitics,0.862,0.00,0.114,,0,2270117,61738,,64410b3
release_1_1,signoff pass (release),0.862,0.00,0.114,,0,2270117,61738,,bd0e0e9
signoff_1p2_record,signoff pass,0.862,0.00,0.114,,0,2270117,61738,,ed2f5ff-dirty
drc_extra_1p2,drc with the kit's extra rules: 0 counted and 14748 recommended-rule markers under supply pads,,,,,0,,,,ed2f5ff-dirty
release_1_2,signoff pass (release),0.862,0.00,0.114,,0,2270117,61738,,95da881
signoff_1p1_checkout,signoff pass (release) in the bd0e0e9 worktree,0.862,0.00,0.114,,0,2270117,61738,,bd0e0e9
pad_topvia2,grid: TopVia2 arrays taken off the 12 supply bond pads (kit deck on a pad clip: Pad.kR 5012 to 1056 and Pad.gR 572 to 12; IR VDD 2.482 mV and VSS 2.004 mV; EM worst 0.166),0.583,0.00,0.095,,,,,,444b2de
layout_2p0_first,final,-0.184,-0.18,0.071,,0,,,,431a514-dirty
layout_2p0_closed,final,0.325,0.00,0.109,,0,1104200,64505,,59d8511
signoff_2p0_record,signoff partial with --record (10 groups),0.325,0.00,0.109,,0,1104200,64505,,59d8511-dirty
release_2_0_3f13d8d,signoff fail (release): crossings; own check fill-timing fails,0.325,0.00,0.109,,0,1104200,64505,,3f13d8d
drc_extra_2p0,drc with the kit's extra rules: 0 counted and no Pad.kR or Pad.gR marker,,,,,0,,,,59d8511
layout_2p0_stitch_groups,final,0.226,0.00,0.108,,0,,,,b6e55c8-dirty
layout_2p0_stitch_constant,final,-0.544,-0.77,0.098,,0,,,,ba620da
ci_2p0,ci: 17 passed 0 failed in 1296 s,,,,,,,,,8008229
layout_2p0_pin_channels,final,1.003,0.00,0.102,,0,1111990,,,d17086b
release_2_0_d4e68d1,signoff pass (release); own check eco-scripts fails,1.003,0.00,0.102,,0,1111990,64996,,d4e68d1
drc_extra_2p0_d4e68d1,drc with the kit's extra rules: error (KLayout not finished after 180 minutes under load),,,,,,,,,d4e68d1
ci_2p0_698fb52,ci: 17 passed 0 failed in 2284 s (beside the release run),,,,,,,,,698fb52
release_2_0_698fb52,signoff pass (release); every own check passes,1.003,0.00,0.102,,0,1111990,64996,,698fb52
bench_gatesim_faults_4e36426,signoff --only bench gatesim faults on the rebuilt 2.0 layout: 3 passed (bench 16 of 16; gatesim 22 of 22; faults 12 of 12),,,,,,,,,4e36426
power_workload_4e36426,signoff --only power on the rebuilt 2.0 layout: 37.205 mW (clock 11.735; sequential 15.767; combinational 3.117; macros 4.370; pads 2.216),,,,,,,,,4e36426
power_memtest_4e36426,signoff --only power over the memory self-test on the rebuilt 2.0 layout: 67.777 mW,,,,,,,,,4e36426
power_1p2_95da881,signoff --only power on the 1.2 layout rebuilt by the release run of 698fb52: 35.491 mW (clock 10.210),,,,,,,,,95da881
power_breakdown_162de1d,make power-breakdown of the three power runs: 37.205 mW summed over 194909 instances; every cell attributed,,,,,,,,,162de1d
activity_probe_162de1d,make activity-probe: window 353599 clk cycles; bench passes,,,,,,,,,162de1d
ci_2p0_162de1d,ci: 18 passed 0 failed in 2122 s (clean clone; empty HOME; machine otherwise idle),,,,,,,,,162de1d
drc_extra_2p0_4e36426,drc with the kit's extra rules on the rebuilt release layout: pass (0 counted; 982 Pad.fR in black boxes; 11544 s alone),,,,,0,,,,4e36426
power_2p0_update_4a828ea,signoff power and ir over the update window of the echo run on the rebuilt 2.0 layout: 42.788 mW; drop 3.12 mV,,,,,,,,,4a828ea
activity_probe_update_f392d9d,make activity-probe-update: window 515285.828 to 2051182.044 ns on the 2.0 RTL and on rtl/; every stage valid high on 16 of 48 cycles,,,,,,,,,f392d9d
trace_compare_74a8a22,make trace-compare: 11 runs equal to 2.0 but for 51 REVISION bits,,,,,,,,,74a8a22
mutants_coverage_2p1_74a8a22,signoff --only mutants and coverage (chip bench alone): 25 of 30 and 15 of 20; lines 99.4% and branches 96.7%,,,,,,,,,74a8a22
slack_2p1_a51a04b,signoff --only slack and electrical on the layout of a51a04b: pass,0.862,0.000,0.093,666,,,,,a51a04b
power_2p1_a51a04b,signoff power and ir on the layout of a51a04b: workload 23.718 mW; update window 32.343 mW; memory self-test 53.031 mW,,,,,,,,,a51a04b
fill_retry_2p1_a51a04b,signoff --only parasitics on the layout of a51a04b with its 1523492 fill rectangles in FILLS: the three SPEFs equal those without (date line aside),,,,,,,,,a51a04b
ci_2p1_a51a04b,ci: 21 passed 0 failed in 4052 s (clean clone; empty HOME; beside the release run),,,,,,,,,a51a04b
release_2p1_a51a04b,make signoff --release on a fresh clone: SIGNOFF FAIL sourwood_2p1 (28 passed; failed mutants and record); releases 1.0 to 2.0 equal their checksums,0.862,0.000,0.093,666,0,,,,a51a04b
record_2p1_a8880a0,signoff --record with the checks of the recorded figures on the layout of a51a04b; then record 21 of 21 against it on the release run's layout,,,,,,,,,a8880a0
layout_2p1_jobs_first,final timing of the first layout of the mended RTL with the 2.1 flow: setup miss in the canceller; 2 TopMetal1 spacing faults and 1 antenna fault left; 351 fF on one buffer,-0.049,-0.090,0.093,1218,2,,67193,47255,b5bf25f
layout_2p1_jobs_scaled_eco,trial: ECO repair on the router's extraction scaled by 1.12 at slow; dropped (a MAC lane path 0.90 ns short there and met in the final timing),,,,,,,,,b5bf25f-dirty
layout_2p1_jobs_open_repair,trial: port exceptions in both modes and a second setup and hold repair on the open extraction; dropped (1 spacing and 2 antenna faults left after three rounds),0.157,0.000,,1218,1,,,,b5bf25f-dirty
layout_2p1_jobs_b7f44a5,final timing with the port exceptions in both modes and the closing loop on DRC and antenna faults: two SRAM bit-mask inputs over their slew limit in the sign-off's electrical check,0.154,0.000,0.092,1218,0,,,,b7f44a5
layout_2p1_jobs_9b4bf9d,final timing with the closing loop also on SRAM inputs in the open extraction: clean; the released layout (final DEF d169481a),0.154,0.000,0.092,1218,0,1118800,67193,47255,9b4bf9d
layout_2p1_jobs_margin06,trial: ECO setup margin 0.6 ns; the repair took every step back; dropped (open extraction before the final timing),-0.042,-0.069,,1218,,,,,7a562e3-dirty
layout_2p1_jobs_margin06_area,trial: ECO setup margin 0.6 ns with area priced low; closing loop did not converge (8 nets left); dropped (open extraction before the final timing),0.088,0.000,,1218,,,,,7a562e3-dirty
ci_2p1_7a562e3,ci: 20 passed 1 failed (activity-probe-update: the LMS_MU write moved to 2051382.052 ns) in 1798 s (clean clone; empty HOME; beside the release run),,,,,,,,,7a562e3
release_2p1_7a562e3,make signoff --release on a fresh clone: SIGNOFF FAIL sourwood_2p1 (29 passed; failed mutants 24 of 30); releases 1.0 to 2.0 equal their checksums; own check fill-timing -0.089 ns with the fill,0.154,0.000,0.092,1218,0,1118800,67193,47255,7a562e3
update_window_2p1_2b5e3c0,signoff --only bench placement power ir goals of sourwood_2p1_update.toml with the bound of 2b5e3c0 on the layout of the release run of 7a562e3: 32.481 mW,,,,,,,,,2b5e3c0
ci_2p1_78a5ab9,ci: 21 passed 0 failed in 1756 s (clean clone; empty HOME),,,,,,,,,78a5ab9
layout_2p1_jobs_open_setup,trial: a setup repair on the open extraction with a 0.35 ns margin at the end of the ECO: final timing +0.213 ns and clean, but the fill timing still -0.090 ns on the same self-test compare of u_tx_buf0 (a long net that the fill loads more than the margin); dropped,0.213,0.000,0.092,1218,0,,,,9255062-dirty
ci_2p1_bd9e079,ci: 21 passed 0 failed in 1763 s (clean clone; empty HOME),,,,,,,,,bd9e079
layout_2p1_fill_slew40,trial: the ECO's slew repair with 40% of every limit in hand; 488 cells changed and the router left 27 faults over the receive buffers; the extraction refused the shorts (RCX-0577); dropped,,,,1218,27,,,,aefe4d4-dirty
layout_2p1_fill_slew40_rounds,trial: the same with rounds that route the nets of each fault again: two same-net TopMetal1 faults stayed; four SRAM self-test inputs at 0.61 ns against 0.595 and a read register at 0.31 pF; -0.050 ns with the fill (an a21oi_1 of the canceller at 2.06 ns slew without it); dropped,0.179,0.000,0.086,1218,2,,,,aefe4d4-dirty
layout_2p1_fill_slew40_route,trial: the 40% slew margin also in the repair on global routes: 590 buffers there and setup -0.486 ns in the canceller; dropped,-0.486,-14.077,0.101,,,,,,aefe4d4-dirty
layout_2p1_fill_seeds,trial: another router seed in each round of a fault's nets: the same-net TopMetal1 faults came back in the same places; replaced by routing the fault's neighbours again too,,,,1218,2,,,,aefe4d4-dirty
layout_2p1_fill_open_slew,trial: a second slew repair at 40% on the open extraction: 614 cells changed and 75 faults in the next route; stopped,,,,1218,75,,,,aefe4d4-dirty
layout_2p1_fill_guard,trial: a stronger driver for nets over 1.5 ns of slew on paths under 0.4 ns of slack in the open extraction: one net found; -0.091 ns with the fill (the compare path of u_tx_buf0 has +0.73 ns without it); dropped,0.193,0.000,0.089,1218,0,,,,aefe4d4-dirty
layout_2p1_fill_scaled,trial: a setup repair on the open extraction with the slow capacitance raised 1.2 times: the canceller 0.549 ns short there and the repair stopped at -0.434 ns; stopped,,,,1218,,,,,aefe4d4-dirty
layout_2p1_fill_dd853f7,final timing with a setup repair on the open extraction of a copy with the metal fill (9 ends short; 8 cells resized): clean; fill timing func setup +0.087 ns (final DEF 565a7291; the same from a checkout of dd853f7),0.194,0.000,0.089,1218,0,1118800,,,dd853f7
record_2p1_dd853f7,signoff --record with bench size placement sdc constrained exceptions slack electrical power goals routing on the layout of dd853f7: 11 passed; setup +0.1938 ns; hold +0.0889 ns; 23.907 mW,0.194,0.000,0.089,,,,,,dd853f7
fill_retry_2p1_dd853f7,signoff --only parasitics on the layout of dd853f7 with its 1502517 fill rectangles in FILLS: the three SPEFs equal those without (date line aside),,,,,,,,,dd853f7
ci_2p1_2f2c87e,ci: 21 passed 0 failed in 1823 s (clean clone; empty HOME; beside the release run),,,,,,,,,2f2c87e
power_breakdown_update_5384084,make power-breakdown of the release run's update window: 32.483 mW; update lane with its clock branch 6.410 mW (2.0: 10.355),,,,,,,,,5384084
release_2p1_5384084,make signoff --release on a fresh clone: SIGNOFF FAIL sourwood_2p1 (29 passed; failed mutants 24 of 30); releases 1.0 to 2.0 equal their checksums; every own check passed (fill-timing +0.087 ns with the fill); 122 min,0.194,0.000,0.089,1218,0,1118800,,,5384084
ci_2p1_c49447c,ci: 21 passed 0 failed in 1724 s (clean clone; empty HOME),,,,,,,,,c49447c
pad_drc_565a7291,make pad-drc (4e4d6b6) on the layout of 5384084 rebuilt by dac5e2a (final DEF 565a7291): FAIL with TV2.a 2184 and TV2.b 1500 markers in the six core supply pads; kit cell rules 1564 matched; M4.d 1 on the cut line; 22 min,,,,,3684,,,,dac5e2a
grid_supply_pads_ae23aa4,grid: six TopVia2 arrays taken off the TopMetal2 supply pins of pad cells; final DEF 60709e90 differs from 565a7291 in these vias alone; timing summaries equal; signoff --only grid and ir: grid 11 of 11 and ir 2 of 2 with 1.754 mV,0.194,0.000,0.089,,,,,,ae23aa4
pad_drc_ae23aa4,make pad-drc (4e4d6b6) on the layout of ae23aa4 (final DEF 60709e90): PASS with 0 markers counted; kit cell rules 1564 matched; M4.d 1 on the cut line; 22 min; pad-drc-selftest fails as it must,,,,,0,,,,ae23aa4
ci_2p1_4e4d6b6,ci: 21 passed 0 failed in 2354 s (clean clone; empty HOME; beside the release run),,,,,,,,,4e4d6b6
release_2p1_4e4d6b6,make signoff --release on a fresh clone: SIGNOFF FAIL sourwood_2p1 (29 passed; failed mutants 24 of 30); releases 1.0 to 2.0 equal their checksums; every own check passed (pad-drc 0 markers counted; fill-timing +0.087 ns with the fill); IR VDD 1.75 mV; 168 min,0.194,0.000,0.089,,0,1118800,,,4e4d6b6
ci_2p1_4e5c192,ci: 21 passed 0 failed in 2396 s (clean clone; empty HOME; the grid stage's comment changed since 4e4d6b6),,,,,,,,,4e5c192
wide_space_c696bd9,make wide-space-drc (e0a97d3) on the layout of c696bd9 (final DEF 60709e90): FAIL TM2.bR 3 places (6 markers); M1.e to M5.f none; 4 min 18 s,,,,,3,,,,c696bd9
ring_both_5um,make gds with the core ring 5 um apart on both layers and 4 um from the rows (outer wire out by 3 um): global route changed (1827 tracks over on 1162 gcell edges against 1810 on 1123); detailed routes differ; after the ECO func setup -0.089 ns at slow (reset recovery to u_residual through a longer buffer chain); hold +0.095 ns at fast; stopped there,-0.089,-0.389,0.095,,,,,,c696bd9-dirty
wide_space_883d15f,make wide-space-drc on the layout of 883d15f in its working tree (final DEF d5359dd3): PASS with no marker; placement and signal nets equal to c696bd9; func setup +0.194 ns; 4 min 58 s,0.194,0.000,0.089,,0,,,,883d15f
wide_space_releases,make wide-space-drc on the GDS of 1.0 (DEF a3158307); the 1.1 ECO layout (DEF dfdd6b81) and 2.0 (DEF ddcc9352) as the release run of 883d15f rebuilt them: FAIL TM2.bR 3 places on each; M1.e to M5.f none,,,,,3,,,,883d15f
ci_2p1_883d15f,ci: 22 passed 0 failed in 2706 s (clean clone; empty HOME; beside the release run),,,,,,,,,883d15f
release_2p1_883d15f,make signoff --release on a fresh clone: SIGNOFF FAIL sourwood_2p1 (29 passed; failed mutants 24 of 30); releases 1.0 to 2.0 equal their checksums; every own check passed (pad-drc 0 markers counted; wide-space-drc no marker; fill-timing +0.087 ns with the fill); IR VDD 1.75 mV; 175 min,0.194,0.000,0.089,,0,1118800,,,883d15f
ci_2p1_dab363f,ci: 22 passed 0 failed in 2460 s (clean clone; empty HOME; documents changed since 883d15f),,,,,,,,,dab363f
