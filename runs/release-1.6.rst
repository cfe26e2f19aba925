release-1.6: make signoff from a clean checkout
================================================

Commit ``81c815e`` was cloned into an empty folder next to the repository, with an empty
``build/`` and the locked limits copied in, and ``make signoff`` ran there with
``NUM_CORES=8``. It built release 1.6 from synthesis through the layout flow, timed it with
sign-off's slack, electrical and clocks groups, ran the ECO stage on that extraction (its
repairs and the four-cut stacks of ``ECO_STACKS``), then ran the whole sign-off and the
project's own checks. It started at 10:39 and ended with exit 0 at 11:21 UTC. The final DEF
``b7356074``, GDS ``2440f77d`` and netlist ``f02e8d7d`` are byte for byte those of the candidate
build (pnr-21-stacks), on which the record was made.

Sign-off
--------

::

    figures: bench_lane_ops_pct=94.1 synth_cells=77233 die_area_um2=8.3869e+06 core_area_um2=8.2592e+06 cell_area_um2=2.021e+06 wire_length_um=7.9066e+06 power_mw=134.17 period_ns=7.692 ...
    PASS  drc          3 of 3 items passed, 1093 s
    PASS  lvs          10 of 10 items passed, 1282 s
    PASS  ir           2 of 2 items passed, 1394 s
    PASS  mutants      2 of 2 items passed, 1572 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS baize_sgw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed, both goals among them: 134.17 mW in the window against 147.98 mW and a
static drop of 0.126% against 0.132%. ``signoff/pending`` holds one row, the project's own
overflow item, which sign-off does not judge. The lock check had no locked copy to compare
with in that checkout and was not applicable. CI runs ``signoff lock``.

Every own check passed: the grade report (every trunk piece on Metal4 and Metal5 at twice
the minimum width or pin access), the clock slew at each corner and mode (0.425 ns worst, at
the slow corner), TopMetal2 spacing, the scan shift simulation (every chain shifted 64 bits
through its length, all 3,186 gates with their test enable on ``scan_en``), the four-state
reset simulation, the grade's derates and the utilization over the L.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup, slow corner
     - +0.305 ns
     - +0.114 ns, descriptor bank 0's read data into its capture registers
   * - hold, fast corner
     - +0.059 ns
     - +0.029 ns, ``scan_in[15]`` into a spare register of hclk
   * - hclk setup and hold
     - +2.102 ns, +0.132 ns
     - +2.231 ns, +0.029 ns
   * - clock pin slew at typical
     - 121 ps
     - 141.6 ps
   * - clock tree pins, worst at slow (own check)
     - 0.299 ns
     - 0.425 ns at ``clkbuf_5_3_0_core_clk/A``
   * - static drop in the window, VDD and VSS
     - 0.225%, 0.160%
     - 0.126%, 0.123%
   * - power in the window, over the whole run
     - 168.75 mW, 102.94 mW
     - 134.17 mW, 51.01 mW
   * - overflow, first and full route
     - 1 on 1, 2 on 2
     - 2 on 2, 1 on 1
   * - synthesized cells
     - 99,141
     - 77,233
   * - cell area
     - 2,149,020 um2
     - 2,021,033 um2
   * - timed end points
     - 74,346
     - 80,097

The synthesized cells fell by 21,908 where the load conditions' multiplexers gave way to
1,919 clock gates. The whole run's power is the candidate layout's (power-whole-16, the
same flow on ``5f06c4d``).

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
   * - core_clk, release 1.6
     - 2.390 ns (+10 ps)
     - 1.559 ns (+12 ps)
     - 1.093 ns (+1 ps)
   * - hclk, the chip's figures
     - 0.856 ns
     - 0.557 ns
     - 0.394 ns
   * - hclk, release 1.6
     - 0.885 ns (+29 ps)
     - 0.547 ns (-10 ps)
     - 0.366 ns (-28 ps)

The root delay took one ``sg13g2_buf_1`` and a 60 um detour on core_clk and a 960 um
detour on hclk. The untrimmed core_clk tree lies 0.284, 0.158 and 0.105 ns under the figures
by the tree stage's reading with the offsets of pnr-20-latency.

Gates
-----

Synthesis gated 2,211 enables (1,919 inferred beside the 292 of the RTL) over 15,343 of
17,488 registers. Placement drew them into 2,455 groups within 30 um (252 copies), with
the worst gate enable at 1.426 ns of setup slack and none under 0.30 ns. The tree stage
split 697 enables again where legalization had spread them, to 3,186 gates, and put 979
``sg13g2_buf_1`` leaves over the 1,878 free-running registers.

.. list-table::
   :header-rows: 1

   * - Registers driven
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - gates
     - 13
     - 57
     - 307
     - 1,147
     - 279
     - 1,374
     - 4
     - 5
   * - leaf buffers
     - 545
     - 219
     - 31
     - 118
     - 66
     -
     -
     -

Power
-----

