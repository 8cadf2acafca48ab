Whakatane-LDL design plan
=========================

Whakatane-LDL is one flat block on IHP SG13G2 with two clocks, 14 SRAMs and four update lanes
(``LANES`` = 4). It synthesizes to 148,653 cells, and scan, the clock tree and repair bring the
placed block to about 189,000. It factors the KKT matrix right-looking, column by column.
Each column is hosted by one lane, which keeps the column's accumulators from its load until
its own pivot. A pivot broadcasts its column to all lanes, and every lane updates the columns
it hosts. Ports, packets and arithmetic are given in the interface specification.

The requirements planned about 105,000 cells at eight lanes and expected four lanes to take
about a third off. Trial synthesis gave 196,523 cells at eight lanes and 148,653 at four, so
four is the accepted lane count nearest the planned size (section Values fixed by later runs).
Four lanes take only a quarter off (24%), because the lanes' storage does not shrink with their
number. The accumulator files hold 256 entries in all at any lane count, 32 a lane at eight
lanes and 64 at four, and these files were most of a lane's area. A lane synthesized alone had
18,700 cells at eight lanes (run record First synthesis), which leaves about 47,000 cells for
the rest of the block. At four lanes the same rest leaves about 25,000 cells a lane. Only the
multiply-add, its operand registers and the issue control go with the lane count.

Reference problem
-----------------

The sizes below are derived for a three-axis servo MPC with horizon 16, six states and three
inputs. The variables of stage t = 0 .. 15 are eliminated in the order u_t (3, primal),
lambda_t (6, dual), x_t+1 (6, primal), so n = 240 and P = 144. The Hessian has a dense SPD R
on each u_t and a dense SPD Q on each x_t+1, and the terminal weight may differ. Multiplier
lambda_t couples to x_t (A, except for t = 0), to u_t (B) and to x_t+1 (-I). The mask
includes the fill, and the half-bandwidth is 14. The model's generator writes the case into
tests/cases/ with a fixed seed.

From the structure we count at most 11 entries below the diagonal in a column, about 1,700
entries of L and about 1,360 nonzero constants including the primal diagonals (estimates).
The model records the exact counts with the case.

Units and data flow
-------------------

+------------------------+-------+------------------+------------------------------------------------+
| Unit                   | Clock | Placed in        | Job                                            |
+========================+=======+==================+================================================+
| ``stream_rx``          | both  | South band by    | Skid buffer (2 beats), asynchronous input FIFO |
|                        |       | the port field   | (16 beats, Gray pointers, flop storage),       |
|                        |       |                  | packet parser with header checks, section      |
|                        |       |                  | routing, error drain and the discard after a   |
|                        |       |                  | core reset. Owns ``s_axis_tready`` and the     |
|                        |       |                  | packet-done handshake.                         |
+------------------------+-------+------------------+------------------------------------------------+
| ``config_store``       | core  | North band       | Writes schedule words, row indices and         |
|                        |       |                  | constants into their SRAMs, checks limits, F,  |
|                        |       |                  | reserved bits and regularization, holds n, P,  |
|                        |       |                  | reg_p, reg_d, tau, delta and the configured    |
|                        |       |                  | flag, then starts the template build.          |
+------------------------+-------+------------------+------------------------------------------------+
| ``assembly``           | core  | North band       | Builds the constant templates after a CONFIG.  |
|                        |       |                  | Per step stores w and b, then loads each       |
|                        |       |                  | column into its lane with the assembled        |
|                        |       |                  | diagonal (own pipelined adder) and b(m).       |
+------------------------+-------+------------------+------------------------------------------------+
| ``factor_seq``         | core  | Channel          | Column loop. Requests column loads ahead,      |
|                        |       |                  | tracks resident columns, starts each pivot     |
|                        |       |                  | when its diagonal is final, broadcasts W(.,k)  |
|                        |       |                  | and r(k), holds the multiplier register file   |
|                        |       |                  | and the pivot report counters.                 |
+------------------------+-------+------------------+------------------------------------------------+
| ``pivot_unit``         | core  | Channel          | Threshold test, replacement, report counts and |
|                        |       |                  | the correctly rounded reciprocal               |
+------------------------+-------+------------------+------------------------------------------------+
| ``update_lane`` x      | core  | Beside its own   | FMA, accumulator file, scale registers,        |
| LANES                  |       | factor bank      | operand word buffer, clock gate. Scales,       |
|                        |       |                  | updates, stores L, r and y, and runs the back  |
|                        |       |                  | substitution updates.                          |
+------------------------+-------+------------------+------------------------------------------------+
| ``operand_xbar``       | core  | Both bands       | Registered paths between lanes and the 8       |
|                        |       |                  | factor banks, with per-bank arbitration (lower |
|                        |       |                  | lane first) when LANES is not 8                |
+------------------------+-------+------------------+------------------------------------------------+
| ``solve_seq``          | core  | South band       | Back substitution, x into ``u_sol_bank``,      |
|                        |       |                  | start of the RESULT                            |
+------------------------+-------+------------------+------------------------------------------------+
| ``stream_tx``          | both  | South band by    | Formats CONFIG_OK, ERROR, RESULT and the CUT   |
|                        |       | the port field   | beat, asynchronous output FIFO (16 beats),     |
|                        |       |                  | output register stage                          |
+------------------------+-------+------------------+------------------------------------------------+

A CONFIG flows from ``stream_rx`` to ``config_store``, which fills the schedule, index and
constant banks. ``assembly`` then writes every column's constant template into the upper half
of its factor bank. A STEP's w and b go into ``u_sol_bank`` and ``u_rhs_bank``. ``assembly``
loads column m into lane m mod LANES as 16 values: the template with slot 0 replaced by the
assembled diagonal and slot 15 by b(m).

For each pivot k the hosting lane sends the final diagonal to ``pivot_unit``. ``factor_seq``
broadcasts W(.,k) and then r(k) to all lanes. The lane hosting k stores r(k), L(.,k) and y(k)
into its bank. Every lane that hosts a column m in R(k) forms S and runs the updates of
column m. The lane hosting k + 1 runs its scale and diagonal update first, because that
update is on the pivot chain. ``solve_seq`` then runs the back substitution on the same
lanes, reading L from the banks, and writes x into ``u_sol_bank``. ``stream_tx`` reads x back
in ascending order.

Lane datapath
-------------

The FMA is pipelined in 5 stages (decode and the first half of the product tree, the second
half with the addend alignment, the wide add, normalization, rounding and flushing) and
takes one operation a cycle without stalls. The accumulator file
has 16 entries per resident column: slot 0 for the diagonal, slots 1 to 14 for the band rows
(half-bandwidth 14) and slot 15 for the right-hand-side row. While pivot k runs, columns k to
k + 14 can still be updated and column k + 15 is loaded ahead, so 16 columns are resident.
They are spread round robin, so each lane needs ceil(16/LANES) column slots (2 at eight and
nine lanes, 4 at four).

The operand word buffer holds two broadcasts of 16 words (W of 14 band rows, W of the
right-hand-side row and r(k)). A lane can thus still run the updates of pivot k when the
broadcast of pivot k + 1 arrives. ``factor_seq`` keeps the same two columns as the
multiplier register file from which it broadcasts.

In the reference problem the busiest lane has at most about 21 operations for one pivot
at eight lanes, and about 34 at four, against an average of 6 and 12 (estimates). The cycle
estimate charges the four-lane peaks in full. The second buffer lets them spill into the
next interval instead, since the average stays well under 26.

Pivot chain
-----------

The path from a diagonal's last update leaving its lane to r(k) valid at every lane takes at
most 16 cycles. An SVA assertion in ``factor_seq`` checks this bound in every simulation.

+----------------------+---------+------------------------------------------------------+
| Stage                | Cycles  | Work                                                 |
+======================+=========+======================================================+
| Inbound              | 2       | Final diagonal from the hosting lane to              |
|                      |         | ``pivot_unit`` in the channel, two register stages   |
+----------------------+---------+------------------------------------------------------+
| Compare and replace  | 3       | Ordered compare with tau or -tau by column type (NaN |
|                      |         | fails), choice of d', report counts and minimum      |
+----------------------+---------+------------------------------------------------------+
| Reciprocal           | 7       | Seed table, Newton-Raphson on the unit's own         |
|                      |         | multiplier, final correction to the correctly        |
|                      |         | rounded result, flush                                |
+----------------------+---------+------------------------------------------------------+
| Broadcast            | 3       | Channel to band trunks to every lane, register       |
|                      |         | stages                                               |
+----------------------+---------+------------------------------------------------------+
| Spare                | 1       | Held for placement, as a fourth broadcast stage if   |
|                      |         | the routed distance needs it                         |
+----------------------+---------+------------------------------------------------------+
| Total                | 16      | ``pivot_unit`` has latency 12, the other 4 stages    |
|                      |         | are in ``solver_core``                               |
+----------------------+---------+------------------------------------------------------+

