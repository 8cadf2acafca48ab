Static IR drop by activity and feed point
=========================================

The block's grid has Metal1 rails, Metal4 straps every 30.24 um, Metal5 straps every 60.48 um
and TopMetal1 straps every 120.96 um that carry the supply pins. The comment beside the Metal4
pitch gave a worst drop of 2.3% at that pitch and 4.9% at 60 um, at the timer's default
activity, from an analysis that was never recorded. Sign-off reads 0.068% on the same grid. We
ran the static analysis of ``flow/ir_drop.tcl`` four times on the signed layout, changing one
input at a time, to find where the difference comes from.

All runs take the routed layout of commit 236f80f, the layout judged in the run record
Sign-off of the frozen RTL with the SRAM clock lead, from a snapshot of its layout folder. They use the typical corner
(``typ_1p20V_25C`` Liberty, 1.20 V) as sign-off does, parasitics extracted with the platform's
``rcx_patterns.rules`` and the LEF's layer resistances. The workload's activity is the file that
the workload run of that sign-off wrote. The feed points are the chip's TopMetal2 landings of
the plan (section Power grid), written as source files by ``scripts/power_sources.py --vsrc``
from the routed DEF. They match the ``[power]`` table of the sign-off configuration point for
point. Without a source file each rail is fed over its block pins, the 29 TopMetal1 straps of
the rail along their whole length.

Set-up 4 ran as below, with ``TECH_SETUP`` the snapshot's technology set-up, ``SDC`` set to
``constraints/func.sdc``, ``$LAYOUT`` the snapshot's layout folder and ``$WORK`` the runs' own
folder.

::

   python3 scripts/power_sources.py --def $LAYOUT/final.def --vsrc $WORK/sources --supply 1.2
   IR_DESIGN=$LAYOUT/final.def IR_CORNER=typical IR_SUPPLY=1.2 IR_SOURCES=$WORK/sources \
     IR_ACTIVITY=build/signoff/signoff_lead/activity/activity.tcl IR_DIR=$WORK/or4 \
     openroad -threads 4 -no_init -no_splash -exit -log $WORK/or4/ir.log flow/ir_drop.tcl

Results
-------

OpenROAD read the final DEF (runs or1 to or4). Each run took 9 to 11 minutes on four threads
and about 6 GB, with 1.1 million resistors a rail. Currents are the power over 1.20 V.

=========  ========  ==========  ===============  ==============================  ==============================
Set-up     Activity  Fed at      Power, current   VDD worst                       VSS worst
=========  ========  ==========  ===============  ==============================  ==============================
1          default   block pins  317 mW, 264 mA   24.1 mV (2.01%) at              28.4 mV (2.37%) at
                                                  ``_225507_`` (3434.8, 687.8)    ``_231029_`` (3423.8, 691.5)
2          default   landings    317 mW, 264 mA   24.6 mV (2.05%), same cell      29.5 mV (2.46%), same cell
3          workload  block pins  120 mW, 100 mA   0.802 mV (0.067%) at            0.729 mV (0.061%) at
                                                  ``clkbuf_0_fabric_clk``         ``clkbuf_10_174__f_core_clk``
                                                  (1240.1, 23.2)                  (2915.0, 888.0)
4          workload  landings    120 mW, 100 mA   0.821 mV (0.068%) at            0.785 mV (0.065%) at
                                                  ``clkbuf_0_fabric_clk``         ``_139241_`` (2910.2, 888.0)
                                                  (1240.1, 23.2)
Sign-off   workload  landings    119.0 mW         0.813 mV (0.068%) at            0.782 mV (0.065%) at
                                                  ``clkbuf_0_fabric_clk``         ``_139241_``
=========  ========  ==========  ===============  ==============================  ==============================

Set-up 4 agrees with sign-off within 1% on VDD and 0.4% on VSS, at the same two cells. The
worst VDD point is the root buffer of ``fabric_clk`` in the south row, next to its port.

