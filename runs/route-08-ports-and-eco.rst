route-08-ports-and-eco: port buffers kept, and the ECO timed as sign-off times
==============================================================================

Two faults of the flow made the layout of ``make final`` differ from the hand-off layout.
Sign-off's timing groups on the frozen route (eco-timing-base) read::

    FAIL  electrical   18 of 19 items passed, 176 s
          fail port_buffers: 11 ports meet logic with no buffer or pad between:
          ahb_haddr[10], ahb_haddr[13], ahb_haddr[4], ahb_haddr[5], ahb_haddr[6] and 6 more
    PASS  slack        36 of 36 items passed, 177 s

and the ECO of route-05 then put the port buffers back and added 551 hold buffers that
sign-off had not asked for.

Port buffers
------------

Placement buffers every port, but timing-driven placement and the setup repairs after the
tree take out input buffers that buy no slack. Each port that meets logic after global
placement now gets a buffer back at its pin, and every port buffer is kept out of the
repairs' reach (dont_touch), while the nets behind it may still be buffered. On the final
layout the step put back 17 (``core_rst_n`` and the 16 ``scan_in`` ports, which the chains
reach only after placement's own buffering) and kept 261::

    [INFO FLW-0905] 17 ports buffered again (core_rst_n {scan_in[0]} ...), 261 port buffers kept through repair.

Sign-off's electrical group passes on the routed layout before any ECO (19 of 19 items).

ECO timing
----------

The ECO session loaded both corners with the flow's loader, under one SDC whose derates
are those of no single corner (early 0.92 and late 1.11 together). The slow corner's hold
checks then took the fast corner's early derate, and the repair answered a miss that
sign-off, which times one corner at a time with that corner's derates, did not see.

The ECO now reads the slow and fast Liberty and sign-off's extraction into four scenes,
``func`` and ``shift`` at each corner, each with its mode's own SDC and the grade's derates
for that corner. Repair works over all four. The session's worst slacks equal sign-off's::

    [INFO FLW-0974] before, func_slow   setup   0.265 ns, hold   0.203 ns
    [INFO FLW-0974] before, func_fast   setup   2.831 ns, hold   0.020 ns
    [INFO FLW-0974] before, shift_slow  setup  24.166 ns, hold   0.203 ns
    [INFO FLW-0974] before, shift_fast  setup  27.278 ns, hold   0.020 ns
    [INFO FLW-0975] ECO: 0 cells added to the routed layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - sign-off setup, slow
     - sign-off hold
     - ECO's hold, fast, func and shift
     - cells the ECO added
   * - frozen route, old ECO (route-05)
     - +0.481 ns
     - +0.015 ns before, +0.067 ns after
     - -0.03 ns seen at the slow corner
     - 562 (11 port, 551 hold)
   * - frozen route, new ECO session (test)
     - +0.481 ns
     - +0.015 ns
     - +0.015 ns and +0.015 ns
     - 11 (port buffers only)
   * - final (3e5b019), new ECO
     - +0.265 ns
     - +0.020 ns
     - +0.020 ns and +0.020 ns
     - 0

Unchecked
---------

* The typical corner is not among the ECO's scenes. Sign-off times it, and it has not bound
  setup or hold on this block.
* Nets that an ECO reroutes are timed on the global router's estimate until sign-off
  extracts them again. With nothing to repair, no net was rerouted here.
