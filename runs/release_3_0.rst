Release 3.0
===========

Release 3.0 is the 140 MHz speed grade: the RTL, bench, outline, keep-out, pins and pin order of
release 2.0, with ``core_clk`` at 7.14 ns at the slow corner with 5% OCV and 0.24 ns of
uncertainty. It is signed off: ``signoff run signoff/whakatane_ldl_3_0.toml --release -j 6``
gave SIGNOFF PASS with 31 checks passed and the record 18 of 18. A step of the reference problem
still takes 9,185 cycles, 65.6 us instead of 72.0 us, and the workload draws 74.61 mW at the
typical corner against the goal of 90 mW.

Build
-----

The RTL is that of release 2.0, frozen at commit 747be51 (plan, Speed grade). The signed layout
was built by ``make gds`` in this build folder on the files of commit 0e5ef89, from the tree
stage on, after a whole rebuild from 5c5a1a2 whose final DEF equalled the trial worktree's byte
for byte. Its final DEF's SHA-256 begins 2facae22. The trial layouts that led to it are in the
run record *Layouts of release 3.0 at 7.14 ns*. Release 2.0's final layout, the start of the
frozen check, was rebuilt by ``make release-2.0``, whose DEF check passed.

Verdicts
--------

The whole sign-off with the machine to itself, ``signoff run signoff/whakatane_ldl_3_0.toml
--record -j 6`` (57 minutes), gave SIGNOFF PASS with 30 checks passed and wrote the 16 figures of
``whakatane_ldl_3_0`` to ``runs/signoff.csv``::

   PASS  slack        42 of 42 items passed, 916 s
   PASS  frozen       4 of 4 items passed, 1021 s
   PASS  clocks       16 of 16 items passed, 1481 s
   PASS  power        4 of 4 items passed, 1657 s
   PASS  mutants      2 of 2 items passed, 3289 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_step_cycles=9185 synth_cells=1.4547e+05 power_mw=74.609 period_ns=7.14
   setup_slack_ns=0.025783 hold_slack_ns=0.11539 step_cycle_margin=10415
   SIGNOFF PASS whakatane_ldl_3_0: 30 passed; not applicable: rebuilt, levels, faults, record

The release run (62 minutes, beside the project's checks below) then gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whakatane_ldl_3_0: 31 passed; not applicable: rebuilt, levels, faults

The frozen check kept ports, pins, pin order and outline of release 2.0 with 0 changes each. It
counts 33,410 cells added, 31,135 removed, 91,332 resized, 150,732 moved and 207,055 nets rerouted,
since this is a new synthesis and layout. The mutation check caught 26 of 30 (2 proved
equivalent, 1 set aside) and 15 of 20 (1 proved equivalent, 1 set aside), the same draws as
release 2.0's on the same RTL.

The project's checks ran on the same build (``make -k check-floorplan check-layout four-state
scan-shift correlation handoff compare-views idle-power``). Floorplan and scan passed 25 of 25
at 62.4% utilization before the tree, the layout check passed with router DRC 0, four-state
passed (348 samples), all 16 chains shifted at 25 MHz, correlation read 1.74% against 5%, every
stage held its margin on the router's extraction (but not on sign-off's, see below), and idle
power read 6.03 mW against the bar of 12 mW. The hand-off check first stopped on the functional
views: it read the clock period from the constraints' text, where the period is now a variable.
It now takes that period from design.json (commit 90ac85c, shown rejecting a 7.14 ns view
against a 7.84 ns period), and ``make handoff compare-views`` then passed.

::

   stage                WNS  margin  held    drop within
   placement          0.812    0.60   yes   0.516    yes
   clock_tree         0.717    0.60   yes   0.421    yes
   global_route       0.219    0.05   yes  -0.077    yes
   detailed_route     0.296    0.10   yes   0.000    yes

The stage-margin target was met only on the router's extraction. The table judges the drop to
the routed slack of the final stage's log (+0.296 ns), so placement's +0.812 ns falls by 0.516
ns, within its 0.60 ns margin. Sign-off (run ``whakatane_ldl_3_0``) times the same layout on its
own extraction at +0.026 ns, a drop of 0.786 ns from placement, so the target was missed. The
check did not read sign-off's parasitics at the time. It does now, and fails on this layout (run
record *Wire estimate correlation and stage margins*, section Routed slack on sign-off's
parasitics).

Slack by class
--------------

Sign-off's setup at slow in ``func`` (``scripts/timing_classes.py`` on the endpoint tables),
before on release 2.0's layout at 7.14 ns (run record *Release 2.0's layout at 7.14 ns*) and
after on this layout.

=========================  ===========  ===========  ============
Class                      2.0 at 7.14  3.0          3.0 hold fast
=========================  ===========  ===========  ============
Stream ports               +3.372       +3.018       +0.162
Status ports               +2.043       +1.381       +0.273
Scan ports (func)          +1.316       +1.076       +0.229
Reset ports                +5.590       +5.889
SRAM reads                 +0.250       +0.717       +1.034
SRAM inputs                +1.739       +1.607       +0.229
Out of ``dout`` registers  +0.202       +0.885       +0.143
Unit enable                +5.886       +5.916       +0.171
Gate enables, level 1      +1.911       +1.428       +0.263
Gate enables, level 2      -0.313       +0.026       +0.332
Reciprocal, pivot chain    +0.212       +0.655       +0.143
Lane operand muxes         +0.099       +0.707       +0.150
FMA stages                 +0.427       +0.926       +0.135
Crossbar                   -0.083       +0.690       +0.143
Other logic                -0.159       +0.347       +0.115
All                        -0.313       +0.026       +0.115
=========================  ===========  ===========  ============