The farthest lane is about 2 mm from the channel (estimate). Two inbound and three broadcast
stages keep each register-to-register hop near 1 mm, and the broadcast stages also carry the
fan-out to every lane.

Cycle budget
------------

One step of the reference problem must take at most 6,400 + 52,800/LANES cycles, which is
13,000 at eight lanes. The budget below counts the phases as if they ran in series, and the
estimates are the model's cycle estimate for the reference problem. The factorization may in
fact start before the last right-hand-side values arrive, which only adds margin. The first column load is not
yet overlapped with the input in the estimate, which puts the input phase 14 cycles over its
share of the budget.

+----------------------+---------+-----------+--------------------------------------------+
| Phase                | Budget  | Estimate  | Derivation                                 |
+======================+=========+===========+============================================+
| Step packet in and   | 400     | 414       | 193 beats arrive in 246 core cycles, but   |
| first column load    |         |           | the 32-bit RHS and solution banks take one |
|                      |         |           | value a core cycle, so a beat costs 2      |
|                      |         |           | cycles (386), plus 6 for the crossing. The |
|                      |         |           | first load takes 8 template reads, the     |
|                      |         |           | SRAM latency of 2 and two adds for the     |
|                      |         |           | diagonal (22).                             |
+----------------------+---------+-----------+--------------------------------------------+
| Factorization with   | 6,400   | 6,240     | 240 columns at 26 cycles: scale 5, last    |
| forward solve        |         |           | update 5, pivot chain 16                   |
+----------------------+---------+-----------+--------------------------------------------+
| Back substitution    | 2,200   | 1,920     | 240 columns at 8 cycles: broadcast of x(i) |
|                      |         |           | 3, FMA 5                                   |
+----------------------+---------+-----------+--------------------------------------------+
| Result out           | 400     | 252       | 123 beats at 2 single-word reads of        |
|                      |         |           | ``u_sol_bank`` each, plus the crossing     |
+----------------------+---------+-----------+--------------------------------------------+
| Total                | 9,400   | 8,826     | Against 13,000 at LANES = 8                |
+----------------------+---------+-----------+--------------------------------------------+

Each column costs 26 cycles because pivot k + 1 waits for the scale S = fmul(W(k+1,k), r(k))
(5), the update of acc(k+1,k+1) (5) and its own chain (16). The other updates of a pivot are
hidden under the chain. The factorization, about 11,000 lane operations (estimate), needs
about 1,400 lane cycles at eight lanes. An FMA of 6 stages would make a column 28
cycles and the total about 9,550. The serial part does not shrink with lanes, so the margin
is smallest at nine lanes (12,266 against 8,826). At four lanes the busiest lane lengthens
the factorization to about 6,450 cycles (estimate). The workload run measures step_cycles,
and the model reports each phase.

Memory map
----------

+------------------------------+---------+--------------------------------------------------+
| Instance                     | Macro   | Contents                                         |
+==============================+=========+==================================================+
| ``u_factor_bank_0`` ..       | 512x64  | Column m in bank m mod 8. Words (m div 8)*8 + w  |
| ``_7``                       |         | (w = 0..7) hold the factor slots, words 256 + (m |
|                              |         | div 8)*8 + w the constant template. Slot s is in |
|                              |         | word s/2, low half for even s. Slot 0 holds r(m) |
|                              |         | (template C(m,m)), slots 1 to 14 hold L          |
|                              |         | (template C) for row m + s, slot 15 holds y(m)   |
|                              |         | (template 0).                                    |
+------------------------------+---------+--------------------------------------------------+
| ``u_const_bank_0``, ``_1``   | 512x64  | Constant j in bank j div 1024, word (j mod 1024) |
|                              |         | div 2, half j mod 2                              |
+------------------------------+---------+--------------------------------------------------+
| ``u_sched_bank``             | 512x64  | Schedule word m at address m                     |
+------------------------------+---------+--------------------------------------------------+
| ``u_index_bank``             | 512x64  | Row index j in word j div 8, byte j mod 8        |
+------------------------------+---------+--------------------------------------------------+
| ``u_rhs_bank``               | 256x32  | b(m) at address m, per step                      |
+------------------------------+---------+--------------------------------------------------+
| ``u_sol_bank``               | 256x32  | w(m) at address m during assembly, then x(m)     |
|                              |         | after the back substitution                      |
+------------------------------+---------+--------------------------------------------------+

The macros have no reset, so the configured flag guards their contents. BIST pins are tied
inactive, A_DLY is tied high and the byte masks are tied high for full-word writes. The
wrappers hold A_MEN low while ``scan_mode`` is 1. At eight lanes each lane talks only to the
bank of its columns. At other lane counts ``operand_xbar`` arbitrates each bank, and an SVA
assertion flags a read and a write sent to one bank in one cycle.

SRAM timing
-----------

The 512x64 read access is 6.4 to 6.6 ns at the slow corner against the 7.84 ns period, and
the 256x32 access is 5.1 ns. After the 0.24 ns setup uncertainty and the capture register's
setup, about 0.9 ns is left (estimate). So every SRAM output goes into the wrapper's register
with no logic in front, placed within about 50 um of the pins, and read data has a latency
of 2 cycles.

Input hold at the slow corner is 0.85 ns on address and 1.05 ns on data and mask at sharp slews, and
up to 1.38 ns at slow slews. At the fast corner it is 0.34 and 0.41 ns. With the masks tied,
76 pins of each 512x64 and 43 of each 256x32 carry hold checks, about 1,000 in all. The
macros are clocked early from the tree. The lead adds to the read path and to input hold,
and costs only input setup, where the registered address and data paths have several ns to
spare. The lead is bounded by the hold of the read-data registers at the fast corner, where
the access is still 2.35 ns. Hold buffers cover the rest pin by pin.

We lead the macros by 0.60 ns at the slow corner. That is the placement margin (see Stage
margins), so the read paths hand over from placement with the same slack as the logic
around them. Without the lead, the routed read paths kept only +0.27 ns after the tree
(run record SRAM clock lead and clock wire estimate).

Clocks, resets and modes
------------------------

``core_clk`` clocks everything except the fabric side of the two FIFOs, the skid buffer and
the output register stage. The crossings are:

* the Gray pointers of both FIFOs, each through ``sync_cell`` (two flops),
* the packet-done toggle from the core to the fabric side, and the reset handshake in both
  directions, through ``sync_cell``,
* the FIFO data words, which cross unsynchronized. The synchronized pointers qualify them,
  and a maximum-delay constraint bounds them.

No clock gate covers a synchronizer, and the status registers are never gated.

The link domain holds the fabric-side stream registers and both FIFOs, with their storage,
their pointers on both sides and their packet framing. ``fabric_rst_n`` resets its fabric side
through a ``reset_sync`` on ``fabric_clk``. The core side of each FIFO is reset synchronously on
``core_clk`` once the fabric reset has crossed. ``core_rst_n`` resets the core domain and
leaves the link alone. It clears the status registers and the core-ready flag at once, through a
``reset_sync`` on ``core_clk``. Every other core register takes it through
``reset_sync_clocked``, whose output asserts as well as releases on an edge: the port clears its
first flop, as in ``reset_sync``, and two more flops on ``core_clk`` follow it, so that no port
drives a data pin,
because those registers feed registers of the link domain on the same clock, which a core reset
does not clear. Cleared between two edges, they would change the inputs of those registers
inside the setup window (release 4.1). The clear itself reaches the units late in the cycle,
after about 4 ns of reset tree, and the timing checks do not follow a path through a clear pin.
The parser's take, its acknowledge and the formatter's offer are therefore also gated by the
synchronizer's output as data, a path that the setup check times, so the link registers see the
reset at one edge whatever the clear's arrival. With both resets low, ``reset_sync_clocked`` is
cleared at once as well. The core reset state crosses to the fabric side, where it lowers
``s_axis_tready`` within 3 cycles. A core reset therefore never
touches a signal that the host samples, except through fabric-clocked registers.

