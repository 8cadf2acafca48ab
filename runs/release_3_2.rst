Release 3.2: status_step_done as a level
========================================

Release 3.2 holds ``status_step_done`` high from a RESULT's rise until ``status_busy`` rises for
the next packet, so that a chip clocked at 100 MHz behind a two-flop synchronizer cannot miss a
finished step. The change is ``eco/step_done_level.patch`` on a copy of release 3.1's sources
and a metal-only ECO on release 3.1's routed database (``make LEVEL=1 gds``), signed off against
``signoff/whakatane_ldl_3_2.toml``.

The change
----------

The status register's data input became NOT abort AND (set OR (Q AND NOT clear)). The
metal-only stage (``flow/metal_eco.tcl`` with ``eco/step_done_level.tcl``) found the nets from
the ports and built it from spares as NOR(abort, NOR(set, NOR(NOT Q, clear))):

=========  ===============================  ==================================================
Term       Net                              How it was found
=========  ===============================  ==================================================
Q          ``net50535``                     output of the register behind ``status_step_done``
set        ``net33370``                     that register's data net (the RESULT's done flag)
clear      ``_025848_``                     data net of the register behind ``status_busy``
abort      ``_010540_``                     inverted copy of ``u_link_sync.q`` (found by name),
                                            the copy whose driver is nearest the final NOR
=========  ===============================  ==================================================

=======================  ==========  ==================  ====================  =================
Spare                    Cell        Place (um)          Distance to its       Joins
                                                         target (um)
=======================  ==========  ==================  ====================  =================
``spare_c07_r01_nor_0``  nor2_1      1772.6, 351.5       92.9                  abort, next
``spare_c08_r01_nor_1``  nor2_1      2012.6, 366.7       80.5                  NOT Q, clear
``spare_c07_r02_nor_0``  nor2_1      1765.0, 608.6       225.1                 set, held
``spare_c07_r01_inv_0``  inv_1       1759.2, 355.3       75.7                  Q
=======================  ==========  ==================  ====================  =================

The first NOR's target is the status register, the second's the point between the status
registers, the third's the status register again. The third came from the module north of the
register because the nearest module had given its first NOR already and must keep one.
Before routing, the stage wrote ``6_connected.def`` and the spacing script judged the spares
left: 14 of 14, ``nor2_1`` 211 spares left with the largest distance 272.4 um, ``inv_1`` 213 with
272.1 um, every type within 288.4 um (limit 300).

Layout
------

