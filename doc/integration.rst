Whakatane-LDL integration notes
===============================

Whakatane-LDL goes into the next chip as release 4.1, one hard block with its supply pins on
TopMetal1 and every signal pin on the west edge. The chip routes over it on TopMetal2 only. The
chip's slot is 2,420 x 3,630 um, and the block's die is 2,368.80 x 3,553.20 um. The stream
interconnect, the clocks, the resets, the status synchronizers and the scan routing reach the
block from the west, and the chip's ring oscillators sit in the keep-out at its southeast
corner. Release 4.1 replaces release 4.0 with the same outline, pins, pin order and supply straps.
Releases 1.0 to 3.2 were built for an earlier chip, with the pin field on the south edge
of a 3:2 die and the keep-out at the northeast corner.

The outline, the pins, the keep-out and the supply straps follow from the block's floorplan and
grid settings and are fixed. The views, and every figure measured on them, come from the routed
layout and change with every layout.

Views
-----

``make handoff`` builds every view from the final database (``build/pnr/6_final.odb``), reads
each one back and lists them. It also builds the GDS merge and fill when ``final.gds`` is not
built yet.

+-------------------------+------------------------------------+------------------------------------------------+
| View                    | File under ``build/pnr/handoff``   | Contents                                       |
+=========================+====================================+================================================+
| GDS                     | ``../final.gds``                   | The whole layout with the kit's cells and      |
|                         |                                    | SRAMs merged in. The density fill is drawn     |
|                         |                                    | here and in no other view.                     |
+-------------------------+------------------------------------+------------------------------------------------+
| Abstract                | ``whakatane_ldl.lef``              | Outline, 195 signal pins with their antenna    |
|                         |                                    | figures, VDD and VSS, obstructions             |
+-------------------------+------------------------------------+------------------------------------------------+
| Netlist                 | ``whakatane_ldl.v``                | Routed netlist without fill cells. Tie cells,  |
|                         |                                    | the spare modules and the antenna diodes stay  |
|                         |                                    | in.                                            |
+-------------------------+------------------------------------+------------------------------------------------+
| Parasitics              | ``whakatane_ldl.spef``             | Resistance and coupling capacitance of every   |
|                         |                                    | signal net, extracted with the platform's      |
|                         |                                    | ``rcx_patterns.rules`` at its one, nominal     |
|                         |                                    | corner. No fill.                               |
+-------------------------+------------------------------------+------------------------------------------------+
| Timing, functional      | ``whakatane_ldl_func_slow.lib``,   | One cell each, with ``scan_en`` and            |
|                         | ``whakatane_ldl_func_fast.lib``    | ``scan_mode`` held at 0. Port checks,          |
|                         |                                    | clock-to-output arcs, insertion delays and pin |
|                         |                                    | loads, without OCV derates.                    |
+-------------------------+------------------------------------+------------------------------------------------+
| Timing, shift           | ``whakatane_ldl_shift_slow.lib``,  | The same in shift mode, with ``scan_mode``     |
|                         | ``whakatane_ldl_shift_fast.lib``   | held at 1, ``scan_en`` free and both clocks at |
|                         |                                    | 40 ns. Every chain end and ``scan_en`` carry   |
|                         |                                    | their arcs.                                    |
+-------------------------+------------------------------------+------------------------------------------------+
| Constraints, functional | ``whakatane_ldl_func_slow.sdc``,   | ``constraints/func.sdc`` as each functional    |
|                         | ``whakatane_ldl_func_fast.sdc``    | timing view was written from it, with port     |
|                         |                                    | references resolved to register pins           |
+-------------------------+------------------------------------+------------------------------------------------+
| Constraints, shift      | ``whakatane_ldl_shift_slow.sdc``,  | ``constraints/shift_views.sdc`` in the same    |
|                         | ``whakatane_ldl_shift_fast.sdc``   | way                                            |
+-------------------------+------------------------------------+------------------------------------------------+

