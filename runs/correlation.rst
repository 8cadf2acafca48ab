Wire estimate correlation and stage margins
===========================================

Every flow stage repairs against a wire estimate, so the block closes only if the estimate
tracks the routed wires. The check times the 2,000 worst setup endpoints of a routed layout
(func mode, slow corner at 1.08 V and 125 C) twice: on the placement estimate, and on
parasitics that OpenROAD's ``extract_parasitics`` takes from the routed DEF with the platform's
``rcx_patterns.rules``. It also reads each stage's setup WNS from the layout's logs and holds it
against the margin that the technology set-up declares. ``make correlation`` runs both through
``scripts/correlation.py``.

The run recorded here, "correlation of the signed layout", judged the routed ``final.def`` of
commit 236f80f (SHA-256 39282d08...), the layout that "Sign-off of the frozen RTL with the SRAM
clock lead" signs, with the stage logs and technology set-up of the same flow run. The check
found the DEF's hash equal to the one that the final stage logged. We ran the script committed
with this record on those files, outside ``make``, in 3 min 36 s on four threads. Every figure
below comes from that run on 236f80f.

Correlation
-----------

For each endpoint the worst path's arrival on the estimate is compared with the one on
extracted wires, and the limit is 5% average absolute error. The set spans extracted slacks
from +0.881 to +1.457 ns. On the estimate 414 of the endpoints have their worst path from
another startpoint, and the comparison by endpoint includes them.

================================  ==========================
Figure (236f80f)                  Placement estimate
================================  ==========================
WNS extracted, WNS on estimate    +0.881 ns, +0.319 ns
Mean absolute error               3.03%
Mean signed error                 +2.93%
Standard deviation                2.19%
95th percentile, maximum          6.86%, 10.94%
Shift up to the startpoint        +0.094 ns (sigma 0.097)
Shift along the data path         +0.146 ns (sigma 0.218)
Result                            PASS
================================  ==========================

The estimate is pessimistic almost throughout, since the signed mean nearly equals the
absolute one. We split the set by startpoint from the run's timing tables, since the script
prints no such split. The 735 paths that start at an SRAM output (the macro read into its
wrapper's register) read 1.55% high. Their whole shift lies ahead of the startpoint (+0.130 ns,
in the macro clock and the access arc), and their data paths agree (+0.001 ns). The 1,265 logic
paths read 3.73% high, with +0.073 ns ahead of the startpoint and +0.230 ns along the data
path. The bias therefore lies along the data paths of the logic, and no longer in the clock
tree as it did on 2a8bc56 before the clock wire values of 691408b.

Nets where estimate and extraction part
---------------------------------------

The same run compares stage delays on these paths, as information with no limit. A stage is a
driving cell's arc and its wire to one load, so it carries the effect of the whole net's load on
its driver. The first stage of a path takes the launch register's clock-to-output arc. A stage
is compared where the same pins and transitions lie on a path on both sides, which holds for
6,862 of the 8,096 nets on the extracted paths. Each net counts once, at the load where the two
part most. Relative figures are against the extracted stage delay.

The nets are grouped by the paths they lie on:

- Operand crossbar: paths that start or end in ``u_operand_xbar``, and paths from a factor
  bank's output register to a lane or to ``u_assembly``. 445 of the 2,000 endpoints are in it
  (counted from the tables).
- Pivot broadcast: paths into the registers that carry r(k) from ``u_pivot_unit`` to the lanes
  (``r_stage_*`` and ``rbus_*`` in ``u_factor_seq``, ``rbus_*`` in each lane). None of its 204
  register inputs is among the 2,000 worst endpoints, so each is timed on its own for this
  report.
- Rest: every other path.

====================  =====  =============  ===========  ===============
Group (236f80f)       Nets   Mean absolute  Mean signed  Mean difference
====================  =====  =============  ===========  ===============
Operand crossbar      1,822  5.93%          +3.20%       +0.011 ns
Pivot broadcast       205    11.09%         +10.25%      +0.063 ns
Rest                  4,835  4.72%          +3.98%       +0.012 ns
====================  =====  =============  ===========  ===============

The worst nets of the two named groups (extracted to estimate, ns):

