Baize-SGW integration
=====================

Baize-SGW is delivered to the chip as one hard block, ``baize_sgw``, on IHP
SG13G2. It is a flat layout with its 13 SRAMs inside, drawn on Metal1 to
TopMetal1, and fed from TopMetal1 straps that are its supply pins. Its outline
is an L whose northeast quarter is left free for the hardware security module.
The block runs ``core_clk`` at 130 MHz and ``hclk`` at 100 MHz in operation,
and both at 25 MHz in scan shift. This note gives what the chip needs to place,
feed, route and time it.

These notes are for release 1.5. The figures marked handoff-08-release come
from its hand-off set, written by ``make handoff`` from the layout of commit
``5c0ecf2`` (DEF sha256 ``441a8779``, GDS ``fc69c86a``, netlist ``f5e283b3``) and
from the whole sign-off run on that layout, which ended in SIGNOFF OPEN with
its power and static drop goals open and every other check passing. A clean
checkout of the commit builds the same bytes (release-1.5). ``make handoff``
prints the tables into ``figures.rst`` of the set, from which they are
refreshed for each release. Where the chip needs release 1.4's figure beside
the new one, it is marked handoff-07-release, and release 1.2's
handoff-05-release.

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff/`` from the routed layout
in ``build/baize_sgw/final/`` and from the sign-off run in
``build/signoff/baize_sgw/``. ``HANDOFF_FROM`` and ``HANDOFF_SIGNOFF`` name
other folders. It never runs the layout flow or sign-off. Each file is rebuilt
on its own by ``make`` with its path in the set, for example
``make build/handoff/baize_sgw.lef``, and a file that the set no longer names
is removed from the folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made from
   * - ``baize_sgw.gds``
     - final layout, SRAMs merged in
     - copied, and held to the sha256 that sign-off's report gives for the GDS
       it judged. From release 1.1 the GDS is streamed without dates (the
       library and structure headers carry zero dates), so a rebuild from the
       release commit gives the same checksum
   * - ``baize_sgw.def``, ``baize_sgw.v``
     - routed layout and its netlist
     - copied, the DEF held to sign-off's sha256 like the GDS
   * - ``equivalence.txt``
     - the netlist's sha256 and its proof against the RTL
     - ``make equivalence`` on the copied netlist, 15 s in handoff-06-release
   * - ``baize_sgw.lef``
     - abstract: outline, pins, supply pins, obstructions
     - the router's abstract writer, with our own obstructions (see Outline)
   * - ``baize_sgw_func_<corner>.lib``, ``baize_sgw_shift_<corner>.lib``
     - timing views, one for each mode at each corner
     - one session for each view, with only that corner's Liberty loaded
   * - ``baize_sgw_<corner>.spef``
     - parasitics, one file for each corner
     - sign-off's extraction, taken only when its report names this DEF
   * - ``parasitics.txt``
     - the DEF's sha256 and those of the three SPEF files
     -
   * - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - the block's constraints for operation and scan shift, standing alone
     - written from the layout's timing sessions (see Constraints)
   * - ``grade/grade.tcl``, ``grade/grade.sdc``,
       ``grade/clock_trunk_ndr.tcl``, ``grade/grade.log``
     - the grade script, its outputs as the layout used them, and its report
     - run again, and its outputs must equal those of the layout
   * - ``grade_report.rst``
     - clock trunk nets of the routed layout by layer and width
     - ``make grade-report`` on the copied DEF
   * - ``pins.csv``
     - every pin with its edge, layer, centre and size
     - ``scripts/handoff_pins.py`` on the copied DEF
   * - ``notch.txt``
     - the block's clearance to the notch on every drawn layer
     - ``scripts/handoff_notch.py`` on the copied GDS
   * - ``figures.rst``
     - the figures of this note for the set's layout
     - ``scripts/handoff_report.tcl``
   * - ``integration.rst``
     - this note
     -
   * - ``drop_in_differences.rst``
     - every pin antenna figure and rail drop that moved the wrong way
       against the base set, with both values, for the chip to check
     - ``scripts/dropin_compare.py --state`` (``make handoff-dropin-state``)
   * - ``SHA256SUMS``
     - checksums of all the above
     -

``make handoff`` passes only when every check below passes.

* The GDS and DEF are the ones that sign-off judged, by checksum.
* Each standalone SDC times the layout as the repository's SDC does in the
  open timer, which sign-off uses, in a session with only the set and the kit.
* Each timing view reads back with the abstract's pins and the grade's
  transition limits, agrees with the block's own timing at every port but the
  clocks and the constants, and each output's clock to output is at least 5%
  below that of every slower view.
* Nothing of the block lies in the notch.
* The netlist is proved equal to the RTL, and the grade report passes.
* Each of these checks refuses a bad input: the slow view under the fast
  view's name, a view with its delays scaled by 0.9, one port's delays scaled
  by 0.9, one port without arcs, the slow view checked after the fast one, a
  view writer holding a second corner's Liberty, the repository's own SDC, an
  SDC with one budget moved by 0.1 ns, a report that judged another GDS, and a
  small layout with a wire in its notch.

Release 1.2's set was written by ``make handoff-eco`` from the metal-only ECO
layout and its own sign-off configuration. That target, the ECO's files and
the configuration are kept at release 1.2's commit ``4a01562`` and are no
longer on the main line. Its set is kept as ``build/handoff-1.2``, the base of
the drop-in comparison.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Part
     - x (um)
     - y (um)
   * - bounding box
     - 0 to 3544.32
     - 0 to 2366.28
   * - south strip
     - 0 to 3544.32
     - 0 to 1183.14
   * - west leg
     - 0 to 1772.16
     - 1183.14 to 2366.28
   * - notch, for the hardware security module
     - 1772.16 to 3544.32
     - 1183.14 to 2366.28

The abstract's size is the bounding box. It obstructs Metal1 to TopMetal1 over
the L and gives the L on the OVERLAP layer, so a placer that reads the OVERLAP
layer may put the module into the notch. It draws nothing in the notch and
nothing on TopMetal2.

The notch is the chip's on every layer. The block draws nothing there, and its
nearest shapes stand back from the notch's two inner edges as follows
(handoff-08-release, ``notch.txt``). Each clearance is at least the layer's minimum
spacing, so the chip may draw up to the notch's edges. From release 1.5 every
shape on Metal2 to Metal5 and Via1 to Via4 stands at least 7.5 um from each
inner edge, and a set that comes nearer fails its hand-off. Shapes of the chip
that are wide enough for a wider spacing rule must keep the difference.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nearest block shape to the notch (um)
   * - Metal1
     - 7.68
   * - Metal2, Metal3
     - 9.375, 9.32 (release 1.4: 2.78, 1.30)
   * - Metal4, Metal5
     - 8.535, 8.495 (release 1.4: 0.375, 0.335; release 1.3: 7.58, 7.54)
   * - TopMetal1
     - 1.64, the supply straps
   * - TopMetal2
     - none in the block
   * - Via1 to Via4, TopVia1
     - 8.545 (Via4) and more (release 1.4: 0.385)

