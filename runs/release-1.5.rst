release-1.5: make signoff from a clean checkout
================================================

Commit ``5c0ecf2`` was cloned into an empty folder next to the repository, with an empty
``build/`` and the locked limits copied in, and ``make signoff`` ran there with
``NUM_CORES=8``. It built release 1.5 from synthesis through the layout flow, timed it with
sign-off's slack, electrical and clocks groups, ran the ECO stage on that extraction
(no endpoint missing setup or hold, one buffer from repair and 2 nets routed again), then ran the whole sign-off and the project's own checks. It ended with exit
0 after 2,612 s of wall time. The final DEF ``441a8779``, GDS ``fc69c86a`` and netlist
``f5e283b3`` are byte for byte those of the main build, on which the record run
(record-15) was made.

Sign-off
--------

::

    figures: bench_lane_ops_pct=94.1 synth_cells=99141 ... power_mw=168.75 period_ns=7.692 setup_slack_ns=0.30491 hold_slack_ns=0.058885
    PASS  drc          3 of 3 items passed, 1498 s
    PASS  lvs          10 of 10 items passed, 1513 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail power_mw: 168.75 (at most 147.98) [open: ...]
            fail ir_drop_pct: 0.22542 (at most 0.132) [open: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN baize_sgw (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Every check passed but ``goals``, whose two failing items are the release's power and
static drop goals, both listed in signoff/pending (``baize_sgw:goals:power_mw``,
``baize_sgw:goals:ir_drop_pct``). The verdict is therefore SIGNOFF OPEN, not SIGNOFF
PASS: release 1.5 is not signed off on its goals. Every other limit of the specification
is met on this layout.

Every own check passed: the grade report (no exception), clock slew within 0.45 ns at every
corner and mode (worst 0.299 ns at the slow corner, at a part of a split clock buffer;
0.139 ns at a lane's gate pin), no TopMetal2 line, the scan shift through all 16 chains, no
unknown control output after both resets on the RTL and the synthesized netlist, the
grade's derates, and the outline, notch and utilization over the L.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - setup slack, slow corner
     - +0.0533 ns
     - +0.1251 ns
     - +0.3049 ns
   * - hold slack, fast corner
     - +0.0605 ns
     - +0.0007 ns
     - +0.0589 ns
   * - hclk setup and hold
     - +2.165 ns (slow), +0.078 ns (fast)
     - +1.692 ns (slow), +0.060 ns (fast)
     - +2.102 ns (slow), +0.132 ns (fast)
   * - scan shift setup and hold
     - +24.80 ns (slow), +0.060 ns (fast)
     - +24.58 ns (slow), +0.0007 ns (fast)
     - +25.01 ns (slow), +0.059 ns (fast)
   * - core_clk mean latency, slow, typical, fast (the chip's figures from
       release 1.5: 2.260, 1.469, 1.037; release 1.2: 2.072, 1.346, 0.950)
     - 2.062, 1.337, 0.935 ns
     - 2.102, 1.372, 0.969 ns
     - 2.241, 1.440, 0.999 ns (-19, -29, -38 ps)
   * - hclk mean latency, slow, typical, fast (release 1.2: 0.856, 0.557,
       0.394)
     - 0.899, 0.566, 0.381 ns
     - 0.871, 0.540, 0.361 ns
     - 0.863, 0.540, 0.365 ns (+7, -17, -29 ps)
   * - power in the window of sustained traffic, typical corner
     - 184.98 mW (pnr-08-window-1.3)
     - 187.12 mW
     - 168.75 mW
   * - power over the whole workload run, typical corner
     - 103.44 mW
     - 105.44 mW
     - 102.94 mW (power-whole-15)
   * - static IR drop in the window, VDD and VSS
     - 0.513% on VDD (pnr-08-window-1.3)
     - 0.239%, 0.212%
     - 0.225%, 0.160%
   * - synthesized cells
     - 86,002
     - 86,136
     - 99,141
   * - wire length
     - 7.760 m
     - 7.961 m
     - 8.257 m
   * - clock trunk wire at global route, core_clk and hclk
     - 372.8 mm and 6.76 mm
     - 383.4 mm and 6.28 mm
     - 379.8 mm and 7.29 mm
   * - global routing, first route and full route
     - 3 tracks on 3 edges, 2 on 2
     - 4 on 4, 7 on 7
     - 1 on 1, 2 on 2 (open)
   * - timed end points
     - 74,290
     - 74,290
     - 74,346

The hclk and scan shift figures are the worst slack of each path group in sign-off's setup
and hold reports of the modes ``func`` and ``shift``. The worst hold endpoint of both modes
is a scan path inside lane 3, ``lanes[3].u_lane.g_payload[2].beat[52]`` to
``lanes[3].u_lane.g_payload[3].beat[52]`` (its SCD pin), at +58.9 ps after the 50 ps hold
uncertainty and the early aging derate. The trunk wire is that of ``make trunk-wire-grt``
on each release's global route database (core_clk 962 trunk nets; Metal4 and Metal5 alone
142.6 and 149.3 mm against release 1.4's 145.1 and 153.2 mm). hclk's trunk wire grew by
1.0 mm, most of it the root delay's 360 um detour out and back. The synthesized cells rose
by 13,005 with the load conditions' multiplexers.

Power
-----

``make power-breakdown`` split sign-off's power in the window on this layout. The columns of
releases 1.3 and 1.4 are those of release-1.4, in the same window. Each adds up to its
report's figure.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.3 (mW)
     - Release 1.4 (mW)
     - Release 1.5 (mW)
   * - clock network (tree buffers, inverters, the lanes' gates, SRAM branches,
       root delay)
     - 23.42
     - 25.33
     - 26.34
   * - registers
     - 89.73
     - 90.21
     - 87.94
   * - combinational logic
     - 21.41
     - 21.16
     - 24.17
   * - SRAMs
     - 49.21
     - 49.22
     - 29.09
   * - spare cells, ties, diodes, fill
     - 1.20
     - 1.20
     - 1.21
   * - all
     - 184.98
     - 187.12
     - 168.75

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.3 (mW)
     - Release 1.4 (mW)
     - Release 1.5 (mW)
   * - lanes 0 to 3
     - 59.75
     - 60.21
     - 59.15
   * - the 13 SRAM units (macro, capture registers, branch)
     - 56.05
     - 56.02
     - 35.66
   * - image bank pipelines 0 to 3
     - 19.52
     - 19.59
     - 21.27
   * - ``u_dispatch``
     - 6.31
     - 6.31
     - 6.28
   * - ``u_egress``
     - 4.80
     - 4.78
     - 4.73
   * - ``u_image_xbar``
     - 3.99
     - 3.76
     - 4.41
   * - ``u_route``
     - 3.90
     - 3.91
     - 3.90
   * - ``u_ingress``
     - 2.18
     - 2.16
     - 1.96
   * - ``u_regs``, ``u_cdc``, ``u_ahb``, reset synchronizer
     - 3.85
     - 3.86
     - 3.84
   * - clock network
     - 23.42
     - 25.33
     - 26.34

The image banks' reads left out under a forwarded merge took each bank's macro from 7.14 to
2.20 mW, 19.7 mW in all, more than the budget's 14.27 mW. The registers fell by 2.27 mW
only: a held stage register is a multiplexer in front of its flop and still takes every
clock edge, and the multiplexers added 3.0 mW of logic. The clock network grew by 1.0 mW
with the split clock buffers and the root delay.

Budgets against the measured figures
------------------------------------

.. list-table:: Power (plan, section Release 1.5 change)
   :header-rows: 1

   * - Line
     - Budget, sign-off's count (mW)
     - Measured (mW)
   * - stage hold conditions (lanes, image pipelines, ingress, route, egress)
     - -11.17
     - registers -2.27, logic +3.01
   * - leaf gates on the load conditions
     - -20.38
     - none built in the release
   * - image bank reads not issued
     - -14.27
     - SRAMs -20.13
   * - hold buffers
     - +0.14
     - 1 cell added by the ECO stage
   * - release 1.5
     - 141.42
     - 168.75

.. list-table:: Routing (plan, section Release 1.5 change)
   :header-rows: 1

   * - Line
     - Budget
     - Measured
   * - overflow, first route after the tree
     - no more than release 1.4's 4 on 4
     - 1 on 1
   * - overflow, full route
     - 7 on 7 at most
     - 2 on 2
   * - core_clk trunk nets
     - 1,100
     - 962
   * - core_clk trunk wire, all layers
     - 480 mm
     - 379.8 mm
   * - hclk trunk wire
     - 7 mm
     - 7.29 mm, over by the root delay's detour
   * - leaf cells
     - 2,400
     - 2,206 leaf nets, no gates beyond the lanes' 292

.. list-table:: Static drop at each peak (plan, section Release 1.5 change)
   :header-rows: 1

   * - Peak
     - Release 1.4
     - Release 1.5
   * - VDD in the image channel between image banks 3 and 2
     - 0.239% (1.472, 1.708 mm)
     - 0.225% (``_120486_``, 1.476, 1.664 mm), the worst VDD point
   * - VSS at the top of the channel between the routing table and image
       bank 3
     - 0.212% (1.058, 2.060 mm)
     - no longer the peak; VSS peaks at 0.160% in the east leg's logic
       (``_115514_``, 2.092, 0.873 mm)
   * - VDD at the same channel's top
     - 0.221% (1.235, 2.057 mm)
     - below 0.225%
   * - goal
     - 0.132%
     - open

The gating report of this netlist is runs/gating_report.rst: 4,352 of 17,488 registers
behind the lanes' 292 RTL gates at 2.4% mean duty in the window, and every ungated group of
16 bits or more with its reason.

Testbench
---------

The sign-off bench and its cases are release 1.3's, held by the lock (``signoff lock``
passed in the run). ``tb/sgw_tb_ahb.svh`` differs from release 1.4's in the ID constant
alone::

    -  localparam logic [7:0]  ID_BASE_REVISION  = 8'h04;
    +  localparam logic [7:0]  ID_BASE_REVISION  = 8'h05;

``make beats`` holds every ingress and egress beat of the workload run to release 1.3's
cycle and data, and the egress unit's bench and its broken copies pass.

Release bars
------------

``signoff run signoff/baize_sgw.toml --release --out build/signoff/release`` then ran on the
same layout, with no pending sign-off row allowed, and failed after 1,666 s on the two goals
alone::

    PASS  drc          3 of 3 items passed, 1578 s
    PASS  lvs          10 of 10 items passed, 1635 s
    FAIL  goals        2 of 4 items passed, 0 s
            fail power_mw: 168.75 (at most 147.98) [open: ...]
            fail ir_drop_pct: 0.22542 (at most 0.132) [open: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL baize_sgw (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Release 1.5 therefore does not pass the release bars. The goals were not relaxed. The power
goal was missed by release 1.4's three gated layouts (pnr-08-clock-gating), by the gated
layouts on the designed trunk (pnr-12 to pnr-15-lane-taps, 164.66 mW at best with the
latency lost) and by the load conditions and bank reads of this release (168.75 mW); the
drop goal by density caps and padding (ir-01-hotspots-1.4), the clock rail step
(ir-03-clock-rails) and the load conditions, with wider via stacks shown in sign-off to
leave 75 stacks over (ir-02-trace-1.4). Each stays in signoff/pending with its best figure
and what limits it, and the release went on as the specification's rule for a missed goal
allows. The pending row ``route_overflow`` is one of the project's own keys, which sign-off
does not read; it stays open with release 1.5's figures (1 on 1 and 2 on 2).

Clock latency
-------------

core_clk is rebalanced once to 2.260, 1.469 and 1.037 ns (plan, section Clock latency of
release 1.5), and the layout reads 19, 29 and 38 ps under those figures. hclk reads 7 ps
over and 17 and 29 ps under release 1.2's. The drop-in comparison holds both within 50 ps
(handoff-08-release). How the root delay came to these settings is in pnr-16-root-delay.