The timing views are written with the cell library that sign-off reads, the platform's copy
at revision 0.1.3, and the kit's SRAM views. Each Liberty file names its library after the file
(``whakatane_ldl_shift_fast``, for example), so that the chip's timing tool can tell the four
views apart. The views leave out the following.

* Other RC corners. The SPEF and the timing views come from the platform's one extraction
  corner, ``rcx_patterns.rules`` at nominal RC.
* OCV. Neither the timing views nor the SDC files carry a derate, because the chip applies its
  own. The block's clock uncertainty stays in the SDC files and enters the timing views only in
  the minimum period of each clock pin.
* Fill in the SPEF. The fill goes into the GDS only, after extraction, so its coupling is in
  neither the SPEF nor the timing views.
* Other modes. Functional mode is the chip's use, and shift mode times the chains with the
  reset synchronizers bypassed and the SRAMs disabled. No other test mode has a view.
* The IR drop figure (see IR drop) holds only for the assumed chip grid, with one VDD and one
  VSS TopMetal2 strap every 200 um that feeds the block where it crosses the block's TopMetal1
  straps.

One session of the router writes the netlist, the SPEF and the abstract (``flow/handoff.tcl``).
It first stops unless the block's database holds its own blockages on Metal1 to TopVia1 exactly
over the keep-out corner that the settings name, since the abstract opens that corner.

Each mode's timing view and SDC at each corner come from a session of their own
(``flow/handoff_corner.tcl``) that reads the SPEF with only that corner's Liberty loaded. With
both corners in one session the fast view would take the slow corner's delays and hide hold
misses at the chip. The view's constraints are read without their ``set_driving_cell`` and
``set_timing_derate`` lines. The model would count the driving cell into every arc from a
port, the clock pins included, and the derates would scale every arc.

The shift views are written from ``constraints/shift_views.sdc``, a view-only copy of
``constraints/shift.sdc`` without the case analysis on ``scan_en``. ``scan_mode`` stays at 1, so
the views carry the setup and hold arcs of ``scan_en`` as well as those of ``scan_in``. The
session stops if the copy differs from the shift constraints in any other line. Sign-off's
shift mode, which holds ``scan_en`` at 1, is unchanged.

Every view, the abstract included, is then read back in a session of its own
(``flow/handoff_check.tcl``). A view that does not read or fails its check stops
``make handoff`` with the message ``CHECK``, the view's path and ``cannot be used``, followed by
the reason. Make then deletes the views of that session, and the log stays as
``build/pnr/handoff_check.log``.

+-------------+--------------------------------+--------------------------------------------------------------+
| View        | Read back with                 | Fails when                                                   |
+=============+================================+==============================================================+
| Abstract    | ``read_lef`` with the          | The die differs from the settings, a layer from Metal1 to    |
|             | technology LEF                 | TopMetal1 is not blocked over the whole die outside the      |
|             |                                | keep-out, a layer below TopMetal1 blocks the keep-out at the |
|             |                                | settings' corner, a signal pin is off the settings' pin edge |
|             |                                | or layer, or a supply pin has a shape off TopMetal1          |
+-------------+--------------------------------+--------------------------------------------------------------+
| Netlist     | ``read_verilog`` and           | A cell has no timing model, the netlist holds no SRAM, or    |
|             | ``link_design``, with the      | its ports differ from the abstract's signal pins in name or  |
|             | kit's LEF, the slow Liberty    | direction                                                    |
|             | and the SRAM views             |                                                              |
+-------------+--------------------------------+--------------------------------------------------------------+
| Parasitics  | ``read_spef`` on the final     | A driver with loads has no parasitics, or any driver has     |
|             | database, slow Liberty         | only part of them. The SRAM outputs that the design leaves   |
|             |                                | unused have none.                                            |
+-------------+--------------------------------+--------------------------------------------------------------+
| Timing      | ``read_liberty``, alone        | The library is not named as its file, it holds anything but  |
|             |                                | one cell ``whakatane_ldl``, its pins differ from the         |
|             |                                | abstract's, or it has no arc. In shift mode also when a      |
|             |                                | ``scan_in`` pin or a test input that the view's constraints  |
|             |                                | leave free (``scan_en``) lacks a setup or hold arc, or a     |
|             |                                | ``scan_out`` pin a clock-to-output arc.                      |
+-------------+--------------------------------+--------------------------------------------------------------+
| Constraints | ``read_sdc`` on the final      | The clocks or their periods differ from the view's           |
|             | database, with that corner's   | constraints, an input is not held as there, or a port other  |
|             | Liberty                        | than the clocks and the held inputs has no constrained path  |
|             |                                | or no load                                                   |
+-------------+--------------------------------+--------------------------------------------------------------+

