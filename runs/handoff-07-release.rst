handoff-07-release: the hand-off set of release 1.4
===================================================

``make handoff`` ran in the clean checkout of ``0414562`` (release-1.4), on its layout (DEF
``42fed3f0``, GDS ``13fe146e``, netlist ``3219136b``, the bytes of the main build) and on
its whole sign-off (``build/signoff/baize_sgw``, SIGNOFF OPEN with the power and drop goals
open), beside the release bars' run, from 14:18 to 14:52 UTC. It ended with exit 0 and
wrote 27 files into ``build/handoff``. Lines from its log::

    pass  build/handoff/baize_sgw.gds is the build/baize_sgw/final/baize_sgw.gds that sign-off judged, sha256 13fe146e...
    pass  build/handoff/baize_sgw.def is the build/baize_sgw/final/baize_sgw.def that sign-off judged, sha256 42fed3f0...
    pass  nothing of baize_sgw lies in the notch; the nearest shape is 0.335 um from it, on Metal5
    pass  constraints/func.sdc at slow_1p08V_125C: 560 worst slacks of clock groups and of 271 ports agree with the original within 0.0005 ns (largest gap 0.0000 ns)
    pass  every trunk piece is on Metal4 and Metal5 at twice the minimum width or is pin access
    handoff: build/handoff holds 27 files of the layout in /work/release-1.4/build/baize_sgw/final, judged by build/signoff/baize_sgw

The netlist was proved equal to the RTL (``equivalence.txt``, EQUIVALENT, exit 0; the RTL
last changed in ``9ab504c``, and no file of ``rtl/`` differs from it). Each view was
compared with the block at every port but the clocks and the constants, 259 in func and 257
in shift, and each standalone SDC was timed in the open timer against the repository's
(2,132 and 2,112 worst slacks, largest gap 0.0000 ns). Every bad input of the hand-off's
checks failed as it must. ``pins.csv`` equals release 1.3's byte for byte. ``figures.rst``
against release 1.3's set (handoff-06-release):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - core_clk mean latency, slow, typical, fast
     - 2.062, 1.337, 0.935 ns
     - 2.102, 1.372, 0.968 ns
   * - hclk mean latency, slow, typical, fast
     - 0.899, 0.566, 0.381 ns
     - 0.871, 0.540, 0.361 ns
   * - SRAMs ahead of the core_clk mean, slow corner
     - 0.493 to 1.131 ns
     - 0.562 to 1.138 ns
   * - static IR drop, VDD and VSS (sign-off's power basis)
     - 0.519%, 0.471% (whole run)
     - 0.239%, 0.212% (window of sustained traffic)
   * - left to the chip's grid, VDD and VSS
     - 1.48%, 1.53%
     - 1.76%, 1.79%
   * - slow view against the block, pessimistic and optimistic
     - 0.0679, 0.0006 ns
     - 0.0628, 0.0009 ns
   * - nearest shape to the notch, Metal4 and Metal5
     - 7.575, 7.535 um
     - 0.375, 0.335 um

Sign-off's power is taken in the window since release 1.4, so the set's drop is the
window's. Over the whole run, as release 1.3's set gives it, release 1.4 reads 0.225% and
0.215% (ir-whole-14), also below release 1.3's. The nearest Metal4, Metal5 and Via4 shapes
now stand 0.375, 0.335 and 0.385 um from the notch (``notch.txt``), where release 1.3 kept
7.5 um; each is above the layer's minimum spacing in the technology LEF (0.21 um on Metal4
and Metal5, 0.22 um between Via4 cuts), and the chip's shapes wide enough for the wider
spacing rows (0.24 um from 0.39 um of width, 0.60 um from 10 um) must keep the difference.
Which wires these are was not traced.

Drop-in comparison
------------------

``make handoff-dropin`` compared ``build/handoff`` with ``build/handoff-1.3`` and its clock
insertion delay with ``build/handoff-1.2``, both copied from the main build
(``build/handoff-1.3`` is release 1.3's set as handoff-06-release wrote it and matches its
``SHA256SUMS``). The first comparison failed on the antenna item alone:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Result
   * - outline and pins
     - release 1.3
     - pass, DIEAREA, SIZE, OBS on 7 layers, 271 signal pins and both supply pins identical
   * - clock insertion delay
     - release 1.2
     - pass, the base reproduced within 0.4 ps, largest change 33.8 ps (hclk, fast)
   * - standalone SDC
     - release 1.3
     - pass, both modes equal in content at every corner
   * - antenna
     - release 1.3
     - fail, 712 figures of 217 pins moved the wrong way
   * - static IR drop
     - release 1.3
     - pass, both rails below the base
   * - Liberty port timing
     - release 1.3
     - pass, 1,194 figures within the budgets in both sets, least margin 0.0480 ns
       (``scan_in[15]`` hold at the fast corner)

