Design review
=============

Before design work the plan was checked by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each finding below gives its failing case, its
severity, the fix in the design or the reason for none, and the test or run that covers it.
S1 to S15 are serious and M1 to M14 minor. R1 to R3 are further cases found by reading the
plan, and T1 is a case found by a test after the RTL freeze. The plans of releases 3.1, 3.2 and
4.0 and the repairs of release 4.1 were reviewed the same way, and their findings are in tables
of their own at the end, with IDs of their own. A test=NAME entry is a run of the testbench.
Every run of the bench list passes at LANES = 4, 8 and 9; the three runs of release 4.1's extra
bench run at LANES = 4 only. A sign-off entry names the run
record in runs/. A cover entry marked not run has not been run yet. A later change of the
architecture is checked the same way and added here.

+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| ID   | Failing case                         | Severity | Fix                                    | Covered by                   |
+======+======================================+==========+========================================+==============================+
| S1   | One accumulator per lane. A 14-term  | serious  | Right-looking elimination. Every       | test=workload (step_cycles), |
|      | dot product at FMA latency 5 takes   |          | update is one FMA into its own entry's | test=corners, bit-exact x in |
|      | 70 cycles against 26 a column, and a |          | accumulator, so a pivot gives many     | every run                    |
|      | column with 11 entries needs 12      |          | independent operations. 16             |                              |
|      | partial sums at once.                |          | accumulators per resident column,      |                              |
|      |                                      |          | ceil(16/LANES) column slots. Each      |                              |
|      |                                      |          | accumulator takes its updates in       |                              |
|      |                                      |          | increasing k, which the specification  |                              |
|      |                                      |          | fixes and the model follows.           |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S2   | No source for the multipliers. The   | serious  | ``factor_seq`` broadcasts W(.,k) and   | test=workload,               |
|      | updates of column j+1 need L(j+1,j)  |          | r(k) from a multiplier register file   | test=pivots                  |
|      | D(j) within one pivot interval, but  |          | of 2 x 16 words. Each lane keeps them  |                              |
|      | the crossbar only joins banks and    |          | in its operand word buffer and forms S |                              |
|      | lanes.                               |          | itself.                                |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S3   | The step budget left out assembly,   | serious  | Phase budget in the plan, 8,826        | test=workload (step_cycles   |
|      | solves and streams: 240 x 26 + 6,600 |          | estimated against 13,000 at eight      | 9,185 against 19,600 at      |
|      | + 1,000 + 153 = 13,993 cycles.       |          | lanes. Forward solve folded in as the  | LANES 4),                    |
|      |                                      |          | right-hand-side row, updates hidden    | scripts/bench_lanes.sh at    |
|      |                                      |          | under the pivot chain.                 | LANES 8 (8,793 against       |
|      |                                      |          |                                        | 13,000) and 9 (8,779 against |
|      |                                      |          |                                        | 12,267)                      |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S4   | The 16-cycle pivot chain did not     | serious  | 2 inbound + 3 compare and replace + 7  | SVA ``pivot_chain_16`` in    |
|      | count the hop from the lanes to the  |          | reciprocal + 3 broadcast + 1 spare =   | ``factor_seq`` in every run, |
|      | pivot unit.                          |          | 16.                                    | broadcast stage setup in     |
|      |                                      |          |                                        | runs/signoff_lead.rst        |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S5   | The solve had no way to divide by D. | serious  | y(k) = fmul(W(n,k), r(k)) scales       | test=workload,               |
|      |                                      |          | during the factorization, and slot 0   | test=pivots                  |
|      |                                      |          | keeps r(k) after replacement, so the   |                              |
|      |                                      |          | solve only multiplies and adds.        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S6   | South band overloaded. Lanes and     | serious  | Lanes split between the bands beside   | runs/place_lanes4.rst, bands |
|      | crossbar are about 1.27 of 1.9 mm2   |          | their own banks, ``assembly`` and      | at 52.6%, 54.7% and 52.1%    |
|      | of cells, near 90% after growth.     |          | ``config_store`` in the north band,    | before the tree              |
|      |                                      |          | band heights by synthesized area, at   |                              |
|      |                                      |          | most about 70% after growth.           |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S7   | A full crossbar sends 1,150 to 1,400 | serious  | At eight lanes lane b talks only to    | runs/place_lanes4.rst, 630   |
|      | nets through a 600 um channel with   |          | bank b in its own band. The channel    | nets against 4,766 tracks,   |
|      | about 1,400 free tracks.             |          | carries broadcasts, the pivot inbound  | no global-route overflow in  |
|      |                                      |          | path, assembly loads and control,      | runs/signoff_first.rst and   |
|      |                                      |          | about 450 nets (estimate). The         | runs/signoff_lead.rst        |
|      |                                      |          | placement counts the crossing nets and |                              |
|      |                                      |          | the channel's tracks.                  |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S8   | One-sided reset. A core reset        | serious  | The FIFOs, with pointers on both sides | test=reset_core,             |
|      | cleared the FIFO write pointer at    |          | and their framing, are in the link     | test=reset_fabric,           |
|      | once while the fabric side compared  |          | domain and reset only with             | test=reset_both              |
|      | pointers for up to 30 ns, so         |          | fabric_rst_n. Their core side resets   |                              |
|      | m_axis_tvalid rose over stale words. |          | on core_clk after the fabric reset     |                              |
|      |                                      |          | crosses, and the minimum reset length  |                              |
|      |                                      |          | covers that.                           |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S9   | Pivot sign and non-finite values.    | serious  | Type bit per column. A pivot is kept   | test=pivots,                 |
|      | One compare keeps a wrong-sign       |          | only if d > tau (primal) or d < -tau   | test=malformed (code 5)      |
|      | primal pivot or replaces every       |          | (dual), so NaN is replaced. Sticky     |                              |
|      | healthy dual one, NaN passes ordered |          | non-finite flag in the report. tau and |                              |
|      | compares, and an infinite pivot      |          | delta must be positive normal (code    |                              |
|      | gives a zero reciprocal.             |          | 5).                                    |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S10  | A CONFIG or a second STEP sent       | serious  | One packet at a time. s_axis_tready    | test=packet_during_step      |
|      | during a step writes memories that   |          | falls after tlast and rises only when  |                              |
|      | the step reads.                      |          | the reply is in the output FIFO. The   |                              |
|      |                                      |          | configured flag clears at a CONFIG     |                              |
|      |                                      |          | header.                                |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S11  | LANES = 9 against eight banks, and a | serious  | The schedule does not depend on LANES. | scripts/bench_lanes.sh at    |
|      | schedule made for eight lanes loaded |          | ``operand_xbar`` arbitrates each bank, | LANES 8 and 9, SVA in        |
|      | into a four-lane build.              |          | lower lane first, when LANES is not 8. | ``operand_xbar``             |
|      |                                      |          | A lanes mismatch gives code 4.         | (``one_access`` in every     |
|      |                                      |          |                                        | run, ``own_bank`` at LANES   |
|      |                                      |          |                                        | 8), test=malformed (code 4)  |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S12  | A horizon-17 problem (order 255)     | serious  | Every count is in the CONFIG header    | test=limits, each limit      |
|      | needs more than 2,048 constant slots |          | and checked against its memory (code   | and one above                |
|      | and would wrap silently.             |          | 3).                                    |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S13  | The 512x64 read access is 6.4 to 6.6 | serious  | Wrapper register at the macro pins     | runs/sram_lead.rst (lead     |
|      | ns at slow against 7.84 ns.          |          | with no logic in front, read latency   | 0.59 to 0.79 ns, read paths  |
|      |                                      |          | 2, macros clocked 0.60 ns early.       | no longer the worst), setup  |
|      |                                      |          |                                        | at sign-off in               |
|      |                                      |          |                                        | runs/signoff_lead.rst        |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S14  | SRAM input hold of 1.05 ns on data   | serious  | Masks tied high, which leaves about    | Hold at slow and fast at     |
|      | at slow, on about 1,700 pins.        |          | 1,000 pins with hold checks. Clock     | sign-off,                    |
|      |                                      |          | lead plus hold buffers sized from the  |                              |
|      |                                      |          | Liberty tables.                        | runs/signoff_lead.rst        |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| S15  | Three 784.5 um macros and a 600 um   | serious  | The channel is what the core width     | scripts/check_floorplan.py   |
|      | channel need 2,953 um, but the core  |          | leaves. At four lanes it is about      | (24 of 24 pass),             |
|      | is 2,926 um wide at six lanes and    |          | 1,124 um wide against the planned 600  | runs/place_lanes4.rst        |
|      | 2,792 um at four.                    |          | um, so the three macros fit with room. |                              |
|      |                                      |          | The placement counts the crossing nets |                              |
|      |                                      |          | against the channel's tracks.          |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M1   | Utilization had no stated measure.   | minor    | Defined on the placed design before    | runs/place_lanes4.rst        |
|      |                                      |          | the tree, over the core less the       | (62.3%),                     |
|      |                                      |          | keep-out.                              | scripts/check_floorplan.py   |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M2   | The channel cannot be centred with   | minor    | It lies between the first macro and    | scripts/check_floorplan.py   |
|      | three macros a row.                  |          | the other two.                         |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M3   | Status registers must meet the port  | minor    | Ungated and placed together by the     | Port skew at sign-off        |
|      | skew window.                         |          | port field.                            | runs/signoff_lead.rst        |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M4   | Order 256 and 256 replaced pivots    | minor    | Report counts are 9 bits.              | test=limits, test=pivots     |
|      | need 9-bit counts.                   |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M5   | FIFO storage has no reset, so        | minor    | tdata, tlast and tkeep leave through   | Four-state reset             |
|      | outputs could be unknown after       |          | reset registers.                       | simulation                   |
|      | reset.                               |          |                                        | (scripts/four_state.sh)      |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M6   | Reset synchronizers and scan mode.   | minor    | ``reset_sync`` per domain with         | test=reset_both,             |
|      |                                      |          | asynchronous assertion. In shift mode  | test=scan_mode (reset        |
|      |                                      |          | the bypass is last in the reset tree   | bypass), scan shift          |
|      |                                      |          | and A_MEN is held low.                 | simulation of the 16 chains  |
|      |                                      |          |                                        | (scripts/scan_shift.py)      |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M7   | A packet tail after a core-only      | minor    | The link-domain framing state drops    | test=reset_core              |
|      | reset could be parsed as a header.   |          | the rest of a cut packet up to its     |                              |
|      |                                      |          | tlast.                                 |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M8   | The solution-to-FIFO path is two     | minor    | ``stream_tx`` keeps room for the reads | test=backpressure            |
|      | reads deep, so the FIFO must report  |          | in flight.                             |                              |
|      | full early.                          |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M9   | A clock gate over a Gray-pointer     | minor    | No clock gate covers a synchronizer.   | Clock-domain crossing        |
|      | synchronizer would stop the          |          |                                        | check at sign-off            |
|      | crossing.                            |          |                                        | runs/signoff_lead.rst        |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M10  | The 32-bit RHS and solution banks    | minor    | Counted in the input phase of the      | test=workload                |
|      | take two core cycles a beat.         |          | budget.                                | (step_cycles)                |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M11  | Input hold reaches 1.38 ns at slow   | minor    | Hold buffers and lead sized at the     | Hold at sign-off             |
|      | slews.                               |          | slews the layout gives.                | runs/signoff_lead.rst        |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M12  | The two 256x32 macros (833 um side   | minor    | They sit in the south band beside it.  | scripts/check_floorplan.py   |
|      | by side) do not fit the port gap.    |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M13  | FIFO data words cross without a      | minor    | Qualified by the synchronized pointers | Early sign-off (sdc,         |
|      | synchronizer.                        |          | and bounded by a maximum delay in the  | exceptions) on the placed    |
|      |                                      |          | constraints.                           | layout, clock-domain         |
|      |                                      |          |                                        | crossing check in            |
|      |                                      |          |                                        | runs/signoff_lead.rst        |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| M14  | At nine lanes the bands split five   | minor    | North band takes lanes 0 to 4.         | scripts/bench_lanes.sh at    |
|      | and four.                            |          |                                        | LANES 9, synthesis at LANES  |
|      |                                      |          |                                        | 9 not run                    |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| R1   | fabric_rst_n stays high, m_axis      | serious  | core_rst_n leaves the link domain      | test=reset_core,             |
|      | holds beat 50 of a RESULT with       |          | alone. s_axis_tready falls on a        | test=reset_fabric            |
|      | tready 0, and the host has sent 100  |          | fabric_clk edge within 3 cycles, the   |                              |
|      | beats of a STEP. core_rst_n falls    |          | held beat stays, a CUT beat (code 7)   |                              |
|      | just before a fabric_clk edge. A     |          | closes the cut RESULT, and the rest of |                              |
|      | reset that clears both domains drops |          | the cut STEP is dropped up to its      |                              |
|      | m_axis_tvalid and s_axis_tready      |          | tlast. A fabric reset reaches the      |                              |
|      | asynchronously, withdraws a beat     |          | status outputs only through core_clk.  |                              |
|      | before its handshake, leaves the cut |          |                                        |                              |
|      | RESULT without tlast and has beat    |          |                                        |                              |
|      | 101 parsed as a header.              |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| R2   | The constant store counted only the  | serious  | Constants include the diagonal C(m,m), | test=workload,               |
|      | entries below the diagonal. The 144  |          | which assembly adds to w(m) and reg_p. | test=limits (C = 2,048       |
|      | primal Hessian diagonals would take  |          | Only nonzero constants are stored,     | accepted)                    |
|      | it past 2,048, and without them the  |          | since an entry without one is +0. The  |                              |
|      | assembled matrix is wrong.           |          | reference problem needs about 1,360    |                              |
|      |                                      |          | (estimate), and the model records the  |                              |
|      |                                      |          | exact count.                           |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| R3   | The host holds tvalid high. Step N   | serious  | s_axis_tready falls after the tlast    | test=workload                |
|      | enters in 193 beats and the input    |          | beat and rises only when the reply is  | (step_cycles with tvalid     |
|      | FIFO still has room, so the first    |          | in the output FIFO, so the next header | held high),                  |
|      | beat of step N+1 is taken near cycle |          | is taken only then.                    | test=packet_during_step      |
|      | 250 and waits behind step N. Step    |          |                                        |                              |
|      | N+1 then measures about 16,900       |          |                                        |                              |
|      | cycles against 13,000.               |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| T1   | Two columns final together. In a     | serious  | factor_seq counts the diagonals taken  | test=uncoupled at LANES 4, 8 |
|      | tridiagonal n = 8 without entry (4,  |          | and the W broadcasts ended. A lane     | and 9                        |
|      | 3), column 4 takes no update from    |          | sends a hosted column's diagonal or W  |                              |
|      | column 3. Both lanes drove the W bus |          | words only when that count equals the  |                              |
|      | in one cycle, W(5,4) was lost and    |          | column (commit d238b66, after the RTL  |                              |
|      | the factorization hung.              |          | freeze).                               |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+

