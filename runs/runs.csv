run,commit,stage reached,LANES,cells,area_um2,WNS_ns,TNS_ns,hold_ns,overflow,DRC,notes
synth_first,2b2ea23 (solver RTL not yet committed),synthesis,8,192983,5323842,-1.413,-527.8,,,,"cells 3423637 um2 and 14 SRAMs 1900206 um2; 177863 cells without buffers and ties; WNS and TNS as built with ideal clocks and wires by fan-out; the synthesis layout estimate meets 7.84 ns with 0.02 ns under a 0.6 ns placement derate; hold not timed; equivalent to the RTL"
synth_lanes4,443e5da,synthesis,4,149641,4503408,,,,,,"cells 2603203 um2 and 14 SRAMs 1900206 um2; 136548 cells without buffers and ties; LANES set to 4 from this count"
place_lanes4,443e5da,placement,4,,5064030,0.507,0.000,,,,"die 3538.08 x 2358.72 um; utilization 62.3% before the tree; 30108 scan flops in 16 chains; ideal clocks, slow corner, OCV 5% and 0.24 ns uncertainty; worst paths are SRAM read paths"
route_first,2a8bc56,GDS and sign-off,4,149627,5265765,0.137,0.000,0.102,0,0,"sign-off: 28 checks pass; open: mutants (25 of 30), record; extracted slack at slow +0.137 ns setup, fast hold +0.102 ns; 188,597 placed cells; 14.7 m of wire; power 119.6 mW on the workload; IR drop 0.07% fed over all TopMetal1 straps"
sram_lead_first,691408b,GDS,4,149641,5240157,0.920,0.000,0.102,0,0,"SRAM clocks led 0.54 to 0.76 ns, clock wire estimate from the routed tree; placement +1.041, tree +0.845, global route +0.858; correlation 2.56%; sign-off fanout failed at 10 on one tree net (runs/sram_lead.rst)"
sram_lead,236f80f,GDS and sign-off,4,148526,5268964,0.693,0.000,0.120,0,0,"sign-off figures (flow: +0.787 setup, +0.105 hold); RTL d238b66 (column order); leads 0.59 to 0.79 ns within the fanout limit; placement +0.861, tree +0.860, global route +0.743; margins held, correlation 3.03% (runs/sram_lead.rst, runs/signoff_lead.rst)"
eco_tight,6198d8d,ECO on a copy of the routed database,4,,,0.000,0.000,0.089,0,0,"scratch constraints: core_clk 7.0 ns and 0.25 ns hold uncertainty; before: setup -0.053 (4 endpoints), hold -0.095 fast (23067 endpoints); three ECO rounds of 71251, 51 and 8 cell changes, all violations closed, no router DRC or antenna violation; 100 s (runs/eco.rst)"
flow_block_split,3e62587,GDS,4,,,0.787,0.000,0.105,0,0,"flow scripts split into stages and flow/block, routing repair as a hook, ECO stage (no change needed); every stage DEF and final.def (39282d08) equal to those of 236f80f; flow figures, extraction of the flow; floorplan to final about 6 minutes"
ir_activity,c3ba713,IR analysis of the routed layout of 236f80f,4,,,,,,,,"OpenROAD drop analysis, typical corner 1.20 V: default activity 2.01% VDD / 2.37% VSS at the block pins (317 mW), 2.05% / 2.46% at the chip's landings; workload activity 0.067% / 0.061% at the pins, 0.068% / 0.065% at the landings (120 mW), sign-off 0.068% / 0.065%; the router's own analysis reads 0.166% / 0.157% with the workload (runs/ir_analysis.rst)"
signoff_closure,3e1a4bf,GDS and sign-off,4,148526,5268964,0.693,0.000,0.120,0,0,"clean clone, make gds then make signoff with --record -j 6: SIGNOFF OPEN, 28 passed, open: mutants (25 of 30, tool row); density rules left to the chip; die area 8345340 um2 within the locked goal; ECO stage found nothing to repair; final.def 39282d08 as 236f80f; own checks all pass; correlation 3.03%; sign-off 2827 s, 53.8 min with own checks, 42.2 GB peak in use"
release_1_0,3e1a4bf,GDS and release sign-off,4,148526,5268964,0.693,0.000,0.120,0,0,"signoff run --release on the build of signoff_closure: SIGNOFF FAIL, 29 passed, failed: mutants (25 of 30, bar 26); record 18 of 18 within 2%; 2833 s, 42.2 GB peak in use; not signed off"
eco_1_1,899c090,functional ECO to GDS,4,,,0.787,0.000,0.105,,0,"release 1.1 change on the routed database of 1.0: 42 cells added (29 of the change, 5 clock leaf copies, 8 slew, capacitance and fanout buffers), none moved or removed, 86 nets rerouted by the stage and 199 counted by sign-off; no router DRC or antenna violation; timing ECO found nothing; router extraction as release 1.0 (runs/eco_1_1.rst)"
release_1_1,bdf4abe,GDS and sign-off,4,148975,5269748,0.693,0.000,0.120,0,0,"make ECO=1 signoff-layout with --record -j 6 on the working build: SIGNOFF PASS, 30 passed; frozen ports, pins, pin order, outline and placement kept; goals met (cells added 42 of 72, nets rerouted 199 of 200); mutants 26 of 30 and 18 of 20; own checks all pass; correlation 3.01%; 54.8 min (runs/release_1_1.rst)"
release_1_1_bars,f5ec229,GDS and release sign-off,4,148975,5269748,0.693,0.000,0.120,0,0,"signoff run --release on the build of release_1_1: SIGNOFF PASS, 31 passed, record within 2%; signed off"
fold_layout,90cf855 with the release 1.1 patch applied (the fold commit),GDS,4,148989,5278764,0.686,0.000,0.103,,0,"first full layout of the mainline after it took the function of release 1.1, before any power change: make gds in 9.9 min; router extraction, setup slow and hold fast; no router DRC or antenna violation; 62.4% utilization before the tree"
released_rebuild,280ae73,GDS of releases 1.0 and 1.1,4,,,,,,,,"make release-1.0 and make release-1.1 in the tree of 90cf855 written into build/released: final DEFs 39282d08... and 5c0335ee... equal to the signed ones byte for byte; about 25 min for both beside other runs"
power_base_cts,8321ff8,clock tree and power,4,148989,,0.916,0.000,0.100,,,"release 1.1's RTL laid out anew, judged at the tree stage with placement-estimated wires: workload 121.98 mW (clock tree 36.99, registers 72.90), idle 101.2 mW (runs/power_2_0.rst)"
power_gates_cts,de2efbd,clock tree and power,4,143418,,0.741,0.000,0.100,,,"stage, word and lane-group clock gates, about 9,000 more flops behind gates: workload 66.39 mW (clock tree 20.67, registers 34.11), idle 34.0 mW against a bar of 12; bench identical at the ports; mutants 24 of 30 (bar 26) and 15 of 20, no survivor visible at a port (runs/power_2_0.rst, runs/mutants_2_0.rst)"
power_units_cts,7f3c041,clock tree and power,4,144509,,0.795,0.000,0.100,,,"unit gates above the units' own gates, one registered enable with an 8-cycle drain: workload 68.92 mW (clock tree 23.11, registers 34.18), idle 5.21 mW against a bar of 12; mutants 23 of 30 and 13 of 20 with no proof tried (runs/power_2_0.rst)"
fifo_words,747be51,synthesis and mutants,4,144509,,,,,,,"FIFO words as one register each: same cells type by type as 7f3c041; sign-off mutation check 26 of 30 and 15 of 20, PASS, with 0, 18 and 102 proved equivalent (runs/mutants_2_0.rst)"
layout_2_0_first,22e83fa,GDS and own checks,4,144509,,0.345,0.000,0.166,,0,"first full layout of the frozen RTL, pins from release 1.0's table: frozen check 4 of 4; routed slack 0.123 ns below global route against the 0.05 ns stage margin; scan shift lost bits on chains 5, 6, 8 and 9"
layout_2_0_floor,35adc5e,GDS and sign-off,4,144509,,0.457,0.000,0.228,,0,"routed repair aimed at the global-route slack less its margin (floor 0.418 ns); sign-off structure (two drivers on six scan outputs) and equivalence (70 registers) failed, from six constant nets that synthesis had named after scan outputs; the run was then ended by the out-of-memory killer at the command's default job count"
release_2_0,d117515 (layout) and 7344e0b (configuration),sign-off,4,144495,,0.387,0.000,0.104,,0,"whole sign-off --record -j 6 alone: 29 pass, goals stopped on the configuration's energy formula (removed); --release -j 6: SIGNOFF PASS, 31 pass, record 18 of 18; 67.06 mW, 22,806 nJ a workload, idle 4.99 mW (make idle-power), IR 0.083%, mutants 26 of 30 and 15 of 20; own checks all pass (runs/release_2_0.rst)"
timing_2_0_at_7_14,0a513cd (configuration) on release 2.0's layout (final DEF ade0a431...),sign-off --only timing,4,144495,,-0.313,-6.019,0.104,,0,"release 2.0's routed layout against the 3.0 limits at 7.14 ns: slack fails on 85 of 61,795 endpoints, all logic (level-2 gate enables -0.313, other logic -0.159, crossbar -0.083); SRAM reads +0.250, electrical, clocks, sdc pass (runs/timing_3_0.rst)"
layout_3_0_lead060,33ff20b with the route margin at 0.10 ns,GDS,4,145488,,0.203,0.000,0.121,,0,"first layout at 7.14 ns, SRAM lead 0.60: placement +0.389 (reset recovery with ideal clocks), tree +0.177 (SRAM read of factor bank 3), global route -0.241 repaired to +0.150; slack by the router's extraction; utilization 62.2%"
layout_3_0_lead090,33ff20b with lead 0.90 and reset trees sized,GDS and sign-off timing,4,145488,,0.446,0.000,0.126,,0,"placement +0.676, tree +0.425 (SRAM read, lead 0.56 ns under OCV for 0.89 aimed at) below the 0.60 margin, global route +0.407; sign-off --only timing: setup +0.443, hold +0.128 at fast, slack PASS"
layout_3_0_lead115,33ff20b with lead 1.15 and reset trees sized,GDS,4,145488,,0.176,0.000,0.101,,0,"placement +0.747, tree +0.539 (factor bank 7 read) below the 0.60 margin, global route -0.496 repaired to +0.089; routed worst a lane control path through weak buffers on long wires"
layout_3_0_lead130,33ff20b with lead 1.30 and reset trees sized,GDS,4,145488,,0.121,0.000,0.117,,0,"placement +0.812, tree +0.682, global route -1.166 (lane control paths) repaired only to +0.119 against its 0.05 margin, so routed slack fell 0.69 ns below placement's against its 0.60 margin"
layout_3_0_floor,5c5a1a2 (route stage on the tree of layout_3_0_lead130),GDS,4,145488,,0.348,0.000,0.123,,0,"repair on global routes up to the placement and tree floor (0.212 ns) plus 0.05: global route +0.343, routed floor 0.293, routed +0.348 by the router's extraction; every stage holds its margin; final DEF fc7ae8ee..."
layout_3_0_floor_signoff,5c5a1a2 (layout_3_0_floor),sign-off --only timing,4,145488,,-0.032,-0.032,0.127,,0,"one endpoint misses: fac_start into lane 3's flags gate; clocks fail on port skew 0.644 ns (18 of 37 core_clk port registers over): six lead buffers on two nets near the root slowed a branch by 0.8 ns (runs/layout_3_0.rst)"
layout_3_0_taps,5c5a1a2 with tap buffers for the lead,GDS and sign-off timing,4,145488,,0.610,0.000,0.135,,0,"lead buffers fed through a tap beside the feed's driver: tree +0.585 (factor bank 7 read) below its 0.60 margin, global route -0.185 repaired to +0.501; sign-off --only timing: setup +0.415, hold +0.135, clocks pass"
layout_3_0_taps_full,5c5a1a2 with taps moved up whenever short,GDS and sign-off timing,4,145488,,0.296,0.000,0.112,,0,"taps moved up the tree whenever the lead falls short (12 moved, leads 1.331 to 1.826 ns): placement +0.812, tree +0.717, global route -0.258 repaired to +0.219, routed +0.296 by the router's extraction; every stage holds its margin; final DEF 2facae22..."
release_3_0,0e5ef89 (layout),sign-off,4,145474,,0.026,0.000,0.115,,0,"whole sign-off --record -j 6 alone: SIGNOFF PASS 30; --release -j 6: SIGNOFF PASS 31, record 18 of 18; 74.61 mW at 140 MHz, idle 6.03 mW, IR 0.070%, mutants 26 of 30 and 15 of 20; own checks all pass (runs/release_3_0.rst)"
taps_rebuilt,0e5ef89 with the tap move at 0.05 ns short,GDS and sign-off timing,4,145488,,0.610,0.000,0.135,,0,"layout taps rebuilt from the tree stage to explain taps_full: 8 tap moves, sign-off --only timing setup +0.415 hold +0.135 as recorded; final DEF a41a2ef4... (runs/layout_3_0.rst)"
spares_four_modules,f0d3c1c (SPARE_MODULES=4),sign-off structure constrained crossings frozen,4,145474,,,,,,0,"four spare modules on release 3.0: structure 6/6, crossings 7/7, constrained 19/19 pass; frozen 7/8, the only miss two except names that matched no change (FILLER_* and margin_buf_*, since removed); 82 cells added"
spares_try3,f0d3c1c before the flags-gate splits,sign-off timing,4,145474,,0.310,0.000,0.120,,0,"107 modules of 23 cells and the read-gate splits: setup +0.310 on lane 3's flags gate (rbus_q, NOR and NAND at 1.6 and 2.0 ns of slew), hold +0.120; router's extraction +0.650"
spares_5,f0d3c1c,sign-off timing,4,145474,,0.339,0.000,0.119,,0,"3 flops a module and the flags-gate splits: setup +0.339 hold +0.119 but electrical fails: A_DIN[33] of u_const_bank_0 at 0.483 ns against 0.38 (fast), its net rerouted by the incremental global route from 768 to 1,966 um"
release_3_1_layout,3318fd5,sign-off timing,4,145474,,0.339,0.000,0.117,,0,"global route of ECO nets without capacity limit: electrical and slack pass, setup +0.339 (out_tag[7] to factor_seq pv[8]; level-2 gate enables +0.465), hold +0.117 at fast; router's extraction +0.477; final DEF 4570ea09..., equal from a clean clone"
release_3_1,3318fd5 (flow) a2d22a3 (configuration),sign-off,4,145474,,0.339,0.000,0.117,,0,"whole sign-off --record -j 6 alone in a clean clone: SIGNOFF PASS 30; --release -j 6: SIGNOFF PASS 31, record 18 of 18; 75.54 mW, idle 6.14 mW, IR 0.071%; frozen against 3.0: 2,378 added, 0 moved, removed or resized; stage margins held on both extractions (runs/release_3_1.rst)"
metal_trial_3_1,b5dbfd9,sign-off frozen timing routing antenna,4,145474,,0.339,0.000,0.117,,0,"spare buffer pair on net14476 from spares alone: 5 nets rerouted, 0 cells added or moved, base layers kept; load slack 2.275 to 2.140 ns (router); not released"
ci_3_1,18ec6eb,CI in a clean clone,4,145474,,,,,,0,"make ci with three jobs side by side: passed in 1,243 s (20.7 min), release 3.1 built and checked, release 3.0's DEF matched its hash"
metal_3_2,1d16a4d,metal-only ECO on 3.1 (router's extraction),4,145747,,0.477,0.000,0.113,,0,"status_step_done as a level from four spares (3 NOR2, 1 inverter); 12 nets routed in one round, no antenna violation; spacing of the spares left 14 of 14 before routing; data pin slack 1.691 to 2.026 ns"
release_3_2,3f14ddc (record) e0ee224 (release),sign-off,4,145747,,0.339,0.000,0.117,,0,"make signoff --record in a clean clone: SIGNOFF PASS 30, 6,838 s, peak 46,229 MiB; frozen against 3.1: 0 added, moved, removed or resized, 15 nets rerouted (goal 24); --release -j 6: SIGNOFF PASS 31, record 18 of 18, 4,435 s; 75.55 mW, IR 0.071%, mutants 26 of 30 (runs/release_3_2.rst)"
antenna_trial_3_2,8c05ead,sign-off antenna frozen,4,145474,,0.477,0.000,0.113,,0,"three spare buffer pairs routed without the router's antenna cure: net16400_metal_0 at ratio 219.34 on Metal5 fails sign-off's antenna check; a spare diode joined, then it passes; not released"
library_revision,cdb34d6,sign-off parasitics,4,,,0.219,,0.089,,,"kit library 0.1.4 on sign-off's parasitics of 3.1 and 3.2: setup +0.219 ns, fast hold +0.089 ns (0.1.3: +0.339 and +0.117, as sign-off)"
ci_3_2,e0ee224,CI in a clean clone,4,145747,,,,,,0,"make ci with three jobs: passed in 1,276 s (21.3 min); releases 3.0 and 3.1 matched their DEF hashes, release 3.2 built and checked, equivalence of the copy proved, mutants 26 of 30"
release_3_rebuild,34103a7,GDS of 3.0 3.1 3.2 in a clean clone,4,,,,,,,,"make release-3.0/3.1/3.2 from the tree of ae6f41d: all three final DEFs byte for byte (760 + 424 + 368 s)"
run_4_0_A,34103a7,routed and sign-off slack,4,,,0.115,,0.017,0,0,"first 2:3 layout: router +0.278/+0.383 ns (0.1.4/0.1.3); sign-off electrical failed (30 slew pins up to 2.99 ns); shift hold from core_rst_n +0.017 ns"
run_4_0_C,9365a7f (trial),routed and sign-off slack,4,,,0.085,,0.122,0,0,"reset trees and long-wire repeaters: tree +0.625 ns, router +0.353/+0.508 ns; sign-off electrical failed on 25 pins (router read 2 ohm vias)"
run_4_0_D,9365a7f,routed and sign-off slack,4,,,0.171,,0.135,0,0,"extraction with the LEF's via resistances: router +0.360/+0.540 ns, electrical pass; 0.1.4 on sign-off parasitics -0.013 ns"
run_4_0_E,ab0e0c5 flow without the slew limit (trial),routed and sign-off slack,4,,,0.183,,0.135,0,0,"routed repair aims at 0.45 ns: router +0.456/+0.614 ns, electrical pass"
run_4_0_F,ab0e0c5 (trial),routed and sign-off slack,4,,,0.209,,0.128,0,0,"0.8 ns slew limit in tree and routing: tree +0.527 ns under its margin, one capacitance pin over (648 fF); taken back"
signoff_record_4_0,0159076,whole sign-off in a clean clone,4,145747,,0.183,0,0.135,0,0,"make signoff --record: SIGNOFF PASS 30 checks, 5,678 s, peak 44,752 MiB; correlation 3.14%; stage margins missed (drop 0.686 ns, global route -0.237 ns); idle 12.565 mW missed; library revisions 8 of 8"
ci_4_0,0159076,CI in a clean clone,4,145747,,,,,,0,"make ci with three jobs: passed in 1,136 s (18.9 min), empty HOME"
signoff_release_4_0,0159076,whole sign-off --release,4,145747,,0.183,0,0.135,0,0,"SIGNOFF PASS 31 checks, record 18 of 18, 3,632 s, on the record run's build"
run_4_0_H_early,uncommitted trial before 9d5969c,routed and sign-off slack,4,,,,,,0,0,"spare flops moved to gated clock nets right after the first placement: placement +0.465 ns (from +0.869), the fixed spares pulling the registers of their gated nets; idle 5.77 mW after the tree; stopped, the move put after the last placement"
signoff_record_4_0_H,9d5969c,whole sign-off in a clean clone,4,145747,,0.147,0,0.136,0,0,"make signoff --record: SIGNOFF PASS 30 checks, 7,835 s, peak 45,105 MiB; spare flops behind clock gates: idle 6.386 mW, workload 79.23 mW; correlation 4.13%; stage margins missed (drop 0.722 ns, global route -0.657 ns); library revisions 8 of 8; final DEF equal to the main build's"
ci_4_0_H,52f7988,CI in a clean clone,4,145747,,,,,,0,"make ci with three jobs: passed in 1,440 s (24.0 min), empty HOME, beside the record run's project checks and the start of --release"
signoff_release_4_0_H,9d5969c,whole sign-off --release,4,145747,,0.147,0,0.136,0,0,"SIGNOFF PASS 31 checks, record 18 of 18, 4,249 s, peak 46,441 MiB, on the record run's build"
run_4_0_I,uncommitted trial on afb0413,routed and sign-off slack,4,,,0.234,,0.114,0,0,"one setup round after the global route stage's hold repairs and incremental reroute: global route -0.068 ns (from -0.657), router +0.465 ns, signoff --only parasitics,slack +0.234 ns setup and +0.114 ns hold; drop from placement 0.635 ns, both stage margins still missed; not in the flow"
run_4_1_A,uncommitted RTL of edc2434 (main build),detailed route,4,146076,,-0.790,-3.496,0.273,,1708,"repaired RTL with release 4.0's flow: placement +0.807 ns, clock tree -0.117 ns (recovery of the units' reset), global route -0.790 ns after repair; 1,114 nets across the upper factor rows (4.0: 653), lanes 0 and 1 and the write registers of banks 0 and 1 partly in the north band; detailed routing stopped at 1,708 violations over the upper factor rows; stopped"
run_4_1_B_routability,trial on edc2434,global route,4,,,-3.847,-320.7,0.219,,,"timing-driven placement with -routability_driven: crossing count unchanged (1,114), global route -3.85 ns after repair; stopped"
run_4_1_B_blockage,trial on edc2434,placement,4,,,,,,,,"north band blockage of 30% and 38% kept through legalization: 599 and 571 nets across the upper rows, legalization failed on the read-register strips and the fixed spares"
run_4_1_B_cap,trial on edc2434 (flow of 241489d),routed,4,,,0.465,0,0.360,0,0,"north band cap of 30% during global placement only: 486 and 801 nets across the upper and lower rows, bands 17.9/58.6/52.5%, placement +0.860 ns (38%: 511/795, +0.299 ns), router's extraction +0.465 ns; clear-arc timing in a separate session: stage gate enable -0.519 ns, stage_valid -0.002 ns"
run_4_1_C,trial on uncommitted RTL after 241489d,placement,4,,,0.386,,,,,"units' reset net used as data in the parser and formatter: synthesis folded the bypass mux into logic, the reset tree found 1 load instead of 4,810, worst placement path a recovery path from core_rst_n; stopped"
signoff_record_4_1_D,f56af48,whole sign-off in a clean clone (stopped),4,,,0.558,0,0.366,0,0,"placement +0.865 ns, 587/716 nets across the rows, route 0 violations, router's extraction +0.558 ns (sign-off library); CI of f56af48 failed on an unconstrained endpoint (data pin of u_core_unit_reset_sync.stages[0]); sign-off stopped after 29 minutes with 16 checks passed"
ci_4_1_E,d21030f,CI in a clean clone,4,,,0.690,0,0.101,0,0,"make ci with three jobs: passed in 2,113 s (35.2 min), empty HOME, beside the record run's build and the start of its sign-off; the unit benches now build the whole block twice more (reset crossing, extra bench runs)"
signoff_record_4_1_F,c007031,whole sign-off (incremental build in the clone of d21030f),4,145525,,0.399,0,0.131,0,0,"ECO stage margin round: 12 buffers added, 5 resized, 358 nets rerouted, 0 violations; make signoff --record: SIGNOFF PASS 29 checks, sign-off command 5,364 s; 77.45 mW, IR 0.082%, mutants 26 of 30; stage margins: placement +0.879, global route -0.929 (missed), routed +0.399 ns sign-off (drop 0.480, held); final DEF c4f0a6d4..."
signoff_record_4_1_E,d21030f,whole sign-off in a clean clone (stopped),4,145525,,0.723,0,0.101,0,0,"route 0 violations, router extraction +0.690 ns (+0.723 sign-off library), final DEF 3dfcca65...; sign-off failed electrical only (3 pins at max RC: slew 2.556/2.507 ns and 0.611/0.595 ns, capacitance 664.9/600 fF), 16 checks passed before the stop at 29 minutes"
