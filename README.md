# Whakatane-LDL

Whakatane-LDL is the KKT assembly and LDL^T solver block of a servo-control SoC. For every
Newton step of the host's interior-point controller it assembles the barrier-weighted KKT
matrix on a fixed band pattern (order up to 256), factors it as L D L^T in FP32 with the
right-hand side folded in, solves for the search direction and returns it with a pivot report.
Packets arrive and leave on two 64-bit AXI4-Stream ports on `fabric_clk` (100 MHz), and the
arithmetic runs on `core_clk` (140 MHz from release 3.0, 127.5 MHz before). It is one flat block
on IHP SG13G2 with four update lanes and 14 SRAMs. The current release is 4.1: release 4.0, the
block for the next chip (release 3.2's function on a 2:3 outline of 2,368.80 x 3,553.20 um with
every port on the west edge and the keep-out at the southeast corner), with four repairs of its
function: a fabric reset stops a CONFIG's template build, a core reset reaches the link
registers' inputs only at a `core_clk` edge, the output FIFO fills all 16 words, and the
CONFIG length formula holds over the whole range of I.

![Release 4.1 placed](doc/layout.png) ![Release 4.1 final](doc/layout_final.png)

The pictures are release 4.1's placed design before the clock tree and its final layout
(the record run's build, from a clean checkout of ebbf39e): SRAMs in blue, the southeast
keep-out in dark blue, the 143 spare modules among the cells, every pin on the west edge. The north band
between the two top macro rows holds little beyond `assembly` and `config_store`, which the
placement's density cap there intends. Releases 1.0 to 3.2 had the 3:2 outline with the pins on
the south edge (their records are in `runs/`; `runs/spares_3_1.png` shows release 3.1).

## Releases

| Release | Built from | Layout | Verdict | Main figures |
|---|---|---|---|---|---|---|---|
| 4.1 | mainline (`make gds`), signed at ebbf39e | new layout of the repaired RTL by release 4.0's flow with a density cap over the north band at placement, setup rounds after the global-route reroute, and an electrical margin and thirteen driver resizes in the ECO stage; release 4.0's outline, pins, pin order and straps (frozen check); final DEF ebc071a4... | **SIGNOFF PASS** with `--record` (29 checks, `make signoff` in a clean clone, every project check passed); `--release` at four jobs: **SIGNOFF PASS**, 30 checks, record 18 of 18 | setup +0.421 ns at 7.14 ns, hold +0.365/+0.137 ns, 77.07 mW at 140 MHz (clock 25.43 mW), idle 6.17 mW, 23,944 nJ a workload, IR 0.082%, mutants 26 of 30 (14 of 20 control), step 9,185 cycles |
| 4.0 | tree of e1bcff7 (`make release-4.0`), signed at 9d5969c | new layout on the next chip's 2:3 outline (2,368.80 x 3,553.20 um), ports on the west edge, keep-out at the southeast, 143 spare modules placed with the design, their flops behind clock gates; final DEF 5df2c30e... | **SIGNOFF PASS** with `--record` (30 checks, `make signoff` in a clean clone); `--release`: **SIGNOFF PASS**, 31 checks, record 18 of 18; the project's checks miss the stage margins (pending) | setup +0.147 ns at 7.14 ns, hold +0.354/+0.136 ns, 79.23 mW at 140 MHz, idle 6.39 mW (bar 12 mW), 24,615 nJ a workload, IR 0.094%, mutants 26 of 30 |
| 3.2 | tree of ae6f41d (`make release-3.2`): 3.1's sources with the change patch on a copy, signed at 3f14ddc | metal-only ECO on 3.1's routed database: 4 spares joined, 0 cells added, removed, moved or resized, 15 nets rerouted; final DEF df69beb3... | **SIGNOFF PASS** with `--record` (30 checks, `make signoff` in a clean clone); `--release`: **SIGNOFF PASS**, 31 checks, record 18 of 18 | setup +0.339 ns at 7.14 ns, hold +0.401/+0.117 ns, 75.55 mW at 140 MHz, idle 6.14 mW, 23,471 nJ a workload, IR 0.071%, mutants 26 of 30; `status_step_done` high for at least 71.4 ns measured (68.6 ns specified) |
| 3.1 | tree of ae6f41d (`make release-3.1`), RTL of 747be51, flow of 3318fd5 | ECO on 3.0's routed database: 107 spare modules (2,693 cells) and a setup-margin fix of 6 buffers, every 3.0 cell in place; final DEF 4570ea09... | **SIGNOFF PASS** with `--record` (30 checks, clean clone); `--release`: **SIGNOFF PASS**, 31 checks, record 18 of 18 | setup +0.339 ns at 7.14 ns, hold +0.401/+0.117 ns, 75.54 mW at 140 MHz, idle 6.14 mW, 23,471 nJ a workload, IR 0.071%, mutants 26 of 30 |
| 3.0 | tree of ae6f41d (`make release-3.0`), RTL of 747be51, layout of 0e5ef89 | 140 MHz speed grade of 2.0 on the same outline, pins and pin order; final DEF 2facae22... | **SIGNOFF PASS** with `--release`, 31 checks pass, record 18 of 18; recorded run 30 pass | setup +0.026 ns at 7.14 ns, hold +0.396/+0.115 ns, 74.61 mW at 140 MHz, idle 6.03 mW, 23,180 nJ a workload, IR 0.070%, mutants 26 of 30 |
| 2.0 | eec0d44 (`make release-2.0`), RTL frozen at 747be51, layout of d117515 | new layout of the function of 1.1 with clock gates, on 1.0's outline, pins and pin order; final DEF ade0a431... | **SIGNOFF PASS** with `--release`, 31 checks pass; recorded run 29 pass, goals stopped on a configuration formula since removed | setup +0.387 ns, hold +0.345/+0.109 ns, 67.06 mW, idle 4.99 mW, 22,806 nJ a workload, IR 0.083%, mutants 26 of 30 |
| 1.0 | 3e1a4bf, clean clone | signed layout, final DEF 39282d08... | SIGNOFF OPEN, 28 pass, open: mutants (25 of 30, bar 26); `--release`: FAIL on mutants | setup +0.693 ns, hold +0.366/+0.120 ns, 119.0 mW, IR 0.068% |
| 1.1 | bdf4abe, working build (layout equal to a clean clone's) | final DEF 5c0335ee..., ECO on 1.0's routed database: 42 cells added, 0 moved, removed or resized, 199 nets rerouted | **SIGNOFF PASS**, 30 checks pass; `--release`: SIGNOFF PASS, 31 pass | setup +0.693 ns, hold +0.366/+0.120 ns, 119.1 mW, IR 0.068%, mutants 26 of 30 |

### Sources of each release

The mainline's sources are those of release 4.1: release 4.0's RTL, specification and bench with
the four function repairs and their tests, and release 4.0's layout flow with changes to the
placement, route and ECO stages, which `make gds` runs into `build/pnr`. Release 4.0 is rebuilt from the whole tree of
e1bcff7, the last commit before the repairs: `make release-4.0` writes that tree into
`build/release_4_0`, runs its `make gds` and checks the final DEF byte for byte (5df2c30e...,
matched in 12 minutes on 2026-12-26); `make release-4.0-signoff` runs that tree's `make signoff`,
which builds release 3.2 inside it. The text below on releases 3.0 to 3.2 describes the tree of
e1bcff7, whose targets the mainline keeps. Releases 3.0, 3.1 and 3.2 are
rebuilt from the whole tree of ae6f41d, the last commit before the merge: `make release-3.0`,
`make release-3.1` and `make release-3.2` write that tree into `build/release_3` and run its
`make gds`, `make SPARES=1 gds` and `make LEVEL=1 gds`, each checking its final DEF byte for
byte (2facae22..., 4570ea09..., df69beb3...). In a clean clone of 34103a7 the three matched in
760, 424 and 368 s (1,552 s in all, `runs/release_4_0.rst`). The tree's make gets this clone's
history for its own release-2.0 target, and none of the outer make's command-line variables. Release 2.0 is rebuilt from the tree of commit eec0d44 (`make release-2.0`). The
mainline holds the function of release 1.1. Releases 1.0 and 1.1 are
rebuilt from the whole tree of commit 90cf855, the last before the mainline took that function:
`make release-1.0` writes that tree into `build/released` and runs its `make gds` there, and
`make release-1.1` runs its `make eco-gds`, each into its own build folder (`build/pnr` and
`build/eco` of that tree). Each checks its final DEF against the signed one, byte for byte
(39282d08... and 5c0335ee...). The target stops with a message when the checkout lacks the
commit, as a clone without its whole history does. At commit 280ae73 both targets rebuilt the
signed final DEFs byte for byte (run `released_rebuild`). `make release-signoff` runs both releases'
sign-off and own checks in that tree. Their configurations (`signoff/whakatane_ldl.toml` and
`signoff/whakatane_ldl_1_1.toml`) are in that tree, and their rows stay in `runs/signoff.csv`.

### Release 4.1

Release 4.1 repairs four faults of release 4.0's function and is laid out anew by release 4.0's
flow with three stage changes, on the same outline, pins, pin order and straps
(`signoff/whakatane_ldl_4_1.toml`, whose `[frozen]` table keeps release 4.0's ports, pins, pin
order and outline). The interface specification gives the behaviour, the plan's section on
release 4.1 the design, the design review's table for release 4.1 the failing cases and
`runs/release_4_1.rst` the runs.

- Function: a fabric reset stops every unit that a CONFIG keeps busy, the template build
  included (specification, Fabric reset alone). The core units take the core reset through
  `reset_sync_clocked`, and the parser's take and acknowledge and the formatter's offer are
  gated by its output as data, so the link registers, which only the fabric reset clears, see a
  core reset at a `core_clk` edge (specification, Resets and Core reset alone). The output FIFO
  fills its 16 words and the output register holds a 17th beat. The CONFIG length formula holds
  for every I up to 65,535.
- Tests: `+test=fabric_reset_config`, `+test=output_fifo` and `+test=config_length` (an extra
  bench of the sign-off configuration, which `tests/unit/run_top_runs.sh` runs with its verdicts
  in `make unit-benches`), and the reset-crossing bench (`tests/unit/run_reset_crossing.sh`, two
  copies of the block with the core reset one cycle apart, 246 trials). Each fails on release
  4.0's RTL and passes on 4.1's.
- Layout (`doc/flow.rst`, Changes for release 4.1): global placement sees a 30% density cap over
  the north band, so 508 nets cross the upper factor rows and 845 the lower (4.0: 653 and 700),
  at +0.879 ns placement setup. The route stage repairs setup again after its hold repair and
  incremental reroute until the global-route margin holds (+0.169 ns after one round). The ECO
  stage's first round repairs slew and capacitance with a 15% margin and resizes the thirteen
  drivers that the block lists (`flow/block_4_0/eco_sizes.tcl`), the weakest on sign-off's worst
  paths. The route closes with 0 violations and 0 antenna faults; final DEF ebc071a4....
- Sign-off: `make signoff SIGNOFF_FLAGS=--record` in a clean clone of ebbf39e built release 4.1
  and, beside it, release 4.0 from its tree (final DEF 5df2c30e... matched), and gave
  **SIGNOFF PASS** with 29 checks (lock, rebuilt, levels, faults and record not applicable):
  setup +0.421 ns at 7.14 ns, hold +0.137 ns at fast and +0.365 ns at slow, shift
  +22.68/+0.137 ns, 77.07 mW on the workload (clock tree 25.43 mW), 23,944 nJ a workload, IR drop
  0.978 mV (0.082%), electrical 19 of 19, frozen 4 of 4 against release 4.0's final layout,
  mutants 26 of 30 and 14 of 20, 98.41% of lines and 97.31% of branches, 145,525 cells
  synthesized and 197,400 placed, die 8,416,820 um2. The command took 4,547 s.
- The project's checks in that run all passed: floorplan and scan (32 of 32), layout, four-state
  (348 samples), scan shift of all 16 chains, correlation (3.65% on 2,000 paths, limit 5%), stage
  margins (placement +0.879, tree +0.785, global route +0.169 and detailed route +0.478 ns on
  the router's extraction, all held; routed +0.413 ns on sign-off's parasitics, a drop of 0.466 ns
  from placement against 0.60), both cell library revisions (8 of 8; the kit's 0.1.4 reads setup
  +0.283 ns and fast hold +0.113 ns), the hand-off views and their read-back, the view comparison
  with release 4.0 (the same pins and shapes, the same set of arcs in all four views, port
  timing within budget), idle power (6.173 mW against 12) and spare spacing (14 of 14). The whole
  `make signoff` took 7,197 s with at most 46,410 MiB of memory in use, and exited 0.
- `signoff run signoff/whakatane_ldl_4_1.toml --release` on that build: at six jobs the kernel
  stopped the run for lack of memory after 2,407 s, with 21 checks passed and none failed (the
  DRC, LVS and routing checks were running). At four jobs, after CI, it gave **SIGNOFF PASS**
  with 30 checks and the record 18 of 18 (5,819 s, at most 38,012 MiB in use).
- CI of ebbf39e in a clean clone with an empty HOME, alone on the machine: PASS in 1,994 s
  (33.2 min), over the 30-minute aim.

Open for release 4.1: the placement stage did not build the fabric reset's tree on this layout
(Known weaknesses). Release 1.0's mutation row stays (`tool:`).

### Release 4.0

Built from the tree of e1bcff7 since release 4.1 (`make release-4.0`); the text below describes
that tree, in which `make gds` and `make signoff` build and sign release 4.0.

Release 4.0 is the block for the next chip of the family: release 3.2's function at release
3.0's speed grade, laid out anew by the flow on the chip's slot of 2,420 x 3,630 um. What the
derivative supplies is its own block folder (`flow/block_4_0`), and each change to a shared
stage is listed with its reason in the layout flow notes (`doc/flow.rst`, section Changes for
release 4.0). The plan's section on release 4.0 derives the floorplan, and `runs/release_4_0.rst`
records the runs.

- Floorplan: a 2:3 die of 2,368.80 x 3,553.20 um (8.417 mm2, slot 8.785 mm2). Six rows of two
  512x64 SRAMs stand flush with the east edge around a middle region of 1,396 um that holds the
  lanes, the crossbar, `pivot_unit` and `factor_seq` with no macro in it; a west column of
  749 um holds the stream units, status, synchronizers and `solve_seq`, with the two 256x32
  macros at its east side. All 195 pins are on the west edge on Metal3, grouped by interface
  from south to north, and the 300 x 300 um keep-out is at the southeast corner, open below
  TopMetal1 in the abstract.
- Trial placement: utilization 62.6% with the spare modules in (plan's measure), bands 46.6 to
  55.5% (limit 70%), setup +0.869 ns with ideal clocks; 653 and 700 nets cross the two factor
  row pairs against 3,162 vertical tracks in the west column.
- Spares: 143 modules of release 3.1's kind (3,432 cells) placed fixed on a 230 um grid before
  the design (131 modules on `core_clk`, 12 on `fabric_clk`), flops left off the 16 chains
  (429 flops) and, after the last placement, moved behind the clock gate of the nearest register
  of their clock (111 gates), so the tree builds them as gated leaves; every type within
  253.7 um of every logic cell (limit 300).
- Closure: the reset nets got trees by location (design repair had chained 40 buffers over
  6 ns); long wires get repeaters before timing repair; the routed stages extract with the
  technology LEF's via resistances (the estimates' fitted 2 ohm a cut had halved the slew of
  4 mm nets); hold repair also times the reset ports' removal as shift mode does; the repair on
  extracted wires aims at 0.45 ns (a 0.8 ns slew limit in the tree and routing stages, run F,
  was taken back); the spare flops move behind clock gates after the last placement. Clock wire shares were refitted on the first 2:3 route; the SRAM clock lead of
  1.30 ns stayed, since read and write paths came out balanced.
- Libraries: every stage from placement on times and repairs at the slow and fast corners of
  both cell library revisions, the kit's (0.1.4) and sign-off's (0.1.3).
- Sign-off: `make signoff SIGNOFF_FLAGS=--record` in a clean clone of 9d5969c, with the
  machine to itself until the project's checks, built release 4.0 and release 3.2 from its tree
  and gave SIGNOFF PASS with 30 checks (setup +0.147 ns and hold +0.136 ns at 7.14 ns, shift
  +22.97/+0.136 ns, 79.23 mW, IR 0.094%, mutants 26 of 30 and 15 of 20, frozen ports against
  3.2, die 8,416,820 um2 against the slot's 8,784,600). Of the project's checks, floorplan and
  scan (32 of 32), layout, four-state, scan shift, correlation (4.13%), both cell library
  revisions (8 of 8; 0.1.4 slow setup +0.056 ns), hand-off views, view comparison with 3.2, idle
  power (6.386 mW) and spare spacing passed; the stage margins missed. The run took 7,835 s
  with at most 45,105 MiB in use; CI ran beside its last 13 minutes. `signoff run
  signoff/whakatane_ldl_4_0.toml --release -j 6` on that build then gave SIGNOFF PASS with 31 checks and the record 18 of 18 (4,249 s, at most 46,441 MiB in use). The
  main build and the clean clone wrote the same final DEF (5df2c30e...).
- The first signed layout, of 0159076, had the spare flops on the clock ports' nets and read
  12.57 mW idle; the flops now move behind the clock gate of their nearest register after the
  last placement, which also took the workload from 86.45 to 79.23 mW (run record, run H).

Open for release 4.0: the stage margins on sign-off's parasitics (routed +0.147 ns against
placement's +0.869 ns, a drop of 0.722 ns against 0.60; global route at -0.657 ns under its
0.05 ns margin), in `signoff/pending` with the cause (the global-route figure is read after
that stage's hold repairs, legalization and incremental reroute, which follow its setup repair;
a trial with one setup round after the reroute read -0.068 ns at global route and +0.234 ns at
sign-off, a drop of 0.635 ns, still short of both; run I in the run record, not in release
4.0's flow; release 4.1's route stage repairs setup so after its reroute); release 1.0's
mutation row stays
(`tool:`, tried again with sign-off 1.6d in this release with the same result).

### Release 3.2

Built from the tree of ae6f41d since release 4.0 (`make release-3.2`); the text below describes
that tree.

Release 3.2 holds `status_step_done` as a level instead of a one-cycle pulse: it rises one core
cycle after the last RESULT beat is written into the output FIFO, falls where `status_busy`
rises for the next packet, and is cleared by a core reset and by the abort of a fabric reset,
which wins over the rise (interface specification, Status outputs and Resets; plan, Step done
as a level). It is an ECO in the requirements' sense: the mainline's RTL, bench and scripts stay
those of release 3.1, so `make release-3.0` and `make release-3.1` still rebuild both signed
DEFs, and the change to RTL, specification and bench is `eco/step_done_level.patch`, which make
applies to a copy in `build/level/src`. The layout is a metal-only ECO on release 3.1's final
database (`eco/step_done_level.tcl`, `make LEVEL=1 gds`), against
`signoff/whakatane_ldl_3_2.toml`.

- Change: the status register's data input is NOR(abort, NOR(set, NOR(NOT Q, clear))), one
  spare inverter and three spare NOR2s from three modules, each keeping another of its kind.
  Set is the register's old data net, clear the data net of the `status_busy` register, and
  abort an inverted copy of the fabric-state synchronizer's output. The synchronizer's output
  net (`u_link_sync.q`) is found by its name, which serves this layout only; the equivalence
  proof covers it. Every other net is found from the status ports.
- Layout: 0 cells added, removed, moved or resized, base layers, placement and clock tree kept;
  the stage routed 12 nets (4 new, 4 that gained a load, 4 tie nets) with no router DRC or
  antenna violation, and sign-off counts 15 nets rerouted (goal 24; the router nudged three
  neighbours by at most 2.5 um). The spares left keep every spare type within 288.4 um of every
  logic cell (limit 300), checked before routing and again on the final layout.
- Timing on sign-off's parasitics (`--only timing` on the working build): setup +0.339 ns and
  hold +0.117 ns at 7.14 ns, as release 3.1. The status register's data pin went from 1.691 to
  2.026 ns of setup slack and the `status_step_done` port from 1.86 to 1.81 ns against its 3.5 ns
  budget (router's extraction); its clock-to-output arc grows by 0.055 ns at slow.
- Bench on the copy: the status monitor checks the level in all twelve runs, and the reset runs
  gain resets after a complete RESULT with the phase swept over the last write, the rise and the
  abort. The shortest high time with a waiting packet measured 71.4 ns (10 core cycles) against
  the specification's 68.6 ns. Release 3.1's RTL fails the new bench in every run with a
  RESULT, and each hand mutant of the changed line fails it (`runs/release_3_2.rst`).

- Sign-off: `make signoff SIGNOFF_FLAGS=--record` in a clean clone of 3f14ddc, with the
  machine to itself, built every level and gave SIGNOFF PASS with 30 checks (frozen 9 of 9
  against release 3.1, goals 9 of 9, mutants 26 of 30 and 15 of 20, 75.55 mW, IR 0.071%), and
  the project's checks passed: floorplan and scan 27 of 27, layout, four-state, scan shift of
  16 chains, correlation 1.85%, stage margins held on both extractions, hand-off views, view
  comparison with release 3.1 (same pins and arcs), idle power 6.14 mW and spare spacing 14 of
  14. `signoff run signoff/whakatane_ldl_3_2.toml --release -j 6` on the working build of e0ee224 (the same final DEF; the patch differs from 3f14ddc only in specification and bench notes) then gave SIGNOFF PASS with 31 checks and the record 18 of 18 (4,435 s, at most 43,204 MiB in use). Release 3.2 is **signed off**.
- Cell library: sign-off's parasitics of 3.1 and 3.2 timed with the kit's library 0.1.4, which
  the flow reads, give setup +0.219 ns and fast hold +0.089 ns against +0.339 and +0.117 ns with
  sign-off's 0.1.3 (`make library-revision`; Known weaknesses).
- A spare diode was joined once, on a scratch copy with the router's own antenna cure turned
  off (`make antenna-trial`): sign-off's antenna check failed on the trial net without it and
  passed with it.

Open for release 3.2: release 1.0's mutation row stays (`tool:`, tried again at 3.2); the
flow still repairs against the kit's newer cell library; the earlier releases' whole sign-offs
were not run again in this release (dates below).

### Release 3.1

Built from the tree of ae6f41d since release 4.0 (`make release-3.1`).

Release 3.1 is release 3.0 with spare cells in its base layers, so that a later fix can be
made on the metal and via masks alone, and with its setup margin restored, both by an ECO on
3.0's routed database (`signoff/whakatane_ldl_3_1.toml`; plan, Spare cells; record
`runs/release_3_1.rst`). The RTL (747be51), bench, pins, pin order, outline, keep-out, clocks
and limits are 3.0's.

- Spares: 107 modules of 25 cells on a 15 x 10 grid over every standard-cell region (3 scan
  flops with reset, NAND, NOR, AOI, OAI, XOR, mux, inverters and buffers of two strengths, two
  unconnected diodes, ties, and a leaf clock buffer for the flops) and 18 clock feed buffers:
  2,693 cells in sites that fillers held. Every logic cell has every spare type within 288 um
  (plan: 300 um) and at least 18 spare flops and 78 spare gates within 750 um. Utilization
  62.94% (window 60.5 to 63.5%). The map is `doc/spare_map.tsv`.
- Setup margin: buffers beside six weak drivers on lane 3's read-gate and flags-gate enables.
  Sign-off reads setup +0.339 ns at 7.14 ns (3.0: +0.026 ns; floor +0.212 ns), hold +0.117 ns
  at fast (3.0: +0.115 ns).
- Sign-off: the whole run with `--record -j 6` and the machine to itself, in a clean clone of
  3318fd5 (final DEF 4570ea09..., equal to the working build's), gave SIGNOFF PASS with 30
  checks. `signoff run --release -j 6` on the same build then gave SIGNOFF PASS with 31 checks and the record 18 of 18 (69 minutes). The frozen check kept ports, pins, pin order, outline, placement,
  logic and clock tree of release 3.0 (8 of 8), with 2,378 cells added, 0 removed, resized or
  moved and 1,869 nets rerouted. The workload draws 75.54 mW at 140 MHz (3.0: 74.61 mW), leakage
  0.049 mW at the typical corner.
- Own checks on the same build: floorplan and scan 27 of 27 at 62.94% with 321 spare flops known by their connections, layout check with router DRC 0, four-state (348 samples), scan shift of all 16 chains, hand-off views, spare spacing 14 of 14 (in the clean clone); stage margins on both extractions (routed +0.477 ns router, +0.339 ns sign-off, 0.473 ns below placement against 0.60), correlation 1.85%, view comparison with release 3.0 (same pins, same arcs, largest change the minimum period, 0.21 ns shorter) and idle power 6.14 mW (bar 12) on the working build of the same DEF, after fixes to three own checks for the spares' open pins.
- Metal-only ECO: `make metal-eco-trial` joined a spare buffer pair to a 1.5 mm net on 3.1's
  routed database with no cell added or moved. Sign-off `--only frozen,timing,routing,antenna` against
  3.1's final layout passed 11 checks: base layers, placement and logic kept with 0 cells added,
  removed, resized or moved and 5 nets rerouted, routing and antenna clean, setup +0.339 ns and
  hold +0.117 ns unchanged; the load's slack went from 2.275 to 2.140 ns on the router's
  extraction. It is not released.

Open for release 3.1: its whole sign-off (`make release-3.1-signoff`) last ran at release 3.1,
in a clean clone with `--record` (build 15 min, sign-off and own checks 77 min, peak 45.4 GiB of
the machine's 47 in use; three own checks then stopped on the spares' open pins and passed after
their fixes on the working build of the same DEF), with its `--release` sign-off after it.
Release 3.0 keeps its stage-margin miss on sign-off's parasitics (`stage_margins_3_0` in
`signoff/pending`).

### Release 3.0

Built from the tree of ae6f41d since release 4.0 (`make release-3.0`).

Release 3.0 is the 140 MHz speed grade of release 2.0 (`signoff/whakatane_ldl_3_0.toml`): the
same RTL, bench, outline, keep-out, pins and pin order, with `core_clk` at 7.14 ns. It is
**signed off**: the whole sign-off with `--record -j 6` and the machine to itself gave SIGNOFF
PASS with 30 checks, and `--release -j 6` SIGNOFF PASS with 31 checks and the record 18 of 18,
on the layout of commit 0e5ef89 (final DEF 2facae22...). Setup keeps +0.026 ns at slow on one
level-2 gate enable (next endpoint +0.347 ns), hold +0.115 ns at fast; the workload draws
74.61 mW at 140 MHz (goal 90), idle 6.03 mW (bar 12), the step stays at 9,185 cycles (65.6 us).
The frozen check keeps release 2.0's ports, pins, pin order and outline with 0 changes. The
project's checks all passed, but the stage margins held only on the router's extraction (routed
+0.296 ns, 0.516 ns below placement's +0.812). Sign-off (run `whakatane_ldl_3_0`) reads the
routed layout at +0.026 ns, 0.786 ns below placement, so the 0.60 ns placement margin was
missed there. Records: `runs/timing_3_0.rst` (release 2.0 at 7.14 ns),
`runs/layout_3_0.rst` (the layouts), `runs/release_3_0.rst`. Release 2.0 is rebuilt from the
tree of commit eec0d44 by `make release-2.0` (final DEF checked against ade0a431... byte for
byte), and `make signoff` re-signs it from that tree with release 1.0's layout as its frozen
start (shown once with `--only frozen`: 4 of 4 pass). CI builds the mainline (release 3.0);
releases 1.0, 1.1 and 2.0 are rebuilt by their own targets and by `make signoff`.

Open for release 3.0: the setup margin of +0.026 ns rests on one path where the router's
extraction read 0.27 ns more than sign-off (mostly the cell library's revision, see Known
weaknesses); release 3.1 mends it by an ECO on the same database. CI in a clean clone of
00255b8 passed in 2,050 s (34.2 min), above the 30-minute aim; release 3.1's CI is below.

### Release 2.0

Release 2.0 is the function of release 1.1, laid out anew for lower power on the same outline,
keep-out, pins and pin order, against `signoff/whakatane_ldl_2_0.toml`. Its limits are the
block's, plus workload power at most 90 mW at the typical corner and at most 9,185 cycles a
step. The mainline took release 1.1's patch (RTL, model, tests, cases and bench notes), so its
bench and cases are the locked ones of release 1.1.

The power analysis of release 1.1 (`runs/power_1_1.rst`) found almost all of its power in the
clock of the 12,556 registers on no gate and the leaf buffers that feed them, both on the
workload (119.1 mW) and idle (100.3 mW by `make idle-power`). Three RTL changes followed, each
judged after the clock tree (`runs/power_2_0.rst`): gates on the stream FIFO words, the SRAM
read registers, the FMA and reciprocal stages and the lanes' state groups by the enables the
RTL already had (de2efbd), a gate for each unit above those, opened by one registered enable
while the block has work (7f3c041), and the FIFO words written as a register each (747be51),
where the RTL is frozen. The bench is identical at the ports and the step still takes 9,185
cycles.

Release 2.0 is **signed off**. On the layout of commit d117515 (final DEF ade0a431...), the
whole sign-off with `--record -j 6` and the machine to itself passed 29 checks and wrote the
figures of `whakatane_ldl_2_0` to `runs/signoff.csv`. Its goals check stopped on a formula for
the workload's energy that the configuration had added under a name that sign-off already uses
for a figure of its own. With that formula removed and nothing else changed, `signoff run
--release -j 6` on the same build gave SIGNOFF PASS with 31 checks passed, nothing open and the
record within 2%. The project's own checks on the layout all passed (floorplan and scan 25 of
25, layout, four-state, scan shift 16 of 16, correlation 1.81%, every stage margin, hand-off
views, view comparison, idle power).

On the recorded run the workload draws 67.06 mW (clock 21.53, sequential 34.09, combinational
10.72 mW) against release 1.1's 119.13 mW, and a workload takes 22,806 nJ against 40,513 nJ.
The project's idle bench reads 4.99 mW on the routed layout against the bar of 12 mW and
release 1.1's 100.3 mW. The frozen check keeps ports, pins, pin order and outline of release
1.0 with no change. The mutation check catches 26 of 30 (bar 26) and 15 of 20 (bar 14), with
three mutants proved equivalent by the command and every survivor argued in
`runs/mutants_2_0.rst`. It passed only after commit 747be51 rewrote the FIFO words as one
register each, a change made with the prover's note in view (it could not model the array
written from 16 gated clocks); the netlist kept the same cells type by type. The count moved
by the command's proofs and its rule, with no new test: in the draw `all` from 23 to 26 of 30
with mutants 0 and 18 proved equivalent and 15 set aside, in `control` from 13 to 15 of 20
with 102 proved and 94 set aside. The record is `runs/release_2_0.rst`.

### Release 1.0

Release 1.0 is built from commit 3e1a4bf. The block is **not signed off**: one sign-off item
stays open, the mutation bar (25 of 30 caught against 26). Every other check of the sign-off
command passes, and so do the project's own checks (`runs/release_1_0.rst`). The final DEF is
the layout of 236f80f (SHA-256 39282d08...), and `make release-1.0` builds it from the tree
named above.

Open, listed in `signoff/pending`:

- `mutants`, draw `all`: 25 of 30 caught, bar 26, after three attempts and a fourth run at
  sign-off 1.6d. No stimulus shows any of the five survivors at a port
  (`runs/mutants_tests.rst`, `tb/README.rst`), and the command's proofs of them stop at a 20 s
  CPU limit that `patience` does not raise (`runs/mutants_proofs.rst`). The row is a `tool:` row.

### Release 1.1

Release 1.1 adds report beat B bits [49] `nonfinite_assembly`, [50] `nonfinite_factor` and [51]
`nonfinite_solve`, which say where a non-finite value arose (interface specification, Pivot
report). It is made the way the block takes late changes on the chip: the RTL, model and bench
changes are a patch (`eco/nonfinite_source.patch`) that the build applies to a copy, and the
netlist change (`eco/nonfinite_source.tcl`, plan section Release 1.1 change) is a scripted stage
on the routed database of release 1.0. `make release-1.1` builds it from the tree named above,
where `make eco-gds` runs it in `build/eco`.

Release 1.1 is **signed off**. Its whole sign-off (`signoff/whakatane_ldl_1_1.toml`, run with
`--record -j 6` on the build of commit bdf4abe with the machine to itself, 55 minutes) gave
SIGNOFF PASS with 30 checks passed and nothing open, and the project's own checks on the ECO
layout all passed (`runs/release_1_1.rst`). The change added 42 cells (estimate 36, goal at most
72) and moved, removed or resized none; sign-off counts 199 rerouted nets (goal at most 200),
and the router left no DRC or antenna violation. The `[frozen]` check kept ports, pins, pin
order, outline and placement against the routed database of release 1.0. The routed netlist is
equivalent to the patched RTL. The new bench steps catch 26 of 30 mutants, so the mutation bar
that stays open for release 1.0 is met here. `signoff run --release` on the same build also gave
SIGNOFF PASS, with 31 checks passed and the record within 2%. The record of the ECO, with crops of the touched
area, is `runs/eco_1_1.rst`.

## Targets and results

Release 1.0 figures come from its release build of 3e1a4bf (`runs/signoff_closure.rst`),
release 1.1 figures from its sign-off on the build of bdf4abe (`runs/release_1_1.rst`), and
release 2.0 figures from its recorded sign-off and the project's checks on the layout of d117515
(`runs/release_2_0.rst`), release 3.0 figures from its recorded sign-off on the layout of 0e5ef89
(`runs/release_3_0.rst`), release 3.1 figures from its recorded sign-off in a clean clone of
3318fd5 and the project's checks on that build (`runs/release_3_1.rst`), and release 3.2 figures
from its recorded sign-off (`make signoff SIGNOFF_FLAGS=--record` in a clean clone of 3f14ddc) and the project's checks of that run (`runs/release_3_2.rst`), and release 4.0 figures from its recorded sign-off (`make signoff SIGNOFF_FLAGS=--record` in a
clean clone of 9d5969c) and the project's checks of that run (`runs/release_4_0.rst`), and release
4.1 figures from its recorded sign-off (`make signoff SIGNOFF_FLAGS=--record` in a clean clone
of ebbf39e, run I) and the project's checks of that run (`runs/release_4_1.rst`), unless the run column says otherwise. Releases 3.0 to 4.1 run
`core_clk` at 7.14 ns.

