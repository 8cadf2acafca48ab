# Whakatane-LDL

Whakatane-LDL is the KKT assembly and LDL^T solver block of a servo-control SoC. For every
Newton step of the host's interior-point controller it assembles the barrier-weighted KKT
matrix on a fixed band pattern (order up to 256), factors it as L D L^T in FP32 with the
right-hand side folded in, solves for the search direction and returns it with a pivot report.
Packets arrive and leave on two 64-bit AXI4-Stream ports on `fabric_clk` (100 MHz), and the
arithmetic runs on `core_clk` (127.5 MHz). It is one flat block on IHP SG13G2 with four update
lanes and 14 SRAMs.

![Placed layout](doc/layout.png)

The picture is the placed design before the clock tree (commit 236f80f, the same layout as the
release): SRAMs in blue, the northeast keep-out in dark blue, every pin on the south edge.

## Release 1.0

Release 1.0 is built from commit 3e1a4bf. The block is **not signed off**: one sign-off item
stays open, the mutation bar (25 of 30 caught against 26). Every other check of the sign-off
command passes, and so do the project's own checks (`runs/release_1_0.rst`).

The release was built in a clean clone with an empty build folder and the machine to itself.
`make gds` and `make signoff SIGNOFF_FLAGS='--record -j 6'` rebuilt synthesis, every layout
stage with the ECO stage, the GDS and the hand-off views, ran the whole sign-off (SIGNOFF OPEN,
28 checks pass, open: mutants) and the project's own checks (all pass). The sign-off command
with `--release` then ran on the same build: SIGNOFF FAIL, 29 checks pass and `mutants` fails,
since the release bars admit no open item. The final DEF is the layout of 236f80f (SHA-256
39282d08...), which `signoff_lead` judged first.

