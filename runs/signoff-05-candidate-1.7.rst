signoff-05-candidate-1.7: whole sign-off of release 1.7's first candidate
=========================================================================

The candidate is the layout of ``3446985`` (pnr-22-leaf), the two reset mends of rtl-22 on
release 1.6's flow with the two placement rules of pnr-22. It was built in a clean clone with
an empty ``build/`` by the steps of ``make signoff``: ``make final``, sign-off's timing run
(``--only slack,electrical,clocks``), the ECO stage on its extraction, then the whole sign-off
with ``--record`` at ``-j 6`` and ``make -k own-checks``. The run ended in SIGNOFF FAIL on the
static drop goal alone::

    PASS  slack        36 of 36 items passed, 728 s
    PASS  clocks       16 of 16 items passed, 1324 s
    PASS  crossings    8 of 8 items passed, 426 s
    PASS  gatesim      22 of 22 items passed, 2914 s
    PASS  ir           2 of 2 items passed, 2944 s
    PASS  mutants      2 of 2 items passed, 3192 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail ir_drop_pct: 0.16442 (at most 0.132)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL baize_sgw (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every one of the project's own checks passed (grade report, clock slew at every tree pin,
TopMetal2 spacing, scan shift through the 16 chains, four-state reset, derates and utilization
over the L). ``crossings`` accepts the crossing's ``core_in_reset`` pair without a reset, and
``gatesim`` ran every testbench run, ``core_status`` included, on the synthesized and the
final netlist. The mutant draw is the one of rtl-22, with the same survivors (9, 12, 25 and 29
of the default draw, 94 of the control draw). ``runs/signoff.csv`` holds this run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Candidate
   * - setup slack, slow corner
     - +0.114 ns
     - +0.167 ns (image bank 2's read data into its capture register)
   * - hold slack, fast corner
     - +0.029 ns
     - +0.010 ns (a scan input of lane 2's payload)
   * - clock pin slew at the typical corner
     - 141.6 ps
     - 141.2 ps
   * - clock tree slew, slow corner
     - 0.425 ns
     - 0.342 ns
   * - power in the window, typical corner
     - 134.17 mW
     - 135.54 mW
   * - static drop in the window, VDD and VSS
     - 0.126%, 0.123%
     - 0.164%, 0.159%
   * - core_clk mean latency, slow, typical, fast
     - 2.390, 1.559, 1.093 ns
     - 2.372, 1.569, 1.115 ns
   * - hclk mean latency, slow, typical, fast
     - 0.885, 0.547, 0.366 ns
     - 0.918, 0.572, 0.387 ns
   * - synthesized cells
     - 77,233
     - 77,245
   * - global routing overflow, first and full route
     - 2 on 2, 1 on 1
     - 7 on 7, 10 on 10

The drop
--------

Both peaks lie on one rail in the channel between image banks 3 and 2, at the foot of the
channel, where the hold buffers of image bank 2 and the tree's leaf cells crowd. ``make
ir-trace`` on this layout::

    VDD at u_image_bank_2.capture[62]$_DFF_P_ (1555.76, 1331.08) um
    sign-off: 1.198027 V, drop 1.973 mV (0.164%)
    rail: y 1330.56 um from x 1440.00 to 1565.28 um, 0.3068 ohm/um
    stacks on the rail: 1497.88 um (92.35 uA)

The rail's one stack, of four cut columns, carries 92.35 uA. The largest loads on the span are
``clkbuf_leaf_587_core_clk`` and its split (``sg13g2_buf_4``, 11.2 and 8.0 uA), the clock
gates ``clockgate$_330`` and ``clockgate$_205`` (8.0 and 7.8 uA), the tree inverters
``clkbuf_6_31__f_core_clk`` and its split (7.4 and 6.5 uA), and capture registers. The VSS peak
(1.91 mV, 0.159%) sits on the same span at (1513.9, 1326.45) um. The ECO stage's list of
stacks to widen, ``ECO_STACKS``, was read off release 1.6's layout and does not name this rail,
and the clock rail step kept these cells on it. The goal's row is in ``signoff/pending``, and
no remedy has been tried on this layout.

Latency
-------

core_clk reads -8, +22 and +23 ps from the chip's figures of 2.380, 1.547 and 1.092 ns, within
50 ps. hclk reads +62, +15 and -7 ps from release 1.2's 0.856, 0.557 and 0.394 ns, outside the
50 ps window at the slow corner, where release 1.6 read +29 ps. The flow's tree-stage check
held hclk inside its window by the estimate, so sign-off's offset on this tree is larger than
the one measured on release 1.6's (``CLOCK_ROOT_SIGNOFF_OFFSET``). This was not traced further.

Not run
-------

``signoff run --release``, a clean ``make signoff`` at the landing commit and the kit's extra
DRC rules were not run on this candidate, since it misses a goal.

Earlier releases built again
----------------------------

The sets that the drop-in comparison reads were built at their own commits in clean clones,
one whole sign-off at a time, on a machine that ran four to five layout and sign-off jobs at
once:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout against the released one
     - Sign-off
   * - 1.2
     - ``4a01562``, set by ``make handoff-eco`` at ``b111325``
     - ECO layout DEF ``f8874f82``, GDS ``b0e38324``, as released
     - the ECO configuration: SIGNOFF PASS, 30 checks
   * - 1.3
     - ``9d1cfb7``
     - DEF ``8f3d2d10``, GDS ``8749026a``, as released
     - SIGNOFF PASS, 29 checks
   * - 1.6
     - ``81c815e``
     - DEF ``b7356074``, GDS ``2440f77d``, netlist ``f02e8d7d``, as released
     - SIGNOFF FAIL on mutants alone, 28 checks passing

Release 1.6's run lost mutant 27 of the default draw (``frame_ready`` of lane 2 stuck at 1),
which the function checks of rtl-22 proved equivalent on the same module: its proof stayed
undecided within its 20 s processor limit while the machine's load was near 19 on 15 cores, and
the draw then caught 25 of 30. The load may also have left bank 3's lost-reset mutant undecided
in rtl-22's first check, which was not run again on a quiet machine, so a mutant verdict from a
loaded machine is not taken as final. ``make handoff`` at
release 1.3's commit stopped at the equivalence proof of its netlist, which passed but whose
recipe asked for a layout path that this clone did not set, and ``make -k handoff`` wrote every
other file of its set.
