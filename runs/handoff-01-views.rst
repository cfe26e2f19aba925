handoff-01: the hand-off set built from a copy of the routed layout and read back
==================================================================================

``make handoff`` at ``bd7769a`` built the hand-off set from a copy of a
routed layout taken before its ECO (DEF sha256 ``96aff61f``), with sign-off's
extraction and report of that copy, a run of the slack, electrical and clocks
groups. The set and its work went into build folders of the hand-off's own, and
the equivalence proof ran in one of them as well::

    make -k -j3 handoff HANDOFF_DIR=build/handoff-dev/set HANDOFF_WORK=build/handoff-dev/work \
        HANDOFF_FROM=build/handoff-dev/final HANDOFF_SIGNOFF=build/handoff-dev/signoff

The whole set took under a minute of wall time. Every timing session ran in the
router's timer, 2 to 7 s each. The layout flow and sign-off were not run.

Constraints
-----------

Each mode's SDC was read on the layout in four sessions (one at each corner
with its role, one with all three corners and none) and written out. The
sessions differed only in the derates and in the register that each clock's
port budgets count from, so those went into one branch for each role::

    handoff: wrote .../constraints/func.sdc, 2 create_clock, 296 set_input_delay, 236 set_output_delay,
        2 set_case_analysis, 3 set_max_delay, 3 set_false_path; 301 lines common, 535 by corner

A first writer with one reference register for all corners, picked over the
three corners together, missed the one-corner sessions by up to 0.06 ns on the
hold of the ``core_clk`` outputs, because the two registers' early arrivals
differ although their mean latencies agree. With one branch for each corner the
standalone SDC, read in the hand-off folder alone, matched the repository's SDC
exactly at all three corners and without a role, in both modes::

    pass  constraints/func.sdc at slow_1p08V_125C: 560 worst slacks of clock groups and ports agree
          with the original within 0.0005 ns (largest gap 0.0000 ns)

Two of these sessions also ran once by hand, with the repository and the
sign-off tool's folder hidden by an empty mount over each, and they passed
alike. In the open timer at the slow corner, func mode, the standalone SDC's
port slacks came within 0.0096 ns of the repository's, because that timer's
branch of the port budget procs picks neighbouring registers. That timer also
reads an output delay's reference register the other way round (late arrival
for setup, early for hold, no reconvergence credit), which moved the worst
``core_clk`` output slack from 1.846 to 2.136 ns for setup and from 0.182 to
0.427 ns for hold. Register to register slack agreed within 1 ps.

Views
-----

The first views failed the new transition check. The timing model writer had
given each input the limit of its first cell inside, 0.899 ns on both clock
ports and 2.5 ns on the unread AHB inputs. The view step now writes the grade's
0.45 and 0.9 ns onto the pins where they are tighter::

    limits: every input at most 0.9 ns, the clock pins core_clk, hclk at most 0.45 ns
    views: baize_sgw_func_slow_1p08V_125C against the block at slow_1p08V_125C, 46 figures,
           at most 0.0469 ns pessimistic and 0.0000 ns optimistic

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - handoff-01
   * - timing views
     - 3, func mode only
     - 6, func and shift at each corner
   * - SDC in the set
     - the repository's, needing sign-off's procs and the build folder's grade
     - one for each mode standing alone, equal in timing to the repository's
   * - read-back of a view
     - pins, and clock to output falling with the corner
     - also setup, hold and arrivals at 24 ports against the block within 2%
       or 0.060 ns pessimistic and 0.010 ns optimistic, and the transition limits
   * - GDS
     - copied
     - held to the sha256 that sign-off judged
   * - parasitics
     - sign-off's if newer than the DEF, else our own extraction
     - sign-off's only, for the DEF that its report names
   * - other files
     -
     - pins, the notch's clearance, the equivalence proof, the figures of the notes

Every bad input was refused::

    FAIL  .../bad/baize_sgw_func_fast_1p32V_m40C.lib differs from the block at fast_1p32V_m40C in 44 of its port figures
    FAIL  .../bad/baize_sgw_func_slow_1p08V_125C.lib differs from the block at slow_1p08V_125C in 22 of its port figures
    FAIL  constraints/original.sdc still uses 'source'
    FAIL  constraints/moved.sdc at slow_1p08V_125C differs from the original in 1 of 560 worst slacks, by more than 0.0005 ns
    FAIL  .../baize_sgw.gds (sha256 3568b696...) is not the build/baize_sgw/final/baize_sgw.gds that .../bad/report.json judged
    FAIL  .../bad/notch_shape.gds draws 1 shapes inside the notch

What failed and what was not checked
------------------------------------

``make handoff`` ended with three failures, each from the copy and not from the
set's own checks, so no ``SHA256SUMS`` was written.

* The copy's sign-off report judged no GDS, being a timing run, so the GDS
  rule had nothing to compare with::

      FAIL  .../signoff/report.json names 0 files baize_sgw.gds among its inputs, so it did not
            judge exactly one (its checks: slack, clocks, electrical)

* The same report has no IR drop, so ``figures.rst`` was not written. Its
  tables were printed, and the notes take their IR figures from signoff-01.
* The grade report as ``4c911bf`` has it, which counts every trunk piece off
  Metal4 and Metal5 as an exception unless it is pin access, found 725 such
  pieces on 420 nets of this layout and failed.

The netlist was proved equal to the RTL of ``4be760b`` in about 15 s of the
proof itself. The clearance to the notch is at least 1.30 um on every layer
(Metal5 nearest). The ``SHA256SUMS`` rule, which now removes files that the set
no longer holds, was tried on a small folder only. The views were compared with
the block at 24 ports, six of each interface, not at every port.
