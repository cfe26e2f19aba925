synth-03-reset-bypass: the core reset reaches the core flops around its synchronizer
====================================================================================

The crossing check was run from a scratch copy of the project on the synthesized
netlist of RTL commit 4798d75, read into an unplaced DEF, with the func SDC. Every
crossing of the AHB handshake passed, and the reset entry failed::

    fail reset/core_rst_n: core_rst_n reaches lanes[0].u_lane.u_pipe_gate.u_gate.GATE,
    which is no flip-flop, ... and 816 more

The test bypass of ``sgw_reset_sync`` is written as ``test_mode ? rst_n_in : stage2``.
Synthesis builds a choice before a clear from gates with a consensus term, so that it
cannot pulse while its select and an arm change together, and says so in its log. The term
``rst_n_in & stage2`` joins the raw reset to the reset net, and case analysis on
``test_mode`` cannot block it. OpenSTA shows the same path: ``core_rst_n`` through two
``sg13g2_a21o_1`` to the 930 pins of the reset net.

A trial in a copy of the RTL replaced the assignment with an instance of the kit's
``sg13g2_mux2_1`` (``A0`` the second stage, ``A1`` the raw reset, ``S`` test_mode). The
warning went away, the mux stayed in the netlist, and the crossing check
passed with 10 of 10 items.

.. list-table::
   :header-rows: 1

   * - Bypass
     - reset/core_rst_n
     - crossings items passed
   * - ``?:`` in RTL
     - fail, 819 pins
     - 9 of 10
   * - ``sg13g2_mux2_1`` instance
     - pass
     - 10 of 10

The change belongs in ``rtl/sgw_reset_sync.v`` and is not made here. The same run
listed ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` as unread inputs, which the
sign-off configuration now allows. The scan ports showed as constant and unread, as
expected before the chains are stitched. An earlier run on the layout flow's placed
DEF failed the reset entry in the same way, and showed that the crossing check searches
no mode that only shifts scan chains, so the configuration keeps no shift entry.