Hold at slow is +0.396 ns, with the SRAM inputs at +0.619 ns against +0.347 on release 2.0: the
larger lead adds to their hold slack, as the plan expects. Shift mode keeps +23.19 ns of setup
and +0.115 ns of hold.

One endpoint stands apart. The worst path, a level-2 gate enable into lane 3's read gate, keeps
+0.026 ns; the next endpoint keeps +0.347 ns. The gate is clocked seven levels down at 1.65 ns
and its launching register twelve levels down at 2.96 ns, so the path loses 1.30 ns of skew less
0.17 of CRPR, with 5.63 ns of data. The router's extraction read the layout at +0.296 ns, and
the router's timer on sign-off's parasitics reads this path at -0.099 ns, so the 0.10 ns route
margin did not carry the gap to sign-off on this path. The verdict is sign-off's.

Clock tree
----------

==========================================  ======================  ======================
Figure                                      Release 2.0             Release 3.0
==========================================  ======================  ======================
Clock buffers (tree, lead and tap buffers)  6,192                   6,099 (14 lead, 14 tap)
Register clock arrival, slow                2.793 to 3.464 ns       2.449 to 3.036 ns
Register clock arrival, fast                1.126 to 1.354 ns       1.049 to 1.238 ns
Clock skew, port skew, clock slew           0.671, 0.174 ns, 95 ps  0.587, 0.330 ns, 74 ps
SRAM clock lead (aimed at)                  0.60 ns                 1.30 ns
==========================================  ======================  ======================

The clock figures of the third row are sign-off's (``clocks``). Worst paths run through 11 to 14
clock levels to a register, 3 to 7 to a gate and 5 to an SRAM. The lead per macro, as the tree
stage measured it on late arrivals against the first read register:

=============================  ========  =============================  ========
Macro                          Lead, ns  Macro                          Lead, ns
=============================  ========  =============================  ========
``u_const_bank_0``             1.492     ``u_factor_bank_5``            1.375
``u_const_bank_1``             1.469     ``u_factor_bank_6``            1.455
``u_factor_bank_0``            1.483     ``u_factor_bank_7``            1.421
``u_factor_bank_1``            1.355     ``u_index_bank``               1.331
``u_factor_bank_2``            1.431     ``u_rhs_bank``                 1.414
``u_factor_bank_3``            1.389     ``u_sched_bank``               1.748
``u_factor_bank_4``            1.522     ``u_sol_bank``                 1.826
=============================  ========  =============================  ========

Register clock arrival (capture delay) by group at slow, from sign-off's sink table:

==========================  =========  ===============  ===============
Group                       Registers  Release 2.0      Release 3.0
==========================  =========  ===============  ===============
Lane 0                      5,478      2.829 to 3.039   2.449 to 2.685
Lane 1                      5,478      2.889 to 3.086   2.550 to 2.789
Lane 2                      5,479      2.846 to 3.081   2.786 to 3.036
Lane 3                      5,479      2.857 to 3.075   2.462 to 2.809
``u_assembly``              1,799      2.826 to 3.061   2.621 to 2.741
``u_stream_tx``             1,327      2.836 to 3.058   2.617 to 2.949
``u_operand_xbar``          840        2.995 to 3.143   2.666 to 2.825
SRAM read registers         813        2.793 to 3.464   2.541 to 2.926
``u_pivot_unit``            653        2.834 to 3.034   2.589 to 2.698
``u_factor_seq``            537        2.955 to 3.116   2.613 to 2.730
``u_config_store``          489        2.921 to 3.013   2.711 to 2.779
``u_solve_seq``             310        2.973 to 3.065   2.801 to 2.946
==========================  =========  ===============  ===============

Power, energy, area
-------------------

=========================================  ==========================  ==========================
Figure                                     Release 2.0 (127.5 MHz)     Release 3.0 (140 MHz)
=========================================  ==========================  ==========================
Power on the workload, typical corner      67.06 mW                    74.61 mW
Clock, sequential, combinational, macros   21.53, 34.09, 10.72 mW      24.54, 37.32, 11.96, 0.78
Workload energy (run time)                 22,806 nJ (340.07 us)       23,180 nJ (310.69 us)
Idle power (project's bench, routed)       4.99 mW at 7.84 ns          6.03 mW at 7.14 ns
IR drop, VDD and VSS                       0.059%, 0.083%              0.070%, 0.068%
Cells synthesized, placed                  144,495, 182,909            145,474, 185,171
Cell area                                  3.345 mm2                   3.373 mm2
Utilization before the tree                62.1%                       62.4%
=========================================  ==========================  ==========================

Power rises by 11% for a 10% faster clock. The energy of a workload rises by 1.6%, from the
larger cells that the shorter period needs. Idle power rises with the clock rate and the tree.

Not done or open
----------------

- Sign-off's setup slack is +0.026 ns on one path (see Slack by class). No ECO was run on it.
- The mutation check's survivors are release 2.0's, argued in the run record *Surviving mutants
  of release 2.0*; the RTL did not change, so no new argument was needed.
- ``make signoff`` was not run as a whole; the release's sign-off, release 2.0's frozen check
  from its own tree and the project's checks were run one by one as described above.
