ir-04-stacks: four cut columns in the image channel's VDD stacks
=================================================================

Every VDD rail between image banks 3 and 2 is fed by one via stack, in the
TopMetal1 strap column at x 1497.88 um. A stack of two cut columns is 42 ohm
and keeps within the static drop goal (1.584 mV) up to 37.7 uA, and release
1.5 peaks on that column at 0.225% on VDD (``_120486_``, 63.88 uA through its
stack). We gave those stacks four cut columns (21 ohm), took release 1.5's
netlist through the layout flow and sign-off's grid, routing, power and ir
checks, and mended the drop trace, which read some whole rails as pieces
without a stack.

Four cut columns
----------------

``flow/pdn.tcl`` finds image banks 3 and 2 by instance name, takes the
channel between them (x 1434.74 to 1570.74 um, y 1275.62 to 2060.10 um) and
the VDD stacks in it at ``IMAGE_STACK_X``, and replaces each of their five
vias by one with ``IMAGE_STACK_COLUMNS`` cut columns (both settings are in the
FLOORPLAN section of ``flow/config.mk``). pdngen sets the cut count for a
whole grid, so the replacement runs right after the flow's own ``pdngen``
call. The TopVia1 array keeps the 4 um pad of the strap, so its TopMetal1
enclosure goes from 1.37 to 0.53 um. The floorplan log reads::

    [INFO FLW-0926] 104 VDD stacks at x 1497.880 um between y 1275.620 and 2060.100 um widened to 4 cut columns (520 vias).

We dumped every shape, via and pin of VDD and VSS from release 1.5's
floorplan database and from ours (168,695 and 168,700 lines) and compared
them. Exactly 520 via placements differ, all at x 1497.88 um from y 1277.64
to 2056.32 um, and five via definitions are new. Every wire, pin and other
via is the same.

=====================================================  ===========  ===========
VDD stacks (Via1)                                      Release 1.5  Four cuts
=====================================================  ===========  ===========
column x 1497.88 um, whole height, two cut columns     284          180
column x 1497.88 um, between the banks, four columns   0            104
all VDD stacks, two cut columns                        12,381       12,277
all VSS stacks, two cut columns                        11,992       11,992
=====================================================  ===========  ===========

No DRC deck runs on the floorplan stage's GDS, so we checked the new vias
against the technology LEF that the flow reads. Every cut array is one row
of four:

========  ===================  =======================================  =======================
Cut       Size, spacing (um)   LEF rule                                 Enclosure below, above
========  ===================  =======================================  =======================
Via1      0.19, 0.22           0.22, or 0.29 with 3 cuts within 0.311   0.05/0.125, 0.005/0.05
Via2-4    0.19, 0.22           the same; enclosure 0.005 and 0.05       0.005 by 0.05 on both
TopVia1   0.42, 0.42           0.42; below 0.1, above 0.42              0.10/0.10, 0.53/0.42
========  ===================  =======================================  =======================

An inner cut of a single row has two neighbours within 0.311 um, so 0.22 um
holds. The pads are 1.43 x 0.29 um on Metal2 and Metal4, 1.52 x 0.20 um on
Metal3 and 3.14 x 0.62 um on Metal5, all within the minimum width and area.
Sign-off's routing check (LEF rules on the routed DEF, 0 violations) and its
grid check (VDD and VSS each in one piece) passed on the final layout below.

Routing
-------

The baseline is the main flow unchanged, run beside ours on 4 threads in its
own folder. Its placement, first routes and overflow are those of release
1.5's logs, so the release's figures stand for it. With the wider stacks the
routability-driven placement sees the new pads and every cell moves.

=====================================================  ===================  ===================
Figure                                                 Release 1.5          Four cuts
=====================================================  ===================  ===================
first routes of the global route stage                 21,520 on 7,846      21,665 on 7,954
global route stage, last overflow line                 1 on 1               2 on 2
route stage, last overflow line                        2 on 2               1 on 1
router's Metal2 and Metal4 resources                   789,031 and 951,926  788,811 and 951,706
detailed routing                                       0 violations         0 violations
worst setup slack, global route stage (flow)           0.29 ns              0.39 ns
core_clk mean latency, slow, placement estimate        2.161 ns             2.127 ns
=====================================================  ===================  ===================