| Target (specification) | Required | Release 1.0 | Release 1.1 | Release 2.0 | Release 3.0 | Release 3.1 | Release 3.2 | Release 4.0 | Release 4.1 | Run |
|---|---|---|---|---|---|---|---|---| --- |---|
| Step latency, reference problem | 6,400 + 52,800 / LANES = 19,600 cycles at 4 lanes | 9,185 cycles | 9,185 cycles | 9,185 cycles | 9,185 cycles | 9,185 cycles | 9,185 cycles | 9,185 cycles | 9,185 cycles | sign-off bench, `test=workload` |
| Bench and coverage | every run passes, 90% lines and branches | 12 of 12 runs, 97.8% lines, 96.5% branches | 12 of 12 runs, 97.9% lines, 96.7% branches | 12 of 12 runs, 98.1% lines, 96.8% branches | 12 of 12 runs, pass | 12 of 12 runs, 98.2% lines, 96.9% branches | 12 of 12 runs with the level checks, 98.18% lines, 96.91% branches | 12 of 12 runs, 98.18% lines, 96.91% branches | 12 of 12 runs and the 3 of the extra bench, 98.41% lines, 97.31% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (open), 18 of 20 control | 26 of 30, 18 of 20 control | 26 of 30, 15 of 20 control | 26 of 30, 15 of 20 control | 26 of 30, 15 of 20 control | 26 of 30, 15 of 20 control; 7 of 7 hand mutants of the changed line | 26 of 30, 15 of 20 control | 26 of 30, 14 of 20 control | sign-off |
| Core clock 7.84 ns at slow with OCV and 0.24 ns uncertainty | setup >= 0 | +0.693 ns extracted | +0.693 ns extracted | +0.387 ns extracted | +0.026 ns at 7.14 ns | +0.339 ns at 7.14 ns | +0.339 ns at 7.14 ns | +0.147 ns at 7.14 ns; +0.056 ns with the kit library 0.1.4 | +0.421 ns at 7.14 ns; +0.283 ns with the kit library 0.1.4 | sign-off |
| Hold at every corner, 50 ps uncertainty | hold >= 0 | +0.366 ns slow, +0.120 ns fast | +0.366 ns slow, +0.120 ns fast | +0.345 ns slow, +0.109 ns fast | +0.396 ns slow, +0.115 ns fast | +0.401 ns slow, +0.117 ns fast | +0.401 ns slow, +0.117 ns fast | +0.354 ns slow, +0.136 ns fast (0.1.4: +0.108 ns) | +0.365 ns slow, +0.137 ns fast (0.1.4: +0.113 ns) | sign-off |
| Shift mode at 25 MHz | setup and hold >= 0 | +21.92 ns setup (slow), +0.128 ns hold (fast) | +21.90 ns, +0.125 ns | +23.05 ns, +0.104 ns | +23.19 ns, +0.115 ns | +23.18 ns, +0.117 ns | +23.18 ns, +0.117 ns | +22.97 ns, +0.136 ns | +22.68 ns, +0.137 ns | sign-off |
| Port budgets, clocks, electrical, crossings, equivalence | sign-off | pass | pass | pass | pass | pass | pass; status ports re-timed, `status_step_done` +1.81 ns (router) | pass; port skew 0.250 ns; views compared with 3.2, 4 `scan_en` arcs added | pass; port skew 0.173 ns; electrical 19 of 19; views compared with 4.0, the same arcs | sign-off |
| DRC (main rules), LVS, antenna, routing, grid | sign-off | pass; density left to the chip, extra DRC rules not run as at a release of this size | pass, the same | pass, the same | pass, the same | pass, the same | pass, the same | pass, the same | pass, the same | sign-off |
| 3:2 outline at 62% utilization, fixed at RTL freeze | 8,345,400 um2 at most | 3,538.08 x 2,358.72 um (8,345,340 um2), 62.4% before the tree | the same outline | the same outline, 62.1% before the tree | the same outline, 62.4% before the tree | the same outline, 62.94% with the ECO's cells | the same outline, 62.94% (no cell added) | 2:3 outline of the next chip: 2,368.80 x 3,553.20 um (8,416,800 um2, slot 8,784,600), 62.6% at the trial placement | release 4.0's outline, 62.59% at placement | sign-off goal, `check_floorplan.py` |
| ECO on the signed layout | ports, pins, outline and placement kept; cells added at most 72 | | kept; 42 added, 0 moved, removed or resized; 199 nets rerouted | new layout; ports, pins, pin order and outline kept against 1.0 | new layout; ports, pins, pin order and outline kept against 2.0 | ECO on 3.0: ports, pins, pin order, outline, placement, logic and clock tree kept; 2,378 added, 0 moved, removed or resized; 1,869 nets rerouted | metal-only ECO on 3.1: ports, pins, pin order, outline, placement, base layers, clock tree and logic (but the status register) kept; 0 added, moved, removed or resized; 15 nets rerouted (goal 24) | new layout; ports kept against 3.2 (names and directions, on the west edge) | new layout; ports, pins, pin order and outline kept against 4.0 (4 of 4) | sign-off frozen and goals |
| Keep-out, pins on their edge, layers, 16 scan chains | own checks | 25 of 25 pass, 16 of 16 chains shift | 25 of 25 pass, 16 of 16 chains shift | 25 of 25 pass, 16 of 16 chains shift | 25 of 25 pass, 16 of 16 chains shift | 27 of 27 pass with 321 spare flops off the chains, 16 of 16 chains shift | 27 of 27 pass, 16 of 16 chains shift | 32 of 32 pass (west edge, southeast keep-out, 2:3), 429 spare flops off the chains, 16 of 16 chains shift | 32 of 32 pass, 429 spare flops off the chains; scan shift 16 of 16 | `check_floorplan.py`, `scan_shift.py` |
| No unknown control output after reset | own check | pass | pass | pass | pass | pass | pass (copy's RTL) | pass | pass | `four_state.sh` |
| Static IR drop per rail | 3% (1% block share) | 0.068% VDD, 0.065% VSS, fed at the landings of the assumed chip grid | 0.068% VDD, 0.065% VSS | 0.059% VDD, 0.083% VSS | 0.070% VDD, 0.068% VSS | 0.071% VDD, 0.068% VSS | 0.071% VDD, 0.068% VSS | 0.094% (1.124 mV) | 0.082% (0.978 mV) | sign-off |
| Estimate within 5% of extraction (2,000 paths) | 5% | 3.03% | 3.01% | 1.81% | 1.74% | 1.85% | 1.85% | 4.13% | 3.65% | `make correlation` |
| Stage margins held, routed slack within them of placement | declared margins | all held (placement +0.861, tree +0.860, global route +0.743, routed +0.787 ns) | the release's stages, routed +0.787 ns after the ECO | all held (placement +0.897, tree +0.779, global route +0.468, routed +0.457 ns) | held on the router's extraction (routed +0.296 ns); missed on sign-off's (+0.026 ns, drop 0.786 against 0.60) | all held on both extractions (routed +0.477 ns router, +0.339 ns sign-off; drop from placement 0.473 ns) | all held on both extractions (routed +0.477 ns router, +0.339 ns sign-off; drop from placement 0.473 ns) | missed on sign-off's extraction (routed +0.147 ns, drop 0.722 against 0.60; global route -0.657 ns), held on the router's (routed +0.474 ns) but for global route; pending | all held (placement +0.879, tree +0.785, global route +0.169, routed +0.479 ns router and +0.413 ns on sign-off's parasitics; drop from placement 0.466 ns) | `make correlation` |
| Cells | about 105,000 planned, 210,000 ceiling | 148,526 synthesized at 4 lanes, 188,950 placed | 148,975 synthesized, 188,992 placed | 144,495 synthesized, 182,909 placed | 145,474 synthesized, 185,171 placed | 145,474 synthesized, 187,870 placed (2,699 added by the ECO) | 145,747 synthesized (the copy), 187,870 placed (no cell added) | 145,747 synthesized, 196,096 placed | 145,525 synthesized, 197,400 placed | sign-off |
| Power on the workload | 90 mW at most for release 2.0 | 119.0 mW at the typical corner (clock tree 34.6 mW) | 119.1 mW (clock tree 34.6 mW) | 67.06 mW (clock 21.53 mW); 22,806 nJ a workload; idle 4.99 mW by the project's bench (bar 12 mW) | 74.61 mW at 140 MHz; idle 6.03 mW | 75.54 mW at 140 MHz, leakage 0.049 mW; 23,471 nJ a workload; idle 6.14 mW | 75.55 mW at 140 MHz, leakage 0.049 mW; 23,471 nJ a workload; idle 6.14 mW | 79.23 mW at 140 MHz (clock 27.55 mW); 24,615 nJ a workload; idle 6.39 mW (bar 12 mW) | 77.07 mW at 140 MHz (clock 25.43 mW); 23,944 nJ a workload; idle 6.17 mW (bar 12 mW) | sign-off, `make idle-power` |

