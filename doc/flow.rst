Whakatane-LDL layout flow
=========================

The block is laid out in stages under make, from the synthesized netlist to a filled GDS and
the hand-off views. Each stage is one session of the router on ``flow/STAGE.tcl``, reads the
database of the stage before it and saves its own in the layout folder (``build/pnr``). The
stages and the technology set-up are written for any SG13G2 block. What holds only for one
block sits in its block folder, which ``BLOCK_DIR`` in the Makefile names (``flow/block_4_0``
for release 4.0), and in the block's design file, constraints and sign-off configuration. The
next SG13G2 block takes ``flow/``, ``flow/tech`` and the Makefile over as they are and writes
its own versions of those files. Which tool runs each step is listed in the tools notes
(``tools/README.rst``).

What a block supplies
---------------------

=================================  ==============================================================
File                               Contents
=================================  ==============================================================
``design.json``                    Top module, RTL files, clocks, resets and the SRAM masters.
                                   The set-up takes the macros' LEF and Liberty views from it.
``constraints/func.sdc``,          Constraints by mode. The layout stages time ``func``.
``constraints/shift.sdc``
``constraints/shift_views.sdc``    The view-only copy of the shift constraints, without the case
                                   analysis on ``scan_en``, from which the shift views are written.
``BLOCK_DIR/settings.tcl``         The block's own figures by stage: outline and slot, keep-out
                                   size and corner, macro halo, pin edge, layer, pitch, group gap,
                                   shape and groups, middle region height, read-register strip,
                                   placement density, scan chains by clock, scan and test ports,
                                   clock ports, SRAM clock lead and the clock-wire layer shares.
``BLOCK_DIR/floorplan.tcl``        Macro rows, halos, keep-out (rows cut, placement blockage and
                                   obstructions below TopMetal1) and the pins. It sets
                                   ``west_column_right``, which the spare grid reads.
``BLOCK_DIR/bands.tcl``            Placement reports of the block's bands and of the nets that
                                   cross its macro rows.
``BLOCK_DIR/spares.tcl``           The spare grid: pitch, reach, merge distance, tie fanout, the
                                   module's cells and the rule that puts a module on
                                   ``fabric_clk``.
``BLOCK_DIR/pdn.tcl``              The power grids and their strap widths and pitches.
``BLOCK_DIR/eco_sizes.tcl``        Drivers that the ECO stage resizes in its first round, each
                                   with its cell on the routed layout and its new cell. The names
                                   are those of one layout: a next block empties the list.
``signoff/TOP_4_1.toml``           The release's sign-off configuration, which includes its
                                   locked limits.
=================================  ==============================================================

A next block does what release 4.0 did. It copies the block folder into one of its own, points
``BLOCK_DIR`` at it and changes the figures, not the stages. The plan's section on release 4.0
shows how each figure of the folder follows from the outline, section Changes for release 4.0
below lists what the stages had to learn for it, and section Figures a new block derives again
says which figures were measured on this block. The block's own checks
(``scripts/check_floorplan.py``) read the same settings.

The pins follow a rule and no table. The floorplan script puts one group per pattern of
``pin_groups`` along ``pin_edge``, in sorted name order within a group, at ``pin_pitch`` with
``pin_group_gap`` between groups, and centres the field on the middle region. It stops if a
pattern matches no port or if the groups do not hold every port exactly once. Releases up to
3.2 took their pins from a table of release 1.0's layout, in their own tree.

The settings file holds plain ``set`` lines only, a value being one word or a braced list. The
stages source it, and the set-up reads it as well, so the set-up stops on any other line
rather than guess at it. The set-up takes only the SRAM clock lead and the clock-wire layer
shares from it. A stage that reads a setting the file lacks stops with an error. The one
exception is the hand-off, which takes the northeast corner and the south edge when the
settings name no keep-out corner or pin edge, as for the releases before 4.0.

Technology set-up
-----------------

``make tech`` writes ``build/tech/setup.tcl`` for the stages and synthesis, ``setup.mk`` for
the Makefile and ``kit_files.txt``, from the kit under ``PDK_ROOT`` and the flow platform under
``FLOW_HOME``. It copies no kit file and adds nothing to the kit. It only restricts it:

