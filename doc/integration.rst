Whakatane-LDL integration notes
===============================

Whakatane-LDL goes into the chip as one hard block with its supply pins on TopMetal1 and every
signal pin on the south edge. The chip routes over it on TopMetal2 only. The outline is fixed
since RTL freeze at 3,538.08 x 2,358.72 um.

The figures below are those of the routed layout of commit 236f80f, built again by the flow of
commit e447862 (``final.def`` SHA-256 39282d08..., the layout of sign-off run
``signoff_lead``), and of the views that ``make handoff`` wrote from it at e447862. They change
with every layout.

Views
-----

``make handoff`` builds every view from the final database (``build/pnr/6_final.odb``), reads
each one back and lists them. On the routed layout of commit 236f80f (run ``sram_lead``) it took
63 s on four threads, plus the GDS merge and fill when ``final.gds`` is not built yet. The SPEF
takes 340 MB there, the netlist 29 MB and each Liberty file about 0.63 MB.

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
| Netlist                 | ``whakatane_ldl.v``                | Routed netlist without fill cells. Tie cells   |
|                         |                                    | and the 1,044 antenna diodes stay in.          |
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
| Timing, shift           | ``whakatane_ldl_shift_slow.lib``,  | The same in shift mode, with ``scan_en`` and   |
|                         | ``whakatane_ldl_shift_fast.lib``   | ``scan_mode`` held at 1 and both clocks at 40  |
|                         |                                    | ns. Every chain end carries its arcs.          |
+-------------------------+------------------------------------+------------------------------------------------+
| Constraints, functional | ``whakatane_ldl_func_slow.sdc``,   | ``constraints/func.sdc`` as each functional    |
|                         | ``whakatane_ldl_func_fast.sdc``    | timing view was written from it, with port     |
|                         |                                    | references resolved to register pins           |
+-------------------------+------------------------------------+------------------------------------------------+
| Constraints, shift      | ``whakatane_ldl_shift_slow.sdc``,  | ``constraints/shift.sdc`` in the same way      |
|                         | ``whakatane_ldl_shift_fast.sdc``   |                                                |
+-------------------------+------------------------------------+------------------------------------------------+

Each Liberty file names its library after the file (``whakatane_ldl_shift_fast``, for example),
so that the chip's timing tool can tell the four views apart. The views leave out the following.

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
It then reads the abstract back and stops unless every signal pin is on the south edge, the
supply pins are on TopMetal1 only, Metal1 to TopMetal1 are blocked over the die and the
keep-out is open below TopMetal1.

Each mode's timing view and SDC at each corner come from a session of their own
(``flow/handoff_corner.tcl``) that reads the SPEF with only that corner's Liberty loaded. With
both corners in one session the fast view would take the slow corner's delays and hide hold
misses at the chip. The mode's constraints are read without their ``set_driving_cell`` and
``set_timing_derate`` lines. The model would count the driving cell into every arc from a
port, the clock pins included, and the derates would scale every arc.

Every other view is then read back in a session of its own (``flow/handoff_check.tcl``). A
view that does not read or fails its check stops ``make handoff`` with the message ``CHECK``,
the view's path and ``cannot be used``, followed by the reason. Make then deletes the views of
that session, and the log stays as ``build/pnr/handoff_check.log``.

+-------------+--------------------------------+--------------------------------------------------------------+
| View        | Read back with                 | Fails when                                                   |
+=============+================================+==============================================================+
| Netlist     | ``read_verilog`` and           | A cell has no timing model, the netlist holds no SRAM, or    |
|             | ``link_design``, with the      | its ports differ from the abstract's signal pins in name or  |
|             | kit's LEF, the slow Liberty    | direction                                                    |
|             | and the SRAM views             |                                                              |
+-------------+--------------------------------+--------------------------------------------------------------+
| Parasitics  | ``read_spef`` on the final     | A driver with loads has no parasitics, or any driver has     |
|             | database, slow Liberty         | only part of them. The 33 unused SRAM outputs have none.     |
+-------------+--------------------------------+--------------------------------------------------------------+
| Timing      | ``read_liberty``, alone        | The library is not named as its file, it holds anything but  |
|             |                                | one cell ``whakatane_ldl``, its pins differ from the         |
|             |                                | abstract's, or it has no arc. In shift mode also when a      |
|             |                                | ``scan_in`` pin lacks a setup or hold arc or a ``scan_out``  |
|             |                                | pin a clock-to-output arc.                                   |
+-------------+--------------------------------+--------------------------------------------------------------+
| Constraints | ``read_sdc`` on the final      | The clocks or their periods differ from the mode's           |
|             | database, with that corner's   | constraints, ``scan_en`` or ``scan_mode`` is not held as     |
|             | Liberty                        | there, or a port other than the clocks and the held inputs   |
|             |                                | has no constrained path or no load                           |
+-------------+--------------------------------+--------------------------------------------------------------+

