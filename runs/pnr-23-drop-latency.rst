pnr-23-drop-latency: wider stacks on the rails over the drop goal, hclk's offsets read again
==========================================================================================

Release 1.7's first candidate (``3446985``, signoff-05-candidate-1.7) missed the static drop
goal, 0.164% on VDD and 0.159% on VSS against 0.132%, and sign-off read hclk 62 ps later than
release 1.2's 0.856 ns at the slow corner, outside the 50 ps window. Both were traced on that
candidate's sign-off and mended in one change (``4ca3f76``). Its layout failed sign-off on one
scan_en net, which the ECO stage had not seen, and the ECO stage was mended (``4c111d4``).

The drop
--------

The rails over 1.5 mV (0.125%) were read off sign-off's voltage maps, and ``make ir-trace``
traced each one to its stacks (``IR_TRACE_PEAKS``). Six spans were over the goal of 1.584 mV:

.. list-table::
   :header-rows: 1

   * - Rail
     - Place
     - Worst drop
     - Stacks, cut columns, current
   * - VDD y 1330.56 um
     - channel between image banks 3 and 2
     - 1.973 mV
     - x 1497.88 um, 4 columns, 92.35 uA
   * - VSS y 1326.78 um
     - the same channel
     - 1.912 mV
     - x 1460.08 and 1535.68 um, 2 columns, 43.93 and 41.13 uA
   * - VSS y 2060.10 um
     - south rows of the hclk region
     - 1.878 mV
     - x 1082.08 um, 2 columns, 43.20 uA
   * - VSS y 941.22 um
     - under image banks 0 and 1
     - 1.773 mV
     - x 2064.88 and 2140.48 um, 2 columns, 37.62 and 36.83 uA
   * - VDD y 2063.88 um
     - south rows of the hclk region
     - 1.753 mV
     - x 1044.28 and 1119.88 um, 2 columns, 38.98 and 35.29 uA
   * - VSS y 1477.98 um
     - channel between image banks 3 and 2
     - 1.564 mV
     - x 1460.08 um, 2 columns, 35.48 uA

The peak's stack already had four cut columns (21 ohm), so its 92.35 uA alone gave 1.939 mV.
Clock cells carry half of it (two ``sg13g2_buf_4`` leaf parts, two ``sg13g2_inv_4`` parts of
a level-6 buffer and two clock gates), and the trace's model closed the rail by splitting them
over the next rails. That means a new tree stage and a new route, whose peaks would have to be
traced again. Wider stacks act on the routed layout, in the ECO stage, where only the nets
that come within 0.4 um of a wider via are routed again.

A TopVia1 array of more than four columns does not fit a 4 um TopMetal1 strap at the
enclosure of 0.42 um that pdngen gives across it, so the stack at the peak takes six columns
of Via1 to Via4 (3.3 ohm each) and keeps its four of TopVia1 (1 ohm), 14.3 ohm in all, which
the model puts at 1.36 mV. ``widen_stacks`` now caps a TopVia1 array at what its strap holds
and keeps it when it holds no more. The other spans take four columns on the stacks that feed
them, and so does a lane's VSS rail at y 623.70 um (1.519 mV), which lay closest under the
goal (``ECO_STACKS`` in ``flow/config.mk``). The ECO stage widened 21 stacks (104 vias), three of them on release 1.6's list, and
routed 108 nets again, with no router violation.

hclk's latency
--------------

The tree stage aims the root delay with sign-off's offset over its own estimate, and hclk's
offsets were release 1.6's. On the first candidate sign-off read hclk 0.918, 0.572 and 0.387 ns
against 0.846, 0.540 and 0.369 ns by the estimate with the root delay scaled, so the offsets on
this tree are 0.072, 0.032 and 0.018 ns (release 1.6: 0.028, -0.003, -0.007). hclk's tree is
built in a run of its own before core_clk's and repeats the candidate's, and core_clk's root
delay is chosen before hclk's, so only hclk's detour changes with the new offsets::

    [INFO FLW-0935] hclk untrimmed: 0.700 ns slow, 0.455 ns typical, 0.311 ns fast; aimed at 0.784 ns slow, 0.525 ns typical, 0.376 ns fast.
    [INFO FLW-0936] hclk root delay: 0 sg13g2_buf_1, sg13g2_buf_8 120 um out.
    [INFO FLW-0841] hclk after the root delay by sign-off's measure: slow 0.874 (0.816 to 0.896), typical 0.545 (0.517 to 0.597), fast 0.370 (0.354 to 0.434) ns.

