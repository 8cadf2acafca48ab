Release 4.0: the derivative on a 2:3 outline
=============================================

Release 4.0 is the block for the next chip: release 3.2's function at release 3.0's speed grade
(``core_clk`` 7.14 ns), laid out anew on a 2,368.80 x 3,553.20 um die with every port on the west
edge and the keep-out at the southeast corner. The mainline builds it (``make gds``) from its own
block files in ``flow/block_4_0`` and signs it against ``signoff/whakatane_ldl_4_0.toml``. The
plan's section on release 4.0 gives the floorplan and its reasons. This record gives the runs.

The mainline
------------

The change patch of release 3.2 (RTL, interface specification, bench and bench notes) is merged,
so the mainline's bench equals the locked one and ``signoff lock`` passes. Releases 3.0 to 3.2
are rebuilt from the whole tree of ae6f41d. In a clean clone of 34103a7, ``make release-3.0``,
``make release-3.1`` and ``make release-3.2`` each matched its signed final DEF byte for byte:

=======  =========================  =========
Release  Final DEF (sha256)         Time
=======  =========================  =========
3.0      ``2facae22...``            760 s
3.1      ``4570ea09...``            424 s
3.2      ``df69beb3...``            368 s
=======  =========================  =========

Floorplan
---------

The outline is the plan's grid-exact 2:3 die. The floorplan stage reported it as follows (run D,
commit 9365a7f, ``floorplan.log``)::

   FLOORPLAN cells 2576365 um2, scan growth 438504 um2, macros 1900206 um2
   FLOORPLAN die 2368.80 x 3553.20 um, core less keep-out 8208232 um2, expected utilization 61.0%
   FLOORPLAN west column 748.8 um wide, middle region 1073.2 to 2469.6 um (1396.4 um), south band 446.2 um, north band 455.2 um
   SPARES 3432 cells in 143 modules, 131 on core_clk and 12 on fabric_clk

Six rows of two 512x64 macros stand flush with the east edge, the middle region of 1,396.4 um
holds the lanes, the crossbar, ``pivot_unit`` and ``factor_seq`` with no macro in it, and the
195 pins lie on the west edge from y = 1,561.98 to 1,980.30 um, centred on that region. The spare
modules are placed fixed on a 230 um grid before the design. Grid points on a macro, its halo or
the keep-out either moved to the nearest free sites or, with a module already within 115 um,
were left out.

Trial placement
---------------

The trial placement of the first run fixed the outline. Its figures were the same in every run
after it, since no later fix touched the floorplan (run D, ``place.log``):

