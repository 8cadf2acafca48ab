Layouts of release 3.0 at 7.14 ns
=================================

Each layout below is a whole run of the flow, from synthesis or from the stage that changed,
on the RTL of release 2.0 with the core period at 7.14 ns. Slack is the flow's own: placement
and tree on estimates, global route on global routes, routed on the router's extraction. Two of
the layouts were then timed by ``signoff run ... --only timing``.

==============  =====  =========  =======  ==============  ======  =====================
Layout          Lead   Placement  Tree     Global route    Routed  Sign-off timing
==============  =====  =========  =======  ==============  ======  =====================
``lead060``     0.60   +0.389     +0.177   -0.241, +0.150  +0.203  not run
``lead090``     0.90   +0.676     +0.425   -0.655, +0.407  +0.446  setup +0.443, hold
                                                                   +0.128, clocks pass
``lead115``     1.15   +0.747     +0.539   -0.496, +0.089  +0.176  not run
``lead130``     1.30   +0.812     +0.682   -1.166, +0.119  +0.121  not run
``floor``       1.30   +0.812     +0.682   -1.166, +0.343  +0.348  setup -0.032, port
                                                                   skew 0.644 ns
``taps``        1.30   +0.812     +0.585   -0.185, +0.501  +0.610  setup +0.415, hold
                                                                   +0.135, clocks pass
``taps_full``   1.30   +0.812     +0.717   -0.258, +0.219  +0.296  see below
==============  =====  =========  =======  ==============  ======  =====================

Global route shows the slack before and after its repair. The stage margins are 0.60, 0.60,
0.05 and 0.10 ns (plan, section Stage margins).

Placement
---------

The first layout kept release 2.0's lead of 0.60 ns. Placement ended at +0.389 ns on the reset
recovery paths: timing repair leaves recovery checks alone, and the trees that design repair
builds under the reset synchronizers run through up to 16 ``sg13g2_buf_1`` in series, 6.4 ns from
the synchronizer to the far flops with ideal clocks. Sizing those buffers up to
``sg13g2_buf_4`` at placement (904 to 948 buffers, about 880 resized) lifted placement to +0.676
ns. Once the tree is in, the same paths keep about 1 ns, since the synchronizers sit early in
the tree.

SRAM reads
----------

With ideal clocks the read needs 0.80 ns of lead to hold the placement margin. After the tree
the read was the worst path at every lead up to 1.15 ns: the lead that the tree stage aims at
is measured on late arrivals, but the timer sees the macro's branch late and the read
register's early, so 0.89 ns aimed at gave 0.56 ns. At 1.15 ns factor bank 7 still held only
+0.539 ns. At 1.30 ns the tree stage held +0.682 ns and the reads left the top of the list.

Global route
------------

At a lead of 1.30 ns global routes read the lanes' control paths 1.17 ns worse than the tree
(``ext`` into ``s`` of lane 2). Repair on global routes aimed only at its own 0.05 ns margin and
stopped at +0.119, so routed slack fell 0.69 ns below placement's, more than placement's 0.60 ns
margin allows. The route stage now reads the placement and tree slack from their logs and
repairs up to the higher floor (slack less margin, 0.212 ns here) plus 0.05 ns. On the same tree
that gave +0.343 ns on global routes and +0.348 ns routed. Repair on global routes took 13 s.

Sign-off timing of layout ``floor``
-----------------------------------

::

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.03245 ns (at least 0),
         u_solver_core.u_factor_seq.fac_start$_DFF_PP0_/Q to
         u_solver_core.gen_lane[3].u_lane.u_flags_gate.u_cell/GATE; 1 of 61797 endpoints miss
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.6439 ns (at most 0.5),
         u_stream_tx.gen_word[8].stored[64]$_DFF_P_/CLK at 3.485, mean 2.841;
         18 of 37 port registers over

The port registers of ``core_clk`` (status registers and the ends of the 15 core scan chains)
fell into two groups, at 2.47 to 2.75 ns and at 3.38 to 3.48 ns. ``status_error[0]`` and
``status_error[1]`` share a row and differ by 0.75 ns. The later group hangs under
``clkbuf_2_1__f_core_clk``, an ``sg13g2_buf_2`` two levels below the root that took 0.73 ns,
followed by a ``sg13g2_buf_16`` that took 0.53 ns. The lead step had moved six of the fourteen
lead buffers onto those two nets, each with a wire across the die to its macro, so the tree's
balance was gone. The router's extraction read the same layout +0.347 ns where sign-off read
-0.032 ns, and the router's timer on sign-off's parasitics read -0.140 ns: the worst path is a
level-2 gate enable whose gate is clocked 1 ns before its launching register, so it moves with
the clock arrivals that the long lead wires distort.

The lead buffers now hang on their feed through a tap buffer (``sg13g2_buf_16``) placed beside
the feed's driver, so the tree sees one input pin and a short wire, and the lead target allows
for the tap's delay.

With the taps (layout ``taps``, from the tree stage on) sign-off's timing passed: setup +0.415 ns,
hold +0.135 ns at fast, port skew within 0.5 ns. The tree stage held +0.585 ns against its 0.60
ns margin, on factor bank 7's read with a lead of 1.262 ns. The lead step moved a tap up the tree
only when its lead lay 0.05 ns short of the target, so it now moves every tap whose lead is
short at all (layout ``taps_full``: 12 taps moved, tree +0.717 ns). Leads then ran from 1.331 to
1.826 ns, which the macro inputs can give.

Sign-off timing of ``taps_full`` against ``taps``
-------------------------------------------------

