Release 2.0's layout at 7.14 ns
===============================

Before any change for the 140 MHz grade we timed release 2.0's routed layout (final DEF
ade0a431...) against the 3.0 limits: ``signoff run signoff/whakatane_ldl_3_0.toml --only timing
-j 4`` (sign-off 1.6d, its own output folder ``timing_2_0_at_7_14``), with the mainline's
constraints, whose core period now comes from design.json. Nothing else was rebuilt. The run
fails on setup alone::

   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.31292 ns (at least 0),
         u_solver_core.gen_lane[3].u_lane.u[1]$_DFFE_PP0P_/Q to
         u_solver_core.gen_lane[3].u_lane.gen_pending[1].u_gate.u_cell/GATE;
         85 of 61795 endpoints miss, by 6.019 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=7.14 setup_slack_ns=-0.31292 hold_slack_ns=0.10437

So at 7.14 ns release 2.0 misses setup by 0.313 ns (WNS) and 6.02 ns (TNS) on 85 endpoints.
Hold (+0.104 ns at fast), shift, clocks and the electrical limits pass as they did at 7.84 ns.

Slack by class
--------------

``scripts/timing_classes.py`` sorts each endpoint of the run's endpoint table by the startpoint
of its worst path, first match in this order: ports, SRAM reads (from a macro), SRAM inputs (into
a macro), paths out of the wrappers' ``dout`` registers, the unit enable (from ``core_active``),
clock-gate enables by the gate's level (``scripts/gate_levels.tcl`` counts the gates on each
gate's clock path: 61 gates at level 1, 620 at level 2, none deeper), the reciprocal and pivot
chain (``u_pivot_unit``), the lanes' operand registers (``op_*``, behind the operand muxes), FMA
stages, the crossbar (``u_operand_xbar``), and all other logic. Shift mode is timed apart.

=========================  =========  =======  =========  =========  ============  ============
Class                      Endpoints  Failing  Setup WNS  Setup TNS  Hold, fast    Hold, slow
=========================  =========  =======  =========  =========  ============  ============
Stream ports               275        0        +3.372                +0.165
Status ports               7          0        +2.043                +0.339
Scan ports (func)          32         0        +1.316                +0.109
Reset ports                3          0        +5.590
SRAM reads                 799        0        +0.250                +1.469        +4.175
SRAM inputs                998        0        +1.739                +0.129        +0.347
Out of ``dout`` registers  2,907      0        +0.202                +0.126        +0.394
Unit enable                1          0        +5.886                +0.170
Gate enables, level 1      59         0        +1.911                +0.209
Gate enables, level 2      620        12       -0.313     -1.329     +0.347
Reciprocal, pivot chain    1,302      0        +0.212                +0.140
Lane operand muxes         848        0        +0.099                +0.148
FMA stages                 5,993      0        +0.427                +0.125
Crossbar                   7,089      2        -0.083     -0.112     +0.132
Other logic                41,091     71       -0.159     -4.577     +0.118
All                        62,024     85       -0.313     -6.019     +0.109
=========================  =========  =======  =========  =========  ============  ============

Shift mode at 25 MHz keeps +23.05 ns of setup at slow and +0.104 ns of hold at fast; its paths
do not depend on the core period. Every class that fails at 7.14 ns is logic. The SRAM reads keep
+0.250 ns, the paths out of the read registers +0.202 ns and the reciprocal +0.212 ns, so
those three classes are next once the logic is repaired.

Worst path of each class
------------------------

``scripts/class_paths.tcl`` reported each class's worst path clock-expanded in a session of
one corner on sign-off's extracted parasitics of this run, and ``scripts/path_split.py`` splits
it. The router's timer reads these paths up to 0.19 ns slower than sign-off on data (the worst
path: 9.628 ns arrival against 9.435), with clock arrivals within 0.03 ns, so the clock figures
below are sign-off's to that accuracy and the slack column is the router timer's. Launch and
capture are the clock arrivals at the startpoint and endpoint with the late and early derates
of 5%, CRPR is the common-path credit, levels count clock cells on each side, and data runs
from the startpoint's clock pin (clock-to-output included).

==========================  ======  =======  ======  =====  ======  =====  ======
Class (setup, slow)         Launch  Capture  Skew    CRPR   Levels  Data   Slack
==========================  ======  =======  ======  =====  ======  =====  ======
SRAM reads                  2.409   2.768    +0.359  0.084  10/14   6.808  +0.210
SRAM inputs                 3.087   2.391    -0.696  0.130  16/12   4.316  +1.630
Out of ``dout`` registers   3.268   2.719    -0.549  0.138  14/14   6.098  +0.045
Gate enables, level 1       3.229   1.327    -1.902  0.084  15/6    2.906  +1.847
Gate enables, level 2       3.248   2.304    -0.944  0.183  14/11   6.380  -0.502
Reciprocal, pivot chain     3.137   2.766    -0.371  0.110  13/14   5.940  +0.089
Lane operand muxes          3.248   2.787    -0.461  0.213  14/13   6.351  -0.050
FMA stages                  3.095   2.666    -0.429  0.247  13/13   6.177  +0.205
Crossbar                    3.192   2.878    -0.314  0.084  14/15   6.368  -0.239
Other logic                 3.248   2.869    -0.379  0.183  14/14   6.729  -0.363
Status ports                3.228   2.782    -0.446  0.110  15/14   1.270  +1.795
==========================  ======  =======  ======  =====  ======  =====  ======