The stage routed 12 nets in one round, with no router DRC marker and no antenna violation: the
four new nets, the four that gained a load (Q, set, clear and the abort copy) and four tie nets
of the three modules. ``scripts/eco_net_diff.py`` between 3.1's and 3.2's final DEFs finds 15
nets with changed wiring, the 12 and three neighbours that the detailed router nudged by at most
2.52 um (``net23997``, ``net24061`` and lane 3's ``bank_tag[0]``). No cell was added, removed,
moved or resized.

================================================  =============  =============
Figure (router's extraction, ``metal_eco.log``)   Before         After
================================================  =============  =============
Worst setup, slow                                 +0.477 ns      +0.477 ns
Worst hold, fast                                  +0.113 ns      +0.113 ns
Setup at the status register's data pin           +1.691 ns      +2.026 ns
``status_step_done`` port, setup at slow          +1.86 ns       +1.81 ns
``status_busy`` port, setup at slow               +1.16 ns       +1.16 ns
================================================  =============  =============

``make LEVEL=1 compare-views`` against release 3.1 found the abstract's pins the same and the
same arcs in all four views. Only ``status_step_done``'s clock-to-output arcs moved, by +0.055
ns at slow and +0.022 ns at fast, since the register's output now also drives the spare
inverter, and ``status_busy``'s by -0.002 ns.

Sign-off, working build
-----------------------

Before the whole run, ``--only`` runs on the working build (same final DEF):

::

   PASS  frozen       9 of 9 items passed, 329 s
           note: logic: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  rtl          7 of 7 items passed, 1284 s
   PASS  crossings    7 of 7 items passed, 136 s
   PASS  slack        42 of 42 items passed, 642 s
   figures: period_ns=7.14 setup_slack_ns=0.33854 hold_slack_ns=0.11744
   PASS  bench        16 of 16 items passed, 232 s
           note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow

The frozen check kept ports, pins, pin order, outline, placement, base layers, clock tree and
logic against release 3.1's final DEF, with the status register as its one logic exception, and
counted 0 cells added, removed, resized or moved and 15 nets rerouted (goal at most 24, stated
in the configuration from the change before the run).

Bench
-----

The copy's bench replaces the pulse check ("never high for two core cycles in a row") with a
level monitor in every run: a rise only for a RESULT, the level held while the host waits, the
fall exactly at the edge where ``status_busy`` rises, 0 at once in a core reset, and the fabric
reset's cases of the specification. Whenever the next packet was offered before the rise, the
high time must be at least 4 fabric plus 4 core periods. The three reset runs keep their six
resets and gain a sweep of resets after a complete RESULT: the host holds ``m_axis_tready`` so
that the RESULT's last beat enters the output FIFO only when it reads, and the reset is asserted
at 15 phases from before that write to after the rise. The fabric-reset run must see all three
outcomes of the specification's table (no rise, one cycle, rise then fall at the abort).

The bench was run by its own script in the project's simulator flow (Verilator, as sign-off
runs it), four runs side by side, and then by sign-off (``--only lock,design,bench,mutants,
coverage`` on the working build, ``build/level/signoff/function``):

===========================  =========  ===========================================
Run                          Wall time  Shortest high time with a waiting packet
===========================  =========  ===========================================
workload                     4.2 s      71.4 ns, 10 cycles
backpressure                 2.4 s      78.5 ns, 11 cycles (one wait)
pivots                       1.1 s      none (one packet at a time)
malformed                    0.5 s      none
limits                       3.8 s      none
packet_during_step           3.4 s      71.4 ns, 10 cycles
reset_core                   6.3 s      78.5 ns, 11 cycles
reset_fabric                 8.0 s      71.4 ns, 10 cycles
reset_both                   8.2 s      78.5 ns, 11 cycles
corners                      1.5 s      none
uncoupled                    0.1 s      none
scan_mode                    1.4 s      none
===========================  =========  ===========================================

The shortest high time is 71.4 ns (10 cycles of 7.14 ns) against the specification's minimum
of 68.6 ns, and the longest with a waiting packet 78.5 ns (86.2 ns at 7.84 ns), within the one
extra period of each clock that the specification allows. The reset runs took 1 to 2 s each
before the sweep. The sweep reached every outcome in every reset run:

==============  ==============================================================
Run             Outcomes of the 15 swept resets
==============  ==============================================================
reset_fabric    5 no rise, 2 high for one cycle, 8 rise then fall at the abort
reset_core      5 cut, 4 whole without a rise, 6 cleared at once
reset_both      9 no rise, 6 cleared at once
==============  ==============================================================

The core-reset sweep found one cycle in which the specification was wrong. A core reset
asserted in the cycle before the last write lets the beat in the FIFO's write stage, which is
link state, land, so the RESULT leaves whole with no CUT beat and no rise. The specification
had said a partly written reply is cut; its Core reset alone section now says that a beat in the
write stage is still written. The bench accepts either outcome in that one cycle and says so.

Release 3.1's RTL fails the new bench in all twelve runs ("fell 1 core cycles after its rise, at
an edge at which status_busy did not rise"). Each hand mutant of the changed line, made in a
throwaway copy of the RTL, fails it:

=============================================  ==============================================
Mutant of the data input                       Runs that fail
=============================================  ==============================================
``~abort &`` dropped                           reset_fabric (rises at the third edge after the
                                               fabric reset falls, and stays high)
``result_done |`` dropped                      all twelve (never rises)
hold term dropped                              all twelve (falls without busy)
hold without the clear                         all twelve (still high when busy rises)
clear on ``~status_busy`` (the register)       all twelve (falls without busy)
``|`` and ``&`` swapped in the hold            all twelve (rises with no RESULT)
set wins over abort                            reset_fabric (the sweep point where the abort
                                               lands at the write edge)
=============================================  ==============================================

Sign-off's mutation check on the copy caught 26 of 30 (bar 85%) and 15 of 20 in the control
draw (bar 70%), with 2 and 1 proved equivalent and 1 and 1 set aside by its rule. Neither draw
holds a mutant of the changed line, so the hand mutants above stand for it. The survivor in
the top level is 13, the unit gates' enable (``~config_store_idle`` stuck at 1), as in release
2.0. Coverage is 98.18% of lines and 96.91% of branches. The twelve runs took 58 s in all in
sign-off's simulator, which notes that over 40 s slows gate-level simulation and mutants.

Whole sign-off and make signoff
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 3f14ddc with the machine to
itself. From an empty build folder it built releases 3.0 and 3.1 and release 3.2's copy, metal
stage, fill and GDS (final DEF df69beb3..., byte for byte the working build's), ran the whole
sign-off on six jobs and then the project's checks. It ended with status 0 after 6,838 s (114
min), with at most 46,229 MiB of memory in use (sampled every 10 s).

::

   PASS  frozen       9 of 9 items passed
   PASS  goals        9 of 9 items passed
   figures: bench_step_cycles=9185 bench_lanes=4 synth_cells=1.4575e+05 power_mw=75.546
            period_ns=7.14 setup_slack_ns=0.33854 hold_slack_ns=0.11744
   SIGNOFF PASS whakatane_ldl_3_2: 30 passed; not applicable: rebuilt, levels, faults, record

The goals held: cells added, removed, moved and resized 0, nets rerouted 15 (at most 24), power
75.546 mW (at most 90), 9,185 cycles a step. Mutants 26 of 30 and 15 of 20, coverage 98.18% of
lines and 96.91% of branches, IR drop 0.071% on VDD and 0.068% on VSS, DRC and LVS clean. The
workload draws 75.55 mW (clock 24.95, sequential 37.85, combinational 11.97, macros 0.78 mW,
leakage 0.049 mW), as release 3.1 to the hundredth of a milliwatt; a workload takes 23,471 nJ.
The rows ``whakatane_ldl_3_2`` went into ``runs/signoff.csv``. ``signoff run signoff/whakatane_ldl_3_2.toml --release -j 6`` on the working build of e0ee224,
with the same final DEF, then passed every check and the record:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whakatane_ldl_3_2: 31 passed; not applicable: rebuilt, levels, faults

It took 4,435 s with at most 43,204 MiB in use. Between 3f14ddc and e0ee224 the patch changed
only the specification's core-reset paragraph and the bench notes, not the RTL or the bench.

The project's checks of the same run all passed:

=================================  ============================================================
Check                              Result
=================================  ============================================================
floorplan and scan                 27 of 27, 62.94%, 321 spare flops off the chains
layout                             router DRC 0 (the metal stage's report), final DRC 0,
                                   router's extracted setup +0.477 ns, hold +0.113 ns
four-state                         348 samples, on the copy's RTL
scan shift at 25 MHz               all 16 chains
correlation                        1.85% average error on 2,000 endpoints (limit 5%)
stage margins                      all held, routed +0.339 ns on sign-off's parasitics (+0.477
                                   ns router's), 0.473 ns below placement's +0.812 ns
hand-off views                     every view read back
view comparison with 3.1           pins the same, same arcs in all four views
idle power                         6.144 mW (bar 12)
spare spacing                      14 of 14, largest 288.4 um; at least 18 flops and 74 gates
                                   within 750 um (3.1: 78 gates)
=================================  ============================================================

The correlation check's own extraction reads the routed WNS as +0.561 ns, against the router's
+0.477 ns and sign-off's +0.339 ns.

Cell library revisions
----------------------

``make library-revision`` timed sign-off's parasitics of each layout with sign-off's copy of the
cell library (0.1.3) and with the kit's (0.1.4), which the flow's stages read (functional mode;
3.1 from its clean-clone sign-off, 3.2 from the record run above):

=========  ========  ==============  =============  ==============  =============
Release    Library   Setup, slow     Hold, slow     Setup, fast     Hold, fast
=========  ========  ==============  =============  ==============  =============
3.1        0.1.3     +0.339          +0.401         +2.498          +0.117
3.1        0.1.4     +0.219          +0.358         +2.446          +0.089
3.2        0.1.3     +0.339          +0.401         +2.498          +0.117
3.2        0.1.4     +0.219          +0.358         +2.445          +0.089
=========  ========  ==============  =============  ==============  =============

The 0.1.3 figures equal sign-off's to the picosecond. On 0.1.4 the worst setup path is the same
(lane 3's FMA tag into the factor sequencer), 0.12 ns slower: every cell type on the worst
paths is slower, most per arc ``nor2_1`` (+9.8 ps), ``nand2_1`` (+8.4 ps) and ``inv_1`` (+6.2 ps).
Fast hold falls to +0.089 ns, below the flow's own 0.10 ns hold margin. Every loaded net was
annotated (1,848 drivers without loads, the spares' open outputs and unused macro outputs, are
not). The flow is not changed in this release.

Antenna trial
-------------

``make antenna-trial`` ran the metal stage once more on a scratch copy of release 3.1 with
three spare buffer pairs on long nets (``eco/antenna_trial.tcl``), routed without the router's
own antenna cure. Without that flag the router had mended both violations it met with metal
bridges ("Inserted 2 jumpers"), and no diode was called, as on release 3.1's trial.

::

   metal routing round 1: 0 router DRC violations, 1 antenna violations
   METAL spare_c08_r08_diode_0 joins net16400_metal_0 for the antenna rule at spare_c08_r08_buf_0/A
   metal routing round 2: 0 router DRC violations, 0 antenna violations
   FAIL  antenna      0 of 1 items passed        (the layout before the diode)
           fail nets: 1 nets break an antenna rule: net16400_metal_0 on Metal5 at
           spare_c08_r08_buf_0/A (ratio 219.34, at most 200.00)
   PASS  antenna      1 of 1 items passed        (the final layout)
   PASS  frozen       7 of 7 items passed        (0 cells added, 22 nets rerouted)

The gate end of the net had 229 um of Metal5 whose driver joined only through TopMetal1. The
trial is not released, and its routing check was not run.

CI
--

``.ci/run`` in a clean clone of e0ee224 with an empty HOME passed in 1,276 s (21.3 min): the
layout job built releases 3.0 and 3.1 to DEFs equal to the signed ones, then release 3.2, whose
routed netlist the equivalence checker proved equal to the copy's RTL; the function job's
mutation check caught 26 of 30 and 15 of 20 on the copy.

Not run or open
---------------

- Release 1.0's mutation row stays a ``tool:`` row. ``--only mutants`` in the released tree
  at sign-off 1.6d caught 25 of 30 again, and the proofs of the five survivors again ended with
  empty logs under the command's 20 s CPU limit.
- The flow's stages still repair against the kit's cell library 0.1.4, which reads the worst
  setup 0.12 ns and fast hold 0.03 ns lower than sign-off's 0.1.3 (table above).
- Neither sign-off draw holds a mutant of the changed line; the seven hand mutants stand for it.
- The bench accepts either outcome for a core reset in the cycle before the last write, its
  exact-edge checks assume no metastable synchronizer, and its twelve runs take 58 s in all.
- A fabric reset asserted in the core cycle before the last write still raises the level for
  one cycle for a RESULT that is flushed (specification, Fabric reset alone).
- The spare-diode path ran only on a scratch copy with the router's own antenna cure turned off,
  and that trial's routing check was not run.
- The whole sign-offs of releases 3.1, 3.0, 2.0, 1.0 and 1.1 were not run again in this release.
