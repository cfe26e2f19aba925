pnr-20-latency: both clocks on their figures, and the net that the SRAM branches share
======================================================================================

Attempt 3 (pnr-19-drop) ended with core_clk 145 ps early at the slow corner,
hclk 47 ps early at the fast corner, and one builder's net over the clock slew
limit. The layouts below were built from the same netlist and floorplan. Each
ran the flow and sign-off's timing run (``--only slack,electrical,clocks``),
the ECO stage and, where the record says so, the whole sign-off.

Offsets measured again (attempt 4)
----------------------------------

The tree stage repeats attempt 3's tree up to the root delay, so sign-off's
offsets over the estimate were read off attempt 3 at the root delay that it
had chosen: core_clk 0.239, 0.145 and 0.114 ns (0.368, 0.226 and 0.164 before)
and hclk 0.028, -0.003 and -0.007 ns (0.069, 0.022 and 0.009 before). The root
delay then took one ``sg13g2_buf_1`` and a 60 um detour on each clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Aim by the estimate
     - Sign-off
     - Against the figures
   * - core_clk
     - +34, +22, +7 ps
     - 2.388, 1.550, 1.084 ns
     - +8, +3, -8 ps
   * - hclk
     - +31, -16, -38 ps
     - 0.841, 0.517, 0.345 ns
     - -15, -40, -49 ps

core_clk landed 26 ps nearer its figure than the aim at the slow corner. hclk
came out 46 ps under the aim at the slow corner. Against attempt 3's 900 um
wire, its setting of one delay cell read 11 ps earlier by sign-off where the
estimate had it 29 ps later, so the offsets taken on the wire do not hold for
a cell. Its whole sign-off was stopped, since the tree, the drop and the clock
slew are attempt 3's.

hclk's root delay is now a wire alone, out to 1200 um (attempt 6, below).

The net that the SRAM branches share (attempts 5, 7, 9 and 10)
--------------------------------------------------------------

``clknet_4_0_0_core_clk`` runs 3.7 mm from ``clkbuf_4_0_0_core_clk`` at
(1440, 854) um to four level-5 buffers as far apart as x 238 um and
x 2872 um. In attempt 3 it also carries the branches of image bank 1,
descriptor bank 3 and both egress buffers, and reads 0.454 ns at its east end.
Its eight loads also stop the clock rail step from splitting
``clkbuf_5_0_0_core_clk``, the VDD peak of attempt 3.

Attempt 5 (``f0036a9``) left out of the SRAM branches every tree net over
0.20 ns of slew at slow by the estimate (16 nets). The four branches moved one
level down (0.48 to 0.59 ns ahead), and the clock rail step used the free loads
to split ``clkbuf_5_0_0_core_clk`` and ``clkbuf_5_2_0_core_clk`` in three
``sg13g2_buf_8`` each. The whole sign-off ended in SIGNOFF FAIL::

    fail setup/func/slow_1p08V_125C: -0.01308 ns (at least 0), u_descriptor_bank_0.u_macro/A_DOUT[18] to u_descriptor_bank_0.capture[18]$_DFF_P_/D; 6 of 39348 endpoints miss
    fail slew/func/slow_1p08V_125C: 7 pins over; worst load_slew41821/A 1.23 ns (at most 0.9)
    fail ir_drop_pct: 0.15592 (at most 0.132)

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 3
     - Attempt 5
   * - clock slew, worst tree pin at slow
     - 0.454 ns
     - 0.409 ns
   * - static drop, VDD and VSS
     - 0.194%, 0.115%
     - 0.156%, 0.145%
   * - setup at slow
     - +0.074 ns
     - -0.013 ns
   * - power in the window
     - 134.25 mW
     - 134.39 mW
   * - core_clk against the figures
     - -145, -78, -54 ps
     - -13, -11, -19 ps
   * - hclk against the figures
     - -4, -32, -47 ps
     - -16, -41, -50 ps

The slew and the drop improved together. The VDD peak moved to a capture
register of egress buffer 1 beside the split parts of ``clkbuf_5_0_0_core_clk``
(1.871 mV), and the VSS peak to a cell beside ``clkbuf_4_0_0_core_clk``
(1.746 mV).

