Release 2.0
===========

Release 2.0 is the function of release 1.1, laid out anew with clock gates on the same outline,
keep-out, pins and pin order as release 1.0. It is signed off: ``signoff run
signoff/whakatane_ldl_2_0.toml --release`` gave SIGNOFF PASS with nothing open. On the locked workload at the typical corner it
draws 67.06 mW against release 1.1's 119.13 mW, and the step still takes 9,185 cycles, so a
step costs 44% less energy. Idle power, by the project's own bench, falls from 100.3 mW to
4.99 mW.

Build
-----

The RTL is frozen at commit 747be51 (plan, RTL freeze and layout of release 2.0). The layout
signed here was built by ``make gds`` on the files of commit d117515 in a second worktree, whose
synthesis and layout folders were then copied into this build folder, where ``make gds`` found
every stage up to date. The flow of d117515 differs from the freeze in three places: the pins come from release 1.0's table, the route stage repairs on extracted wires
up to the global-route slack less that stage's margin, and the scan stitch renames constant nets
that carried a scan output's name. Its final DEF's SHA-256 begins ade0a431. Release 1.0's final
layout, the start of the frozen check, was rebuilt by ``make release-1.0`` in the same build
folder.

Two earlier whole runs on this build folder were ended by the out-of-memory killer, the first
beside other runs and the second alone, both at the command's default of one job a core. The
runs below used six jobs.

Verdicts
--------

The whole sign-off with the machine to itself, ``signoff run signoff/whakatane_ldl_2_0.toml
--record -j 6`` (63 minutes), passed 29 checks and wrote the 16 figures of
``whakatane_ldl_2_0`` to ``runs/signoff.csv``. Its goals check stopped on a formula that the
configuration had added for the workload's energy, since sign-off already gives a figure of that
name::

   PASS  frozen       4 of 4 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 3093 s
   PASS  power        4 of 4 items passed, 2611 s
   PASS  drc          3 of 3 items passed, 2343 s
   PASS  lvs          11 of 11 items passed, 2428 s
   ERROR goals        4 of 5 items passed, 0 s
           error workload_energy_nj: workload_energy_nj is already a figure; give the formula another name
   SIGNOFF FAIL whakatane_ldl_2_0 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The formula was taken out of the configuration (commit 7344e0b), with no other change, and
``signoff run signoff/whakatane_ldl_2_0.toml --release -j 6`` ran on the same build:

The release run took 66 minutes beside the project's checks and a CI run in a clean clone,
each of those at the lowest priority for the out-of-memory killer::

   PASS  frozen       4 of 4 items passed, 1059 s
   PASS  drc          3 of 3 items passed, 3117 s
   PASS  mutants      2 of 2 items passed, 3708 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whakatane_ldl_2_0: 31 passed; not applicable: rebuilt, levels, faults

The release bars held, nothing was open, and the record check compared the run's figures with
the rows that the recorded run wrote. The goals read: step_cycle_margin 10,415, die area
8,345,340 um2 (at most 8,345,400), power_mw 67.06 (at most 90), bench_step_cycles 9,185 (at
most 9,185). Sign-off's own workload_energy_nj is 22,806 nJ over the 340.07 us of the workload
run.

Main figures
------------

Release 1.1's figures are from its sign-off (run record *Release 1.1*), and release 2.0's from
the recorded run above. The workload energy of release 1.1 is its power times the workload
time of this run, since both run the same locked bench at the same step latency.