The checks of the netlist, SPEF, timing and constraints views were each seen to fail on a bad
copy of their view: the netlist, the SPEF, a shift view and its SDC cut in half, a netlist
without one port, a SPEF that ends after a whole net half way, a shift view without the arcs
of ``scan_out[3]``, and a functional SDC checked as a shift one. The constraints check does not
look at derates, load values or timing exceptions.

``make compare-views`` compares the views with those of release 4.0. The pins, with their names,
directions and shapes, and the die must be the same, every arc of release 4.0 must be present
with no arc added, and the port timing must be within the budgets of the sign-off configuration.

Outline and pins
----------------

The die is 2,368.80 x 3,553.20 um (2:3) with its origin at the lower-left corner, and the core
is inset 10.08 um east and west and 11.34 um north and south. All 195 signal pins are on the
west edge on Metal3, 0.72 x 0.20 um each (0.72 um into the die), on every fourth Metal3 track
at a pitch of 1.68 um. The groups stand 20.16 um apart, and the field is centred on the block's
middle region. No pin is on another edge. From south to north:

==================================  =====  ===================================
Ports                               Pins   y of the pin centres (um)
==================================  =====  ===================================
``s_axis_*``                        75     1,561.98 to 1,686.30
``fabric_clk``, ``fabric_rst_n``    2      1,706.46 and 1,708.14
``m_axis_*``                        75     1,728.30 to 1,852.62
``core_clk``, ``core_rst_n``        2      1,872.78 and 1,874.46
``status_*``                        7      1,894.62 to 1,904.70
``scan_*``                          34     1,924.86 to 1,980.30
==================================  =====  ===================================

Within a group the pins follow the sorted order of their names from south to north, with bus
bits in numeric order. Every signal pin of the abstract carries antenna figures, the gate area
on inputs and the diffusion area on outputs and on inputs with a diode.

Supply
------

The block has one supply pair, named VDD and VSS as in the layout. Inside the block the SRAMs'
``VDD!`` and ``VDDARRAY!`` join VDD and ``VSS!`` joins VSS. The pins are the TopMetal1 straps of
the block's grid, which run north to south across the whole core. They are 6.0 um wide at a
pitch of 120.96 um for each net, the first VSS strap centred 40.32 um from the core's west edge
and each VDD strap 60.48 um east of a VSS strap.

=====  ==========  ======  ==========  ===============================  =====================
Net    Layer       Straps  Width (um)  x of the left edges (um)         y (um)
=====  ==========  ======  ==========  ===============================  =====================
VSS    TopMetal1   20      6.0         47.40 + k x 120.96, k = 0..19    11.12 to 3,542.08
VDD    TopMetal1   19      6.0         107.88 + k x 120.96, k = 0..18   11.12 to 3,542.08
=====  ==========  ======  ==========  ===============================  =====================

Nothing of the block is drawn on TopMetal2. The chip's TopMetal2 grid runs east to west across
the straps and must join each of its VDD and VSS straps to every block strap of the same net
that it crosses, with TopVia2 at the crossing. In OpenROAD this is a macro grid for the block
that has only ``add_pdn_connect`` between TopMetal2 and TopMetal1 and no straps of its own.

