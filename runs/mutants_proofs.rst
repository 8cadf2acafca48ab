Mutant proofs and patience
==========================

The sign-off mutation check caught 25 of the 30 mutants of its draw ``all`` in the full run
``signoff_lead``, against a bar of 26. Each survivor also gets a proof that it changes no
output, and a proved one is replaced by another draw. Two of the draw were replaced so. The
report of that run calls the other five survivors and gives no verdict of their proofs, so we
read the proof logs that the command keeps beside its report.

What the proofs did
-------------------

Every survivor of both draws (3, 12, 13, 21 and 24 of ``all``, 90 and 92 of ``control``) got a
sequential proof of the whole block with the mutant against the block without it. The command
runs each proof under a CPU limit, and all seven logs are empty. The proofs were stopped by the
limit before they printed a result, so none of them decided. They did not find a difference.

::

   mutants/proofs/proof3.log.cmd:  prlimit --cpu=20 yosys-abc -c '... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   mutants/proofs/proof3.log:      0 bytes (likewise 12, 13, 21, 24, 90 and 92)

The 27 mutants that the benches caught or that ended hung also have quick proof logs, which
end in SATISFIABLE within 0.1 s.

More patience
-------------

``patience`` multiplies the time-outs of the sign-off tools, and the configuration sets 3. We
ran the mutation check alone with ``patience = 30`` (``--only mutants``, 8 cores) on the same
RTL and benches. It gave the same draw and the same verdicts, 25 of 30 and 18 of 20, in 457 s.
The proofs of the seven survivors again ran under ``prlimit --cpu=20`` and again ended with
empty logs, about 25 s apart.

===========================  ======================  ======================
Figure                       ``signoff_lead``        ``--only mutants``
===========================  ======================  ======================
``patience``                 3                       30
Cores                        6, whole run            8, mutants alone
CPU limit of each proof      20 s                    20 s
Survivor proofs decided      0 of 7                  0 of 7
Caught, draw ``all``         25 of 30                25 of 30
Caught, draw ``control``     18 of 20                18 of 20
Time of the check            3,374 s                 457 s
===========================  ======================  ======================

The proof's CPU limit does not follow ``patience``, so no setting of the configuration gives
these proofs more time. On a block of 189,000 cells a sequential proof of the whole design does
not end within 20 CPU seconds. The command's own logs show that each of the five survivors of
the draw ``all`` is undecided rather than shown to differ. We keep ``patience`` at 3, since the
other time-outs did not bind.

Sign-off 1.6d
-------------

The sign-off command is now at version 1.6d. We ran ``signoff run signoff/whakatane_ldl.toml
--only mutants -j 6`` again on the release RTL (392 s). The draw is the same, 25 of 30 are
caught and 18 of 20 in control logic, and the five survivors' proofs still run under
``prlimit --cpu=20`` and leave empty logs. The row stays a ``tool:`` row.

At release 4.0 the same command ran once more in the released tree with sign-off 1.6d
(``--only mutants -j 6``, 527 s): 25 of 30 caught (2 proved equivalent), and the proofs of
survivors 3, 12, 13, 21 and 24 again ran under ``prlimit --cpu=20`` and left empty logs, so the
row stays as it was.

Not run
-------

We did not run the proofs ourselves with a longer limit. The command deletes the mutated
netlist of each proof after its run, and a proof of our own would stand beside the command's
check rather than in it.
