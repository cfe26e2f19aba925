handoff-06-release: the hand-off set of release 1.3
===================================================

``make handoff`` ran in the main build at ``bff3792`` on the layout of release 1.3 built at
``9d1cfb7`` (DEF ``8f3d2d10``, GDS ``8749026a``, netlist ``511d382c``, the bytes that a clean
checkout of ``9d1cfb7`` gives again in release-1.3) and on the whole sign-off of that layout
(``build/signoff/baize_sgw``, SIGNOFF PASS). Between the two commits only documents and
``mk/handoff.mk`` changed. It ended with exit 0 after 424 s and wrote 26 files into
``build/handoff``. Lines from its log and from the first try's::

    pass  build/handoff/baize_sgw.gds is the build/baize_sgw/final/baize_sgw.gds that sign-off judged, sha256 8749026a...
    pass  build/handoff/baize_sgw.def is the build/baize_sgw/final/baize_sgw.def that sign-off judged, sha256 8f3d2d10...
    pass  nothing of baize_sgw lies in the notch; the nearest shape is 1.640 um from it, on 126/2
    pass  constraints/func.sdc at slow_1p08V_125C: 560 worst slacks of clock groups and of 271 ports agree with the original within 0.0005 ns (largest gap 0.0000 ns)
    pass  every trunk piece is on Metal4 and Metal5 at twice the minimum width or is pin access
    handoff: build/handoff holds 26 files of the layout in /work/main/build/baize_sgw/final, judged by build/signoff/baize_sgw

The first try wrote the layout copies, the abstract, the views, the pin list
and the notch report, then stopped after a passing proof of the netlist: the proof's make call
still named the ECO layout's DEF, whose variable had left main with the ECO's make file, and
make found no rule for ``/baize_sgw.def``. ``bff3792`` takes the ECO's variables out of the
proof's call. The second run rebuilt only what was left and removed seven files of an
earlier set that the set no longer names.

The netlist was proved equal to the RTL of ``f457821`` in 15 s (``equivalence.txt``,
EQUIVALENT, exit 0). Each view was compared with the block at every port but the clocks and
the constants, 259 in func and 257 in shift, and each standalone SDC was timed in the open
timer against the repository's (2,132 and 2,112 worst slacks, largest gap 0.0000 ns). Every
bad input of the hand-off's checks failed as it must. ``figures.rst`` against release 1.2's
set (handoff-05-release):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - core_clk mean latency, slow, typical, fast
     - 2.072, 1.346, 0.950 ns
     - 2.062, 1.337, 0.935 ns
   * - hclk mean latency, slow, typical, fast
     - 0.856, 0.557, 0.394 ns
     - 0.899, 0.566, 0.381 ns
   * - SRAMs ahead of the core_clk mean, slow corner
     - 0.684 to 0.982 ns
     - 0.493 to 1.131 ns
   * - static IR drop, VDD and VSS
     - 0.149%, 0.132%
     - 0.519%, 0.471%
   * - left to the chip's grid, VDD and VSS
     - 1.85%, 1.87%
     - 1.48%, 1.53%
   * - slow view against the block, pessimistic and optimistic
     - 0.0681, 0.0058 ns
     - 0.0679, 0.0006 ns
   * - worst clock to output at the slow corner, core_clk and hclk
     - 6.070 ns, 2.872 ns
     - 6.251 ns (``scan_out[0]``), 2.361 ns (``ahb_hrdata[15]``)
   * - nearest shape to the notch, Metal4 and Metal5
     - 6.615, 6.575 um
     - 7.575, 7.535 um

``pins.csv`` equals release 1.2's byte for byte. The integration notes gave 1.79% for VSS's
share with release 1.2, and the set of release 1.2 gives 1.87%. The notes now carry the
figures of this set.

Drop-in comparison
------------------

``make handoff-dropin`` compared ``build/handoff`` with ``build/handoff-1.2`` in 58 s. The
base is release 1.2's set as handoff-05-release wrote it with ``make handoff-eco`` at
``b111325`` (DEF ``f8874f82`` and GDS ``b0e38324``, the bytes of the 1.2 release), copied
into ``build/handoff-1.2``, so it was not regenerated from ``4a01562``. Four items passed
unaided and two failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - outline and pins
     - pass, DIEAREA, SIZE, OBS on 7 layers, 271 signal pins and both supply pins identical
   * - clock insertion delay
     - pass, the base reproduced within 0.4 ps, largest change +42.8 ps (hclk, slow)
   * - standalone SDC
     - pass, both modes equal in content at every corner
   * - antenna
     - fail, 927 figures of 215 pins moved the wrong way
   * - static IR drop
     - fail, both rails above the base
   * - Liberty port timing
     - pass, 1,194 figures within the budgets in both sets

