pnr-05-mouths: global routing at the channel mouths
===================================================

Global routing ran on the placement of pnr-03 (capture fences) to find where the
floorplan itself crowds wires. Overflow here is against the capacity after the flow's
layer adjustment of 0.3; every overflowing edge still had free tracks.

The worst spot was the southwest corner, at x 0.20 to 0.23 mm and y 0.20 to 0.23 mm, with
157 of the 865 overflowing tracks. The egress logic sits in the corner pocket under the
egress pair. The descriptor row blocks Metal1 to Metal4 to the south and the pair blocks them
to the north, so the pocket reached the rest of the block only through a 28 um gap.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - overflow (tracks)
     - in the southwest corner
   * - as planned, egress pair at y 0.23 mm
     - 865
     - 157
   * - soft blockages at the channel mouths
     - 1042
     - 114
   * - mouths, and the egress pair a channel (88 um) above the descriptor row
     - 845
     - 0

We keep both changes. The egress pair now starts at y 0.29 mm and ends at y 1.08 mm,
still below the west leg. The remaining overflow lies in the middle of the strip, where the
crossbar meets the lanes, and is left to the routing stage.

The placements differ from run to run by up to 0.4 ns of WNS, so the timing of these
variants says little.
