pnr-18-gated: the first release 1.6 layout through the whole sign-off
=====================================================================

The flow at ``add68eb`` builds release 1.6's RTL (ID 0x5347_0600) with leaf
gates, hclk's tree in a run of its own, the rebalanced core_clk figures, the
SRAM branches that may start with an inverter and the image channel's
four-cut stacks of ir-04-stacks. ``make signoff`` ran on that build: the
sign-off timing run, the ECO stage on its extraction, the whole sign-off and
the project's own checks.

Result
------

Sign-off ended in SIGNOFF FAIL with 27 checks passed. It failed the record,
which still holds release 1.5's figures, and one goal::

    fail ir_drop_pct: 0.173 (at most 0.132)
    fail pending/power_mw: nothing fails under the pending row baize_sgw:goals:power_mw: remove the row

Every other check passed, DRC and LVS of the four-cut stacks among them, and
so did every own check. The ECO stage mended 6 data pins over 0.9 ns of slew
at the slow corner (1.061 ns at worst, on a scan input of the route table's
capture registers), which sign-off's extraction had found.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - pnr-18-gated
   * - power in the window
     - 168.75 mW
     - 135.48 mW
   * - static drop, VDD and VSS
     - 0.225%, 0.160%
     - 0.139%, 0.173%
   * - setup, hold
     - +0.305 ns, +0.059 ns
     - +0.353 ns, +0.013 ns
   * - clock pin slew at typical
     - 121 ps
     - 140.7 ps
   * - overflow, first and full route
     - 1 on 1, 2 on 2
     - 9 on 9, 12 on 12
   * - gates and free-running leaf buffers
     - 292 and none
     - 3,158 and 935
   * - core_clk latency (ns)
     - 2.241, 1.440, 0.999
     - 2.402, 1.578, 1.110 (+22, +31, +18 ps from 2.380, 1.547, 1.092)
   * - hclk latency (ns)
     - 0.863, 0.540, 0.365
     - 0.878, 0.539, 0.354 (+22, -18, -40 ps from release 1.2's)

Power by kind: registers 57.57, clock network 29.85 (gates 13.57, builder's
tree 12.99, leaf buffers 2.89, SRAM branches and root delay 0.40), logic
17.78 with 0.29 in 1,242 hold delay cells, SRAMs 29.09, spare cells and fill
1.20 mW.

At placement 2,457 gates drive 3 to 8 registers (550 of 8, 1,510 of 6), and
the worst gate enable has 0.748 ns of setup slack with ideal clocks. The tree
stage splits them into 3,158: most enables of 8 bits end as two gates of 4.

Drop
----

The trace (``make ir-trace``) puts both peaks on one rail at the top of the
channel between the routing table and image bank 3 (y 2063.88 um): 106 uA of
cells on a 206 um span between stacks of 35 to 36 uA, and 13 of hclk's leaf
inverters among them (``clkbuf_3_2__f_hclk``, an ``sg13g2_inv_8`` of 30 uA,
and twelve ``sg13g2_inv_4`` of about 5.5 uA each). Legalizing the members of
the hclk region puts the builder's leaves on the region's edge row, and the
clock rail step moves only cells of 20 uW or more. The image channel's
four-cut stacks now carry 42 to 55 uA at 0.88 to 1.16 mV.

Routing
-------

The overflow edges all lie at the foot of image bank 2 (x 1440 to 1576 um,
y 1267 to 1318 um), where the four-cut stacks and the gated image pipelines'
leaf cells and enables meet. Detailed routing is clean.

Latency
-------

Sign-off read core_clk 0.360, 0.225 and 0.162 ns over the tree stage's
figure with the root delay at its scale, within 8 ps of the gated trial's
offsets. hclk read 0.069, 0.022 and 0.009 ns over, against the 0.072, 0.034
and 0.022 ns taken from release 1.5, so hclk came out 40 ps early at the fast
corner where the tree stage aimed at 27 ps.

Fixes that followed
-------------------

* hclk's offsets are now this layout's.
* The foot of image bank 2 may be filled to 15% only (``CONGESTION_SPOTS``,
  the box of release 1.4's attempt 2 in route-09-overflow-1.4).
* hclk's cells count as strong for the clock rail step from 4 uW up
  (``HCLK_RAIL_POWER``). A second pass of the step after the region's members
  were legalized again stopped inside the step's splits (``invalid command
  name "NULL"`` at ``flow/clock_rails.tcl`` line 610) and was left out; the
  cause was not traced.
