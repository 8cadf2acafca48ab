Release 3.1
===========

Release 3.1 is release 3.0 with spare cells in its base layers and its setup margin restored,
both by an ECO on 3.0's routed database (plan, Spare cells). The RTL (747be51), bench, pins, pin
order, outline, keep-out, clocks and limits are 3.0's, and every 3.0 cell keeps its place, size
and connections. It is signed off: ``signoff run
signoff/whakatane_ldl_3_1.toml --release -j 6`` gave SIGNOFF PASS with 31 checks passed and the
record 18 of 18.

Build
-----

``make SPARES=1 gds`` builds release 3.0 in ``build/pnr`` and then the two ECO stages and the
usual routed repair, fill and GDS in ``build/spare``, on the files of commit 3318fd5. A clean
clone of that commit built release 3.0's final DEF byte for byte (2facae22...) and release 3.1's
final DEF with SHA-256 4570ea09..., the same as the working build. ``make release-3.0`` checks
3.0's DEF against its signed hash.

Spares
------

The spare stage put 107 modules on the 15 x 10 grid. The other 43 points lie on macros, their
halos or the keep-out. Each cell took sites that fillers held (4,458 fillers removed), and the
fill stage put 1,508 fillers into what was left over.

====================  =====  ====================  =====
Cell                  Count  Cell                  Count
====================  =====  ====================  =====
``sdfrbpq_1``         321    ``inv_1``             214
``nand2_1``           214    ``inv_4``             107
``nor2_1``            214    ``buf_2``             107
``a21oi_1``           107    ``buf_8``             107
``o21ai_1``           107    ``antennanp``         214
``xor2_1``            107    ``tiehi``             107
``mux2_1``            107    ``tielo``             535
clock leaf ``buf_4``  107    clock feed ``buf_8``  18
====================  =====  ====================  =====

That is 2,693 cells, 1,926 of them spares by their connections (the rest are ties and clock
buffers). The map of every spare with its place and clock is ``doc/spare_map.tsv``
(``make spare-map``).

``make SPARES=1 spare-spacing`` on the final DEF, over 175,346 logic cells:

::

   type                 spares largest_um   p95_um
   sg13g2_sdfrbpq_1        321      261.8    181.0
   sg13g2_nand2_1          214      275.5    190.3
   sg13g2_xor2_1           107      288.4    197.3
   sg13g2_buf_8            107      278.2    197.1
   sg13g2_antennanp        214      268.5    188.0
   room within 750 um: at least 18 spare flops (needed 14) ... PASS
   room within 750 um: at least 78 spare gates (needed 60) ... PASS
   14 passed, 0 failed

Every type is within 288.4 um of every logic cell against the plan's 300 um, and the 95th
percentile is 181 to 198 um. The farthest cells are SRAM read registers in the strips at the
macros' pin edges and cells along the die's south edge.

``make SPARES=1 check-floorplan`` counts 3.0's placed cells (3,176,548 um2) and the 2,699 cells
that the ECO lists as added (42,666 um2) over the same core less the keep-out: 62.94% against
the window of 60.5 to 63.5%, with 27 of 27 items passing and 321 spare flops found by their
connections and left off the chains.

Clocks
------

Each module's three flops hang on a leaf ``buf_4`` in the module. Its input joins the nearest net
that feeds leaf buffers, is driven by a ``buf_8`` or ``buf_16``, has room below eight loads and is
not on one side only of a hold path within 0.15 ns or a setup path within 0.45 ns (3,196 nets left
out, 269 usable). 90 parent nets gained a load. 18 modules lay more than 100 um from their parent
and take a feed ``buf_8`` beside the parent's nearest load. Of the 321 flops, 315 are on
``core_clk`` and 6 on ``fabric_clk``. Twelve (four modules) are on free-running branches and the
rest behind the clock gate of the registers around them, which the map's gate column names. A
first try that hung the modules on the free-running trees
alone found only 80 usable nets, up to 1.6 mm from a module, and fast hold on the router's
extraction fell from +0.112 to +0.024 ns. Sign-off's clock checks pass with the spares: clock slew 74 ps
(limit 150), port skew 0.21 ns at slow in ``func`` (limit 0.5), and the frozen check's clock
tree kind passes with the 446 changes that the spare modules make (321 flops, 107 leaf buffers
and 18 feeds).

Setup margin
------------