Both stay within the limits of 4 on 4 and 7 on 7. The router loses 220
tracks on each of Metal2 and Metal4, two in each of the column's 110 gcells
(7.2 um) between the banks. The route stage's one edge over (capacity 22, usage
23) now lies at the foot of image bank 2, at (1562.4, 1274.4) to (1569.6,
1281.6) um. In release 1.5 both edges lay at the top of the channel by the
routing table.

At the foot of image bank 2 four stacks stand within the first 30 um (y
1277.64, 1285.20, 1292.76 and 1300.32 um). With the Metal2 and Metal4
spacing of 0.21 um and 0.20 um wires on the 0.48 um track grid, each pad
closes these vertical tracks:

===========  ================  ==================================
Stack        Pad on M2 and M4  Tracks closed on each (x, um)
===========  ================  ==================================
two cuts     0.61 um           2 (1497.60, 1498.08)
four cuts    1.43 um           4 (1497.12, 1497.60, 1498.08, 1498.56)
===========  ================  ==================================

So the column takes two more Metal2 and two more Metal4 tracks over its
whole height, the foot included.

Drop on the new layout
----------------------

We ran ``make final`` and sign-off's grid, routing, power and ir checks on
the result (grid 125 s, power 470 s, routing 526 s, ir 723 s on 4 jobs).

=====================================================  ====================================  ====================================
Figure (sign-off, window of sustained traffic)         Release 1.5                           Four cuts
=====================================================  ====================================  ====================================
power                                                  168.75 mW                             168.65 mW
VDD drop                                               0.225%, 2.705 mV, ``_120486_``        0.171%, 2.054 mV, ``_134822_``
                                                       (1475.89, 1663.53)                    (1214.51, 2064.21)
VSS drop                                               0.160%, 1.922 mV, ``_115514_``        0.154%, 1.851 mV, ``_100259_``
                                                       (2092.43, 873.43)                     (3449.05, 1031.68)
worst VDD pin between image banks 3 and 2              2.705 mV                              1.606 mV (0.134%), y 1383.48 um
VDD stacks over 37.7 uA (of them in the column)        44 (28)                               35 (16, at 21 ohm)
VSS stacks over 37.7 uA                                12                                    20
=====================================================  ====================================  ====================================

The image channel falls from 2.705 to 1.606 mV, still 0.022 mV over the goal.
Its stacks now drop 1.184 mV at most (56.36 uA). The worst pin sits 39 um
east of its stack on the rail at y 1383.48 um, and sign-off's pins on that
rail step from 1.132 to 1.588 mV between x 1499.55 and 1501.44 um, just east
of the stack. The cells' current on a 0.44 um rail gives 0.18 mV from the
stack to the pin, so the trace stops there (exit 1)::

    FAIL  VDD: the traced path of FILLER_362_3177 gives 1.302 mV, 1.126 mV of it in the stack, against sign-off's 1.606 mV

Release 1.5 has the same steps on that rail (2.466, 2.515 and 2.655 mV
between x 1497.6 and 1503.5 um). They were hidden there under the 12%
allowance, because the stack took nearly all of the drop. The VDD peak is now
at the top of the channel between the routing table and image bank 3, on the
two-cut stack at x 1195.48 um (48.63 uA, 41.76 uA in release 1.5). Since the
whole placement moved, the channel top and VSS figures differ from release
1.5 for that reason as much as for the stacks.

The rail pieces without a stack
-------------------------------