IR drop
-------

The specification allows 3% of static drop on each rail, counted from the chip's supply to the
cells. The chip's grid and the block's grid share it, since their drops add. The plan (section
Power grid) gives the block 1% below the landings of the chip's grid and leaves 2% to the
chip's TopMetal2 grid, its TopVia2 and its supply path.

The block's figure holds only for the chip grid that the plan assumes, so that grid is an
integration requirement:

* TopMetal2 straps run east to west over the whole block, at least 10 um wide, one VDD and one
  VSS strap every 200 um, VDD at y = 80 + 200k um and VSS at y = 180 + 200k um in the block's
  coordinates, fed from both sides of the block.
* Each chip strap is joined with TopVia2 to every TopMetal1 strap of its own net that it
  crosses. With 18 VDD and 17 VSS chip straps over the die that makes 342 VDD and 340 VSS
  landings of 6 x 6 um.
* A chip grid with other positions or a coarser pitch needs the block's drop computed again
  with its own landings as sources. Between two landings 200 um apart a TopMetal1 strap drops
  only about 26 uV, so a moderate change moves the figure little.

Sign-off feeds the grid at exactly these landings, given as ``power.sources`` in the sign-off
configuration and generated from the routed straps by ``make power-sources``, with the activity
of the workload run.

Density
-------

The kit's density rules apply to the chip after its fill, so the block's sign-off leaves them
out. The block's GDS comes filled (``flow/fill.py``), since the abstract blocks Metal1 to
TopMetal1 over the die and the chip's fill cannot reach inside it. The fill keeps at least
1 um, or its layer's space, from the keep-out and from the die's edge. The block draws nothing
on TopMetal2, so the chip's grid and fill must bring TopMetal2 over the block to the kit's
global minimum of 25%. The fill is not in the SPEF.

Keep-out and routing over the block
-----------------------------------

The southeast corner of 300 x 300 um (x from 2,068.80 to 2,368.80 um, y from 0 to 300 um) is
kept for the chip's ring oscillators. It holds no cell, no rail and no wire below TopMetal1:
the rows are cut there, a placement blockage covers it, and the block's database holds
obstructions on Metal1 to TopVia1 over it. Five TopMetal1 straps of the block cross it, three
of VSS (left edges at 2,103.72, 2,224.68 and 2,345.64 um) and two of VDD (2,164.20 and
2,285.16 um).

The abstract blocks Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over the die, so the
chip may route over the block on TopMetal2 only. Below TopMetal1 the obstructions leave the
keep-out open, so the chip can place the ring oscillators there and route to them from the
south or east edge. TopMetal1 stays blocked over the keep-out because the block's straps cross
it.

Clocks and resets
-----------------

The clocks, their relation and the reset behaviour are given in the specification, sections
Ports, Clocks and Resets. ``core_clk`` runs at up to 140 MHz (7.14 ns) and ``fabric_clk`` at
100 MHz. The two clocks are asynchronous, and every crossing is inside the block. The chip
balances its own clock tree against the block's insertion delay, which the timing views give
for each clock pin from the pin to the clock pins of the registers and SRAMs, together with
the pin load and the minimum period at each corner.

On the signed layout of release 4.1 sign-off measures the mean clock arrival at the registers of
the port paths as 2.84 ns (``core_clk``) and 1.15 ns (``fabric_clk``) at slow, and 1.18 and
0.49 ns at fast, with 0.173 ns of port skew (0.124 ns in the functional mode) and 80 ps of
clock slew at most.

The SRAMs are clocked ahead of their read registers on purpose, so the shortest insertion
delay of ``core_clk`` lies at the SRAM clock pins. The minimum period in a view is that of the
block's worst internal path with the setup uncertainty of 0.24 ns.