Each check was seen to fail on a bad copy of its view: the netlist, the SPEF, a shift view and
its SDC cut in half, a netlist without one port, a SPEF that ends after a whole net half way, a
shift view without the arcs of ``scan_out[3]``, and a functional SDC checked as a shift one. The
constraints check does not look at derates, load values or timing exceptions.

Outline and pins
----------------

The die is 3,538.08 x 2,358.72 um with its origin at the lower-left corner. All 195 signal pins
are on the south edge on Metal2, 0.20 x 0.72 um each, at a pitch of at least 0.96 um. From west
to east:

==================================  =====  ===================================
Ports                               Pins   x of the pin centres (um)
==================================  =====  ===================================
``s_axis_*``                        75     1,148.64 to 1,219.68
``fabric_clk``, ``fabric_rst_n``    2      1,239.84 and 1,240.80
``m_axis_*``                        75     1,252.32 to 1,407.84
``core_clk``, ``core_rst_n``        2      1,668.00 and 1,672.80
``status_*``                        7      1,710.24 to 1,720.80
``scan_*``                          34     1,732.32 to 1,912.80
==================================  =====  ===================================

Every signal pin of the abstract carries antenna figures, the gate area on inputs and the
diffusion area on outputs and on inputs with a diode.

Supply
------

The block has one supply pair, named VDD and VSS as in the layout. Inside the block the SRAMs'
``VDD!`` and ``VDDARRAY!`` join VDD and ``VSS!`` joins VSS. The pins are the TopMetal1 straps of
the block's grid, which run north to south across the whole core.

=====  ==========  ======  ==========  ===============================  =====================
Net    Layer       Straps  Width (um)  x of the left edges (um)         y (um)
=====  ==========  ======  ==========  ===============================  =====================
VSS    TopMetal1   29      6.0         47.40 + k x 120.96, k = 0..28    11.12 to 2,347.60
VDD    TopMetal1   29      6.0         107.88 + k x 120.96, k = 0..28   11.12 to 2,347.60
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
  crosses (348 VDD and 319 VSS landings of 6 x 6 um).
* A chip grid with other positions or a coarser pitch needs the block's drop computed again
  with its own landings as sources. Between two landings 200 um apart a TopMetal1 strap drops
  only about 26 uV, so a moderate change moves the figure little.

Sign-off feeds the grid at exactly these landings, given as ``power.sources`` in the sign-off
configuration, with the activity of the workload run. The full sign-off run ``signoff_lead``
(layout of commit 236f80f) gave 0.813 mV (0.068%) on VDD and 0.782 mV (0.065%) on VSS at
119 mW, far within the block's 1%.

Density
-------

The kit's density rules apply to the chip after its fill, so the block's sign-off leaves them
out. The block's GDS comes filled (``flow/fill.py``), since the abstract blocks Metal1 to
TopMetal1 over the die and the chip's fill cannot reach inside it. In the last sign-off run with
the density rules (``signoff_lead``, layout of commit 236f80f) every rule of Activ and Metal1 to
TopMetal1 passed, over the die and in every 800 um window. The block draws nothing on
TopMetal2, so the chip's grid and fill must bring TopMetal2 over the block to the kit's global
minimum of 25%. The fill is not in the SPEF.

Keep-out and routing over the block
-----------------------------------