Release 3.1 (spare cells)
-------------------------

The plan of release 3.1, its locked limits and the ECO and check scripts it touches were read
against the sign-off command's notes.

+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| ID   | Failing case                         | Severity | Fix                                    | Covered by                   |
+======+======================================+==========+========================================+==============================+
| T1   | The plan asked for +0.10 ns at       | serious  | At least +0.212 ns at sign-off, fixed  | sign-off record              |
|      | sign-off. Routed slack may fall at   |          | at the cause (buffers beside six weak  | ``whakatane_ldl_3_1`` and    |
|      | most 0.60 ns below placement's       |          | drivers on two lane-3 gate enables),   | ``make correlation`` on 3.1  |
|      | +0.812 ns, so the floor is +0.212    |          | judged by ``--only timing`` after the  | (run record *Release 3.1*);  |
|      | ns. Release 3.0 held it on the       |          | spares and their clocks. The stage-    | 3.0's records say the target |
|      | router's extraction (+0.296 ns) but  |          | margin record takes the routed figure  | held on the router's         |
|      | not on sign-off's (+0.026 ns).       |          | from sign-off's parasitics.            | extraction only              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| T2   | A spare flop with a tied clock is an | serious  | Each module's flops hang on a leaf     | ``--only structure,          |
|      | unclocked register to the timer. The |          | buffer of their own on the nearest     | constrained,crossings,       |
|      | nearest leaf is full at eight loads, |          | parent net with room. The frozen check | frozen`` on four modules,    |
|      | and a far one broke the clock slew   |          | counts the tree change.                | then the whole sign-off      |
|      | in release 1.1.                      |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| T3   | A fix's wires run up to the spare    | serious  | Two unconnected diodes in every        | metal-only trial             |
|      | spacing, and the flow's only antenna |          | module, which the metal-only stage     | (``make metal-eco-trial``):  |
|      | repair inserts diodes, which a       |          | connects.                              | a 1.5 mm buffer pair passes  |
|      | metal-only change cannot do.         |          |                                        | the antenna check            |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| T4   | A used spare flop keeps its name, so | serious  | The scan check and the shift           | both seen failing on a spare |
|      | a check by name would pass it        |          | simulation know a spare by its         | flop with its output         |
|      | unstitched.                          |          | connections, and every other scan flop | connected and off the chains |
|      |                                      |          | must be on a chain.                    |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| T5   | The floorplan check reads the placed | serious  | 3.1's utilization is 3.0's placed      | ``make SPARES=1              |
|      | DEF, and the spares come after       |          | cells plus the ECO's list of added     | check-floorplan``: 62.94%    |
|      | routing, so it never sees them.      |          | cells over the same core; the spares   |                              |
|      |                                      |          | are sized to the window.               |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+


Release 3.2 (status_step_done as a level)
-----------------------------------------

The plan of release 3.2 was read against the interface specification, the top level's status
block, the stream units, the bench's status monitor, the spare map and release 3.1's records.

+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| ID   | Failing case                         | Severity | Fix                                    | Covered by                   |
+======+======================================+==========+========================================+==============================+
| L1   | With the host's next packet already  | serious  | The specification states the minimum   | the bench's status monitor   |
|      | offered, the header is taken once    |          | high time from the RTL (4 fabric plus  | in every run: 71.4 ns (10    |
|      | the acknowledge has crossed back, so |          | 4 core periods, 68.6 ns), and the      | core cycles) shortest in the |
|      | the level lasts only some 70 to 95   |          | integration notes tell the chip to     | workload, fabric-reset and   |
|      | ns, and a controller that waits on   |          | latch the synchronized edge when       | packet-during-step runs,     |
|      | the level can lose it.               |          | packets are queued.                    | checked against the minimum  |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| L2   | The reset runs reset during STEP     | serious  | The three reset runs gain scenarios    | the bench on the copy, and   |
|      | input, factorization or a held       |          | after a complete RESULT and before the | the hand mutants of the      |
|      | RESULT, and the next header clears   |          | next packet, with the reset's phase    | changed line (run record     |
|      | the level before any reset, so a     |          | swept over the cycles where the last   | *Release 3.2*)               |
|      | mutant that drops the abort term     |          | write, the rise and the abort meet.    |                              |
|      | would survive.                       |          | The run count and the cases stay.      |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| L3   | The nearest modules to the status    | serious  | The change takes one inverter and      | the spacing script inside    |
|      | register are in the south row, with  |          | three NOR2s, each from a module that   | the metal-only stage before  |
|      | one AOI21 each. Using it leaves      |          | keeps another of its kind, and the     | routing, and ``make LEVEL=1  |
|      | logic cells 344 to 459 um from the   |          | spacing script judges the spares left  | spare-spacing``: 14 of 14,   |
|      | next one, over the 300 um limit.     |          | before anything is routed.             | largest 288.4 um             |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| L4   | The plan put 3.2's RTL and bench     | serious  | As release 1.1: a patch in ``eco/``    | ``signoff/whakatane_ldl_3_2. |
|      | into the mainline and the bench out  |          | applied to a copy, the mainline and    | toml``, ``make release-3.0`` |
|      | of the lock, so make could no longer |          | the lock unchanged, and goals of its   | and ``make release-3.1``,    |
|      | rebuild 3.1, and the release had no  |          | own (cells added, removed, moved and   | CI's build of both to their  |
|      | targets of its own.                  |          | resized 0, nets rerouted at most 24).  | signed DEFs                  |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| L5   | A fabric reset landing as the last   | serious  | The abort takes priority: NOT abort    | the swept fabric-reset       |
|      | RESULT beat is written lets set and  |          | AND (set OR (Q AND NOT clear)). A      | scenario of L2, which must   |
|      | abort meet. With the set winning the |          | reset asserted in the core cycle       | see every outcome of the     |
|      | level is 1 for one cycle for a       |          | before the write still gives one       | specification's table        |
|      | RESULT that never leaves.            |          | cycle, since the core sees it only     |                              |
|      |                                      |          | through its synchronizer; the          |                              |
|      |                                      |          | specification says so.                 |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+


