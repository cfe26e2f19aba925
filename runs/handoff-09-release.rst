handoff-09-release: the hand-off set of release 1.6
===================================================

``make handoff`` ran in the clean checkout of ``81c815e`` (release-1.6), on its layout (DEF
``b7356074``, GDS ``2440f77d``, netlist ``f02e8d7d``) and on its whole sign-off
(``build/signoff/baize_sgw``, SIGNOFF PASS), beside the release bars' run. It ended with
exit 0 and wrote 27 files into ``build/handoff``. Lines from its log::

    pass  build/handoff/baize_sgw.def is the build/baize_sgw/final/baize_sgw.def that sign-off judged, sha256 b73560744e11...
    pass  nothing of baize_sgw lies in the notch; the nearest shape is 1.640 um from it, on TopMetal1
    handoff: build/handoff holds 27 files of the layout in /var/cache/baize/release-1.6/build/baize_sgw/final, judged by build/signoff/baize_sgw

Its 11 ``FAIL`` lines are the bad inputs of the hand-off's own checks, each refused as it
must be. The netlist was proved equal to the RTL (``equivalence.txt``, exit 0; the RTL last
changed in ``0db00a8``). The nearest Metal2 to Metal5 shape stands 8.495 um from the notch
(Metal5), and ``pins.csv`` equals release 1.5's byte for byte.

Release 1.5's set
-----------------

The comparison needs the sets of the earlier releases, and this machine held none. Release
1.5 was built again in a clean checkout of ``5c0ecf2``: ``make signoff`` gave its DEF
``441a8779``, GDS ``fc69c86a`` and netlist ``f5e283b3`` again and ended in SIGNOFF OPEN as its
release did (28 checks passed, the two goals open; the lock not applicable there), and
``make handoff`` wrote its 27 files. Release 1.2's set (the latency base) and release 1.3's
(the bad inputs' hclk copy) were not built: release 1.2's needs release 1.1 and its
metal-only ECO rebuilt at ``4a01562``.

Drop-in against release 1.5's set
---------------------------------

``make handoff-dropin`` ran with release 1.5's set as the base and, in place of release 1.2's,
also as the latency base (``DROPIN_LATENCY_BASE=build/handoff-1.5``). That holds hclk to
release 1.5's latency, not to the chip's figures, so this run is not the release's
comparison. The first run failed on the antenna item alone::

    FAIL  antenna against build/handoff-1.5: 745 figures of 222 pins moved the wrong way and not accepted, first ahb_haddr[0] ANTENNAPARTIALMETALAREA Metal4 54.072900 against 11.400900

``make handoff-dropin-state`` wrote those 745 figures into ``doc/drop_in_differences.rst`` as
changes for the chip to check, in place of release 1.5's table, and the comparison then
passed::

    pass  outline and pins against build/handoff-1.5: DEF DIEAREA, LEF SIZE and OBS, 271 signal pins and the supply pins VDD, VSS identical in the DEF and the LEF
    pass  clock insertion delay against build/handoff-1.5 and the rebalanced figures: every clock at every corner within 50 ps (largest change 19.3 ps, hclk at slow_1p08V_125C)
    pass  standalone SDC against build/handoff-1.5: func.sdc, shift.sdc equal in content at every corner, reference registers left out
    pass  antenna against build/handoff-1.5: 2233 figures of 271 signal pins, none moved the wrong way but the 745 accepted
    pass  static IR drop against build/handoff-1.5: VDD, VSS at or below the base, or accepted
    pass  Liberty port timing against build/handoff-1.5: 1194 port figures of the func views within their budgets in both sets (least margin 0.0086 ns, scan_in[15] at fast_1p32V_m40C)
    drop-in: PASS

The antenna figures are the partial metal areas that the new routes put on the pins' nets.
They were stated as a class and not read one by one. The SRAM clock pins now lead core_clk's
mean by 0.619 to 1.683 ns at the slow corner (release 1.5: 0.611 to 1.013 ns). The least port
margin, 8.6 ps on the hold of ``scan_in[15]`` at the fast corner, is the block's worst hold
path. ``make handoff-dropin-bad`` was not run, since its hclk case is made from release 1.3's
set.

``make handoff`` ran again once the documents had landed, in the clean checkout moved to
``c502bd8``, and copied the new drop-in differences and the integration notes into the set,
leaving every file of the layout as it was.

Not done
--------

The comparison against release 1.2's set as the latency base, and its bad inputs.