Each reset is synchronized inside its own domain. A core reset clears the status outputs at
once and the rest of the core at the second ``core_clk`` edge after it falls, so ``core_clk``
must run during a core reset as well as during a fabric reset. The constraints bound the path
from each reset port to the clear pins of the synchronizers at one core period (7.14 ns) and
leave hold out, so the chip needs no timing relation for the resets beyond the minimum length of the
specification, section Release and minimum length. A timing view cannot carry such a bound. In
the functional views each reset has only the recovery check of the clear pins it reaches, as a
setup arc, and no hold arc. The chip can leave the reset inputs unclocked, and these arcs then
check nothing.

Scan and modes
--------------

The modes and the use of ``scan_en`` and ``scan_mode`` are given in the specification, section
Test mode. There are 16 chains, ``scan_in[c]`` to ``scan_out[c]``: chains 0 to 14 on
``core_clk`` and chain 15 on ``fabric_clk``, each balanced within its domain. The spare flops
are on no chain (see Spare cells).

In use the chip must tie ``scan_en`` and ``scan_mode`` low. The functional views
(``whakatane_ldl_func_slow`` and ``whakatane_ldl_func_fast``) hold both at 0, so they have no
arcs on these two pins. The chain ends are timed in functional mode like the other ports of
their clock, and these views carry them.

Shift mode has views of its own (``whakatane_ldl_shift_slow`` and ``whakatane_ldl_shift_fast``).
They run both clocks at 40 ns (25 MHz), hold ``scan_mode`` at 1 and give every port a budget of
10 ns. ``scan_en`` is left free in them, so it has setup and hold arcs against the clocks, and
the chip can time the scan enable of its test clocking against the views. With ``scan_mode``
at 1 the resets bypass their synchronizers and reach every clear pin, so in the shift views
each reset has a setup and a hold arc (recovery and removal) against its clocks. A reset that
the test sequence changes must meet those arcs. ``scan_mode`` has no arc in either mode.

Hold binds at the scan inputs whatever the shift rate, since it does not depend on the period,
so the chip checks ``scan_in`` against the fast and the slow shift view.

Port timing
-----------

The port budgets are given in the specification, section Ports, counted from the mean clock
arrival at the port registers. The block's constraints add the following.

+--------------------------------+---------------------------------------------------------------------+
| Item                           | Value                                                               |
+================================+=====================================================================+
| Minimum delays                 | 0 ns on every input and output with a budget                        |
+--------------------------------+---------------------------------------------------------------------+
| Chain ends 0 to 14             | ``core_clk``, 3.5 ns in and out                                     |
+--------------------------------+---------------------------------------------------------------------+
| Chain ends 15                  | ``fabric_clk``, 4.5 ns in and 5.0 ns out                            |
+--------------------------------+---------------------------------------------------------------------+
| Resets                         | 7.14 ns to the synchronizers, no hold check                         |
+--------------------------------+---------------------------------------------------------------------+
| Drive and load                 | ``sg13g2_buf_4`` on every input, 10 fF on every port                |
+--------------------------------+---------------------------------------------------------------------+

The timing views state the same boundary at the block's pins, with the block's insertion delay
included, so the chip times its side against them directly. Their arcs hold for 10 fF on each
output and an ideal slew at the clock and data pins, and they count from the clock edge at the
block's own clock pin. A negative setup means that the data may arrive after that edge. The
arcs carry neither clock uncertainty nor OCV derate, and they include the insertion delay only
when the chip propagates its clocks. With ideal clocks OpenSTA takes the block's clock tree
path out of every arc.

Each timing view loads alone. A functional and a shift view loaded together make OpenSTA warn
that their reset arcs differ, so the chip loads each mode in a session or scene of its own. The
checks at the inputs do not all shrink at the fast corner, because the insertion delay shrinks
with them, so the chip checks hold against both corners' views. The pin loads of the inputs
include the wire from the pin to the first cell, and the chip's drivers must be sized for them.

Status outputs
--------------