TopMetal2 over the whole block belongs to the chip, for its grid and its
signals. Nothing of the chip may be drawn on Metal1 to TopMetal1 over the L.

Pins
----

All signal pins are 0.2 um wide and 0.72 um deep at the outline, and none
stands on the notch's edges. ``pins.csv`` in the set lists every pin. By port
they lie as below (handoff-06-release, from ``python3 scripts/handoff_pins.py
--summary`` on the DEF).

From release 1.3 the floorplan places every signal pin from the pin table of
release 1.2's layout, so all 271 keep release 1.2's place, layer and size,
which are those of release 1.1. The set's ``pins.csv`` equals release 1.2's,
and the drop-in comparison finds every pin identical in the DEF and the LEF.
Release 1.1 had placed the pins of release 1.0 again in the same windows, and
161 of them moved along their edge (488 um at most, ``ahb_hprot[1]``), so a
chip coming from release 1.0 takes the places from ``pins.csv`` or the LEF.

.. Generated by scripts/handoff_pins.py --summary from the routed DEF.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``ing_ready``
     - 1
     - west, x = 0.00, y 0.00 to 2366.28
     - Metal3
     - 1614.06
   * - ``ing_valid``
     - 1
     - west, x = 0.00, y 0.00 to 2366.28
     - Metal3
     - 1620.78
   * - ``ing_first``
     - 1
     - west, x = 0.00, y 0.00 to 2366.28
     - Metal3
     - 1667.82
   * - ``ing_last``
     - 1
     - west, x = 0.00, y 0.00 to 2366.28
     - Metal3
     - 1676.22
   * - ``ing_data``
     - 63:0
     - west, x = 0.00, y 0.00 to 2366.28
     - Metal3
     - 1694.70 to 2083.62
   * - ``scan_in``
     - 15:0
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 50.40 to 64.80
   * - ``ahb_htrans``
     - 1:0
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 65.76 to 581.28
   * - ``ahb_hprot``
     - 3:0
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 66.72 to 557.28
   * - ``core_clk``
     - 1
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 108.96
   * - ``scan_en``
     - 1
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 262.56
   * - ``core_rst_n``
     - 1
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 362.40
   * - ``test_mode``
     - 1
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 366.24
   * - ``scan_out``
     - 15:0
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 536.16 to 562.08
   * - ``ahb_hburst``
     - 2:0
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 558.24 to 560.16
   * - ``hclk``
     - 1
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 563.04
   * - ``ahb_hwrite``
     - 1
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 564.00
   * - ``ahb_hwdata``
     - 31:0
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 564.96 to 597.60
   * - ``ahb_hsel``
     - 1
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 582.24
   * - ``ahb_hready``
     - 1
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 583.20
   * - ``ahb_hsize``
     - 2:0
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 598.56 to 600.48
   * - ``ahb_hresp``
     - 1
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 601.44
   * - ``ahb_hresetn``
     - 1
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 602.40
   * - ``ahb_hreadyout``
     - 1
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 603.36
   * - ``ahb_hrdata``
     - 31:0
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 604.32 to 634.08
   * - ``ahb_haddr``
     - 15:0
     - north, y = 2366.28, x 0.00 to 1772.16
     - Metal2
     - 635.04 to 649.44
   * - ``egr_data``
     - 63:0
     - south, y = 0.00, x 0.00 to 3544.32
     - Metal2
     - 89.76 to 197.28
   * - ``egr_ready``
     - 1
     - south, y = 0.00, x 0.00 to 3544.32
     - Metal2
     - 194.40
   * - ``egr_valid``
     - 1
     - south, y = 0.00, x 0.00 to 3544.32
     - Metal2
     - 195.36
   * - ``egr_last``
     - 1
     - south, y = 0.00, x 0.00 to 3544.32
     - Metal2
     - 198.24
   * - ``egr_first``
     - 1
     - south, y = 0.00, x 0.00 to 3544.32
     - Metal2
     - 199.20

.. Generated by scripts/handoff_pins.py --summary from the routed DEF.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Centres, x (um)
     - Length (um)
   * - ``VDD``
     - TopMetal1
     - 76
     - 4
     - 36.28 to 3463.48
     - 1170.38 to 2344.04
   * - ``VSS``
     - TopMetal1
     - 77
     - 4
     - 23.68 to 3501.28
     - 197.82 to 2344.86

