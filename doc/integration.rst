Baize-SGW integration
=====================

Baize-SGW is delivered to the chip as one hard block, ``baize_sgw``, on IHP
SG13G2. It is a flat layout with its 13 SRAMs inside, drawn on Metal1 to
TopMetal1, and fed from TopMetal1 straps that are its supply pins. Its outline
is an L whose northeast quarter is left free for the hardware security module.
The block runs ``core_clk`` at 130 MHz and ``hclk`` at 100 MHz in operation,
and both at 25 MHz in scan shift. This note gives what the chip needs to place,
feed, route and time it.

The figures marked handoff-05 come from the hand-off of release 1.2, built by
``make handoff-eco`` from the ECO layout of commit ``4a01562`` (DEF sha256
``f8874f82``) and its whole sign-off run (release-1.2). ``make handoff`` and
``make handoff-eco`` print the same tables into ``figures.rst`` of the set,
from which they are refreshed for a release. Release 1.2 keeps the cells,
places, pins, outline and clock tree of release 1.1, and its figures differ
from 1.1's (handoff-04) by at most 1 ps of clock latency, most likely from the coupling of
the ECO's new wires.

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff/`` from the routed layout
in ``build/baize_sgw/final/`` and from the sign-off run in
``build/signoff/baize_sgw/``. ``make handoff-eco`` writes the set of release
1.2 into ``build/handoff-egress_idle/`` from the ECO layout in
``build/egress_idle/final/`` and its sign-off run in
``build/signoff/baize_sgw_egress_idle/``, and proves its netlist against the
patched RTL. ``HANDOFF_FROM`` and ``HANDOFF_SIGNOFF`` name
other folders. It never runs the layout flow or sign-off. Each file is rebuilt
on its own by ``make`` with its path in the set, for example
``make build/handoff/baize_sgw.lef``.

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
     - ``make equivalence`` on the copied netlist, under a minute in handoff-05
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
(handoff-05, ``notch.txt``). Each clearance is at least the layer's minimum
spacing, so the chip may draw up to the notch's edges. Shapes of the chip that
are wide enough for a wider spacing rule must keep the difference.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nearest block shape to the notch (um)
   * - Metal1
     - 7.68
   * - Metal2, Metal3
     - 9.38, 9.32
   * - Metal4, Metal5
     - 6.62, 6.58
   * - TopMetal1
     - 1.64
   * - TopMetal2
     - none in the block
   * - Via1 to Via4, TopVia1
     - 6.63 (Via4) and more

TopMetal2 over the whole block belongs to the chip, for its grid and its
signals. Nothing of the chip may be drawn on Metal1 to TopMetal1 over the L.

Pins
----

All signal pins are 0.2 um wide and 0.72 um deep at the outline, and none
stands on the notch's edges. The abstract gives each pin its antenna figures
from the routed layout, so the chip's antenna repair sees the gates and wires
behind it. ``pins.csv`` in the set lists every pin. By port they lie as below
(handoff-05, from ``python3 scripts/handoff_pins.py --summary`` on the DEF).
The pins stand in the same windows and on the same edges and layers as in
release 1.0, but the pin placer placed them again for the new netlist: 161 of
the 273 pins moved along their edge, by 34 um at the median and 488 um at most
(``ahb_hprot[1]``). The chip must take the pin places from ``pins.csv`` or
the LEF of the release it integrates.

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
may take what the block leaves. Sign-off measures the block's drop with the
power of the workload run (103.7 mW at the typical corner) and every TopMetal1
pin held at the supply. The figures below are those of the release's whole
sign-off (release-1.1), which ``figures.rst`` of the set repeats.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop (release-1.1)
     - Left to the chip's grid
   * - ``VDD``
     - 0.149% (1.79 mV)
     - 1.85%
   * - ``VSS``
     - 0.132% (1.58 mV)
     - 1.79%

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
     - the first transfer after release is served as usual

Drain before a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset loses every frame in the engine and can cut a frame on either
stream. Before a core reset or a stop of ``core_clk``, software drains the
engine (release 1.2):

1. The senders on the ingress stream stop at a frame boundary. Clearing
   ``CTRL.enable`` is no substitute, because inside a frame it holds that
   frame open with ``ing_ready`` low and ingress idle stays 0.