There are two modes:

* ``func``, with ``scan_en`` and ``scan_mode`` at 0.
* ``shift``, with ``scan_mode`` at 1 and both clocks at 25 MHz. ``scan_en`` drives the SCE pin
  of every clock gate (``sg13g2_slgcp_1`` behind ``clock_gate``). The reset bypass is the last
  element of each domain's reset tree, and the SRAMs are disabled.

There are 16 scan chains. The flops of each clock domain have their own chains, balanced
within the domain, and no chain ends on the first stage of a synchronizer. The scan flops are
swapped in after the floorplan and the chains are stitched by location after the first
global placement.

Floorplan
---------

The outline is a 3:2 rectangle (width to height) at 62% utilization. We measure utilization
on the placed design before the clock tree as standard-cell area (scan flops, clock gates and
repair buffers in, fill and taps out) plus macro area, over the core area less the keep-out.
The macros take 1.90 mm2 (twelve of 0.150 and two of 0.050). With the planned 1.9 mm2 of
cells the core is about 3.05 x 2.04 mm (estimate).

A 300 x 300 um region at the northeast corner is kept for the chip's ring oscillators. It
holds no cells and no routing below TopMetal1. All 195 signal ports are on the south edge,
in a port field in the gap of the south macro row.

All macros stay unrotated, so that their Metal4 supply pins cross the horizontal Metal5
straps, and every pin edge faces a logic band. The twelve 512x64 macros stand in four rows of
three.

+----------------------------+----------------+------------------------------------------+
| Row                        | Orientation,   | Macros                                   |
|                            | pins facing    |                                          |
+============================+================+==========================================+
| North edge, west of the    | R0, south      | ``u_factor_bank_0`` .. ``_2``            |
| keep-out                   |                |                                          |
+----------------------------+----------------+------------------------------------------+
| Upper centre               | MX, north      | ``u_factor_bank_3``, ``u_const_bank_0``, |
|                            |                | ``u_const_bank_1``                       |
+----------------------------+----------------+------------------------------------------+
| Lower centre, back to back | R0, south      | ``u_factor_bank_4``, ``u_sched_bank``,   |
| with the upper             |                | ``u_index_bank``                         |
+----------------------------+----------------+------------------------------------------+
| South edge                 | MX, north      | ``u_factor_bank_5`` .. ``_7``, port      |
|                            |                | field in a gap below the channel         |
+----------------------------+----------------+------------------------------------------+

The north band holds lanes 0 to 3 (0 to 4 at nine lanes), ``assembly`` and ``config_store``,
facing the constant banks. The south band holds the other lanes, ``stream_rx``, ``stream_tx``,
``solve_seq`` and the two 256x32 macros, which sit beside the port field because together they
are 833 um wide. At eight lanes lane b sits at the pin edge of factor bank b, so operand reads
and write-backs stay in their band.

The centre rows leave one channel between the first macro and the other two for
``pivot_unit`` and ``factor_seq``. Its width is the core width less three macros (2,353 um) and
their halos, about 600 um at eight lanes and about 350 um at four (estimates), since the cell
area sets the core width. It carries the broadcasts, the pivot inbound path, the column
loads and template writes of ``assembly`` and control, about 450 nets (estimate). A 600 um
channel has about 1,400 free vertical tracks on Metal2 and Metal4 (estimate). At a lane count
other than eight, lanes also reach banks of the other band, which adds crossbar nets to the
channel. The placement stage therefore counts the channel's tracks against the nets that
cross it, and the row arrangement is settled after the first cell count.

Band heights follow each band's synthesized area, so that neither band exceeds about 70%
after scan, clock tree and repair growth.

Power grid
----------

The grid has Metal1 rails along the rows, Metal4 straps over the standard cells, Metal5
straps that also cross the macro supply pins, and TopMetal1 straps that carry the block's
supply pins. Nothing is drawn on TopMetal2, which belongs to the chip's power. Only
TopMetal1 crosses the keep-out. The TopMetal1 straps run north to south, 6 um wide, with one
VDD and one VSS strap every 120.96 um (29 of each).

The chip feeds the block through TopVia2 where its TopMetal2 straps cross ours. We assume
that the chip runs its TopMetal2 straps east to west over the block, one VDD and one VSS strap
of at least 10 um every 200 um, fed from both sides of the block. This is the block's
integration assumption. Sign-off feeds the grid at exactly those crossings, given as
``power.sources`` in the sign-off configuration, with VDD at y = 80 + 200k um and VSS at
y = 180 + 200k um. That makes 348 VDD and 319 VSS landings of 6 x 6 um.

Static IR drop must stay within 3% on each rail, counted from the chip's supply to the cells.
The chip's grid and the block's grid share this budget, since their drops add. The block draws
about 100 mA (119.0 mW on the workload at the typical corner, 1.20 V). Each TopMetal2 strap of a
rail then carries about 8.3 mA, spread over the 3.54 mm of block it crosses. At 14.5 mohm per
square a 10 um strap fed at both ends drops 5.3 mV (0.44%) at its middle. We give the block 1%
(12 mV) below the landings and leave 2% to the chip's TopMetal2 grid and supply path. Between
two landings 200 um apart a TopMetal1 strap drops only about 26 uV, so a coarser chip grid
would change the block's figure little.

The drop is computed with the activity of the workload run. The timer's default activity puts
a hot spot into the reciprocal unit near the east edge that the workload never makes, and then
reads 2.0% on VDD and 2.4% on VSS. With the workload and the landings above, the drop is
0.813 mV (0.068%) on VDD, at the root buffer of ``fabric_clk`` on the south edge, and 0.782 mV
(0.065%) on VSS (sign-off run ``signoff_lead``). The Metal4 straps at 30.24 um therefore leave
more than 11 mV of the block's share, and we keep them (run record Static IR drop by activity
and feed point).

The kit's density rules ask for 35% to 60% of every metal from Metal1 to Metal5, 25% to 70% of
TopMetal1 and 35% to 55% of Activ over the die, and at least 25% in any 800 x 800 um window.
Routing leaves Metal2 at 16%, TopMetal1 at 16% and Activ at 34%, so ``flow/fill.py`` adds fill
shapes to the merged GDS, in its top cell only. The database and the DEF stay without fill.
Metal fill keeps 0.42 um from wires and TopMetal1 fill 3 um. Activ fill stays 1.1 um outside
every cell, since the rows hold the rest of Activ. Fill keeps at least 1 um, or its layer's
space, from the keep-out and from the die's edge, where the chip's own shapes may come. Metal1
to Metal4 get no fill over the SRAMs. TopMetal2 is left to the chip, which must bring it to its
own 25% minimum.

The density rules are rules of the whole chip after its fill, and sign-off does not judge them
on the block. We still deliver the block's GDS filled, because the abstract blocks Metal1 to
TopMetal1 over the whole die, so the chip's fill cannot reach inside the block. With our fill
the block met every density rule of Activ and Metal1 to TopMetal1, over the die and in every
window, in the last sign-off run that checked them (``signoff_lead``).

Clock tree
----------

The ``core_clk`` root is in the port field, with a trunk up the channel and a tree of at most
eight loads a driver into each band. The SRAM clock pins are tapped early to give the lead
described in SRAM timing. After the tree is built, each macro gets a buffer of its own at its
clock pin. The buffer is fed from the tree net on the macro's own branch whose arrival lies the
lead plus two buffer delays ahead of the earliest register that captures the macro's read data,
through a tap buffer beside that net's driver, so that the long wire to the macro loads the tap
and not the tree. The buffers that then drive nothing are removed, and a tap whose lead falls
short of the target moves up the tree, at most twice. Placement already times the macro clock
pins with the lead as ideal latency. ``fabric_clk`` drives a small tree in the south band around the port
field. The port registers of both clocks sit by the port field so that their clock arrival
stays within the skew window that the port budgets assume.

Stage margins
-------------

