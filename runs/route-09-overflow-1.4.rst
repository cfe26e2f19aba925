route-09-overflow-1.4: global routing overflow of the release 1.4 layout
=========================================================================

Release 1.4 holds the global routing overflow to release 1.3's, three tracks
over the reserve on three gcell edges. The layout of ``b0a5a52`` (root chain at
the strongest sizes, pnr-09-root-chain), whose latency, slack and clocks pass,
ends over that:

=============================  ===========================  ===========================
Global route                   Release 1.3 (``9d1cfb7``)    Release 1.4 (``b0a5a52``)
=============================  ===========================  ===========================
first route after the tree     3 tracks on 3 edges          4 tracks on 4 edges
full route before detailed     2 tracks on 2 edges          7 tracks on 7 edges
=============================  ===========================  ===========================

Figures are the router's last overflow line (tracks over the reserve on gcell
edges) in the logs of the global route stage and of the route stage. Detailed routing of the release 1.4 layout is
clean (sign-off's routing check: 0 violations, 0 opens, 0 shorts).

Where
-----

Every edge is one track over. The full route's edges (``congestion_final.rpt``)
lie in two places:

* Three to four edges at x 1.591 to 1.598 mm, y 0.80 to 0.85 mm, in the lanes'
  extract logic. The gcell column holds a TopMetal1 VDD strap (x 1.597 to
  1.601 mm) whose via stacks land on every Metal1 rail through Metal2 to
  Metal4, so wires that cross the column find fewer tracks. This is the
  mechanism that release 1.3 met beside the routing table
  (runs/route-07-overflow.rst).
* Three to four edges at y 1.27 to 1.29 mm, x 1.48 to 1.55 mm, at the foot of
  image bank 2's column, where its pins' wires leave the column.

The placement's cell density in the first box is 0.59 and in the second 0.21
(macro halo and mouth included), from the placed database.

Attempts
--------

Each was built on its own copy of the repository and build folder on 8
threads, from the same netlist.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - First route
     - Full route
     - core_clk, flow estimate
   * - none
     - ``b0a5a52``
     - 4 on 4
     - 7 on 7
     - 2.114 ns
   * - 1
     - full route with 100 iterations for 30
     - 4 on 4
     - 7 on 7
     - 2.114 ns
   * - 2
     - placement density at most 45% in (1540, 780) to (1640, 900) um and
       15% in (1430, 1240) to (1570, 1320) um, from the floorplan on
       (``CONGESTION_SPOTS``)
     - 4 on 4
     - 2 on 2
     - 2.171 ns
   * - 3
     - the cells in the same boxes padded by one site on each side before
       the tree stage's last legalization (``CONGESTION_PADDING``)
     - 7 on 7
     - 5 on 5
     - 2.114 ns

Attempt 1 repeats release 1.3's finding: the router stops of its own accord
(here after 26 iterations) with the same edges. Attempt 2 met the overflow, but
the new placement gave the tree builder a tree one level deeper on most paths
(mean depth 12.1 levels against 11.3), and core_clk came out 57 ps later by
the flow's estimate, 99 ps over release 1.2's 2.072 ns, where sign-off read
within 12 ps of the estimate on the release 1.4 layout: outside the chip's
50 ps. The root chain was already at the strongest sizes there, and swapping
the leaf drivers to larger cells (-7 to -12 ps) or taking inverter pairs out
of the root chain (+7 to +100 ps) gave nothing back, so no lever for a late
tree was found. A tree built with the builder told to leave the data paths out (tools/README.rst)
came out later still, 2.355 and 2.844 ns on the two placements.
Attempt 3 kept the tree but moved the overflow along the strap's column.

The code of attempts 2 and 3 is in ``924c918`` and was taken out again in
``39e37ff``. The release 1.4 layout is that of ``b0a5a52``'s flow, and the
item stays open in signoff/pending as route_overflow with these figures.