2. Software reads LANE_STATUS until one read gives ingress idle (bit 16), the
   idle bit of every lane below LANES (bits 3:0) and egress idle (bit 17) all
   at 1.
3. The core reset is then applied, or ``core_clk`` stopped. No frame is lost
   and none is cut on either stream.

Releases 1.0 and 1.1 read egress idle as 0, and their lane idle bits end with
a frame's copy into the egress buffer, while up to 64 destination frames can
still be in the egress unit, so on those releases LANE_STATUS cannot show that
the egress unit is empty.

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

.. list-table:: Clock insertion delay in ns (handoff-05)
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean
     - ``core_clk`` registers
     - SRAMs ahead of the mean
     - ``hclk`` mean
     - ``hclk`` registers
   * - slow
     - 2.072
     - 1.879 to 2.200
     - 0.684 to 0.982
     - 0.856
     - 0.775 to 0.809
   * - typical
     - 1.346
     - 1.227 to 1.437
     - 0.418 to 0.614
     - 0.557
     - 0.510 to 0.534
   * - fast
     - 0.950
     - 0.859 to 1.010
     - 0.270 to 0.403
     - 0.394
     - 0.363 to 0.385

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
every port. In handoff-05 all 2,132 figures of ``func.sdc`` and 2,112 of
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

.. list-table:: View against the block (handoff-05)
   :header-rows: 1

   * - Corner
     - Figures compared, func and shift
     - Most pessimistic
     - Most optimistic
     - Worst clock to output, ``core_clk`` and ``hclk`` (func)
   * - slow
     - 517, 514
     - 0.068 ns
     - 0.0058 ns
     - 6.070 ns (``scan_out[3]``), 2.872 ns (``ahb_hrdata[12]``)
   * - typical
     - 517, 514
     - 0.019 ns
     - 0
     - 3.597 ns, 1.681 ns
   * - fast
     - 517, 514
     - 0.015 ns
     - 0
     - 2.354 ns, 1.098 ns

Each output's clock to output in the fast view is at least 54% below the slow
view's and 29% below the typical view's (``ahb_hrdata[7]`` the closest).

The pessimism comes from the scaled resistance, which also slows the slews at
the loads and so the cells after them.

Scan and modes
--------------

The block has 16 scan chains from ``scan_in[n]`` to ``scan_out[n]``. Chains 0
to 14 run on ``core_clk`` and hold 1,160 or 1,161 flops each, 199 of them
spare registers. Chain 15 runs on ``hclk`` and holds the 267 ``hclk`` flops and
8 spare registers. The SRAMs are not scanned, and their
contents are undefined after a scan test.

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

From release 1.1 the base layers carry 207 spare groups and a metal revision
field, so that a fix of a few gates can be made in the metal layers alone.
The plan (section Spare cells) gives the mix, the pitch and the reach.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Where
   * - spare groups on core_clk
     - 199
     - 160 um grid over the L, 115 um grid by the ingress receiver, the
       egress transmitter and the registers of the north strip
   * - spare groups on hclk
     - 8
     - those of the grid nearest to the hclk registers, five of them east of
       the routing table and in the north strip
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

ID reads 0x5347_0100 in release 1.0, 0x5347_0200 in release 1.1 and
0x5347_0201 in release 1.2. Its bits 7:0 are the metal revision, 0x00 in 1.0
and 1.1 and 0x01 in 1.2. Each bit's loads are wired to one of
its two ties, and the other tie's output is open. A metal-only change sets a
bit by moving its loads from one tie to the other, and makes a fix by wiring
the inputs of spare gates away from their group's ties, their outputs to the
logic, and a spare register's D and Q to the fix. The spare register is
already clocked, reset and scanned, so the change adds no clock or reset
wire. Every such cell's name starts with ``eco_``, and ``make spares-near``
lists the nearest groups to a point or an instance with their free cells. Every
register of the block lies within 240 um of a group of its own clock (219 um
on core_clk and 238 um on hclk at most).