The first candidate's detour was 240 um. core_clk's root delay and every figure of its tree
stage log are the candidate's. Sign-off read hclk at 0.867, 0.539 and 0.365 ns, +11.3, -18.1
and -29.8 ps from release 1.2's figures, 7 ps under the estimate's 0.874 ns at the slow
corner.

Second candidate: a scan_en net
-------------------------------

The layout of ``4ca3f76`` was built by the steps of ``make signoff`` in a clean clone at 8
threads, and its whole sign-off (``--record``, ``-j 10``) ended in SIGNOFF FAIL on electrical
and on the drop goal's pending row, which no longer had anything under it::

    PASS  ir           2 of 2 items passed, 1734 s
    FAIL  electrical   17 of 19 items passed, 493 s
            fail slew/func/slow_1p08V_125C: 7 pins over; worst fanout34625/A 1.043 ns (at most 0.9), lanes[1].u_lane.g_payload[7].beat[46]$_DFF_P_/SCE 1.033 ns (at most 0.9)
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/ir_drop_pct: nothing fails under the pending row baize_sgw:goals:ir_drop_pct: remove the row

The drop read 1.49 mV on VDD (0.124%) and 1.46 mV on VSS (0.122%). The net over the slew
limit belongs to the scan_en tree. In the tree stage its driver ``rebuffer32666`` was an
``sg13g2_inv_16`` in lane 1 at (568.3, 1005.5) um. The global route stage's repair sized it
down to an ``sg13g2_inv_1`` and put a new buffer, ``fanout34625``, on the net for three
scan_en buffers of the hclk registers, and that buffer then joined the hclk region at
(524.6, 2060.1) um, 1 mm north, after the repair. The ECO stage had read the same slew limits
on sign-off's extraction and repaired nothing there: it times the layout in sign-off's modes,
whose case analysis holds scan_en and test_mode constant, and its timer read 0.118 ns at
``fanout34625/A``. Sign-off's electrical check reads those nets' slew all the same.

The ECO stage now lifts the case analysis of scan_en and test_mode while it repairs design
rules, as the flow's own constraints do in every stage before it, and sets it again for the
timing repair. On the same database its repair found the one violation and sized the driver
up, and ``fanout34625/A`` read 0.542 ns.

Third candidate
---------------

The ECO stage of ``4c111d4`` ran on the second candidate's build, whose route and sign-off
timing run stand (the final DEF before the ECO was written again and equals the one that the
timing run read, which ``make`` checks), with the pending row of the drop goal removed
(``a70eb75``)::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0039] Resized 6 instances.
    [INFO FLW-0972] ECO: 11 new or resized cells, 110 nets routed again.

Its whole sign-off (``--record``, ``-j 10``) ended in SIGNOFF PASS, and ``make -k
own-checks`` passed every own check::

    PASS  electrical   19 of 19 items passed, 578 s
    PASS  ir           2 of 2 items passed, 1933 s
    PASS  mutants      2 of 2 items passed, 2010 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS baize_sgw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The drop peaks are now elsewhere, both under the goal: VDD 1.49 mV (0.124%) at
``u_image_bank_3.capture[16]`` on the channel's rail at y 1474.20 um, whose one four-cut stack
carries 62.43 uA, and VSS 1.46 mV (0.122%) at ``clkbuf_leaf_388_core_clk`` (2037.6, 918.2) um
under image banks 0 and 1. The worst data slew is 0.850 ns, and the worst clock tree pin 0.341 ns
at image bank 1's SRAM branch. Its final DEF is ``3f857699``, GDS ``20d8d724`` and netlist
``298c1469``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First candidate
     - Second candidate
     - Third candidate
   * - static drop in the window, VDD and VSS
     - 0.164%, 0.159%
     - 0.124%, 0.122%
     - 0.124%, 0.122%
   * - hclk mean latency, slow, typical, fast
     - 0.918, 0.572, 0.387 ns
     - 0.867, 0.539, 0.365 ns
     - 0.867, 0.539, 0.365 ns
   * - setup slack, slow corner
     - +0.167 ns
     - +0.168 ns
     - +0.165 ns
   * - hold slack, fast corner
     - +0.010 ns
     - +0.037 ns
     - +0.037 ns
   * - power in the window
     - 135.54 mW
     - 135.55 mW
     - 135.55 mW
   * - overflow, first route after the tree and full route
     - 7 on 7, 10 on 10
     - 12 on 11, 10 on 10
     - the second's
   * - verdict
     - FAIL on the drop goal
     - FAIL on electrical
     - SIGNOFF PASS

Not done
--------

* The clock cells on the peak's rail were left where the tree stage put them.
* The first route after the tree ends 12 tracks over on 11 edges (7 on 7 on the first
  candidate), and the full route is unchanged at 10 on 10; the edges were not located.