``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` are not read by the block
and have no arcs in the views.

The abstract gives each pin its antenna figures from the routed layout, so
the chip's antenna check sees the gates, diodes and wires behind it. These
figures come from the block's own wiring, which release 1.3 routed anew, and
they changed on most pins (section Drop-in comparison). The chip's antenna
check must therefore run again on every net that reaches the block, with the
LEF of release 1.3.

Supply
------

The block is fed only through its supply pins, the TopMetal1 straps ``VDD``
and ``VSS``. They run north to south, at 75.6 um for each net over the logic
and closer over the SRAM columns, and the straps east of x = 1772.16 um end
at the notch. The chip's grid joins them from TopMetal2 by TopVia2 wherever its
straps cross them. Inside the block the grid uses Metal1 rails, Metal5 straps
over the SRAM rows and the TopMetal1 straps.

.. Generated by scripts/handoff_pins.py --summary from the routed DEF.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Centres, x (um)
     - Length (um)
   * - ``VDD``
     - TopMetal1
     - 76
     - 4
     - 36.28 to 3463.48
     - 1170.38 to 2344.04
   * - ``VSS``
     - TopMetal1
     - 77
     - 4
     - 23.68 to 3501.28
     - 197.82 to 2344.86

The specification allows 2% of static drop on each rail from the chip's supply
to the cells. The block's own drop and the chip grid's add, so the chip's grid
may take what the block leaves. From release 1.4 sign-off measures the block's
drop with the power of the window of sustained traffic in the workload run
(135.5 mW at the typical corner in release 1.7), and every TopMetal1 pin held
at the supply. The figures below are those of release 1.7's whole sign-off,
which ``figures.rst`` of the set repeats (handoff-11-release), with release
1.6's beside them (handoff-09-release).

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Left to the chip's grid
     - Worst point in the block (um)
     - Release 1.6, drop and left
   * - ``VDD``
     - 0.124% (1.49 mV)
     - 1.88%
     - ``u_image_bank_3.capture[16]$_DFF_P_`` (1459.76, 1473.68)
     - 0.126%, 1.87%
   * - ``VSS``
     - 0.122% (1.46 mV)
     - 1.88%
     - ``clkbuf_leaf_388_core_clk`` (2037.58, 918.21)
     - 0.123%, 1.88%

``VDD`` peaks in the channel between image banks 3 and 2, where the image
pipelines stream and every rail has a single via stack, and ``VSS`` under
image banks 0 and 1. Strong clock cells stand on rails with a via stack at
each side, and the stacks of the rails that the first layout of release 1.7
found over the goal have four or six cut columns. A chip grid that was checked
against what release 1.4 left (1.76% and 1.79%) has margin against release
1.7's 1.88% on both rails; release 1.3 left 1.48% and 1.53%.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Operation
     - Scan shift
     - Notes
   * - ``core_clk``
     - 7.692 ns (130 MHz)
     - 40 ns
     - datapath and all SRAMs
   * - ``hclk``
     - 10.0 ns (100 MHz)
     - 40 ns
     - AHB slave, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - asynchronous, active low
     - held at 1
     - synchronized inside on ``core_clk`` in assertion and release
   * - ``ahb_hresetn``
     - active low, released on an ``hclk`` edge
     - held at 1
     - clears the ``hclk`` flops at once

Every path between the two clocks inside the block passes a synchronizer or a
handshake, and each port is timed against one clock only.

Both clocks must run while either reset is low. The resets need no order.
Either may be asserted alone while the other side runs, and at power-up both
are asserted and released in any order. The minimum lengths are the
specification's (Baize-SGW interface, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Held low for at least
     - After release
   * - ``core_rst_n``
     - 16 ``core_clk`` and 8 ``hclk`` cycles
     - AHB accesses that need the core end with ERROR until
       AHB_STATUS.core_in_reset reads 0, at most 3 ``core_clk`` and 3 ``hclk``
       cycles after the port rises
   * - ``ahb_hresetn``
     - 4 ``hclk`` and 4 ``core_clk`` cycles
     - the first transfer after release is served as usual, and ends with
       ERROR if it needs a core that is still in reset

Drain before a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset loses every frame in the engine and can cut a frame on either
stream. Before a core reset or a stop of ``core_clk``, software drains the
engine (from release 1.2):

1. The senders on the ingress stream stop at a frame boundary. Clearing
   ``CTRL.enable`` is no substitute, because inside a frame it holds that
   frame open with ``ing_ready`` low and ingress idle stays 0.
2. Software reads LANE_STATUS until one read gives ingress idle (bit 16), the
   idle bit of every lane below LANES (bits 3:0) and egress idle (bit 17) all
   at 1.
3. The core reset is then applied, or ``core_clk`` stopped. No frame is lost
   and none is cut on either stream.

Releases 1.0 and 1.1 read egress idle as 0, and their lane idle bits end with
a frame's copy into the egress buffer, while destination frames can still be
in the egress unit, so on those releases LANE_STATUS cannot show that the
egress unit is empty.

``core_rst_n`` reaches only the first flop of its synchronizer. The block
bounds that path by one ``core_clk`` period and drops its hold check, so the
views give it a setup arc against ``core_clk`` and no hold arc. The chip may
treat it as asynchronous. ``ahb_hresetn`` is timed as an AHB input.

Clock tree
~~~~~~~~~~

The chip balances its own tree against the block's insertion delay at each
clock port. Sign-off's figure is the mean latency of the registers with the
SDC's ``sg13g2_buf_4`` driving the port. The spread and the SRAMs' advance are
taken with a sharp edge at the port, as the views' tables start from. The SRAM
clocks are set ahead of the registers on purpose, because the macro's clock to
output leaves no room otherwise, so the shortest branch of ``core_clk`` ends at
an SRAM.

From release 1.3 to release 1.4 each clock's mean latency was held within
50 ps of release 1.2's at every corner, so that a chip balanced against
release 1.2 stayed balanced. From release 1.5 the chip balances core_clk on
2.260, 1.469 and 1.037 ns at the slow, typical and fast corners, once, because
the block's tree no longer reaches release 1.2's 2.072 ns (section Release 1.5
against release 1.4). hclk stays on release 1.2's 0.856, 0.557 and 0.394 ns.
Each clock has a removable root delay beside its port, an ``sg13g2_buf_8``
whose wire runs out along the north edge and back, set at the three corners
when the tree is built. ``hclk``'s tree takes an ``sg13g2_inv_16`` as its
first inverter, and ``core_clk``'s chain from the root delay to the first
branch point takes the strongest cells.

.. list-table:: Clock insertion delay in ns (handoff-08-release)
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean
     - ``core_clk`` registers
     - SRAMs ahead of the mean
     - ``hclk`` mean
     - ``hclk`` registers
   * - slow
     - 2.241
     - 1.819 to 2.360
     - 0.611 to 1.014
     - 0.863
     - 0.661 to 0.839
   * - typical
     - 1.440
     - 1.203 to 1.508
     - 0.381 to 0.619
     - 0.540
     - 0.425 to 0.538
   * - fast
     - 0.999
     - 0.864 to 1.038
     - 0.251 to 0.404
     - 0.365
     - 0.300 to 0.380

The views hold this latency as clock tree path arcs. The chip must time the
block with propagated clocks, because with ideal clocks the timer leaves these
arcs out.

Port budgets
~~~~~~~~~~~~

The specification's budgets are external delays taken against the mean clock
arrival at the block's port registers. An input budget is the time the chip
may take to deliver data after that arrival, and an output budget is the time
the chip needs before the next edge there. The minimum external delay is 0 on
every port. The stream and AHB ports are registered at the boundary.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ing_*``
     - ``core_clk``
     - 3.1 ns
     - 3.1 ns
   * - ``egr_*``
     - ``core_clk``
     - 3.5 ns
     - 3.5 ns
   * - ``ahb_*``, ``ahb_hresetn`` included
     - ``hclk``
     - 5.5 ns
     - 5.5 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 1.923 ns, 10 ns in shift
     - 1.923 ns, 10 ns in shift
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 2.5 ns, 10 ns in shift
     - 2.5 ns, 10 ns in shift

Constraints
~~~~~~~~~~~

``constraints/func.sdc`` and ``constraints/shift.sdc`` constrain the block
alone and need no other file. Every command of the repository's SDC is written
out as the open timer read it on the set's netlist and extraction with the
clock trees built, so the clocks are propagated and each port delay names its
reference register.
Two things depend on the corner and are given in one branch for each:

* the grade's cell derates, and
* the register nearest the mean clock arrival, from which the budgets count.

A session that times one corner sets ``::SIGNOFF_ROLE`` to ``slow``,
``typical`` or ``fast`` before it reads the file, as sign-off does. A session
without it takes the slow corner's late and the fast corner's early derate
together, and the registers nearest the mean over all three corners.

Each file is timed in a session that has only the set and the kit, at each
corner and without a role, and compared with a session on the repository's
SDC, both in the open timer: the worst setup and hold slack of each pair of
clocks, of the ports of each clock, of the recovery and removal checks and of
every port. In handoff-08-release all 2,132 figures of ``func.sdc`` and 2,112 of
``shift.sdc`` agreed to within 0.0005 ns, the check's tolerance, and in fact
exactly.

Timing views
~~~~~~~~~~~~

There is one view for each mode at each corner, and each is written in a
session with only that corner's Liberty loaded. With several corners loaded,
every view would carry the slow corner's clock to output and hide hold misses
at the top. The views are written from the standalone SDC without its
``set_driving_cell`` lines, because a driver would otherwise be counted into
every arc.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM
     - Capacitance
     - Cell derates (early, late)
     - Net derates (early, late)
   * - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12
     - 0.95, 1.11
     - 0.95, 1.05
   * - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 1.0
     - 0.95, 1.05
     - 0.95, 1.05
   * - ``fast_1p32V_m40C``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88
     - 0.92, 1.05
     - 0.95, 1.05

The views carry the grade. Its derates are put into copies of the Liberty, on
cell delays, and of the extraction, on resistance, because the timing model
writer takes derates into its checks but not into its delays. Its transition
limits are written on every input, 0.45 ns on ``core_clk`` and ``hclk`` and
0.9 ns elsewhere. The chip must not derate the block's arcs again, so its
instance gets cell derates of 1.0 (``set_timing_derate -cell_delay`` on the
instance, early and late).

Each view is read back under a top of its own and held to the abstract's pins
and to the block's own timing at its mode and corner. Both are timed alike at
every port but the clocks and the ports held by case analysis (259 in func and
257 in shift, with ``core_rst_n``, which has no port delay, timed against each
clock and with no hold figure): clocks at their ports, no uncertainty or
driver, a 20 fF load and port delays of 0. A view's
setup and hold slack at an input, and its latest and earliest arrival at an
output, may be more pessimistic than the block's by 2% of the figure or
0.060 ns, whichever is more, and more optimistic by no more than 0.010 ns.
Each view's clock to output must also be at least 5% below that of every
slower view of its mode.

.. list-table:: View against the block (handoff-08-release)
   :header-rows: 1

   * - Corner
     - Figures compared, func and shift
     - Most pessimistic
     - Most optimistic
     - Latest output arrival in the block's own timing, ``core_clk`` and ``hclk`` (func)
   * - slow
     - 517, 514
     - 0.0621 ns
     - 0.0024 ns
     - 6.124 ns (``scan_out[8]``), 2.247 ns (``ahb_hrdata[22]``)
   * - typical
     - 517, 514
     - 0.0173 ns
     - 0.0019 ns
     - 3.594 ns (``scan_out[8]``), 1.343 ns (``ahb_hrdata[22]``)
   * - fast
     - 517, 514
     - 0.0136 ns
     - 0.0008 ns
     - 2.336 ns (``scan_out[8]``), 0.886 ns (``ahb_hrdata[22]``)

The hand-off's checks hold each output's clock to output in the typical and
fast views at least 5% below the slower views' (section Timing views); the
margins by output were printed for release 1.3 and were not worked out again
for releases 1.4 and 1.5.

The pessimism comes from the scaled resistance, which also slows the slews at
the loads and so the cells after them.

Scan and modes
--------------

The block has 16 scan chains from ``scan_in[n]`` to ``scan_out[n]``. Chains 0
to 14 run on ``core_clk`` and hold 1,161 or 1,162 flops each, 17,423 in all,
202 of them spare registers. Chain 15 runs on ``hclk`` and holds the 267
``hclk`` flops and 12 spare registers (release 1.5's scan shift check). The SRAMs are not scanned, and their
contents are undefined after a scan test.

The chains are stitched by location after placement, so their order is that
of the release's layout and is given by its netlist. Releases 1.3, 1.4 and 1.5
were each placed anew, so their chains differ from the release before in
order and length, although each keeps its ports, and test patterns must be
generated again from the release's netlist.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Views and SDC
   * - func
     - 0
     - 0
     - 7.692 and 10.0 ns
     - ``*_func_*.lib``, ``constraints/func.sdc``
   * - shift
     - 1
     - 1
     - 40 ns from the tester
     - ``*_shift_*.lib``, ``constraints/shift.sdc``

In ``test_mode`` the reset synchronizers are bypassed and the tester drives the
resets directly. ``scan_en`` holds every clock gate open, so all flops shift.
``scan_en`` and ``test_mode`` are static in each mode and have no arcs in the
views. The chip must hold them by case analysis, as each SDC does.

Spare cells and the metal revision
----------------------------------

From release 1.1 the base layers carry spare groups and a metal revision
field, so that a fix of a few gates can be made in the metal layers alone.
Release 1.3 has 215 groups, all of them free (pnr-07-respin). The plan
(section Spare cells) gives the mix, the pitch and the reach.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Where
   * - spare groups on core_clk
     - 197
     - 160 um grid over the L, 115 um grid by the ingress receiver, the
       egress transmitter and the registers of the north strip, 9 of them in
       the gap before the routing table
   * - spare groups on hclk
     - 18
     - the groups nearest to the hclk registers, which are held in the north
       strip over the west leg's columns
   * - in each group
     - 9
     - ``sg13g2_sdfrbp_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
       ``sg13g2_mux2_1``, two ``sg13g2_inv_2``, ``sg13g2_buf_4``, one
       ``sg13g2_tiehi`` and one ``sg13g2_tielo``
   * - revision ties
     - 16
     - one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for each bit of
       ID.metal_revision, side by side in the north strip over the AHB
       pins

The ID of each release is given in the Baize-SGW interface specification,
section Identification. Its bits 7:0 are the metal revision. Each bit's loads
are wired to one of its two ties, and the other tie's output is open. A
metal-only change sets a bit by moving its loads from one tie to the other,
and makes a fix by wiring the inputs of spare gates away from their group's
ties, their outputs to the logic, and a spare register's D and Q to the fix.
The spare register is already clocked, reset and scanned, so the change adds
no clock or reset wire. Every such cell's name starts with ``eco_``, and ``make spares-near``
lists the nearest groups to a point or an instance with their free cells. Every
register of the block must lie within 240 um of a group of its own clock, and
the flow holds 220 um from global placement on. In release 1.3 the farthest
register is 186.8 um from one on core_clk and 157.2 um on hclk (219 um and
238 um in releases 1.1 and 1.2).

The spare cells and their ties are part of the GDS and of the netlist. Their
outputs are open and their inputs tied, so they add only leakage and the
spare registers' clock load.

Release 1.7 against release 1.6
-------------------------------

Release 1.7 is a full-layer respin of release 1.6 with two reset mends
(Baize-SGW plan, section Release 1.7 change), and the ID reads 0x5347_0700.
AHB_STATUS.core_in_reset now reads 1 from the first hclk cycle after an AHB
reset while the core is in reset, so an access that needs the core ends with
ERROR from that cycle on (section Clocks and resets). The image banks' SRAM
enables and reads change only at clock edges when a core reset starts. The
register map and every ingress and egress beat of the workload run are
release 1.6's. The block is synthesized, placed and routed anew, so every
layer of the GDS changes and the chip needs a full new mask set. Its power in
the window of sustained traffic is 135.5 mW at the typical corner (release
1.6: 134.2 mW).

What the chip keeps, by the drop-in comparison against release 1.6's set, with
release 1.2's set as the latency base (handoff-11-release): the outline, all
271 signal pins and both supply pins, identical in the DEF and the LEF; the
standalone SDC of each mode, equal in content at every corner; the Liberty
port timing within the specification's budgets in both sets (least margin
72.1 ps, the hold of ``scan_in[15]`` at the fast corner); a static drop at or
below release 1.6's on both rails (0.124% and 0.122%); and each clock's mean
latency within 50 ps of the chip's figures at every corner: core_clk -27.5,
+2.1 and +4.3 ps from the rebalanced figures of release 1.6, and hclk +11.3,
-18.1 and -29.8 ps from release 1.2's, at the slow, typical and fast corners.
Release 1.7 reads core_clk at 2.353, 1.549 and 1.096 ns and hclk at 0.867,
0.539 and 0.365 ns by sign-off.

What the chip takes anew:

* The GDS, the DEF, the netlist, the SPEF of each corner and the six timing
  views of release 1.7's set, and the antenna figures of 227 pins (711
  figures), stated in Baize-SGW drop-in differences (section Accepted drop-in
  differences).
* The SRAM clock pins lead core_clk's mean by 0.627 to 1.554 ns at the slow
  corner (release 1.6: 0.619 to 1.683 ns).
* Software that waits for ``core_in_reset`` to read 0 before it loads the
  tables no longer sees 0 in the first hclk cycles after an AHB reset during
  a core reset.

Release 1.6 against release 1.5
-------------------------------

Release 1.6 is a full-layer respin of release 1.5's RTL for power (Baize-SGW
plan, section Release 1.6 change). The function and the register map are
release 1.5's, and the ID reads 0x5347_0600. Every load condition drives a
clock gate at the leaves of the tree, so the registers behind it no longer
take the clock edge while they hold. Every ingress and egress beat of the
workload run still falls on release 1.3's cycle with release 1.3's data
(``make beats``). The block is synthesized, placed and routed anew, so every
layer of the GDS changes and the chip needs a full new mask set. Its power in
the window of sustained traffic is 134.2 mW at the typical corner (release
1.5: 168.8 mW), and over the whole workload run 51.0 mW (102.9 mW).

What the chip keeps, by the drop-in comparison against release 1.5's set
(handoff-09-release): the outline, all 271 signal pins and both supply pins,
identical in the DEF and the LEF; the standalone SDC of each mode, equal in
content at every corner; the Liberty port timing within the specification's
budgets in both sets (least margin 8.6 ps, the hold of ``scan_in[15]`` at the
fast corner); and a static drop below release 1.5's on both rails (0.126% and
0.123%). The clock insertion delay, compared with release 1.2's set as the
latency base (handoff-10-sets), is within 50 ps at every corner: hclk +26.2,
-11.3 and -29.9 ps at the slow, typical and fast corners, and core_clk +9.6,
+11.6 and +1.0 ps from the rebalanced figures below.

What the chip takes anew:

* core_clk's latency. With a gate at every leaf the block's tree lies 0.06 ns
  under release 1.5's figures at the slow corner, short of the 0.10 to 0.15 ns
  that a root delay needs to trim at every corner, so the chip rebalances its
  core_clk tree a last time, to the figures below (0.650 and 0.459 of the slow
  figure at the typical and fast corners). The chip's added delay D against
  release 1.2's 2.072 ns is then 0.308 ns at the slow corner, and the
  interface pays 0.16 x D, 49 ps, where release 1.5 paid 30 ps. hclk stays on
  release 1.2's figures.
* The GDS, the DEF, the netlist, the SPEF of each corner and the six timing
  views of release 1.6's set, and the antenna figures of 222 pins, stated in
  Baize-SGW drop-in differences (section Accepted drop-in differences).
* The SRAM clock pins lead core_clk's mean by 0.62 to 1.68 ns at the slow
  corner (release 1.5: 0.61 to 1.01 ns).

.. list-table:: The chip's mean clock latency in ns
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` from release 1.5
     - 2.260
     - 1.469
     - 1.037
   * - ``core_clk`` from release 1.6
     - 2.380
     - 1.547
     - 1.092
   * - ``hclk``
     - 0.856
     - 0.557
     - 0.394