The trace took each rail and its spans from sign-off's current map, joining
the Metal1 pieces at a node's y that lie within 1 um of each other. The map's
Metal1 nodes follow the cells' pin shapes, however. Some lie a few nanometres
off the rail's centre line, and others lie inside the cells and are joined to
the rail by slanted pieces, which the trace dropped. A whole rail was then
read as two spans, and the one without the stack failed. On release 1.5's VDD
map the rail at y 1806.84 um has nodes at y 1806.837 um from x 1533.87 to
1535.20 um, by the pin of ``tie_low_164``, and a peak given east of them
fails the same way as the layout of power-01::

    FAIL  VDD: the rail at y 1806.84 um from 1535.19 to 1563.36 um has no via stack

The DEF draws that rail as one followpin shape from 1440.00 to 1565.28 um
with all five vias of its stack at x 1497.88 um, and so it draws the rail at
y 1859.76 um of power-01's message. No rail is cut. Read the old way,
release 1.5's maps held 92 VDD and 21 VSS rail spans without a stack.

The trace now takes every rail's extent from the DEF's Metal1 followpin
shapes of its net, joining shapes that touch, and uses the map only for the
currents in the vias and straps. On release 1.5 every one of the 939 VDD and
940 VSS spans then has a stack, and the peak above traces (sign-off 0.967 mV,
1.061 mV along its west stack). ``make ir-trace-bad`` gains two cases on the
one-rail DEF:

* ``split_rail``, whose map runs 1.1 um of the rail 3 nm off its centre line,
  traces at 0.675 mV. The trace before the fix failed on it with ``FAIL  VDD:
  the rail at y 7.56 um from 27.50 to 40.00 um has no via stack``.
* ``cut_rail.def`` cuts the rail 0.5 um east of the stack, and the map's
  pieces stop at the cut. It fails with ``FAIL  VDD: the rail at y 7.56 um
  from 26.50 to 40.00 um has no via stack``. The trace before the fix joined
  the two pieces across the cut and traced it.

The trace also lists every stack above ``--stack-limit`` (37.7 uA), with its
cut count, resistance, drop and the worst pin of its rail span.

Stacks over 37.7 uA in release 1.5
----------------------------------

``make ir-trace`` on release 1.5's sign-off folders and routed DEF runs to
its end. It traces VDD at ``_120486_`` (2.705 mV, 2.880 mV along the stack
at 1497.88 um) and VSS at ``_115514_`` (1.922 mV, 1.887 mV along the stack at
2064.88 um), and lists 44 VDD and 12 VSS stacks above 37.7 uA. Every one has
two cut columns (42.0 ohm). Of the VDD stacks, 28 are in the image channel's
column, one is at the top of the channel by the routing table and 15 lie
in the south half. The VSS stacks all lie on rails at y 805 to 881 um.