The northeast corner of 300 x 300 um (x from 3,238.08 to 3,538.08 um, y from 2,058.72 to
2,358.72 um) is kept for the chip's ring oscillators. On the final layout it holds no cell, no
rail and no wire below TopMetal1. Five TopMetal1 straps of the block cross it, three of VDD and
two of VSS.

The abstract blocks Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over the die, so the
chip may route over the block on TopMetal2 only. Below TopMetal1 the obstructions leave the
keep-out open, so the chip can place the ring oscillators there and route to them from the
north or east edge. TopMetal1 stays blocked over the keep-out because the block's straps cross
it.

Clocks and resets
-----------------

The clocks, their relation and the reset behaviour are given in the specification, sections
Ports, Clocks and Resets. The two clocks are asynchronous, and every crossing is inside the
block. The chip balances its own clock tree against the block's insertion delay, which the
timing views give from the clock pin to the clock pins of the registers and SRAMs:

+----------------+----------------+----------------------+----------------------+--------------------+
| Clock          | Pin load, slow | Insertion, slow (ns) | Insertion, fast (ns) | Minimum period,    |
|                |                |                      |                      | slow and fast (ns) |
+================+================+======================+======================+====================+
| ``core_clk``   | 0.117 pF       | 1.14 to 2.17         | 0.50 to 0.95         | 6.671 and 2.932    |
+----------------+----------------+----------------------+----------------------+--------------------+
| ``fabric_clk`` | 0.021 pF       | 1.00 to 1.04         | 0.47 to 0.49         | 7.150 and 3.112    |
+----------------+----------------+----------------------+----------------------+--------------------+

The insertion delays are for a rising edge with an ideal slew at the pin. The low end of
``core_clk`` lies at the SRAM clock pins, which the tree drives early on purpose. The minimum
period is that of the block's worst internal path with the setup uncertainty of 0.24 ns, so at
slow ``core_clk`` keeps 1.169 ns of its 7.84 ns and ``fabric_clk`` 2.850 ns of its 10 ns.

Each reset is synchronized inside its own domain. The constraints bound the path from each
reset port to the clear pins of the synchronizers at 7.84 ns and leave hold out, so the chip
needs no timing relation for the resets beyond the minimum length of the specification,
section Release and minimum length. A timing view cannot carry such a bound. In the functional
views each reset has only the recovery check of the clear pins it reaches, as a setup arc, and
no hold arc. At slow that is -0.238 ns against ``core_clk`` for ``core_rst_n``, and 1.886 ns
against ``fabric_clk`` and 0.832 ns against ``core_clk`` for ``fabric_rst_n``. The chip can
leave the reset inputs unclocked, and these arcs then check nothing.

Scan and modes
--------------

The modes and the use of ``scan_en`` and ``scan_mode`` are given in the specification, section
Test mode. The chains are:

+-----------+----------------+----------------------+---------------------------------------+
| Chains    | Clock          | Flops per chain      | Ports                                 |
+===========+================+======================+=======================================+
| 0 to 14   | ``core_clk``   | 1,925 or 1,926       | ``scan_in[c]`` to ``scan_out[c]``     |
+-----------+----------------+----------------------+---------------------------------------+
| 15        | ``fabric_clk`` | 1,294                | ``scan_in[15]`` to ``scan_out[15]``   |
+-----------+----------------+----------------------+---------------------------------------+

In use the chip must tie ``scan_en`` and ``scan_mode`` low. The functional views
(``whakatane_ldl_func_slow`` and ``whakatane_ldl_func_fast``) hold both at 0, so they have no
arcs on these two pins. The chain ends are timed in functional mode like the other ports of
their clock, and these views carry them.