Release 1.6 reads core_clk at 2.390, 1.559 and 1.093 ns and hclk at 0.885,
0.547 and 0.366 ns by sign-off.

Release 1.5 against release 1.4
-------------------------------

Release 1.5 is a full-layer respin for power (Baize-SGW plan, section Release
1.5 change). The function and the register map are release 1.4's, and the ID
reads 0x5347_0500. Stage data registers now load only when the stage before
hands over an item, and the image banks no longer read a word that the
forwarded merge replaces. Every ingress and egress beat of the workload run
still falls on release 1.3's cycle with release 1.3's data (``make beats``). The block is synthesized, placed and
routed anew, so every layer of the GDS changes and the chip needs a full new
mask set. Its power in the window of sustained traffic is 168.8 mW at the
typical corner (release 1.4: 187.1 mW), and over the whole workload run
102.9 mW (105.4 mW).

What the chip keeps, by the drop-in comparison against release 1.4's set
(handoff-08-release): the outline, all 271 signal pins and both supply pins,
identical in the DEF and the LEF; the standalone SDC of each mode, equal in
content at every corner once the reference registers are left out; the mask
of TopMetal2, which the block does not use; hclk's latency within 50 ps of
release 1.2's; and the Liberty port timing within the specification's budgets
in both sets (least margin 0.110 ns, the hold of ``scan_in[15]`` at the fast
corner). The static drop falls on both rails (section Supply).