=========================================  ==========================  ==========================
Figure                                     Release 1.1                 Release 2.0
=========================================  ==========================  ==========================
Power on the workload, typical corner      119.1 mW                    67.06 mW
of it clock, sequential, combinational     34.6 mW (clock)             21.53, 34.09, 10.72 mW
Workload energy (340.07 us)                40,513 nJ                   22,806 nJ
Idle power (project's bench)               100.3 mW                    4.99 mW
Setup, func, slow (1.08 V, 125 C, OCV 5%)  +0.693 ns at 7.84 ns        +0.387 ns
Hold, func, slow and fast                  +0.366 ns, +0.120 ns        +0.345 ns, +0.109 ns
Shift at 25 MHz, setup slow, hold fast     +21.90 ns, +0.125 ns        +23.05 ns, +0.104 ns
Clock skew, port skew, clock slew (typ)    0.319, 0.141 ns, 73 ps      0.671, 0.174 ns, 95 ps
Bench, coverage                            12 of 12, 97.9%, 96.7%      12 of 12, 98.1%, 96.8%
Mutants, draws all and control             26 of 30, 18 of 20          26 of 30, 15 of 20
Step latency, reference problem            9,185 cycles                9,185 cycles
Cells synthesized, placed                  148,975, 188,992            144,495, 182,909
Cell area, utilization (sign-off)          3.370 mm2, 64.1%            3.345 mm2, 63.8%
Wire, vias                                 14.58 m, 1,582,230          15.00 m, 1,557,056
IR drop, VDD and VSS                       0.068%, 0.065%              0.059%, 0.083%
=========================================  ==========================  ==========================

The clock skew is the spread of all clock pin arrivals, which the unit gates widen: a register
behind two gates sits deeper than one on the free clock. The port skew, which the specification
bounds, stays at 0.17 ns against 0.5 ns.

Frozen check
------------

Against release 1.0's final layout, the frozen check keeps ports, pins, pin order and outline
with 0 changes each. The other kinds cannot be kept by a new synthesis and layout, and the
command counts 34,577 cells added, 40,610 removed, 91,593 resized and 147,286 moved, and
213,827 nets rerouted, against release 1.0's layout.

Power by unit and register group
--------------------------------

Both columns come from the project's power engine (``make power``) at the typical corner with
the activity of the locked workload run on each layout's own netlist: release 1.1's from the run
record *Power of release 1.1*, release 2.0's from ``make power`` on this build. The engine reads
120.80 mW and 68.26 mW, 1.4% and 1.8% above sign-off's 119.13 and 67.06 mW, so the shares
below are the engine's. All figures in mW.

==============================  ============  ============
Unit                            Release 1.1   Release 2.0
==============================  ============  ============
update_lane, each of four       16.1-16.4     9.30-9.83
stream_tx                       9.40          1.46
assembly                        8.92          6.30
stream_rx                       8.20          1.92
SRAM banks (wrappers, macros)   7.35          2.42
pivot_unit                      4.93          2.60
config_store                    3.64          3.85
factor_seq                      3.57          3.98
operand_xbar                    3.22          3.56
solve_seq                       2.10          2.46
solver_core, top registers      0.62          0.74
Clock trunk and unassigned      3.85          1.00
Total                           120.80        68.26
==============================  ============  ============

==============================  ======  ============  ============  ============  ==========
Register group                  Flops   Behind gate   Release 1.1   Release 2.0   Clock pin
                                        (2.0)         mW            mW            (2.0)
==============================  ======  ============  ============  ============  ==========
Accumulator file                8,192   8,192         2.26          2.27          0.5%
Operand word buffer             4,096   4,096         2.09          1.84          0.6%
FMA pipeline                    2,520   2,520         14.42         7.12          33.8%
Reciprocal                      363     363           2.03          0.12          4.1%
W and r broadcast stages        96      96            0.56          0.47          100%
Stream FIFO storage             2,096   2,096         8.45          0.14          0.2%
Configuration and control       12,846  12,551        43.09         22.15         29.1%
All registers                   30,209  29,914        72.90         34.11         15.8%
Clock tree cells and wires                            35.81         22.21
Combinational logic                                   11.39         11.23
SRAM macros                                           0.71          0.71
==============================  ======  ============  ============  ============  ==========

The registers' own power halves and the clock tree loses 38%. The new value rates are unchanged
(1.7% over all registers), since the function is the same. The FIFO storage, the reciprocal and
the stream units almost vanish, as their clocks now run only on a write or an operation. The
units that only the unit gates cover (``config_store``, both sequencers, the crossbar) draw
slightly more than before: they are busy for most of the workload, so their gate is open, and
the gate and the tree level below it come on top. They are the place to look for a next
saving, by word gates in ``factor_seq``'s ``ring_mask`` (224 flops written only by a CONFIG),
the crossbar's tags and ``solve_seq``'s window.

The ``core_clk`` tree has 17 levels where release 1.1's had 13, 5,895 buffers against 5,107,
663 gates against 497 and 1,137.6 mm of wire against 1,008.8 mm, 1,093.3 mm of it below a gate.
It draws 21.63 mW against 32.67 mW, because most leaves are quiet below closed gates. The
``fabric_clk`` tree now has a gate for each FIFO word and draws 0.58 mW against 3.13 mW.

Mutants
-------

The draws are those of the run record *Surviving mutants of release 2.0*, section Current RTL:
26 of 30 caught in ``all`` with 0 and 18 proved equivalent and 15 set aside by rule, and 15 of
20 in ``control`` with 102 proved equivalent and 94 set aside. The survivors are 12, 13, 21 and
24, and 90, 92, 105, 106 and 109, each argued there.

Project checks
--------------

After the recorded run we ran ``make -k check-floorplan check-layout four-state scan-shift
correlation handoff compare-views idle-power`` on the same build, beside the release run. All
passed except the first ``compare-views``, whose script counted tables with other index points
as missing arcs. The script was corrected (commit 6478f3e) and ``make compare-views`` then
passed.

- Floorplan and scan: 25 of 25, utilization 62.1% before the tree, 197 pins on the south port
  gap, 16 chains: 15 on ``core_clk`` of 1,927 or 1,928 flops and one on ``fabric_clk`` of 1,294.
  (Corrected after the release: an earlier wording, "16 chains of 1,927 or 1,928 flops on
  ``core_clk`` and one of 1,294 on ``fabric_clk``", read as 17 chains; the layout's chain
  table, ``chains.txt`` of the signed layout, lists chains 0 to 14 on ``core_clk`` and chain 15
  on ``fabric_clk``, as the plan has them.)
- Layout check: no unlisted miss, router DRC 0, setup +0.457 and hold +0.228 ns at slow,
  setup +3.193 and hold +0.101 ns at fast on the router's extraction.
- Four-state check of the RTL: pass, 364 samples.
- Scan shift: all 16 chains pass.
- Correlation: average error 1.81% against 5%, over 2,000 endpoints.
- Stage margins, all held::

     stage                WNS  margin  held    drop within
     placement          0.897    0.60   yes   0.440    yes
     clock_tree         0.779    0.60   yes   0.322    yes
     global_route       0.468    0.05   yes   0.011    yes
     detailed_route     0.457    0.00   yes   0.000    yes

- Hand-off views: all ten written and read back.
- View comparison: the abstract's 197 pins have the same shapes, directions and uses as release
  1.0's, and 189 of them new antenna figures. Every timing arc of release 1.1's four views is
  present in release 2.0's, 104 tables of 775 with other index points. The values move with
  the new tree (integration notes, Release 2.0).
- Idle power: 4.985 mW against the bar of 12 mW, of which clock tree 3.44 and registers
  1.52 mW, with all 667,080 pins annotated::

     idle power: PASS 4.985 mW, bar 12 mW

Not run
-------

- The kit's extra DRC rules and the density rules, as for releases 1.0 and 1.1.
- Power at other corners than typical, and power with cell delays (sign-off notes that glitch
  power is left out).
- No sizing for power and no change to the clock tree's settings for power (plan, RTL freeze
  and layout of release 2.0).
