run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
synthesis_width_3,6a38e38,synthesis,-1.105,-2.78,,,,1320006
synthesis_width_5,6a38e38,synthesis,-0.759,-1.43,,,,1446854
synthesis_width_7,6a38e38,synthesis,-0.688,-2.79,,,,1645255
first_placement,3763e23,detailed placement,-0.329,-0.797,-0.538,,,1550075
placement_setup_repair,2147918,detailed placement,0.547,0.000,-0.558,,,1551189
first_route_cts,33faba8,clock tree,0.993,0.000,0.082,,,1573691
first_route_global,33faba8,global route,1.003,0.000,0.100,0,,1576734
first_route,33faba8,routed and extracted,1.015,0.000,0.056,0,0,1575094
width3_placement,e89535f,detailed placement,1.023,0.000,-0.461,,,1413454
width3_cts,e89535f,clock tree,0.886,0.000,0.101,,,1431291
width3_global,e89535f,global route,0.923,0.000,0.083,0,,1433944
width3_route,e89535f,routed and extracted,0.909,0.000,0.046,0,0,1433944
sram_clock_fix,960b6f2,routed and extracted,1.080,0.000,0.061,0,0,1432161
whole_signoff_1,89d241b,whole sign-off,1.097,0.000,0.040,0,0,1432160
scan_out_gate,d654036,routed and extracted,1.026,0.000,0.032,0,0,1432542
whole_signoff_2,d654036,whole sign-off,1.047,0.000,0.027,0,0,1432541
whole_signoff_3,d7db1ee,whole sign-off,1.065,0.000,0.041,0,0,1433949
handoff_readback,8e90ba8,hand-off views,1.053,,0.057,,,
cascade_assertion,34d34af,RTL bench,,,,,,
mutant_survivors,4fb576f,RTL mutation check,,,,,,
release_1_0,5a7c02e,whole sign-off and release bars,1.065,0.000,0.041,0,0,1433949
goals_check,35bf12e,placement and goals of the routed layout,,,,,,
bench_record,9fd87ca,RTL bench with record,,,,,,
ci_clean_clone,5a7c02e,CI through early constraints,,,,,,
ci_clean_clone_2,0f92b88,CI through early constraints,,,,,,
review_checks,2242a56,RTL bench in both simulators and hand-off views,,,,,,
ci_clean_clone_3,c360e5d,CI through early constraints,,,,,,
handoff_readback_1_1,a35cc41,hand-off views,1.053,,0.057,,,
eco1_early,before 25f13c1,partial sign-off of the first ECO layout: netlist unreadable (cell and net of one name),,,,,,
eco1_whole_1,25f13c1,whole sign-off of the second ECO layout stopped in DRC: pix_clk skew 0.453 ns,,,,,,
eco1_leaf_by_arrival,before a35cc41,ECO layout with the leaf chosen by arrival and no trunk buffer: setup 0.847 ns in the flow report,0.847,0,0.050,,,
eco1_function_3,86d655b,sign-off function checks of the extended bypass run with record,,,,,,
eco1_stage,a35cc41,ECO stage and finishing stage,1.053,0,0.050,,0,
eco1_checks,a35cc41,project checks on the ECO layout,,,,,,
ci_clean_clone_4,86d655b,CI through early constraints with the ECO's function checks,,,,,,
eco1_whole_2,a35cc41,whole sign-off of the ECO configuration,1.065,0,0.041,,0,593452
release_1_1,d7498ea,clean checkout: make signoff (1.0 and ECO) and ECO release bars and hand-off,1.065,0,0.041,,0,593452
ci_clean_clone_5,48e2f23,CI through early constraints with the ECO's function checks,,,,,,
split_config_check,935b14f,partial sign-off of both configurations after the shared include,1.065,,0.041,,,
ci_clean_clone_6,3024835,CI through early constraints with the ECO's function checks,,,,,,
handoff_readback_2_0,fe5a0ea,hand-off views of release 2.0 read back and compared with 1.1's,1.059,,0.058,,,
handoff_readback_2_0_ref_1_1,fe5a0ea,hand-off views of release 1.1 read again as the reference of the 2.0 read-back,1.053,,0.057,,,
compact_place_1,6005899,global and detailed placement of the compact derivative,1.019,0.000,-0.552,,,1421762
compact_global_route_1,6005899,global route of the compact derivative,1.043,0.000,0.100,0,,1442887
compact_route_1,6005899,routed and extracted compact derivative,1.059,0.000,0.058,0,0,1442887
compact_partial_1,a5370c3,partial sign-off of the compact derivative (slack electrical clocks ir routing placement macros grid),1.075,0.000,0.065,,,1442887
verify_rebuild_1_0_eco1,31835c4,release 1.0 and ECO 1 rebuilt in new folders after the shared floorplan change; DEF netlist and SPEF byte for byte,,,,,,
ci_compact_1,98015d1,compact derivative flow through placement with equivalence floorplan targets and early run,,,,,,
compact_whole_1,c1a060d,whole sign-off of the compact derivative,1.075,0.000,0.065,,0,1442887
ci_clean_clone_7,590edd5,CI with the compact derivative's flow through placement equivalence floorplan targets and early run (11 of 11 steps 420 s empty HOME),,,,,,
release_2_0,590edd5,clean checkout: make signoff (1.0 ECO and derivative) and the derivative's release bars and hand-off,1.075,0,0.065,,0,601791
ci_clean_clone_8,befa80c,CI on a clean clone with an empty HOME after the release records (11 of 11 steps 312 s),,,,,,
report_targets_mend,2027b42,path and congestion reports of both layouts and the 2.0 read-back rerun after their targets moved; figures pictures and port tables unchanged,2.711,,,0,,
eco1_faults_1,2f06cd4,sign-off faults of ECO 1 alone: seven bypass faults each caught by the bypass run (300 s),,,,,,
compact_equiv_1,bc46a6a,equivalence of the derivative's stitched netlist against the patched RTL (equivalent 20 s),,,,,,
compact_checks_1,98015d1,own checks on the derivative: four-state reset scan shift skew 0.348 ns floorplan targets,,,,,,
ci_clean_clone_9,1a1568b,CI on a clean clone with an empty HOME after the report-target mends (11 of 11 steps 298 s),,,,,,
lp_synth_1,001d317,synthesis of the low-power copy (31317 cells with the SRAMs),,,,,,1325487
lp_trial_1,001d317,final without spares in release 2.0's outline; sign-off power 51.99 mW,1.070,0,0.057,0,0,1437226
spares_trial,33a510b,release 2.0's function with 240 spares to GDS; logic layout and decks pass; tree builder changed,1.012,0,0.053,0,0,
lp_layout_2,91a07fa,final; sign-off timing and power 51.98 mW; frozen failed (237 pins moved),1.082,0,0.042,0,0,1439899
lp_layout_3,3a46a46,final with release 2.0 pins; sign-off partial runs with --record 52.60 mW; frozen passed; congestion route of the tree database overflow 4 (stage route none left),1.076,0,0.047,4,0,1441258
lp_spares_after_tree,3a46a46,spares after the clock tree instead (not kept); sign-off hold failed at the fast corner 52.76 mW,1.071,0,-0.003,,,1441526
lp_rebuild_check_1,33a510b,releases 1.0 and 2.0 rebuilt after the spare-cell change; DEF netlist SPEF byte-identical,,,,,,
lp_rebuild_check_2,3a46a46,releases 1.0 and 2.0 rebuilt after the pin change; DEF netlist SPEF byte-identical,,,,,,
lp_ci_steps,67080c8,the new CI steps on main (function bench unit bench power self-test flow equivalence floorplan early) all pass,,,,,,
signoff_earlier_21,33a510b,make signoff-earlier on a clean clone: releases 1.0 1.1 2.0 rebuilt byte for byte and SIGNOFF PASS each with own checks (106 min),1.065,0,0.041,0,0,
ci_clean_clone_10,456d0c3,CI on a clean clone with an empty HOME (16 of 16 steps 412 s),,,,,,
release_2_1,456d0c3,make signoff (SIGNOFF PASS nr3d_lowpower 32 passed faults 9 of 9 30 min) then --release PASS (753 s) and make handoff; 1.0 1.1 2.0 rebuilt byte for byte,1.076,0,0.047,0,0,1441258
ci_clean_clone_11,08f0eab,CI on a clean clone with an empty HOME after the release records (16 of 16 steps 419 s),,,,,,
lp_mutants_1,e0d87e0,sign-off mutants on the low-power copy (default draw 30 of 30 and 20 of 20; seeds 1 2 3 run once outside the configuration),,,,,,
lp_faults_1,e0d87e0,sign-off faults on the low-power copy (8 of 8 before the missing-write fault was added),,,,,,
lp_readback_1,3a46a46,2.1 views read back against 2.0: abstract outline and 276 pins equal; Liberty pins and arcs equal; port slack positive,,,,,,
lp_check_5,3a46a46,sign-off partial run of logic layout decks faults lock on the final layout (all pass; goals need the bench),1.076,0,0.047,,0,1441258
lp_mend_rebuild,becc580,releases 1.0 1.1 2.0 2.1 rebuilt after the recipe and comment mends; DEF netlist SPEF byte-identical to the release,,,,,,
ci_clean_clone_12,a8051b9,CI on a clean clone with an empty HOME after the mends (16 of 16 steps 403 s),,,,,,
earlier_signoff_22,fa4be2a,make signoff-earlier on a clean clone: 1.0 1.1 and 2.0 SIGNOFF PASS with their own checks (96 min),1.076,0,0.047,,0,
eco2_trial_1,9bdf284,ECO 2 stage trial: spares wired; new routes and moved neighbours on Metal4 and Metal5 despite global routes held to Metal2-Metal3,1.064,0,0.052,0,0,1441258
eco2_trial_2,853c9ff,ECO 2 stage: forms ahead of the driver for D nets with upper wire; other nets held; frozen 14 of 14 with cells_removed 0 and 47 nets rerouted,1.076,0,0.047,0,0,1441258
eco2_partial_1,d5cc761,sign-off partial run of 26 checks on the ECO 2 layout (all pass; power 52.60 mW),1.076,0,0.047,,,1441258
eco2_readback,a084b71,2.2 views read back against 2.1: abstract byte-identical; Liberty pins and arcs equal; reg_addr setup up to 1.32 ns tighter (5.28 ns left),,,,,,
mutant_draws_1_3,2ff066d,extra mutant draws seeds 1 to 3 on every release: 16 survivors; 6 caught by new 2.2 tests; seed 1 on 2.2 from 25 to 27 of 30,,,,,,
eco2_whole_1,2ff066d,whole sign-off of release 2.2 with --record: SIGNOFF PASS 31 passed; faults 12 of 12; DRC 0; LVS clean (37 min),1.076,0,0.047,,0,1441258
ci_clean_clone_13,0b84ed8,CI on a clean clone with an empty HOME at the release 2.2 commit (18 of 18 steps 472 s),,,,,,
release_2_2_signoff,0b84ed8,make signoff on a clean clone: 2.1 and 2.2 SIGNOFF PASS (32 and 32 passed) with their own checks (65 min),1.076,0,0.047,,0,1441258
release_2_2_bars,0b84ed8,signoff run nr3d_eco2.toml --release: SIGNOFF PASS (14 min),1.076,0,0.047,,0,1441258
release_2_2_rebuild,0b84ed8,releases 1.0 1.1 2.0 2.1 and 2.2 rebuilt in the release clone; DEF netlist SPEF byte-identical to fa4be2a's 456d0c3's and the work folder's,,,,,,
ci_clean_clone_14,1880260,CI on a clean clone with an empty HOME at head after the release records (18 of 18 steps 473 s),,,,,,
eco2_frozen_1,f01120b,sign-off frozen equiv structure routing antenna slack electrical on the ECO 2 layout with emptied tie nets deleted (all pass; cells_removed 4 against the goal of 0),1.076,0,0.047,,0,1441258
eco2_frozen_2,853c9ff,sign-off frozen structure routing after keeping the emptied tie nets (pass; cells_removed 0; 47 nets rerouted),,,,,,
eco2_faults_1,bc96689,sign-off faults on the ECO 2 copy (12 of 12: 3 of ID and release 2.1's nine made again),,,,,,
eco2_function_2,2ff066d,sign-off lock design bench gatesim coverage mutants on the ECO 2 copy with the survivor tests (all pass; 30 of 30 and 20 of 20),,,,,,
ci_clean_clone_15,7bf24ba,CI on a clean clone with an empty HOME after the mends (18 of 18 steps 476 s),,,,,,
fast_trial,fbc7392,global route (release 2.2's function at 7.407 ns in release 1.1's outline; 192 SRAM pin register endpoints below -0.5 ns),-0.829,-158.441,,,,1416462
fast_layout_1,e743a14,GDS; SRAMs on the inverted clock (own skew check 3.524 ns); signoff slack and electrical passed,0.437,0,0.108,,,1440717
fast_layout_2,9dccedb,GDS; SRAM clock chains copy the tree's inverters; all sign-off checks passed in two partial runs at d181f7d (30 passed with --record; drc 0),0.944,0,0.032,1,0,1440717
release_3_0_earlier,9330075,make signoff-earlier (releases 1.0 1.1 2.0 SIGNOFF PASS with own checks; 99 min) and release 2.1 SIGNOFF PASS with own checks (29 min) in the same clean clone,,,,,,
ci_clean_clone_16,88989d1,CI on a clean clone with an empty HOME (20 of 20 steps 531 s),,,,,,
release_3_0_rebuild,49b8d50,releases 1.0 1.1 2.0 2.1 rebuilt in the release clone byte for byte as in the 9330075 clone; 2.2 and 3.0 as in the work folder (final DEF netlist SPEF),,,,,,
release_3_0_signoff,49b8d50,make signoff on a clean clone: 2.2 and 3.0 SIGNOFF PASS (32 and 32 passed) with their own checks (65 min),0.944,0,0.032,1,0,1440717
release_3_0_bars,49b8d50,signoff run signoff/nr3d_fast.toml --release: SIGNOFF PASS (16 min); views equal to the read-back's but for the GDS dates,,,,,,
ci_clean_clone_17,17fcfb1,CI on a clean clone with an empty HOME after the release records (20 of 20 steps 677 s),,,,,,
fast_probe,990f3d2,GDS of release 2.2's RTL under the grade's constraints with the two-cycle read (flow probe only; function not 2.2's),0.864,0,0.060,,,1439756
fast_signoff_partial_2,9dccedb,sign-off of 22 checks on the mended layout: 21 passed; ir failed because the bench reached inside the design and did not build (design check bench/inside 55 places),0.944,0,0.032,,,
cts_rebuild_check,9dccedb,releases 1.0 2.0 2.1 rebuilt in new folders after the clock tree stage change; DEF netlist SPEF byte-identical,,,,,,
ci_clean_clone_18,8b049e5,CI on a clean clone with an empty HOME after the review mends (20 of 20 steps 574 s),,,,,,
wide_trial,36c2e87,global route of the frozen wide RTL in an outline from its own netlist at 54% (build/wide-trial),0.801,0,0.100,5,,2226599
wide_layout_1,36c2e87 with the frozen die uncommitted,GDS of the wide derivative; floorplan check failed on clock pins east of the north edge's middle half,0.717,0,0.046,,0,2229445
wide_layout_2,051d98f,GDS of the wide derivative with the north pins reordered; own checks pass,0.822,0,0.057,5,0,2229445
wide_signoff_partial,887c25a,sign-off of every check but drc on the layout of 051d98f with --record: 29 passed (SIGNOFF PARTIAL),0.866,0,0.042,,,
ci_clean_clone_25,4e8d7fd,CI on a clean clone with an empty HOME and the wide derivative's five steps (25 of 25 steps 978 s on a loaded machine),,,,,,
wide_drc,1ee6280,sign-off drc alone on the layout of 051d98f: 0 markers over 862 rules (2688 s),,,,,0,
release_4_0_earlier,f97e90c,make signoff-earlier in a clean clone: releases 1.0 to 2.2 each SIGNOFF PASS with own checks (179 min),,,,,,
release_4_0_bars,163a7d5,signoff run nr3d_wide --release in the release clone: SIGNOFF PASS 31 passed (30 min),0.866,0,0.042,,0,
release_4_0_signoff,163a7d5,make signoff in the release clone: nr3d_fast and nr3d_wide SIGNOFF PASS with own checks (99 min),0.866,0,0.042,,0,
signoff_earlier_first_try,5f48987,make signoff-earlier before the wide limits were copied: SIGNOFF FAIL nr3d on lock alone (30 passed); stopped and rerun at f97e90c,,,,,,
memory_plan_measure,a8ff146,wide/memory_plan.py priced from release 4.0's measured power: (c') 68.98 mW is 0.29 mW over the rule's 68.68 (0.14 with the die allowance) so the rule picks the six 1024x64 built,,,,,,
readme_split_first,d2169f2,make readme-split on the split README: 257 items and 1303 tokens found; make doc-links 76 links 0 broken,,,,,,
ci_clean_clone_26,d2169f2,CI on a clean clone with an empty HOME and the documents' link check as first step (26 of 26 steps 903 s),,,,,,
readme_split_status_count,354f58e,make readme-split on uncommitted edits: FAIL 18 status lines against 19 since the count kept the item moved to the closed list; count mended in fda613c,,,,,,
ci_clean_clone_26b,7cb7c83,CI on a clean clone with an empty HOME (26 of 26 steps 944 s),,,,,,
ci_clean_clone_26c,dc7dc3d,CI on a clean clone with an empty HOME after the document checks shared their scanners (26 of 26 steps 885 s),,,,,,
mend_bench_before,a0c9fa0,bench of releases 3.0 and 4.0 with the tests but without the port mends: 10 of 12 runs each (stream: in_tready 0 for 70 cycles in frame C; bist: bist_dout 5a5a5a5a after a read without an SRAM),,,,,,
mend_bench_after,a0c9fa0,bench of releases 3.0 and 4.0 with the port mends: 12 of 12 runs each; each mend removed alone fails only its run,,,,,,
fast_mend_layout,63da336,GDS of release 3.0 with the port mends; sign-off slack and electrical passed (setup +0.921 hold +0.054),0.889,0,0.041,0,0,1443599
wide_mend_layout_1,RTL of a0c9fa0 on the flow of b1d0d8d,GDS of release 4.0 with the port mends; sign-off electrical failed (u_bist.sram_bm[8] 308 fF against 300),0.713,0,0.046,5,0,2233760
wide_mend_layout_2,63da336,GDS of release 4.0 with the port mends and double-drive BIST data and mask registers; sign-off slack and electrical passed (setup +0.845 hold +0.041),0.724,0,0.046,5,0,2234929
mend_signoff_1,63da336,make signoff in a clean clone: nr3d_fast and nr3d_wide SIGNOFF FAIL on record alone (31 and 30 passed; faults 15 of 15 and 18 of 18); own checks passed (71 min),0.921,0,0.054,,0,
mend_record,63da336,signoff run --record with the figure checks on both layouts (13 passed each; runs/signoff.csv committed at e7aaf14),0.845,0,0.041,,,
mend_signoff_2,e7aaf14,make signoff SIGNOFF_FLAGS=--release in the same clone: nr3d_fast SIGNOFF PASS 32 passed and nr3d_wide SIGNOFF PASS 31 passed with the release bars; own checks passed (36 min),0.845,0,0.041,,0,
ci_clean_clone_26d,6b82e9a,CI on a clean clone with an empty HOME with the port mends and their tests (26 of 26 steps 799 s beside the release run of make signoff),,,,,,
ci_clean_clone_26e,2e1ff5c,CI on a clean clone with an empty HOME after the sign-off records (26 of 26 steps 703 s),,,,,,
fast_mend_partial,working copy of a0c9fa0,sign-off --only slack electrical on release 3.0's mended layout: both passed (setup +0.921 hold +0.054),0.921,0,0.054,,,
interface_probe,a0c9fa0,probe testbench outside the tree on releases 1.0 2.2 3.0 and 4.0: COMMIT_PENDING 9 to 10 edges (20 with a second commit); bist_ready 1 and 2 edges; close (W-m)+W+L+18 cycles,,,,,,
detail_place_rebuild,7e90144,releases 1.0 and 3.0 rebuilt after the detail placement change in the work folder and 2.0 2.1 2.2 in clones at b1d0d8d and e7aaf14: final DEF netlist and SPEF byte for byte the same,,,,,,
mend_handoff_readback,6b82e9a,make handoff and make handoff-3.0 on the mended layouts read back: LEF against DEF 0 differences; GDS against LEF 0 faults; Liberty within 11 ps of the netlist,,,,,,
interface_probe_handover,c1b48d6,probe testbench outside the tree on releases 1.0 2.2 3.0 and 4.0 at widths 3 and 7 (5760 runs): bist_ready 0 to 1 edges after the latest of bist_en the last output beat and the end of a damaged frame's close; close 14 to 148 cycles at least 6 inside 2W+L+24,,,,,,
ci_clean_clone_26f,0239dd1,CI on a clean clone with an empty HOME after the bist_ready bound and the port mends section were restated (26 of 26 steps 682 s),,,,,,
open_tool_recipes,90c9445,make -n -B of 24 targets before and after the open tools' command lines moved into tools/: the same commands once continued lines were joined and the bench folder renamed; make bench 11 passed and make lowpower-unit 2 passed,,,,,,
ci_local_path_without_shims,0239dd1,CI on a clean clone with a PATH that left out the machine's Python shims: the system Python refused the pip install of numpy and pytest (externally managed) and no test ran; rerun with the shims (row ci_clean_clone_26f),,,,,,
ci_clean_clone_26g,b14e5f7,CI on a clean clone with an empty HOME with the open tools' command lines in tools/ (26 of 26 steps 713 s),,,,,,