Shift mode has views of its own (``whakatane_ldl_shift_slow`` and ``whakatane_ldl_shift_fast``).
They are written from ``constraints/shift.sdc``, which holds ``scan_en`` and ``scan_mode`` at 1,
runs both clocks at 40 ns (25 MHz) and gives every port a budget of 10 ns. With ``scan_mode`` at
1 the resets bypass their synchronizers and reach every clear pin, so in the shift views each
reset has a setup and a hold arc (recovery and removal) against its clocks. Every other arc of a
shift view, the chain ends included, equals that of the functional view of the same corner
within 0.001 ns, because the checks at a flop's data and scan inputs do not depend on
``scan_en``. Only the minimum period of ``core_clk`` at fast differs, 2.926 ns against
2.932 ns. Neither mode has an arc on ``scan_en`` or ``scan_mode``, since both views hold
them. The chip times the scan enable itself from the netlist and the SPEF where its test
clocking needs it.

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
| Resets                         | 7.84 ns to the synchronizers, no hold check                         |
+--------------------------------+---------------------------------------------------------------------+
| Drive and load                 | ``sg13g2_buf_4`` on every input, 10 fF on every port                |
+--------------------------------+---------------------------------------------------------------------+

The timing views state the same boundary at the block's pins, with the block's insertion delay
included, so the chip times its side against them directly. The worst figures per group are
below, read from the functional views. They hold for 10 fF on each output and an ideal slew at
the clock and data pins, and they count from the clock edge at the block's own clock pin. A
negative setup means that the data may arrive after that edge. The arcs carry neither clock
uncertainty nor OCV derate.

+--------------------------------+-------------------+-------------------+-------------------+-------------------+
| Ports                          | Setup, slow (ns)  | Hold, slow (ns)   | Setup, fast (ns)  | Hold, fast (ns)   |
+================================+===================+===================+===================+===================+
| Stream inputs (75)             | 1.405             | 0.307             | 0.559             | 0.146             |
+--------------------------------+-------------------+-------------------+-------------------+-------------------+
| ``scan_in[0]`` to ``[14]``     | -0.544            | 1.181             | -0.277            | 0.520             |
+--------------------------------+-------------------+-------------------+-------------------+-------------------+
| ``scan_in[15]``                | 0.297             | -0.060            | 0.055             | 0.053             |
+--------------------------------+-------------------+-------------------+-------------------+-------------------+

Each clock-to-output range runs from the shortest early time to the longest late time of the
group.

+--------------------------------+-------------------------------+-------------------------------+
| Ports                          | Clock to output, slow (ns)    | Clock to output, fast (ns)    |
+================================+===============================+===============================+
| Stream outputs (75)            | 1.973 to 2.729                | 0.870 to 1.190                |
+--------------------------------+-------------------------------+-------------------------------+
| ``status_*``                   | 3.003 to 3.503                | 1.282 to 1.475                |
+--------------------------------+-------------------------------+-------------------------------+
| ``scan_out[0]`` to ``[14]``    | 2.996 to 4.414                | 1.253 to 1.824                |
+--------------------------------+-------------------------------+-------------------------------+
| ``scan_out[15]``               | 2.332 to 2.475                | 1.010 to 1.078                |
+--------------------------------+-------------------------------+-------------------------------+

The arcs include the insertion delay only when the chip propagates its clocks. With ideal
clocks OpenSTA takes the block's clock tree path out of every arc.

In shift mode at 25 MHz the chain ends keep the arcs above, and setup is far from binding. A
chain output is valid at most 4.414 ns after the edge at slow, which leaves the chip about
35.6 ns to its capture register. Hold binds at any shift rate, because the block's insertion
delay is longer than the path from the pin to the first flop of each chain. The chip must keep
each of ``scan_in[0]`` to ``[14]`` stable until 1.181 ns after ``core_clk`` reaches the block's
pin at slow (0.520 ns at fast). A reset that the test sequence changes must meet the arcs of
the shift views, given as the worst over both clocks:

+--------------------------------+-------------------+-------------------+-------------------+-------------------+
| Reset, shift views             | Setup, slow (ns)  | Hold, slow (ns)   | Setup, fast (ns)  | Hold, fast (ns)   |
+================================+===================+===================+===================+===================+
| ``core_rst_n``                 | 5.008             | 0.622             | 2.006             | 0.312             |
+--------------------------------+-------------------+-------------------+-------------------+-------------------+
| ``fabric_rst_n``               | 3.846             | -0.645            | 1.534             | -0.216            |
+--------------------------------+-------------------+-------------------+-------------------+-------------------+