Release 4.0 (the derivative for the next chip)
----------------------------------------------

The plan of release 4.0 was read against the chip's slot and edges, the 3.x floorplan and its
band records, the hand-off stage and its read-back, the shift constraints, release 3.1's spare
stage, the scan stitching and the sign-off command's notes. W1 to W4 are serious and W5 to W9
minor. W10 came from the project's idle-power check on the first signed layout.

+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| ID   | Failing case                         | Severity | Fix                                    | Covered by                   |
+======+======================================+==========+========================================+==============================+
| W1   | The first draft asked for the        | serious  | The abstract blocks Metal1 to          | ``make handoff`` on 4.0 with |
|      | keep-out to be blocked up to Metal5  |          | TopMetal1 over the die and leaves the  | the abstract read back in a  |
|      | in the abstract. The keep-out is the |          | keep-out open below TopMetal1.         | session of its own: 11 of 11 |
|      | chip's, for its ring oscillators and |          | TopMetal1 stays blocked, because the   |                              |
|      | their routing below TopMetal1, and   |          | block's straps cross it. The blockages |                              |
|      | the hand-off's check of the abstract |          | stay in the block's database, and the  |                              |
|      | stops on a keep-out that is blocked. |          | read-back takes the keep-out corner    |                              |
|      |                                      |          | and the pin edge from the settings.    |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| W2   | The shift constraints hold           | serious  | The shift views are written from a     | ``make handoff`` and ``make  |
|      | ``scan_en`` by case analysis, so no  |          | view-only copy of the shift            | compare-views`` on 4.0: pass,|
|      | view written from them has an arc on |          | constraints without the case analysis  | make signoff of 9d5969c      |
|      | ``scan_en``. The view comparison     |          | on ``scan_en``, and sign-off's shift   |                              |
|      | asked for equal arcs and compared    |          | mode stays as it is. The comparison    |                              |
|      | die size and pin shapes, which       |          | wants every arc of 3.2 and allows      |                              |
|      | differ on a new outline by design. A |          | exactly the arcs of ``scan_en`` as     |                              |
|      | derate in the views would be applied |          | added, compares port names and         |                              |
|      | twice, since the chip applies its    |          | directions and not the shapes or the   |                              |
|      | own OCV.                             |          | die, and checks port timing against    |                              |
|      |                                      |          | the budgets. The views carry no        |                              |
|      |                                      |          | derate.                                |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| W3   | The first sketch had a middle region | serious  | Six rows of two macros flush with the  | the trial placement's band   |
|      | of 1 mm x 2.33 mm. The lanes hold    |          | core's east edge, a middle region of   | densities (46.6% to 55.5%),  |
|      | about two thirds of the cells        |          | 1,396.4 um across the whole core       | congestion map and worst     |
|      | (21,915 of 30,181 scan flops in      |          | width for the lanes, the crossbar,     | paths, recorded before       |
|      | 3.0), so that region would be about  |          | ``pivot_unit`` and ``factor_seq``,     | detailed routing (run record |
|      | 100% full against the 70% band       |          | and the row of the schedule and index  | *Release 4.0*, section Trial |
|      | limit.                               |          | banks west of the keep-out.            | placement)                   |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| W4   | Release 3.1's spare stage hangs each | serious  | The spare modules are placed fixed     | the scan check (16 chains,   |
|      | module's flops on a leaf buffer fed  |          | after the floorplan with their flops'  | spare flops off them), the   |
|      | from an existing tree net, and no    |          | clock pins on the clock port's net     | spare spacing on the final   |
|      | tree net exists before the tree.     |          | (behind a clock gate after the last    | layout, and sign-off's       |
|      | Stitching after the first placement  |          | placement, W10), so the tree builds    | structure and clock checks   |
|      | would stitch the spare flops and     |          | their leaves, and the scan stitching   | all pass, make signoff of    |
|      | lose their signature.                |          | leaves out every flop with the spare   | 9d5969c                      |
|      |                                      |          | signature.                             |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| W5   | The plan's core width and its die    | minor    | The die is set on the grid exactly,    | ``make check-floorplan``     |
|      | estimate disagreed.                  |          | 2,368.80 x 3,553.20 um.                | (outline ratio, width and    |
|      |                                      |          |                                        | height against the slot)     |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| W6   | The clock wire share and the SRAM    | minor    | Both are fitted again after the first  | ``make correlation`` on 4.0, |
|      | clock lead were fitted on the 3:2    |          | 2:3 route, before the correlation and  | stage margins on both        |
|      | layout.                              |          | the stage margins are judged.          | extractions: 3.14%; margins  |
|      |                                      |          |                                        | missed (pending)             |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| W7   | The copy of the lock, the merge of   | minor    | The first landing carries all three    | ``make release-3.0``,        |
|      | 3.2's function and the move of       |          | together.                              | ``release-3.1`` and          |
|      | releases 3.0 to 3.2 into an older    |          |                                        | ``release-3.2`` with the     |
|      | tree depend on each other, and a     |          |                                        | byte checks of their final   |
|      | landing with only one of them leaves |          |                                        | DEFs, and sign-off's lock    |
|      | the lock or those releases broken.   |          |                                        | check on the merged bench    |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| W8   | Release 2.0's make in an older tree  | minor    | Targets that reach into an older       | ``make release-3.0-signoff`` |
|      | reaches into that tree's history,    |          | tree's history take it from the        | (its frozen check starts     |
|      | which a tree written out from one    |          | mainline's checkout.                   | from release 2.0)            |
|      | commit does not have.                |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| W9   | The whole sign-off of 3.2 peaked at  | minor    | It runs with the machine to itself, at | the first whole sign-off of  |
|      | 46,229 MiB of 48 GiB.                |          | a job count chosen from the first      | 4.0: 44,752 MiB at 6 jobs    |
|      |                                      |          | run's memory, and is never split.      | (make signoff of 0159076)    |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| W10  | The first signed 4.0 layout read     | serious  | After the last placement each spare    | ``make idle-power`` on the   |
|      | 12.57 mW idle against the 12 mW bar: |          | module's flops move to the gated clock | routed layout: 6.39 mW, make |
|      | its 429 spare flops hung on the      |          | net of the nearest register of their   | signoff of 9d5969c; the      |
|      | clock ports' nets, so the tree ran   |          | clock. Done before timing-driven       | spare map gives each flop's  |
|      | ungated branches to all 143 modules  |          | placement, it pulled those registers   | gate                         |
|      | and they toggled at idle.            |          | toward the fixed spares (placement     |                              |
|      |                                      |          | +0.465 ns against +0.869 ns), so it    |                              |
|      |                                      |          | comes after it.                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+

Release 4.1 (function repairs)
------------------------------

Release 4.0's function had four faults, each with a failing case at the ports or, for V2, at the
link registers (V1, V2, V4 and V5). Their fixes were worked through the same way before the
layout. V3 and V6 are cases that the new core reset raises, and V7 came from the first layout of
the repaired RTL.

+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| ID   | Failing case                         | Severity | Fix                                    | Covered by                   |
+======+======================================+==========+========================================+==============================+
| V1   | A fabric reset 300 core cycles after | serious  | The template build returns to idle     | test=fabric_reset_config     |
|      | the tlast of a CONFIG with n = 120   |          | when the abort takes effect, with      | (extra bench,                |
|      | left status_busy at 1 for the rest   |          | config_store and factor_seq, so        | tests/unit/run_top_runs.sh)  |
|      | of the template build (about 2,800   |          | status_busy is 0 from the fifth        |                              |
|      | cycles, 8,400 at n = 256). The next  |          | core_clk edge and the dropped CONFIG   |                              |
|      | CONFIG was taken meanwhile, and its  |          | leaves the block unconfigured.         |                              |
|      | STEP returned 0x7FC00000 for every   |          |                                        |                              |
|      | x.                                   |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| V2   | core_rst_n falling in the setup      | serious  | Every core register takes the core     | tests/unit/run_reset_crossin |
|      | window of a core_clk edge at which   |          | reset through reset_sync_clocked,      | g.sh: two copies of the      |
|      | the parser pops a tlast beat or the  |          | which asserts on an edge. Only the     | block, the core reset one    |
|      | formatter offers a beat. The         |          | status outputs and the core-ready flag | cycle apart, 246 trials over |
|      | asynchronous clear of their state    |          | are cleared at once.                   | a CONFIG and a STEP          |
|      | changed the inputs of link registers |          |                                        |                              |
|      | that only the fabric reset clears,   |          |                                        |                              |
|      | which could resolve apart: a packet  |          |                                        |                              |
|      | lost with s_axis_tready held at 0, a |          |                                        |                              |
|      | second acknowledge, or a RESULT      |          |                                        |                              |
|      | header taken as a whole reply.       |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| V3   | The units' clear reaches them after  | serious  | The parser's take and acknowledge and  | sign-off setup on the 4.1    |
|      | about 4 ns of reset tree, and a path |          | the formatter's offer are also gated   | layout (paths from u_core_un |
|      | through a clear pin is not timed. On |          | by the units' reset as data. That path | it_reset_sync.stages[1])     |
|      | the first routed 4.1 layout the      |          | from the synchronizer is an ordinary   |                              |
|      | formatter's cleared state reached    |          | setup path.                            |                              |
|      | the enable of stage_data's clock     |          |                                        |                              |
|      | gate 0.52 ns late and stage_valid    |          |                                        |                              |
|      | 0.002 ns late (router's extraction,  |          |                                        |                              |
|      | clear arcs timed in a separate       |          |                                        |                              |
|      | session).                            |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| V4   | With the host reading nothing, a     | minor    | The formatter's room counts the beats  | test=output_fifo             |
|      | RESULT of 15 to 17 beats (n = 23 to  |          | under way (fill, write stage and x     |                              |
|      | 28) never completed in the output    |          | beats already started) against the 16  |                              |
|      | FIFO, so status_step_done stayed 0,  |          | words instead of a limit of 11.        |                              |
|      | and only 13 one-beat replies queued. |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| V5   | A CONFIG with I = 65,535 and length  | minor    | The sum is 17 bits wide and the count  | test=config_length           |
|      | 3 got LIMIT (code 3) instead of code |          | 14.                                    |                              |
|      | 2, because ceil(I/8) wrapped in 16   |          |                                        |                              |
|      | bits and 8,192 does not fit in 13.   |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| V6   | With the units' reset two edges      | minor    | The interface specification gives the  | test=reset_core              |
|      | later, a RESULT whose last beat is   |          | new boundary (section Core reset       |                              |
|      | written within three edges of the    |          | alone) and the bench checks it.        |                              |
|      | core reset now completes where it    |          |                                        |                              |
|      | was cut before.                      |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
| V7   | The first layout of the repaired RTL | serious  | Global placement sees a density cap of | CHANNEL report of the        |
|      | put parts of two lanes and the write |          | 30% over the north band, taken off     | placement stage (508 nets),  |
|      | registers of banks 0 and 1 in the    |          | before legalization.                   | router DRC count 0           |
|      | north band. 1,114 nets crossed the   |          |                                        |                              |
|      | upper factor rows (653 at 4.0) and   |          |                                        |                              |
|      | the router stopped with 1,708        |          |                                        |                              |
|      | violations over them.                |          |                                        |                              |
+------+--------------------------------------+----------+----------------------------------------+------------------------------+
