pnr-07-respin: the layout of release 1.3
========================================

Release 1.3 builds new base layers from the RTL that takes in the egress idle
bit. The die, the macro places, the power grid and the supply pins come from
unchanged scripts. What changed in the flow, and why, is below, with the
figures against release 1.2. The final figures come from the whole sign-off
with ``--record`` on the main build at ``9d1cfb7`` (SIGNOFF PASS, 29 checks)
and the project's own checks, which all passed.

Pins
----

The pin placer is gone from the floorplan. ``scripts/pin_table.py`` wrote
``flow/pins.csv`` from release 1.2's routed DEF (``f8874f82``, whose pins are
release 1.1's): 271 signal pins with layer and rectangle. The floorplan places
each pin from its row (``place_pin``, fixed), and the floorplan check compares
every pin of the placed layout with the table::

    pass  pins as in the pin table 0 differ

On a copy of the placed layout with ``ing_valid`` moved 4.8 um north it
fails (``make check-floorplan-bad``)::

    FAIL  pins as in the pin table 1 differ {ing_valid {{Metal3 0 1625480 720 1625680}} for {Metal3 0 1620680 720 1620880}}

Spare reach
-----------

A spare gate now runs right after global placement, before the chains, the
reset trees and the clock tree, at 220 um on both clocks. Its first run
stopped the flow. The lines below are from a run of the same placement with
the register's place added to the messages::

    [INFO FLW-0962] core_clk: 190 spare groups, farthest register 315.8 um from one (u_route.held\[0\]$_DFF_PN0_ at 779.3, 1574.7).
    [INFO FLW-0962] hclk: 17 spare groups, farthest register 149.0 um from one (u_ahb.state\[0\]$_DFFE_PN0P_ at 1115.3, 2063.3).
    [WARNING FLW-0963] Spare gate at 220 um: core_clk register u_route.held\[0\]$_DFF_PN0_ at 779.3, 1574.7 315.8 um from a core_clk spare group.

The register stood in the partly blocked gap between ingress buffer 1 and the
routing table, which took no groups. With the hclk registers held in the
north strip, placement had put more logic into the gap. The gap now takes
groups, 9 of them, and its blockage is cut into 20 pieces around them,
because the detailed placer refuses fixed cells under any blockage (its
first run failed on the 81 cells of those groups). The gate then passed::

    [INFO FLW-0962] core_clk: 197 spare groups, farthest register 197.4 um from one, u_route_table.capture\[63\]$_DFF_P_ (1041.1, 2039.1).
    [INFO FLW-0962] hclk: 18 spare groups, farthest register 150.7 um from one, u_ahb.address\[13\]$_DFFE_PP_ (653.2, 2094.1).

The message numbers were renumbered later (FLW 976 to 979) because they
repeated others. ``make spare-gate-bad`` moves ``u_ahb.address[0]`` 1 mm south
on the placed layout, and the gate stops there (966.3 um from an hclk group
and outside the hclk region).

Clock latency
-------------

The chip balances its tree against release 1.2's mean latency. Without a
root buffer, sign-off's clocks group read:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Release 1.2
     - Release 1.3, no root buffer
     - buf_8 at the tree's root
     - buf_8 beside the port
     - buf_8 beside the port, inv_16 first
   * - core_clk slow
     - 2.072
     - 2.065
     - 2.062
     - 2.075
     - 2.062
   * - core_clk typical
     - 1.346
     - 1.341
     - 1.339
     - 1.346
     - 1.337
   * - core_clk fast
     - 0.950
     - 0.939
     - 0.937
     - 0.942
     - 0.935
   * - hclk slow
     - 0.856
     - 0.813
     - 0.931
     - 0.901
     - 0.899
   * - hclk typical
     - 0.557
     - 0.505
     - 0.583
     - 0.565
     - 0.566
   * - hclk fast
     - 0.394
     - 0.333
     - 0.391
     - 0.380
     - 0.381

