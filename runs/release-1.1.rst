release-1.1: make signoff from a clean checkout
================================================

Commit ``b578a6e`` was cloned into an empty folder next to the repository, with an empty
``build/``, and ``make signoff`` ran there with ``NUM_CORES=8``. It synthesized the RTL,
ran the layout flow with the spare groups to the routed and streamed layout, timed it with
sign-off's slack, electrical and clocks groups, ran the ECO on that extraction, then the
whole sign-off and the project's own checks. It ended with exit 0 after 1,631 s of wall
time.

Before the ECO the layout missed one design rule, as on the main build (record-07)::

    FAIL  electrical   17 of 19 items passed, 140 s
          fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer11825/A 0.9251 ns (at most 0.9)

The ECO repaired it on sign-off's extraction with two buffers and one resized cell, routed
five nets again and left timing as it was (setup +0.276 ns, hold +0.044 ns in its own
scenes). The final DEF is ``7587122a`` and the GDS ``45e3252a``, both byte for byte those
of the main build at the same commit. The GDS is streamed without dates since this release,
so a rebuild gives the same checksum.

An earlier attempt at ``9b88ddf`` failed the same electrical item after an ECO that repaired
only timing, and was stopped during DRC (release-try in the runs table).

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        13 of 13 items passed, 77 s
    PASS  antenna      1 of 1 items passed, 146 s
    PASS  electrical   19 of 19 items passed, 243 s
    PASS  slack        36 of 36 items passed, 258 s
    PASS  clocks       16 of 16 items passed, 444 s
    PASS  mutants      2 of 2 items passed, 750 s
    PASS  ir           2 of 2 items passed, 775 s
    PASS  drc          3 of 3 items passed, 1114 s
    PASS  lvs          10 of 10 items passed, 1123 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS baize_sgw: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, slow corner, func
     - +0.265 ns
     - +0.277 ns
   * - hold slack, fast corner, func and shift
     - +0.020 ns
     - +0.044 ns
   * - hold slack, slow and typical corners
     - +0.203 ns, +0.132 ns
     - +0.231 ns, +0.151 ns
   * - clock latency of core_clk, slow corner
     - 2.433 ns
     - 2.071 ns
   * - clock pin slew, typical corner
     - 129.8 ps
     - 125.5 ps
   * - static IR drop, VDD and VSS
     - 0.247%, 0.209%
     - 0.149% (1.79 mV), 0.132%
   * - power on the workload, typical corner
     - 105.9 mW (26.5 mW in the clock network)
     - 103.7 mW (23.5 mW in the clock network)
   * - lane_ops_pct
     - 94.1
     - 94.1
   * - coverage
     - 99.82% of lines, 99.20% of branches
     - the same
   * - mutants caught, all and control
     - 86.7% (26 of 30), 95% (19 of 20)
     - the same
   * - cells synthesized, placed
     - 86,082, 106,449
     - 86,109, 108,345 (1,863 spare cells)
   * - wire, vias
     - 7.87 m, 885,896
     - 7.77 m, 889,480
   * - DRC markers (main rules), router violations
     - 0, 0
     - 0, 0

Own checks
----------

::

    pass  every trunk piece is on Metal4 and Metal5 at twice the minimum width or is pin access
    grade report: pieces off Metal4 and Metal5 of 0 to 4 um: 1549 (1549 pin access, 0 exceptions), 623.30 um
    clock slew func slow: worst 0.296 ns at clkbuf_leaf_752_core_clk/A
    pass  no TopMetal2 lines break the 5.0 um spacing of wide lines
    every chain shifted 64 bits through its length
    no control output unknown after both resets
    pass  die is the outline of flow/config.mk, 3544.32 x 2366.28 um 3544.32 x 2366.28 um
    pass  utilization over the L at the floorplan is 62% +-2 61.9%, 2406 tie cells

Every clock slew run (three corners in each mode), the four derate runs, the eight
four-state reset runs (RTL and synthesized netlist) and the utilization check passed. The
scan shift ran through all 16 chains, the spare registers included.

Release bars
------------

``signoff run signoff/baize_sgw.toml --release`` then ran on the same layout in its own
output folder and passed in 1,227 s::

    PASS  drc          3 of 3 items passed, 1183 s
    PASS  lvs          10 of 10 items passed, 1200 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS baize_sgw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant survivors are those of release 1.0 (2, 9, 12 and 28 of the default draw and 94
of the control draw), answered in mut-03-survivors.

Not in this run
---------------

* The kit's extra DRC rules, which sign-off leaves out at this size. They ran once on the
  same GDS afterwards, with no marker (drc-extra-1.1).
* Global routing ends 3 tracks over the reserve on three gcell edges (route-07-overflow,
  eco-01-spares).
* The flow gate and the floorplan check are CI's and ran on the main build of the same
  layout (``make flow-gate``: 28 passed, ``make check-floorplan``: 23 passed).
