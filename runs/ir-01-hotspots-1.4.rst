ir-01-hotspots-1.4: the static drop of release 1.4 at its peaks
================================================================

Release 1.4's goal on the static drop is 0.132% (release 1.2's drop on VSS, the share that
the chip's grid was built on), taken in the window of sustained traffic. The grid and its
TopMetal1 supply pins do not change. Three attempts were judged by sign-off's IR check
(``signoff run --only power,ir,clocks`` with the project's configuration, so in the window).

Where the drop peaks
--------------------

=========================  =====================  =========================================
Layout                     VDD                    VSS
=========================  =====================  =========================================
release 1.3, window        0.513%                 (pnr-08-window-1.3)
release 1.4, window        0.239% at ``_130082_``  0.212% at ``_104743_`` (1.058, 2.060 mm)
                           (1.472, 1.708 mm)
release 1.4, whole run     0.225% at an hclk      0.215%, the same cell
                           leaf buffer (1.235,
                           2.057 mm)
=========================  =====================  =========================================

Release 1.4's whole-run figures come from ``signoff run`` on the configuration without the
window, ``--only ir`` (ir-whole-14). The drop barely moves with the block's power (187 mW
in the window, 105 mW over the run), so it follows the current at a few spots. These lie
in the channels between the west leg's SRAM columns: in the window VDD peaks in the image
channel between image banks 3 and 2, where the image pipelines stream, and VSS at the top
of the channel between the routing table and image bank 3, under the hclk region's lower
edge, where release 1.3 peaked on both rails.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - VDD, VSS in the window
     - core_clk latency, sign-off, slow
   * - 1 (release 1.4)
     - every cell that serves the hclk registers alone joins their region at every step
       (review row H5), where release 1.3's flow left them at the region's edge
     - 0.239%, 0.212% (release 1.3: 0.513% on VDD)
     - 2.102 ns
   * - 2
     - placement density at most 45% in the image channel between image banks 3 and 2
       (x 1434 to 1570 um, y 1450 to 1900 um) and at the top of the channel between the
       routing table and image bank 3 (x 1027 to 1243 um, y 1940 to 2060 um), from the
       floorplan on (``CONGESTION_SPOTS`` of ``924c918``)
     - 0.372%, 0.215%: VDD peaks at the cap's edge (1.564, 1.905 mm)
     - 2.173 ns, and hclk 1.007 ns by the flow's estimate: outside the chip's 50 ps
   * - 3
     - the cells in the same two boxes padded by two sites on each side before the tree
       stage's last legalization, 704 and 553 cells (``CONGESTION_PADDING`` of
       ``924c918``), which keeps the tree
     - 0.239%, 0.204%: VDD unchanged at the same cell
     - 2.120 ns

Each of attempts 2 and 3 was a flow from synthesis on its own copy of the repository and
build folder on 8 threads, with the code of ``924c918`` and the configuration above.
Capping the density pushed the cells to the box's edge, where the drop rose, and gave the
tree builder a different placement, whose latency left the chip's window; padding moved
neighbours away from the VDD peak but not the cell at it, and the VSS peak fell from 0.212%
to 0.204%. Neither meets 0.132%, and neither is in the release. The goal stays open
in signoff/pending (``baize_sgw:goals:ir_drop_pct``) with release 1.4's 0.239%.

What limits it: the drop is set by the current of the cells at a few spots in the channels
between SRAM columns, and the grid, its straps and the supply pins are held for the chip.
Which straps feed those spots, and by how much resistance, was not traced. Moving the logic
out of those channels changes the placement, which moved the clock tree's latency outside
the chip's 50 ps (attempt 2 here, route-09-overflow-1.4).
