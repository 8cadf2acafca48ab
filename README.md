# Whakatane-LDL

Whakatane-LDL is the KKT assembly and LDL^T solver block of a servo-control SoC. For every
Newton step of the host's interior-point controller it assembles the barrier-weighted KKT
matrix on a fixed band pattern (order up to 256), factors it as L D L^T in FP32 with the
right-hand side folded in, solves for the search direction and returns it with a pivot report.
Packets arrive and leave on two 64-bit AXI4-Stream ports on `fabric_clk` (100 MHz); the
arithmetic runs on `core_clk` (127.5 MHz). It is one flat block on IHP SG13G2 with 14 SRAMs.

![Placed layout](doc/layout.png)

The picture is the placed design before the clock tree (commit 236f80f): SRAMs in blue, the
northeast keep-out in dark blue, every pin on the south edge.

## Status

The block is **not signed off**. The RTL is frozen (declared at 56712a9, with one change since
for a failing test, d238b66) and the outline is fixed at 3,538.08 x 2,358.72 um. The full
sign-off run `signoff_lead` judges the routed and filled layout of commit 236f80f (flow scripts
of 970283d) and gives SIGNOFF OPEN (27 checks pass, record renewed). Every check passes except the two listed in
`signoff/pending`:

- `mutants`: 25 of 30 caught against a bar of 26. The five survivors cannot reach a port, and a
  lockstep run of each mutant against the unmutated block showed no output difference
  (`tb/README.rst`). No better test is known.
- `drc` rule TM2.c (TopMetal2 density): listed as a fault of the command for a block. The
  specification gives TopMetal2 to the chip's power, so the block draws nothing there, and the
  floorplan check holds that in its place.

The project's own checks pass on the same layout: floorplan and scan (25 of 25), layout check,
scan shift (16 of 16 chains), four-state reset, correlation (3.03%) and stage margins.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Step latency, reference problem | 6,400 + 52,800 / LANES = 19,600 cycles at 4 lanes | 9,185 cycles | sign-off bench, `test=workload` |
| Bench and coverage | every run passes, 90% lines and branches | 12 of 12 runs, 97.8% lines, 96.5% branches | `signoff_lead` |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (open), 17 of 20, 2 more proved equivalent | `signoff_lead` |
| Core clock 7.84 ns at slow with OCV and 0.24 ns uncertainty | setup >= 0 | +0.693 ns extracted | `signoff_lead` |
| Hold at slow and fast, 50 ps uncertainty | hold >= 0 | +0.366 ns slow, +0.120 ns fast | `signoff_lead` |
| Shift mode at 25 MHz | setup and hold >= 0 | +21.92 ns setup (slow), +0.128 ns hold (fast) | `signoff_lead` |
| Port budgets, clocks, electrical, crossings | sign-off | pass | `signoff_lead` |
| DRC (main rules and density), LVS, antenna, routing, grid | sign-off | pass, except density rule TM2.c on TopMetal2 (listed); extra DRC rules not run, as at a release of this size | `signoff_lead` |
| 3:2 outline at 62% utilization, fixed at RTL freeze | 62% | 3,538.08 x 2,358.72 um (8.345 mm2), 62.4% before the tree | `check_floorplan.py` |
| Keep-out, pins south, layers, 16 scan chains | own checks | 25 of 25 pass, 16 of 16 chains shift | `check_floorplan.py`, `scan_shift.py` |
| No unknown control output after reset | own check | pass | `four_state.sh` |
| Static IR drop per rail | 3% (1% block share) | 0.068% (0.81 mV), fed at 667 landings of an assumed chip grid | `signoff_lead` |
| Estimate within 5% of extraction (2,000 paths) | 5% | 3.03% | `make correlation`, `runs/sram_lead.rst` |
| Stage margins held, routed slack within them of placement | declared margins | all held (placement +0.861, tree +0.860, global route +0.743, routed +0.787 ns) | `make correlation` |
| Cells | about 105,000 planned, 210,000 ceiling | 148,526 synthesized at 4 lanes, 188,950 placed | `signoff_lead` |
| Power on the workload | | 119.0 mW at the typical corner (clock tree 34.6 mW) | `signoff_lead` |

`LANES` is 4: eight lanes synthesized to 196,523 cells, and four is the accepted value nearest
the planned size. Records of each deciding run are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `whakatane_ldl` |
| `tb/` | self-checking testbench (twelve runs) and its notes |
| `model/` | bit-exact FP32 reference model, schedule compiler, reference problem, cycle and accuracy models, case generator |
| `tests/` | model tests, unit benches of the FP32 units, generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | technology set-up generator and layout stages (floorplan, grid, scan, placement, clock tree with the SRAM clock lead, routing, final, routed netlist, layout check, hand-off views, GDS merge and fill, picture) |
| `flow/block/` | this block's own layout files: settings, floorplan, power grid, band reports (see `doc/flow.rst`) |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | interface specification, plan, design review, integration notes, layout flow |
| `runs/` | run table and records |
| `scripts/` | floorplan and scan check, layout check, scan shift and four-state simulations, correlation and stage margins, supply feed points, lane-count bench script, picture shrink |

The design is one flat level, so no flat-timing script across levels is needed.

## Build and test

The test command is `make ci`, which `.ci/run` calls. In a clean clone with an empty HOME it
passed in 28 minutes at 970283d and in 22 minutes at 91aba65, on this machine. It runs the model tests, the sign-off function
checks (`lock,design,bench,mutants,coverage`), the bench at `LANES` 8 and 9, synthesis and
placement, the floorplan and scan check, `signoff run --early` on the placed DEF, the clock
tree, routing, fill and GDS, the layout check (unconstrained endpoints, unmatched constraints,
macros, supplies, unrouted nets, router DRC and extracted slack), the equivalence of the final
netlist with the RTL (scan held off), the four-state check and the scan shift simulation. Both
clean builds gave the same final DEF as the layout that `signoff_lead` judges.

`make signoff` rebuilds from a clean checkout to GDS, runs the whole sign-off and then the
project's own checks (floorplan, layout, four-state, scan shift, correlation and stage
margins). `make handoff` builds the views for the chip (abstract LEF, netlist, SPEF, Liberty and
SDC per corner) next to the GDS; `doc/integration.rst` describes them.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), the four team tools listed with their versions and steps in `tools/README.rst`,
Verilator, OpenROAD, KLayout with its Python module, Python 3 with numpy, docutils and pytest,
and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is created by the flow and is never committed.

## Open items and known weaknesses

Open sign-off items are listed with their figures in `signoff/pending`, the only list. Beyond
those:

- The kit's extra DRC rules were not run on the whole filled GDS. The sign-off leaves them out
  as a release of this size does, and a run on the filled layout was stopped before its verdict
  (`runs/ir_drc.rst`). On clips, the fill broke no fill rule.
- Timing is extracted from the database, which holds no fill, so the coupling of fill to
  signal wires is not in the slack figures.
- The equivalence check ends a real datapath fault as "no answer" (exit 2) after about 12
  minutes, with no trace. It still fails, but gives nothing to debug from
  (`runs/equivalence_final.rst`).
- The IR-drop figure rests on an assumed chip grid (one TopMetal2 pair every 200 um). A comment
  in the grid stage quotes drops of 2.3 to 4.9% from an earlier analysis at default activity;
  sign-off reads about 0.08% with the workload's activity.
- The hand-off timing views carry nominal RC, no OCV and no shift mode.
- No ECO stage is written: the routed layout has no violation to mend.
- Synthesis at `LANES` 9 was not run (the bench runs at 8 and 9).