Each flow stage must show at least its own setup margin. Setup reads about 0.6 ns worse at
global route than after the tree on this kit, so placement and the tree each hold 0.60 ns and
global route holds 0.05 ns. The routed, extracted slack holds 0.45 ns on the router's
extraction, since that read 0.37 ns above sign-off's routed slack on the 2:3 layout (0.07 to
0.09 ns on the 3:2 one; run records *Release 4.0*, *Release 2.0* and *Wire estimate correlation
and stage margins*). The margins are
set in the technology set-up, which the flow generates from the installed kit at build time
together with cell lists per stage and per-layer RC for the estimates. Routed, extracted slack may fall below each stage's
slack by no more than that stage's margin. The route stage therefore reads the placement and
tree slack from their logs, repairs on global routes up to the higher of their floors (slack
less margin) plus its own 0.05 ns, repairs hold, reroutes the changed nets and repairs setup
again on the new routes until its own margin holds, and repairs on extracted wires up to the
highest floor of all earlier stages, the repaired global-route slack less 0.05 ns included. At 7.14 ns global
routes read over 1 ns worse than the tree on single lane paths, and a single net that the
router detours (2,074 um for a 572 um span on release 2.0's first layout) can cost more than
0.05 ns on its own.

+-----------------+--------+------------------------------------------------------+
| Stage           | Margin | Covers                                               |
+=================+========+======================================================+
| Placement       | 0.60   | Clock skew and OCV that ideal clocks hide, plus all  |
|                 |        | later losses                                         |
+-----------------+--------+------------------------------------------------------+
| Clock tree      | 0.60   | The loss at global route, plus the later losses      |
+-----------------+--------+------------------------------------------------------+
| Global route    | 0.05   | The step from routing estimates to extracted         |
|                 |        | parasitics                                           |
+-----------------+--------+------------------------------------------------------+
| Detailed route  | 0.45   | The router's extraction against sign-off's           |
+-----------------+--------+------------------------------------------------------+

The ECO stage after routing holds no margin of its own. It resizes the drivers that the block
lists, times both corners on extracted wires and repairs what fails there: negative setup or
hold slack, hold with the test inputs free, and broken slew, capacitance or fanout limits, with
slew and capacitance always repaired in its first round with a 15% margin.

The estimates use the platform's per-layer fit for signal wires. Clock wires are estimated at
the layer values weighted by the share of this block's routed clock wire on each layer
(Metal2 13%, Metal3 13%, Metal4 34%, Metal5 39%, TopMetal1 2%), which gives 1.00 ohm and
0.136 fF per um. The platform's own clock value (2.49 ohm per um) made each clock path about
0.45 ns slower than extracted, because its tree routes lower than ours.

Values fixed by later runs
--------------------------

* ``LANES`` is the value in the accepted range whose synthesized cell count comes nearest the
  planned 105,000. Eight lanes gave 196,523 cells and four gave 148,653, so ``LANES`` is 4.
  The accumulator files keep 256 entries in total at any lane count, so four lanes take a
  quarter off rather than a third (see the introduction). At four lanes the step of the reference problem takes 9,185
  cycles against 19,600 in the testbench (8,793 against 13,000 at eight lanes).
* The outline follows from the cell area of the first placement at that lane count, by the
  outline rule in Floorplan. It is fixed at RTL freeze (below).
* The channel width is whatever the core width leaves in the centre rows, 1,144 um at four
  lanes.

RTL freeze
----------

The RTL was frozen on the RTL of commit 13c4de5, and the freeze was declared with commit
56712a9, which fixes the outline in the floorplan script. The routed runs up to then called for
no RTL change: setup and hold were met at every corner with margin and global routing had no
overflow. Since the freeze an RTL change needs a reason from a report, a review finding or a
failing test, and the commit names it. The changes since the freeze are:

========  ==============================================================================
Commit    Reason
========  ==============================================================================
d238b66   Failing test ``test=uncoupled``: two hosted columns final together drove the W
          bus in one cycle and the factorization hung. Diagonals and W broadcasts now
          leave the lanes in column order.
========  ==============================================================================

The outline is fixed with it:

=============================  ==========================================
Die (width x height)           3,538.08 x 2,358.72 um (3:2)
Die area                       8.345 mm2
Core                           inset 10.08 um east and west, 11.34 um north and south
Core area less the keep-out    8.134 mm2
Utilization before the tree    62.4% (cells 3.175 mm2, macros 1.900 mm2)
=============================  ==========================================

The block's layout settings (``flow/block/settings.tcl``) set these values, and
``scripts/check_floorplan.py`` fails on any other die.

Release 1.1 change
------------------

Release 1.1 adds three flags to report beat B that say where a non-finite value arose (bits
[51:49], see the interface specification, Pivot report). The host uses them to choose between
its own data, more regularization and a rescaled right-hand side. The change is made as a
functional ECO on the routed database of release 1.0, the way the block takes late changes on
the chip. The RTL of release 1.0 stays as it is, and the change is a patch (``eco/``) that the
build applies to a copy.

The RTL change is small. Each lane keeps a second flag for non-finite x-accumulator updates,
``factor_seq`` keeps one sticky flag for each source beside ``nonfinite_seen``, and
``stream_tx`` puts them into report beat B. The netlist change follows it cell by cell:

==================  ===================================================  ======  =====
Place               Change                                               Flops   Gates
==================  ===================================================  ======  =====
Each of 4 lanes     ``nonfinite_x``: the lane flag's data ANDed with     1       1
                    both bits of the result kind (and3)
``factor_seq``      ``nonfinite_assembly_seen``, ``_factor_seen`` and    3       13
                    ``_solve_seen``: next = ~step_start & (flag | set)
                    (two nor2 each), the lanes' factor updates (4
                    nor2b and or4), their x updates (or4), and a buffer
                    of ``step_start``
``stream_tx``       bits 49 to 51 of the stage register: old data OR     0       5
                    (RESULT_REPORT_B and flag), 3 a21o, a buffer of the
                    state decode, and the factor flag ORed with the
                    pivot unit's (or2)
==================  ===================================================  ======  =====

That is 29 cells, 7 of them scan flops. The new paths are short, and a new flop sits on a clock
leaf other than its neighbours', so we expect about one hold buffer for each new flop, and
estimate 36 cells in all. The new cells touch about 80 nets.

New cells take free sites beside the logic they join: the lane cells beside each lane's
``nonfinite`` register, the sticky flags beside ``nonfinite_seen`` (about 2,020 x 830 um), and
the report logic beside the stage registers of bits 49 to 51 (about 2,400 to 2,600 x 560 um).
No released cell is moved or removed. Each new flop hangs on a leaf of its own clock whose
buffer lies within 60 um and has room under the fanout limit of 8. Where no such leaf exists, a
copy of the nearest leaf buffer is added beside the new flop on the same parent net, so that its
latency matches its neighbours'. The reset and scan enable nets are those of the same source
nearest to the new flop that have room. It joins the nearest chain among the shortest of its domain, so the 15 core
chains stay within one flop of each other. The change script (``eco/nonfinite_source.tcl``)
finds its cells by register name, and by the net name of the released netlist only for the
state decode of RESULT_REPORT_B. The stage (``flow/functional_eco.tcl``) legalizes the new
cells with every released cell locked, routes the nets of new cells alone, and repairs hold on
the new paths to the flow's margin with every other net and cell kept as released. The timing
ECO, fill and GDS then run as for release 1.0.

Release 2.0 power design
------------------------

Release 2.0 keeps the function, step latency, outline, keep-out, pins and pin order of release
1.1 and must draw at most 90 mW on the workload at the typical corner and at most 12 mW idle
(both clocks running, a CONFIG loaded, no step). Release 1.1 draws 119.1 mW on the workload and
100.3 mW idle (run record *Power of release 1.1*). Nearly all of it is the clock of the 12,556
registers on no gate (62.6 mW) and of the leaf buffers that feed them (about 32 mW), while those
registers take a new value in a few percent of cycles. The data switching is small, so the
design gates clocks and builds the tree below the gates. Nothing is gained from a timing
exception, and the 7.84 ns period at slow with OCV and uncertainty stays.

The changes, each with the saving the analysis expects on the workload:

=================================================  =====  ==================  ==========
Change                                             Gates  Enable              Saving mW
=================================================  =====  ==================  ==========
Stream FIFO storage, a gate for each word          32     the word's write    11.7
FMA pipeline, a gate for each stage's data         20     the stage's valid   11.4
Reciprocal pipeline, a gate for each stage         7      the stage's valid   2.5
SRAM read registers, loaded only on a read         14     the read strobe     up to 4
Lane slot registers, a gate for each group         some   the slot's write    up to 5
Each unit, a gate that closes while it has no      12     the block's work    idle
work (lanes, assembly, sequencers, configuration)
=================================================  =====  ==================  ==========