Release 3.0's worst path, lane 3's read-gate enable from ``pv_slot[1]``, ran through three weak
drivers on long wires: the register's Q into 355 fF (1.15 ns), an AND into 205 fF (0.70 ns) and
a NAND into 227 fF (0.86 ns). Its gate is clocked 1.25 ns before the register, because the
register sits behind the lane gate, the pivot gate and two more tree levels. The margin stage put
a buffer beside each driver for its far loads (``flow/block/margin_splits.tcl``). Sign-off then
read the flags gate's enable in the same lane at +0.310 ns (run ``spares_try3``), with a NOR and
a NAND at 1.6 and 2.0 ns of slew into 124 and 371 fF, and three more buffers went there.

The first full build broke the slew limit at ``u_const_bank_0/A_DIN[33]`` (0.483 ns against 0.38
at fast): the incremental global route had rerouted nets around congestion, and that 768 um net
came back 1,966 um long. The ECO stages now route their nets as if global capacity had no
limit, which leaves the neighbours alone, and sign-off's electrical check passes.

Sign-off's setup at slow and hold at fast in ``func`` by class (``scripts/timing_classes.py`` on
the endpoint tables):

=========================  ===========  ===========  ===========  ===========
Class                      3.0 setup    3.1 setup    3.0 hold     3.1 hold
=========================  ===========  ===========  ===========  ===========
Stream ports               +3.018       +3.017       +0.162       +0.163
Status ports               +1.381       +1.373       +0.273       +0.272
SRAM reads                 +0.717       +0.716       +1.034       +1.034
SRAM inputs                +1.607       +1.605       +0.229       +0.229
Out of ``dout`` registers  +0.885       +0.860       +0.143       +0.143
Gate enables, level 1      +1.428       +1.426       +0.263       +0.258
Gate enables, level 2      +0.026       +0.465       +0.332       +0.332
Reciprocal, pivot chain    +0.655       +0.618       +0.143       +0.143
Lane operand muxes         +0.707       +0.706       +0.150       +0.156
FMA stages                 +0.926       +0.929       +0.135       +0.135
Crossbar                   +0.690       +0.672       +0.143       +0.144
Other logic                +0.347       +0.339       +0.115       +0.117
All                        +0.026       +0.339       +0.115       +0.117
=========================  ===========  ===========  ===========  ===========

The worst path is now lane 3's FMA tag into the factor sequencer's ``pv[8]`` (+0.339 ns, 3.0's
next endpoint at +0.347 ns), 0.127 ns above the +0.212 ns floor. Fast hold is +0.117 ns against
3.0's +0.115 ns. No exception, period, uncertainty or derate changed.

Stage margins
-------------

``make SPARES=1 correlation`` takes the stage logs of release 3.0 up to routing and release
3.1's final log, and the routed figure both from the router's extraction and from sign-off's
parasitics of the recorded run (the SPEF's report names this DEF's hash), timed with sign-off's
copy of the cell library. It ran on the working build with the SPEF of the clean clone's run,
since both DEFs are 4570ea09... On release 3.0 the same record fails (run record *Wire estimate
correlation and stage margins*).

======================  ======  ==========================  ==========================
Stage                   Margin  Drop to routed, 3.0         Drop to routed, 3.1
======================  ======  ==========================  ==========================
Placement (+0.812)      0.60    0.516 router, 0.786 sign-off 0.335 router, 0.473 sign-off
Tree (+0.717)           0.60    0.421, 0.691                0.240, 0.378
Global route (+0.219)   0.05    -0.077, 0.193               -0.258, -0.120
Routed (+0.296 in 3.0)  0.10    0.000, 0.270                -0.181, -0.043
======================  ======  ==========================  ==========================

Routed slack on 3.1 is +0.477 ns on the router's extraction and +0.339 ns on sign-off's, judged on
the lower, and every stage holds its margin (``MARGINS PASS (0 misses)``). The router's gap is
0.138 ns here, against 0.27 ns on 3.0's worst path. The correlation of the placement estimate
with extraction reads 1.85% against 5%. 1,852 drivers go without parasitics, all with no load:
the unused SRAM outputs and the spares' open outputs. The record and the hand-off check first
stopped on those open outputs, which have no net (``object 'NULL' not found``, and a type error
in the read-back of the SPEF), and now count them as drivers without loads.

Verdicts
--------

The whole sign-off with the machine to itself, in a clean clone of commit 3318fd5 (with the frozen
exception of a2d22a3), ``signoff run signoff/whakatane_ldl_3_1.toml --record -j 6`` (63 minutes,
peak 45.4 GiB in use), gave SIGNOFF PASS with 30 checks and wrote the 16 figures of
``whakatane_ldl_3_1`` to ``runs/signoff.csv``::

   PASS  slack        42 of 42 items passed, 886 s
   PASS  frozen       8 of 8 items passed, 995 s
   PASS  clocks       16 of 16 items passed, 1471 s
   PASS  power        4 of 4 items passed, 1719 s
   figures: power_mw=75.545 period_ns=7.14 setup_slack_ns=0.33857 hold_slack_ns=0.11744
   SIGNOFF PASS whakatane_ldl_3_1: 30 passed; not applicable: rebuilt, levels, faults, record

