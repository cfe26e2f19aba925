route-07-overflow: global routing overflow in the west leg
==========================================================

Global routing of the frozen layout ended 4 tracks over the reserve on four gcell edges,
each with free tracks left, and detailed routing closed clean. The congestion report and
a picture of each spot show two kinds of overflowing edge:

* Edges at the bottom corners of the west leg's columns (x 1.57 mm, y 1.27 mm at image
  bank 2; x 0.25 mm at ingress buffer 0; later x 1.72 mm, y 0.97 mm at image bank 0). A
  gcell there is almost covered by the SRAM and keeps 2 to 4 tracks, and one net more than
  that runs along the macro's edge::

      comment: capacity:2 usage:3 congestion:1
      bbox = (1569.6000, 1267.2000) - (1576.8000, 1274.4000)

* Edges across the gap between ingress buffer 1 and the routing table, which faces no
  pins, 30 to 70 um above the column ends. That gap is filled with lane payload, dispatcher
  and repair cells, and it carries the wires between the north strip and the rest of the
  block past a TopMetal1 strap whose via stacks block Metal2 to Metal4. Every edge across
  it was full, and one or two tracks over.

Attempts
--------

Each was judged at global routing by the edges over the reserve at the first
route, after each repair's incremental route, and (from d on) at a full global route of
the repaired netlist before detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - first route
     - after design, timing, power repair
     - full route
   * - frozen (11e1e7f)
     - none
     - 4
     - 8, 4, 4
     -
   * - a
     - image channel 136 um for 112, mouths 15 um past the channel edges
     - 0
     - 6, 4, 2
     -
   * - b
     - a, and the pinless gap filled to at most 50%
     - 4
     - 10, 4, 4
     -
   * - c
     - a, and the trunk nets held to Metal4 and Metal5 (route-06)
     - 7
     - 11, 12, 10
     -
   * - d
     - c, the routing table 25 um further east, and a full global route after the repairs
     - 1
     - 3, 5, 4
     - 5
   * - f
     - d, and the pinless gap filled to at most 60%
     - 3
     - 3, 2, 2
     - 1
   * - g
     - f with the routing table in its old place
     - 4
     - 8, 8, 8
     - 4
   * - h
     - f, and every SRAM's west edge on the 7.2 um gcell grid
     - 3
     - 4, 4, 1
     - 4
   * - i
     - h, placement seed 2
     - 10
     - 13, 11, 11
     - 9
   * - j
     - f, placement seed 2
     - 15
     - 20, 15, 15
     - 18
   * - final (3e5b019)
     - f, committed
     - 2
     - 2, 2, 2
     - 1
   * - final, seed 2
     - f, committed, placement seed 2
     - 14
     - 16, 18, 14
     - 15
   * - k1
     - committed, placement density 0.58 for 0.68, seed 2
     - 0
     - 1, 0, 0
     - 1
   * - k2
     - committed, placement density 0.52, seed 2
     - 1
     - 3, 1, 1
     - 1
   * - k3
     - committed, placement density 0.58, seed 1
     - 5
     - 5, 4, 4
     - 6

Run d ran again at 4 threads for 8 and gave the same DEF, so a second placement needs a
new seed. Runs a to j were trials in their own folders on the frozen netlist. Runs k1 to k3,
after the release, spread the cells with a lower placement density: seed 2 fell from 15
edges to 1, but seed 1 rose from 1 to 6, so the density was left at 0.68. Runs m1 and m2
gave the full global route 100 iterations for 30: the router stopped of its own accord at
iteration 19 with 1 edge (seed 1) and at 26 with 15 (seed 2), as before.

Result
------

We keep f: the wider image channel, the wider mouths, the thinner pinless gap with the
routing table moved east, and the full global route after the repairs. The final layout
ends one track over on one edge, at image bank 0's west corner::

    comment: capacity:4 usage:5 congestion:1
    bbox = (1720.8000, 972.0000) - (1728.0000, 979.2000) on Layer -

Zero overflow was not reached on two placements. Changes of four kinds were
tried (the demand at the column ends, the routing of the repairs, the capacity of the
pinless gap, and the gcell grid at the SRAM edges), and the other seed gave 9 to 18 edges,
15 on the committed flow, most of them at the inside corner under image bank 0's west end.
The west leg's vertical traffic between the north strip and the strip fills its four
gaps close to the reserve, so the placement's noise decides where an edge goes one track
over. Every overflowing edge has free tracks and detailed routing closes with no
violation. The item stays open in signoff/pending as route_overflow.

Unchecked
---------

* The placement seed was varied once. Thread count does not change the placement.
* The reserve itself (0.3 on Metal2 and Metal3, 0.15 above) was not changed.