* Cells by stage. Each stage gets its own don't-use list, built from the Liberty cell classes
  and the kit's own exclusion lists. Everywhere: clock gates other than ``sg13g2_slgcp_1``,
  three-state drivers, bus holders, latches, fill, decap and the antenna diode. Synthesis also
  leaves out scan flops and delay cells, and placement keeps off the delay cells, which serve
  hold repair from the tree on. The tree buffers, hold cells, fill cells, diode and tie cells
  are named as well.
* Per-layer resistance and capacitance for the placement, tree and global-route estimates.
  Metal2 to Metal5 and the signal wire take the platform's correlation fit, and the other
  layers the technology LEF. The clock wire is the layer values weighted by the block's
  clock-wire layer shares.
* Routing layers, Metal2 to TopMetal1. Metal1 holds pins and rails and TopMetal2 is left to
  the chip's power.
* The setup margin that each stage holds, the hold margin and the SRAM clock lead.
* Timing corners. ``slow`` and ``fast`` read the kit's cell library, and ``slow_signoff`` and
  ``fast_signoff`` the platform's copy that sign-off reads. The SRAM views are the kit's in
  both. ``setup_corners`` names the slow pair and ``hold_corners`` the fast pair.

Every kit file that the set-up reads is listed in ``kit_files.txt``, and the stamps hash that
list. A change of the kit redoes the set-up, synthesis and every layout stage. A change of the
settings redoes every layout stage, and synthesis too when it changes the set-up (SRAM clock
lead or layer shares). A new block keeps the cell rules and layer values as they are and
checks the margins on its own layout (see below).

Stages
------

Each stage has a stamp with the hashes of its scripts, the block files it reads and the stamp
before it, so a stage is redone exactly when one of its inputs changes.

=============  ======================================  ==============================================
Target         Saves                                   Work
=============  ======================================  ==============================================
floorplan      ``1_floorplan.odb``                     Outline and tracks from the settings, then the
                                                       block's floorplan script. Every flop becomes
                                                       its scan twin, each SRAM's read registers
                                                       are held in a strip at its pin edge, and the
                                                       spare modules are placed fixed on their grid.
pdn            ``2_pdn.odb``                           Supply connections, then the block's grids.
place          ``3_place.odb``, ``chains.txt``         Global placement, chains stitched by location
                                                       with the spare flops left out, timing-driven
                                                       placement, repair at the placement margin at
                                                       both slow corners.
cts            ``4_cts.odb``                           Port buffers, clock trees, the SRAM clock
                                                       lead, setup and hold repair at all four
                                                       corners.
route          ``5_route.odb``                         Keep-out check, SRAM input diodes, global
                                                       route and repair up to the floor that
                                                       placement and the tree leave, hold repair
                                                       and incremental reroute, then setup rounds
                                                       on the new routes until the stage's margin
                                                       holds (three at most), antennas, detailed
                                                       route, repair on extracted wires up to the
                                                       highest floor of the earlier stages.
eco            ``5_eco.odb``                           Resizes the drivers that the block lists,
                                                       times all four corners on extracted
                                                       parasitics, repairs what is left of setup,
                                                       hold, slew, capacitance and fanout,
                                                       legalizes, routes incrementally and reports
                                                       each change.
final          ``6_final.odb``, ``final.def``          Fill cells, timing on extracted wires at all
                                                       four corners.
netlist        ``6_final.v``                           Routed netlist for the equivalence check.
check-layout   ``check_layout.log``                    Constraints, macros, supplies, routes, router
                                                       DRC and extracted slack.
handoff        ``handoff/``                            Abstract, netlist, SPEF, and a timing model
                                                       and SDC per mode and corner, each read back
                                                       in a session of its own.
gds            ``merged.gds``, ``final.gds``           The kit's cell and SRAM layouts merged in,
                                                       then density fill in the top cell.
=============  ======================================  ==============================================

We checked the split into stages and block files by running floorplan to route again from the
synthesized netlist, in a folder of its own. Each stage's DEF came out byte for byte the same
as that of the signed layout of commit 236f80f (run record *Sign-off of the frozen RTL with the
SRAM clock lead*), and so did the chain list. The ECO, final, netlist, hand-off and GDS stages
were not run on the split.

