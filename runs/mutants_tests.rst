Tests for the surviving mutants
===============================

The sign-off run ``signoff_lead`` caught 25 of the 30 mutants of the draw ``all``, against a
bar of 26, and 18 of 20 of the draw ``control``. Five mutants of ``all`` and two of ``control``
survived every bench run. We looked for a stimulus that shows each of them at a port, in any
cycle and whether or not the output is valid. We found none. The bench and the RTL are
unchanged (commit 35b99cb), so the sign-off still counts 25 of 30, and the twelve bench runs
stay as ``signoff_lead`` passed them, in 22.7 s of simulation together.

Survivors
---------

==========  ===========================================================================
Mutant      Change in the mutated design of ``signoff_lead``
==========  ===========================================================================
3           ``pivot_unit.sv:109``, ``replace_nonfinite`` stuck at 0
12          ``solve_seq.sv:196``, the condition ``finishing && (&lane_bs_done)`` stuck at 1
            in the logic of ``finishing`` only (``done`` keeps its own copy)
13          ``clock_gate.sv:9``, enable of the operand clock gate of lane 3 stuck at 1
21          ``update_lane.sv:1110``, ``x_held`` of lane 3 without its reset
24          ``update_lane.sv:673``, lane 2, ``load_enable[1]`` stuck at 1 in
            ``gen_acc[47].from_load``
90          ``factor_seq.sv:364``, ``flush`` stuck at 0 in ``r_stage_valid & ~flush`` of
            ``rbus_valid``
92          ``factor_seq.sv:91``, ``flush`` without its reset
==========  ===========================================================================

Method
------

The earlier attempt compared the outputs in lockstep at the clock edges, on the existing runs
and random problems. This time we changed three things:

- The comparison covers every output bit, ``m_axis_tdata`` while ``m_axis_tvalid`` is low,
  the status outputs and ``scan_out`` included. It fires on any change of either block, so a
  difference of part of a cycle also counts.
- Probes in the unmutated block count how often the internal condition occurs without which
  a mutant changes nothing. A mutant whose condition is never met cannot be shown by that
  stimulus, so the count tells a weak stimulus from a mutant that no stimulus shows.
- New stimulus, listed below.

The exploration bench is the project's testbench with the command's unmutated copy of the
block as a second instance, driven by the same inputs. It was built with Verilator from the
mutated design of ``signoff_lead`` as the sign-off builds its mutant runs, and is kept in the
build folder, not in the repository.

=====================  ======================================================================
Stimulus               Content
=====================  ======================================================================
Whole case queued      Every packet of a case offered at once, so each STEP follows the reply
                       before it with no gap. Cases pivots, corners, uncoupled, malformed,
                       limits, reference, and generated problems (below). The smaller cases
                       ran once with ``m_axis_tready`` always 1 and once with it high on 30%
                       of cycles.
Core reset sweep       CONFIG, STEP, core reset a swept number of core cycles after the STEP
                       header (pivots 0 to 3,000 in steps of 11, and 600 to 3,000 in steps of
                       17 with ``m_axis_tready`` held from cycle 500; corners 0 to 1,700).
                       This covers assembly, factorization with the forward solve, back
                       substitution and the RESULT, held and not held.
Fabric and both        The same sweep with a fabric reset and with both resets, with and
                       without a held RESULT.
Cancel sweep           A STEP with a bad tkeep on beat 1, 2 and so on to its last, each followed
                       at once by a good STEP (pivots, corners).
Late cancel            A STEP whose last beat has a bad tkeep and is held back 0 to 1,200 core
                       cycles in steps of 3, so the cancel lands at every point of a running
                       factorization (pivots, 401 STEPs).
Scan mode              The ``scan_mode`` run, and a case sent with ``scan_mode`` held at 1 and
                       a ``scan_en`` pulse at the end.
Existing runs          backpressure (seeds 2 and 3, four STEPs), reset_core, reset_fabric and
                       reset_both (seeds 5 and 6, twelve resets each), packet_during_step.
=====================  ======================================================================

The generated problems have random masks up to 14 rows below the diagonal, random column
types and two or three STEPs each. They cover n = 1 to 13, 15, 16, 17, 19, 21, 31 and 33 (five
sets), 32 random orders from 10 to 250 (four sets), 18 random orders from 189 to 255, and
n = 186, 187, 190, 191, 194 and 256 around column 186 of lane 2. Two further sets drive
diagonals to infinity and NaN by overflowing updates, with weights and right-hand sides up to
3.4e38.

Each of the seven mutants ran the same 51 runs. The three batches took 610 s, 807 s and 516 s
on four processes.

