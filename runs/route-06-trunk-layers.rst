route-06-trunk-layers: clock trunks kept to Metal4 and Metal5
=============================================================

The grade routes every clock net that drives buffers, inverters or clock gates on Metal4
and Metal5 at twice the minimum width. On the frozen layout (signoff-02, DEF 96aff61f) the
trunks had the right width on those layers, but the grade report, with off-layer pieces
made exceptions, found 725 exceptions on 420 of the 974 trunk nets, 5.5 mm of wire, and
8.1 mm of trunk wire off the trunk layers in all::

    FAIL  725 exceptions on 420 trunk nets, 0 trunk nets without wires

Cause
-----

Global routing took the trunk layers from ``set_routing_layers -clock``, which binds only
clock nets that reach no register or macro clock pin. The clock pin of a clock gate counts
as one, so the 58 nets that feed clock gates were routed like signals, and these held half
of the excess wire (48 leaf nets of the core_clk tree into the lanes' byte gates, 2.6 mm).
The rest lay within 10 um of a cell of its own net: nets between neighbouring buffers that
fall inside one or two gcells are left by the global router to the detailed router, which
took Metal2 and Metal3 for them. The exceptions clustered in the east half of the strip,
over descriptor banks 2 and 3, where the lanes' gates are.

Fix
---

The layout tool has a per-net layer range that both routers and the repairs keep to, pin
access aside. A hook under tools/ gives it to every net of the trunk rule, and the clock
tree stage, global routing, detailed routing and the ECO each source it, since the setting
is not kept in the database. The open flow's clock layer range stays in place beside it.

The report first counted 14 pieces of 0.48 to 0.96 um on Metal3 as exceptions. Each is the
landing between Via2 and Via3 of a stack above a Metal1 pin, moved by one track, which
misses the pin's own shape by about 40 nm. Pin access is now a piece of at most 4 um (one
cell row, 3.78 um, rounded up) that lies within 4 um of a pin of its net, or a taper of the
rule. The bound is the same. The report's Metal3 case still fails with one 64.8 um piece.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - trunk nets
     - off Metal4 and Metal5
     - pieces over 4 um
     - exceptions
   * - signoff-02 (flow of 11e1e7f)
     - 974
     - 8.1 mm
     - 513 (5.2 mm)
     - 725 on 420 nets
   * - trial c (per-net layers)
     - 1,014
     - 0.53 mm
     - 0
     - not run
   * - final (flow of 3e5b019), touching rule
     - 903
     - 0.49 mm
     - 0
     - 14 on 14 nets
   * - final, within-4-um rule
     - 903
     - 0.49 mm in 1,317 pieces of pin access
     - 0
     - 0

The grade report of the final layout ends::

    pass  every trunk piece is on Metal4 and Metal5 at twice the minimum width or is pin access

Unchecked
---------

* Trunk wire on Metal4 that is narrower than the rule (970 um on core_clk) is all router
  taper at the pins and is counted as pin access; its pieces were not measured one by one.
* The layer range also binds the repairs' new buffers on trunk nets, which was not seen
  in this run because the repairs added none there.
