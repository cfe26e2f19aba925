handoff-08-release: the hand-off set of release 1.5
===================================================

``make handoff`` ran in the clean checkout of ``5c0ecf2`` (release-1.5), on its layout (DEF
``441a8779``, GDS ``fc69c86a``, netlist ``f5e283b3``, the bytes of the main build) and on
its whole sign-off (``build/signoff/baize_sgw``, SIGNOFF OPEN with the power and drop goals
open), beside the release bars' run. It ended with exit 0 after 1,845 s and wrote 27 files
into ``build/handoff``. Lines from its log::

    pass  build/handoff/baize_sgw.def is the build/baize_sgw/final/baize_sgw.def that sign-off judged, sha256 441a8779...
    pass  build/handoff/baize_sgw.gds is the build/baize_sgw/final/baize_sgw.gds that sign-off judged, sha256 fc69c86a...
    pass  nothing of baize_sgw lies in the notch; the nearest shape is 1.640 um from it, on TopMetal1
    FAIL  build/handoff-work/notch_near/notch_near.gds draws within 7.500 um of the notch: Metal4 0.400 um from the west edge, ...
    pass  constraints/func.sdc at slow_1p08V_125C: 560 worst slacks of clock groups and of 271 ports agree with the original within 0.0005 ns (largest gap 0.0000 ns)
    pass  every trunk piece is on Metal4 and Metal5 at twice the minimum width or is pin access
    handoff: build/handoff holds 27 files of the layout in /work/release-1.5/build/baize_sgw/final, judged by build/signoff/baize_sgw