The first five reuse enables that the RTL already has, so nothing changes at the ports. A
register behind a write gate loads in exactly the cycles in which it loaded before. A pipeline
register behind a valid gate loads only when a valid operation enters its stage, so between
operations it holds where it used to take whatever its inputs carried, and it is read only
together with its valid. An assertion beside each gate checks that no write falls in a cycle
where it is closed. The unit
gates make the idle figure: only the parser, the status registers and the synchronizers, which
no gate may cover, keep their clock between steps. Each gate is placed beside its registers, and
the tree is built below it with at most eight loads a driver, so that the leaves of a closed
gate are quiet. Every gate opens with ``scan_en`` in shift mode, so the 16 chains shift as
before.

The unit gates sit above the units' own gates and share one enable. They cover
``config_store``, the configuration write registers of ``solver_core``, ``assembly``,
``factor_seq``, ``pivot_unit``, ``operand_xbar``, ``solve_seq``, each lane and the reply
formatter of ``stream_tx``. The enable comes from a register on the free clock, set while a beat
is in the input FIFO or the parser's beat register, while the parser has a packet open, while
the formatter, ``config_store`` or a solver unit is not idle by its own state, and while the
link is in reset. It falls 8 cycles after the last of these. A beat shows in the FIFO a cycle
before the parser can take it, so the gates are open in the cycle of a header beat and waking
costs no cycle. An abort opens the gates in its own first cycle. The idle flags include every
pipeline (FMA, reciprocal, the pivot chain and the bank reads), so the 8 cycles are a margin
and not a bound. They are also short enough for the gates to close between packets in every
bench run, so the bench wakes the units from closed gates. An assertion beside each unit gate
checks that a closed gate holds an idle unit to which nothing is sent.

RTL freeze and layout of release 2.0
------------------------------------

The RTL of release 2.0 is frozen at commit 747be51: the stage and word gates (de2efbd), the
unit gates (7f3c041) and the FIFO words written as one register each (747be51). Later commits
change the flow, the checks and the records, not ``rtl/``.

The layout keeps release 1.0's floorplan. The power changes add no path between units: each gate
sits inside its unit, and the only new net that crosses the block is the unit enable, a register
beside the parser that drives 12 gates. The data flow that placed the macro rows, bands and
channel is therefore the same, and no macro or band moves. Utilization before the tree is
62.1%, against 62.4% for release 1.1's RTL on the same outline, since the gates took
about 4,500 cells out of synthesis. The pins come from a table of release 1.0's layout
(``flow/block/pins.tsv``) and not from the pin placer, which moved 113 pins on the first
layout of the new netlist.

The clock tree is built as before, with at most eight loads a driver and the SRAM clock pins
tapped early, and below each gate the tree builder makes a subtree of its own. Cells were not
sized down for power. The workload lies 23 mW under the goal and idle power under its bar
without it, and the 0.39 ns of setup slack that sign-off reads is left as margin.

On the signed layout the workload draws 67.06 mW by sign-off against release 1.1's 119.13 mW,
and 4.99 mW idle by the project's bench against 100.3 mW (run record *Release 2.0*). The
registers' power falls from 72.9 to 34.1 mW and the clock tree's from 35.8 to 22.2 mW. The
units that only a unit gate covers draw slightly more than before, since they are busy for
most of the workload.

Speed grade (release 3.0)
-------------------------

Release 3.0 is the same block at 140 MHz: ``core_clk`` at 7.14 ns at the slow corner with 5% OCV
and 0.24 ns of setup uncertainty, the function, bench, outline, keep-out, pins and pin order of
release 2.0, and no cycle added to a step. A Newton step of the reference problem (9,185 cycles)
then takes 65.6 us instead of 72.0 us.

The period is stated once, in design.json. The constraints read it from there for the clock,
the reset bound and both crossing bounds, and the idle, four-state and unit benches, the
lane-count script, the workload activity run and the cycle model take it from the same entry.

The period is bounded by the 512x64 macro. Its read access at slow is 6.42 to 6.45 ns at the
clock slews and loads of this layout (6.48 ns with the extracted load of the worst read),
and 6.73 ns at the Liberty's largest clock slew and load, 7.06 ns with 5% OCV. At 7.14 ns the
macro's cycle therefore stays above its own access at the slow corner. The Liberty gives no
minimum period, so a faster grade could pass static timing with a larger clock lead while the
macro started a read before the last one had ended, and no check would see it.