What the chip takes anew:

* core_clk's latency. The block's tree no longer reaches release 1.2's
  figures, and a root delay can only add, so the chip rebalances its own
  core_clk tree once to the figures below. Its added delay D of 0.188 ns at the
  slow corner lies on uncommon paths on both sides of the interface, and
  under the grade's derates (1.11 late, 0.95 early) it costs the interface
  0.16 x D, 30 ps. hclk stays on release 1.2's figures.

.. list-table:: Mean clock latency in ns, sign-off's figure with the driven port
   :header-rows: 1

   * - Clock
     - Corner
     - Release 1.2
     - Release 1.4
     - The chip's figure from release 1.5
     - Release 1.5
     - Release 1.5 against the chip's figure (ps)
   * - ``core_clk``
     - slow
     - 2.072
     - 2.102
     - 2.260
     - 2.241
     - -19
   * - ``core_clk``
     - typical
     - 1.346
     - 1.372
     - 1.469
     - 1.440
     - -29
   * - ``core_clk``
     - fast
     - 0.950
     - 0.968
     - 1.037
     - 0.999
     - -38
   * - ``hclk``
     - slow
     - 0.856
     - 0.871
     - 0.856
     - 0.863
     - +7
   * - ``hclk``
     - typical
     - 0.557
     - 0.540
     - 0.557
     - 0.540
     - -17
   * - ``hclk``
     - fast
     - 0.394
     - 0.361
     - 0.394
     - 0.365
     - -29