The clock costs every register-to-register class between 0.3 and 0.55 ns. About 0.3 ns of it is
OCV on the non-common part of a 2.7 to 3.2 ns tree (late launch and early capture at 5% each, of
which CRPR gives back 0.08 to 0.25 ns), and the rest is depth: the unit gates and the gates below
them sit 6 to 11 levels down, while the registers they clock sit 13 to 15 levels down.

- Gate enables, level 2. The worst is the pending-queue gate of lane 3, clocked 11 levels down
  at 2.30 ns, launched from ``u[1]`` 14 levels down at 3.25 ns, so 0.94 ns of skew less 0.18 of
  CRPR. Under lane 3's unit gate the tree runs nine levels, three of them ``sg13g2_buf_2`` in
  series. The data part holds one stage of 1.17 ns: ``_198788_`` (``sg13g2_nand2b_2``) drives
  294 fF at a slew of 1.43 ns. Its neighbours on the path take 0.1 to 0.25 ns each.
- Other logic and lane operand muxes. The worst endpoints, ``cur_row`` and ``op_a`` of lane 3,
  start at the same ``u[1]`` and ``u[0]`` registers and pass the same under-driven net. The
  data parts are 6.35 to 6.73 ns.
- Crossbar. ``t_word`` of assembly into the write-data register of bank 3, 6.37 ns of data and
  0.31 ns of skew.
- SRAM reads. The 512x64 access is 6.81 ns at slow with OCV at this load. The macro is clocked
  ten levels down through its own lead buffer, 0.36 ns ahead of its read register (14 levels).
  The 0.60 ns lead that the tree stage aims at shrinks to that under OCV, since the late
  derate lengthens the macro's branch and the early derate shortens the register's.
- SRAM inputs. 4.32 ns of data from the crossbar's registers against an earlier macro clock;
  1.63 ns to spare.
- Out of the ``dout`` registers. Read data into the lanes' accumulator files, 6.10 ns of data.
- Reciprocal and pivot chain. The lane's pivot column into the pivot unit's input, 5.94 ns.
- FMA stages. Product into the alignment shift, 6.18 ns.

At the fast corner hold is 0.077 to 0.33 ns on every class in the router's timer, and no class
is short. The SRAM inputs keep +0.129 ns at fast and +0.347 ns at slow, where the macros'
own hold requirement is largest. An earlier macro clock moves that check earlier, so a larger
lead adds to input hold slack. The read registers' hold at fast (+1.469 ns) is what the lead
takes from.

Three sides of the macros
-------------------------

Timing each side with the lead applied, a lead of L ns over the 0.60 of release 2.0 moves the
classes as below (sign-off figures at 7.14 ns).

=========================  ===========  ==================  ==================
Side                       At 0.60 ns   At 1.15 ns          Bound
=========================  ===========  ==================  ==================
Read into ``dout``         +0.250       +0.80 (estimate)    the period
Macro inputs, setup        +1.739       +1.19 (estimate)    crossbar registers
Macro inputs, hold slow    +0.347       larger              macro hold 0.85-1.38
``dout`` hold, fast        +1.469       +0.92 (estimate)    fast access 2.35 ns
Out of ``dout`` (capture)  +0.202       unchanged           lane logic
=========================  ===========  ==================  ==================

A later clock on the ``dout`` registers would buy the reads what it costs the paths out of
them, and those keep only +0.202 ns, so the read registers stay on the tree as built and the
time comes from the macro clock alone. The input side can give 1.15 ns and still keep more than
1 ns, and read-data hold at fast bounds the lead near 2 ns.

What the plan changes
---------------------

The plan (section Speed grade) takes these changes, each with the slack it should buy:

- A new synthesis and layout with the flow's repairs at 7.14 ns. All four failing classes are
  logic with one or two under-driven stages; repair to the placement margin should take every
  logic class to +0.6 ns with ideal clocks, so above +0.1 ns routed.
- The SRAM clock lead from 0.60 to 1.15 ns: reads from +0.25 to about +0.8 ns at sign-off,
  inputs from +1.74 to about +1.2 ns.
- The reset trees' buffers sized up at placement, so that the recovery paths hold the placement
  margin with ideal clocks (see the layout runs of release 3.0).
- The route stage's margin from 0 to 0.10 ns, the measured gap between the router's extraction
  and sign-off.
- No change to the tree for the gates and no RTL change. The level-2 enables fail on a data stage
  that repair at 7.14 ns mends, the unit enable keeps +5.9 ns, and the level-1 enables +1.9 ns.

Not done
--------

- The slack column of the path table is the router timer's, not sign-off's (see above).
- Shift mode was not split by class.