=====  =======  =======  =====  ========  ===============
Net    x um     y um     uA     stack mV  rail's worst mV
=====  =======  =======  =====  ========  ===============
VDD    1497.88  1663.20  63.88  2.683     2.705
VDD    1497.88  1383.48  58.72  2.466     2.664
VDD    1497.88  1632.96  50.91  2.138     2.173
VDD    1497.88  1814.40  47.90  2.012     2.043
VDD    1497.88  1330.56  46.51  1.953     2.003
VDD    1497.88  1307.88  45.15  1.896     2.215
VDD    1497.88  1519.56  44.93  1.887     2.046
VDD    1497.88  1549.80  43.81  1.840     1.885
VDD    1497.88  1640.52  43.78  1.839     1.929
VDD    1497.88  1368.36  43.45  1.825     1.877
VDD    1497.88  1534.68  42.50  1.785     1.943
VDD    1497.88  1791.72  42.25  1.774     1.796
VDD    1195.48  2063.88  41.76  1.754     2.022
VDD    1497.88  1459.08  41.60  1.747     1.768
VDD    1497.88  1821.96  41.40  1.739     1.787
VDD    1497.88  1708.56  41.39  1.738     1.799
VDD    2329.48  876.96   41.37  1.738     1.787
VDD    1497.88  1285.20  41.28  1.734     1.849
VDD    3463.48  997.92   41.22  1.731     1.787
VDD    2405.08  876.96   41.13  1.727     1.787
VDD    2253.88  876.96   41.08  1.725     1.787
VDD    1497.88  1512.00  41.05  1.724     1.846
VDD    1497.88  1844.64  41.01  1.722     1.741
VDD    2783.08  211.68   40.82  1.714     1.716
VDD    2858.68  211.68   40.78  1.713     1.716
VDD    1497.88  1542.24  40.30  1.693     1.766
VDD    2178.28  876.96   40.13  1.685     1.787
VDD    1497.88  1436.40  40.03  1.681     1.738
VDD    1497.88  1859.76  39.94  1.677     1.730
VDD    2934.28  211.68   39.80  1.672     1.716
VDD    1875.88  808.92   39.60  1.663     1.697
VDD    3009.88  211.68   39.52  1.660     1.716
VDD    3085.48  211.68   39.24  1.648     1.716
VDD    2102.68  876.96   39.10  1.642     1.787
VDD    1497.88  1564.92  39.06  1.641     1.692
VDD    1497.88  1353.24  38.80  1.630     1.689
VDD    1497.88  1572.48  38.66  1.624     1.722
VDD    1497.88  1625.40  38.61  1.622     1.786
VDD    1497.88  1753.92  38.50  1.617     1.676
VDD    1951.48  808.92   38.47  1.616     1.697
VDD    1497.88  1610.28  38.44  1.614     1.674
VDD    1497.88  1474.20  38.30  1.609     1.728
VDD    2102.68  869.40   38.13  1.601     1.642
VDD    3312.28  211.68   37.74  1.585     1.716
VSS    2064.88  873.18   44.02  1.849     1.922
VSS    1989.28  873.18   42.67  1.792     1.922
VSS    2140.48  873.18   41.83  1.757     1.922
VSS    2291.68  873.18   41.50  1.743     1.922
VSS    2216.08  873.18   41.49  1.743     1.922
VSS    2367.28  873.18   41.12  1.727     1.922
VSS    1913.68  873.18   40.79  1.713     1.922
VSS    1913.68  805.14   40.22  1.689     1.705
VSS    1989.28  805.14   39.64  1.665     1.705
VSS    2291.68  880.74   38.96  1.636     1.687
VSS    1989.28  820.26   38.93  1.635     1.649
VSS    2216.08  880.74   37.88  1.591     1.687
=====  =======  =======  =====  ========  ===============

At 21 ohm the image column's stacks of release 1.5 would drop 1.341 mV at
most (63.88 uA).

Commands
--------

::

    make route NUM_CORES=4 NETLIST=<release 1.5 build>/baize_sgw/synth/baize_sgw.v
    make final NUM_CORES=4 NETLIST=<release 1.5 build>/baize_sgw/synth/baize_sgw.v
    signoff run signoff/baize_sgw.toml --only grid,routing,power,ir -j 4 --out build/signoff-stacks
    make ir-trace IR_TRACE_SIGNOFF=build/signoff-stacks IR_TRACE_DEF=build/baize_sgw/final/baize_sgw.def \
        IR_TRACE_OUT=build/ir-trace-stacks
    make ir-trace IR_TRACE_SIGNOFF=<release 1.5 build>/signoff/baize_sgw \
        IR_TRACE_DEF=<release 1.5 build>/baize_sgw/final/baize_sgw.def IR_TRACE_OUT=build/ir-trace-1.5
    make ir-trace-bad

Not checked
-----------

* The wider vias were checked against the LEF's rule numbers by hand, and by
  sign-off's routing check, which skips some LEF58 enclosure rules. No DRC
  deck ran on them.
* The layout with four cuts was not timed by sign-off, and its ECO stage did
  not run. Slack and latency above are the flow's estimates, and the tree's
  latency was not held to the chip's figures.
* Sign-off's rail steps beside the image channel's stacks were not traced to
  their cause, and the image channel stays 0.022 mV over the goal. The trace
  fails at that peak until they are explained.
* The layout of power-01, whose message named the rail at y 1859.76 um, was
  not kept, so its map was not read. Release 1.5's map and DEF show the same
  misreading at y 1806.84 um and a whole rail at y 1859.76 um.
