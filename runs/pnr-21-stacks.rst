pnr-21-stacks: four-cut stacks on the routed layout close the drop
==================================================================

Attempt 8 (pnr-20-latency) met every target but the static drop: 0.198% on
VDD and 0.160% on VSS against 0.132%. Its drop trace found three rail stacks
of two cut columns over the 37.7 uA that such a stack holds within the goal:

.. list-table::
   :header-rows: 1

   * - Rail stack
     - Current
     - Drop at the rail's worst pin
     - What loads it
   * - VDD at (212.68, 914.76) um
     - 47.0 uA
     - 2.376 mV (0.198%)
     - ``clkbuf_5_0_0_core_clk``, an ``sg13g2_buf_16`` on a 77 um rail piece
       with this one stack
   * - VSS at (477.28, 2044.98) um
     - 40.7 uA
     - 1.922 mV (0.160%)
     - ingress buffer 1's capture registers
   * - VSS at (452.08, 2044.98) um
     - 38.0 uA
     - 1.922 mV (0.160%)
     - the same rail

Every other stack over 37.7 uA already had four cut columns (the image
channel and the spans of attempt 3), the worst at 1.513 mV (0.126%). The
trace's budget put four cut columns at 1.142 mV for the VSS pair.

Widening a stack in the floorplan changes the placement and with it the tree,
and attempt 3 showed that a new tree moves sign-off's offsets by 0.1 ns. The
three stacks are therefore widened by the ECO stage on the routed layout
(``ECO_STACKS`` in ``flow/config.mk``), with the same procedure as the
floorplan's stacks (``flow/stacks.tcl``). The wider vias need two more Metal2
and Metal4 tracks, so every net with a wire shape within 0.4 um of them is
routed again with the repaired nets. On this layout that was 8 nets, among
them one SRAM branch net and ``ahb_haddr[11]``:

::

    [INFO FLW-0928] 1 VDD stacks at x 212.68 um, y 914.760 um widened to 4 cut columns (5 vias).
    [INFO FLW-0928] 2 VSS stacks at x 452.08,477.28 um, y 2044.980 um widened to 4 cut columns (10 vias).
    [INFO FLW-0929] ECO: 8 nets meet the wider stacks: _045557_ _045602_ {ahb_haddr[11]} net12965 tie_high_net_797 scan_en_tree_2_net_95 net29345 sram_clock_u_egress_buffer_0.u_macro_net.
    [INFO FLW-0972] ECO: 6 new or resized cells, 17 nets routed again.

Detailed routing of the ECO ended with 0 violations.

Candidate run
-------------

``make signoff``'s steps ran on a clean clone of ``5f06c4d``, with the whole
sign-off run ``--record``. Sign-off failed on one item, the pending row of the
drop, which nothing failed under any more; every own check passed::

    fail pending/ir_drop_pct: nothing fails under the pending row baize_sgw:goals:ir_drop_pct: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 8
     - Candidate
   * - static drop, VDD and VSS
     - 0.198%, 0.160%
     - 0.126%, 0.123%
   * - worst VDD and VSS pins
     - ``clkbuf_5_0_0_core_clk``, ingress buffer 1's capture
     - the image channel (1537.44, 1421.28) um, beside
       ``clkbuf_4_0_0_core_clk`` (1453.44, 858.06) um
   * - power in the window
     - 134.17 mW
     - 134.17 mW
   * - setup at slow, hold at fast
     - +0.114 ns, +0.029 ns
     - +0.114 ns, +0.029 ns
   * - core_clk against 2.380, 1.547, 1.092 ns
     - +10, +12, +1 ps
     - +10, +12, +1 ps
   * - hclk against 0.856, 0.557, 0.394 ns
     - +29, -10, -28 ps
     - +29, -10, -28 ps

The record (``runs/signoff.csv``) now holds these figures, and the drop's row
left ``signoff/pending``.

The VDD peak of 1.513 mV (0.126%) leaves 71 uV against the goal's 1.584 mV.
It sits on a four-cut stack of the image channel that carries 69.0 uA, and it
is the first figure to watch in a later change.

The stack list is tied to this routed layout: a change before routing moves
the currents, and the trace must be read again on the new layout before the
list is kept.
