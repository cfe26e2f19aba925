release-1.0: make signoff from a clean checkout
================================================

Commit ``1a65f11`` was cloned into an empty folder next to the repository, with an
empty ``build/``, and ``make signoff`` ran there with ``NUM_CORES=8``. It synthesized
the RTL, ran the layout flow to the routed and streamed layout, timed it with sign-off's
slack, electrical and clocks groups, ran the ECO on that extraction, then the whole
sign-off and the project's own checks. It ended with exit 0 after 1,789 s of wall time.

The layout before the ECO is byte for byte the one that record-04 judged (DEF sha256
``5bd73895``). The ECO found nothing to repair::

    [INFO FLW-0974] before, func_fast   setup   2.831 ns, hold   0.020 ns
    [INFO FLW-0975] ECO: 0 cells added to the routed layout.

The final DEF is ``3714a885``, the same as the main build's. The GDS is ``033cd4b2``
and differs from the main build's (``44c5d52d``), because a GDS carries the time it was
written in its library and structure headers. A rebuild from the release commit therefore
gives another GDS checksum while the DEF stays the same (a rebuild of ``f63406d`` gave
``a3bdb523``). Release 1.1 will stream the GDS with fixed dates, so that a rebuild gives
the same checksum.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        13 of 13 items passed, 94 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 432 s
    PASS  mutants      2 of 2 items passed, 711 s
    PASS  ir           2 of 2 items passed, 878 s
    PASS  lvs          10 of 10 items passed, 1192 s
    PASS  drc          3 of 3 items passed, 1209 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS baize_sgw: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, func
     - +0.265 ns
   * - hold slack, fast corner, func and shift
     - +0.020 ns
   * - hold slack, slow and typical corners
     - +0.203 ns, +0.132 ns
   * - clock latency of core_clk, slow corner
     - 2.433 ns
   * - clock pin slew, typical corner
     - 129.8 ps
   * - static IR drop
     - 0.247% (2.96 mV)
   * - power on the workload, typical corner
     - 105.9 mW (26.5 mW in the clock network)
   * - lane_ops_pct
     - 94.1
   * - coverage
     - 99.82% of lines, 99.20% of branches
   * - mutants caught, all and control
     - 86.7% (26 of 30), 95% (19 of 20)
   * - cells synthesized, placed
     - 86,082, 106,449
   * - wire, vias
     - 7.87 m, 885,896
   * - DRC markers (main rules), router violations
     - 0, 0

Own checks
----------

::

    pass  every trunk piece is on Metal4 and Metal5 at twice the minimum width or is pin access
    clock slew func slow: worst 0.329 ns at clkbuf_leaf_1_core_clk/A
    pass  no TopMetal2 lines break the 5.0 um spacing of wide lines
    every chain shifted 64 bits through its length
    no control output unknown after both resets
    pass  utilization over the L at the floorplan is 62% +-2 61.9%, 2406 tie cells

Every clock slew run (three corners in each mode), the four derate runs, the eight
four-state reset runs (RTL and synthesized netlist) and the utilization check passed.

Not in this run
---------------

* The kit's extra DRC rules, which sign-off leaves out at this size; they ran once on the
  main build's GDS of the same layout (drc-extra).
* Global routing ends one track over the reserve on one gcell edge (route-07-overflow).
