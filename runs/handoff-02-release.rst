handoff-02-release: the hand-off set of release 1.0
====================================================

After ``make signoff`` and the ``--release`` run had passed in the clean checkout of commit
``1a65f11`` (release-1.0), ``make handoff`` ran there on the signed-off layout and on the
whole sign-off's folder. It ended with exit 0 after 119 s and wrote 26 files::

    pass  build/handoff/baize_sgw.gds is the build/baize_sgw/final/baize_sgw.gds that sign-off judged, sha256 033cd4b2f1bf417e...
    pass  every trunk piece is on Metal4 and Metal5 at twice the minimum width or is pin access
    pass  nothing of baize_sgw lies in the notch; the nearest shape is 1.640 um from it, on 126/2
    pass  constraints/func.sdc at slow_1p08V_125C: 560 worst slacks of clock groups and ports agree with the original within 0.0005 ns (largest gap 0.0000 ns)
    pass  build/handoff/baize_sgw_func_fast_1p32V_m40C.lib reads back with the abstract's pins and the block's port timing, and is faster than typ_1p20V_25C
    handoff: the checks refuse the slow view as the fast one, scaled delays, the repository's SDC, a moved budget, another GDS and a wire in the notch

The routed netlist was proved equal to the RTL in the same run (``equivalence.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - handoff-01 (copy of the frozen route)
     - handoff-02 (release)
   * - GDS held to sign-off's checksum
     - no GDS in that report
     - pass
   * - grade report
     - 725 exceptions
     - no exception
   * - standalone SDC, both modes, every corner
     - exact
     - exact
   * - views against the block, most pessimistic (slow, typical, fast)
     - 0.047, 0.014, 0.014 ns
     - 0.058, 0.018, 0.017 ns
   * - IR drop figures
     - missing from that report
     - VDD 0.247%, VSS 0.209%
   * - nearest shape to the notch
     - 1.30 um (Metal5)
     - 1.64 um (TopMetal1)

The figures of ``doc/integration.rst`` now come from this run's ``figures.rst`` and
``notch.txt``, and its pin and strap tables from ``scripts/handoff_pins.py`` on the
released DEF.

Not run
-------

* The cross-check of the standalone SDC's port slacks in the open timer (handoff-01 ran
  it once by hand) was not repeated on the release.
* The views are compared with the block at 24 sampled ports, not at every port.