* The GDS, the DEF, the netlist, the SPEF of each corner and the six timing
  views of release 1.5's set, and the antenna figures of 230 pins, stated in
  Baize-SGW drop-in differences (section Accepted drop-in differences).
* The block's nearest Metal2 to Metal5 shapes stand 8.495 um or more from the
  notch's inner edges again (release 1.4: 0.335 um), so the chip may route up
  to the notch's edges (section Outline).

Release 1.4 against release 1.3
-------------------------------

Release 1.4 is a full-layer respin for power (Baize-SGW plan, section Release
1.4 change). The function and the register map are release 1.3's; the RTL
differs only in the ID, which reads 0x5347_0400. The block is synthesized,
placed and routed anew, so every layer of the GDS changes and the chip needs a
full new mask set. Release 1.4 has no clock gates beyond release 1.3's, and its
power in the window of sustained traffic is 187.1 mW at the typical corner
(release 1.3: 185.0 mW there); over the whole workload run 105.4 mW (103.4 mW).

What the chip keeps, by the drop-in comparison against release 1.3's set
(handoff-07-release): the outline, all 271 signal pins and both supply pins,
identical in the DEF and the LEF, with ``pins.csv`` equal byte for byte; the
standalone SDC of each mode, equal in content at every corner once the
reference registers are left out; the mask of TopMetal2, which the block does
not use; and the Liberty port timing within the specification's budgets in
both sets (least margin 0.048 ns, the hold of ``scan_in[15]`` at the fast
corner). Each clock's mean latency stays within 50 ps of release 1.2's, on
which the chip's tree is balanced:

.. list-table:: Mean clock latency in ns, sign-off's figure with the driven port
   :header-rows: 1

   * - Clock
     - Corner
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Release 1.4 against 1.2 (ps)
   * - ``core_clk``
     - slow
     - 2.072
     - 2.062
     - 2.102
     - +29.6
   * - ``core_clk``
     - typical
     - 1.346
     - 1.337
     - 1.372
     - +25.5
   * - ``core_clk``
     - fast
     - 0.950
     - 0.935
     - 0.968
     - +18.1
   * - ``hclk``
     - slow
     - 0.856
     - 0.899
     - 0.871
     - +14.4
   * - ``hclk``
     - typical
     - 0.557
     - 0.566
     - 0.540
     - -16.8
   * - ``hclk``
     - fast
     - 0.394
     - 0.381
     - 0.361
     - -33.8

What the chip takes anew: the GDS, the DEF, the netlist, the SPEF of each
corner and the six timing views of release 1.4's set; the antenna figures of
217 pins, stated in Baize-SGW drop-in differences (section Accepted drop-in
differences); a smaller static drop of the block, which leaves 1.76% on
``VDD`` and 1.79% on ``VSS`` to the chip's grid (section Supply); and the
block's nearest Metal4, Metal5 and Via4 shapes at 0.375, 0.335 and 0.385 um
from the notch instead of about 7.5 um (section Outline), each above the
layer's minimum spacing. The ID register reads 0x5347_0400.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is a change of the metal layers alone on the base layers of
release 1.1 (Baize-SGW plan, section Release 1.2 change). It uses 53 spare
cells of 15 groups and moves revision bit 0 to its tie-high. A layer-by-layer
comparison of the two GDS (by the GDS layer script of commit ``4a01562``, on
the DEF ``7587122a`` and GDS ``45e3252a`` of 1.1 and the ECO layout of 1.2)
finds the shapes and via instances of these layers changed:

.. list-table::
   :header-rows: 1

   * - Layers
     - Changed in 1.2
   * - Metal1, Metal2, Metal3, Metal4, Metal5
     - yes
   * - Via1, Via2, Via3, Via4
     - yes
   * - TopVia1, TopMetal1
     - no
   * - Activ, GatPoly, Cont, the wells, implants and every other base layer
     - no

A chip taking 1.2 in place of 1.1 therefore needs nine new masks, Metal1 to
Metal5 and Via1 to Via4. Cells, places, pins, the outline and the clock tree
are those of 1.1, so the chip's floorplan, pins and clock balance stay. Of the
1,449 spare logic cells of 1.1, 1,396 are still free, in 192 untouched groups
and in the free cells of the 15 used ones. The ECO layout, its scripts and its
sign-off configuration are kept at release 1.2's commit ``4a01562``, which
builds that layout, and ``make spares-near`` there lists the free cells on it.
Release 1.3 frees all of them again.

Release 1.3 against release 1.2
-------------------------------

Release 1.3 is a full-layer respin (Baize-SGW plan, section Release 1.3
change). The egress idle bit, which release 1.2 built from spare cells in the
metal layers, is now in the RTL, and the block is synthesized, placed and
routed anew. Every layer of the GDS changes, so the chip needs a full new mask
set. ID reads 0x5347_0300. The function and the register map are those of
release 1.2, LANE_STATUS bit 17 included, and the RTL is proved equal to
release 1.2's patched RTL with the two revision constants set
(synth-04-release-1.2-proof).

The block drops into the chip that integrated release 1.2 with no change at
the chip's level. The drop-in comparison of the two sets (handoff-06-release)
finds the outline, all 271 signal pins and both supply pins identical in the
DEF and the LEF, the standalone SDC of each mode equal in content at every
corner once the reference registers are left out, and every port of the func
views within the specification's budgets in both sets. Each clock's mean
latency stays within 50 ps of release 1.2's:

.. list-table:: Mean clock latency in ns, sign-off's figure with the driven port
   :header-rows: 1

   * - Clock
     - Corner
     - Release 1.2
     - Release 1.3
     - Difference (ps)
   * - ``core_clk``
     - slow
     - 2.072
     - 2.062
     - -9.8
   * - ``core_clk``
     - typical
     - 1.346
     - 1.337
     - -9.5
   * - ``core_clk``
     - fast
     - 0.950
     - 0.935
     - -15.2
   * - ``hclk``
     - slow
     - 0.856
     - 0.899
     - +42.8
   * - ``hclk``
     - typical
     - 0.557
     - 0.566
     - +9.0
   * - ``hclk``
     - fast
     - 0.394
     - 0.381
     - -13.8