======================================  ===================================================
Figure                                  Value
======================================  ===================================================
Utilization (plan's measure)            62.6% (cells 3,241,150 um2, macros 1,900,206 um2)
North band                              46.6% of 725,687 um2 of rows
Middle region                           55.5% of 3,292,239 um2 of rows
South band                              47.6% of 682,340 um2 of rows
West column beside the upper rows       53.1% of 676,481 um2 of rows
West column beside the lower rows       53.8% of 726,307 um2 of rows
Nets across the upper factor rows       653, against 3,162 vertical tracks in the west column
Nets across the lower factor rows       700, against the same 3,162
Spare flops off the scan chains         429
Setup, ideal clocks                     +0.869 ns (placement margin 0.60 ns)
======================================  ===================================================

Every band stayed under 70%. Global routing found no overflow after its extra passes (6,195 gcell
edges over the adjusted capacity, which keeps a reserve for the detailed router), and detailed
routing ended with no DRC marker in every run. The layout picture of the placed design is
``doc/layout.png``.

The pivot broadcast and the SRAM reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No path of the pivot broadcast was among the worst at any stage. Its registered stages cross the
middle region without a macro in the way, and the chain keeps its 16 cycles. The SRAM read paths
held +0.80 ns at sign-off in run A with leads of 1.04 to 1.52 ns, against +0.88 ns on the macros'
input paths. The two sides are balanced, so the lead of 1.30 ns stays (see Settings fitted
again).

Runs
----

Each run built the whole flow from synthesis. Sign-off figures are from ``signoff run ... --only
slack,electrical`` on the run's final layout.

===  ==========================================  =========  ==========  =========  ==========  ===========
Run  Change                                      Router     Router      Sign-off   Sign-off    Electrical
                                                 setup,     setup,      setup      hold
                                                 0.1.4      0.1.3
===  ==========================================  =========  ==========  =========  ==========  ===========
A    first 2:3 layout (34103a7)                  +0.278     +0.383      +0.115     +0.017      30 slew pins
C    reset trees, long-wire repeaters            +0.353     +0.508      +0.085     +0.122      25 slew pins
D    extraction with the LEF's via values        +0.360     +0.540      +0.171     +0.135      pass
E    routed repair aims 0.45 ns (router)         +0.456     +0.614      +0.183     +0.135      pass
F    E with a 0.8 ns slew limit in repair        +0.464     +0.597      +0.209     +0.128      1 cap pin
H    E with the spare flops behind clock gates   +0.474     +0.581      +0.147     +0.136      pass
     (9d5969c, the signed layout)
I    H with a setup round after the global       +0.465     +0.609      +0.234     +0.114      not run
     route's reroute (trial, not signed)
===  ==========================================  =========  ==========  =========  ==========  ===========

Run B put long-wire repeaters into every design repair and let design repair take the weakest
buffer for them. Placement then read +0.098 ns, on a scan output path through two
``sg13g2_buf_1`` of 0.7 and 0.9 ns, and the run was stopped at routing.

Run A
~~~~~

Sign-off failed electrical on 30 pins at up to 2.99 ns of slew (limit 2.507 ns) and on SRAM data
inputs at the typical and fast corners. The worst setup path came from ``u_factor_bank_1``'s read
register in the north band into lane 1's accumulators, and lost 2.2 ns in one gate behind a
4.3 mm net (``net56968``, Metal5 and Metal4) driven by a single inverter. Shift-mode hold read
+0.017 ns from ``core_rst_n`` to the clear pin of ``u_core_reset_sync.stages[0]``, a removal check
that the functional constraints leave out and so no stage repaired. The recovery paths from the
core reset synchronizer ran through a chain of 40 buffers (3.2 to 9.1 ns) that design repair had
built.

Run C
~~~~~

The reset nets behind each synchronizer's bypass mux now get a tree by location in the placement
stage: the buffers of synthesis come out, the loads go in groups of at most eight under a buffer
at their centre, and the buffers are grouped again up to the mux (``RESET TREE _019403_ ...: 4817
loads, 876 buffers of synthesis out, 1170 buffers in 4 levels``). Long wires get repeaters ahead
of timing repair, with ``sg13g2_buf_1`` kept out. Hold repair and the counts also time the reset
ports' removal as shift mode does (``flow/test_mode.tcl``). The clock tree stage then left setup
at +0.625 ns, up from +0.276 ns.

The routed slack rose, but sign-off's fell, and electrical still failed on 25 pins. On
``net44913`` the router's extraction read 0.734 pF of wire and 1.70 ns of slew at
``_212901_/B1``, sign-off's 0.800 pF and 3.09 ns. The capacitance agreed. The resistance did not:
the stages call the wire estimates, which set the platform's fitted via resistance of 2 ohm a cut
on the technology, and the router's extraction then read that value too, where the technology
LEF and sign-off give 20 ohm. With the LEF's values the router's extraction read 2.79 ns on the
same net.

Run D
~~~~~

Each stage that extracts now puts the LEF's via values back first (``apply_extraction_vias``).
Electrical passed, and setup at sign-off rose to +0.171 ns. The gap between the router's figure
and sign-off's stayed 0.37 ns. The worst paths ran weak drivers into millimetres of wire between
the north band and the middle region (``u_assembly.t_word[0]`` to the crossbar, through an
``inv_1`` into 132 fF and a ``nand3_1`` into 100 fF at 1.36 ns of slew), where sign-off's slow
corner, about a tenth above the router's RC, slows them most. With the kit's cell library
(0.1.4) sign-off's parasitics gave -0.013 ns (``make library-revision``), and placement's +0.869 ns
less its 0.60 ns margin asked for +0.269 ns.

Run E
~~~~~

The set-up's detailed-route margin is now 0.45 ns, so the repair on extracted wires aims at
0.45 ns on the router's extraction, where the 0.37 ns gap of run D would leave the 0.269 ns that
placement asks for at sign-off. The router read +0.456 ns, sign-off +0.183 ns. The worst two
paths at sign-off lost 0.52 and 0.43 ns against the router: ``cfg_data_q[45]`` into
``u_const_bank_1``'s data input through eight weak stages at 0.5 to 1.4 ns of slew, and
``u_factor_bank_6``'s read register to ``u_assembly.nonfinite`` across the die.

Run F
~~~~~

The clock tree and routing stages held every net under 0.8 ns of slew (Liberty allows 2.5 ns),
which on run E's routed layout were 8,249 pins. Sign-off read +0.209 ns of setup and +0.128 ns
of hold, and failed electrical on one net: ``max_length45327`` (``sg13g2_buf_2``) drove 648 fF
(limit 600) on a net that crosses the upper factor rows. The router read 579 fF there, inside
Liberty's limit but over its own 15% margin; its repair on extracted wires had ended short of
its target with every round spent on the new slew limit. The ECO stage, which took the slew
limit too at first, made setup worse in three rounds (82 ends failing). The tree stage left
+0.527 ns, under its 0.60 ns margin, where run E's had +0.625 ns.

The gain at sign-off was 0.026 ns against one more stage-margin miss and an electrical failure,
so the slew limit was taken back, and the release is run E's flow. Run G (the limit at the tree
and global route only) was stopped for lack of time.