Closed: timing in both modes at every corner, port budgets, clocks, electrical limits,
crossings, equivalence, gate-level simulation, coverage, placement, grid, routing, antennas,
DRC (the kit's main rules), LVS, IR drop, power, the outline goal, the lock, the correlation and
the stage margins.

Open, listed in `signoff/pending`:

- `mutants`, draw `all`: 25 of 30 caught, bar 26, after three attempts. No stimulus shows any
  of the five survivors at a port (`runs/mutants_tests.rst`, `tb/README.rst`), and the
  command's proofs of them stop at a 20 s CPU limit that `patience` does not raise
  (`runs/mutants_proofs.rst`). The row is a `tool:` row.

## Targets and results

Figures from the release build of 3e1a4bf (`runs/signoff_closure.rst`), unless the run column
says otherwise.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Step latency, reference problem | 6,400 + 52,800 / LANES = 19,600 cycles at 4 lanes | 9,185 cycles | sign-off bench, `test=workload` |
| Bench and coverage | every run passes, 90% lines and branches | 12 of 12 runs, 97.8% lines, 96.5% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (open), 18 of 20 control | sign-off |
| Core clock 7.84 ns at slow with OCV and 0.24 ns uncertainty | setup >= 0 | +0.693 ns extracted | sign-off |
| Hold at every corner, 50 ps uncertainty | hold >= 0 | +0.366 ns slow, +0.120 ns fast | sign-off |
| Shift mode at 25 MHz | setup and hold >= 0 | +21.92 ns setup (slow), +0.128 ns hold (fast) | sign-off |
| Port budgets, clocks, electrical, crossings, equivalence | sign-off | pass | sign-off |
| DRC (main rules), LVS, antenna, routing, grid | sign-off | pass; density left to the chip, extra DRC rules not run as at a release of this size | sign-off |
| 3:2 outline at 62% utilization, fixed at RTL freeze | 8,345,400 um2 at most | 3,538.08 x 2,358.72 um (8,345,340 um2), 62.4% before the tree | sign-off goal, `check_floorplan.py` |
| Keep-out, pins south, layers, 16 scan chains | own checks | 25 of 25 pass, 16 of 16 chains shift | `check_floorplan.py`, `scan_shift.py` |
| No unknown control output after reset | own check | pass | `four_state.sh` |
| Static IR drop per rail | 3% (1% block share) | 0.068% VDD, 0.065% VSS, fed at the landings of the assumed chip grid | sign-off |
| Estimate within 5% of extraction (2,000 paths) | 5% | 3.03% | `make correlation` |
| Stage margins held, routed slack within them of placement | declared margins | all held (placement +0.861, tree +0.860, global route +0.743, routed +0.787 ns) | `make correlation` |
| Cells | about 105,000 planned, 210,000 ceiling | 148,526 synthesized at 4 lanes, 188,950 placed | sign-off |
| Power on the workload | | 119.0 mW at the typical corner (clock tree 34.6 mW) | sign-off |

`LANES` is 4: eight lanes synthesized to 196,523 cells, and four is the accepted value nearest
the planned size (plan, introduction). Records of each deciding run are in `runs/`, and
`runs/runs.csv` is the run table.

## Build, test and sign off

- `make ci` is the test command, which `.ci/run` calls. It runs the model tests, the sign-off
  checks `lock,design,bench,mutants,coverage`, the bench at `LANES` 8 and 9, synthesis,
  placement, the floorplan and scan check, `signoff run --early` on the placed DEF, the clock
  tree, routing, the ECO stage, fill and GDS, the layout check, the equivalence of the routed
  netlist with the RTL, the hand-off views with their read-back, the four-state check and the
  scan shift. In a clean clone with an empty HOME it passed in 24 minutes at c3ba713 and in
  23 minutes at 6cfec04.
- `make gds` builds the layout, stage by stage into `build/pnr`. From a clean clone it took
  9 minutes: synthesis 1, floorplan to final 3, the GDS merge and fill 5. A stage is redone when its inputs' content
  changes. `doc/flow.rst` describes the stages and what a next block supplies.
- `make signoff` builds the layout and runs the whole sign-off, then the project's own checks
  (floorplan and scan, layout, four-state, scan shift, correlation and stage margins) and the
  hand-off views. `SIGNOFF_FLAGS` passes `--record`, `--release` or `-j`. The sign-off takes
  about 47 minutes on six jobs and up to 42 GB, so it runs with the machine to itself.
- `make ir-drop` runs OpenROAD's own static drop analysis with the workload's activity of the
  last sign-off run (`runs/ir_analysis.rst`).

## Chip integration

`make handoff` builds, next to `build/pnr/final.gds`, the abstract LEF, the routed netlist, the
SPEF and a Liberty timing model and SDC for each mode (`func`, `shift`) and corner (`slow`,
`fast`), and reads each view back. `doc/integration.rst` lists what each view holds and leaves
out (nominal RC, no OCV, no fill in the SPEF), the pins, the supply straps, the assumed chip
TopMetal2 grid behind the IR figure, the keep-out and the port timing.

## Tools needed

- The machine's `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed
  off.
- The team's synthesis, layout, simulation and equivalence tools, with their versions and the
  steps each one runs in `tools/README.rst`.
- Verilator, OpenROAD, Yosys with ABC, KLayout with its Python module, Python 3 with numpy,
  docutils and pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in
  `$FLOW_HOME`. `build/` is created by the flow and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `whakatane_ldl` |
| `tb/` | self-checking testbench (twelve runs) and its notes |
| `model/` | bit-exact FP32 reference model, schedule compiler, reference problem, cycle and accuracy models, case generator |
| `tests/` | model tests, unit benches of the FP32 units, generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | technology set-up generator and the reusable layout stages (floorplan, grid, placement with scan, clock tree, routing, ECO, final, netlist, layout check, hand-off views, IR drop, GDS merge and fill, picture) |
| `flow/block/` | this block's own layout files: settings, floorplan, power grid, band reports |
| `tools/` | everything that names the team's tools: make include, synthesis script, router hook, log excerpts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | interface specification, plan, design review, integration notes, layout flow |
| `runs/` | run table and records |
| `scripts/` | floorplan and scan check, layout check, scan shift and four-state simulations, correlation and stage margins, supply feed points, lane-count bench, picture shrink |

The design is one flat level, so no flat-timing script across levels is needed.

## Known weaknesses and items not run

- The kit's extra DRC rules have not run on the whole filled GDS. Sign-off leaves them out as a
  release of this size does (`runs/ir_drc.rst`).
- The density rules are left to the chip. The last run with them (`signoff_lead`) passed every
  rule of Activ and Metal1 to TopMetal1 with the block's own fill.
- Timing is extracted from the database, which holds no fill, so the coupling of fill to signal
  wires is not in the slack figures or the SPEF.
- The IR figure rests on an assumed chip grid (one TopMetal2 pair every 200 um). The router's
  own drop analysis reads 2.4 times sign-off's figure on the same inputs, not yet explained
  (`runs/ir_analysis.rst`).
- The hand-off views carry nominal RC and no OCV. Neither mode's view has an arc on `scan_en`.
- The ECO stage has repaired only a scratch case (`runs/eco.rst`). The signed layout needed no
  repair.
- The correlation check's own extraction reads +0.881 ns where the router's reads +0.787 ns on
  the same layout; the 0.094 ns gap is not explained (`runs/correlation.rst`).
- The equivalence check ends a real datapath fault as "no answer" (exit 2), with no trace
  (`runs/equivalence_final.rst`).
- A core reset within two `core_clk` cycles after a RESULT's last beat enters the output FIFO
  removes that RESULT's `status_step_done` pulse (interface specification, Resets). No bench
  run hits that window.
- Synthesis at `LANES` 9 was not run (the bench runs at 8 and 9).
- No locked limit was found to misstate the requirements.