The differences are the comparison's own measurement in the open timer, which
gives sign-off's figures of both sets again to the picosecond. ``hclk`` at the
slow corner is the closest to the limit, 7 ps inside it.

Two items move the wrong way and are stated for the chip in section
Drop-in comparison. The static drop rose to 0.519% on ``VDD`` and 0.471% on
``VSS``, which leaves 1.48% and 1.53% to the chip's grid against 1.85% and
1.87% with release 1.2 (section Supply). The pins' antenna figures follow the
new wiring behind them, and 927 figures of 215 pins moved the wrong way. The
views' port timing stays within the budgets, but the margins moved. The least
is now the hold of ``scan_in[15]`` at the fast corner, 0.069 ns against
0.497 ns in release 1.2.

The chip takes anew:

* the GDS, from which every mask is made, and the netlist
* the LEF abstract, whose outline, pins and obstructions are unchanged and
  whose antenna figures are new
* the Liberty views of both modes at every corner, and the SPEF of every
  corner
* the standalone SDC of both modes, whose port delays name release 1.3's
  reference registers
* the scan chain order, which the netlist gives, and every test pattern,
  since the chains are stitched anew

The chip keeps:

* the pins, the outline with its notch and the supply pins, and so its
  floorplan and its wires to the block
* the port budgets of the specification
* the clock latency that its own tree is balanced against
* the register map and the function of release 1.2, with the drain sequence
  before a core reset

The chip must check again its antenna rules on every net to the block, with
the LEF of release 1.3, its grid's drop against the smaller share, and its
timing with the new views.

What the chip must keep
-----------------------

* The notch holds the hardware security module and nothing of the block.
* TopMetal2 over the block is the chip's. Nothing of the chip may be drawn on
  Metal1 to TopMetal1 over the L.
* ``VDD`` and ``VSS`` are joined from TopMetal2 onto the TopMetal1 straps, and
  the chip's grid drops at most what the block leaves of the 2%, 1.76% on
  ``VDD`` and 1.79% on ``VSS`` with release 1.4 (1.48% and 1.53% with
  release 1.3).
* Every net of the chip that reaches a block pin meets the antenna rules with
  the pin's figures in the LEF of the release it integrates.
* The block's instance is timed with propagated clocks and with no further
  derate on its arcs, in the view of its mode.
* Both clocks run while either reset is low, and each reset is held for its
  minimum length.

Open points
-----------

* Path exceptions that name an end point are not carried into the views. In
  the block these are only the bounds and hold exceptions between the two
  clocks, and no port path crosses between them, so no port arc is affected.
* The net derates are a scale on resistance, not on wire delay.
* The SDC's reference registers are the open timer's picks on the set's
  netlist and extraction. Sign-off's own sessions, which read the database with
  its antenna diodes, pick other ``core_clk`` registers at the same mean, and
  the difference in port slack was not measured.
* The two timers read an output delay's reference register differently. The
  router's timer takes its early arrival for setup with reconvergence credit,
  the open timer its late arrival, and output slacks differ by up to 0.29 ns at
  the slow corner. Sign-off's figures are the open timer's.

Drop-in comparison
------------------

Release 1.7 must drop into the chip built around release 1.6 with no change
at the chip's level. The chip's tree is balanced on release 1.2's latency for
hclk and on the figures to which it rebalanced core_clk for release 1.6
(section Clock tree), so the comparison takes two base sets and the
rebalanced figures. ``make handoff-dropin`` compares a
new set (``DROPIN_NEW``, by default ``build/handoff``) with the base set
(``DROPIN_BASE``, by default ``build/handoff-1.6``) and holds its clock
insertion delay to the latency base (``DROPIN_LATENCY_BASE``, by default
``build/handoff-1.2``), with core_clk held to the figures of
``CLOCK_LATENCY`` in ``flow/config.mk`` (``DROPIN_REBALANCED``). It writes ``build/handoff-work/dropin/dropin.rst`` and
prints one line for each item, naming the base that the item was compared
against, and ends in ``drop-in: PASS`` or ``drop-in: FAIL``. It reads every set
as it stands and never rebuilds one. A missing file or a figure that it can't
read fails the item, in either base. It passes only when every item below
holds.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Held to
   * - Outline and pins
     - base set
     - DEF DIEAREA, the abstract's SIZE and OBS, and every signal and supply
       pin (name, direction, use, layer and rectangles) identical in the DEF
       and in the abstract
   * - Clock insertion delay
     - latency base and the rebalanced figures
     - the mean register clock arrival of ``hclk`` within 50 ps of the
       latency base's at each corner, and of ``core_clk`` within 50 ps of
       the rebalanced figures
   * - Standalone SDC
     - base set
     - each mode's SDC equal in content at every corner, command by command,
       with the reference registers of the port delays left out
   * - Antenna
     - base set
     - no signal pin's gate or diffusion area smaller, and no partial metal,
       side or cut area larger on any layer
   * - Static IR drop
     - base set
     - each rail's drop in ``figures.rst`` at or below the base's
   * - Liberty port timing
     - base set
     - every port of each func view within the specification's port budgets,
       in the new set and in the base set

``build/handoff-1.6`` is release 1.6's set, written by ``make handoff`` at its
commit, and ``build/handoff-1.2`` is release 1.2's set (section Hand-off set).

We measure the clock arrival ourselves in the open timer, in one session for
each set and corner with only that corner's Liberty loaded, on the set's
netlist, extraction and func SDC. It is taken as sign-off takes it: the mean
over the register clock pins, midway between early and late arrival, with the
SDC's driving cell on the clock port. The latency base's figure must first
reproduce its ``figures.rst`` within 5 ps at every corner. On the release 1.2
set it gives release 1.2's figures of section Release 1.3 against release 1.2
(at most 0.4 ps from ``figures.rst``, which rounds to 1 ps), although the
netlist lacks the antenna diodes that the extraction names. The SRAM clock
pins' lead on the registers is listed but not held to a limit.

The port timing is read from the views at zero clock and data transition and,
at the outputs, at the SDC's load. The report derives, from how the views are
written, the inequality that each setup, hold and clock to output must meet
against the budgets counted from the mean clock arrival, and lists every port
at every corner in ``liberty_ports.csv`` beside it. The mean clock arrival of
each set is the one in its own ``figures.rst``.