Run H
~~~~~

The first signed layout (run E's flow, 0159076) read 12.565 mW on the idle bench against the
12 mW bar: the 429 spare flops hung on the clock ports' nets, so the tree ran ungated branches
to all 143 modules and they toggled at idle. The placement stage now moves each module's flops
to the gated clock net of the nearest register of the module's own clock
(``SPARE CLOCKS 429 flops of 143 modules behind 111 clock gates, farthest register 643.7 um
away; modules core_clk 131, fabric_clk 12``). The four modules farthest from such a register
(412 to 644 um) are fabric-clock modules east of the stream units, which keep the floorplan's
domain so that the fabric clock keeps spare flops across the west column.

A first try made the move right after the first placement. The fixed spares then pulled the
registers of their gated nets toward them in timing-driven placement, and placement read
+0.465 ns against +0.869 ns. Made after the last
placement instead, the placed design is run E's with ideal clocks (+0.869 ns), and the tree
builds the spare flops as leaves of the gated nets. A further try that gave each module the
clock of its nearest gated register of either domain left only 3 modules on ``fabric_clk``
(9 flops, under the 14 registers that two fixes of release 1.1's size need) and was not kept.

On the routed layout the idle bench read 6.386 mW (clock tree 4.74 mW, registers 1.62 mW), and
sign-off's workload power fell from 86.45 to 79.23 mW, since the spare flops' leaves now stop
with their gates during the workload too. Setup at sign-off is +0.147 ns, 0.036 ns under run E,
with the router's extraction 0.018 ns above it: the gap between the two grew to 0.327 ns. The
main build and the clean clone of 9d5969c wrote the same final DEF (``5df2c30e...``).

Stage margins
~~~~~~~~~~~~~

``make correlation`` in the record run of 9d5969c (run H) judged the stages on sign-off's
parasitics::

   MARGINS routed WNS 0.474 ns on the router's extraction (final.log), 0.147 ns on sign-off's parasitics, judged on 0.147 ns
   stage                WNS  margin  held    drop within
   placement          0.869    0.60   yes   0.722     NO
   clock_tree         0.679    0.60   yes   0.532    yes
   global_route      -0.657    0.05    NO  -0.804    yes
   detailed_route     0.474    0.45   yes   0.327    yes

On run F (the same placement as runs E and H) the same check read a drop of 0.660 ns from
placement, the tree under its margin (+0.527 ns) and global route at -0.745 ns; on the first
signed layout (run E) a drop of 0.686 ns and global route at -0.237 ns.

Two misses stay: the routed slack at sign-off lies more than 0.60 ns below the placement
estimate, and global routing ends under its own 0.05 ns (its estimate reads 0.6 to 1.1 ns below
the extracted figure on this outline, on nets that pass the factor rows). In run H the global
route stage's setup repair ended 0.078 ns short of its 0.319 ns aim on its own estimate; the
hold repairs that follow (about 1,300 buffers), legalization and the incremental global route then
left -0.657 ns.

A trial (run I, in a build of its own, not signed and not in the flow) added one setup round
after that reroute: ``global_route -start_incremental``, ``repair_timing -setup`` at the same
aim, legalization and ``global_route -end_incremental``. Global route then ended at -0.068 ns
(one endpoint), the router's extraction read +0.465 ns and hold +0.100 ns fast, and
``signoff run --only parasitics,slack`` on its final layout read setup +0.234 ns and hold
+0.114 ns. Against placement's +0.869 ns that is a drop of 0.635 ns: both margins come within
0.12 ns of their limits but still miss, so the round alone does not close the item, and it
needs a whole sign-off before it can enter the flow. They are listed in ``signoff/pending`` as ``stage_margins_4_0``. What limits
them is the floorplan's split of the logic into bands on both sides of the factor rows, with
nets between them that the placer times as straight wires, and weak drivers on those wires that
sign-off's slow corner reads slower than the router's extraction. The placement estimate
against extraction stays within the correlation target (4.13% on the 2,000 worst paths, limit
5%; 3.14% on run E).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 9d5969c (run H's flow), at the
default of six jobs, from an empty build folder. It built release 4.0 and, beside it, release
3.2 from its tree (its final DEF matched df69beb3...), ran the whole sign-off and then the
project's checks. It took 7,835 s (130.6 min) with at most 45,105 MiB of the machine's 48 GiB
in use, so six jobs fit and stay the count; the machine was its own until the project's
checks, and CI of the next commit ran beside their last 13 minutes. The final DEF
(``5df2c30e...``) equals that of the main build of the same commit.

Sign-off gave ``SIGNOFF PASS whakatane_ldl_4_0: 30 passed`` (rebuilt, levels, faults and record
not applicable), and wrote the rows ``whakatane_ldl_4_0`` into ``runs/signoff.csv``:

==================================  ==============================================
Figure (sign-off)                   Value
==================================  ==============================================
Setup, func, slow                   +0.147 ns at 7.14 ns (typical +1.639, fast +2.173)
Hold, func                          +0.136 ns fast, +0.354 ns slow
Shift at 25 MHz                     setup +22.969 ns, hold +0.136 ns
Clock latency, skew, port skew      2.702 ns, 0.491 ns, 0.250 ns; clock slew 78 ps
Power on the workload               79.23 mW (clock 27.55 mW), 24,615 nJ a workload
Static IR drop                      1.124 mV (0.094%)
Step, bench                         9,185 cycles, 12 of 12 runs, 98.18% lines, 96.91% branches
Mutants                             26 of 30, control 15 of 20
Cells                               145,747 synthesized, 196,096 placed
Die                                 2,368.80 x 3,553.20 um, 8,416,820 um2 (goal 8,784,600)
Frozen                              ports kept against release 3.2
==================================  ==============================================

The project's checks of the same run:

==================================  ========================================================  =======
Check                               Result                                                    Verdict
==================================  ========================================================  =======
Floorplan and scan                  32 of 32: 2:3 exact, 62.64% at placement, 195 pins on     pass
                                    the west edge, keep-out empty below TopMetal1, 429 spare
                                    flops off the chains
Layout (router's extraction)        setup +0.474, hold +0.122 ns, no DRC marker               pass
Four-state after reset              348 samples                                               pass
Scan shift                          16 chains at 25 MHz                                       pass
Correlation, 2,000 paths            4.13% (limit 5%)                                          pass
Stage margins                       placement drop 0.722 ns (limit 0.60), global route        miss
                                    -0.657 ns (margin 0.05)
Cell library revisions              8 of 8: func slow +0.147 ns (0.1.3) and +0.056 ns         pass
                                    (0.1.4), fast hold +0.136 and +0.108 ns
Hand-off views and read-back        11 of 11 read back, abstract with 195 pins on the west    pass
                                    edge, blocked outside the keep-out
View comparison with 3.2            same ports, every arc, 4 scan_en arcs added in each       pass
                                    shift view, every port within budget
Idle power                          6.386 mW (bar 12 mW)                                      pass
Spare spacing                       14 of 14, largest 253.7 um (limit 300)                    pass
==================================  ========================================================  =======

The make target failed on the stage margins, which ``signoff/pending`` lists
(``stage_margins_4_0``). ``signoff run signoff/whakatane_ldl_4_0.toml --release -j 6`` on the
same build then gave ``SIGNOFF PASS whakatane_ldl_4_0: 31 passed`` with the record 18 of 18, in 4,249 s
(at most 46,441 MiB in use).

The first signed layout (0159076, run E's flow) passed the same sign-off with 30 checks (setup
+0.183 ns, hold +0.135 ns, 86.45 mW, IR 0.100%) in a ``make signoff`` of 5,678 s at
44,752 MiB, and ``--release`` with 31 checks and the record 18 of 18; the project's checks then
missed the stage margins and idle power (12.565 mW). Its rows were replaced by run H's.

Idle power
~~~~~~~~~~

Run H, on the routed layout (``make idle-power`` in the record run)::

   group                mW   share
   clock tree       4.7423   74.3%
   registers        1.6198   25.4%
   SRAM             0.0050    0.1%
   logic            0.0189    0.3%
   total            6.3860

Release 3.2 read 6.14 mW and the first signed 4.0 layout 12.565 mW (clock tree 8.45 mW,
registers 4.09 mW), whose spare flops hung on the clock ports' nets. Run H's spare flops sit
behind the clock gates of their neighbours, as release 3.1's did (309 of 321 there, all 429 here).

Settings fitted again
---------------------

- Clock wire shares from the first 2:3 route (``scripts/clock_wire_share.py`` on run A's final
  DEF, 1,356 mm of clock wire): Metal2 9.6%, Metal3 9.9%, Metal4 29.6%, Metal5 48.2%,
  TopMetal1 2.8% (3:2 layout: 12.8, 12.9, 33.6, 39.0 and 1.7%).
- SRAM clock lead: kept at 1.30 ns. On run A the shortest leads (1.04 to 1.18 ns) left the read
  paths +0.80 ns and the macros' input paths +0.88 ns at sign-off; on the signed layout the
  leads lie between 1.16 and 1.44 ns.
- Detailed-route margin: 0.45 ns (was 0.10 ns), from the router-to-sign-off gap of run D.

Spares
------

The spare map (``doc/spare_map.tsv``) is generated from the signed layout: 2,574 spares (the
module cells less the ties) in 143 modules, 131 modules and 393 flops on ``core_clk``, 12 and 36
on ``fabric_clk``, each flop with its clock and the clock gate it hangs behind (111 gates).
Every type lies within 253.7 um of every logic cell, with at least 15 spare flops and 65 spare
gates within 750 um of any cell.

Not run
-------

The earlier releases' whole sign-offs; run G (the slew limit at the tree and global route
only). Release 1.0's mutation row was tried again with sign-off 1.6d (``--only mutants`` in the
released tree, 527 s): 25 of 30, the same five proofs ending empty (``runs/mutants_proofs.rst``).
