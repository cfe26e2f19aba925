release-1.4: make signoff from a clean checkout
================================================

Commit ``0414562`` was cloned into an empty folder next to the repository, with an empty
``build/`` and the locked limits copied in, and ``make signoff`` ran there with
``NUM_CORES=8``. It built release 1.4 from synthesis through the layout flow, timed it with
sign-off's slack, electrical and clocks groups, ran the ECO stage on that extraction (one
slew miss on a scan path into ``u_descriptor_bank_0.capture[10]``: 20 buffers and 11
resizes, no endpoint missing setup or hold), then ran the whole sign-off and the project's
own checks. It ended with exit 0 after 1,805 s of wall time. The final DEF ``42fed3f0``,
GDS ``13fe146e`` and netlist ``3219136b`` are byte for byte those of the main build, on
which the record run (record-14) was made.

Sign-off
--------

::

    figures: bench_lane_ops_pct=94.1 synth_cells=86136 ... power_mw=187.12 period_ns=7.692 setup_slack_ns=0.12513 hold_slack_ns=0.00066
            fail power_mw: 187.12 (at most 147.98) [open: ...]
            fail ir_drop_pct: 0.239 (at most 0.132) [open: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN baize_sgw (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Every check passed but ``goals``, whose two failing items are the release's power and
static drop goals, both listed in signoff/pending (``baize_sgw:goals:power_mw``,
``baize_sgw:goals:ir_drop_pct``). The verdict is therefore SIGNOFF OPEN, not SIGNOFF
PASS: release 1.4 is not signed off on its goals. Every other limit of the specification
is met on this layout.

Every own check passed: the grade report (no exception), clock slew within 0.45 ns at every
corner and mode (worst 0.266 ns at the slow corner, 0.258 ns at a lane's gate pin), no
TopMetal2 line, the scan shift through all 16 chains, no unknown control output after both
resets on the RTL and the synthesized netlist, the grade's derates, and the outline, notch
and utilization over the L (61.9% at the floorplan, 65.0% as placed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup slack, slow corner
     - +0.0533 ns
     - +0.1251 ns
   * - hold slack, fast corner
     - +0.0605 ns
     - +0.0007 ns
   * - hclk setup and hold
     - +2.165 ns (slow), +0.078 ns (fast)
     - +1.692 ns (slow), +0.060 ns (fast)
   * - scan shift setup and hold
     - +24.80 ns (slow), +0.060 ns (fast)
     - +24.58 ns (slow), +0.0007 ns (fast)
   * - core_clk mean latency, slow, typical, fast (release 1.2: 2.072, 1.346, 0.950)
     - 2.062, 1.337, 0.935 ns
     - 2.102, 1.372, 0.969 ns
   * - hclk mean latency, slow, typical, fast (release 1.2: 0.856, 0.557, 0.394)
     - 0.899, 0.566, 0.381 ns
     - 0.871, 0.540, 0.361 ns
   * - power in the window of sustained traffic, typical corner
     - 184.98 mW (pnr-08-window-1.3)
     - 187.12 mW
   * - power over the whole workload run, typical corner
     - 103.44 mW
     - 105.44 mW (``make power-whole``)
   * - static IR drop in the window, VDD and VSS
     - 0.513% on VDD (pnr-08-window-1.3)
     - 0.239%, 0.212%
   * - synthesized cells
     - 86,002
     - 86,136
   * - wire length
     - 7.760 m
     - 7.961 m
   * - clock trunk wire at global route, core_clk and hclk
     - 372.8 mm and 6.76 mm
     - 383.4 mm and 6.28 mm
   * - global routing, first route and full route
     - 3 tracks on 3 edges, 2 on 2
     - 4 on 4, 7 on 7 (open, route-09-overflow-1.4)
   * - spare groups, farthest register (flow gate)
     - 215, 187 um core_clk, 157 um hclk
     - 215, 172.6 um core_clk, 175.1 um hclk
   * - timed end points
     - 74,290
     - 74,290

The hclk and scan shift figures are the worst slack of each path group in sign-off's setup
and hold reports of the modes ``func`` and ``shift``. The worst hold endpoint of both modes
is the same scan path, ``lanes[3].u_lane.queue_entry[55]`` to
``lanes[3].u_lane.decode_word[3]`` (its SCD pin), at +0.66 ps after the 50 ps hold
uncertainty and the early aging derate: it passes, with no margin beyond the
specification's. The trunk wire is that of ``make trunk-wire-grt`` on each release's
global route database (the guides' long sides, Metal1 to Metal3 being via landings; Metal4
and Metal5 alone: 288.4 mm and 298.3 mm on core_clk, +3.4%).

Power
-----

``make power-breakdown`` split sign-off's power in the window on this layout and on
release 1.3's layout measured in the same window (pnr-08-window-1.3). Both add up to their
report's figure.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.3 (mW)
     - Release 1.4 (mW)
   * - clock network (tree buffers, inverters, the lanes' 296 gates, SRAM branches)
     - 23.42
     - 25.33
   * - registers
     - 89.73
     - 90.21
   * - combinational logic
     - 21.41
     - 21.16
   * - SRAMs
     - 49.21
     - 49.22
   * - spare cells, ties, diodes, fill
     - 1.20
     - 1.20
   * - all
     - 184.98
     - 187.12

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.3 (mW)
     - Release 1.4 (mW)
   * - lanes 0 to 3
     - 59.75
     - 60.21
   * - the 13 SRAM units (macro, capture registers, branch)
     - 56.05
     - 56.02
   * - image bank pipelines 0 to 3
     - 19.52
     - 19.59
   * - ``u_dispatch``
     - 6.31
     - 6.31
   * - ``u_egress``
     - 4.80
     - 4.78
   * - ``u_image_xbar``
     - 3.99
     - 3.76
   * - ``u_route``
     - 3.90
     - 3.91
   * - ``u_ingress``
     - 2.18
     - 2.16
   * - ``u_regs``, ``u_cdc``, ``u_ahb``, reset synchronizer
     - 3.85
     - 3.86
   * - clock network
     - 23.42
     - 25.33

The clock network rose by 1.91 mW: the root chain at the strongest sizes (internal power of
the three inverters swapped to ``sg13g2_inv_16``) and 37 more tree cells. Release 1.4 has
no clock gate beyond release 1.3's: the gating report (runs/gating_report.rst, on the
netlist of this release's RTL, sha256 ``ea94471c``) gives 7,180 of 17,480 registers behind
the lanes' 296 gates and lists every ungated group with its reason. The three layouts with
gates beyond the lanes and their figures are in runs/pnr-08-clock-gating.rst; none held
the latency and the routing, and the power goal of 147.98 mW stays open.

The static drop fell from 0.513% to 0.239% on VDD in the window, now that the hclk tree's
buffers, delay cells and repair cells join the hclk region at every step (review row H5):
release 1.3 pushed them to the region's edge. Over the whole run
(``signoff run`` on the configuration without the window, ``--only ir``) it reads 0.225% on
VDD and 0.215% on VSS, almost the window's figures at 56% of the window's power, so the
drop follows the current in a few spots and not the block's total. The peaks lie in the
channels between the SRAM columns of the west leg: in the window VDD peaks between image
banks 3 and 2 (``_130082_``, 1.472, 1.708 mm), where the image pipelines stream; over the
whole run VDD peaks at an hclk leaf buffer at the top of the channel between the routing
table and image bank 3 (``clkbuf_leaf_36_hclk``, 1.235, 2.057 mm), where release 1.3
peaked; VSS peaks at that channel's top in both (1.058, 2.060 mm). The goal of 0.132% is
release 1.2's drop on VSS, from before the hclk registers moved into the north strip; the
grid and its supply pins are held by release 1.4. Density caps and cell padding at the
peaks, tried after the release run, did not meet the goal either (ir-01-hotspots-1.4). It
stays open.

Testbench
---------

The sign-off bench and its cases are release 1.3's, held by the lock (``signoff lock``
passed in the run). ``tb/sgw_tb_ahb.svh`` differs from release 1.3's in the ID constant
alone::

    -  localparam logic [7:0]  ID_BASE_REVISION  = 8'h03;
    +  localparam logic [7:0]  ID_BASE_REVISION  = 8'h04;

Its comment ``// ID fields of release 1.3`` was left as it was, so that the file's
difference stays the constant. The RTL differs from release 1.3's in ``BASE_REVISION``
of ``rtl/sgw_ahb.v`` alone.

Release bars
------------

``signoff run signoff/baize_sgw.toml --release --out build/signoff/release`` then ran on the
same layout, with no pending sign-off row allowed, and failed after 1,253 s on the two goals
alone::

    PASS  drc          3 of 3 items passed, 1191 s
    PASS  lvs          10 of 10 items passed, 1228 s
            fail power_mw: 187.12 (at most 147.98) [open: ...]
            fail ir_drop_pct: 0.239 (at most 0.132) [open: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL baize_sgw (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Release 1.4 therefore does not pass the release bars. The goals were not relaxed: each
missed after the attempts of runs/pnr-08-clock-gating.rst and stays in signoff/pending
with its best figure and what limits it, and the release went on as the specification's
rule for a missed goal allows.

The pending row ``route_overflow`` is one of the project's own keys, which sign-off does
not read; it stays open with release 1.4's figures (route-09-overflow-1.4). The row
``flow_gate_hold`` was removed after this run, because the layout that CI builds reads
hold +0.028 ns in the flow gate (ci-dry-17).

The kit's extra DRC rules are left out of a release at this size. They ran once on this GDS,
862 rules with no marker (drc-extra-1.4).

The reasons that the run printed for the goal ``ir_drop_pct`` came from the pending row at
``0414562``, which said that the drop follows the block's total power. The whole run's
drop, measured after the release run (0.225% on VDD against 0.239% in the window), shows
that it does not; the row was corrected in ``ed17ddd``.

CI dry run
----------

``.ci/run`` ran on a clean clone of ``0414562`` with an empty ``HOME`` and exited 0 after
648 s: the proofs, sign-off's lock, design, bench, coverage and mutants checks, the power
window check and its two bad windows, the egress unit's testbench and its broken copies,
then the flow at full size to the streamed layout, the floorplan check with every pin
against the pin table and its cases, the early sign-off, the flow gate (28 of 28, hold
+0.028 ns by the flow's extraction on the layout without the ECO stage) and the routed
netlist EQUIVALENT to the RTL (ci-dry-17). Later commits change documents, records, the
pending list and the checks' cases; the dry run at ``4fa1644``, after the release records, exited 0 after 666 s (ci-dry-18).