Sign-off read ``taps`` at +0.415 ns and ``taps_full`` at +0.026 ns, but the 0.39 ns between
them is not one path that slowed down. The worst endpoint of ``taps`` is lane 3's
``gen_scale[3]`` gate enable from ``epoch``, which keeps +1.248 ns on ``taps_full``. The worst of
``taps_full`` is lane 3's ``u_read_gate`` enable from ``pv_slot[1]`` at +0.026 ns, an endpoint
whose worst path on ``taps`` ran from ``pv_slot[0]`` at +0.532 ns. The reports of ``taps`` were gone, so we rebuilt it
from 0e5ef89 with the move condition set back to 0.05 ns short of the target, from the tree
stage on, on the placement of ``taps_full`` (run ``taps_rebuilt``, final DEF a41a2ef4...). It
made 8 moves against 12 and gave the recorded figures again: tree +0.585 ns, routed +0.610 ns, and from ``signoff run
... --only timing`` setup +0.415 ns, hold +0.135 ns, clocks pass. The ``taps_full`` figures are
from the sign-off record ``whakatane_ldl_3_0``. Sign-off's reports show five paths a group, so
the paths that are not the worst were timed by the router's timer with sign-off's libraries and
each layout's sign-off SPEF. That set-up gives sign-off's worst slack on both layouts to 0.1 ps.

All four paths below launch from registers under ``clkbuf_2_0_0__001239_`` in lane 3's gated
tree and are captured by gates on the other branch of ``clkbuf_0__001239_``. Each cell gives
``taps`` / ``taps_full`` in ns at slow, derates included. The launch branch runs from
``clkbuf_0__001239_/X`` to the register's clock pin, the capture branch from there to the gate's
clock pin.

=============================  =============  ==============  =============  =============  ===============
Lane 3 path                    Launch branch  Capture branch  Data path      Setup time     Slack
=============================  =============  ==============  =============  =============  ===============
``pv_slot[1]`` to read gate    1.401 / 1.517  0.402 / 0.404   4.312 / 5.525  0.321 / 0.237  +1.268 / +0.026
``pv_slot[0]`` to read gate    1.401 / 1.517  0.402 / 0.404   5.048 / 5.475  0.321 / 0.237  +0.532 / +0.076
``epoch`` to ``gen_scale[3]``  1.334 / 1.444  0.707 / 0.708   5.433 / 4.643  0.424 / 0.273  +0.415 / +1.248
``rbus_q`` to flags gate       1.311 / 1.437  0.655 / 0.661   3.366 / 5.142  0.476 / 0.613  +2.401 / +0.369
=============================  =============  ==============  =============  =============  ===============

The common part runs from ``core_clk`` through ``clkbuf_0_core_clk``,
``clkbuf_1_0__f_core_clk``, ``clkbuf_leaf_0_core_clk`` and lane 3's clock gate to
``clkbuf_0__001239_``. Of the four taps that sit higher in ``taps_full``, two hang on it:
``sram_tap_13`` moved from ``clknet_2_1__f_core_clk`` onto ``clknet_1_0__f_core_clk``, and
``sram_tap_9`` from ``clknet_3_0__f_core_clk`` onto ``clknet_leaf_0_core_clk``. The other two
(``sram_tap_0`` and ``sram_tap_6``) went onto ``clknet_2_1__f_core_clk`` and
``clknet_2_0__f_core_clk``, off these paths. The common part arrives 0.029 ns earlier on
``taps_full`` (1.403 against 1.432 ns), mostly in the stage into the gate, whose feed
``clknet_leaf_0_core_clk`` is routed 1.19 mm long against 1.57 mm. Launch and capture share it
and CRPR (0.134 against 0.136 ns) takes the difference out, so the moved taps change these
paths by less than 0.005 ns.

The skew that costs lies below lane 3's clock gate. The stage from ``clkbuf_0__001239_`` to
``clkbuf_2_0_0__001239_`` takes 0.346 ns on ``taps_full`` against 0.230 ns, so the launch
branch is 0.11 to 0.13 ns longer on every path above. Sign-off's sink tables (arrivals without
derate) show 850 of lane 3's registers clocked 0.077 to 0.108 ns later, five earlier by 0.08 to
0.43 ns, and every other register within 0.06 ns. Both buffers stand where they stood (within
4 um), but the router laid their net ``clknet_0__001239_`` 1.82 mm long against 1.39 mm (48 fF
more). No tap hangs in lane 3's gated tree, and we found nothing that ties this route to a tap.

The larger share lies in the data paths, which repair built differently in the two runs after
the tree (global route repaired from -0.185 to +0.501 ns on ``taps`` and from -0.258 to +0.219
ns on ``taps_full``). On ``taps_full`` ``pv_slot[0]`` and ``pv_slot[1]`` are ``sg13g2_sdfrbpq_2``
driving 0.35 pF directly (1.15 ns from clock to output), and the enable runs through a
fanout-3 net of 0.23 pF on ``_214972_`` (0.86 ns). On ``taps`` ``pv_slot[1]`` drives 11 fF and
its path runs through ``remap48104`` instead. The same holds the other way round on ``epoch``'s
path, which is 0.79 ns shorter on ``taps_full``. On ``pv_slot[0]``'s path, the one that is on
both lists, the 0.456 ns lost splits into about 0.115 ns of skew (nearly all of it the launch
branch), 0.427 ns of data path, and 0.084 ns given back by the gate's setup time.

Not checked: we did not route ``taps_full`` again with ``clknet_0__001239_`` alone changed,
so the cause of its longer route is not shown, and the router's timer on the flow's own
library reads these paths differently (run record *Wire estimate correlation and stage
margins*, section Routed slack on sign-off's parasitics).