`LANES` is 4: eight lanes synthesized to 196,523 cells, and four is the accepted value nearest
the planned size (plan, introduction). Records of each deciding run are in `runs/`, and
`runs/runs.csv` is the run table.

## Build, test and sign off

- `make gds` builds release 4.1 stage by stage into `build/pnr`. A stage, the GDS merge and the
  fill are redone when their inputs' content changes. `make WORK=build/NAME final` builds a
  trial in a folder of its own from the same synthesis. `doc/flow.rst` describes the stages and
  what a next block supplies.
- `make ci` is the test command, which `.ci/run` calls. It runs three jobs side by side: release
  4.1's layout up to GDS with the floorplan check and `signoff run --early` on the placed
  design, then the layout check, the equivalence of the routed netlist with the RTL, the hand-off
  views with their read-back, the scan shift and the spare spacing on the final layout; the
  sign-off checks `lock,design,bench,mutants,coverage` (four jobs); and the model tests, the unit
  benches (with the reset-crossing bench and the runs of the extra bench), the four-state check, the bench at `LANES` 8 and 9 and `lock,design,bench`. The
  rebuilds of releases 3.0 to 4.0, the whole sign-off, correlation, the library revisions, the
  view comparison and idle power run only at a release (`make signoff`). `.ci/run` first checks
  for 8 GB free under `build/` (`CI_MIN_FREE_GB`). CI of ebbf39e in a clean clone, with an empty
  HOME and the machine to itself, passed in 1,994 s (33.2 min), over the 30-minute aim. The
  reset-crossing bench
  and the extra bench's runs each build the whole block in the simulator.