Changes for release 4.0
-----------------------

Release 4.0 is the first block that the stages lay out on an outline they were not tuned on.
Each change to a shared stage came from that outline or from what release 3.2 showed:

===============  ================================================  ================================================
Stage            Change                                            Reason
===============  ================================================  ================================================
floorplan        Places the spare modules fixed on their grid      Spares used to be an ECO on a routed database.
                 after the macros, keep-out, pins, scan swap and   On a new layout they are placed with the
                 read-register strips (``flow/spare_modules.tcl``  design, so that placement works around them and
                 with the block's ``spares.tcl``).                 utilization counts them.
floorplan        Joins the spare flops' clock pins to the clock    Release 3.1's stage hung them on a leaf buffer
                 port's net, so the tree builds their leaves.      fed from a tree net, and no tree net exists
                                                                   before the tree.
place            Scan stitching leaves out the flops with the      Stitched, they would lose the signature by which
                 spare signature (scan data and scan enable on     the scan check and the spacing script know a
                 ties, output open).                               spare.
place            After the last placement, each spare module's     On the clock port's net the tree ran ungated
                 flops move to the gated clock net of the nearest  branches to all 143 modules, and idle power read
                 register of their clock. The stage stops if a     12.57 mW against the 12 mW bar. Moved before
                 module's clock has no gated register.             timing-driven placement, the fixed spares pulled
                                                                   the registers of their gated nets toward them
                                                                   (placement slack +0.465 ns against +0.869 ns).
set-up and the   The set-up writes a second pair of corners with   Release 3.2 timed 0.12 ns apart with the two
stages from      sign-off's cell library revision. Placement       revisions (+0.339 ns with sign-off's, +0.219 ns
placement on     times setup at both slow corners, and the tree,   with the kit's).
                 routing, ECO and final stages time and repair
                 at all four.
route            The keep-out check finds the keep-out at either   It looked at the northeast corner only.
                 corner that the settings name.
handoff          Keep-out corner and pin edge from the settings.   The abstract check was written for a south pin
                 The abstract is read back in a session of its     edge and a northeast keep-out. The views must
                 own. The timing views take sign-off's cell        match the library that sign-off signs with. The
                 library revision and, as before, no derate. The   chip needs the arcs of ``scan_en`` for its test
                 shift views come from a view-only copy of the     clocking, while sign-off's shift mode must stay
                 shift constraints without the case analysis on    as it is. The chip applies its own OCV. Pin
                 ``scan_en``. ``make compare-views`` is defined    shapes and die size differ from release 3.2's by
                 for a new outline.                                design.
place            The reset net behind each synchronizer's bypass   Design repair had chained 40 buffers under the
                 mux gets a tree by location: synthesis's buffers  core reset synchronizer, 6 ns across the 2:3
                 out, the loads in groups of at most eight under   die, and the recovery paths were the worst at
                 a buffer at their centre, grouped again up to     sign-off.
                 the mux.
place            Design repair puts repeaters on wires over the    Nets of 4 mm between the bands were left
                 block's ``max_wire_length`` before timing         unbuffered and broke the slew limit at
                 repair, without the weakest buffer.               sign-off.
set-up and the   The stages that extract put the technology LEF's  The wire estimates set the platform's fitted
routed stages    via resistances back first                        2 ohm a cut, which extraction then read too; on
                 (``apply_extraction_vias``).                      4 mm nets that halved the slew against
                                                                   sign-off's.
tree, route,     Hold repair and the counts also time the reset    Sign-off's shift mode times that removal, which
ECO, final       ports' removal from the mean clock arrival, as    the functional constraints leave out; it read
                 shift mode does (``flow/test_mode.tcl``).         +0.017 ns on the first 2:3 layout.
set-up           The detailed-route margin is 0.45 ns.             The router's extraction read 0.37 ns above
                                                                   sign-off on the 2:3 layout (0.07 to 0.09 ns on
                                                                   the 3:2 one).
===============  ================================================  ================================================

The view comparison of release 4.0 took release 3.2's views as its reference. It compared the
abstract's pin names and directions, not their shapes or the die, wanted every arc of release
3.2 in the new views, allowed as added arcs exactly those of ``scan_en`` in the shift views, and
checked the port timing against the budgets of the release's sign-off configuration.

Changes for release 4.1
-----------------------

Release 4.1 lays out the repaired RTL with the same stages and block folder, with these changes:

===============  ================================================  ================================================
Stage            Change                                            Reason
===============  ================================================  ================================================
place            Global placement, first and timing-driven, sees   The repaired netlist, placed without it, had
                 a density cap of 30% over the north band, less    parts of two lanes and the write registers of
                 the read-register strips (``north_band_density``  banks 0 and 1 in the north band: 1,114 nets
                 in the block's settings, ``north_band_blockage``  crossed the upper factor rows (653 at release
                 in ``bands.tcl``). The cap is taken off before    4.0) and the router ended with 1,708 violations
                 legalization, since the spare modules stand       over them. With the cap 486 to 587 cross in the
                 fixed in the band.                                runs of release 4.1 (508 in the signed one), and
                                                                   the route closes.
