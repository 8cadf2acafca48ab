Release 4.1: function repairs of release 4.0
=============================================

Release 4.1 is release 4.0 with four faults of its function repaired, laid out anew by the same
flow on the same outline, pins and limits (``signoff/whakatane_ldl_4_1.toml``, whose ``[frozen]``
table keeps release 4.0's ports, pins, pin order and outline). The mainline builds it
(``make gds``). Release 4.0 is rebuilt from the tree of e1bcff7 (``make release-4.0``); in the
main build of this release its final DEF matched the signed one byte for byte
(``5df2c30e...``, 12 minutes).

The repairs
-----------

=====================================  ==========================================  ===================================
Fault of release 4.0                   Repair                                      Test (fails on 4.0, passes on 4.1)
=====================================  ==========================================  ===================================
A fabric reset during a CONFIG's       The template build in ``assembly`` returns  ``+test=fabric_reset_config``
template build was ignored:            to idle when the abort takes effect.
``status_busy`` stayed 1 for the rest
of the build and the next CONFIG met
it on the schedule bank.
A core reset near a ``core_clk`` edge  The core units take the core reset through  ``tests/unit/run_reset_crossing.sh``
reached link registers through their   ``reset_sync_clocked`` (assertion on an
data inputs.                           edge), and the parser's take and
                                       acknowledge and the formatter's offer are
                                       gated by its output as data.
The output FIFO held 13 of its 16      The formatter's room counts the beats       ``+test=output_fifo``
words.                                 under way instead of a limit of 11.
The CONFIG length formula wrapped for  17-bit sum, 14-bit count.                   ``+test=config_length``
I from 65,529 to 65,535.
=====================================  ==========================================  ===================================

The three ``+test=`` runs are an extra bench of the sign-off configuration, because the bench
list of ``design.json`` holds twelve runs, the most that the command takes, and
``tests/unit/run_top_runs.sh`` runs them in ``make unit-benches``. On release 4.0's RTL they
stopped with::

   ERROR at 13276.930 ns: status_busy 1 at the fifth core edge after fabric_rst_n fell, the abort must have stopped every unit
   %Error: solver_core.sv:668: Assertion failed in whakatane_ldl_tb.dut.u_solver_core.one_sched_user
   ERROR ... n = 24: RESULT of 15 beats not written whole with nothing read after 20000 core cycles (status_step_done 0, status_busy 1, s_axis_tready 0, next header not taken)
   ERROR ... one-beat replies with nothing read: 13 written and the next waiting (14 packets taken, ...), the specification gives 17 written
   ERROR at 341.657 ns: output beat 0 mismatch ... expected tdata 0000000200000080 tlast 1, seen tdata 0000000300000080 tlast 1

The reset-crossing bench drives two copies of the block with the same stimulus, with
``core_rst_n`` falling 10% of a period after core edge k in one and after edge k+1 in the other,
and compares every link register on ``core_clk`` right after edge k+1. On release 4.0 all 246
trials (edges 35 to 280, over a CONFIG, a STEP and the reads of both replies) differed, 695
register mismatches in all; on release 4.1 none does.

Three existing checks moved with the specification. ``reset_core`` expects the new whole/cut
boundary of a RESULT (its last beat written at or before the third ``core_clk`` edge after the
fall). The reset sweeps of ``reset_core``, ``reset_fabric`` and ``reset_both`` time the reset from
the read that the bench grants, since the read-to-write latency shortened with the fuller FIFO
and the bench saw the read too late to place the first sweep point. ``tb_fifo`` decides a cut
reply whose header equals the next reply's by the beats that follow. The reset-core check run on
release 4.0 fails at sweep points 1 to 4 ("RESULT cut, no rise, the specification gives RESULT
whole, no rise").

Run A: the first layout of the repaired RTL
-------------------------------------------

``make gds`` of the repaired RTL (main build) placed with +0.807 ns, but detailed routing ended
with 1,708 violations after four starts, and the router stopped repairing::

   [WARNING DRT-9910] 1708 violations are left after 6 rounds; this call does not close the route.
   Cure: fewer wires over blocks (most over u_factor_bank_2.u_macro)

The violations lay in a band from y = 2,400 to 2,800 um, over the upper factor rows: 562 spacing
faults on TopMetal1 and 426 shorts on Metal5 led. The placement stage's crossing count read
1,114 nets across the upper factor rows, against 653 on release 4.0's signed layout. Counting the
crossing nets by the module of their cell in the north band gave lane 0 (83), the crossbar's
write registers of banks 0 and 1 (55 and 52) and lane 1 (23): the placer had put 2,339 cells of
lane 0, 1,727 of lane 1 and 101 of the 128 write registers of banks 0 and 1 in the north band,
where release 4.0 had 3,125 cells of lane 3 and no write register. The run was stopped.

Run B: placement trials
-----------------------

Each trial was judged at placement by the crossing counts:

====================================================  =========  =========  ==============
Trial                                                 Upper      Lower      Placement WNS
====================================================  =========  =========  ==============
Run A (no change)                                     1,114      699        +0.807 ns
Routability-driven timing placement                   1,114      699        (global route -3.85 ns, stopped)
North band blockage of 30% in the floorplan           599        669        legalization failed
North band cap of 30% during global placement only    486        801        +0.860 ns
North band cap of 38% during global placement only    511        795        +0.299 ns
====================================================  =========  =========  ==============

A blockage kept through legalization failed on the read-register strips and on the spare modules,
which stand fixed in the band. The cap during global placement alone, at 30%, became the flow's
change (``north_band_density``, ``doc/flow.rst``, section Changes for release 4.1). That trial
routed with 0 violations and 0 antenna faults, at +0.465 ns setup and +0.360 ns hold on the
router's extraction.

Run C: the core reset's clear, timed through the clear pins
-----------------------------------------------------------

The mend of the reset crossing rests on the link registers' inputs settling between edges after
the units' clear. The clear runs through about 4 ns of reset tree, and the timing checks do not
follow paths through a clear pin. The routed layout of run B was therefore timed in a separate
session with clear-to-output arcs, at the slow corner of sign-off's library on the router's
extraction, from ``u_core_unit_reset_sync.stages[1]`` to every link register input:

==============================================  ==========
Link register input                             Slack
==============================================  ==========
``u_stream_tx.u_stage_gate`` enable             -0.519 ns
``u_stream_tx.stage_valid``                     -0.002 ns
``u_stream_tx.stage_last``                      +0.677 ns
``u_stream_rx.rd_gray[2]``                      +0.954 ns
``u_stream_rx.ack_toggle``                      +1.245 ns
``u_stream_rx.beat_valid``                      +2.807 ns
==============================================  ==========

Two of the formatter's outputs arrived after the next edge's setup time, which is the fault that
the repair was for, in another form. The parser's take and acknowledge and the formatter's offer
are now also held off by the synchronizer's output as data (``released``, ahead of the scan
bypass), an ordinary setup path that sign-off times. A first version used the reset net itself
as data: synthesis then folded the bypass mux into logic, the placement stage found a tree root
with one load instead of 4,810, and the worst placement path became a recovery path from
``core_rst_n`` (+0.386 ns); it was stopped at placement.

Run D: the first whole sign-off, stopped
----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of f56af48 built the layout of run C's
RTL: placement +0.865 ns, 587 and 716 nets across the upper and lower factor rows, the reset tree
with 4,810 loads, detailed routing with 0 violations and 0 antenna faults, and +0.558 ns setup at
the slow corner of sign-off's library on the router's extraction. CI of the same commit failed
in its layout check, and so would sign-off's ``constrained`` check::

   Warning: There is 1 unconstrained endpoint.
     u_core_unit_reset_sync.stages[0]$_DFF_PP0_/D
   unconstrained_endpoints            1     = 0  FAIL

The first flop of ``reset_sync_clocked`` sampled ``core_rst_n`` on its data pin, and a port
without a clock leaves that pin unconstrained (a ``set_max_delay`` to it was tried and still left
it so). The whole sign-off was stopped after 29 minutes, with 16 checks passed (among them
bench, crossings, equivalence, frozen, slack 42 of 42, electrical and corners). The port now
clears a first flop, as in ``reset_sync``, and two flops behind it make the edge-aligned output,
so no port drives a data pin. The units' reset still asserts at the second ``core_clk`` edge
after ``core_rst_n`` falls, and now releases at the third after it rises.

Run E: the layout that is signed
--------------------------------

With the port on a clear pin (d21030f) the placement stage read:

======================================  ===========================
Figure                                  Value
======================================  ===========================
Placement setup (ideal clocks)          +0.879 ns
Nets across the upper factor rows       508 (release 4.0: 653)
Nets across the lower factor rows       845 (release 4.0: 700)
North band                              17.7% (release 4.0: 46.6%)
Middle region                           58.6% (55.5%)
South band                              52.4% (47.6%)
West column, upper and lower parts      57.7% and 59.4%
======================================  ===========================

The placement stage built the trees of the core reset (8 loads) and the core units' reset (4,812
loads, 1,170 buffers in 4 levels), but not that of the fabric reset (105 loads): timing-driven
placement had put a buffer (``rebuffer13067``) between ``u_fabric_reset_sync.stages[1]`` and its
bypass mux, and the stage looks for the mux on the flop's own net only. Its loads keep design
repair's buffers. On the earlier runs of this release the mux was on the flop's net and the tree
was built. The stage is unchanged in this release; the recovery paths of the fabric reset are
among sign-off's slack items below.

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of d21030f built release 4.1 and,
beside it, release 4.0 from its tree (final DEF ``5df2c30e...`` matched). The layout routed with
0 violations and 0 antenna faults at +0.690 ns setup (+0.723 ns with sign-off's library) and
+0.101 ns hold at fast on the router's extraction; final DEF ``3dfcca65...``. The whole sign-off
failed in one check after 29 minutes, and was stopped there::

   FAIL  electrical   15 of 19 items passed, 1726 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst max_length60948/A 2.556 ns (at most 2.507), u_factor_bank_1.u_macro/A_ADDR[3] 0.6111 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_length43779/X 664.9 fF (at most 600)
   PASS  corners      12 of 12 items passed, 1738 s
   PASS  slack        42 of 42 items passed, 1739 s

The same three pins failed in shift mode. The other checks that had run passed: design, size,
structure, bench (16 of 16), crossings (7 of 7), antenna, equivalence, placement, grid, coverage
(98.2% lines and 97.0% branches by the design's own bench), frozen (4 of 4 against release 4.0),
parasitics, corners and slack (42 of 42). Drc, lvs, power, IR, goals, mutants, gate simulation
and the project's checks had not run.

The ECO stage had counted no violation and saved the database unchanged: it counts slew and
capacitance on the router's nominal extraction, and the capacitance of max_length43779's net,
664.9 fF at sign-off's maximum RC, is 594 fF there, under the 600 fF limit. Global route and the
routed repair keep a 15% margin for this, the ECO stage did not. Its first round now repairs
slew and capacitance with that margin whatever the count (c007031). On this layout the round
resized max_length43779 (buf_2 to buf_4) and max_length43184, and buffered the address net of
``u_factor_bank_1``, among other nets near their limits.

Run F: the record run of c007031
--------------------------------

The ECO stage of c007031 ran its first round on run E's routed database: 12 buffers added and
5 cells resized (among them ``max_length43779``, buf_2 to buf_4), none moved or removed, 358
nets rerouted with 0 violations and 0 antenna faults. On the router's extraction setup went
from +0.690 to +0.494 ns and fast hold from +0.101 to +0.099 ns (kit library; +0.574 and
+0.127 ns with sign-off's). Final DEF ``c4f0a6d4...``.

``make signoff SIGNOFF_FLAGS=--record`` then ran in the same clone, whose earlier stages were
built from the clean checkout of d21030f and are unchanged at c007031, so only the ECO stage,
the final stage and the GDS were redone before the sign-off command::

   PASS  electrical   19 of 19 items passed, 1103 s
   PASS  slack        42 of 42 items passed, 1121 s
   PASS  frozen       4 of 4 items passed, 1145 s
   PASS  constrained  19 of 19 items passed, 2060 s
   PASS  drc          3 of 3 items passed, 3137 s
   PASS  lvs          11 of 11 items passed, 4162 s
   PASS  mutants      2 of 2 items passed, 4760 s
   PASS  rtl          7 of 7 items passed, 5364 s
   figures: bench_step_cycles=9185 bench_lanes=4 synth_cells=1.4552e+05 die_area_um2=8.4168e+06 core_area_um2=8.2919e+06 cell_area_um2=3.5135e+06 wire_length_um=1.6743e+07 power_mw=77.447 period_ns=7.14 setup_slack_ns=0.39945 hold_slack_ns=0.13059 timed_endpoints=1.3274e+05 exceptions=14 excepted_endpoints=728 max_delays_ns=47.14 step_cycle_margin=10415
   SIGNOFF PASS whakatane_ldl_4_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=====================================  ==================  ==================
Figure (sign-off)                      Release 4.0         Release 4.1
=====================================  ==================  ==================
Setup at 7.14 ns, slow                 +0.147 ns           +0.399 ns
Hold, fast and slow                    +0.136 / +0.354 ns  +0.131 / +0.376 ns
Shift setup and hold                   +22.97 / +0.136 ns  +22.27 / +0.131 ns
Workload power (clock tree)            79.23 (27.55) mW    77.45 (25.48) mW
Energy of a workload                   24,615 nJ           24,062 nJ
IR drop                                1.124 mV, 0.094%    0.98 mV, 0.082%
Port skew, clock slew                  0.250 ns, 78 ps     0.220 ns, 84 ps
Mutants, control mutants               26 of 30, 15 of 20  26 of 30, 14 of 20
Lines, branches                        98.18%, 96.91%      98.41%, 97.31%
Cells synthesized, placed              145,747, 196,096    145,525, 197,400
Step                                   9,185 cycles        9,185 cycles
=====================================  ==================  ==================

CI of d21030f in a clean clone with an empty HOME passed in 2,113 s (35.2 min, above the 30
minute aim), beside the record run's build and the start of its sign-off; the unit benches now
build the whole block twice more (reset crossing and the extra bench's runs). CI of c007031,
whose flow differs only in the ECO stage, was not run.

The record wrote 16 figures to ``runs/signoff.csv`` (rows ``whakatane_ldl_4_1``). ``--release``
was not run for release 4.1. The project's checks ran after the sign-off, in the same clone:

===========================  ====================================================================
Check                        Result
===========================  ====================================================================
Floorplan and scan           32 of 32 pass, 429 spare flops off the 16 chains
Layout                       pass, router and final DRC 0, setup +0.494 ns and hold +0.099 ns
Four-state                   pass, 348 samples
Scan shift                   all 16 chains pass
Correlation                  pass, 2.38% average error on 2,000 paths (limit 5%)
Stage margins                placement +0.879 ns, global route -0.929 ns (margin 0.05, missed),
                             routed +0.399 ns on sign-off's parasitics (drop 0.480, held)
Spare spacing                14 of 14 types within 300 um of every logic cell
Idle power                   6.192 mW (bar 12 mW)
View comparison with 4.0     pass: same pins and shapes, the same arcs in all four views, port
                             timing within budget (after the fix below)
Library revisions            still running when this record was written; not recorded
===========================  ====================================================================

The view comparison first failed: it read the port budgets from release 4.1's limits file alone,
which only includes release 4.0's, and found none. The Makefile now names release 4.0's limits
file for it. The global-route miss is listed in ``signoff/pending`` as ``stage_margins_4_1``.


Run G: the global-route stage margin
------------------------------------

The stage-margin check read -0.929 ns at global route on run F's layout, under the 0.05 ns
margin and 0.272 ns below release 4.0's listed -0.657 ns. The route stage's log of that build
gives the cause. Its setup repair on the global routes ended at +0.399 ns on its estimates
(205 endpoints repaired, 834 buffers removed, 3,359 inserted). The hold repairs behind it added
997 buffers, legalization moved nothing, and the incremental reroute found 68 changed nets with
an overflow and rerouted them with the nets around the crowded gcells. The stage's figure, read
after that reroute, was -0.929 ns on 553 violating endpoints, the worst from
``u_factor_bank_6.dout[41]`` to lane 3's accumulators: the setup repair's work was undone by
the reroute, not left short.

The route stage now repairs setup again on the new routes, with hold repair behind it, until
the slow corner's worst slack holds the stage's margin, three rounds at most, and reads its
figure after the last round (f0cb090). On the tree database of run F's build, which f0cb090
leaves unchanged, one round repaired the 553 endpoints from -0.922 ns (1,132 buffers removed,
745 inserted, 3,470 cells resized, 38 hold buffers), rerouted 91 nets, and the stage read:

=====================================  ==================  ==================
Figure                                 Run F               Run G
=====================================  ==================  ==================
Global route, slow (kit library)       -0.929 ns           +0.169 ns
Global route, slow (sign-off library)  -0.799 ns           +0.301 ns
Router DRC and antenna faults          0 and 0             0 and 0
Routed, router's extraction, slow      +0.494 ns           +0.478 ns
Fast hold, router's extraction         +0.099 ns           +0.116 ns
=====================================  ==================  ==================

The trial ran in the clone of run F's build, from the route stage on; a clean clone of f0cb090
then built the same tree database and the same final DEF (``f0b9fe28...``). Sign-off's timing
group on that layout (``--only timing``) read setup +0.396 ns and fast hold +0.137 ns: the drop
from placement (+0.879 ns) is 0.483 ns, within the 0.60 ns margin but 0.003 ns more than run F's
0.480 ns.

Run H: the drivers of the configuration writes
----------------------------------------------

Sign-off's worst setup paths on run G's layout are the configuration writes into the index
SRAM: ``cfg_data_q[44]`` to ``A_DIN[44]`` at +0.396 ns and ``cfg_addr_q[4]`` to ``A_ADDR[4]`` at
+0.412 ns. Both pass nets of 90 to 540 fF through single and double strength inverters and
buffers (``max_length44306``, a buf_2, drives 488 fF with a 1.52 ns slew). On the router's
nominal extraction both meet with about 0.2 ns more, above the routed repair's 0.45 ns aim, so
no repair touched them. Sign-off times the slow corner with the extracted capacitance 12% up,
which these weak drivers feel most.

Timed in the router with sign-off's own parasitics of this layout, the slow corner read
+0.397 ns with sign-off's library, as sign-off does. A copy of the router's own extraction with
the capacitance unit raised 12% read +0.279 ns, on another path, so the router's extraction
scaled as sign-off scales it does not stand in for sign-off's, and the ECO stage was not made to
time with it.

The ECO stage now resizes drivers that the block lists (``flow/block_4_0/eco_sizes.tcl``) in its
first round, before its repairs, and stops if a listed cell is not on the layout as named. The
first list held the eight weakest drivers of the two configuration paths. On the trial (the ECO
stage on run G's routed database, in the same clone) sign-off's timing group then read
+0.399 ns: the two paths left the top, and a read of factor bank 6 into lane 1's queue, which
had read +0.417 ns, came first, with ``rebuffer27393`` (inv_4) driving 732 fF. The list now also
holds the drivers of the bank 6 reads (thirteen rows: inverters to inv_4 and inv_8, buffers to
buf_4 and buf_8). The ECO stage's first round resized them, repair_design resized six more
cells for the electrical margin, and 27 nets were rerouted with 0 violations and 0 antenna
faults (e07bd02):

=====================================  ==================  ==================  ==================
Figure                                 Run G               First list          Thirteen rows
=====================================  ==================  ==================  ==================
Sign-off setup, slow                   +0.396 ns           +0.399 ns           +0.421 ns
Sign-off hold, fast                    +0.137 ns           +0.137 ns           +0.137 ns
Drop from placement (+0.879 ns)        0.483 ns            0.480 ns            0.458 ns
Router's extraction, slow setup        +0.478 ns           +0.478 ns           +0.479 ns
=====================================  ==================  ==================  ==================

The worst path on sign-off's parasitics is now lane 3's queue read ``lq_rd[2]`` to ``op_c[22]``
(+0.421 ns), a logic path with one nand4_1 on 56 fF; the bank reads follow at +0.455 ns.

With the list's ``rebuffer15141`` given as an inv_2 in a copy of the block folder, the stage
stopped at its first resize: ``ECO resize: rebuffer15141 is sg13g2_inv_1, not sg13g2_inv_2, on
this layout``.

Run I: the record run of ebbf39e
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of ebbf39e with an empty build
folder and the machine to itself. It built release 4.1 and, beside it, release 4.0 from its tree
(final DEF ``5df2c30e...`` matched), then ran the sign-off command and the project's checks. The
tree database and the final DEF (``ebc071a4...``) were those of runs G and H. The route stage
read +0.169 ns at global route after one setup round; the ECO stage resized the thirteen listed
drivers and six more, rerouted 27 nets with 0 violations and 0 antenna faults, and read
+0.479 ns setup and +0.106 ns fast hold on the router's extraction::

   PASS  frozen       4 of 4 items passed, 1010 s
   PASS  power        4 of 4 items passed, 1694 s
   PASS  lvs          11 of 11 items passed, 2756 s
   PASS  drc          3 of 3 items passed, 3328 s
   PASS  ir           2 of 2 items passed, 3578 s
   PASS  mutants      2 of 2 items passed, 4244 s
   PASS  rtl          7 of 7 items passed, 4547 s
   figures: bench_step_cycles=9185 bench_lanes=4 synth_cells=1.4552e+05 die_area_um2=8.4168e+06 core_area_um2=8.2919e+06 cell_area_um2=3.4732e+06 wire_length_um=1.6636e+07 power_mw=77.068 period_ns=7.14 setup_slack_ns=0.42109 hold_slack_ns=0.13661 timed_endpoints=1.3274e+05 exceptions=14 excepted_endpoints=728 max_delays_ns=47.14 step_cycle_margin=10415
   SIGNOFF PASS whakatane_ldl_4_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's folder, which holds no copy of the
locked files' source; the working tree passed ``signoff lock`` at ebbf39e.

=====================================  ==================  ==================
Figure (sign-off)                      Run F (c007031)     Run I (ebbf39e)
=====================================  ==================  ==================
Setup at 7.14 ns, slow                 +0.399 ns           +0.421 ns
Hold, fast and slow                    +0.131 / +0.376 ns  +0.137 / +0.365 ns
Shift setup and hold                   +22.27 / +0.131 ns  +22.68 / +0.137 ns
Workload power (clock tree)            77.45 (25.48) mW    77.07 (25.43) mW
Energy of a workload                   24,062 nJ           23,944 nJ
IR drop, VDD                           0.98 mV, 0.082%     0.978 mV, 0.082%
Port skew, clock slew                  0.220 ns, 84 ps     0.173 ns, 80 ps
Mutants, control mutants               26 of 30, 14 of 20  26 of 30, 14 of 20
Lines, branches                        98.41%, 97.31%      98.41%, 97.31%
Cells synthesized, placed              145,525, 197,400    145,525, 197,400
Step                                   9,185 cycles        9,185 cycles
Idle power (project's bench)           6.192 mW            6.173 mW
=====================================  ==================  ==================

The project's checks then ran in the same make call, and all passed:

===========================  ====================================================================
Check                        Result
===========================  ====================================================================
Floorplan and scan           32 of 32 pass, 429 spare flops off the 16 chains
Layout                       pass (0 unlisted misses)
Four-state                   pass, 348 samples
Scan shift                   all 16 chains pass
Correlation                  pass, 3.65% average error on 2,000 paths (limit 5%)
Stage margins                pass: placement +0.879, tree +0.785, global route +0.169 and
                             detailed route +0.478 ns on the router's extraction, all held;
                             routed +0.479 ns on the router's extraction and +0.413 ns on
                             sign-off's parasitics, judged on +0.413 ns: drops 0.466, 0.372,
                             -0.244 and 0.065 ns, all within their margins
Library revisions            8 of 8 sessions pass; func slow setup +0.421 ns (0.1.3) and
                             +0.283 ns (0.1.4), fast hold +0.137 and +0.113 ns
Hand-off views               written and read back
View comparison with 4.0     pass: the same pins and shapes, the same set of arcs in all four
                             views, port timing within budget
Idle power                   6.173 mW (bar 12 mW), clock tree 73.1% of it
Spare spacing                14 of 14 types within 300 um of every logic cell
===========================  ====================================================================

The whole run took 7,197 s (120.0 min) and exited 0, with at most 46,410 MiB in use (memory in
use on the whole machine, sampled every 30 s). The record wrote 16 figures to
``runs/signoff.csv`` (rows ``whakatane_ldl_4_1``), in place of run F's.

``signoff run signoff/whakatane_ldl_4_1.toml --release -j 6 --out
build/signoff_release/whakatane_ldl`` then ran on that build with the machine to itself. After
2,407 s the kernel stopped it for lack of memory (48,062 MiB in use at the last sample), with
21 checks passed and none failed; the DRC, LVS, routing, IR, mutation and RTL checks were
running. The same command at four jobs, started after CI (below), passed::

   PASS  lvs          11 of 11 items passed, 2824 s
   PASS  drc          3 of 3 items passed, 3799 s
   PASS  gatesim      24 of 24 items passed, 4905 s
   PASS  mutants      2 of 2 items passed, 5747 s
   PASS  rtl          7 of 7 items passed, 5776 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whakatane_ldl_4_1: 30 passed; not applicable: lock, rebuilt, levels, faults

It took 5,819 s with at most 38,012 MiB in use (sampled every 10 s).

CI of ebbf39e in a clean clone with an empty HOME, with the machine to itself between the record
run and the second ``--release`` run, passed in 1,994 s (33.2 min), over the 30-minute aim. Its
sign-off parts ended SIGNOFF PARTIAL as meant (``--only``), the bench passed at ``LANES`` 4, 8 and
9, and the layout reached GDS with the floorplan, layout, equivalence, hand-off, scan shift and
spare spacing checks.