The status outputs are ``core_clk`` registers, and the chip takes them into its own clock
domains through two-flop synchronizers (specification, section Status outputs).

* ``status_step_done`` is a level. It rises one core cycle after the last beat of a RESULT is
  written into the output FIFO and stays high until ``status_busy`` rises for the next packet.
  The chip's synchronizer sees it at any ``fabric_clk`` or bus clock up to 100 MHz.
* Latch the edge when packets are queued. If the host offers its next packet before the level
  rises, the level lasts only the acknowledge round trip, at least 4 ``fabric_clk`` plus 4
  ``core_clk`` periods (68.6 ns at 100 and 140 MHz), before ``status_busy`` takes over. A reader
  that polls the level more slowly can miss it, so the chip's interrupt controller must latch
  the synchronized rising edge rather than wait on the level, and a polling host should read
  ``status_busy`` with it.
* Resets. A core reset clears the level at once. A fabric reset clears it at the edge after the
  core-side abort takes effect, the third ``core_clk`` edge after ``fabric_rst_n`` falls, and no
  RESULT raises it from then on. A RESULT whose last write falls in the core cycle after the fabric reset was
  asserted still raises it for one cycle, since the core has not yet seen the reset.
* Timing. The status outputs keep their 3.5 ns output budget at 140 MHz.

Supply current
--------------

On the workload at 140 MHz and the typical corner the block must draw at most 90 mW, and idle
(both clocks running, a CONFIG loaded, no step) less than 12 mW. The units wake from their
clock gates as a packet's first beat reaches the core side of the input FIFO, a few
``core_clk`` cycles after ``s_axis`` takes it, and close again 8 cycles after the block has no
more work, so the current steps up and down with each packet.

On the signed layout of release 4.1 sign-off reads 77.07 mW on the workload (clock tree
25.43 mW, leakage 0.05 mW), 64 mA at 1.2 V. The idle bench reads 6.17 mW against the 12 mW bar.
The static drop is 0.978 mV (0.082%) on VDD and 0.899 mV (0.075%) on VSS at the assumed
landings.

Spare cells
-----------

The netlist holds 143 spare modules of 24 cells (3,432 cells) on a 230 um grid, for metal-only
fixes. Every spare input is tied and every spare output is open, and the spare flops' reset is
held asserted. The spare flops are clocked, 131 modules on ``core_clk`` and 12 on
``fabric_clk``, each behind the clock gate of its nearest register of that clock, and stay off
the scan chains, so they add gated clock load but no scan length. Their
outputs are on no net, so the spare pins do not appear in the SPEF. The spare map
(``doc/spare_map.tsv``) lists every spare cell by module, clock domain, instance, cell and
place, and for the flops their clock and clock gate. It is generated from release 4.1's final layout by ``make spare-map`` and must be
generated again after each fix, since a used spare leaves it.

Status of the figures
---------------------

* The outline, the pins, the straps and the keep-out follow from the block's settings and its
  floorplan and grid scripts. The strap positions and the landings above are derived from the
  grid's rule, and the grid stage's database gives the same straps.
* The SPEF and the timing views come from the platform's single extraction,
  ``rcx_patterns.rules`` at its nominal corner, and carry no fill. Sign-off extracts the slow
  corner at maximum RC.
* The views carry no OCV derate. The block's own timing uses 5% on cells and wires, and the
  chip applies its own derates on top of the views.
* The SDC files keep the block's clock uncertainty of 0.24 ns (setup) and 0.05 ns (hold). In
  the timing views the setup uncertainty shows only in the minimum period of each clock, and
  the port arcs carry none.
* The router leaves every exception with ``-to`` or ``-through`` out of the timing views and
  warns that the model may then be too tight. These are the clock-crossing exceptions of each
  mode. Every data port has arcs against its own clock only, so the missing exceptions touch no
  port arc.
* The IR drop figure is weak until the chip's feed points are known (see IR drop).