- `make release-4.0`, `release-3.0`, `release-3.1`, `release-3.2`, `release-2.0`, `release-1.0`
  and `release-1.1` rebuild the earlier releases and check their final DEFs byte for byte. The
  metal-only and antenna trials of releases 3.1 and 3.2 run in the tree of ae6f41d (`make -C
  build/release_3 SPARES=1 metal-eco-trial`, `antenna-trial`).
- `make library-revision` times the final layout's sign-off parasitics with the kit's cell
  library and with sign-off's copy, in both modes, and fails on a negative slack.
- `make signoff` signs the current release, 4.1: it builds release 4.1 and, beside it, release
  4.0 from its tree (the start of the frozen check and the reference of the view comparison),
  runs the whole sign-off and then the project's checks: floorplan and scan, layout, four-state,
  scan shift, correlation and stage margins, cell library revisions, hand-off views, view
  comparison with release 4.0, idle power and spare spacing. `SIGNOFF_FLAGS` passes `--record`
  or `--release`, which the command takes only in separate runs, and `SIGNOFF_JOBS` (6) the job
  count. `make signoff SIGNOFF_FLAGS=--record` of ebbf39e ran as a whole in a clean clone:
  7,197 s (120.0 min) from an empty build folder through both builds, the whole sign-off
  (SIGNOFF PASS, 29 checks, 4,547 s) and the project's checks, all of which passed, with at most
  46,410 MiB of the machine's memory in use. Nothing else may run beside it, and `--release`
  at six jobs ran out of memory (`SIGNOFF_JOBS=4` for it).