Note that some stream inputs reach their first cell through a long wire, so their pin load
in the views is up to 0.301 pF (``s_axis_tdata[45]``), with 20 inputs above 0.2 pF against a
median of 0.116 pF over all 97 inputs. The chip's drivers must be sized for it.

Status of the figures
---------------------

* The views, the outline, the pins, the straps and the keep-out are read from the routed layout
  of commit 236f80f as the flow of commit e447862 builds it. The views come from one run of
  ``make handoff`` at e447862, which built and read back all ten in 63 s on four threads and
  rebuilt no layout stage. The outline is fixed since RTL freeze.
* The SPEF and the timing views come from the platform's single extraction,
  ``rcx_patterns.rules`` at its nominal corner, and carry no fill. Sign-off extracts the slow
  corner at maximum RC, which on this layout put the worst internal setup path 0.094 ns lower
  (+0.693 ns in run ``signoff_lead`` against +0.787 ns on the flow's extraction). The views
  have not been compared with sign-off's extraction at the ports.
* The views carry no OCV derate. The block's own timing uses 5% on cells and wires, and the
  chip applies its own derates on top of the views.
* The SDC files keep the block's clock uncertainty of 0.24 ns (setup) and 0.05 ns (hold). In
  the timing views the setup uncertainty shows only in the minimum period of each clock, and
  the port arcs carry none.
* The router leaves every exception with ``-to`` or ``-through`` out of the timing views and
  warns that the model may then be too tight, in the log of each of the four view sessions of
  this run. These are the clock-crossing exceptions of each mode. Every data port has arcs against
  its own clock only, so the missing exceptions touch no port arc.
* The IR drop figure is weak until the chip's feed points are known (see IR drop).

We read the netlist, the SPEF and each functional SDC of this run into OpenSTA 3.1.0, in one
session per corner with only that corner's Liberty. With the SDC files as written, which have
no derate and no driving cell, the worst slack is +1.170 ns (setup) and +0.351 ns (hold) at slow
and +0.135 ns (hold) at fast, as the router's view sessions logged (+1.169, +0.351 and
+0.135 ns). With the derates and the input drive of ``constraints/func.sdc`` put back, the
worst slack is +0.788 ns (setup) and +0.281 ns (hold) at slow and +0.105 ns (hold) at fast,
against the router's final figures of +0.787, +0.281 and +0.105 ns. Setup at fast reads
+3.099 ns against the router's +3.007 ns. Its worst path ends at ``scan_out[1]``, whose output
delay counts from a reference register near the mean clock arrival. Each view's SDC takes the
register of its own corner, and the router's two-corner session one register for both.

Each timing view loads alone in OpenSTA. Through the slow functional view, with propagated
clocks, ``s_axis_tvalid`` has +3.065 ns of setup slack, which is the flat +2.825 ns plus the
0.24 ns of uncertainty that the view leaves out, and the clock-to-output times of
``m_axis_tdata[27]`` and ``m_axis_tdata[43]`` are within 0.001 ns of the flat ones. A
functional and a shift view loaded together make OpenSTA warn that their reset arcs differ,
so the chip loads each mode in a session or scene of its own. Every clock-to-output arc is
faster in the fast view. The checks at the inputs do not all shrink, because the insertion
delay shrinks with them. The hold of 48 inputs grows at fast, that of ``s_axis_tdata[36]``
for example from -0.006 ns at slow to 0.038 ns, so the chip checks hold against both views.

Release 1.1
-----------

Release 1.1 adds report beat B bits [51:49] (interface specification, Pivot report) by an ECO on
the routed layout of release 1.0. Ports, pins, outline and the placement of every released cell
are unchanged, which sign-off's frozen check confirms, so the chip's floorplan, pin
connections and supply landings stay as they are. In release 1.1's tree (``make release-1.1``),
``make eco-handoff`` writes the same set of views into ``build/eco/pnr/handoff``. On the release 1.1 layout the abstract is
byte for byte the one of release 1.0, and every figure of the four Liberty views lies within
2 ps of release 1.0's in functional mode and within 16 ps in shift mode. The netlist holds 42
more cells, and the SPEF covers their nets.

Release 2.0
-----------

