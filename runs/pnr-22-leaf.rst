pnr-22-leaf: release 1.7's layout, a register group across an SRAM and a clock leaf thrown apart
================================================================================================

The mended RTL of rtl-22 was laid out with release 1.6's flow in a clean clone, at 8 threads.
The RTL changes 16 flops of the image banks from an asynchronous to a synchronous reset and
two of the crossing from a reset to none, so synthesis and every later stage give a new
placement. Two stages failed on it, each at a check of the flow's own, and each was traced to
one register.

Spare gate after global placement
---------------------------------

The flow at ``61dfb75`` stopped in global placement::

    [INFO FLW-0978] core_clk: 199 spare groups, farthest register 236.5 um from one, image_banks\[3\].u_image_pipeline.merge_data\[32\]$_DFFE_PP_ (1368.3, 1609.5).
    [ERROR FLW-0979] Spare gate at 220 um: core_clk register image_banks\[3\].u_image_pipeline.merge_data\[32\]$_DFFE_PP_ (1368.3, 1609.5) is 236.5 um from a core_clk spare group.

The point lies on image bank 3's macro (x 1243.4 to 1434.7 um, y 1275.6 to 2060.1 um). Global
placement had put the registers of one merge-register enable on both sides of the macro, so
the group's centre lay on it, and the step that draws a group wider than 30 um towards its
centre (``flow/gate_groups.tcl``) put the register there. Legalization would have thrown it to
one side or the other. A group whose centre lies on a macro now keeps its places, and the tree
stage splits it by place, as it does any group that legalization spreads::

    [INFO FLW-0836] Registers behind one enable: 2211 gates shared out over 2458 groups within 30 um (252 copies, 5 removed), 14588 registers moved, 7 groups across a macro left as placed.
    [INFO FLW-0978] core_clk: 199 spare groups, farthest register 161.2 um from one, u_image_bank_3.capture\[38\]$_DFF_P_ (1448.9, 1768.1).

Clock pin slew at the typical corner
------------------------------------

The layout of ``f1e69b9`` routed with no router violation, and sign-off's timing run before the
ECO stage passed slack and electrical but not clocks::

    FAIL  clocks       14 of 16 items passed, 1156 s
            fail slew/func/typ_1p20V_25C: 173.87 ps (at most 150), image_banks[2].u_image_pipeline.capture_row[3]$_DFFE_PP_/CLK; 6 of 17703 pins over

The six pins are the registers of one clock gate, ``clockgate$_205``, in the channel between
image banks 3 and 2. Five stand within 22 um of the gate. ``capture_row[3]`` stood beside them
after placement, at (1507.2, 1330.6), and at (1570.1, 1266.3) after the tree stage, 127 um away
at image bank 2's corner. The tree stage's repair inserted 463 hold buffers, most of them on
image bank 2's ``A_DIN`` and ``A_ADDR``, and its legalization moved cells by up to 88.1 um
where the channel was full. The gate is the kit's ``sg13g2_slgcp_1``, which cannot be sized
up, so its leaf over 151.3 um read 173.9 ps. On release 1.6's routed layout the widest leaf
of one weak cell spanned 88.7 um (7 registers), and 141.6 ps was the worst clock pin.

A first repair in the ECO stage moved the register back to the centre of the other five on the
routed layout. Legalization there found no free site nearer on the routed layout and gave it
back its old one, 131.1 um away, and a site that the placement check finds legal beside the
gate was refused as well.

The move now happens in the tree stage, after the repair's legalization and before routing
(``CLOCK_LEAF_SPAN``, 100 um): a weak leaf, a gate or an ``sg13g2_buf_1``, whose registers span
more than that has its farthest register moved beside the others, and legalization finds the
nearest free site. On the tree stage's database of ``f1e69b9`` it moved that one register, and
no cell moved more than 28.4 um.

The layout of ``3446985`` moved that register in the tree stage and routed with no router
violation::

    [INFO FLW-0934] image_banks\[2\].u_image_pipeline.capture_row\[3\]$_DFFE_PP_ moved from (1570.1, 1266.3) to (1511.7, 1336.6) beside the other registers of _001336_.
    [INFO FLW-0940] 1 registers moved back beside their clock leaf.

Its widest weak leaf spans 75.0 um (6 registers).

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Layout
     - First route after the tree
     - Full route before detailed routing
   * - release 1.6
     - 2 tracks on 2 edges
     - 1 on 1
   * - ``f1e69b9``
     - 7 on 7
     - 8 on 8
   * - ``3446985``
     - 7 on 7
     - 10 on 10

The edges are one or two tracks over, at the corners of ingress buffer 0 (252 um, 1267 um),
image bank 0 (1721 um, 972 um) and image bank 2 (1570 um, 1267 um) and in the channel between
image banks 3 and 2 at y 1346 um, where the hold buffers of image bank 2 crowd. Release 1.4's 4
and 7 were the budget, so this is over it. Detailed routing is clean on both layouts. The
overflow was not worked on, and ``route_overflow`` in ``signoff/pending`` gives these figures.