The release run on the same build (69 minutes) then gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whakatane_ldl_3_1: 31 passed; not applicable: rebuilt, levels, faults

A first record run stopped, since the frozen check's exception ``margin_*`` matched no change
(buffers that move no cell are allowed by the logic kind); the exception now names the spares
alone. The frozen check kept ports, pins, pin order, outline, placement, logic and clock tree
with 2,378 cells added, 0 removed, resized or moved, and 1,869 nets rerouted (the parent clock
nets, the changed nets, and neighbours that the detailed router moved).

The ECO's lists name 2,699 added cells (2,693 spares and 6 margin buffers), and the frozen
check counts 2,378. The 321 it leaves out are exactly the spare flops. The check's own notes
account for them: "logic: frozen.except allows 321 changes" (one new register for each spare
flop, which the logic kind reports as a change and the ``spare_*`` exception allows) and
"clock_tree: frozen.except allows 446 changes" (the 321 flops, their 107 leaf buffers and the 18
feeds). The figures fit the reading that new registers are counted there and not in
``cells_added``: 2,699 less the 321 flops is 2,378, the 2,372 spare gates, buffers, ties and
diodes and the 6 margin buffers. The command's documentation does not say so, and no run
separated the two. The mutation check
caught 26 of 30 and 15 of 20, as on 3.0's RTL. The workload draws 75.54 mW at the typical corner
(3.0: 74.61 mW): clock 24.95, sequential 37.85, combinational 11.97, macros 0.78 mW, leakage
0.049 mW; a workload takes 23,471 nJ. IR drop is 0.071% on VDD and 0.068% on VSS.

The project's checks in the same clean clone (``make SPARES=1 signoff-layout``): floorplan and
scan 27 of 27 at 62.94%, with 321 spare flops known by their connections and left off the
chains; layout check with router DRC 0 and the router's extracted WNS +0.477 ns; four-state
(348 samples); scan shift of all 16 chains at 25 MHz (30,531 scan flops, 321 of them spares);
spare spacing 14 of 14. Correlation, the hand-off views and idle power stopped on the spares'
open pins (below). After the fixes they passed on the working build of the same DEF: stage
margins and correlation as above, ``make SPARES=1 handoff``, ``make SPARES=1 compare-views``
(the abstract's pins the same, the same set of timing arcs in all four views, the largest change
the functional view's minimum period of ``core_clk``, 0.21 ns shorter at slow, and the others
within 0.03 ns), and ``make SPARES=1 idle-power`` at 6.144 mW against the bar of 12 mW (3.0: 6.03
mW). The idle check's activity file had carried an empty entry for each unconnected spare diode,
which the power engine read as a syntax error.

Metal-only trial
----------------

``make metal-eco-trial`` ran ``flow/metal_eco.tcl`` on release 3.1's ``6_final.odb`` in
``build/metal`` with ``eco/metal_trial.tcl``: a spare ``buf_8`` near the driver of ``net14476``
(an inverter at the west edge) and a spare ``buf_2`` near its load 1.2 mm east, with the long wire
between them. The stage found the spares by their connections (321 flops, 214 diodes and the
rest), took them off their ties, routed 5 nets (the net, its two new pieces and two tie nets) in
one round with no router DRC or antenna violation, and added no cell. The load's setup slack went
from 2.275 to 2.140 ns on the router's extraction.

``signoff run signoff/whakatane_ldl_3_1_metal.toml --only frozen,timing,routing,antenna -j 4``
passed 11 checks (SIGNOFF PARTIAL, as ``--only`` gives). Against release 3.1's final layout the
frozen check kept ports, pins, pin order, outline, placement, base layers and logic with 0 cells
added, removed, resized or moved and 5 nets rerouted; setup stayed +0.339 ns and hold +0.117 ns.
The wire needed no diode, so the connection of a spare diode was not exercised. The trial is not
released, and the procedure for a real fix is in the layout flow document, section Spare cells
and metal-only fixes.

Not run or open
---------------

- ``make signoff`` as a whole: only release 3.1's part ran (above). Release 3.0, 2.0, 1.0 and 1.1
  were not signed off again in this release.
- Release 1.0's mutation ``tool:`` row was not tried again.
- The flow stages still time against the kit's cell library, not sign-off's copy.
- The own checks ran in the clean clone up to the three that stopped on the spares' open pins;
  those ran after their fixes on the working build, whose final DEF is the same.
- The spare-diode connection for the antenna rule was not exercised, since the trial's long
  wire needed none.