The changes of mean clock arrival against release 1.2 are core_clk +29.6, +25.5 and +18.1
ps and hclk +14.4, -16.8 and -33.8 ps at the slow, typical and fast corners, each figure
within 0.5 ps of sign-off's in the set's ``figures.rst``.

The specification lets pin antenna figures be stated rather than held. ``make
handoff-dropin-state`` wrote the 712 figures into Baize-SGW drop-in differences against
release 1.3's set (the table that the set of release 1.3 carried was stated against release
1.2, and is replaced), ``make handoff`` copied the document into the set again, and ``make
handoff-dropin`` then passed::

    pass  outline and pins against build/handoff-1.3: DEF DIEAREA, LEF SIZE and OBS, 271 signal pins and the supply pins VDD, VSS identical in the DEF and the LEF
    pass  latency base: build/handoff-1.2 reproduces its figures.rst within 5 ps at every corner (largest gap +0.4 ps, hclk at fast_1p32V_m40C)
    pass  clock insertion delay against build/handoff-1.2: every clock at every corner within 50 ps (largest change 33.8 ps, hclk at fast_1p32V_m40C)
    pass  standalone SDC against build/handoff-1.3: func.sdc, shift.sdc equal in content at every corner, reference registers left out
    pass  antenna against build/handoff-1.3: 2245 figures of 271 signal pins, none moved the wrong way but the 712 accepted
    pass  static IR drop against build/handoff-1.3: VDD, VSS at or below the base, or accepted
    pass  Liberty port timing against build/handoff-1.3: 1194 port figures of the func views within their budgets in both sets (least margin 0.0480 ns, scan_in[15] at fast_1p32V_m40C)
    drop-in: PASS

The 712 antenna figures are 328 partial metal areas, 328 partial side areas, 36 partial
cut areas, 18 diffusion areas and 2 gate areas. Every net from a pin to its first cell was
routed anew on the new placement, as in release 1.3. The set carries two documents of the
repository, the integration notes and the drop-in differences, which were written for
release 1.4 after the release run and committed in ``7b88e87``. The clean checkout was
therefore moved to ``7b88e87`` (documents, records and the pending list changed, nothing
that the layout or the views are built from), and ``make handoff`` copied the two documents
into the set and wrote its ``SHA256SUMS`` again; ``make handoff-dropin`` passed again on
that set (see the end of this record).

Bad inputs
----------

``make handoff-dropin-bad`` ran on this set and ended with exit 0: every bad input failed its
own item::

    FAIL  clock insertion delay against build/handoff-1.2: 3 of 6 beyond 50 ps: core_clk at slow_1p08V_125C 2.229 ns against 2.072 ns; ...
    FAIL  clock insertion delay against build/handoff-1.2: 1 of 6 beyond 50 ps: hclk at slow_1p08V_125C 0.929 ns against 0.856 ns
    pass  clock insertion delay against build/handoff-1.3: every clock at every corner within 50 ps (largest change 29.6 ps, hclk at slow_1p08V_125C)
    FAIL  antenna against build/handoff-1.3: 1 figure of 1 pin moved the wrong way and not accepted, first ahb_haddr[0] ANTENNAGATEAREA 0.090350 against 0.180700
    pass  antenna against build/handoff-1.3: 2245 figures of 271 signal pins, none moved the wrong way but the 713 accepted
    FAIL  standalone SDC against build/handoff-1.3: 1 difference, func.sdc, port delays (every corner): set_input_delay 3.1 ... [get_ports {ing_data[12]}]: 3.1 to 3.0 in the new set
    FAIL  clock insertion delay against build/handoff-work/dropin-bad/missing: can't read build/handoff-work/dropin-bad/missing/baize_sgw.v: No such file or directory

The buffer at the ``core_clk`` root of a copy of this set puts the clock 157 ps late at the
slow corner; the copy of release 1.3's set with its first ``hclk`` tree buffer one size
smaller fails against release 1.2 and passes against release 1.3 as the latency base.

Set at ``7b88e87``
------------------

With the clean checkout at ``7b88e87``, ``make handoff`` rebuilt the two documents' copies
and the checksums alone and ended with exit 0 (27 files), and ``make handoff-dropin`` on that
set ended in ``drop-in: PASS`` with the same lines as above. The set's ``SHA256SUMS`` then
has sha256 ``0cd6119c``.
