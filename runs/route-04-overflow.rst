route-04-overflow: global routing against the reserve
=====================================================

The layouts of route-03 routed clean in detail, but global routing ended over its adjusted
capacity. Each change was judged at global routing on the netlist of 10:52, after the tree and
after the repairs that follow the first route. Overflow is counted in tracks over the reserve;
every overflowing edge still had free tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - overflow (tracks)
     - where
   * - r02
     - reserve 0.65 Metal2, 0.5 Metal3, 0.15 above
     - 218 (159 on Metal2)
     - south mouth of the image pair's channel, inside corner
   * - r03
     - Metal2 reserve 0.5
     - 108
     - image channel mouth (67)
   * - r04
     - and a placement density of 0.60 for 0.68
     - 118
     - image channel mouth (74)
   * - r05
     - Metal2 0.5, image channel 112 um for 88
     - 91 (62 on Metal3)
     - west end of image banks 0 and 1
   * - r05, again
     - and Metal3 0.4, then 0.3
     - 54, then 12
     - west end of image banks 0 and 1
   * - r07
     - image channel 112 um, no rail vias on the column straps
     - 90
     - west end of image banks 0 and 1
   * - r06
     - image channel 112 um, placement sees the routing reserve
     - 109
     - west end of image banks 0 and 1
   * - r09
     - netlist of 11:20, Metal2 0.4 and Metal3 0.3
     - 25
     - south ends of the gaps between the west leg's columns
   * - r11
     - Metal2 0.3, every gap between the columns with a mouth
     - 2
     - image channel mouth
   * - r14
     - mouths 30 um deep for 20
     - 1
     - between the routing table and image bank 3

The image pair's channel carries both banks' read data, write data and addresses out through
its south end, about 300 wires across 88 um, against about 240 tracks that the reserve leaves
on Metal2 and Metal4. At 112 um its mouth no longer overflowed. Below the image banks 0 and 1
the crossbar sits in a band about 0.1 mm high along their pin edge, and all the bank traffic
crosses the line of their west end there on Metal3 and Metal5. Neither a lower placement
density nor a placement that saw the routing reserve spread that band. The rail vias under
the column straps, which run through the strip at a third of the core pitch, were also
suspected, but a trial without them changed nothing, and the grid keeps them.

The reserve is now 0.3 on Metal2 and Metal3 and 0.15 above, with a mouth at the south end of
every gap between the west leg's columns and the image channel 112 um wide. Detailed routing
still closes in a few passes. Placement moves the last tracks of overflow from run to run, so
a few tracks may remain on a new netlist.
