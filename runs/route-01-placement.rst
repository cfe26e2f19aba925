route-01-placement: timed placement, shared tie cells and the reset tree
=========================================================================

The synthesized netlist of 10:02 (85,653 cells, 16,968 flops) was placed three ways against
the flow of pnr-06. All figures are at the slow corner with ideal clocks.

Timing-driven placement is now on. The chains are stitched by our own script after global
placement, so the scan insertion of the flow, which is why such flows run untimed, is not in
the way.

Tie cells are shared. Synthesis leaves one tie cell of each value, and the placer buffers both
for fanout. After global placement our script takes those buffers and inverters out, splits the
18,739 tied pins by place into groups of at most 8 (the kit's fanout limit) and puts one tie
cell at the centre of each group. The cells and nets are kept from later repairs, which would
otherwise give every flop its own tie cell again (2,452 added in the first try). The outline is
sized with the shared count, and the floorplan check counts the tie cells that are placed.

The synchronized core reset reached its 939 flops through long chains of buffers, which
made the recovery path 7.49 ns long (37 cells between the synchronizer and the pin)::

    u_core_reset_sync.stage2$_DFF_P_/Q ... 35 x load_slew/rebuffer ...
    u_dispatch.above[0]$_DFFE_PP0P_/RESET_B   7.485 arrival, 7.225 required, -0.260

The script now builds a tree for it the same way, groups of 8 split by place and a buffer at
each centre, four levels deep. The 24 loads behind an odd count of inverters (logic that reads
the reset inverted) get a tree of their own under one inverter.

.. list-table::
   :header-rows: 1

   * - Flow
     - WNS (ns)
     - TNS (ns)
     - worst recovery (ns)
     - tie cells placed
   * - pnr-06, untimed placement
     - -1.735
     - -99.9
     - -0.260
     - about 5,040 (of 18,755 made, 13,715 merged by repair)
   * - timed placement, shared ties, reset tree
     - -0.242
     - -123.3
     - +0.910
     - 2,343

The worst paths are now the SRAM read paths into the capture flops (-0.24 ns,
``u_egress_buffer_0.capture[57]``), which the early SRAM clock is meant to cover. TNS is worse
because more endpoints miss by a little, but none by more than 0.25 ns. The worst hold slack
is -0.68 ns, all of it at SRAM inputs, again before the early SRAM clock.

Not checked at this stage: routing and the final area.