Release 2.0's layout timed at 7.14 ns fails setup by 0.313 ns on 85 endpoints, all of them
logic, with the SRAM reads at +0.25 ns (run record *Release 2.0's layout at 7.14 ns*). The
changes, each with the slack it should buy, are:

==================================  ===============================================  ==================
Change                              Reason                                           Should buy
==================================  ===============================================  ==================
Synthesis and repair at 7.14 ns     the four failing classes are logic with one or   worst logic path
                                    two under-driven stages                          from -0.31 to
                                                                                     above +0.1 routed
SRAM clock lead 0.60 to 1.30 ns     the read holds +0.25 ns, the inputs +1.74 ns;    reads +0.4 ns,
                                    under OCV the tree keeps only about 0.6 of the   inputs -0.7 ns
                                    lead it aims at
Reset trees sized up at placement   recovery paths through chains of the smallest    placement margin
                                    buffers missed the placement margin with ideal   held on recovery
                                    clocks (0.389 ns)
Route stage margin 0 to 0.10 ns     the router's extraction read 0.07 (2.0) and      routed verdict
                                    0.09 ns (1.0) above sign-off                     carried to
                                                                                     sign-off
Tap buffers for the lead            lead buffers on nets near the root slowed a      port skew within
                                    branch by 0.8 ns and broke the port skew         0.5 ns
                                    (0.644 ns)
Repair on global routes up to the   the lanes' control paths read up to 1.17 ns      routed slack
placement and tree floors           worse on global routes than after the tree       within each
                                                                                     stage's margin
==================================  ===============================================  ==================

The read registers keep their place on the tree. A later clock on them would cost the paths out
of them what it gives the reads, and those keep only +0.20 ns. The input side of the macros can
give the lead and keep more than 1 ns, and an earlier macro clock adds to the macros' input hold
slack instead of costing it. The read registers' hold at fast (+1.47 ns at 0.60 ns of lead)
bounds the lead near 2 ns. No timing exception, period, uncertainty or derate changes, and the
RTL stays that of release 2.0.

The RTL of release 3.0 is frozen at commit 747be51, the RTL of release 2.0, with no change. The
layout keeps release 2.0's outline (3,538.08 x 2,358.72 um), keep-out, pin table and pin order,
and its utilization before the tree is 62.4%, against 62.1% for release 2.0, from the
repairs at the shorter period and the larger reset buffers.

Routed verdicts come from the route stage's own extraction with the 0.10 ns margin, which
carries the measured gap to sign-off, and each candidate layout is then timed by
``signoff run --only timing`` before the whole sign-off.

Spare cells (release 3.1)
-------------------------

Release 3.0 has no spare cells, so any fix to it would need new base layers, and it signs off
at +0.026 ns of setup on one path, so any fix that reroutes wires near that path reopens
closure. Release 3.1 is release 3.0 with both put right by an ECO on 3.0's routed database: the
RTL (747be51), bench, pins, pin order, outline, keep-out, clocks and limits stay, every 3.0 cell
keeps its place, size and connections, and the new cells take sites that fillers held. A new
layout with the spares placed before the tree would reopen 3.0's closure for cells that do
nothing, so it is not taken.

A fix of release 1.1's size added 42 cells: 7 registers, 22 gates, 5 clock leaf buffers and 8
repair buffers, with wires of 900 to 1,200 um. A metal-only fix cannot add a cell, so it needs
spares of every kind that such a fix uses, diodes for its long wires and strong buffers for its
loads, within a distance that its timing can afford.

The module is the same everywhere:

==========================  =====  =============================================
Cell                        Count  Use
==========================  =====  =============================================
``sg13g2_sdfrbpq_1``        3      registers (scan flop with reset, as the
                                   design's)
``sg13g2_nand2_1``          2      logic
``sg13g2_nor2_1``           2      logic
``sg13g2_a21oi_1``          1      logic
``sg13g2_o21ai_1``          1      logic
``sg13g2_xor2_1``           1      logic
``sg13g2_mux2_1``           1      logic
``sg13g2_inv_1``            2      logic, polarity
``sg13g2_inv_4``            1      drive
``sg13g2_buf_2``            1      drive
``sg13g2_buf_8``            1      drive of a long wire
``sg13g2_antennanp``        2      antenna repair, unconnected
``sg13g2_tiehi``            1      a constant for a fix, output open
``sg13g2_tielo``            5      ties of the 36 inputs, 8 at most each
``sg13g2_buf_4``            1      the module's own clock leaf
==========================  =====  =============================================

Every input is tied low and every output is left open. The flops' reset is tied asserted, so
they never switch. The module takes about 400 um2.

Distance. A spare gate that drives a wire of length L adds delay at the slow corner, with the
extraction's 12% of extra capacitance, of about

====================  ======  ======  ======
Driver                100 um  300 um  500 um
====================  ======  ======  ======
``sg13g2_inv_1``      0.10    0.26    0.43 ns
``sg13g2_buf_2``      0.05    0.13    0.22 ns
``sg13g2_buf_8``      0.01    0.04    0.06 ns
====================  ======  ======  ======

so we hold every logic cell within 300 um (Manhattan, between cell centres) of a spare of each
type. A one-stage gate there costs at most a quarter of a nanosecond, which a path with the
placement margin can carry, and a longer net takes a spare ``buf_8``. The modules sit on a grid
of 15 columns and 10 rows over the core (234.5 x 233.6 um), one module at each point whose
60 um neighbourhood has room in free sites. Points on the macros, their halos and the keep-out
have none, so 107 of the 150 points carry a module, over both bands, the channel and the rows
between the macros. A measured 95th percentile near 200 um and a largest distance near 290 um
fit the bound.

Room for two fixes of release 1.1's size near any logic cell means 14 registers and about 60
gates, inverters and buffers. With three flops a module, every logic cell has at least that
many within 750 um, the span of release 1.1's flag wires. That is 107 modules of 25 cells and
18 clock feed buffers, 2,693 cells or 1.5% of the placed design, and 0.043 mm2, within the point
of utilization that the floorplan window leaves (62.4% to 63.5%).

Clocks. A spare flop is clocked now, since a tied clock is an unclocked register to the
timer's checks, and a later fix that joins it to a full leaf (eight loads, within the 150 ps
clock slew) could not add the buffer it needs. Each module's flops hang on a leaf buffer of
their own, placed in the module on the nearest parent net of leaf buffers that has room and is
driven by a ``buf_8`` or ``buf_16``, as release 1.1's fix took a copy of its neighbour's leaf.
The flops then have the latency and the clock gate of the registers around them, on
``fabric_clk`` near the stream units and on ``core_clk`` elsewhere, and the spare map records
each flop's clock and gate. A module more than 100 um from its parent net takes a feed buffer
beside the net's nearest load, so the parent only gains a short stub. No module joins a net that
only the capturing side of a hold path within 0.15 ns, or only the launching side of a setup
path within 0.45 ns, runs through (router's extraction), since the new load delays the
registers below it by a few picoseconds.

Setup margin. The worst path of 3.0 is lane 3's read-gate enable: the gate is clocked 1.25 ns
before the pivot slot register that launches it (the register sits behind the lane gate, a
level-2 gate and two more tree levels), and the enable runs about 1.9 mm of wire through three
weak drivers (the register's Q with 355 fF, a two-input AND with 205 fF and a two-input NAND with
227 fF). A buffer beside each driver takes its far loads, so the drivers see short wires and
the critical loads stay on them. The flags gate's enable in the same lane, the next path once
the read gate was mended (+0.310 ns), gets the same treatment at three more drivers. The aim is
at least +0.212 ns at sign-off (3.0's placement slack less its 0.60 ns margin), with room above
it for the spares' clock loads and the router's gap. No cell of 3.0 moves or changes size, no
exception is added and no period, uncertainty or derate changes.

The router's extraction read 3.0's worst path 0.27 ns above sign-off, against 0.07 to 0.09 ns
before. Most of it is the cell library: the flow's set-up reads the kit's Liberty (revision
0.1.4) and sign-off the platform's copy (0.1.3), and sign-off's parasitics timed with the copy
give sign-off's figure to the picosecond. A later layout should read the copy that sign-off
reads. The stage-margin record now takes the routed figure from sign-off's parasitics, timed
with that copy.

Checks. The frozen check compares 3.1 with 3.0's final layout and keeps ports, pins, pin order,
outline, placement, logic and the clock tree, with the spares and the margin buffers named in
its exceptions. Sign-off's structure, constrained and crossings checks ran on four modules first
(``--only`` on the ECO database). The project's scan check and scan shift simulation know a
spare flop by its connections (data, scan data and scan enable on ties, output open), so a used
spare left off the chains still fails them. The floorplan check takes 3.0's placed cells plus
the ECO's list of added cells. A metal-only ECO stage, with a sign-off configuration that keeps
the base layers, is tried once outside CI on a function-preserving buffer pair with a long wire.


Outcome. Release 3.1 signed off with ``--release`` (31 checks, record 18 of 18). The 107 modules
(2,693 cells) put every spare type within 288 um of every logic cell and 18 flops and 78 gates
within 750 um, at 62.94% utilization. Setup reads +0.339 ns at sign-off (the floor is +0.212 ns),
now on lane 3's FMA tag into the factor sequencer, and hold +0.117 ns at fast. Every stage holds
its margin on sign-off's parasitics (routed 0.473 ns below placement). No 3.0 cell moved, was
removed or changed size. The metal-only stage made its trial change from spares alone (run
record *Release 3.1*).

Step done as a level (release 3.2)
----------------------------------

The status outputs are ``core_clk`` registers, and the chip takes them into its own clock
domains through two-flop synchronizers. Its interrupt controller latches the synchronized
rising edge of ``status_step_done``, and neither ``fabric_clk`` (100 MHz) nor the chip's bus
clock is faster than 10 ns. A pulse of one core cycle (7.14 ns at 140 MHz) can fall between two
sampling edges, and the chip then misses a finished step. From release 3.2 ``status_step_done``
is a level: it rises at the edge where the pulse rose, one core cycle after the last RESULT beat
is written into the output FIFO, and falls at the edge where ``status_busy`` rises for the next
packet of any type. A core reset clears it at once. The abort of a fabric reset clears it too
and wins over a rise at the same edge, so a RESULT whose flush the core has seen never raises
it (3.1's pulse could appear there). A cut RESULT raises nothing. The stream outputs, the pivot
report, the cycles of a step, the other status outputs and the ports stay as they are.

The next header cannot be taken before the reply's acknowledge has crossed to ``fabric_clk``,
so the rise always comes first. With the host's next packet already waiting, the level stays
high only for that round trip: two ``fabric_clk`` edges of synchronizer, one for
``s_axis_tready``, one to take the header, one to write it into the input FIFO, two
``core_clk`` edges of synchronizer, one for the beat register, one for the parser and one for
``status_busy``. That is at least 4 fabric and 4 core periods, 68.6 ns (10 core cycles) at 100
and 140 MHz, enough for a reader at 100 MHz behind two flip-flops but short for one that waits on
the level. The chip therefore latches the edge, as the integration notes say.

It is an ECO in the requirements' sense. The mainline's RTL, bench and scripts stay those of
release 3.1, so ``make gds`` and ``make SPARES=1 gds`` still rebuild 3.0 and 3.1. The change to
the RTL, the interface specification and the bench is a patch in ``eco/`` that make applies to a
copy, as for release 1.1, and the copy's synthesized netlist is the one that sign-off's
equivalence check compares with the routed netlist. In the layout the change is made from
release 3.1's spares on the metal and via masks alone.

The register's data input becomes NOT abort AND (set OR (Q AND NOT clear)):

=========  ================================================================================
Term       Existing net
=========  ================================================================================
set        the register's present data net, the RESULT's done flag of the reply formatter
clear      the data net of the ``status_busy`` register (parser busy OR solver busy), so the
           level falls at the edge where ``status_busy`` rises
abort      an inverted copy of the fabric-state synchronizer's output, the core-side abort
=========  ================================================================================

The gates are NOR(abort, NOR(set, NOR(NOT Q, clear))), one inverter and three two-input NORs.
Those types come two to a module, and each is taken from a module that keeps the other one, so
every logic cell keeps every spare type as near as before. An AND-OR-invert would save a gate,
but the south-row modules have only one each, and taking it would leave cells south of such a
module 344 to 459 um from the next one, over the 300 um limit. The metal-only stage judges the
spares left over with the spacing script before it routes anything.

No cell is added, moved or resized and no base layer changes. The stage reroutes the four new
nets, the four existing nets that gain a load and the tie nets of the modules whose spares it
takes, checks each against the antenna rule and would join a spare diode where one is needed.
The status register keeps its cell, place, clock and scan position, and its output gains a
branch, so the status port budget (3.5 ns) and the new path are timed again in both modes at
both corners.

Outcome. The metal-only stage made the change from one spare inverter and three spare NOR2s
of three modules, routed 12 nets in one round and added, moved and resized nothing. The spares
left keep every type within 288.4 um of every logic cell. Sign-off counts 15 nets rerouted
(goal 24) and reads setup +0.339 ns and hold +0.117 ns at 7.14 ns, as release 3.1; the status
register's data pin gained slack (1.69 to 2.03 ns) and the ``status_step_done`` port lost 0.05 ns
of its 1.86 ns. The bench measured a shortest high time of 71.4 ns with a waiting packet, swept
the resets across the rise and caught every hand mutant of the changed line. The core-reset
sweep found that a beat in the output FIFO's write stage is written despite a core reset, which
the specification now says. ``make signoff`` gave SIGNOFF PASS with ``--record`` in a clean clone
(run record *Release 3.2*).

Release 4.0: the derivative for the next chip, a 2:3 outline with its ports on the west edge
--------------------------------------------------------------------------------------------

The next chip gives the block a slot of 2,420 x 3,630 um, taller than it is wide. The stream
interconnect, the clocks, the resets, the status synchronizers and the scan routing all arrive
from the west, and the chip's process-monitor ring oscillators sit at the block's southeast
corner. Release 4.0 is the block for that chip. It has the function of release 3.2
(``status_step_done`` held as a level) at the speed grade of release 3.0 (``core_clk`` at
7.14 ns), and it keeps the port budgets, the step (at most 9,185 cycles on the bench), the
workload power (at most 90 mW) and the idle bar (12 mW) of the 3.x releases. Only the layout is
new.

It is the first layout that the flow makes as the SG13G2 default on an outline it was not tuned
on. The derivative therefore supplies its own block files (``flow/block_4_0``: settings,
floorplan, bands, spares and power grid) and changes a shared stage only for a reason that the
outline gives. Each such change is listed with its reason in the layout flow (section Changes
for release 4.0).

Outline
~~~~~~~

A 2:3 die on the 0.48 um site and the 3.78 um row grid comes in steps of 10.08 x 15.12 um. We
measure utilization as in section Floorplan, now with the spare modules in: standard cells
(spares, scan flops, tree and repair buffers included) plus macros, over the core less the
keep-out.

==============================  ===============================================================
Die (width x height)            2,368.80 x 3,553.20 um (2:3), origin at the lower-left corner
Die area                        8.417 mm2, within the slot's 8.785 mm2
Core                            inset 10.08 um east and west, 11.34 um north and south
Core area less the keep-out     8,208,232 um2
Utilization, floorplan          61.0%, expected from the netlist
Utilization, trial placement    62.5% (cells 3,232,713 um2, macros 1,900,206 um2)
==============================  ===============================================================

The outline was fixed after the trial placement.

Keep-out
~~~~~~~~

The ring oscillators take the square of 300 x 300 um at the southeast corner (x from 2,068.80
to 2,368.80 um, y from 0 to 300 um). It holds no cells, no rails and no routing below TopMetal1.
The floorplan cuts the rows there, covers it with a placement blockage and draws obstructions
on Metal1 to TopVia1 into the block's database. Those obstructions stay in the database, and
the abstract opens the corner to the chip below TopMetal1 (see Hand-off below).

Macro rows and the vertical budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a 2:3 die height is the scarce dimension, so the twelve 512x64 macros (784.48 x 191.34 um
each) stand in six rows of two, flush with the core's east edge at x = 768.96 and 1,573.92 um.
They stay unrotated, R0 with the pins on the south edge and MX with the pins on the north edge.
With 10.08 um halos, and 11.34 um between the macros of a back-to-back pair, the stacks take
about 1,231 um of the core's height and leave 2,299 um for the logic. From north to south:

=====  ============  ======  ==================================  ===================
Row    y (um)        Orient  Macros                              Pins face
=====  ============  ======  ==================================  ===================
A      3,349.08      R0      ``u_const_bank_0``, ``_1``          north band
B      2,682.36      MX      ``u_factor_bank_0``, ``_1``         north band
C      2,479.68      R0      ``u_factor_bank_2``, ``_3``         middle region
D      871.74        MX      ``u_factor_bank_4``, ``_5``         middle region
E      669.06        R0      ``u_factor_bank_6``, ``_7``         south band
F      11.34         MX      ``u_sched_bank``, ``u_index_bank``  south band
=====  ============  ======  ==================================  ===================

Rows B and C stand back to back, and so do rows D and E. Row F sits at the south edge with its
macros at x = 468.96 and 1,273.92 um, west of the keep-out rather than above it, which saves the
keep-out's height. The logic regions between the rows are:

==================  ==========  ========================  =========================================
Region              Height      y (um)                    Contents
==================  ==========  ========================  =========================================
North band          455.2 um    between rows B and A      ``assembly``, ``config_store`` and the
                                                          crossbar's far registers
Middle region       1,396.4 um  1,073.2 to 2,469.6        the four lanes, ``operand_xbar``,
                                                          ``pivot_unit`` and ``factor_seq``, across
                                                          the whole core width
South band          446.2 um    between rows F and E      faces the pins of rows E and F
==================  ==========  ========================  =========================================

No macro divides the middle region, so the pivot broadcast crosses no macro and the pivot
chain keeps its 16 cycles with no stage added. The farthest lane is about 1.9 mm from the far
end of ``pivot_unit``, and the broadcast's registered stages are timed against that span at the
trial placement.

The west column, 748.8 um wide (x from 10.08 to 758.88 um), holds the port field,
``stream_rx``, ``stream_tx``, the status registers, the synchronizers and ``solve_seq``. The two
256x32 macros (416.64 x 118.78 um) stand back to back at its east side (x = 332.16 um), beside
rows B and C. ``u_sol_bank`` is R0 at y = 2,551.50 um, with its pins south towards
``solve_seq`` and the stream units, and ``u_rhs_bank`` is MX at y = 2,681.62 um, with its pins
north towards ``assembly`` in the north band. Each SRAM's read registers are held in a 50 um
strip along its pin edge, as before.

Every net between the north band and the middle region, and between the middle region and the
south band, passes a pair of factor rows, and since the rows are flush with the east edge it
does so in the west column. The placement stage counts those nets against the column's
vertical tracks (``flow/block_4_0/bands.tcl``). TopMetal1 over the macros adds to them.

Pins
~~~~

All 195 signal pins are on the west edge on Metal3, 0.72 x 0.20 um each, on every fourth Metal3
track (a pitch of 1.68 um). They form one group per interface, 20.16 um apart, from south to
north ``s_axis_*``, ``fabric_clk`` and ``fabric_rst_n``, ``m_axis_*``, ``core_clk`` and
``core_rst_n``, ``status_*`` and ``scan_*``, and the field is centred on the middle region. No
pin is on another edge. The floorplan script places the pins from this rule, in sorted name
order within each group, and no pin table is kept. The pin centres are listed in the
integration notes (section Outline and pins).

Power grid
~~~~~~~~~~

The grid is that of the 3.x releases relative to the core: Metal1 rails, Metal4 straps of
1.2 um at a 30.24 um pitch, Metal5 straps of 2.2 um at 60.48 um, and TopMetal1 straps of 6.0 um
at 120.96 um with an offset of 40.32 um, which are the block's supply pins. Over the macros the
SRAM grid adds Metal5 straps of 2.2 um at 20.16 um. We assume the chip's TopMetal2 pairs run
east to west over the block every 200 um, VDD at y = 80 + 200k um and VSS at y = 180 + 200k um,
as in section Power grid. The supply feed points of sign-off's ``[power]`` table are generated
again from the routed layout (``make power-sources``).

Spare cells
~~~~~~~~~~~

A new layout has no earlier closure to protect, so the spares are placed with the design rather
than added by an ECO on a routed database. The module is release 3.1's (section Spare cells
(release 3.1)) without its own clock leaf buffer, 24 cells: 3 scan flops ``sg13g2_sdfrbpq_1``,
2 NAND2, 2 NOR2, one each of A21OI, O21AI, XOR2 and MUX2, 2 ``inv_1``, one ``inv_4``,
``buf_2`` and ``buf_8``, 2 antenna diodes, one TIEHI and 5 TIELO.

* The modules are placed fixed on a 230 um square grid over the core right after the floorplan,
  before the design is placed, and count in utilization.
* A grid point on a macro, its halo or the keep-out takes the nearest free sites up to half a
  pitch away, unless a module already stands within 115 um.
* The flops' clock pins join the clock port's net at the floorplan. Modules in the west column
  within 150 um of the span of the stream and fabric pins are on ``fabric_clk``, and all others
  on ``core_clk``. After the last placement, each module's flops move behind the clock gate of
  the nearest register of the same clock, so the tree builds them as leaves of a gated net and
  they stop at idle. Before the last placement this pulled the registers of a gated net toward
  the module and cost placement 0.4 ns, so it comes after it.
* Scan stitching leaves out every flop with the spare signature (scan data and scan enable on
  ties, output open), so the spare flops stay off the 16 chains.

That gives 143 modules (3,432 cells), 131 on ``core_clk`` and 12 on ``fabric_clk``, and 429
spare flops off the chains. The target stays that every logic cell has every spare type within
300 um on the final layout. The spare map is generated from release 4.0.

Cell library revisions
~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 showed that the stages read the kit's cell library (revision 0.1.4) while sign-off
reads the platform's copy (0.1.3). Release 3.2 timed +0.339 ns with 0.1.3 and +0.219 ns with
0.1.4. In release 4.0 every stage from placement on times and repairs at four corners, the
slow and fast corner of each revision, with setup at both slow corners and hold at both fast
ones. The final layout is timed on sign-off's parasitics with each revision in ``func`` and
``shift`` (``make library-revision``), and setup and hold must be at or above zero in all of
them.

Settings fitted on the 3:2 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock wire share per layer and the SRAM clock lead of 1.30 ns were fitted on the 3:2 layout
(sections Stage margins and Speed grade (release 3.0)). The trial placement uses them as they
are. Both are fitted again after the first 2:3 route, before the correlation and the stage
margins are judged.

Hand-off
~~~~~~~~

* The abstract has every signal pin on the west edge and blocks Metal1 to TopMetal1 over the
  die except the keep-out, which stays open below TopMetal1. TopMetal1 stays blocked there
  because the block's straps cross it. The keep-out's blockages stay in the block's own
  database.
* The abstract is read back in a session of its own, which takes the keep-out corner and the pin
  edge from the settings.
* The Liberty views are written per mode and corner with sign-off's cell library revision
  (0.1.3) and no derate, since the chip applies its own OCV. Each view comes from a session of
  its own with one corner loaded.
* The shift views are written from a view-only copy of the shift constraints without the case
  analysis on ``scan_en`` (``scan_mode`` stays at 1), so they carry the arcs of ``scan_en`` as
  well as those of ``scan_in``. Sign-off's shift mode is unchanged.
* ``make compare-views`` compares the views with release 3.2's. The port names and directions
  must be the same, every arc of 3.2 must be present, the added arcs must be exactly those of
  ``scan_en``, and the port timing must be within budget. Pin shapes and die size differ by
  design and are not compared.

Sources and releases
~~~~~~~~~~~~~~~~~~~~

The mainline takes release 3.2's function. The change patch's RTL, interface specification,
bench and bench notes are merged, so the mainline's bench equals the locked bench. Releases
3.0, 3.1 and 3.2 are rebuilt byte for byte from the whole tree of commit ae6f41d, the last
before the merge, by ``make release-3.0``, ``release-3.1`` and ``release-3.2``, and ``make gds``
builds release 4.0. A target that reaches into an older tree's history takes it from the
mainline's checkout.

Checks
~~~~~~

The sign-off configuration of release 4.0 includes its limits: release 3.0's clocks, port
budgets, step, power, IR drop, layers and cells, and a die area of at most the slot's
8,784,600 um2. Its ``[frozen]`` table starts at release 3.2's final layout and keeps the ports.
The project's own checks are:

===========================  ================================================================
Check                        What it looks at
===========================  ================================================================
Outline                      the 2:3 ratio, and the width and height against the slot
Utilization                  cells and macros over the core less the keep-out, as in Outline
Ports                        every signal pin on the west edge
Keep-out                     nothing drawn below TopMetal1 in the southeast corner
Spare spacing                every spare type within 300 um of every logic cell
Scan                         the 16 chains shifting at 25 MHz, with the spare flops off them
Four-state                   no unknown output after reset
Idle power                   the idle bar of 12 mW
Library revisions            setup and hold at or above zero with both revisions
Correlation                  the 2,000 worst paths and the stage margins on both extractions
Hand-off views               each view read back
View comparison              release 3.2's views, as in Hand-off above
===========================  ================================================================

The whole sign-off of release 3.2 peaked at 46,229 MiB of the machine's 48 GiB. It therefore
runs with the machine to itself and a job count chosen from the first run's memory, and it is
never split.

Status
~~~~~~

The trial placement read 62.5% utilization and these loads:

===============================  ========
Region                           Load
===============================  ========
North band                       46.6%
Middle region                    55.3%
South band                       47.8%
West column, north part          53.0%
West column, south part          53.8%
===============================  ========

Every load is the region's cells over its free rows and stays under the 70% limit. 653 nets
cross the upper factor rows and 700 the lower ones, against 3,162 vertical Metal2 and Metal4
tracks in the west column. Setup reads +0.869 ns with ideal clocks, so the 0.60 ns placement
margin is in hand. These are the first run's figures; the signed build read 62.6% and 55.5% in
the middle region with the reset trees in.

Outcome
~~~~~~~

The outline held: 7.14 ns and the 16-cycle pivot chain are met on the 2:3 floorplan with no
stage added, and no floorplan redesign was needed. ``make signoff`` with ``--record`` in a clean
clone of 9d5969c gave SIGNOFF PASS with 30 checks: setup +0.147 ns and hold +0.136 ns on
sign-off's parasitics, +0.056 and +0.108 ns with the kit's cell library, 79.23 mW on the
workload, 6.39 mW idle, IR drop 0.094%, the step at 9,185 cycles and the die at 8,416,820 um2 in
the slot's 8,784,600. The spares keep every type within 253.7 um of every logic cell. The views
compare with 3.2 as the hand-off section asks.

The first signed layout (0159076) read 12.57 mW idle, because the spare flops hung ungated on
the clock ports' trees. The placement stage now moves each spare module's flops behind the
clock gate of the nearest register of their clock after the last placement, which brought idle
power back under the bar.

One of the project's targets is missed and pending. The routed slack on sign-off's parasitics
lies 0.722 ns below the placement estimate (margin 0.60 ns), and global routing ends under its
own margin: nets between the bands and the middle region pass the factor rows, which placement
times as straight wires, and the router's extraction reads weak drivers on those wires up to
0.5 ns faster than sign-off's slow corner. The run record of release 4.0 gives the runs that
led here.

Release 4.1: function repairs
-----------------------------

Release 4.1 is release 4.0 with four faults of its function repaired. Outline, pins, pin order,
keep-out, grid, clocks, port budgets and limits are release 4.0's, and its sign-off
configuration keeps release 4.0's ports, pins, pin order and outline as frozen. The layout is a
new run of the same flow.

* A fabric reset stops every unit that a CONFIG keeps busy, the template build in ``assembly``
  included.
* The core units take the core reset through ``reset_sync_clocked`` (a flop that the port clears
  and two flops behind it), and the parser's take and acknowledge and the formatter's offer are
  gated by the same level as data (section Clocks, resets and modes). The interface
  specification gives the edges.
* The formatter counts the beats under way (FIFO fill, the write stage and the x beats whose
  read has started) and offers a beat while that count and the beat stay within the 16 words,
  so the FIFO fills and the output register holds a 17th beat.
* The CONFIG length formula's index term is formed from a 17-bit sum into 14 bits.

The placement stage caps the north band at 30% density during global placement, which keeps
lane logic below the upper factor rows as this plan's region table intends, and the route stage
repairs setup again after its incremental reroute until the global-route margin holds
(``doc/flow.rst``, section Changes for release 4.1).

``make compare-views`` takes release 4.0's views as its reference: the same pins and die, every
arc of release 4.0 and no added arc. Release 4.0 itself is rebuilt from the tree of e1bcff7.

The plan held: the repaired block meets 7.14 ns on release 4.0's floorplan with every stage
margin held and the views unchanged in pins and arcs. The README's section on release 4.1 gives
the sign-off figures and ``runs/release_4_1.rst`` the runs.
