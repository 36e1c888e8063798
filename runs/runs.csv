run,rtl,stage,cells,utilization_pct,cell_area_um2,setup_wns_slow_ns,setup_tns_slow_ns,hold_wns_fast_ns,overflow,drc,note
standin_bringup,standin,global_place,,,,,,,,,stitching failed after placement
first_real_placement,real,detail_place,71652,50.55,525246,0.044,0.000,0.107,,0,database lost in the IR step
constant_logic,real,detail_place,77578,50.93,561079,0.137,0.000,0.055,0,0,constant logic and SRAM pin loads found
keep_size,real,detail_place,66197,50.67,510356,0.015,0.000,0.059,0,0,capture registers moved; edge-fed IR 2.75%
lanes_8,real,detail_place,58728,50.66,468073,0.023,0.000,0.055,0,0,LANES 8; reg-to-reg +0.49; edge-fed IR 1.01% VPWR 1.05% VGND
repeat,real,detail_place,58728,50.66,468073,0.023,0.000,0.055,,0,detail_place of lanes_8 rerun; placement identical
clock_tree,real,cts,61256,51.29,502632,0.007,0.000,0.043,,,balanced trunk-fed tree; 914 delay cells; 240 slew on stretched enable nets
global_route_reserve,real,route,61256,,,,,,3936,,track reserve 0.45/0.35/0.10/0.10; stopped at GRT-0116
global_route_timing,real,route,61256,,,-0.108,-0.286,0.009,0,,no track reserve; stopped at the timing gate; 198 clock-net slew violations
clock_tree_names,real,cts,61236,51.30,503066,0.099,0.000,0.032,,,trunk buffers renamed; 29 slew violations left
route_capped,real,route,,,,-0.005,-0.005,0.051,0,,global route figures; detailed route 7 markers; antenna rounds stopped at 967 markers
rtl_packed_kept,real,synth,48152,,,,,,,,packed register arrays; kept modules; rtl check 1512 of 5335 registers differ
rtl_flat,real,synth,40215,,,,,,,,flat synthesis; rtl check passes on the floorplan and clock-tree netlists
flat_detail_place,real,detail_place,51231,51.02,452668,0.123,0.000,0.055,,0,flat netlist; core 2610.96 x 2086.24
flat_clock_tree,real,cts,53787,51.67,488071,0.142,0.000,0.037,,,flat netlist; 33 slew violations
route_resumed,real,route,,,,-0.237,-0.237,-0.021,0,4,kept-module netlist; extracted; 194 antenna nets; 727 slew violations
flat_global_route,real,route,,,,0.020,0.000,0.042,0,,functional mode; 12 overflows after 30 rounds and none after 100
signoff_first,real,final,64643,51.69,525089,0.002,0.000,-0.020,0,4,whole sign-off run; SIGNOFF OPEN with 9 listed checks; DRC clean; IR 0.14%
flat_detailed_route,real,route,,,,,,,0,1086,flat netlist; detailed route stopped in round 18 (435 markers in round 16 and 1086 in round 17)
north_blockage,real,route,,,,-0.243,-0.683,0.012,0,,soft blockage over the north channel; stopped at the global-route gate
tile_shift_48,real,route,,,,-0.114,-0.211,0.016,0,,tile block 48 um south; stopped at the global-route gate
flat_signoff,real,final,,52.03,507853,-0.149,,0.005,0,0,whole sign-off run on the flat block without the ECO stage; DRC and LVS clean; 191 antenna nets; 542 slew pins; IR 0.13%
flat_detailed_route_b,real,route,,,,-0.503,-1.251,-0.015,0,0,tile block 48 um south; detailed route 36 min on 10 threads; extracted with scan_en free; 191 antenna nets
reference_rows,real,route,,,,,,,1515,,reference banks in a south row under the tile block; global route overflowed after 100 rounds (runs/floorplan_rows.rst)
clock_regions,real,cts,,,,,,,,,gates at the trunk end and 32 register regions on the signed block's placement; 424 delay cells against 914; mean flop arrival 5.00 ns against 5.86 (placement estimate)
scan_ends,real,cts,53303,51.60,484371,0.008,0.000,0.043,,,chain ends near the scan pins; SRAM input drivers at their pins; detail_place setup +0.230; 13 SRAM antenna pins on global routes against 54
inward_first,real,route,,,,-1.996,-77.014,-0.658,0,,reference read ports inward; gate trees driven by the sdlclkp_4 alone (up to 0.46 pF on the global routes); stopped at the global-route gate
handoff_views,real,final,,,,-0.224,,0.009,,,views of flat_signoff read back in fresh sessions; delivered SDC in OpenSTA; Liberty carries no derate
closing_route,real,route,54315,51.90,,-0.028,-0.028,0.010,0,182,"closing run (commit 77af0cf, clean clone, 8 threads): route gate passed at global route; 182 markers after 30 rounds; 120 antenna nets; 306 clock pins over 0.20 ns at ss; ECO stage added 321 cells with 0 moved and stopped on DRT-1010 after five route attempts (runs/signoff_closing.rst)"
spread_roots,real,route,,,,-0.053,-0.095,-0.018,0,,region roots spread along the tile channel on the closing run's placement (4 threads); stopped at the global-route gate; flop skew 0.369 ns at the tree (runs/clock_gate_copies.rst)
gate_copies,real,route,,,,-0.023,-0.023,0.029,0,,clock gates copied into 32 register regions with spread roots (4 threads); 1633 delay cells; mean insertion 5.15 ns and flop skew 0.28 ns at the tree; 0 slew misses at global route (runs/clock_gate_copies.rst)
gate_copies_groups,real,cts,,,,0.156,0.000,0.042,,,as gate_copies with a delay cell shared by up to 4 registers (6 threads); 949 delay cells; mean insertion 5.15 ns and flop skew 0.30 ns (runs/clock_gate_copies.rst)
eco_route_probe,real,eco_fix,,,,-0.105,,-0.034,,,timing ECO on the closing run's routed block: extraction in the session made the router read old wires as diagonals; with the route stage's SPEF and setup in the functional mode 256 cells added and 151 resized and 20579 markers after the first round on 8 threads (runs/eco_route.rst)
closing_2,real,signoff,54302,52.47,531946,-3.902,-8.870,-0.046,0,0,"second closing run (commit b79dd9b, clean clone, 8 threads): copied clock gates; detailed route 0 markers in 14 rounds; timing ECO 258 cells added; SIGNOFF OPEN with slack electrical clocks antenna; DRC and LVS clean; before the ECO setup -0.035 and hold -0.013 (runs/signoff_closing.rst)"
clock_leaf_slew,real,cts,,,,0.143,0.000,0.046,,,x2 delay cells and slow leaves regrouped before balancing on the second closing run's placement (4 threads); register clock pins over 0.20 ns on the estimate 333 to 14; 893 delay cells; mean 5.195 ns; flop skew 0.458 ns; SRAM pins within 0.08 ns (runs/clock_leaf_slew.rst)
eco_sessions,real,eco_fix,,,,-0.178,,-0.019,,0,timing ECO with one detailed route per session on the second closing run's route database (8 threads): 0 markers after two DRT-1231 stops; 138 slew misses; setup miss from a clock buffer in front of a clock gate (runs/eco_route.rst)
eco_two_rounds,real,eco_fix,,,,-0.051,,0.008,,0,two ECO edit rounds with split buffers on the same database (6 threads): after round 1 setup +0.004 and 46 slew misses; after round 2 10 slew misses and setup -0.051 from split buffers on the correlator fit (runs/eco_route.rst)
closing_3,real,signoff,,,533030,-0.322,,0.049,0,0,"third closing run (commit aed1251, clean clone, 8 threads): x2 delay cells and regrouped leaves; ECO in route sessions with two edit rounds; stopped at the final name check (FLW-0072); finished by hand after renaming 115 split nets: SIGNOFF FAIL with slack and electrical open (244 slew pins behind split buffers); antenna and clocks met (runs/signoff_closing.rst)"
closing_4,real,signoff,,52.51,533753,0.009,0.000,0.050,0,0,"fourth closing run (commit 5b3463d, clean clone, 8 threads): detailed route 0 markers in 21 rounds; ECO two edit rounds, every route session 0 markers; SIGNOFF FAIL: slack and clocks met (stale pending rows), electrical open (130 slew pins at ss, antenna diode rows), antenna open (1 net); DRC and LVS clean; project checks pass (runs/signoff_closing.rst)"
route_wire_bound,real,route,,,,-0.083,,-0.007,0,0,"route stage with a 500 um wire bound on the fourth closing run's tree (7 threads): 755 long wires, 1188 buffers; global route -0.033/+0.042; detailed route 0 markers; no net over the slew limit on extraction (34 nets before); layer reserves of 0.5/0.35/0.15/0.1 did not converge at global route (runs/route_long_wires.rst)"
closing_5,real,signoff,,52.68,543301,-2.133,,0.051,0,0,"fifth closing run (commit d20fa21, clean clone, 8 threads): detailed route 0 markers in 11 rounds; ECO two edit rounds; SIGNOFF FAIL: slack (one net detoured 1814 um by the ECO's incremental global route), electrical (16 slew pins at ss, 1 capacitance), antenna (1 net at 430.5); clocks, DRC, LVS, IR met (runs/signoff_closing.rst)"
eco_detour_guides,real,signoff,,,,0.010,,0.051,0,0,ECO with detour guides run by hand on the fifth closing run's route database (8 threads; not a closing run): every route 0 markers; sign-off slack pass; electrical 14 slew pins at ss on two nets (worst 0.542 ns); antenna 4 nets with the margin repair in every round (runs/eco_route.rst)
eco_revision_b_gate_copies,real,eco_revision_b,374530,,2923463,-4.938,-142.490,0.049,,0,"revision-B ECO on the fourth closing run's final database (commit bb83af4; 3 threads): clock gate region copies take the new enable and repair buffers keep their register loads; equiv 0 registers differ (was 78) with 5 sampler bits undecided; structure, frozen, rtl and gatesim pass; cells_added 134 and cells_moved 133; touched nets -4.938/+0.051 ns after two sizing rounds with 0 markers; FLW-0100 so no database written (runs/eco_revision_b.rst)"
eco_round3_by_hand,real,eco_fix,,,,0.006,,0.051,0,0,"third ECO edit round run by hand on the saved ECO state of the detour-guide run (4 threads; not a closing run): load groups, antenna pins buffered with their diodes removed, clock dummy load shrunk; 0 antenna nets, 5 slew pins on the flow extraction (was 14); a clock-net buffer in its place had left hold at -0.125 ns (runs/eco_route.rst)"
closing_7,real,signoff,,52.68,543085,0.008,0.000,0.050,0,0,"seventh closing run (commit 0df1c26, clean clone, 8 threads): detailed route 0 markers in 13 rounds; ECO three edit rounds, every route 0 markers; every check passed, SIGNOFF FAIL only on the two pending rows (electrical, antenna) with nothing under them; slew worst 0.338 ns, 0 antenna nets (runs/signoff_closing.rst)"
closing_9,real,signoff,,52.68,543036,0.009,0.000,0.051,0,0,"ninth closing run (commit 547a06b, clean clone, 8 threads, 2 h 10 min): detailed route 0 markers in 13 rounds; ECO three edit rounds, every route 0 markers; SIGNOFF PASS (28 passed); project checks pass (runs/signoff_closing.rst)"
eco_revision_b_detour_box,real,eco_revision_b,374534,,2923463,-5.263,-129.945,0.048,,0,revision-B ECO on the fourth closing run's final database (commit 50d2df6; 6 threads): detoured touched nets get the box of their pins as guide (50 boxed and 74 kept round a macro); carry_valid and its copies beside their D driver; groups cut at the widest gap; carry_valid paths -2.53 ns after sizing but worst path sample_odd_copy_1 to out_data[1] -5.263 ns; cells_added 136 and cells_moved 124; 0 markers; FLW-0100 so no database written (runs/eco_revision_b.rst)
eco_revision_b_macro_box,real,eco_revision_b,,,,,,,,0,revision-B ECO on the fourth closing run's final database (commit 3b80dfe; 6 threads): detoured nets round a macro corner get the box of their pins less the macro's gcells (108 boxed and 15 kept); first route -1.891/+0.047 ns on the touched nets with 306 limit misses and 0 markers; worst path sample_odd_copy_1 to out_data[0] through the base a21oi_4 _52713_; stopped in the second route session after 21 minutes so no last route and no summary; cells_added 136 in the session state (runs/eco_revision_b.rst)
eco_revision_b_far_buffers,real,eco_revision_b,,,,-1.369,,0.054,,0,"revision-B ECO on the ninth closing run's final database (commit 1b368fb; 8 threads, 1 h 47 min): buffers beside distant base drivers of 9 patched out_data D pins; feather paths gone, structural path carry registers to coordinate clock gates left; touched-net figures from the stage's last route, 265 touched pins over a slew or cap limit, cells_added 145, cells_moved 147, 0 markers; database lost to a make -o with a relative target path, so not signed off (runs/eco_revision_b.rst)"
eco_revision_b_signoff,real,eco_revision_b,,,545113,-1.583,-48.980,0.017,,0,"revision-B ECO on a copy of the ninth closing run's final database (commit 56b6e46; 6 threads, 2 h 11 min) and signoff run signoff/msc_eco.toml: SIGNOFF FAIL, 24 passed, failed slack (60 endpoints), electrical (256 slew pins at ss), clocks (issue_single 328 ps at tt), antenna (42 nets), equiv (5 bits undecided, ABC proves them); DRC, LVS, IR 0.131%, frozen and goals (145 added, 150 moved) pass (runs/eco_revision_b.rst)"
eco_revision_b_leaves_first,real,eco_revision_b,,,,-1.607,,0.053,,0,"revision-B ECO on a copy of the ninth closing run's final database (commit e4c90c7; 6 threads, 1 h 51 min): new registers within 400 um of their clock's sinks, new flops to the shortest chain within 200 um (chains 653 to 674), base-register sizing not reached; touched-net figures from the stage's last route (first route -1.533 ns), 258 touched pins over a slew or cap limit, cells_added 145, cells_moved 152, 0 markers; not signed off (runs/eco_revision_b.rst)"
eco_revision_b_leaves,real,eco_revision_b,,52.71,545024,-1.459,-53.640,0.023,,0,"revision-B ECO on a copy of the ninth closing run's final database (commit 68f0738; 6 threads, 1 h 20 min) and signoff run signoff/msc_eco.toml: 11 entry muxes behind their repair chains, 3 base enable gates bypassed, chains 666 to 669; first route -1.352 ns, last -1.459 ns after two sizing rounds; open slack (60 endpoints), electrical (246 slew pins at ss), antenna (55 nets), equiv (5 bits undecided, ABC proves them); clock slew 140.5 ps, DRC, LVS, IR 0.131%, frozen and goals (146 added, 145 moved) pass; floorplan check 35 of 35 (runs/eco_revision_b.rst)"
eco_revision_b_base_sizing,real,eco_revision_b,,,,-1.681,,0.053,,0,"revision-B ECO on a copy of the ninth closing run's final database (commit e1602d5; 6 threads, 1 h 02 min): the edit of eco_revision_b_leaves with the drivers among base registers sized to their touched nets, no sizing rounds; touched-net figures from the stage's only route, 243 touched pins over a slew or cap limit, cells_added 146, cells_moved 147, 0 markers; not kept, not signed off (runs/eco_revision_b.rst)"
eco_revision_b_repeat,real,eco_revision_b,,,,-1.459,,0.051,,0,"repeat of eco_revision_b_leaves with the stage at commit 8e31184 (6 threads, 1 h 08 min) on a fresh copy of the ninth closing run's final database: the same DEF and netlist to the byte, same figures at every step; touched-net figures from the stage (runs/eco_revision_b.rst)"
closing_repeat_8e9d646,real,eco_fix,,,,-0.262,-26.333,-0.011,,,"make signoff from a clean clone of commit 8e9d646 (8 threads, 1 h 42 min), the first with the revision-B part: the same logs as the ninth closing run up to the spare cells, another order of regrouped clock leaves at the clock tree stage (database handles sorted as text), 829 failing endpoints in the route's repair against 821; route figures shown; the timing ECO's first edit round ended at -0.035/+0.042 ns, and its eighth route session crashed in the global router's antenna repair (segmentation fault in grt::RepairAntennas::setDiodeLoc), so no sign-off (runs/signoff_closing.rst)"
eco_revision_b_cone_first,real,eco_revision_b,,,,,,,,,"revision-B ECO on a copy of the ninth closing run's final database (6 threads): leftover registers loaded on !hold, conflict cone at the centre of its combinational inputs; placed estimate -1.123 ns with the cone's gates halfway to the coordinate stage; stopped before its first route (runs/eco_revision_b.rst)"
eco_revision_b_cone,real,eco_revision_b,,,545083,-1.386,-17.670,0.030,,0,"revision-B ECO on a copy of the ninth closing run's final database (stage of commit 6796efd without its last four items; 6 threads, 1 h 22 min) and signoff run signoff/msc_eco.toml: cone beside its deepest input, gate_region_19 off the base chain (6 buffers removed), cone buffers first; first route -1.359, last -1.382 ns; SIGNOFF FAIL, 24 passed: clocks (242.5 ps at tt on the carry_valid copies), slack -1.386 ns (31 endpoints, hold register), electrical (279 slew, 11 cap), antenna (64 nets), equiv (3 bits undecided); not delivered (runs/eco_revision_b.rst)"
eco_revision_b_cone_leaves,real,eco_revision_b,,,,-1.255,-15.930,0.050,,0,"revision-B ECO on a copy of the ninth closing run's final database (stage of commit 6796efd; 6 threads, 1 h 48 min) and signoff run signoff/msc_eco.toml: as eco_revision_b_cone, with other cells ignoring the cone's nets, register copies at their groups unless their input is late, and a leaf reach of 100 um; first route -1.163, last -1.253 ns; SIGNOFF FAIL, 24 passed: clocks (166.9 ps at tt on the carry_valid copies), slack -1.255 ns (28 endpoints, hold register), electrical (293 slew, 9 cap), antenna (48 nets), equiv (3 bits undecided); DRC, LVS, frozen, goals (146 added, 116 moved) pass; not delivered, stage undone by 3b454fb (runs/eco_revision_b.rst)"
eco_revision_b_kept,real,eco_revision_b,,,,-0.921,-7.729,0.037,,0,"revision-B ECO on a copy of the ninth closing run's final database (stage of commit c107ef6; 6 threads, 45 min) and signoff run signoff/msc_eco.toml: patched out_data pins keep their repair buffers (16 pins), clock leaves by drive and by routed slack with restitching; first route -1.048, last -0.918 ns; SIGNOFF OPEN, 25 passed: slack -0.921 ns (25 endpoints, hold register), electrical (271 slew, 5 cap), antenna (43 nets), equiv (3 bits undecided, proved by make eco-equiv); clock slew 130.7 ps; DRC, LVS, frozen, goals (146 added, 138 moved) pass; delivered (runs/eco_revision_b.rst)"
eco_revision_b_kept_copies,real,eco_revision_b,,,,-1.034,,0.041,,0,"as eco_revision_b_kept with REVB_COPY_FANOUT=8 (6 threads, 1 h 56 min): sample_odd over four registers left the worst list, carry register carry_y0[0] became the worst start; first route -1.101, second -0.865, last -1.034 ns (stage figures); not signed off (runs/eco_revision_b.rst)"
eco_revision_b_entry_muxes,real,eco_revision_b,,,,-0.711,-6.151,0.044,,0,"as eco_revision_b_kept, stage of commit cf94b92 (6 threads, 1 h 59 min) and signoff run signoff/msc_eco.toml: five entry muxes beside their distant loads; first route -1.006, last -0.709 ns; SIGNOFF OPEN, 25 passed: slack -0.711 ns (21 endpoints, sample_odd copy to out_data[7]), electrical (301 slew, 4 cap), antenna (52 nets), equiv (3 bits undecided, proved by make eco-equiv); clock slew 143.2 ps; DRC, LVS, frozen, goals (146 added, 141 moved) pass; delivered (runs/eco_revision_b.rst)"
eco_revision_b_entry_muxes_copies,real,eco_revision_b,,,,-0.713,,0.044,,0,"as eco_revision_b_entry_muxes with REVB_COPY_FANOUT=8 (6 threads, 1 h 45 min): first route -0.838, second -0.679, last -0.713 ns (stage figures), worst start moved to held_pixel[5]; not signed off (runs/eco_revision_b.rst)"
eco_revision_b_output_buffers,real,eco_revision_b,,,,-0.360,,0.044,,0,"trial of a first output session (buffers only, registers by slack) run by hand on a copy of eco_revision_b_entry_muxes' last routed session (6 threads): four buf_16 behind sample_odd_copy_1, carry_valid_copy_1, carry_valid and held_pixel[3]; 9 failing endpoints, 268 touched pins over a limit (stage figures); not signed off (runs/eco_revision_b.rst)"
eco_revision_b_output_moves,real,eco_revision_b,,,,-0.346,-1.369,0.044,,0,"trial of the output session of commit bd70f98 run by hand on a copy of eco_revision_b_entry_muxes' last routed session (6 threads) and signoff run signoff/msc_eco.toml: seven held-pixel registers beside their beat muxes, four buffers; last route -0.345 ns; SIGNOFF OPEN, 25 passed: slack -0.346 ns (6 endpoints), electrical (236 slew), antenna (55 nets), equiv (3 bits undecided, proved by make eco-equiv); DRC, LVS, frozen, goals (150 added, 141 moved) pass (runs/eco_revision_b.rst)"
eco_revision_b_output,real,eco_revision_b,,,,-0.211,-0.319,0.043,,0,"make eco with the stage of commit d9634af on a copy of the ninth closing run's final database (6 threads, 2 h 19 min) and signoff run signoff/msc_eco.toml: output session and final sizing round (123 cells freed, 30 sized); DEF and netlist byte for byte those of the hand-run trial, sessions before the output session line for line those of eco_revision_b_entry_muxes; last route -0.210 ns; SIGNOFF OPEN, 25 passed: slack -0.211 ns (4 endpoints, hold register), electrical (230 slew, 5 cap), antenna (53 nets), equiv (3 bits undecided, proved by make eco-equiv); clock slew 143.7 ps; DRC, LVS, frozen, goals (150 added, 151 moved) pass; delivered (runs/eco_revision_b.rst)"
eco_revision_b_capture_leaves,real,eco_revision_b,,,,-0.014,-0.020,0.037,,0,"trial on a copy of eco_revision_b_output's last routed session (6 threads): the credit count's hold and credits[2] registers on later leaves (0.27 and 0.18 ns at ss) by the sizing rounds' leaf rule, their clock nets routed again; sign-off slack -0.014 ns (2 endpoints, held_pixel[6] to out_data); frozen FAILS on 2 clock-tree changes, so not delivered; sign-off stopped after the frozen group (runs/eco_revision_b.rst)"
closing_10,real,signoff,,52.68,543226,0.004,0.000,0.052,0,0,"tenth closing run (make signoff on a clean clone of ebe051c, resumed at 6aa3bbe after the antenna-repair crash of its timing ECO, which kept the stages up to route; 8 threads): clock tree and ECO lists walked by name, a second clean clone wrote the same databases up to the final one (sha256 177edf3b); detailed route 0 markers in 16 rounds; ECO three edit rounds, diodes renumbered before each repair, every route 0 markers; SIGNOFF PASS (28 passed); project checks pass (runs/signoff_closing.rst)"
closing_11,real,eco_fix,,52.00,506413,-0.247,0.000,0.051,0,0,"eleventh closing run (make signoff-run project-checks at commit f37a535, 8 threads): stream-recovery, bridge and hclk-reset repairs, supply pins at the met5 strap ends; detailed route 0 markers in 17 rounds; timing ECO read +0.222 ns before its first edit round, +0.198 ns before its second and -0.033 ns before its third, and -0.247 ns setup (hold +0.051 ns, 4 slew) after the third, every route 0 markers and 0 antenna nets; stopped before the final stage, no sign-off; flow IR analysis of the routed database 4.4% VPWR and 4.0% VGND at ff, 0.286 W, with the east pins ignored (runs/signoff_closing.rst)"
closing_12,real,signoff,,52.73,546138,0.228,0.000,0.051,0,0,"twelfth closing run (make signoff-run project-checks at commit 2bd429b, 8 threads, in the eleventh run's folder, stages up to route kept since their inputs were unchanged): timing ECO with short nets left unsplit and a buf_4 beside the driver of a short net over the slew limit, +0.229 ns setup and 0 slew after two edit rounds, every route 0 markers; SIGNOFF PASS (29 passed), IR 0.578% VPWR and 0.644% VGND fed at the met5 strap ends; project checks pass (runs/signoff_closing.rst)"
closing_13,real,route,,52.01,,-0.004,,0.019,0,0,"thirteenth closing run (make signoff at commit cb659ab, 8 threads, empty build folder): second recovery repairs, hresetn release timed against hclk, reset synchronizer first stages renamed; global route 0 overflow, +0.043 ns setup and +0.034 ns hold after repair; detailed route 0 markers in 16 rounds; extracted before the timing ECO -0.004 ns setup, +0.019 ns hold, 35 slew and 2 capacitance misses; utilization is the tree stage's; timing ECO in its first edit round (antenna nets 165, then 16 after a 1,379-net session) when it was stopped because the reference input changed again, no sign-off (runs/signoff_closing.rst)"
closing_14,real,signoff,,52.75,547082,0.022,0.000,0.048,0,0,"fourteenth closing run (make signoff with the flow inputs of commit 8ce4be0, 8 threads, empty build folder): all three repair sets, 111 spares; tree +0.123 ns, +0.043 ns, 765 delay cells on clk; global route 0 overflow; detailed route 0 markers in 9 rounds; timing ECO three edit rounds, every route 0 markers, 5 slew and 1 capacitance misses left; SIGNOFF FAIL (28 passed, electrical: 5 pins up to 0.512 ns, an SRAM output at 52.85 fF with 32 diodes), IR 0.567% VPWR and 0.630% VGND; project checks pass (runs/signoff_closing.rst)"
closing_15,real,signoff,,52.75,547028,0.030,0.000,0.050,0,0,"fifteenth closing run (make signoff with the flow inputs of commit f07a4b3, 8 threads, empty build folder, continued by make signoff-run project-checks from the final stage): stages to the detailed route as in the fourteenth run; timing ECO removed the SRAM output's 32 diodes, four edit rounds, every route 0 markers, 1 slew miss left; SIGNOFF OPEN (28 passed, electrical open: clkbuf_0_clk_region_3/A 0.511 ns at ss on a 990 um clock region net), IR 0.567% VPWR and 0.629% VGND at the strap ends; project checks and floorplan check pass (runs/signoff_closing.rst)"
rebuild_daf3749,real,signoff,,,547130,0.032,0.000,0.050,,0,"revision A rebuilt by make gds from an empty build folder with the flow inputs of commit daf3749 (those of the sixteenth closing run), 8 threads, about 4.8 h to the final database, as the base of eco_revision_b_leaf_edge; signoff run signoff/msc.toml: SIGNOFF FAIL (29 passed), electrical failing only because nothing fails under the pending row msc:electrical:*; clock slew 121.3 ps at tt; project checks not run (runs/eco_revision_b.rst)"
eco_revision_b_leaf_edge,real,eco_revision_b,,,549577,-1.787,-9.211,0.031,,0,"make eco with the stage of commit ab4cd91 on rebuild_daf3749's final database (8 threads; sessions 8 to 10 run by the stage's session loop from the state on disk after a machine stop) and make eco-signoff: ten sessions, no clock pin over 0.20 ns at ss after the first sizing round, last route -1.779 ns on the touched nets, 127 cells added, 212 moved; clock slew 134.66 ps at tt (0 of 5442 over); SIGNOFF FAIL (25 passed) on the stale clock slew row alone, with slack (7 endpoints), electrical (402 slew, 8 cap), antenna (55 nets) and equiv (10 bits, equal by make eco-equiv) open; scan shift and four-state pass, floorplan check misses chain balance (659 to 674) (runs/eco_revision_b.rst)"
closing_17,real,signoff,,52.75,547127,0.032,0.000,0.050,0,0,"seventeenth closing run (make gds from an empty build folder at commit e440343, flow inputs of daf3749, 8 threads, then make signoff-run project-checks): SIGNOFF PASS msc: 29 passed, with the pending row of the clock-tree slew removed; 0 slew pins over, clock slew 121.3 ps at tt, IR 0.566%/0.627% at the strap ends, 134.3 mW; scan shift, four-state, floorplan check (35 passed) and clock report pass; the timing ECO's session loop was stopped by mistake after its fifth session and continued from its saved state (runs/signoff_closing.rst)"
eco_revision_b_trial_chain,real,eco_revision_b,,,,-2.693,,0.031,,,"trial of the revision-B stage of commit 60cab7e on a copy of closing_17's route database (6 threads): edit chains 668 to 670, first route -2.693 ns on the touched nets (carry_valid loop across the block twice), first sizing round chains 662 to 674; stopped in the second route (runs/eco_revision_b.rst)"
eco_revision_b_trial_late,real,eco_revision_b,,,,-0.989,,0.031,,,"as eco_revision_b_trial_chain with the stage of commit 94841b6 and the late D gates of new registers at the check: carry_valid and its copies at x = 1597 to 1625 um, first route -0.989 ns (sample_odd copy with a load 1,700 um away), first sizing round chains 668 to 670; stopped in the second route (runs/eco_revision_b.rst)"
eco_revision_b_trial_groups,real,eco_revision_b,,,,-0.613,,0.028,,,"as eco_revision_b_trial_late with distant loads grouped apart (stage of commit 5c557b8): placement estimate +0.181 ns, first route -0.613 ns (carry_y0 to the credit count), -0.165 ns after the first sizing round, chains 668 to 670; stopped in the second route to free the cores for the stage on closing_17's final database (runs/eco_revision_b.rst)"
eco_revision_b_closing_17,real,eco_revision_b,,52.79,549118,0.005,0.000,0.040,,0,"make eco with the stage of commit 5c557b8 on closing_17's final database (8 threads, 1 h 39 min) and make eco-signoff: ten sessions, touched nets -0.846 ns at the first route and +0.005 ns after the final sizing round; 126 cells added, 160 moved; setup +0.005 ns, hold +0.040 ns, clock slew 123.96 ps at tt, chains 668 to 670; open: 406 slew and 8 capacitance pins at ss, 65 antenna nets, 10 equiv bits (equal by make eco-equiv); scan shift, four-state and floorplan check pass; views written (runs/eco_revision_b.rst)"