The worst setup path, in every layout since attempt 3, runs from descriptor
bank 0's read data into its capture registers. Its clock pin lies at
(609, 203) um, where no tree net earlier than level 5 comes within the
branches' reach of 1000 um, so its branch arrives 0.462 ns ahead in every
attempt. The splits moved both ends of the path: the launch now runs through a
part of ``clkbuf_5_2_0_core_clk`` (+34 ps with its branch) and the capture
through a part of ``clkbuf_5_0_0_core_clk`` (-31 ps), and the common path
credit gained 26 ps. The ECO stage found no change that mends it: the path is
the SRAM's 7.2 ns read, a buffer that the SRAM output's capacitance limit
needs, and the scan flop's 0.31 ns setup. The electrical misses are data pins
behind buffers that the ECO stage added on the flow's own estimate.

Attempts 7, 9 and 10 ran the tree stage only. They count the branches already
on a net in its slew, let the SRAMs with the fewest nets near their aim pick
first, and reach 1100 um, so that descriptor bank 0 could reach
``clknet_4_0_0_core_clk``. At the time the branches are placed that net reads
0.266 ns by the estimate (0.215 ns after the clock rail step), so at limits of
0.215, 0.22 and 0.23 ns it took no branch, and every lead came out as in
attempt 5. None was taken further.

The estimate reads this net at about half of sign-off's extraction. Pricing
its vias at 20 ohm, as sign-off does, raised the estimate from 0.231 ns to
0.259 ns, and the kit's extraction rules besides to 0.281 ns, against 0.448 ns
in sign-off's extraction. The cause of the rest was not traced.

hclk as a wire (attempt 6)
--------------------------

Attempt 6 (``cd946ac``, on attempt 5's tree) sets hclk's root delay as a
wire alone. The loop took a 960 um detour, which the estimate put at +20,
-17 and -36 ps from the figures. Sign-off's clocks check read:

* hclk 0.869, 0.538 and 0.360 ns, +13, -19 and -34 ps from release 1.2's
* core_clk 2.378, 1.547 and 1.084 ns, -2, 0 and -8 ps from the rebalanced
  figures

Attempt 8
---------

Attempt 8 (``49fd104``) takes the offsets of attempt 4 and hclk's wire of
attempt 6 on attempt 3's SRAM branches, and is the flow that stands. Its root
delay took one delay cell and a 60 um detour on core_clk and a 960 um detour
on hclk. ``make signoff`` ended in SIGNOFF FAIL on the goals and the record
alone, and every own check passed::

    fail ir_drop_pct: 0.198 (at most 0.132)
    fail pending/power_mw: nothing fails under the pending row baize_sgw:goals:power_mw: remove the row
    clock slew func slow: worst 0.425 ns at clkbuf_5_3_0_core_clk/A

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 3
     - Attempt 8
   * - core_clk against 2.380, 1.547, 1.092 ns
     - -145, -78, -54 ps
     - +10, +12, +1 ps (2.390, 1.559, 1.093 ns)
   * - hclk against 0.856, 0.557, 0.394 ns
     - -4, -32, -47 ps
     - +29, -10, -28 ps (0.885, 0.547, 0.366 ns)
   * - setup at slow, hold at fast
     - +0.074 ns, +0.026 ns
     - +0.114 ns, +0.029 ns
   * - clock slew, worst tree pin at slow
     - 0.454 ns
     - 0.425 ns
   * - power in the window
     - 134.25 mW
     - 134.17 mW
   * - static drop, VDD and VSS
     - 0.194%, 0.115%
     - 0.198%, 0.160%

The SRAM branches are those of attempt 3, and the shared net now reads
0.425 ns at its east end, where attempt 3 read 0.454 ns with the same loads:
only the root delay and the routes after it differ. That net keeps 25 ps of
margin on a figure that moved 29 ps between two routes of one tree, so it
stays a weakness of this tree.

The CI dry run of ``49fd104`` (ci-dry-30) passed in 1623 s: tree-latency by
0.284, 0.158 and 0.105 ns with hclk +20, -17 and -36 ps by the estimate, flow
gate 28 of 28, overflow 2 on 2 and 1 on 1, routed netlist equivalent.

The drop trace of attempt 8 finds three rail stacks of two cut columns over
37.7 uA: the VDD stack under ``clkbuf_5_0_0_core_clk`` (47.0 uA, 2.376 mV)
and the two VSS stacks under ingress buffer 1's capture registers (40.7 and
38.0 uA, 1.922 mV). Every other stack over 37.7 uA has four cut columns, the
worst at 1.513 mV (0.126%). The next step widens those three (pnr-21-stacks).