Release 2.0 is the function of release 1.1 in a new layout with clock gates, for about half the
power. Nothing changes at the pins: the ports, pins, pin order and outline are release 1.0's,
which sign-off's frozen check confirms, and ``make compare-views`` finds the abstract's 195
signal pins and both supply pins with the same layers and shapes. The supply straps and the
keep-out are drawn by the same scripts. What the chip must take anew is the following.

* Supply current. On the workload at the typical corner the block draws 67.06 mW, about 56 mA
  at 1.2 V, against 119.1 mW (99 mA). Between steps, with a CONFIG loaded, it draws 4.99 mW
  by the project's idle bench, against 100.3 mW. The units wake from their gates as a packet's
  first beat reaches the core side of the input FIFO, a few ``core_clk`` cycles after
  ``s_axis`` takes it, and close again 8 cycles after the block has no more work, so the
  current steps up and down with each packet.
* IR drop. Sign-off reads 0.059% on VDD and 0.083% on VSS with the same assumed chip grid and
  landings, within the block's 1%.
* Antenna figures. The abstract's pins keep their shapes, but 189 pins carry new antenna
  figures from the new routing, so the chip's antenna check uses the new LEF.
* Timing views. Every arc of release 1.1's four views is present in release 2.0's, and their
  values change. The clock gates add a level to most of ``core_clk``'s tree: its insertion
  delay at slow runs from 1.92 to 3.76 ns (1.12 to 2.66 ns before) and at fast from 0.81 to
  1.64 ns (0.50 to 1.22 ns). ``fabric_clk`` changes by about 0.2 ns. Against release 1.1's
  slow functional view, the clock-to-output of the ``m_axis`` outputs changes by -0.82 to
  +0.04 ns and that of the status outputs by +0.43 to +0.81 ns, and the hold requirement of
  the ``s_axis`` inputs grows by up to 1.0 ns while their setup requirement shrinks by up to
  0.99 ns. The chip must therefore time its side against the new views and rebalance its tree
  to the new insertion delay.
* Netlist and SPEF. The netlist is a new synthesis (144,495 cells, 182,909 placed), and the
  SPEF is extracted from the new routing.

The port budgets of the specification hold inside the block as before: sign-off's port skew is
0.174 ns in shift mode and at most 0.097 ns in functional mode against 0.5 ns. Interface,
protocol, step latency (9,185 cycles on the reference problem) and reset behaviour are those of
release 1.1.

Release 3.0
-----------

Release 3.0 is the 140 MHz speed grade of release 2.0: the same RTL and function, with
``core_clk`` at 7.14 ns at most. Nothing changes at the pins. Sign-off's frozen check keeps
release 2.0's ports, pins, pin order and outline, and ``make compare-views`` finds the
abstract's pins unchanged and the same set of timing arcs in every view. The chip takes anew:

* Clock. ``core_clk`` may now run at 140 MHz (7.14 ns). ``fabric_clk`` stays at 100 MHz, and
  the status outputs keep their 3.5 ns output budget, with +1.381 ns of slack at 7.14 ns.
  A Newton step of the reference problem takes 65.6 us.
* Timing views. They are written at 7.14 ns. The register clock arrival at slow runs from 2.45
  to 3.04 ns (2.79 to 3.46 ns in release 2.0) and at fast from 1.05 to 1.24 ns (1.13 to 1.35 ns).
  The SRAMs are clocked about 1.3 to 1.8 ns ahead of their read registers, so the view's
  earliest clock path is 1.30 ns shorter at slow than release 2.0's. The largest changes in the
  slow functional view are on the scan inputs of chains 12 and 13 (up to 1.67 ns on setup and
  hold requirements), which the chip ties low in use. The chip must time against the new views.
* Supply current. On the workload at 140 MHz the block draws 74.61 mW at the typical corner,
  about 62 mA at 1.2 V, against 67.06 mW (56 mA) at 127.5 MHz. Idle with a CONFIG loaded it
  draws 6.03 mW by the project's bench.
* IR drop. Sign-off reads 0.070% on VDD and 0.068% on VSS with the same assumed chip grid and
  landings.
* Netlist, SPEF and LEF. The netlist is a new synthesis (145,474 cells, 185,171 placed), the
  SPEF comes from the new routing, and the LEF's pins keep their shapes.