An antenna figure or an IR drop that moves the wrong way passes only when it is
listed in the table "Accepted drop-in differences" of the document Baize-SGW
drop-in differences, which states it for the chip. Its columns are Item
(``antenna`` or ``IR drop``), Pin or rail, Figure, Base and New. An antenna
figure is named by its keyword, with the layer for metal and cut areas (for
example ``ANTENNAPARTIALMETALAREA Metal3``), and an IR drop by ``drop`` with
both shares in percent. Both values must equal those of the sets, and Base is
the base set's. The table that the set of release 1.3 carries was stated
against release 1.2, so it is written anew on the set of release 1.4.

``make handoff-dropin-bad`` sees the comparison fail on bad inputs, each for
its own reason (``tests/cases/checks.rst``):

* three copies of the new set with one file changed: a buffer at the
  ``core_clk`` root, one pin's gate area halved and one ingress budget moved
* the new set compared without the rebalanced core_clk figures
* a copy of release 1.3's set whose first ``hclk`` tree buffer is one size
  smaller (``sg13g2_buf_8`` for ``sg13g2_buf_16``), which fails against the
  latency base and passes when release 1.3's set is the latency base
* a copy of the new set compared with a latency base that does not exist

The ``hclk`` copy is the case for the second base. Its ``hclk`` reads
0.929 ns at the slow corner, 29.6 ps above release 1.3 and 72.4 ps above
release 1.2's 0.856 ns; on release 1.4's set the same change moves hclk by
19 ps only. On release 1.5's set (handoff-08-release) the comparison passes,
and each bad copy of it fails its own item and only that item: the buffer at
the ``core_clk`` root puts it 62 ps over the rebalanced figure at the slow
corner, and without the rebalanced figures core_clk is 166 ps over release
1.2's. The gate area copy passes its antenna item once the halved pin's row is
added to a copy of the stated differences.

Accepted drop-in differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 against release 1.4 (handoff-08-release) passed every item of the
comparison but one, which the specification allows to be stated: the antenna
figures of the pins. They are stated in Baize-SGW drop-in differences, which
``make handoff-dropin-state`` wrote against release 1.4's set, and the
comparison then passes. The static drop fell on both rails and needs no
statement. Of the figures of the 271 signal pins, 805 of 230 pins moved the
wrong way, because every net from a pin to its first cell was routed anew and
synthesis chose other first cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Moved the wrong way
     - What lies behind it
   * - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA``
     - 352 each
     - more wire inside the block on one layer or more, up to 179.3 um2 more
       metal area (``ahb_hwdata[16]``, Metal5)
   * - ``ANTENNAPARTIALCUTAREA``
     - 53
     - more vias on the way to the first cell
   * - ``ANTENNADIFFAREA``
     - 17
     - 11 ``ahb_haddr`` and ``ahb_hwdata`` bits no longer carry the antenna
       diode (2.0154 um2) that release 1.4 had on their net, and six outputs
       have less driver diffusion
   * - ``ANTENNAGATEAREA``
     - 31
     - a smaller first gate: ``core_clk`` now enters the root delay's
       ``sg13g2_buf_8`` (0.7254 um2 for 3.8688), and 27 AHB inputs,
       ``core_rst_n``, ``egr_ready`` and ``test_mode`` enter smaller cells

The chip must check its antenna rules on these pins with the new figures.

The statement that release 1.4's set carried against release 1.3 follows.

Release 1.4 against release 1.3 (handoff-07-release) passed every item of the
comparison but one, which the specification allows to be stated: the antenna
figures of the pins. They are stated in Baize-SGW drop-in differences, which
``make handoff-dropin-state`` wrote against release 1.3's set, and the
comparison then passes. The static drop fell on both rails and needs no
statement. Of the 2,245 figures of the 271 signal pins, 712 of 217 pins moved
the wrong way, because every net from a pin to its first cell was routed anew:

.. list-table::
   :header-rows: 1

   * - Figure
     - Moved the wrong way
     - What lies behind it
   * - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA``
     - 328 each
     - more wire inside the block on one layer or more, up to 103.8 um2 more
       metal area (``ahb_hrdata[7]``, Metal5)
   * - ``ANTENNAPARTIALCUTAREA``
     - 36
     - more vias on the way to the first cell
   * - ``ANTENNADIFFAREA``
     - 18
     - ``core_rst_n``, ``test_mode`` and four ``ahb_hwdata`` bits no longer
       carry the antenna diode (2.0154 um2) that release 1.3 had on their net,
       and 12 outputs have less driver diffusion
   * - ``ANTENNAGATEAREA``
     - 2
     - a smaller first gate on ``hclk`` (0.1807 um2 for 0.7254, the trim
       buffer beside the port) and on ``ahb_hresetn`` (0.3146 for 0.7254)

The chip must check its antenna rules on these pins with the new figures.

The statement that release 1.3's set carried against release 1.2 follows.


Release 1.3 against release 1.2 (handoff-06-release) passed every item of
the comparison but two, which the specification allows to be stated: the
static IR drop of both rails and the antenna figures of the pins. Both are
stated in Baize-SGW drop-in differences, and the comparison then passes.

The drop rose because the hclk tree's leaf buffers and the ``scan_en`` tree
now crowd the top rows of the channel between the routing table and image
bank 3 (section Supply). The chip must check that its grid drops at most
1.48% on ``VDD`` and 1.53% on ``VSS``.

The antenna figures changed because every net from a pin to its first cell
was routed anew. Of the 2,299 figures of the 271 signal pins, 795 moved the
right way and 927 of 215 pins moved the wrong way:

.. list-table::
   :header-rows: 1

   * - Figure
     - Moved the wrong way
     - What lies behind it
   * - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA``
     - 359 each
     - more wire inside the block on one layer or more, up to 155.9 um2
       more metal area (``ahb_hrdata[25]``, Metal5)
   * - ``ANTENNAPARTIALCUTAREA``
     - 142
     - more vias on the way to the first cell
   * - ``ANTENNADIFFAREA``
     - 41
     - 37 AHB inputs no longer carry the antenna diode (2.0154 um2) that
       release 1.2 had on their net, and 4 AHB outputs have less driver
       diffusion
   * - ``ANTENNAGATEAREA``
     - 26
     - a smaller first gate on 19 ``ahb_hwdata`` bits and 7 other inputs

For every pin in the table the chip must run its antenna check again on its
own net to the pin, with the figures of release 1.3's LEF. A chip wire that
was clean against release 1.2's figures may now break the cumulative ratio,
most likely on the AHB inputs that lost their diode, where the chip may need a
diode of its own. Every figure that moved the wrong way, with both values as
the two LEF files give them, and both rails' drop stand in the table of the
document Baize-SGW drop-in differences (``doc/drop_in_differences.rst``),
which ``make handoff-dropin-state`` writes from the comparison once each
difference has been read, and which ``make handoff-dropin`` reads back.