Results
-------

No output bit differed in any of the 357 runs. The probes in the unmutated block gave these
totals over the runs of one mutant. The second core reset sweep over corners printed no
totals, because it stopped early (see Other finding), so the counts cover 50 of the 51 runs.

==========  ==================================================  ===========  =============
Mutant      Condition under which the mutant changes anything   Occurrences  Port changes
==========  ==================================================  ===========  =============
3           Non-finite pivot with no lane or assembly flag in   0 of 1,035   0
            the same step
12          ``finishing`` high while some lane is not done      0 of 1,822   0
13          Operand register loaded with no issue               every idle   0
                                                                cycle
21          Lane 3 consumer active before the first             0            0
            ``bs_start`` or ``flush``
24          Entry 47 of lane 2 read after the y load of         0 of 98      0
            entry 46 and before its next write
90          r(k) in the broadcast stage while ``flush`` is      7            0
            high
92          ``abort`` high in the first cycle after a core      242          0
            release
==========  ==================================================  ===========  =============

Why no port shows them
----------------------

Mutant 3. The pivot unit does no arithmetic on d. It passes d on, or replaces it with delta,
which is a positive normal number. Every pivot d is acc(k,k) as last written, either by the
column load or by an FMA in a lane. The load is flagged by assembly, since the diagonal is
always a row below n, and every FMA result is flagged by its lane with the same test
(exponent 255). An overflow in the last update of a diagonal is such a result. Both flags set
the step's flag, which is cleared only at ``step_start``, before any load. r = recip(d') is
finite when d' is kept with a magnitude above tau or replaced by delta, zero for an infinite d',
and has its own flag anyway. A pivot left in the pipeline by a cancelled or aborted step
drains within five cycles, long before the next STEP can clear the report. The flag that
mutant 3 removes is therefore never the only one.

Mutant 12. x(0) leaves lane 0 only after lane 0 has done row 1, which needs every x(i) with
i >= 1, so every other lane has sent its last x. It also waits until the slowest row of all
lanes, two cycles late, is 1 or below. Row 1 is empty in every other lane and is taken as soon
as x(1) is held, so all lanes report done by the cycle in which ``finishing`` is first high.
Back-pressure and the payload rate do not reach the back substitution.

Mutant 13. The FMA registers its operands in its first stage in the cycle after an issue. The
extra loads change the operand registers only in cycles without a valid operation, whose
results never pass ``res_valid`` and are not written.

Mutant 21. ``x_held`` is read only while the phase is B_RUN, which is entered only through
``bs_start``. ``bs_start`` and ``flush`` clear it, so its value after a reset is never read.

Mutant 24. The extra write puts y(186) into entry 47 as well as entry 46. For n >= 191 the y
load of column 190 overwrites entry 47 before B_RUN. The y reads of a lane are granted in turn
and every bank answers after the same latency, so the returns keep that order. For n <= 190
entry 47 is unused in the back substitution, and the next factorization loads it with b of its
column before it is read.

Mutant 90. Only a STEP cancelled by a framing error gives a one-cycle flush, and then a stale
r(k) reaches the lanes' word buffers after the flush. The lanes are idle from the flush on, and
the ``fac_start`` of the next STEP clears the buffer flags. An abort holds flush for several
cycles, so the lanes' own input gating stops the stale r.

Mutant 92. Without its reset, flush keeps following ``abort`` during a core reset, so it can
be high in the first cycle after the release, where the unmutated flush is 0. Every unit is
in its reset state then, and the extra flush only toggles the lanes' epoch while no FMA result
is in flight.

Other finding
-------------

In the core reset sweep over the corners case, a reset 1,050 core cycles after the header of an
n = 20 STEP came after its 13-beat RESULT had been written whole into the output FIFO. The
RESULT was delivered in full with no CUT beat, but ``status_step_done`` never pulsed, because
the pulse follows the last write by two registers and the reset clears it at once. The bench
reported it as a missing pulse in all seven mutants alike, and the unmutated instance gave the
same outputs, so this is the behaviour of the unmutated block. The interface specification does
not say whether the pulse or the reset wins here. None of the twelve bench runs hits this
window. The second sweep over corners (600 to 1,700 cycles) stopped at the bench's limit of 20
errors, since each later RESULT repeats the missing count. We left the bench and the RTL as
they are and list the point as open.

Not tried
---------

- Lane counts other than 4. The sign-off mutates the default build.
- Clock periods other than 7.84 ns and 10 ns. None of the seven mutants lies in the stream or
  clock crossing logic.
- Shifting the scan chains, which are stitched only in layout (``scan_out`` is 0 in RTL).