route            After the hold repair, legalization and           The reroute leads nets round crowded gcells.
                 incremental reroute, setup is repaired again on   On release 4.1's layout the stage read -0.929 ns
                 the new routes, hold kept, until the slow         after it, where the setup repair had left
                 corner's worst slack holds the global-route       +0.399 ns on its estimates, and the stage
                 margin (0.05 ns), three rounds at most. The       margin is read there. One round reads +0.169 ns.
                 stage's figure (``SLACK repaired``) is read
                 after the last round.
eco              The first round always repairs slew and           Sign-off's electrical check failed 3 pins at
                 capacitance with the 15% electrical margin.       maximum RC that the router's nominal
                                                                   extraction passed.
eco              The first round resizes the drivers that the      Sign-off's worst setup paths pass nets of 200
                 block lists (``eco_sizes.tcl``), and stops if a   to 730 fF through single and double strength
                 listed cell is not on the layout with the cell    cells, which its maximum RC slows most and the
                 named.                                            router's nominal extraction reads 0.1 to
                                                                   0.2 ns faster, above the routed repair's aim.
===============  ================================================  ================================================

The view comparison of release 4.1 takes release 4.0's views as its reference, and the outline
and pins are the same, so it compares the abstract's pins in full and allows no added arc.

Functional ECO
--------------

