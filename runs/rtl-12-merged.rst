rtl-12-merged: the reworked lane on the current placement flow
===============================================================

Rounds rtl-01 to rtl-11 ran on the flow of bce5362, whose global placement follows wire
length alone. Since then the flow places timing-driven and builds the reset tree in the
placement stage. The placement stage ran on d7d7e0d, which still has the lane of bce5362,
and on 4fc406c, which merges the reworked lane into d7d7e0d, each at three global placement
seeds.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS, seeds 1, 2, 3 (ns)
     - TNS, seed 1 (ns)
     - hold (ns)
     - cells as synthesized
     - registers
     - placed cells
     - area (um2)
     - worst lane endpoint, seeds 1, 2, 3 (ns)
   * - d7d7e0d
     - -0.263, -0.321, -0.257
     - -127.8
     - -0.629
     - 85,845
     - 16,943
     - 102,462
     - 3,875,230
     - +0.93, +0.79, over +1.0
   * - 4fc406c
     - -0.264, -0.258, -0.314
     - -128.5
     - -0.632
     - 86,095
     - 17,479
     - 102,754
     - 3,911,498
     - +0.91, over +1.0, over +1.0

In all six placements the failing endpoints are the capture flops of the 13 SRAMs,
which wait for the early SRAM clock that the clock tree stage hangs. They give all of the
WNS and most of the TNS. The worst other endpoint was ``u_dispatch.read_addr`` at +0.14
or better on the reworked lane, and ``u_egress.fifo_count`` at +0.22 or better on the
old one.

The lane of bce5362 therefore meets timing under timing-driven placement as well, with
+0.79 ns at its worst seed, where wirelength-driven placement left it at -1.89 ns. The
reworked lane keeps +0.91 ns or better without relying on the placer. Across the four
lanes it costs 536 registers, 250 synthesized cells and 36,268 um2 of placed area, which
is 1.9% of the cell area without the SRAMs.
Most of the extra registers are the 72-bit sign selects and the 64-bit field masks of
the extract stages.

Checks on 4fc406c:

* All nine testbench runs (three random seeds, workload, AHB, tables, resets, sweep and
  banks) print BENCH PASS in the simulator and in Verilator, and ``lane_ops_pct`` is 94.1,
  as on d7d7e0d.
* The synthesized netlist was proved equal to the RTL (exit 0).
* The four-state reset simulation (``make reset-x-rtl``) found no unknown control output
  at any of its four seeds.

7ee1c41 only renames the lane's copy of ``read_active``, and its netlist has the same
86,095 cells.

Sign-off's function checks on the merge with a8fb0f0 passed design and bench (11 of
11). Their mutant stage stopped before drawing a mutant. The reference run without a
mutant, random seed 1 on the RTL as Yosys reads it, fails in Verilator with a wrong
egress beat. It fails the same way on a8fb0f0 with the old lane. The same flattened
netlist passes that run in the simulator, and the hierarchical RTL passes it in
Verilator with sign-off's cell models. So the failure is the order in which Verilator
evaluates the gated clocks of the flattened netlist, and it is not in the reworked lane.

Not run: the clock tree, routing and sign-off stages on the reworked lane.