Release 3.1
-----------

Release 3.1 is release 3.0 with spare cells in its base layers and a setup-margin fix, both
made on 3.0's routed database. Nothing changes at the pins: sign-off's frozen check keeps 3.0's
ports, pins, pin order, outline and placement, and ``make SPARES=1 compare-views`` compares the
abstract's pins and the timing arcs with release 3.0's. The chip takes anew:

* Timing views. Written from the new routing at 7.14 ns. The block's own setup slack is +0.339
  ns and its hold slack +0.117 ns at fast. The clock arrivals at the port registers stay within
  0.21 ns of their mean at slow (0.33 ns in shift mode), and the views differ from 3.0's as
  ``compare-views`` reports.
* Supply current. On the workload at 140 MHz the block draws 75.54 mW at the typical corner
  (about 63 mA at 1.2 V), 0.93 mW more than release 3.0, most of it in the spare flops' clock
  leaves. Leakage is 0.049 mW. Idle power by the project's bench is in the run record.
* IR drop. 0.071% on VDD and 0.068% on VSS with the same assumed chip grid and landings.
* Netlist, SPEF and LEF. The netlist holds the 2,693 spare cells and 6 margin buffers; spare
  outputs are on no net, so their pins do not appear in the SPEF. The LEF is unchanged.
* Spare map. ``doc/spare_map.tsv`` lists every spare cell by instance, cell, place and, for the
  flops, clock and clock gate. A metal-only fix takes its cells from there (layout flow, Spare
  cells and metal-only fixes). The map is regenerated from the final DEF by ``make SPARES=1
  spare-map`` and must be rebuilt after each fix, since a used spare leaves it.

Release 3.2
-----------

Release 3.2 is release 3.1 with ``status_step_done`` held as a level, made from release 3.1's
spare cells on the metal and via masks alone. Nothing changes at the pins: sign-off's frozen
check keeps 3.1's ports, pins, pin order, outline, placement, base layers and clock tree, and
``make LEVEL=1 compare-views`` finds the abstract's pins unchanged and the same set of timing
arcs in every view. The chip takes anew:

* Status. ``status_step_done`` rises one core cycle after the last beat of a RESULT is written
  into the output FIFO, as the pulse did, and now stays high until ``status_busy`` rises for the
  next packet (interface specification, Status outputs). The chip's synchronizer sees it at
  any ``fabric_clk`` or bus clock up to 100 MHz.
* Latch the edge when packets are queued. If the host offers its next packet before the level
  rises, the level lasts only the acknowledge round trip, at least 4 ``fabric_clk`` plus 4
  ``core_clk`` periods (68.6 ns at 100 and 140 MHz), before ``status_busy`` takes over. A reader
  that polls the level more slowly can miss it, so the chip's interrupt controller must latch
  the synchronized rising edge rather than wait on the level, and a polling host should read
  ``status_busy`` with it.
* Resets. A core reset clears the level at once. A fabric reset clears it when the core-side
  abort takes effect, two ``core_clk`` edges after ``fabric_rst_n`` falls, and no RESULT raises
  it from then on. A RESULT whose last write falls in the core cycle after the fabric reset was
  asserted still raises it for one cycle, since the core has not yet seen the reset.
* Timing views. Only the status outputs' clock-to-output arcs move: ``status_step_done`` by up
  to +0.055 ns at slow and +0.022 ns at fast, since its register's output gains a branch to the
  new gates, and ``status_busy`` by -0.002 ns. Every other arc stays within 0.001 ns.
* Supply current and IR drop. As release 3.1: 75.55 mW on the workload at 140 MHz at the typical
  corner, idle 6.14 mW by the project's bench, and 0.071% on VDD and 0.068% on VSS with the same
  assumed chip grid and landings (sign-off record ``whakatane_ldl_3_2``).
* Netlist, SPEF and LEF. The netlist holds the four used spares on the change's nets, and the
  SPEF the 15 rerouted nets. The LEF is unchanged. The spare map (``doc/spare_map.tsv``) is
  regenerated from release 3.2 and no longer lists the used spares.