- The earlier releases' sign-offs are targets of their own, each with the date of its last whole
  run: `make release-4.0-signoff` (2026-12-25, as `make signoff` of 9d5969c),
  `make release-3.2-signoff` (2026-12-24), `release-3.1-signoff` (2026-12-24),
  `release-3.0-signoff` (2026-12-24), and `make release-signoff` for release 2.0 (2026-12-24)
  and releases 1.0 and 1.1 (2026-12-23) in their trees. `make release-signoff-all` runs all of
  them after release 4.1's.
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
|---|---|---|---|---|---|---|---|
| `rtl/` | SystemVerilog, one module per file; top `whakatane_ldl` |
| `tb/` | self-checking testbench (twelve runs in `design.json`, three more as the sign-off configuration's extra bench) and its notes |
| `model/` | bit-exact FP32 reference model, schedule compiler, reference problem, cycle and accuracy models, case generator |
| `tests/` | model tests, unit benches (FP32 units, stream FIFOs, SRAM wrappers, the core reset against the link registers, the extra bench's runs), generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | technology set-up generator and the reusable layout stages (floorplan with spare modules, grid, placement with scan and reset trees, clock tree, routing, timing ECO, functional ECO, metal-only ECO, final, netlist, layout check, hand-off views, IR drop, GDS merge and fill, pictures) |
| `flow/block_4_0/` | the 2:3 block's own layout files (releases 4.0 and 4.1): settings, floorplan, power grid, band reports and the north-band cap, spare grid (release 3.x's are in the tree of ae6f41d) |
| `tools/` | everything that names the team's tools: make include, synthesis script, router hook, log excerpts |
| `eco/` | release 1.1's change (in the mainline from release 2.0); release 3.2's change and trials are in the tree of ae6f41d |
| `signoff/` | release 4.1's sign-off configuration, the locked limits of every release and the pending list (the earlier releases' configurations are in their trees) |
| `doc/` | interface specification, plan, design review, integration notes, layout flow, spare map (generated from release 4.1's final layout by `make spare-map`), layout pictures (`make doc/layout.png doc/layout_final.png`) |
| `runs/` | run table and records |
| `scripts/` | floorplan and scan check, layout check, scan shift and four-state simulations, correlation and stage margins, cell library revisions, supply feed points, lane-count bench, released tree, net comparison, spare spacing and map, clock wire shares, picture shrink |

The design is one flat level, so no flat-timing script across levels is needed.

The scripts of ECOs that the mainline's layout no longer runs stay in the tree unchanged, outside
the build and CI: `eco/nonfinite_source.patch`, `eco/nonfinite_source.tcl` and
`flow/functional_eco.tcl` run at commit 90cf855 (`make release-1.1`), and `flow/metal_eco.tcl`,
`flow/eco_route.tcl`, `flow/eco_picture.tcl` and `scripts/eco_net_diff.py` at commit ae6f41d
(`make release-3.2` and the trials in `build/release_3`). The timing ECO stage
(`flow/eco.tcl`) is part of the mainline's flow.

## Known weaknesses and items not run

Each entry names the release on which it was measured or seen.

- Every release's sign-off (1.0 to 3.2) leaves out the kit's extra DRC rules on the whole filled
  GDS, as a release of this size does (`runs/ir_drc.rst`).
- The density rules are left to the chip. The last run with them (release 1.0, run
  `signoff_lead`) passed every rule of Activ and Metal1 to TopMetal1 with the block's own fill.
- Timing is extracted from the database, which holds no fill, so the coupling of fill to signal
  wires is not in the slack figures or the SPEF (every release).
- The IR figure rests on an assumed chip grid (one TopMetal2 pair every 200 um). On release 1.0
  the router's own drop analysis read 2.4 times sign-off's figure on the same inputs, not yet
  explained (`runs/ir_analysis.rst`).
- The hand-off views carry nominal RC and no OCV. Up to release 3.2 neither mode's view has an
  arc on `scan_en`; release 4.0's shift views carry them, written from a view-only copy of the
  shift constraints.
- The timing ECO stage has repaired only a scratch case (`runs/eco.rst`). On releases 3.0, 3.1
  and 4.0 it found no violation and saved the database unchanged. On a 4.0 trial that gave it a
  slew limit of 0.8 ns, its three rounds made setup worse (82 ends failing), so it keeps
  Liberty's limits (`runs/release_4_0.rst`, run F).
- The correlation check's own extraction reads the routed layout above the router's extraction:
  on release 3.2 its WNS is +0.561 ns against the router's +0.477 ns, 0.084 ns apart (release 1.0: 0.094 ns). The gap is not explained (`runs/correlation.rst`).
- The equivalence check ends a real datapath fault as "no answer" (exit 2), with no trace
  (seen on release 1.0, `runs/equivalence_final.rst`).
- Releases 1.0 to 3.1: a core reset within two `core_clk` cycles after a RESULT's last beat
  enters the output FIFO removes that RESULT's `status_step_done` pulse, and no bench run of
  those releases hits that window. Release 3.2's bench sweeps it.
- Release 3.2: a fabric reset asserted in the core cycle before a RESULT's last write still
  raises `status_step_done` for one cycle, since the core sees the reset only through its
  synchronizer, although the RESULT is flushed. The specification states it, and the bench's
  sweep meets it.
- Release 3.2's bench measures the minimum high time only in the runs where the host offers its
  next packet early (workload, back-pressure, packet during step, the reset runs); the six runs
  that send one packet at a time never wait. Its exact-edge checks assume that no synchronizer
  goes metastable, and its sweep uses one RESULT length and one read phase in each run. Its twelve
  runs take 58 s in all on sign-off's simulator, over the 40 s above which the command notes that
  gate-level simulation and mutants slow down.
- Release 3.2 finds the fabric-state synchronizer's output by its net name (`u_link_sync.q`),
  which serves this layout only; the equivalence proof covers the choice. Release 1.1's change
  script likewise finds the state decode of RESULT_REPORT_B by its net name (`_002233_`).
- Synthesis at `LANES` 9 was not run (the bench runs at 8 and 9).
- Releases 1.1 to 3.2: the bench shows the back-substitution flag from lanes 0 to 3 only, so at
  `LANES` above 4 the lanes from 4 up never raise it in a test. Each overflow in those steps is
  the last update of its x-accumulator.
- Release 1.1 reroutes 199 nets by sign-off's count against its goal of at most 200, since the
  router also rips up neighbours of the 86 nets the change touches, and it was signed off on the
  working build (CI's clean clone built the same layout byte for byte).
- On release 1.1 the project's power engine read 1.4% above sign-off's, all of it in switching
  power, not yet explained (`runs/power_1_1.rst`).
- Releases 2.0 to 3.2 were not sized down for power, and their clock trees were built with the
  settings of release 1.0. On release 2.0 the gates widened the spread of clock arrivals to 0.67
  ns (0.32 ns before); the port skew that the specification bounds stayed at 0.17 ns.
- Mutation survivors in the unit gates' enable (13, 106 and 109 of release 2.0; 13 again in
  release 3.2's draw) are argued to change only power or nothing, and the command's proofs of
  them did not decide (`runs/mutants_2_0.rst`). Release 2.0's mutation check passed only after
  commit 747be51 rewrote the FIFO words, a change made with the prover's note in view; the count
  moved by three proofs of equivalence (0, 18, 102) and two mutants set aside by the command's
  rule (15, 94), one in each draw, with no new test.
- RTL of releases 2.0 to 3.2: the parser's wake flag sees a beat two core edges after it enters
  the input FIFO and never sees the skid register (no beat is lost, but the unit bench checks wake
  only from the cycle the beat is visible on the core side); the formatter's busy flag stays
  high for the whole of a RESULT wait, and the pivot unit's idle flag leaves out its clear input,
  which the block's assertion covers instead; the stream FIFOs' read-side registers stay ungated,
  since they are the destinations of the qualified crossing of the FIFO words.
- The unit benches of the clock enables (release 2.0 on) see values, not clock activity, so a gate
  stuck open on an inner pipeline stage or an SRAM read register passes them. The idle bench
  prints BENCH FAIL after BENCH PASS when built with Verilator; the simulator that the idle check
  uses runs it cleanly.
- Release 2.0 was signed off on the working build. An uninterrupted CI run of its final commit
  (eec0d44) in a clean clone passed in 1,731 s and built the signed final DEF byte for byte.
- Release 1.0's mutation row (`tool:` in `signoff/pending`): tried again at release 3.2 (sign-off 1.6d, `--only mutants` in the released tree): 25 of 30 again, and the command's proofs of the five survivors again ended with empty logs under its 20 s CPU limit. The row stays.
- Releases up to 3.2: the flow's stages read the kit's cell library (revision 0.1.4) and
  sign-off the platform's copy (0.1.3); release 4.0's stages time and repair at both. Timed on sign-off's parasitics with both (`make library-revision`), release 3.1
  reads setup +0.339 ns and fast hold +0.117 ns with 0.1.3 and +0.219 ns and +0.089 ns with
  0.1.4; release 3.2 reads setup and hold +0.339/+0.401 ns at slow and +2.498/+0.117 ns at fast with 0.1.3, and +0.219/+0.358 and +2.445/+0.089 ns with 0.1.4. The 0.1.4 hold figure lies below the flow's own 0.10 ns hold margin. The flow is
  unchanged in release 3.2.
- Release 3.0's layout misses the stage-margin target on sign-off's parasitics (drop 0.786 ns
  against 0.60), listed in `signoff/pending` as `stage_margins_3_0`; release 3.1 mends it on the
  same placement.
- The ECO stages' detailed routing moves neighbours: on release 3.1 about 820 nets that no stage
  changed differ in length from release 3.0, and a lane-3 path lost 0.13 ns on the router's
  extraction that way. On release 3.2 the metal-only stage moved three neighbours by at most
  2.5 um. Sign-off's figures include both.
- Releases 3.1 and 3.2: most spare flops hang behind the clock gate of the registers around them
  (309 of 321; the map names each gate). A fix that needs another clock moves the flop's CLK to
  a leaf with room.
- The router mends an antenna violation of a metal-only change with its own metal bridges before
  the stage can join a spare diode, as it did on release 3.1's trial. The spare-diode path has run
  only on a scratch copy with that cure turned off (`make antenna-trial`), where sign-off's
  antenna check failed without the diode and passed with it.
- Release 4.0: the router's extraction reads the slow corner below sign-off's on paths with weak
  drivers on millimetres of wire between the bands and the middle region (0.26 ns on run F's
  worst path, after the via fix), so the routed repair aims at 0.45 ns to leave sign-off its
  floor. The placer does not see that a net between the north band and the middle region must
  pass the west column or climb to TopMetal1 over the factor rows.
- Release 4.0: the spare grid leaves out points on a macro, its halo or the keep-out where a
  module already stands within 115 um; the spacing check on the final layout is what shows that
  every logic cell keeps every type within 300 um. The 12 modules on `fabric_clk` are chosen by
  position (west column beside the stream pins), not by the logic around them, so four of them
  hang on a fabric-clock gate 412 to 644 um away. Each spare flop is behind the clock gate of
  its nearest register of that clock: a fix that needs a register running while that gate is
  closed moves the flop's CLK to another leaf net.
- Release 4.0: the plan's utilization band (60.5 to 63.5%) is held at the trial placement
  (62.6%); the clock tree, hold and repair buffers bring the final layout to about 65.5% by the
  same measure.
- Release 4.0: the SRAM clock lead stayed at 1.30 ns after one 2:3 route showed read and write
  paths balanced (+0.80 and +0.88 ns at sign-off on run A); it was not swept.
- Release 4.0: a trial build of run E's flow in another build folder (`build/trial5`) and the
  first signed build gave the same stage slacks but final DEFs of different cell counts (469,922
  and 467,141 components); the cause was not examined. For 9d5969c the main build and the clean
  clone of `make signoff` wrote the same final DEF.
- Release 4.0: the whole sign-off at six jobs leaves little memory: `--release` of 9d5969c
  peaked at 46,441 MiB of the machine's 48 GiB (memory in use on the whole machine, sampled
  every 10 s). Nothing else may run beside it; a smaller machine needs fewer jobs.
- Release 4.1: the three runs for the repairs of the CONFIG build, the output FIFO and the
  length formula are an extra bench of the sign-off configuration, because `design.json` takes
  twelve runs; the command runs an extra bench in its coverage and mutation checks but not in
  its bench check, and not at a release. `tests/unit/run_top_runs.sh` (`make unit-benches`, in
  CI) runs them with their verdicts. They run at `LANES` 4 only.
- Release 4.1: the reset-crossing bench shows that the link registers take the same values
  whether the core reset falls before or after an edge; it models no metastability and runs one
  small problem (corners, n = 2) with `m_axis_tready` at 1. That the link registers' inputs
  settle between edges on the layout rests on the units' reset reaching the parser and formatter
  as data, a path that sign-off's setup check times; the path through the units' clear pins was
  timed once, on run B's layout, in a session with clear-to-output arcs (`runs/release_4_1.rst`,
  run C), and is not part of any check.
