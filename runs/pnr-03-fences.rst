pnr-03-fences: capture and lane fences
======================================

The placements below start from one frozen synthesized netlist, placed four ways. All
figures are slow-corner setup at ideal clocks, before the clock tree.

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS (ns)
     - TNS (ns)
     - Lane spread, x 10 to 90% (mm)
   * - no fences
     - -2.08
     - -146.0
     - up to 2.1
   * - capture flops fenced at the SRAM pins
     - -1.80
     - -104.4
     - up to 2.1
   * - capture and lane fences
     - -12.70
     - -1250.8
     - 0.3 to 0.5
   * - capture fences, timing-driven placement
     - -0.77
     - -132.6
     - up to 2.2

The capture fences took every SRAM read path out of the worst endpoints, so we keep them.
Each SRAM's capture flops are found by query (the flops whose data input is an SRAM output)
and held in a strip 30 um deep along its pin edge. The two strips of a column pair share its
channel.

The lane fences held each lane above its descriptor banks, with the logic that only that
lane's registers drive or are driven by. That kept the lanes compact, but the paths between
a lane and the shared crossbar and image banks then crossed up to 1.5 mm, and repair left
slews of 2 ns on them (``lanes[2].u_lane.credit[1]`` at -12.7 ns). We dropped the lane
fences. Lanes stay roughly in order from west to east without them, but lane 3 spreads
from x 1.1 to 3.2 mm.

Timing-driven placement was 1 ns better. The flow keeps it off, as placement with scan
flops on this kit is known to run with it off, and the choice stays open for the next
stages.
