pnr-19-drop: attempts 2 and 3 of release 1.6 on the drop and the flow gate
==========================================================================

The first gated layout (pnr-18-gated) met the power goal and missed the drop
at hclk's leaf row. Two more layouts followed, each through ``make signoff``
in a clean clone: attempt 2 at ``033f76b`` and attempt 3 at ``6f8baa8``. The
layout of attempt 3 was built again from ``a0f033d``, whose flow is the same,
and gave the same figures to the last digit that both runs print.

Attempt 2
---------

Attempt 2 counts hclk's cells as strong for the clock rail step from 4 uW
(``HCLK_RAIL_POWER``), caps the density at the foot of image bank 2 at 15%
(``CONGESTION_SPOTS``) and takes hclk's offsets from pnr-18-gated.

* Power in the window 134.52 mW, the drop 0.134% on VDD and 0.136% on VSS.
* core_clk -32, 0 and +8 ps from the rebalanced figures, hclk +22, -2 and
  -15 ps from release 1.2's.
* Overflow 2 on 2 at the first route and 3 on 3 at the full route (9 and 12
  before the density cap).
* The trace put the VSS peak on the spans over the descriptor banks' capture
  registers and the VDD peak on the span beside a strong core_clk buffer at
  x 2102.68 to 2178.28 um.

The CI dry run of the same flow (ci-dry-27) failed the flow gate: setup
-0.041 ns at descriptor bank 3's capture registers, whose SRAM branch had
landed 0.63 ns ahead against the aim of 0.8 ns.

Attempt 3
---------

Attempt 3 puts four-cut stacks on the spans of both peaks (``WIDE_STACKS``:
56 VSS stacks in six columns from x 2669.68 to 3047.68 um, y 190 to 275 um,
and 20 VDD stacks at x 2102.68 and 2178.28 um, y 560 to 640 um), aims the
SRAM branches 1.0 ns ahead (``SRAM_CLOCK_LEAD``) and narrows hclk's inner
margin to 10 ps.

Sign-off ended in SIGNOFF FAIL on the goals and the record alone::

    fail ir_drop_pct: 0.19425 (at most 0.132)
    fail pending/power_mw: nothing fails under the pending row baize_sgw:goals:power_mw: remove the row

The project's clock slew check failed at the slow corner, in both modes::

    FAIL  0.454 ns at clkbuf_5_3_0_core_clk/A (core_clk)
    FAIL  0.454 ns at sram_clock_u_image_bank_1.u_macro/A (core_clk)
    FAIL  0.452 ns at sram_clock_u_descriptor_bank_3.u_macro/A (core_clk)

.. list-table::
   :header-rows: 1

   * - Figure
     - pnr-18-gated
     - Attempt 2
     - Attempt 3
   * - power in the window
     - 135.48 mW
     - 134.52 mW
     - 134.25 mW
   * - static drop, VDD and VSS
     - 0.139%, 0.173%
     - 0.134%, 0.136%
     - 0.194%, 0.115%
   * - setup, hold
     - +0.353 ns, +0.013 ns
     - -0.011 ns before the ECO stage
     - +0.055 ns, +0.026 ns
   * - overflow, first and full route
     - 9 on 9, 12 on 12
     - 2 on 2, 3 on 3
     - 2 on 2, 3 on 3
   * - core_clk against 2.380, 1.547, 1.092 ns
     - +22, +31, +18 ps
     - -32, 0, +8 ps
     - -145, -78, -54 ps
   * - hclk against 0.856, 0.557, 0.394 ns
     - +22, -18, -40 ps
     - +22, -2, -15 ps
     - -4, -32, -47 ps

Attempt 3 has 3,186 gates for 15,343 registers and 979 ``sg13g2_buf_1``
leaves for 1,878 free-running registers. Gates by registers driven: 13 of 1,
57 of 2, 307 of 3, 1,147 of 4, 279 of 5, 1,374 of 6, 4 of 7 and 5 of 8.

Drop
~~~~

The VDD peak of attempt 3 is one cell. ``clkbuf_5_0_0_core_clk``, an
``sg13g2_buf_16`` of the builder's at (246.48, 915.27) um, draws 45.94 uA on a
rail piece of 77 um that reaches one two-cut stack, 33.8 um to its west
(2.331 mV, of which 1.84 mV in the stack's four vias). The clock rail step
left it whole because its driver, ``clkbuf_4_0_0_core_clk``, already had 8
loads, four of them SRAM branches. Without it, VDD's worst pin is 1.351 mV
(0.113%) on a four-cut stack of the image channel, which carries 58.19 uA; 17
stacks carry over 37.7 uA, all but this one four-cut stacks at
x 1497.88 um. The VSS peak, 1.375 mV (0.115%), lies between stacks of 32 uA
on the rail at y 910.98 um, and 6 VSS stacks carry over 37.7 uA.

The stacks of attempt 3 closed both peaks of attempt 2, and a cell of the
tree then set a new one, as in pnr-18-gated.

Clock slew
~~~~~~~~~~

``clknet_4_0_0_core_clk`` is a net of the builder's, 3.7 mm long, driven by
an ``sg13g2_buf_16`` and loaded by four tree buffers and the branches of image
bank 1, descriptor bank 3 and both egress buffers. With the lead at 1.0 ns the
branches moved up to this net. Its far end read 0.231 ns by the placement's
estimate and 0.448 ns in sign-off's extraction (0.454 ns in the check, with the
grade's derates). The wire is 0.48 pF of its 0.57 pF, the branches 0.03 pF.

Latency
~~~~~~~

core_clk came out 145 ps early at the slow corner, where the tree stage had
it 16 ps under its aim with the first gated layout's offsets. The tree stage's
reading was compared with sign-off's extraction on the routed database, level
by level from the port at the slow corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Estimate (ns)
     - Sign-off's extraction (ns)
   * - root delay
     - 2
     - 0.085, 0.261
     - 0.063, 0.231
   * - root chain
     - 3
     - 0.417
     - 0.404
   * - trunk
     - 6, 8, 30, 91
     - 0.605, 0.888, 1.158, 1.397
     - 0.635, 1.023, 1.350, 1.614
   * - above the leaves
     - 3,725 and 605
     - 1.666, 1.888
     - 1.926, 2.161

Three levels behind inverters gave no reading in that script and are left
out. Almost all of the gap grows on the trunk levels, where the estimate takes the
vias of the trunk rule at a tenth of sign-off's resistance. It is 0.26 ns at
the slow corner on this tree, where pnr-18-gated had 0.36 ns, and it is even
across the leaves (0.19 to 0.27 ns by leaf kind). The tree of attempt 3 differs
from the earlier ones through its stacks. Why its trunk reads 0.1 ns closer
to the estimate was not traced.

Fixes that followed
-------------------

* Both clocks' offsets measured again on this layout's tree, which the next
  layout repeats up to the root delay, since the netlist, floorplan and tree
  stage before the root delay are unchanged (pnr-20-latency).
* A tree net whose slew at slow is over 0.20 ns by the estimate takes no SRAM
  branch (``SRAM_CLOCK_SLEW``). Without the branches the buffer at the VDD
  peak may also be split, since its driver has loads to spare.
