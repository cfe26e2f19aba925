handoff-04-release: the hand-off set of release 1.1
===================================================

``make -k -j2 handoff`` ran in the clean checkout of ``b578a6e`` after release-1.1, on the
layout that sign-off judged and on its whole run (``build/signoff/baize_sgw``). It ended
with exit 0 after 1,087 s and wrote 26 files::

    pass  build/handoff/baize_sgw.gds is the build/baize_sgw/final/baize_sgw.gds that sign-off judged, sha256 45e3252a...
    pass  build/handoff/baize_sgw.def is the build/baize_sgw/final/baize_sgw.def that sign-off judged, sha256 7587122a...
    pass  nothing of baize_sgw lies in the notch; the nearest shape is 1.640 um from it, on 126/2
    pass  every trunk piece is on Metal4 and Metal5 at twice the minimum width or is pin access
    pass  constraints/func.sdc at slow_1p08V_125C: 560 worst slacks of clock groups and of 271 ports agree with the original within 0.0005 ns (largest gap 0.0000 ns)
    pass  build/handoff/baize_sgw_func_fast_1p32V_m40C.lib reads back with the abstract's pins and the block's timing at 259 ports, and is faster than slow_1p08V_125C and typ_1p20V_25C at every output
    handoff: build/handoff holds 26 files of the layout in /work/release-1.1/build/baize_sgw/final, judged by build/signoff/baize_sgw

The netlist was proved equal to the RTL (``equivalence.txt``: the equivalence check ended with exit 0). Each view was
compared with the block at every port but the clocks and the constants, 259 in func and 257
in shift, and each standalone SDC was timed in the open timer against the repository's
(2,132 and 2,112 worst slacks, largest gap 0.0000 ns). Every bad input of the hand-off's
checks failed as it must.

.. list-table::
   :header-rows: 1

   * - Corner
     - View against the block, most pessimistic and most optimistic
     - Worst clock to output, core_clk and hclk (func)
   * - slow
     - 0.068 ns, 0.0058 ns
     - 6.070 ns (``scan_out[3]``), 2.872 ns (``ahb_hrdata[12]``)
   * - typical
     - 0.019 ns, 0
     - 3.597 ns, 1.681 ns
   * - fast
     - 0.015 ns, 0
     - 2.354 ns, 1.098 ns

Against release 1.0 (``pins.csv`` of handoff-03 and of this set), 161 of the 273 pins moved
along their edges, by 34 um at the median and 488 um at most (``ahb_hprot[1]``). Every pin
stays in its window, on its edge and on its layer. The pin placer places the pins from the
netlist, and the release held only the die, so the chip must take the pins of 1.1 from this
set. The notch clearance on Metal4 and Metal5 fell from about 9 um to 6.6 um and stays above
the layers' minimum spacing.

``doc/integration.rst`` carries these figures.
