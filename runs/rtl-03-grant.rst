rtl-03-grant: request flag copies and a read side picked by the grant
=====================================================================

The grant ``image_ready`` is combinational in the crossbar and reaches the lane late.
In rtl-02 it ended at ``credit`` (-0.62) and ``read_select`` (-0.59). The path started
at the lane's ``request_valid``, whose one flop drove both the long wire to the crossbar
and the lane's own stall logic.

Fix (549f14d):

* ``image_valid`` and ``image_write`` come from copies of ``request_valid`` and
  ``request_write``, which the placer can put towards the crossbar. The stall logic
  reads the lane's own flops.
* The read pointers, the queue flag and the credit are worked out for both outcomes of
  the grant, and the stall only selects between them.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cells
     - registers
     - worst lane endpoint (ns)
   * - 9b37c32
     - -0.681
     - -64.9
     - -0.525
     - 85,667
     - 17,573
     - -0.62
   * - 549f14d
     - -1.028
     - -65.7
     - -0.675
     - 86,057
     - 17,581
     - +0.45 (pipeline clock gate)

The design's WNS is ``u_dispatch.read_addr`` (-1.03). Lane flops now show up only in
recovery. ``lanes[3].u_lane.window_valid/RESET_B`` is at -0.12, reached from
``u_core_reset_sync`` through 45 buffers and 7 ns of reset wire.

Two more global placement seeds then ran (``GLOBAL_PLACEMENT_ARGS="-random_seed 2"``
and ``3``). Both failed on lane paths::

    seed 2   lanes[3].u_lane.u_pipe_gate.u_gate/GATE   -0.68   reset as data into the enable
    seed 3   lanes[2].u_lane.credit[2]                 -0.07   image_ready through the sum

All eight testbench runs passed, ``lane_ops_pct`` 94.1.
