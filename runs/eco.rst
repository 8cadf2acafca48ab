ECO stage
=========

The flow had no stage between routing and final. ``flow/eco.tcl`` now runs on the routed
database ``5_route.odb`` and saves ``5_eco.odb``, which the final stage reads. It extracts the
routed wires, times both corners in one session and counts the violations as sign-off counts
them: negative setup and hold slack at slow and fast, hold again with the test inputs free for
the shift paths, and broken slew, capacitance and fanout limits. With none it saves the
database as read. Otherwise it repairs each kind that fails, legalizes, takes the wires off the
nets whose pins changed or moved, routes them again incrementally, extracts and counts again,
for three rounds at most. Every changed cell is written to the log as added, removed, resized,
moved or reconnected.

Both corners share a session because the block has only its two port clocks and no generated
clock, so no latency passes from one corner into the other.

On the routed layout
--------------------

On the routed database of the signed layout (commit 236f80f) the stage found nothing to repair,
in 19 s on four threads::

   SLACK extracted slow setup 0.787 tns 0.000 hold 0.281
   SLACK extracted fast setup 3.007 tns 0.000 hold 0.105
   ECO violations before: setup 0 hold 0 hold_test 0 slew 0 capacitance 0 fanout 0
   ECO no change needed: no setup, hold, slew, capacitance or fanout violation

The slacks equal those of the routing stage's own last report.

A first version extracted without ``-for_timing``. The router then gives timing no wires,
and the stage read a hold slack of -0.354 ns at slow and 766 failing endpoints. It repaired
them and changed 4,780 cells. Extraction now always passes its result to timing, in the
routing stage's last report too.

On harder constraints
---------------------

To see the repair rounds work, we ran the stage once on a copy of the same routed database
with a scratch copy of the constraints: ``core_clk`` at 7.0 ns instead of 7.84 ns, and a hold
uncertainty of 0.25 ns instead of 0.05 ns. The stage closed both in three rounds, with no
router DRC or antenna violation left, in 100 s on four threads (eight for detailed routing).

=======  ================  ============  ============  ==========================
Round    Cell changes      Rerouted      Setup slack   Failing endpoints after
                           nets          (slow, ns)
=======  ================  ============  ============  ==========================
Before                                   -0.053        setup 4, hold 23,067
1        71,251            48,204        -0.114        setup 27
2        51                123           -0.026        setup 2
3        8                 21            0.000         none
=======  ================  ============  ============  ==========================

Round 1 was mostly hold repair (34,860 buffers added) and cost setup on other paths, which
rounds 2 and 3 repaired. The scratch constraints were not committed.

Not run
-------

The stage has not met a real violation on this block, and sign-off has not judged a layout that
the stage changed.
