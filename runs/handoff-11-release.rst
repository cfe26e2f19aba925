handoff-11-release: the hand-off set of release 1.7 and its drop-in against release 1.6
========================================================================================

``make handoff`` ran in the clean clone of the candidate build (pnr-23-drop-latency), on its
layout (DEF ``3f857699``, GDS ``20d8d724``, netlist ``298c1469``) and on its whole sign-off
(``build/signoff/baize_sgw``, SIGNOFF PASS), beside the release run, which rebuilt the same
bytes (release-1.7). It ended with exit 0 in 4,062 s and wrote 27 files into
``build/handoff``. Lines from its log::

    pass  build/handoff/baize_sgw.def is the build/baize_sgw/final/baize_sgw.def that sign-off judged, sha256 3f857699307d...
    pass  nothing of baize_sgw lies in the notch; the nearest shape is 1.640 um from it, on TopMetal1
    handoff: build/handoff holds 27 files of the layout in /var/cache/baize/rel-1.7b/build/baize_sgw/final, judged by build/signoff/baize_sgw

Its 11 ``FAIL`` lines are the bad inputs of the hand-off's own checks, each refused as it
must be. The netlist was proved equal to the RTL (``equivalence.txt``, exit 0; the RTL last
changed in ``1eb96a8``). The nearest Metal2 to Metal5 shape stands 8.495 um from the notch
(Metal5), as in release 1.6, and ``pins.csv`` equals release 1.6's byte for byte.

Drop-in against release 1.6's set
---------------------------------

``make handoff-dropin`` ran with release 1.6's set as the base and release 1.2's set as the
latency base, both built at their own commits (handoff-10-sets), and core_clk held to the
rebalanced figures. The first run failed on the antenna item alone::

    FAIL  antenna against build/handoff-1.6: 711 figures of 227 pins moved the wrong way and not accepted, first ahb_haddr[0] ANTENNAPARTIALMETALAREA Metal3 1.212900 against 0.144900

``make handoff-dropin-state`` wrote those 711 figures into ``doc/drop_in_differences.rst`` as
changes for the chip to check, in place of release 1.6's table, and the comparison then
passed::

    pass  outline and pins against build/handoff-1.6: DEF DIEAREA, LEF SIZE and OBS, 271 signal pins and the supply pins VDD, VSS identical in the DEF and the LEF
    pass  latency base: build/handoff-1.2 reproduces its figures.rst within 5 ps at every corner (largest gap +0.4 ps, hclk at fast_1p32V_m40C)
    pass  clock insertion delay against build/handoff-1.2 and the rebalanced figures: every clock at every corner within 50 ps (largest change 29.8 ps, hclk at fast_1p32V_m40C)
    pass  standalone SDC against build/handoff-1.6: func.sdc, shift.sdc equal in content at every corner, reference registers left out
    pass  antenna against build/handoff-1.6: 2164 figures of 271 signal pins, none moved the wrong way but the 711 accepted
    pass  static IR drop against build/handoff-1.6: VDD, VSS at or below the base, or accepted
    pass  Liberty port timing against build/handoff-1.6: 1194 port figures of the func views within their budgets in both sets (least margin 0.0721 ns, scan_in[15] at fast_1p32V_m40C)
    drop-in: PASS

.. list-table:: Mean clock arrival against the chip's figures
   :header-rows: 1

   * - Clock
     - Corner
     - Chip's figure (ns)
     - Release 1.7 (ns)
     - Difference
   * - core_clk
     - slow
     - 2.380
     - 2.3525
     - -27.5 ps
   * - core_clk
     - typical
     - 1.547
     - 1.5491
     - +2.1 ps
   * - core_clk
     - fast
     - 1.092
     - 1.0963
     - +4.3 ps
   * - hclk
     - slow
     - 0.8561
     - 0.8674
     - +11.3 ps
   * - hclk
     - typical
     - 0.5570
     - 0.5389
     - -18.1 ps
   * - hclk
     - fast
     - 0.3944
     - 0.3646
     - -29.8 ps

The first candidate's set failed this comparison on hclk at the slow corner (+62 ps) and on
the drop (handoff-10-sets). The antenna figures are the partial metal areas that the new routes
put on the pins' nets, and were stated as a class and not read one by one. The SRAM clock pins
lead core_clk's mean by 0.627 to 1.554 ns at the slow corner.

``make handoff-dropin-bad`` ran on this set, with release 1.3's set as the hclk copy's base,
and each bad input failed its own item: a buffer at the core_clk root, a smaller first buffer
of the hclk tree against release 1.2's set, a halved gate area, a moved ingress budget, a
missing latency base and core_clk held to release 1.2's figures; the gate area passed once
listed, and the hclk copy against release 1.3's set.