A late functional change is made on the routed database of a release, in a build folder of
its own. Release 1.1 was made so, and its tree runs it (``make release-1.1``, in
``build/released/build/eco``). The mainline keeps the stage for the next change, which gets a
make mode like release 1.1's (``make ECO=1`` in that tree). The block supplies a patch of its sources for ``patch -p1``, which the
build applies to a copy, and a change list in OpenROAD Tcl that names the cells to add, their
pins and the released cell each one goes beside (``eco/`` on this block). The stage
``flow/functional_eco.tcl`` reads the release's ``5_eco.odb`` and chain list, writes the start
DEF for sign-off's frozen check, applies the change list, legalizes the new cells with every
released cell locked, repairs slew, capacitance and fanout of the changed nets with the rest
kept as released, routes those nets alone, repairs hold on the new paths to the flow's margin,
and fails on any router DRC or antenna violation. New scan flops join the nearest chain among
the shortest of their domain and take a clock leaf within 60 um, or a copy of the nearest leaf
buffer. A net that synthesis named (such as ``_002233_``) is taken with ``eco_stated_net``,
which stops the stage unless the net has exactly the driver and loads that the change list
states, since the same name can fall on another net in another netlist. Its result is the folder's ``5_route.odb``, which the eco, final, netlist, hand-off and
GDS stages then take as they take a release's. The block's own sign-off configuration for the
change has a ``[frozen]`` table and its goals (``signoff/whakatane_ldl_1_1.toml`` in release 1.1's tree).

Spare cells and metal-only fixes
--------------------------------

From release 4.0 the spare modules are placed by the floorplan stage (see Changes for release
4.0). ``flow/spare_modules.tcl`` reads the grid and the module from the block's ``spares.tcl``,
puts each module's cells on the free sites nearest its grid point outside the read-register
strips, ties every input low, leaves every output open and holds the flops' reset asserted.
``make spare-spacing`` measures the distance from each logic cell to each spare type, and
``make spare-map`` writes ``doc/spare_map.tsv``. Release 3.1 added its spares by two ECO stages
on release 3.0's routed database instead, and those stages stay in the tree from which releases
3.0 to 3.2 are rebuilt.

A spare is known by its connections, never by its name: a spare gate has every input on a tie
net and its output open, a spare flop has D, SCD and SCE on ties and Q open, and a spare diode
has its pin open. A used spare is then a design cell to every check, so a used flop must go on a
chain.

The metal-only stage ``flow/metal_eco.tcl`` reads a release's ``6_final.odb`` and a change file,
and adds, moves and resizes nothing. Release 3.2 was made with it, in the tree of releases 3.0
to 3.2 (``make LEVEL=1 gds`` there). The procedure, as it ran for release 3.2:

1. The RTL, specification and bench change was a patch in ``eco/``, which make applied to a
   copy of the sources. Synthesis of the copy gave the netlist that sign-off's equivalence
   check compared with the routed one.
2. The change file found its nets by their function where it could: the status registers were
   traced back from their ports through the port buffer and hold delays, and set and clear are
   their data nets. The fabric-state synchronizer's output was found by its name, and the
   change took the inverted copy of it whose driver was nearest.
3. ``take_spare_spread CELL X Y`` gives the nearest unused spare of the cell that leaves another
   one of its kind in the same module (within 60 um), so a fix that draws from several modules
   keeps every kind everywhere. ``take_spare CELL X Y`` gives the nearest one regardless, and
   ``free_inputs`` takes a spare's inputs off their ties.
4. Before routing, the stage writes ``6_connected.def`` and runs the spacing script on it
   (``SPACING_CHECK``). The spares left must keep every spare type within 300 um of every logic
   cell, or the stage stops.
5. The stage routes the changed nets and the tie nets that lost loads
   (``flow/eco_route.tcl``), joins the nearest spare diode to any pin that breaks the antenna
   rule and routes again, and stops on a router DRC or antenna violation left, or on any cell
   added or removed. It reports the extracted slack before and after, and the change file's own
   reports.
6. The netlist, views, fill and GDS are made as for any build. Sign-off uses a configuration
   whose ``[frozen]`` starts at the release's final DEF and keeps ``base_layers``,
   ``placement``, ``clock_tree`` and the pins, and ``logic`` with the changed register
   excepted, and whose goals bound the cells added, removed, moved and resized at 0 and the
   nets rerouted at a figure stated from the change.

``flow/eco_route.tcl`` destroys the wires of the changed nets inside an incremental global route
that ignores capacity, lets the detailed router route them, and runs up to three rounds that
mend antenna violations with a diode beside the pin and reroute the nets of any DRC marker.

A new register would be a spare flop. On release 4.0 its CLK already hangs on a leaf that the
tree built for it, on its module's clock behind the clock gate of the nearest register (the spare
map gives the gate), so it needs its RESET_B joined to the reset net of its neighbours and a
place in the nearest chain of its domain. A register that must run while that gate is closed
takes its clock pin to another leaf net of the domain. The scan check and shift simulation then see it as a design
flop.

Figures a new block derives again
---------------------------------

The figures below were derived on this block and hold for it alone. Release 4.0 took over the
ones that do not depend on the outline and derived the rest again. A new block derives each
one again on its own netlist and layout before it trusts its results.

===========================  ==========================  ===================================================
Figure (where it is set)     Value in release 4.0        How it was derived
===========================  ==========================  ===================================================
Utilization and outline      2:3, about 62% with the     Die on the site and row grid within the chip's
(settings)                   spares, 3% repair growth    slot (plan, section Release 4.0, Outline). 61.0%
                                                         expected at the floorplan, 62.5% at the trial
                                                         placement. Releases up to 3.2 had 3:2 at 62%.
Middle region height         1,400 um                    The placed area of the lanes, the crossbar,
(settings)                                               ``pivot_unit`` and ``factor_seq`` under 70% (plan,
                                                         section Release 4.0, Macro rows and the vertical
                                                         budget).
Placement density            0.60                        Chosen so that each band stays under about 70%
(settings)                                               after repair. The trial placement of release 4.0
                                                         read 46.6% to 55.3% in its regions.