- Release 4.1: the bench allows 18 unread beats after a packet's tlast where the specification
  now gives 17 (16 in the FIFO and one in the output register), so the one-packet-at-a-time
  check is one beat loose; `+test=output_fifo` checks the 17. The cut side of the core-reset
  boundary rests on one sweep point in each `reset_core` run. `tb_fifo` resets `stream_tx` and
  `stream_rx` at once, not through the clocked synchronizer, so it tests the units on their own.
  The twelve runs take 51 to 60 s on sign-off's simulator, over the 40 s it asks for.
- Release 4.1: the placement stage's north-band cap was chosen from two trials (30% and 38%),
  judged by the nets crossing the upper factor rows and the placement slack; it was not swept.
- Release 4.1: the placement stage looks for each reset synchronizer's bypass mux on the flop's
  own net. On the signed layout timing-driven placement had put a buffer between
  `u_fabric_reset_sync.stages[1]` and its mux, so the fabric reset's 105 loads kept design
  repair's buffers instead of a tree by location; sign-off's recovery and slew checks pass. The
  stage was not changed in this release.
- Release 4.1: the ECO stage's list of drivers to resize (`flow/block_4_0/eco_sizes.tcl`) names
  cells of this one layout, taken from two sign-off timing runs, not from a search of every path
  under a bound. A change ahead of the ECO stage that renames or resizes them stops the stage
  until the list is made again. The flow has no stand-in for sign-off's maximum-RC slow corner:
  the router's extraction with the capacitance raised 12% read +0.279 ns where sign-off reads
  +0.397 ns on the same layout, on another path (`runs/release_4_1.rst`, run H), so weak drivers
  on long nets are found in sign-off's reports.
- Release 4.1: the route stage's setup rounds after the global-route reroute are bounded at
  three; one served on this layout. Each round's own reroute moves nets round crowded gcells
  again, so a layout with more crowding could end the rounds under the margin, which the
  stage-margin check then shows.
- No locked limit was found to misstate the requirements.