The spare cells and their ties are part of the GDS and of the netlist. Their
outputs are open and their inputs tied, so they add only leakage and the
spare registers' clock load.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is a change of the metal layers alone on the base layers of
release 1.1 (Baize-SGW plan, section Release 1.2 change). It uses 53 spare
cells of 15 groups and moves revision bit 0 to its tie-high. A layer-by-layer
comparison of the two GDS (``scripts/gds_layers.py``, on the DEF ``7587122a``
and GDS ``45e3252a`` of 1.1 and the ECO layout of 1.2) finds the shapes and via
instances of these layers changed:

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
and in the free cells of the 15 used ones. ``make spares-near`` lists them on
the ECO layout with ``SPARES_DEF=build/egress_idle/final/baize_sgw.def``.

What the chip must keep
-----------------------

* The notch holds the hardware security module and nothing of the block.
* TopMetal2 over the block is the chip's. Nothing of the chip may be drawn on
  Metal1 to TopMetal1 over the L.
* ``VDD`` and ``VSS`` are joined from TopMetal2 onto the TopMetal1 straps, and
  the chip's grid drops at most what the block leaves of the 2%.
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

Release 1.3 is a respin of every layer that must drop into the chip built
around release 1.2 with no change at the chip's level. ``make handoff-dropin``
compares a new set (``DROPIN_NEW``, by default ``build/handoff``) with a base
set (``DROPIN_BASE``, by default ``build/handoff-1.2``), writes
``build/handoff-work/dropin/dropin.rst`` and prints one line for each item,
ending in ``drop-in: PASS`` or ``drop-in: FAIL``. It reads both sets as they
stand and never rebuilds either. A missing file or a figure that it can't read
fails the item. It passes only when every item below holds.

.. list-table::
   :header-rows: 1

   * - Item
     - Held to
   * - Outline and pins
     - DEF DIEAREA, the abstract's SIZE and OBS, and every signal and supply
       pin (name, direction, use, layer and rectangles) identical in the DEF
       and in the abstract
   * - Clock insertion delay
     - the mean register clock arrival of ``core_clk`` and ``hclk`` within
       50 ps of the base's at each corner
   * - Standalone SDC
     - each mode's SDC equal in content at every corner, command by command,
       with the reference registers of the port delays left out
   * - Antenna
     - no signal pin's gate or diffusion area smaller, and no partial metal,
       side or cut area larger on any layer
   * - Static IR drop
     - each rail's drop in ``figures.rst`` at or below the base's
   * - Liberty port timing
     - every port of each func view within the specification's port budgets,
       in both sets

We measure the clock arrival ourselves in the open timer, in one session for
each set and corner with only that corner's Liberty loaded, on the set's
netlist, extraction and func SDC. It is taken as sign-off takes it: the mean
over the register clock pins, midway between early and late arrival, with the
SDC's driving cell on the clock port. The base's figure must first reproduce
its ``figures.rst`` within 5 ps at every corner. On the release 1.2 set it
equals sign-off's own figures to 1 fs, although the netlist lacks the antenna
diodes that the extraction names. The SRAM clock pins' lead on the registers
is listed but not held to a limit.

The port timing is read from the views at zero clock and data transition and,
at the outputs, at the SDC's load. The report derives, from how the views are
written, the inequality that each setup, hold and clock to output must meet
against the budgets counted from the mean clock arrival, and lists every port
at every corner in ``liberty_ports.csv`` beside it.

An antenna figure or an IR drop that moves the wrong way passes only when it is
listed in a table of this section with the caption "Accepted drop-in
differences", so that these notes state it for the chip. Its columns are Item
(``antenna`` or ``IR drop``), Pin or rail, Figure, Base and New. An antenna
figure is named by its keyword, with the layer for metal and cut areas (for
example ``ANTENNAPARTIALMETALAREA Metal3``), and an IR drop by ``drop`` with
both shares in percent. Both values must equal those of the sets. No
difference is accepted at present, so the table is not given.

``make handoff-dropin-bad`` makes three copies of the new set, each with one
file changed, and sees the comparison fail on each for its own reason
(``tests/cases/checks.rst``). In development both sets are the release 1.2 set
(``DROPIN_NEW=build/handoff-1.2``), which passes against itself.