Read-register strip          50 um                       The read access leaves about 0.9 ns of the
(settings)                                               period (plan, section SRAM timing).
Scan chains (settings)       16, 15 on ``core_clk`` and  Chains by flop count per domain, at least one
                             1 on ``fabric_clk``         (plan, section Clocks, resets and modes).
Spare grid (``spares.tcl``)  230 um pitch, 60 um reach,  Every logic cell within 300 um of every spare
                             115 um merge distance       type (plan, sections Spare cells (release 3.1)
                                                         and Release 4.0).
Stage setup margins          0.60, 0.60, 0.05 and        Setup reads about 0.6 ns worse at global route
(set-up)                     0.10 ns                     than after the tree on this kit (plan, section
                                                         Stage margins). The routed margin of 0.10 ns
                                                         carries the 0.07 to 0.09 ns by which the router's
                                                         extraction read above sign-off on releases 1.0
                                                         and 2.0. ``make correlation`` holds each stage to
                                                         its margin (run record *Wire estimate
                                                         correlation and stage margins*).
Hold margin (set-up)         0.10 ns                     Needed by the SRAM inputs at the fast corner.
                                                         Routed hold came out at +0.105 ns (run record
                                                         *SRAM clock lead and clock wire estimate*). The
                                                         earlier try at 0.03 ns has no run record.
Clock-wire layer shares      Metal2 13%, Metal3 13%,     Measured on the first routed clock tree of
(settings)                   Metal4 34%, Metal5 39%,     commit 2a8bc56, a 3:2 layout with 1,056 mm of
                             TopMetal1 2%                clock wire (run record *SRAM clock lead and clock
                                                         wire estimate*, section Cause). They give 1.00
                                                         ohm and 0.136 fF per um. Fitted again after the
                                                         first 2:3 route.
SRAM clock lead (settings)   1.30 ns                     At 7.14 ns the read needs 0.80 ns of lead with
                                                         ideal clocks to hold the placement margin, and
                                                         the tree keeps about 0.6 of the lead it aims at
                                                         under OCV (plan, section Speed grade), on the 3:2
                                                         layout. Fitted again after the first 2:3 route.
Strap pitches                Metal4 30.24 um, Metal5     TopMetal1 carries the supply pins (plan, section
(``pdn.tcl``)                60.48 um, TopMetal1         Power grid). On the 3:2 layout, with the
                             120.96 um, SRAM Metal5      workload's activity fed at the chip's landings,
                             20.16 um                    the grid dropped 0.82 mV (0.07%) of the block's
                                                         12 mV; the default activity reads 2.0 to 2.4%
                                                         from a hot spot the workload never makes (run
                                                         record *Static IR drop by activity and feed
                                                         point*). A 60 um Metal4 pitch was never built.
Electrical margin            15% on capacitance and      Sign-off extracts the slow corner at maximum RC,
(``flow/route.tcl``)         slew                        about a tenth above the extraction rules of the
                                                         flow. No run record measured it.
===========================  ==========================  ===================================================

``make correlation`` checks the stage margins and the estimate against extraction on a routed
layout, and the sign-off run checks the rest. The targets of ``scripts/check_floorplan.py``
(outline against the slot, pin edge, keep-out corner, macro rows, chain count) come from the
block's settings, and a new block checks that they say what its plan asks.

Limits
------

Some block figures are still written into shared stages:

* The route stage's keep-out check knows the northeast and the southeast corner only. The
  hand-off and its read-back take any corner.
* The spare grid names the clock ports ``core_clk`` and ``fabric_clk`` and takes the west
  column's edge (``west_column_right``) from the block's floorplan script.
* The electrical margin and the global-routing layer adjustments are set in the route stage.
* The stages name the kit's SRAM pins (``A_CLK``, ``A_DOUT``) and cells (``sg13g2_buf_4``,
  ``sg13g2_buf_8``), which hold for any SG13G2 block that uses the kit's SRAMs.
* Synthesis can give a constant net that also feeds logic the name of the scan output it drove.
  Once the stitch moves the port to the chain's last flop, a flat netlist would read that net as
  the port with a second driver, so the stitch renames it (``scan_out_constant_N``). Release
  2.0's first layout had six such nets, and sign-off's structure and equivalence checks and the
  scan shift check each failed on them before the rename.
