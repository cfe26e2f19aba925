release-1.3: make signoff from a clean checkout
================================================

Commit ``9d1cfb7`` was cloned into an empty folder next to the repository, with an empty
``build/`` and the locked limits copied in, and ``make signoff`` ran there with
``NUM_CORES=8``. It built release 1.3 from synthesis through the layout flow, timed it with
sign-off's slack, electrical and clocks groups, ran the ECO stage on that extraction (311
hold buffers, as on the main build), then ran the whole sign-off and the project's own
checks. It ended with exit 0 after 1,730 s of wall time. The final DEF ``8f3d2d10``, GDS
``8749026a`` and netlist ``511d382c`` are byte for byte those of the main build, on which
the record run (pnr-07-respin) was made.

Sign-off
--------

::

    figures: bench_lane_ops_pct=94.1 synth_cells=86002 ... power_mw=103.44 period_ns=7.692 setup_slack_ns=0.053279 hold_slack_ns=0.060487
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS baize_sgw: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed: the grade report (no exception), clock slew within 0.45 ns at every
corner and mode, no TopMetal2 line, the scan shift through all 16 chains, no unknown control
output after both resets on the RTL and the synthesized netlist, the grade's derates, and
the outline, notch and utilization over the L (61.9% at the floorplan, 64.8% as placed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, slow corner
     - +0.2770 ns
     - +0.0533 ns
   * - hold slack, fast corner
     - +0.0439 ns
     - +0.0605 ns
   * - hclk setup and hold
     - +2.253 ns (slow), +0.106 ns (fast)
     - +2.165 ns (slow), +0.078 ns (fast)
   * - scan shift setup and hold
     - +25.03 ns (slow), +0.044 ns (fast)
     - +24.80 ns (slow), +0.060 ns (fast)
   * - core_clk mean latency, slow, typical, fast
     - 2.072, 1.346, 0.950 ns
     - 2.062, 1.337, 0.935 ns
   * - hclk mean latency, slow, typical, fast
     - 0.856, 0.557, 0.394 ns
     - 0.899, 0.566, 0.381 ns
   * - static IR drop, VDD and VSS
     - 0.149%, 0.132%
     - 0.519%, 0.471%
   * - synthesized cells
     - 86,175 (the patched RTL)
     - 86,002
   * - wire length
     - 7.784 m
     - 7.760 m
   * - power on the workload, typical corner
     - 103.71 mW
     - 103.44 mW
   * - timed end points
     - 74,262
     - 74,290

The hclk and scan shift figures are the worst slack of each path group in sign-off's setup
and hold reports of the modes ``func`` and ``shift``.

Power breakdown
---------------

``make power-breakdown POWER_SIGNOFF=build/signoff/baize_sgw`` split sign-off's power of the
workload (run ``test=workload``, typical corner, sign-off's extraction, every pin annotated)
on the record run's layout, which is this layout. The instances add up to 103.440 mW, as
sign-off's report does, and regrouped as sign-off groups them they give its clock,
sequential, combinational and macro figures to the microwatt.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Power (mW)
     - Share
   * - clock network (tree buffers, inverters, clock gates, SRAM branches)
     - 3,157
     - 23.24
     - 22.5%
   * - registers
     - 17,480
     - 69.69
     - 67.4%
   * - combinational logic
     - 83,845
     - 5.34
     - 5.2%
   * - SRAMs
     - 13
     - 4.00
     - 3.9%
   * - spare cells, ties, diodes, fill
     - 190,041
     - 1.18
     - 1.1%

.. list-table::
   :header-rows: 1

   * - Unit
     - Power (mW)
     - Share
   * - lanes 0 to 3
     - 8.83 to 9.00 each, 35.65 in all
     - 34.5%
   * - ``u_dispatch``
     - 5.78
     - 5.6%
   * - ``u_egress``
     - 4.31
     - 4.2%
   * - ``u_route``
     - 3.57
     - 3.4%
   * - image bank pipelines 0 to 3
     - 3.02 to 3.14 each
     - 12.0%
   * - ``u_ingress``
     - 2.58
     - 2.5%
   * - ``u_image_xbar``
     - 2.17
     - 2.1%
   * - clock network
     - 23.24
     - 22.5%

A cell whose name gives no unit is counted with the unit of the registers that its output
reaches first. Register power is mostly the internal power of the registers' own clock
pins, which the table counts with the registers and not with the clock network. The SRAMs'
4.0 mW is far under the plan's estimate of the memories. Sign-off takes the SRAM's power
from the kit's Liberty with the workload's activity on each pin, and whether it weighs the
enable, read and write pins together was not checked, so this figure is not a basis for
power work on the memories.

Release bars
------------

``signoff run signoff/baize_sgw.toml --release --out build/signoff/release`` then ran on the
same layout, with no pending sign-off row allowed, and passed in 1,345 s::

    PASS  drc          3 of 3 items passed, 1230 s
    PASS  lvs          10 of 10 items passed, 1318 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS baize_sgw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The pending row ``route_overflow`` is one of the project's own keys, which the release bars
do not read. It stays open (pnr-07-respin).

The kit's extra DRC rules are left out of a release at this size. They ran once on this GDS,
862 rules with no marker (drc-extra-1.3).

CI dry run
----------

``.ci/run`` ran on a clean clone of ``c4cb843`` with an empty ``HOME`` and exited 0 after
647 s: the proofs, sign-off's lock, design, bench, coverage and mutants checks, the egress
unit's testbench (seeds 1 to 3) and its four broken copies, each failing, then the flow at
full size to the streamed layout, the floorplan check with every pin against the pin table
and its moved-pin case, the early sign-off, the flow gate (28 of 28, the hold miss of
``flow_gate_hold`` listed) and the routed netlist EQUIVALENT to the RTL. The first dry run,
at ``b2087b6``, stopped at the flow gate on that hold miss, before the row listed it
(pnr-07-respin). Later commits change documents and records only.