::

    pass  outline and pins: DEF DIEAREA, LEF SIZE and OBS, 271 signal pins and the supply pins VDD, VSS identical in the DEF and the LEF
    pass  clock arrival of the base reproduces its figures.rst within 5 ps at every corner (largest gap +0.4 ps, hclk at fast_1p32V_m40C)
    pass  clock insertion delay: every clock at every corner within 50 ps of the base (largest change 42.8 ps, hclk at slow_1p08V_125C)
    pass  standalone SDC: func.sdc, shift.sdc equal in content at every corner, reference registers left out
    FAIL  antenna: 927 figures of 215 pins moved the wrong way and not accepted, first ahb_haddr[0] ANTENNAPARTIALMETALAREA Metal4 20.892900 against 5.436900
    FAIL  static IR drop above the base and not accepted: VDD 0.519% against 0.149%; VSS 0.471% against 0.132%
    pass  Liberty port timing: 1194 port figures of the func views within their budgets in both sets (least margin 0.0689 ns, scan_in[15] at fast_1p32V_m40C)
    drop-in: FAIL

The changes of mean clock arrival that the comparison measured are core_clk -9.8, -9.5 and -15.2 ps and
hclk +42.8, +9.0 and -13.8 ps against release 1.2 at the slow, typical and fast corners. The
Liberty item passed, but the margins moved with the new layout. The least is now the hold of
``scan_in[15]`` at the fast corner, 0.0689 ns against 0.4973 ns, since the view's hold
requirement at that port rose from -0.171 to +0.225 ns. The clock to output of
``ahb_hreadyout`` at the slow corner grew from 1.661 to 2.074 ns and that of ``scan_out[0]``
from 5.158 to 6.111 ns, each still inside its budget.

Accepted differences
--------------------

The specification lets pin antenna areas and the IR drop be stated rather than held, and only
those two items failed. Both were first accepted by a table at the end of the integration
notes and then moved into a document of their own, Baize-SGW drop-in differences, which
``make handoff-dropin-state`` writes from the comparison and the comparison reads back: 927
antenna rows, which are the comparison's own list with both
values as the two LEF files give them, and one row for each rail. The notes state what the
chip must check for each: its antenna rules on every net to a listed pin with release 1.3's
LEF, and its grid's drop against 1.48% on VDD and 1.53% on VSS.

The antenna figures moved because every pin's net inside the block was routed anew. Of the
2,299 figures of the 271 signal pins, 795 moved the right way. The wrong way were 359
partial metal areas and as many side areas, 142 cut areas, 41 diffusion areas (37 AHB inputs
that lost the 2.0154 um2 antenna diode they had in release 1.2, and 4 AHB outputs) and 26 gate
areas. The largest growth is 155.9 um2 of Metal5 on ``ahb_hrdata[25]``, which had none. The
drop grew at the top rows of the channel between the routing table and image bank 3, as
pnr-07-respin found.

With the table, ``make handoff-dropin`` passed::

    pass  outline and pins: DEF DIEAREA, LEF SIZE and OBS, 271 signal pins and the supply pins VDD, VSS identical in the DEF and the LEF
    pass  clock arrival of the base reproduces its figures.rst within 5 ps at every corner (largest gap +0.4 ps, hclk at fast_1p32V_m40C)
    pass  clock insertion delay: every clock at every corner within 50 ps of the base (largest change 42.8 ps, hclk at slow_1p08V_125C)
    pass  standalone SDC: func.sdc, shift.sdc equal in content at every corner, reference registers left out
    pass  antenna: 2299 figures of 271 signal pins, none moved the wrong way but the 927 accepted
    pass  static IR drop of VDD, VSS at or below the base, or accepted
    pass  Liberty port timing: 1194 port figures of the func views within their budgets in both sets (least margin 0.0689 ns, scan_in[15] at fast_1p32V_m40C)
    drop-in: PASS

Bad inputs
----------

``make handoff-dropin-bad`` ran before the table and again after it, and failed both times.
Before the table the gate area copy failed with 928 figures rather than the one halved pin.
After it, each copy failed its own item and no other::

    FAIL  clock insertion delay: 2 of 6 beyond 50 ps of the base: core_clk at slow_1p08V_125C 2.170 ns against 2.072 ns; core_clk at typ_1p20V_25C 1.400 ns against 1.346 ns
    FAIL  antenna: 1 figure of 1 pin moved the wrong way and not accepted, first ahb_haddr[0] ANTENNAGATEAREA 0.090350 against 0.180700
    FAIL  standalone SDC: 1 difference, func.sdc, port delays (every corner): set_input_delay 3.1 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {ing_data[12]}]: 3.1 to 3.0 in the new set

In those runs the target stopped at the gate area case's second step, which compared the
same copy against a table of its own that named only the halved pin, so release 1.3's 927
real antenna rows failed there too. The case now adds the halved pin's row to a copy of the
stated differences, and ``make handoff-dropin-bad`` then passed, with the three lines above
and::

    pass  antenna: 2299 figures of 271 signal pins, none moved the wrong way but the 928 accepted
    handoff-dropin: the comparison refuses a buffer at the core_clk root, a halved gate area and a moved ingress budget, and accepts the gate area once it is listed

Not run
-------

After the stated differences moved into their own document, ``make handoff`` ran once more.
It copied the new notes and that document into the set, which now holds 27 files::

    handoff: build/handoff holds 27 files of the layout in /work/main/build/baize_sgw/final, judged by build/signoff/baize_sgw

The empty folder ``build/grade`` that the first removal of stray files left in the set was
taken out by hand. No antenna check or IR analysis of the chip was run, and no scan patterns were
generated for the new chains.
