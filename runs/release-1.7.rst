release-1.7: make signoff with the release bars from a clean checkout
======================================================================

Commit ``b30cfcc`` was cloned into an empty folder next to the repository, with an empty
``build/``, and ``make signoff SIGNOFF_ARGS=--release`` ran there with ``NUM_CORES=8``. It built
release 1.7 from synthesis through the layout flow, timed it with sign-off's slack, electrical
and clocks groups, ran the ECO stage on that extraction (its repairs and the wider stacks of
``ECO_STACKS``), then ran the whole sign-off with the release bars and the project's own
checks. It started at 06:41 and ended with exit 0 at 08:05 UTC. The final DEF ``3f857699``, GDS
``20d8d724`` and netlist ``298c1469`` are byte for byte those of the candidate build
(pnr-23-drop-latency), on which the record was made.

Sign-off
--------

::

    figures: bench_lane_ops_pct=94.1 synth_cells=77245 die_area_um2=8.3869e+06 core_area_um2=8.2592e+06 cell_area_um2=2.0312e+06 wire_length_um=8.0697e+06 power_mw=135.55 period_ns=7.692 ...
    PASS  ir           2 of 2 items passed, 1941 s
    PASS  mutants      2 of 2 items passed, 2172 s
    PASS  lvs          10 of 10 items passed, 2659 s
    PASS  drc          3 of 3 items passed, 2985 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS baize_sgw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed with the release bars, the static drop goal among them: 0.124% on VDD and
0.122% on VSS in the window against 0.132%, and 135.55 mW against 147.98 mW. The record check
compared this run's figures with ``runs/signoff.csv``, which the candidate's ``--record`` run
wrote. ``signoff/pending`` holds one row, the project's own overflow item, which sign-off does
not judge. The lock check had no locked copy to compare with in that checkout and was not
applicable. CI runs ``signoff lock``.

Every own check passed: the grade report (every trunk piece on Metal4 and Metal5 at twice
the minimum width or pin access), the clock slew at each corner and mode (0.341 ns worst, at
the slow corner), TopMetal2 spacing, the scan shift simulation (every chain shifted 64 bits
through its length), the four-state reset simulation, the grade's derates and the utilization
over the L (61.4% at the floorplan). The sign-off's timing run before the ECO stage failed on
electrical, as it does on every layout that the ECO stage then repairs (pnr-23-drop-latency).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - setup, slow corner
     - +0.114 ns
     - +0.165 ns, image bank 2's read data into its capture registers
   * - hold, fast corner
     - +0.029 ns
     - +0.037 ns, a scan input of lane 2's payload
   * - clock pin slew at typical
     - 141.6 ps
     - 139.9 ps
   * - clock tree pins, worst at slow (own check)
     - 0.425 ns
     - 0.341 ns at image bank 1's SRAM branch
   * - static drop in the window, VDD and VSS
     - 0.126%, 0.123%
     - 0.124%, 0.122%
   * - power in the window
     - 134.17 mW
     - 135.55 mW
   * - overflow, first and full route
     - 2 on 2, 1 on 1
     - 12 on 11, 10 on 10
   * - synthesized cells
     - 77,233
     - 77,245
   * - cell area
     - 2,021,033 um2
     - 2,031,170 um2
   * - timed end points
     - 80,097
     - 80,230

Clock latency
-------------

Mean latency by sign-off, with the chip's figures (core_clk rebalanced at release 1.6,
hclk release 1.2's):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - core_clk, the chip's figures
     - 2.380 ns
     - 1.547 ns
     - 1.092 ns
   * - core_clk, release 1.7
     - 2.353 ns (-27.5 ps)
     - 1.549 ns (+2.1 ps)
     - 1.096 ns (+4.3 ps)
   * - hclk, the chip's figures
     - 0.856 ns
     - 0.557 ns
     - 0.394 ns
   * - hclk, release 1.7
     - 0.867 ns (+11.3 ps)
     - 0.539 ns (-18.1 ps)
     - 0.365 ns (-29.8 ps)

The root delay took one ``sg13g2_buf_1`` and a 60 um detour on core_clk, as on release 1.6,
and a 120 um detour on hclk, aimed with the offsets read on the first candidate.

Testbench and function
----------------------

The sign-off bench and its cases are release 1.3's, held by the lock. The RTL is rtl-22's:
release 1.6's with the two reset mends and ID 0x5347_0700. ``gatesim`` ran every testbench
run, ``core_status`` included, on the synthesized and the final netlist, and ``crossings``
accepts the ``core_in_reset`` pair without a reset. The mutant draw caught 26 of 30 in the
default draw and 19 of 20 in the control draw.

Hand-off
--------

``make handoff`` wrote the set from the candidate build of the same bytes, and its drop-in
comparison against release 1.6's set passed with the antenna figures of 227 pins stated in
``doc/drop_in_differences.rst`` (handoff-11-release). The kit's extra DRC rules were started once on the release GDS and
had not finished when the records landed (drc-extra-1.7).

Power
-----

``make power-breakdown POWER_SIGNOFF=build/signoff/baize_sgw`` split sign-off's power in the
window on the release run's sign-off folder (power-1.7, run after the release on the folder of
the clean checkout of ``b30cfcc``): the instances add up to 135.548 mW, report.json's figure.
Release 1.6's column is that of release-1.6, in the same window.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.6 (mW)
     - Release 1.7 (mW)
   * - clock network
     - 28.75
     - 29.31 (5,080 cells: 1,811 buffers and inverters, 3,269 gates)
   * - registers
     - 57.68
     - 57.45
   * - combinational logic
     - 17.44
     - 18.48
   * - SRAMs
     - 29.09
     - 29.09
   * - spare cells, ties, diodes, fill
     - 1.20
     - 1.21
   * - all
     - 134.17
     - 135.55

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.6 (mW)
     - Release 1.7 (mW)
   * - lanes 0 to 3
     - 41.05
     - 41.50
   * - the 13 SRAM units (macro and capture registers)
     - 35.62
     - 35.69
   * - image bank pipelines 0 to 3
     - 15.50
     - 15.58
   * - ``u_dispatch``
     - 1.01
     - 1.00
   * - ``u_egress``
     - 2.33
     - 2.34
   * - ``u_image_xbar``
     - 3.30
     - 3.55
   * - ``u_route``
     - 0.56
     - 0.56
   * - ``u_ingress``
     - 1.40
     - 1.35
   * - ``u_regs``, ``u_cdc``, ``u_ahb``, reset synchronizer
     - 3.45
     - 3.46

The combinational line rose by 1.04 mW and the clock network by 0.56 mW against release 1.6, in
a new full layout. The rises were not traced to cells.

Clock trunk wire
----------------

``make trunk-wire-grt`` on the release run's global route database (trunk-1.7, run after the
release; database sha256 ``8f627792``). The budgets are those of the plan, section Release 1.6
change.

.. list-table::
   :header-rows: 1

   * - Line
     - Budget
     - Release 1.6
     - Release 1.7
   * - core_clk trunk nets
     - 1,100
     - 745
     - 754
   * - core_clk trunk wire, all layers
     - 480 mm
     - 458.2 mm
     - 456.8 mm
   * - hclk trunk wire
     - 9 mm
     - 9.51 mm
     - 10.03 mm (31 trunk nets), over the budget

hclk's trunk wire grew by 0.52 mm against release 1.6 although the root delay's detour fell from
960 um to 120 um. Where the added wire lies was not traced; the hclk latency stays within
29.8 ps of the chip's figures (handoff-11-release).

What was not run
----------------

* The kit's extra DRC rules did not finish (drc-extra-1.7).