::

   operand crossbar
     _208546_/Y -> gen_lane[0].u_lane.gen_acc[27].u_gate.u_cell/GATE
         stage 0.717 -> 1.022 (+42.6%), wire 0.009 -> 0.032
     _231650_/Y -> u_operand_xbar.fb_addr[44]$_DFF_PP0_/D
         stage 1.067 -> 0.797 (-25.3%), wire 0.027 -> 0.030
     _198384_/Y -> gen_lane[2].u_lane.gen_acc[44].u_gate.u_cell/GATE
         stage 1.058 -> 1.306 (+23.4%), wire 0.015 -> 0.051
   pivot broadcast
     rebuffer16974/Y -> gen_lane[1].u_lane.rbus_data_q[0]$_DFF_P_/D
         stage 1.477 -> 1.126 (-23.7%), wire 0.105 -> 0.107
     rebuffer17019/Y -> gen_lane[3].u_lane.rbus_data_q[20]$_DFF_P_/D
         stage 0.735 -> 1.008 (+37.2%), wire 0.125 -> 0.368
     rebuffer17073/Y -> rebuffer17074/A   (rbus_data[6] to lane 1)
         stage 0.610 -> 0.858 (+40.6%), wire 0.049 -> 0.268

The pivot broadcast parts most, at 11% on average, and its worst net is the largest single
difference in the run. That one goes the other way: the estimate is 0.351 ns fast on bit 0 into
lane 1. The broadcast has slack to spare today (its endpoints lie above +1.457 ns extracted),
but if it comes near the worst paths the flow could under-repair it by that much.

The crossbar parts at 5.9%, about one point more than the rest. Its worst nets are the
read-return decode from bank 7's owner register (``owner[2][7]``) to the accumulator clock-gate
enables of lanes 0 and 2, and an assembly request through the arbitration into ``fb_addr``. On
these the wire to the load moves by 0.04 ns at most, so the difference lies in the driving
cell's arc, which sees the whole net's load and its own input slew. The worst relative
differences are mostly on short stages of the crossbar and of the bank wrappers' read
registers, up to +61% on a 0.287 ns stage from ``u_factor_bank_0.dout[45]`` into lane 0.

Across all groups a net reads about 0.01 ns slow on the estimate. A logic path has 24 stages on
average, which is in line with its +0.23 ns shift along the data path.

Stage margins
-------------

Each stage's WNS is the last one its log records after the stage's own repair (setup, slow
corner). Placement reports it with ``report_worst_slack`` and the later stages with their
``SLACK`` lines. A stage holds its margin when its WNS is at least the margin, and the routed,
extracted WNS (+0.787 ns in the final stage's log) may fall below the stage's WNS by no more
than the margin.

==============  =========  ======  ====  ==============  ======
Stage           WNS (ns)   Margin  Held  Drop to routed  Within
==============  =========  ======  ====  ==============  ======
placement       +0.861     0.60    yes   0.074           yes
clock_tree      +0.860     0.60    yes   0.073           yes
global_route    +0.743     0.05    yes   -0.044          yes
detailed_route  +0.787     0.00    yes   0.000           yes
==============  =========  ======  ====  ==============  ======

Every stage on 236f80f holds its own margin, and the routed slack falls at most 0.074 ns below
a stage's slack.

Failure on bad inputs
---------------------

Each case below ran once on a copy outside the tree, which was then removed. Exit 1 is a
missed target and exit 2 a check that could not run. The first fourteen cases ran on the
layout of 2a8bc56, before the net report was added, and the code that detects them is
unchanged. The
last four ran with ``--tables`` on altered copies of this run's tables.

==========================================================  ====  ======================================
Input                                                       Exit  Message
==========================================================  ====  ======================================
place.log with placement WNS 1.200 ns                       1     placement drop 0.872 ns, not within
cts.log without its ``SLACK repaired`` line                 2     no line matching the pattern
route.log missing                                           2     log missing
5_route.def in place of final.def                           2     not the final.def that the log wrote
DEF missing                                                 2     layout missing
estimate table with a field of ``n/a``                      2     unparsed line 700
estimate table short of one endpoint                        2     1 endpoints have no estimated path
estimate table at 1.10 times the extracted arrival          1     average error 10.00%
estimate table equal to the extracted one                   2     estimate equals extraction
estimate table at 1.03 times the extracted arrival          0     average error 3.00% (pass)
SPEF named but missing                                      2     parasitics missing
extraction rules missing                                    2     extraction rules missing
OpenROAD ended by a signal during a run                     2     timing run failed (exit -15)
time-out of 20 s                                            2     timing run exceeded 20 s
estimate points table with an arrival of ``n/a``            2     unparsed line 20000
points tables with the crossbar and lane names changed      2     no operand crossbar nets
points tables with the broadcast registers renamed          2     no pivot broadcast paths
points tables missing (tables of an earlier run)            2     timing table missing
==========================================================  ====  ======================================

Routed slack on sign-off's parasitics
-------------------------------------

On release 3.0's layout every stage held its margin against the router's extraction (routed
+0.296 ns in the final stage's log), while sign-off read the same layout at +0.026 ns. The
routed figure is therefore taken twice. Beside the router's extraction, the check reads
sign-off's parasitics of the same layout (the slow corner's SPEF in the sign-off run's
``parasitics`` folder) into the design set-up of the correlation run and takes the WNS. Each
stage's drop is judged against the lower of the two. ``make correlation`` takes the SPEF from
``CORRELATION_SPEF``, by default that of ``make signoff-layout``'s run, so the sign-off run comes
first.

The SPEF counts only where it belongs to the DEF under test. Sign-off's report, one level above
its ``parasitics`` folder, holds the SHA-256 of each input under the path that the configuration
names, and the entry for the DEF must equal the DEF's own hash. In the timing session, a net or
pin in the SPEF that the layout lacks, a loaded driver without parasitics or one with part of
them stops the check. Drivers without loads may go without parasitics. A SPEF that is missing,
not named or unreadable is a check that could not run (exit 2).

Sign-off reads the platform's copy of the SG13G2 cell library (revision 0.1.3), while the
technology set-up of the flow reads the kit's (revision 0.1.4). Sign-off's parasitics are
therefore timed with the copy that sign-off reads (``CORRELATION_LIBERTY``, the macros' views
as in the set-up). With the kit's library the same session read -0.101 ns on the same path,
0.127 ns below sign-off, so most of the router's gap on this path (0.27 ns) is the library and
not the extraction.

The run "margins on sign-off's parasitics" judged release 3.0's final DEF (commit 0e5ef89,
SHA-256 2facae22...) with its logs in ``build/pnr``, and the SPEF of sign-off run
``whakatane_ldl_3_0``, whose report names the same DEF hash. ``make correlation`` took about 7
minutes on two threads. Its figures:

