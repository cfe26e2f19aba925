pnr-01-grid: outline and power grid on a scratch netlist
========================================================

Before the RTL was synthesized, the floorplan was developed on a scratch netlist with the
13 SRAMs, the top ports and register-heavy filler logic of about the planned cell area
(1.79 mm2 with scan flops). It gave an L of 3.509 x 2.336 mm at 62.1%.

The outline is a rectilinear die and core (six corners) rather than a box with blockages,
because the floorplan, grid, placement and DEF reader all took it. The notch also carries a
routing obstruction on every layer, so no wire can enter it.

The grid took three tries.

* Metal5 straps in the core grid next to the rails: the grid builder could not join the
  rails in the channels between macros and stopped.
* A macro grid with TopMetal1 straps for each column: the core's TopMetal1 straps end a
  few microns short of it, so each column's grid stood alone, with its seven SRAMs'
  supply pins cut off from the block pins.
* Column straps added to the core grid, at a third of the core pitch over each column and
  in step with the core straps: every SRAM pin connected, and the only loose shapes were
  tie cells not yet on rows.

.. list-table::
   :header-rows: 1

   * - Grid
     - SRAM supply pins cut off (VDD, VSS)
   * - column macro grids on TopMetal1
     - 14, 7
   * - column straps in the core grid
     - 0, 0

The column straps run the full height of the core, as every core strap does, so the
north strip and the strip under the west leg carry more via stacks than elsewhere. We keep
two cut columns a stack on the rail vias to leave vertical tracks free and watch the
routing there.

Not checked here: timing and routing, which mean nothing on filler logic.
