eco-01-spares: spare groups and the metal revision field in the base layers
=============================================================================

The review of release 1.0 found no provision for a late change: no spare cells, and an ID
register that synthesis folded into the AHB read logic. Release 1.1 adds a metal revision
field behind ``sgw_metal_revision`` and 207 spare groups placed by ``flow/spares.tcl`` after
the rows are cut and before any placement. The plan, section Spare cells, gives the mix,
the pitch and the reach of 240 um.

What the flow had to learn
--------------------------

* Synthesis without the keep dropped the eight unloaded tie-highs of the revision field,
  and the layout flow's dead-logic removal, run on the synthesized database without the
  keep, deleted them too (16 revision cells before, 8 after). Both now keep them by query.
* The repairs leave a net unbuffered when a load on it is ``dont_touch``. With the spare
  registers on them, ``scan_en`` and ``ahb_hresetn`` (17,982 and 25 loads) were left so
  at placement. Both now get a buffer tree of their own after global placement, like the
  core reset's, behind their port buffers. A first version built the tree before the port
  buffers were placed, and the port buffer then joined a tree net, which the router's
  repair refused as a net with two drivers.
* On the first routed layout the revision ties had been left to global placement, which
  put the unloaded tie-highs at the east end of the south strip and the loaded tie-lows
  near their loads, up to 2.5 mm apart, so a change of one bit would have been a long
  wire. The two ties of each bit are now fixed side by side in the AHB zone before
  placement, and the flow gate holds each pair within 5 um.
* One spare register's scan output was on an inverter pair that repair put on the chain.
  The flow gate follows buffers, inverters and delay cells from Q and asks for scan inputs
  at even parity.
* The first rule gave hclk to the 11 groups in the north strip over the AHB pins, because
  the plan puts the AHB slave there. Placement puts most hclk registers east of the routing
  table instead, and they were a median 621 um (at most 2,036 um) from an hclk group.
  Every group now starts on core_clk, and after global placement the group nearest to each
  hclk register moves to hclk, as long as every core_clk register keeps a core_clk group
  within 220 um (``flow/spare_domains.tcl``). On the layout of ``c657a33`` 8 groups are on
  hclk, every hclk register lies within 238 um of one, and every core_clk register within
  219 um of a core_clk group. A simulation of the rule on the earlier layout gave 11 to 13
  groups and the same bounds.

Cost at placement and global route
----------------------------------

Release 1.0 is the layout of ``1a65f11`` (release-1.0). Release 1.1 is ``make final`` of
``ee73cbf`` before its ECO. Utilization is counted over the L of 6.163 mm2 by the
utilization check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - synthesized cells
     - 86,082
     - 86,122
   * - placed logic cells
     - 103,413
     - 102,399
   * - logic cell area
     - 1.967 mm2 (31.9%)
     - 1.978 mm2 (32.1%)
   * - spare cells
     - none
     - 1,863 of 0.030 mm2 (0.49%)
   * - utilization as placed, with SRAMs
     - 63.6%
     - 64.3%
   * - setup slack at placement, ideal clocks
     - -0.267 ns
     - -0.313 ns
   * - hold slack at placement, ideal clocks
     - -0.621 ns
     - -0.600 ns
   * - global routing after repair
     - 2 tracks on 2 edges, 10.13 m
     - 3 tracks on 3 edges, 10.06 m
   * - full global route before detailed routing
     - 1 track on 1 edge
     - 3 tracks on 3 edges
   * - routed wire length
     - 7.87 m
     - 7.78 m
   * - setup slack after routing, flow's extraction
     - +0.25 ns
     - +0.42 ns

The count of logic cells fell by 1,014. The trees of ``scan_en`` and ``ahb_hresetn`` (2,574
cells) replace buffers that the repairs built in release 1.0, and the difference was not
broken down further. The overflow stays open in signoff/pending at its new figure: every edge over
the reserve has free tracks and detailed routing closes with no violation.

On the layout of ``ee73cbf`` every register lay within 167 um of a group of any clock
(``u_ingress.write_data_q[50]`` the farthest), against 240 um. The flow gate now measures it
per clock, as above. ``make spares-near`` lists the nearest groups of any point with their
free cells.

Logic checks on the first routed layout
---------------------------------------

``signoff run --only equiv,rtl,structure,gatesim,crossings,constrained,electrical`` ran on
the first routed layout with spare cells (``make final`` of ``37f2b26``, out folder
``build/signoff/screen-11``)::

    PASS  structure    7 of 7 items passed, 39 s
    PASS  crossings    8 of 8 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  gatesim      18 of 18 items passed, 288 s
    PASS  rtl          6 of 6 items passed, 296 s
    PASS  constrained  19 of 19 items passed, 323 s

Every item and note was read for the spare and revision cells:

* ``equiv`` and ``rtl`` proved 17,479 of 17,479 registers, the design's own. The 207 spare
  registers, which feed only scan inputs and are compared with ``scan_en`` at 0, are in no
  compared cone and gave no finding. Nothing is listed for them.
* ``structure`` found no unlisted constant output, unread input or undriven pin, so the
  open outputs of the spare gates and of the unloaded revision ties gave no finding.
* ``constrained`` found every register clocked and no end point unconstrained. The spare
  registers' reset and scan inputs are timed (its audit lists them).
* ``electrical`` found no pin over its limits, with the spare registers on the clock, reset
  and scan enable trees.
* ``gatesim`` passed all nine runs on the routed netlist, including the ID reads of the ahb
  and resets runs.

No item needed an entry, and no ``tool:`` row was opened. The review's open questions are
answered: the checks take registers that only the layout has without a finding, synthesis
folds an unloaded instantiated tie unless it is kept, and dead-logic removal honours
``dont_touch``.

Bad inputs
----------

``make flow-gate-bad`` fails the gate's spare part on a copy with ``eco_spare_000_nand2_0``
moved by one site, on one with it mirrored, on one with bit 0's tie-high moved 20 um away
from its pair, and on one with every spare register's clock on core_clk (no hclk register
has an hclk group). ``make utilization-bad`` fails on a die one pair of sites wider
(tests/cases/checks.rst).