::

   MARGINS sign-off parasitics on every loaded net (33 drivers without loads unannotated), worst path
     u_solver_core.gen_lane[3].u_lane.pv_slot[1]$_DFFE_PP0P_/Q to u_solver_core.gen_lane[3].u_lane.u_read_gate.u_cell/GATE
   MARGINS routed WNS 0.296 ns on the router's extraction (final.log), 0.026 ns on sign-off's parasitics, judged on 0.026 ns

==============  ========  ======  ====  ==============  ======
Stage           WNS (ns)  Margin  Held  Drop to routed  Within
==============  ========  ======  ====  ==============  ======
placement       +0.812    0.60    yes   0.786           no
clock_tree      +0.717    0.60    yes   0.691           no
global_route    +0.219    0.05    yes   0.193           no
detailed_route  +0.296    0.10    yes   0.270           no
==============  ========  ======  ====  ==============  ======

The stage margins fail with four misses (exit 1), where the same layout passed on the router's
extraction alone (drop from placement 0.516 ns). The 0.786 ns drop from placement is the miss
that release 3.1 mends. The correlation in the same run passed at 1.74% against 5%. The 33
drivers without parasitics are unused read data outputs of ``u_sched_bank``.

Each case below ran once with ``--check margins`` on release 3.0's DEF and logs, from copies
outside the tree that were then removed. The first case ran through ``make correlation`` with
``CORRELATION_SPEF`` set.

======================================================  ====  ============================================
Input                                                   Exit  Message
======================================================  ====  ============================================
SPEF of layout ``taps`` (its report names a41a2ef4...)  2     from sign-off of another build/pnr/final.def
SPEF of ``taps`` beside a report that names 2facae22    2     the SPEF names nets or pins that the layout
                                                              lacks (STA-1647 to 1652)
SPEF cut at a net boundary (107,010 of 185,077 nets)    2     78,034 loaded drivers without parasitics
SPEF cut at 120 MB, inside a net                        2     timing session failed (SPEF syntax error)
SPEF missing                                            2     sign-off parasitics missing
SPEF without a sign-off report beside it                2     sign-off report missing
no SPEF named                                           2     no sign-off parasitics named
======================================================  ====  ============================================

Not checked
-----------

- Sign-off's parasitics at the fast and typical corners, and sign-off's own timer. The margins
  time the slow corner's SPEF with the router's timer and sign-off's copy of the cell library.
- The gap between the two extractions. This check's extraction reads +0.881 ns where the final
  stage's log reads +0.787 ns from the router's extraction, and the margins use the latter
  beside sign-off's parasitics.
- The fast corner, hold, the shift mode and TNS.
- Clock nets in the net report, which covers data path stages only. The clock's share is in the
  shift up to the startpoint.
- The estimate on the netlists that placement and the clock tree actually timed. The
  correlation times the final netlist, so the hold buffers, diodes and repairs made after those
  stages are in it.
- The global routing estimate (``--estimate global_routing``). OpenROAD's global router was
  still in maze routing after 17 minutes on the layout of 2a8bc56, with the detailed routes
  dropped in its session only, so that run was stopped and the option has not been seen to
  finish.
- The timing script's own stop when it finds no pivot broadcast register. It needs a full run on
  a netlist without them and was not run.
