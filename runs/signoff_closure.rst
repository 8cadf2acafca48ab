Sign-off after closure
======================

This run judges the frozen design after the closure work of commits 35b99cb to 3e1a4bf: the
lock with the fixed outline as a goal, the density rules left to the chip, the ECO stage, the
block files split from the reusable stages, the corrected grid comment and the hand-off views
of both modes. We cloned 3e1a4bf into an empty folder with an empty ``build``, ran ``make gds``
and then ``make signoff SIGNOFF_FLAGS='--record -j 6'`` with nothing else on the machine. The
second command runs the whole sign-off, the floorplan and scan check, the layout check, the
four-state check, the scan shift, the correlation and stage margins, and the hand-off views
with their read-back.

The layout came out the same as before. Synthesis gave 148,526 cells, and the final DEF has
the SHA-256 39282d08... of the layout of 236f80f that ``signoff_lead`` judged. The ECO stage
found no violation and saved the routed database as it was.

Verdict
-------

::

   OPEN  mutants      1 of 2 items passed, 2679 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2029 s
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN whakatane_ldl (not signed off): 28 passed; open: mutants; not applicable: frozen,
   rebuilt, levels, faults, record

Every check passes except ``mutants``, which ``signoff/pending`` lists. The recorded figures are
the same as those of ``signoff_lead``, so ``runs/signoff.csv`` did not change. The project's
own checks all passed on the same build: 25 of 25 floorplan and scan checks, the layout check
with no unlisted miss, the four-state check (364 samples), the scan shift through all 16 chains,
correlation 3.03% against 5% and every stage margin held. The ten hand-off views were built and
read back.

Before and after
----------------

=================================  ==============================  ==============================
Figure                             ``signoff_lead`` (236f80f)      This run (3e1a4bf)
=================================  ==============================  ==============================
Verdict                            OPEN, 27 passed                 OPEN, 28 passed
Open checks                        mutants, drc (TM2.c)            mutants
Density rules                      run, TM2.c failed (0%)          not run, left to the chip
Die area goal                      not in the lock                 8,345,340 um2 (at most
                                                                   8,345,400)
Mutants, all and control           25 of 30, 18 of 20              25 of 30, 18 of 20
Setup, slow, func                  +0.693 ns                       +0.693 ns
Hold, fast, func                   +0.120 ns                       +0.120 ns
Shift, setup slow and hold fast    +21.92 ns, +0.128 ns            +21.92 ns, +0.128 ns
IR drop, VDD and VSS               0.068%, 0.065%                  0.068%, 0.065%
Power on the workload (typical)    119.0 mW                        119.0 mW
Correlation, 2,000 paths           3.03%                           3.03%
Stage margins                      all held                        all held
Final DEF                          39282d08...                     39282d08...
Sign-off time                      3,462 s                         2,827 s, and 53.8 min with
                                                                   the project's checks
Peak memory in use                 about 38 GB                     42.2 GB (sampled every 20 s)
=================================  ==============================  ==============================

Open item
---------

The mutation check still catches 25 of 30 against a bar of 26. Three attempts were made. The
first lockstep runs (``tb/README.rst``) and a second, wider lockstep search found no stimulus
that shows any of the five survivors at a port (runs ``mutants_tests``). The command's proofs
of the five are stopped by a CPU limit of 20 s that ``patience`` does not raise, so they do not
decide (run ``mutants_proofs``). The row in ``signoff/pending`` is therefore a ``tool:`` row,
with its best figure, and the block is not signed off.

Not run
-------

- The kit's extra DRC rules, as at a release of this size (``decks.extra_rules = false``).
- The density rules, which are the chip's after its fill. The last run with them was
  ``signoff_lead``.
- The equivalence check of the routed netlist is not part of ``make signoff``. CI ran it on
  c3ba713, which builds the same layout, and it gave EQUIVALENT.
