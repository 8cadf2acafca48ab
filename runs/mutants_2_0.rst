Surviving mutants of release 2.0
================================

On the RTL of release 2.0 (commit 747be51) the mutation check passes, with 26 of 30 caught
in the draw ``all`` and 15 of 20 in ``control`` (section Current RTL). The first power change
(commit de2efbd, with the clock gates on the stream FIFO words and the lanes' state groups) gave six survivors in the sign-off draw ``all`` and five in ``control``.
The mutation check catches 24 of 30 in ``all``, against a bar of 26, and 15 of 20 in
``control``, against a bar of 14. Survivors 0, 18 and 21 are new, and 12, 15 and 24 survived in
release 1.x too. We looked at each survivor of ``all`` in the RTL and in the mutated netlist of
the check. None of the six changes a port under any input, so no new stimulus can catch them,
and we added no case and no bench run.

Survivors of the draw ``all``
-----------------------------

======  =====================================================  ===============================
Mutant  Change                                                 Verdict
======  =====================================================  ===============================
0       ``assembly.sv:448``, the case match of L_IDLE stuck    equivalent, next state is
        at 1 in the logic of ``l_col``                         unchanged in every state
12      ``solve_seq.sv:196``, the condition ``finishing &&``     condition never met
        ``(&lane_bs_done)`` stuck at 1 in the logic of
        ``finishing``
15      ``clock_gate.sv:9``, lane 3 operand clock gate         power only
        enable stuck at 1
18      ``assembly.sv:473``, ``lstate[0]`` stuck at 0 in       equivalent, next state is
        ``lstate <= L_LAST``                                   unchanged in every state
21      lane 1, bit 0 of the set mask stuck at 1 in the logic  condition never met
        of ``loaded_next``
24      ``update_lane.sv:957``, lane 2, ``load_enable[1]``     condition never met
        stuck at 1 in ``gen_acc[47].from_load``
======  =====================================================  ===============================

Mutants 12, 15 and 24 are the release 1.x survivors 12, 13 and 24 at new line numbers. Their
arguments in the run record "Tests for the surviving mutants" (section Why no port shows them)
still hold. The operand registers of mutant 15 now feed an FMA whose first stage is clocked
only by ``in_valid``, so the extra loads reach no register at all.

Mutant 0. ``cmd_ready`` is ``load_claim``, which already contains ``lstate == L_IDLE``. In the
netlist the mutated select only lets the L_IDLE arm (``cmd_valid && cmd_ready ? cmd_column :
l_col``) through in the other states, where that arm gives ``l_col`` back. The next value of
``l_col`` is the same in every state.

Mutant 18. The mutated bit is the hold input of the mux for ``if (l_returned == 4'd8 &&
l_have_diag)``. The case tree selects that mux only when ``lstate`` is L_WAIT (3'b010), whose
bit 0 is already 0, so the stuck bit never changes ``lstate``.

Mutant 21. The mutant marks slot 0 of lane 1 as loaded at every column load of that lane that
completes, whatever its slot. It differs from the RTL only if a load of slot 1, 2 or 3 completes
while ``loaded[0]`` is 0, which is after a reset, ``flush`` or ``fac_start`` and before the
first load of slot 0. Those same events set the load counter of the factorization sequencer
to column 0, columns are loaded strictly in order (one command at a time, each ending with its
L_LAST beat), and column m goes to slot (m div 4) mod 4. The first column of lane 1 is column 1,
in slot 0. ``loaded[0]`` then stays 1 until the next clear.

A probe bound into every lane of the unmutated block counted the completed column loads of
each lane and those into slot 1 to 3 while ``loaded[0]`` was 0. It ran the twelve bench runs,
the ``reference`` run and four more seeds (backpressure with four STEPs, each reset run with
twelve resets). All 17 runs passed.

=======================  ================  =====================  ==============================
Runs                     Loads completed   First load of a slot   Slot 1 to 3 before slot 0
=======================  ================  =====================  ==============================
Twelve bench runs        4,588             1,502                  0
Five more runs           3,907             1,217                  0
=======================  ================  =====================  ==============================

The first-load count fits the cases, for example 64 in the workload run (four STEPs, four
lanes, four slots). The probe and its build are kept in the build folder, not in the
repository.

Proofs
------

On de2efbd the check tried no proof for any survivor. The report said::

   note: survivors were not tried for equivalence: the design has a loop or a cell that the
         prover cannot model; see .../mutants/proofs/proof_model.log
   note: survivors were not tried for differences that no output uses: the design has a cell
         that cannot be modelled, $mem_v2

The FIFO arrays ``u_stream_rx.storage`` and ``u_stream_tx.storage`` stayed memory cells ("write
clock 1 is incompatible with other clocks"), because each word was an element of one array
written from its own gated clock. Commit 747be51 makes each word a register of its own in the
generate loop, read through an array of wires. Synthesis gives the same cells type by type, and
the prover then models the whole block.

Sign-off run on de2efbd
-----------------------

``signoff run signoff/whakatane_ldl_2_0.toml --only lock,design,bench,mutants -j 3 --out
build/mut_try1`` ran on de2efbd with no change to the configuration (bench 68 s, mutants
289 s). It drew the same 50 mutants as the earlier run ``trial1_mut`` of this RTL and gave the
same verdict for each: 24 of 30 in ``all`` and 15 of 20 in ``control``, FAIL.

Current RTL
-----------

The unit gates (7f3c041) add ``idle`` outputs to the units and the enable logic at the top, and
the check draws some of its mutants there. On 7f3c041, with the FIFO words still one array, the
check caught 23 of 30 and 13 of 20 and proved nothing. On 747be51 it proves mutants 0 and 18 of
``all`` and 102 of ``control`` equivalent, sets aside 15 (a gate enable stuck open) and 94 of
``control`` by its rule for changes that no output uses, and draws replacements. The check then
passes.

============================  ======================  ======================
Figure                        7f3c041                 747be51
============================  ======================  ======================
Caught, draw ``all``          23 of 30 (bar 26)       26 of 30
Caught, draw ``control``      13 of 20 (bar 14)       15 of 20
Proved equivalent             none                    0, 18, 102
Set aside by rule             none                    15, 94
Verdict                       FAIL (mutants)          PASS
============================  ======================  ======================

The survivors on 747be51 are 12, 13, 21 and 24 in ``all``, and 90, 92, 105, 106 and 109 in
``control``. Mutants 12, 21 and 24 are argued above, and 90, 92 and 105 were survivors of the
draw ``control`` before the unit gates. The three new ones are in the unit gates' enable:

- 13, ``whakatane_ldl.sv:300``, ``~config_store_idle`` stuck at 1 in the enable's wake term.
  The enable is then always high, so the unit gates never close. Only power changes.
- 106, ``config_store.sv:379``, ``~finish`` stuck at 1 in ``config_store``'s ``idle``.
  ``finish`` is a one-cycle strobe set as ``phase`` returns to IDLE from FLUSH or BUILD. In the
  cycle before, ``phase`` was not IDLE, so the wake term was high and the enable stays high for
  the 8 cycles after it. The enable never differs, and neither does any output.
- 109, ``fp32_fma.sv:81``, assembly's adder ``idle`` inverted. ``lstate`` leaves L_IDLE before
  the first operation of a column enters the adder and returns to it only after the last
  result has come back, so ``assembly``'s ``idle`` is low whenever the adder holds an
  operation, with or without the mutant. With an empty adder the mutant holds ``idle`` low, so
  the gates never close. Only power changes.

The check's proofs of 13, 106 and 109 ran and did not decide within the command's limit.

The same 50 draws and verdicts come back in the whole sign-off run of release 2.0 (run record
*Release 2.0*).

Idle check on survivors 13 and 109
----------------------------------

Both mutants hold the unit clock gates open, which the port bench cannot see. We ran the idle
bench on the RTL of 747be51 as the reference and on each mutant, outside the repository and the
build folder. The bench loads the CONFIG packet of the ``reference`` case (n = 240), and the
block reports itself configured at 51,897 ns. Activity is recorded over the window of the idle
check, 20,000 ns from 80,000 ns. The core clock ran at 7.84 ns, the period of release 2.0 (the
design description now gives 7.14 ns), so the window holds 2,551 core cycles.

At the RTL the bench ran in the simulator with the kit's cell models for the clock gate cells and
the SRAMs' functional models, as in the four-state check. Mutant 13 replaces
``~config_store_idle`` by 1 on ``whakatane_ldl.sv:300``. Mutant 109 inverts ``idle`` of
assembly's adder alone, so assembly's ``u_adder`` was given a copy of ``fp32_fma`` with the
inverted flag, and the lanes' FMAs kept the original module. We counted the rising edges of the
gated clock of the 12 unit gates (``config_store``, the configuration write registers,
``assembly``, ``factor_seq``, ``pivot_unit``, ``operand_xbar``, ``solve_seq``, the 4 lanes and
the reply formatter) and of every other gate. Register clock edges are those edges times the
registers each gate clocks directly, counted in the routed netlist of release 2.0 (30,209
registers, 3,011 of them directly on the unit gates).

The idle check itself was run on the routed netlist of release 2.0 (layout of d117515) and on a
copy edited for mutant 13. ``core_wake`` feeds only ``core_active`` and ``drain_count``, and under
the mutant it is 1 in every cycle, so these registers load 1 and 8 in every cycle, which are also
their reset values. The copy ties the D inputs of those five registers to 0 (``core_active`` and
``drain_count[3]`` are held inverted in the netlist), which gives the mutant's behaviour from
reset on. The logic that drove those inputs stays in the copy with no load, and its switching is
counted, where a new synthesis would remove it. We did not run 109 at gate level. The adder's
five valid bits enter assembly's ``idle`` through four-input gates shared with other terms, so no
edit of existing connections gives exactly the inverted flag. In the RTL runs the window
activity of 109 equals that of 13 on every net but the six idle flags between the adder and
``core_wake``, which hold constant levels.

=================================  ==================  ==================  ==================
Figure (idle window)               Reference           Mutant 13           Mutant 109
=================================  ==================  ==================  ==================
Unit gates that open               0 of 12             12 of 12            12 of 12
Edges on each unit gate            0                   2,551               2,551
Other gates that open              0 of 669            0 of 669            0 of 669
Register clock edges               694,139             8,375,200           8,375,200
Idle power, routed netlist         4.985 mW            36.03 mW            not run
Clock tree and registers           3.44 and 1.52 mW    18.01 and 18.00 mW  not run
Idle check (bar 12 mW)             PASS                FAIL                caught at the RTL
=================================  ==================  ==================  ==================

The reference run gives the release figure again, and mutant 13 fails::

   idle power: PASS 4.985 mW, bar 12 mW
   idle power: FAIL 36.033 mW is above the bar of 12 mW

In both mutants every unit gate passes every core edge of the window, and no gate below them
opens, because their own enables stay low. The gate-level run counts the same edges as the RTL
run on every gate. The idle check therefore catches 13 by its bar and 109 by its gates, and we
expect the same power for 109 as for 13. Each RTL run took 2 s, each gate-level run 3 minutes,
and all bench runs ended with BENCH PASS.

Weaknesses found:

- The mutation check still counts 13 and 109 as survivors. Its benches see only the ports, and
  the idle check runs on a routed layout, so a mutant needs a new synthesis and layout, or a
  netlist edit, before the check can see it.
- The RTL form of the idle bench used here is no target of the project, and no mutant is run
  through it in the sign-off.
- Mutant 109 has no power figure of its own.

Not checked
-----------

- The control survivors 90, 92 and 105 were not studied. The draw ``control`` passes.
- We ran no lockstep comparison with the mutated netlist. Mutant 21 rests on the load order
  and the probe, and 13, 106 and 109 on the arguments above.
- Lane counts other than 4, which the check does not build.
