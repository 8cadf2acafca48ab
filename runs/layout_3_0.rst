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