The ``FAIL`` line is the notch check's bad case, a copy with a Metal4 wire 0.4 um from the
notch, which it must refuse. The set itself holds every Metal2 to Metal5 and Via1 to Via4
shape 8.495 um or more from the notch's inner edges. The netlist was proved equal to the
RTL (``equivalence.txt``, EQUIVALENT, exit 0; the RTL last changed in ``a19c025``). Each
view was compared with the block at every port but the clocks and the constants, 259 in
func and 257 in shift, and each standalone SDC was timed in the open timer against the
repository's (2,132 and 2,112 worst slacks, largest gap 0.0000 ns). Every bad input of the
hand-off's checks failed as it must. ``pins.csv`` equals release 1.4's byte for byte. The
main build's set, written before from the same layout, differs only in the SPEF's date
line, the grade log and the integration notes. Once the release's documents had landed,
``make handoff`` ran again in the clean checkout at ``01aaa7e`` and at ``55e2fdc`` (exit 0): it
copied the integration notes and the stated differences of release 1.5 into the set and
left every file of the layout as it was. ``figures.rst`` against release 1.4's set
(handoff-07-release):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - core_clk mean latency, slow, typical, fast
     - 2.102, 1.372, 0.968 ns
     - 2.241, 1.440, 0.999 ns (the chip's figures 2.260, 1.469, 1.037)
   * - hclk mean latency, slow, typical, fast
     - 0.871, 0.540, 0.361 ns
     - 0.863, 0.540, 0.365 ns
   * - SRAMs ahead of the core_clk mean, slow corner
     - 0.562 to 1.138 ns
     - 0.611 to 1.014 ns
   * - static IR drop in the window, VDD and VSS
     - 0.239%, 0.212%
     - 0.225%, 0.160%
   * - left to the chip's grid, VDD and VSS
     - 1.76%, 1.79%
     - 1.77%, 1.84%
   * - slow view against the block, pessimistic and optimistic
     - 0.0628, 0.0009 ns
     - 0.0621, 0.0024 ns
   * - nearest shape to the notch, Metal4 and Metal5
     - 0.375, 0.335 um
     - 8.535, 8.495 um

Drop-in comparison
------------------

``make handoff-dropin`` compared ``build/handoff`` with ``build/handoff-1.4``, its hclk
insertion delay with ``build/handoff-1.2`` and its core_clk insertion delay with the
rebalanced figures of ``CLOCK_LATENCY`` (2.260, 1.469 and 1.037 ns), after the checkout
had moved to ``b63ac27`` for the comparison's bad copy of hclk and the stated differences.
The sets were copied from the main build (``build/handoff-1.4`` is release 1.4's set as
handoff-07-release wrote it). The first comparison, on the main build's set of the same
layout, failed on the antenna item alone; ``make handoff-dropin-state`` then wrote the 805
figures of 230 pins that moved the wrong way into ``doc/drop_in_differences.rst``, and the
comparison in the clean checkout passed:

::

    pass  outline and pins against build/handoff-1.4: DEF DIEAREA, LEF SIZE and OBS, 271 signal pins and the supply pins VDD, VSS identical in the DEF and the LEF
    pass  latency base: build/handoff-1.2 reproduces its figures.rst within 5 ps at every corner (largest gap +0.4 ps, hclk at fast_1p32V_m40C)
    pass  clock insertion delay against build/handoff-1.2 and the rebalanced figures: every clock at every corner within 50 ps (largest change 38.6 ps, core_clk at fast_1p32V_m40C)
    pass  standalone SDC against build/handoff-1.4: func.sdc, shift.sdc equal in content at every corner, reference registers left out
    pass  antenna against build/handoff-1.4: 2257 figures of 271 signal pins, none moved the wrong way but the 805 accepted
    pass  static IR drop against build/handoff-1.4: VDD, VSS at or below the base, or accepted
    pass  Liberty port timing against build/handoff-1.4: 1194 port figures of the func views within their budgets in both sets (least margin 0.1097 ns, scan_in[15] at fast_1p32V_m40C)
    drop-in: PASS

Of the antenna figures, 352 partial metal and 352 side areas grew with the new routes (up
to 179.3 um2 on Metal5 for ``ahb_hwdata[16]``), 53 cut areas grew, 17 diffusion areas fell
(11 AHB inputs lost release 1.4's antenna diode) and 31 gate areas fell, ``core_clk``'s
among them because its port now enters the root delay's ``sg13g2_buf_8``. The integration
notes state them (section Accepted drop-in differences).

Bad inputs
----------

``make handoff-dropin-bad`` ran on the main build's set of the same layout and then in the
clean checkout, and ended with exit 0 in both. Each bad copy failed its own item::

    FAIL  clock insertion delay against build/handoff-1.2 and the rebalanced figures: 1 of 6 beyond 50 ps: core_clk at slow_1p08V_125C 2.322 ns against 2.260 ns
    FAIL  clock insertion delay against build/handoff-1.2: 1 of 6 beyond 50 ps: hclk at slow_1p08V_125C 0.929 ns against 0.856 ns
    FAIL  antenna against build/handoff-1.4: 1 figure of 1 pin moved the wrong way and not accepted, first ahb_haddr[0] ANTENNAGATEAREA 0.090350 against 0.180700
    FAIL  standalone SDC against build/handoff-1.4: 1 difference, func.sdc, port delays (every corner): ... ing_data[12]: 3.1 to 3.0 in the new set
    FAIL  clock insertion delay against build/handoff-1.2: 2 of 6 beyond 50 ps: core_clk at slow_1p08V_125C 2.238 ns against 2.072 ns; core_clk at typ_1p20V_25C 1.439 ns against 1.346 ns
    FAIL  clock insertion delay against build/handoff-work/dropin-bad/missing: can't read build/handoff-work/dropin-bad/missing/baize_sgw.v: No such file or directory

The first run of the bad inputs made the hclk copy from release 1.4's set, where a first
hclk buffer one size smaller moves hclk by 19 ps only (0.890 ns), so that copy passed the
latency item and the target failed. The copy is now made from release 1.3's set, where the
same change gives 0.929 ns; against release 1.4's set as the base set it also fails the
antenna and drop items, which the case does not read.