All figures are ns, sign-off's mean arrival at the driven clock port. The
hclk registers now stand beside the AHB pins instead of up to 1.3 mm away,
so hclk came out 43 to 61 ps early, more so at the fast corner, where wire
counts for more. A buffer adds about half as much delay at the fast corner as
at the slow one, so no single cell makes up the same amount at every corner.
We compared the kit buffers in the open timer on sign-off's extraction by
swapping the cell, and built trial layouts with ``sg13g2_buf_4``, ``_8`` and
``_16`` beside the port (+83, +45 and +68 ps at the slow corner). The buffer
beside the port drives the long wire to the tree's root in place of the
chip's driver, which costs less than the same buffer at the root. The open
timer then showed that an ``sg13g2_inv_16`` as the tree's first inverter
takes 9 ps off the slow corner and adds 4 ps at the fast one. The release
layout has both, and the last column is its record run: hclk +43, +9 and
-13 ps, core_clk -10, -9 and -15 ps. The flow's own estimate at the slow
corner read up to 59 ps less than sign-off's for hclk, so the pick rests on
sign-off's extraction, not on the flow's.

Timing, drop and routing
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, slow corner
     - +0.277 ns
     - +0.053 ns
   * - hold slack, fast corner
     - +0.044 ns
     - +0.060 ns
   * - ECO stage on sign-off's extraction
     - 2 buffers, 1 resized cell (1.1)
     - 311 hold buffers for one endpoint at -1 ps
   * - static IR drop, VDD and VSS
     - 0.149%, 0.132%
     - 0.519%, 0.471%
   * - global routing over the reserve
     - 3 tracks on 3 edges
     - 3 tracks on 3 edges
   * - routed wire
     - 7.784 m
     - 7.760 m
   * - synthesized cells (sign-off's count)
     - 86,175 (patched RTL)
     - 86,002
   * - farthest register from a spare group, core_clk and hclk
     - 219 um, 238 um
     - 186.8 um, 157.2 um (flow gate)

Before the ECO stage, which is the layout that CI builds, sign-off read hold +0.0002 ns
(DEF ``4eae8a02``). The flow gate reads that layout with the flow's own extraction and found
-0.001 ns at one endpoint at the fast corner, which failed the first CI dry run of the
landing. The miss is listed in signoff/pending under ``flow_gate_hold`` with its figure, and
the gate still fails below it.

The worst setup paths are descriptor bank 2's reads into its capture flops::

    0.0533 u_descriptor_bank_2.u_macro -> u_descriptor_bank_2.capture[43]$_DFF_P_
    0.0561 u_descriptor_bank_2.u_macro -> u_descriptor_bank_2.capture[31]$_DFF_P_

The SRAM branch picker found no tree net early enough within reach with a
load to spare, and this SRAM's clock arrives 0.37 ns ahead of the register
leaves by the placement's estimate, against the aim of 0.8 ns (0.59 to 0.97 ns
at the other SRAMs).

The worst drop and the routing overflow sit in one place, the top rows of
the channel between the routing table and image bank 3 (y 2052 to 2060 um),
just under the hclk region::

    drop/VDD  0.51892 % (at most 2), 6.23 mV at clkbuf_leaf_37_hclk (1236.94, 2055.9)
    drop/VSS  0.47117 % (at most 2), 5.65 mV at _136797_ (1063.09, 2052.29)
    bbox = (1195.2000, 2052.0000) - (1202.4000, 2059.2000)   capacity:20 usage:21
    bbox = (1231.2000, 2052.0000) - (1238.4000, 2059.2000)   capacity:20 usage:21

The 244 cells more than 3 mV down on VDD all lie in that row band, from x 1034
to 1565 um: hclk leaf buffers, ``scan_en`` tree buffers and repair buffers of
the registers above, which legalization pushed out of the full strip, and the
AHB data and crossing wires that leave the strip there. We did not try a
change for it in this release. The overflow row stays in signoff/pending
with the new place, and the integration notes state the new drop for the
chip.
