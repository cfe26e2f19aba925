signoff-04-spares: whole sign-off of the first spare-cell layout, one antenna net
==================================================================================

``make signoff``'s steps ran by hand on the main build of ``ee73cbf`` (closure-11): the
timing groups on the routed layout, the ECO on that extraction (it added no cell), then the
whole sign-off with ``--record`` and the project's own checks. Everything passed but one
net::

    FAIL  antenna      0 of 1 items passed, 214 s
          fail nets: 1 nets break an antenna rule: _026167_ on Metal4 at
          u_image_bank_0.u_macro/A_ADDR[2] (ratio 200.03, at most 200.00)
    PASS  mutants      2 of 2 items passed, 780 s
    PASS  drc          3 of 3 items passed, 1186 s
    PASS  lvs          10 of 10 items passed, 1209 s
    SIGNOFF FAIL baize_sgw (not signed off): 28 passed; failed: antenna; not applicable:
    frozen, rebuilt, levels, faults, record

The own checks (grade report, clock slew, TopMetal2 spacing, scan shift through 16 chains,
four-state reset, derates, utilization) all passed.

Cause and fix
-------------

The net drives an SRAM address pin from an inverter about 0.17 mm below the SRAM, with a
Metal4 run of partial ratio 174 over the pin's small gate area. The router's own antenna
check passed it at the limit, and sign-off's check read it 0.03 over. Release 1.0 had no
such net, though its flow had no margin either. Antennas are now repaired with a 10% margin
on the global routes before detailed routing and again on the routed wires afterwards, with
the router run again on what changed (``flow/pre_detail_route.tcl``,
``flow/post_detail_route.tcl``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Antenna nets (open tool's check)
     - Diodes
     - Router violations
   * - closure-11, no margin
     - 1 (``_026167_``, 200.03)
     - 36
     - 0
   * - trial-ant, margin before and after detailed routing
     - 0
     - 39
     - 0

The trial route (``make final LAYOUT_DIR=build/trial-ant``) ended with the same overflow,
3 tracks on 3 edges. The figures that ``--record`` wrote in this run belong to the layout
without the margin and were not kept. The layout with the margin was recorded again
(record-05) before the release run.

Other figures of this run
-------------------------

Setup +0.456 ns and hold +0.059 ns, 106.4 mW on the workload, IR drop 0.20% on VDD and
0.14% on VSS, clock pin slew 114 ps at the typical corner, coverage 99.82% of lines and
99.20% of branches, mutants 26 of 30 and 19 of 20, as in release 1.0.
