route-05-signoff: the routed flow at sign-off timing, and the ECO
==================================================================

The flow with the reserve and mouths of route-04 ran on two netlists, in its own folder on
eight threads. The same inputs give the same DEF from run to run, so the ECO below can name the
sign-off run that it repairs.

* The netlist of 11:20 (85,845 cells, 16,943 flops) passed sign-off's slack, electrical and
  clocks groups as routed (setup +0.238 ns, hold +0.047 ns). The ECO then changed nothing.
* The netlist of 11:59 (86,095 cells, 17,479 flops, with the lane copies of the RTL) is the
  one now in the flow, and the rest of this record is about it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - floorplan and grid
     - 8
     - L of 3.544 x 2.366 mm at 61.9%, 2,406 tie cells for 19,240 tied pins
   * - placement
     - 27
     - WNS -0.330 ns, TNS -127.7 ns, hold -0.575 ns, ideal clocks
   * - clock tree, SRAM branches, repair
     - 29
     - WNS +0.209 ns, hold +0.038 ns, 974 trunk nets
   * - global routing, repair, antennas
     - 12
     - 4 tracks over on 4 edges, at the south ends of the column gaps
   * - detailed routing and fill
     - 11
     - no violation; 202 antenna faults cured on the way
   * - final report, GDS merge
     - 21
     - WNS +0.42 ns by the flow's extraction
   * - ECO on the sign-off extraction
     - 33
     - 562 cells added or resized, 930 nets routed again, no violation

The register leaves sit at 2.246 ns at the slow corner. The SRAM branches came out 0.66 to
0.83 ns ahead (aim 0.8), the least at descriptor bank 1. On the netlist of 11:20 the routing
table and descriptor bank 3 had stayed at 0.54 and 0.58 ns, because near them no tree net with
a load to spare arrived early enough within 1 mm. A trial with a small tree of the SRAMs' own,
built by the tree builder and hung from the root, arrived within 30 ps at every SRAM but only
0.47 to 0.58 ns ahead, because the far SRAMs lie 4.5 mm from the clock port. Picking the
branch by a fitted delay and padding early pins with buffers did no better at the south edge
(0.50 to 0.56 ns), so the flow keeps the simple pick.

Sign-off timing (``--only slack,electrical,clocks``) of the routed layout failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 11 ports meet logic with no buffer or pad between:
            ahb_haddr[10], ahb_haddr[13], ahb_haddr[4], ahb_haddr[5], ahb_haddr[6] and 6 more
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed

Every AHB input now goes straight to a register, and setup repair took the buffers of these
11 inputs out as buffers that did not pay. The ECO stage reads sign-off's extraction of this
same layout (it checks the DEF's hash in the sign-off report), repairs what misses there,
puts a buffer back at each port that meets a logic cell, and routes the changed nets again.
Antenna diodes on a port net are not counted as logic. The session times both corners at once
with the slow corner's late derate and the fast one's early derate, so it saw one hold miss
(-0.011 ns) that sign-off did not, and its hold repair added 551 buffers around it.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - routed
     - after the ECO
   * - setup slack, slow corner
     - +0.482 ns
     - +0.481 ns
   * - hold slack, fast corner
     - +0.015 ns
     - +0.067 ns
   * - hold slack, slow corner
     - +0.183 ns
     - +0.233 ns
   * - clock latency, core_clk, slow corner
     - 2.215 ns
     - 2.215 ns
   * - clock skew, port skew
     - 0.254 ns, 0.094 ns
     - 0.254 ns, 0.094 ns
   * - clock pin slew, typical corner
     - 124 ps
     - 124 ps
   * - electrical
     - 18 of 19
     - 19 of 19
   * - cells besides fill, design area
     - 105,948, 3.956 mm2
     - 106,510, 3.960 mm2

Given the sign-off run of the 11:20 layout instead, the ECO stage stopped before any change,
since that run had read another DEF. The floorplan check passed all 21 items on this placement,
among them 17,479 flops in the chains and 2,406 tie cells of 1 to 8 loads each.

On the first layout of route-03 the same stage had found 69 hold misses in its session, where
sign-off found 8, added 654 hold buffers and routed clean. That layout was not timed again,
because later layouts no longer missed hold.

Global routing still ends 1 to 4 tracks over the reserve, on single gcell edges at the ends of
the columns, with free tracks on every one (``doc/congestion.png``, made with ``doc/layout.png``
by ``make pictures``). Not run here: the rest of sign-off (DRC, LVS,
antennas by the kit's deck, power and IR drop).
