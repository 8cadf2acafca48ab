Release 1.0
===========

Release 1.0 is built from commit 3e1a4bf. The block is not signed off: the mutation bar is
missed (25 of 30 caught against 26), and the release bars admit no open item. Every other check
passes. The release goes out from this build, which is the best routed database, and the same
layout that ``signoff_lead`` judged first.

Build
-----

We cloned 3e1a4bf into an empty folder, with an empty ``build`` folder and nothing else
running on the machine, and ran in turn:

1. ``make gds``: synthesis, every layout stage with the ECO stage, the GDS merge and the fill,
   in 8 min 50 s.
2. ``make signoff SIGNOFF_FLAGS='--record -j 6'``: the whole sign-off, the project's own checks
   and the hand-off views with their read-back, in 53 min 49 s (run ``signoff_closure``).
3. ``signoff run signoff/whakatane_ldl.toml --release -j 6 --out build/signoff/release`` on the
   same build, in 47 min 13 s.

Synthesis gave 148,526 cells and placement 188,950. The ECO stage found no violation. The final
DEF has the SHA-256 39282d08..., the same as the layout of 236f80f.

Verdicts
--------

::

   make signoff:
   SIGNOFF OPEN whakatane_ldl (not signed off): 28 passed; open: mutants; not applicable: frozen,
   rebuilt, levels, faults, record

   signoff run --release:
   FAIL  mutants      1 of 2 items passed, 2688 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL whakatane_ldl (not signed off): 29 passed; failed: mutants; not applicable:
   frozen, rebuilt, levels, faults

The release run also compared its figures with ``runs/signoff.csv``, which the first run had
just written, and all 18 lay within 2%. The project's own checks passed in the first run:
floorplan and scan 25 of 25, the layout check with no unlisted miss, the four-state check, the
scan shift through all 16 chains, correlation 3.03% against 5%, and every stage margin.

Main figures
------------

=========================================  ==========================================
Figure                                     Release build
=========================================  ==========================================
Setup, func, slow (1.08 V, 125 C, OCV 5%)  +0.693 ns at 7.84 ns
Hold, func, slow and fast                  +0.366 ns, +0.120 ns
Shift at 25 MHz, setup slow, hold fast     +21.92 ns, +0.128 ns
Clock skew, port skew                      0.320 ns, 0.142 ns
Bench, coverage                            12 of 12 runs, 97.8% lines, 96.5% branches
Mutants, draws all and control             25 of 30 (bar 26), 18 of 20 (bar 14)
Step latency, reference problem            9,185 cycles (limit 19,600)
Die, utilization before the tree           3,538.08 x 2,358.72 um (8,345,340 um2), 62.4%
Wire, vias, router violations              14.56 m, 1,581,061, 0
DRC (main rules), LVS, antenna             pass
IR drop, VDD and VSS                       0.068% (0.813 mV), 0.065% (0.782 mV)
Power on the workload, typical corner      119.0 mW, of which the clock tree 34.6 mW
Correlation, 2,000 paths                   3.03% (limit 5%)
=========================================  ==========================================

Run time and memory
-------------------

The sign-off itself took 2,827 s in the first run and 2,833 s in the release run, six jobs
each. The mutation check is the longest part at about 45 minutes. Memory in use on the machine,
sampled every 20 s, peaked at 42.2 GB in each run, of 47 GB.

Not run
-------

- The kit's extra DRC rules, which a release of over 10,000 cells leaves out, and the density
  rules, which are left to the chip after its fill.
- The equivalence check of the routed netlist, which ``make signoff`` does not run. CI ran it on
  c3ba713, which builds the same final DEF, and it proved the netlist equivalent to the RTL.
- ``make ir-drop``, which reads the activity of an earlier sign-off run and is not part of the
  release.