::

   IR DROP VDD 0.821 mV 0.0684 % at clkbuf_0_fabric_clk (1240.08, 23.19) pin 0.821 mV power 120.00 mW segment 0.475 mA
   IR DROP VSS 0.785 mV 0.0654 % at _139241_ (2910.24, 888.01) pin 0.785 mV power 120.00 mW segment 0.600 mA

The same script in the router, on the routed database (runs r1 to r4), takes 18 to 26 s and
2 GB, but the router's own grid analysis does not agree with sign-off. It builds about 190,000 resistors a rail, and
its power engine gives the scan flops a little over half the internal power that OpenROAD
gives them (40.7 against 69.8 mW for the 29,845 ``sg13g2_sdfrbpq_1``, compared cell by cell
with the sign-off's power of each instance).

=========  ========  ==========  ========  ====================  ====================
Set-up     Activity  Fed at      Power     VDD worst             VSS worst
=========  ========  ==========  ========  ====================  ====================
1          default   block pins  259 mW    30.9 mV (2.58%)       36.2 mV (3.02%)
2          default   landings    259 mW    31.6 mV (2.63%)       38.2 mV (3.18%)
3          workload  block pins  89.9 mW   1.98 mV (0.165%)      1.84 mV (0.153%)
4          workload  landings    89.9 mW   1.99 mV (0.166%)      1.88 mV (0.157%)
=========  ========  ==========  ========  ====================  ====================

Two more router runs at the slow corner (1.08 V, runs r1_slow and r4_slow) gave 2.06% and 2.73% at the default activity
(202 mW) and 0.162% and 0.154% at the workload's (72.1 mW).

Cause
-----

The activity makes the difference. With the timer's default (0.1 transitions per clock period
at the inputs, carried through the logic) the block draws 2.6 times the workload's power, but
the worst drop grows 30 times on VDD and 39 times on VSS. The default activity puts a hot spot
into the reciprocal unit of the pivot unit near the east edge, around (3430, 690). By the
router's cell powers the 80 x 40 um there draw 14.6 mW at the default activity and 0.08 mW on
the workload, and the hottest 30 x 30 um tile draws 5.6 mW against 0.13 mW for the workload's
hottest. The workload's registers in that unit rarely toggle.

The feed points change little. Feeding at the landings instead of along the whole straps adds
2% to 8% to the worst drop, since a TopMetal1 strap loses only some 26 uV between two
landings. The corner does not explain it either. Sign-off and all four set-ups use the typical
corner at 1.20 V, and the slow corner lowers the power and the drop in percent a little.

The old figure of 2.3% lies close to set-up 1 (2.01% on VDD, 2.37% on VSS), so it was most
likely taken at the default activity with the block fed over its pins. At that activity the
worst drop is set by a hot spot that the workload never makes, not by the grid.

Metal4 pitch
------------

We keep the Metal4 straps at 30.24 um. The block's share of the 3% budget is 1%, 12 mV at
1.20 V. The worst drop of set-up 4 is 0.821 mV on VDD, so the grid uses 7% of the share and
leaves 11.2 mV (VSS 0.785 mV, 11.2 mV left). Even the router's higher figure, 1.99 mV, leaves
10 mV. A coarser pitch might still fit, but no 60 um grid was routed and measured, and a local
activity near the default's would already take the block past its share.

Not run or weak
---------------

- No layout with a 60 um Metal4 pitch was built, so the old 4.9% stays unconfirmed and the
  drop at a coarser pitch is not known.
- The figures hold for the one workload test (the reference problem). No vectorless or peak
  activity analysis was run, and the default activity is not a bound.
- Dynamic drop was not analysed. Current density is not judged. The largest segment current
  is 0.475 mA on VDD and 0.600 mA on VSS in set-up 4.
- The slow corner ran only in the router. The two router runs at 1.08 V are the only slow
  corner figures.
- Why the router's grid reads 2.4 times OpenROAD's at the same feed points is not settled
  beyond the coarser network and the flop power. Its figures are pessimistic here and are not
  a sign-off figure.
- ``flow/ir_drop.tcl`` was seen to stop on a source file with three values a line and on a
  missing activity file. Its own check for an unreadable analysis report was not provoked.