``make power-breakdown`` split sign-off's power in the window on the candidate layout, whose
flow is this release's. The columns of releases 1.3 to 1.5 are those of release-1.5, in the
same window.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.3 (mW)
     - Release 1.4 (mW)
     - Release 1.5 (mW)
     - Release 1.6 (mW)
   * - clock network
     - 23.42
     - 25.33
     - 26.34
     - 28.75: gates 13.73, builder's tree 11.79, leaf buffers 2.89, SRAM
       branches 0.29, root delay 0.05
   * - registers
     - 89.73
     - 90.21
     - 87.94
     - 57.68
   * - combinational logic
     - 21.41
     - 21.16
     - 24.17
     - 17.44
   * - SRAMs
     - 49.21
     - 49.22
     - 29.09
     - 29.09
   * - spare cells, ties, diodes, fill
     - 1.20
     - 1.20
     - 1.21
     - 1.20
   * - all
     - 184.98
     - 187.12
     - 168.75
     - 134.17

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.3 (mW)
     - Release 1.4 (mW)
     - Release 1.5 (mW)
     - Release 1.6 (mW)
   * - lanes 0 to 3
     - 59.75
     - 60.21
     - 59.15
     - 41.05
   * - the 13 SRAM units (macro and capture registers; the branch through 1.5)
     - 56.05
     - 56.02
     - 35.66
     - 35.62
   * - image bank pipelines 0 to 3
     - 19.52
     - 19.59
     - 21.27
     - 15.50
   * - ``u_dispatch``
     - 6.31
     - 6.31
     - 6.28
     - 1.01
   * - ``u_egress``
     - 4.80
     - 4.78
     - 4.73
     - 2.33
   * - ``u_image_xbar``
     - 3.99
     - 3.76
     - 4.41
     - 3.30
   * - ``u_route``
     - 3.90
     - 3.91
     - 3.90
     - 0.56
   * - ``u_ingress``
     - 2.18
     - 2.16
     - 1.96
     - 1.40
   * - ``u_regs``, ``u_cdc``, ``u_ahb``, reset synchronizer
     - 3.85
     - 3.86
     - 3.84
     - 3.45
   * - clock network
     - 23.42
     - 25.33
     - 26.34
     - 28.75

Budgets against the measured figures
------------------------------------

.. list-table:: Power (plan, section Release 1.6 change)
   :header-rows: 1

   * - Line
     - Budget (mW)
     - Measured (mW)
   * - registers
     - 58.4
     - 57.68
   * - logic, ties and spare logic
     - 18.2
     - 17.44
   * - SRAMs
     - 29.1
     - 29.09
   * - builder's tree and leaf buffers
     - 18.0
     - 14.68
   * - SRAM branches, root delay
     - 2.5
     - 0.34
   * - gates
     - 7.5 (about 1,700)
     - 13.73 (3,186)
   * - hold buffers
     - 0.4
     - 0.07 in 96 delay cells; buffers that the repair added for hold are not
       told apart from the others
   * - spare cells and fill
     - 1.2
     - 1.20
   * - all
     - 135.3
     - 134.17

The gates are the one line over its budget, by 6.2 mW, as in the trial: an enable of 8
bits mostly ends as two gates of 4. The builder's tree came out 3.3 mW under its line, so
the whole keeps 13.81 mW under the goal.

.. list-table:: Routing (plan, section Release 1.6 change)
   :header-rows: 1

   * - Line
     - Budget
     - Measured
   * - overflow, first route after the tree
     - 4 on 4 at most
     - 2 on 2
   * - overflow, full route
     - 7 on 7 at most
     - 1 on 1
   * - core_clk trunk nets
     - 1,100
     - 745
   * - core_clk trunk wire, all layers
     - 480 mm
     - 458.2 mm
   * - hclk trunk wire
     - 9 mm
     - 9.51 mm, over by the root delay's 960 um detour out and back
   * - four-cut stacks, Metal2 and Metal4 router tracks
     - 220 each
     - not counted on this layout

The trunk wire is that of ``make trunk-wire-grt`` on the candidate's global route database.

.. list-table:: Static drop at each peak
   :header-rows: 1

   * - Peak
     - Release 1.5
     - Release 1.6
   * - VDD in the image channel between image banks 3 and 2
     - 0.225% (1.476, 1.664 mm)
     - 0.126% (1.537, 1.421 mm), the worst VDD point, on a four-cut stack of
       69.0 uA
   * - VSS
     - 0.160% in the east leg's logic (2.092, 0.873 mm)
     - 0.123% beside ``clkbuf_4_0_0_core_clk`` (1.453, 0.858 mm)
   * - VDD under ``clkbuf_5_0_0_core_clk`` (0.213, 0.915 mm)
     - no peak
     - 0.198% on attempt 8 with one two-cut stack; four cuts in the ECO stage
   * - VSS under ingress buffer 1's capture registers (0.477, 2.045 mm)
     - no peak
     - 0.160% on attempt 8; four cuts in the ECO stage
   * - goal
     - 0.132%
     - met

Every stack over 37.7 uA on the release layout has four cut columns.

Testbench and function
----------------------

The sign-off bench and its cases are release 1.3's, held by the lock (``signoff lock``
passes in CI). ``tb/sgw_tb_ahb.svh`` differs from release 1.5's in the ID constant alone.
The RTL is release 1.5's with ID 0x5347_0600. ``make beats`` holds every ingress and egress
beat of the workload run to release 1.3's cycle and data, and the egress unit's bench, the
window check and both mutant bars pass (ci-dry-31).

Release bars
------------

``signoff run --release`` ran on the same build into its own folder and ended in SIGNOFF
PASS with 29 checks passed. The record was made with ``--record`` on the candidate build of
the same bytes (pnr-21-stacks) and committed, and this run's record check passed 16 of 16,
so ``--record`` was not run again here.

Hand-off
--------

``make handoff`` wrote the set (handoff-09-release). Its drop-in comparison against release
1.5's set passed with release 1.5's set also as the latency base, because release 1.2's set
is not on this machine, so the release's comparison has not run.

The kit's extra DRC rules ran once on the release GDS with no marker (drc-extra-1.6).

What was not run
----------------

* The drop-in comparison with release 1.2's set as the latency base, and its bad inputs.
* The whole run's power on this build: the figure is the candidate's, whose layout is the
  same bytes.
