synth-01-lanes: first synthesis and the lane count
==================================================

The first synthesis of the full RTL at LANES = 4 gave 85,211 cells, of which 77,697
are logic cells (buffers and ties left out), with 16,925 flops, 292 clock gates and the
13 SRAMs. That is well under the plan's estimate of about 105,000 cells. Synthesis ran
at the slow corner with the technology LEF, every RTL register kept under its own name
and polarity, and the grade's 11% late cell derate. One build takes about 10 s.

``make synth-trials`` then built LANES = 2, 3 and 4 side by side from the RTL of
commit 4798d75. Cell area leaves out the 1.95 mm2 of the SRAMs.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - logic cells
     - flops
     - clock gates
     - cell area (mm2)
     - total area (mm2)
   * - 2
     - 52,768
     - 48,307
     - 11,467
     - 146
     - 0.944
     - 2.895
   * - 3
     - 70,002
     - 64,043
     - 14,212
     - 219
     - 1.212
     - 3.164
   * - 4
     - 85,832
     - 78,229
     - 16,941
     - 292
     - 1.470
     - 3.421

LANES = 4 comes nearest 105,000 cells, so the planned value stands and no RTL change
follows. Two lanes take 39% of the cells off, a little more than the plan's third.
Scan flops, the clock tree and repair will add to the 1.47 mm2 of cells, which is
still below the 1.8 mm2 that the outline was first sized for.

Worst paths
-----------

The synthesis estimate times the netlist with ideal clocks and wires estimated from
the area. At LANES = 4 it reports these path groups at the slow corner (from
``endpoints.txt``, one line an endpoint):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Start
     - Count
     - Worst slack (ns)
   * - ``lanes[*].u_lane.u_extract.data[*]``
     - ``u_extract.scaled_offset[*]``
     - 64
     - -1.40
   * - ``lanes[*].u_lane.u_insert.place_mask[*]``
     - ``u_insert.field_placement[*]``
     - 196
     - -0.80
   * - ``lanes[*].u_lane.u_extract.mask[*]``
     - ``u_extract.scaled_offset[*]``
     - 55
     - -0.28
   * - ``lanes[*].u_lane.credit[*]``
     - ``lanes[*].u_lane.walk_rx[*]``
     - 9
     - -0.10
   * - every SRAM ``capture[*]``
     - the SRAM's ``A_CLK``
     - 832
     - +0.11

In both lane paths one select register drives a serial chain of ten or more
``sg13g2_inv_1``, each with a fan-out of seven or eight, because the Liberty limits
fan-out to 8. The first lines of the worst path show it::

    0.4613  0.4613 v  7  lanes[3].u_lane.u_extract.scaled_offset[3]$_DFF_P_/CLK -> Q
    0.4215  0.8828 ^  7  _079356_/A -> Y (sg13g2_inv_1)
    0.4814  1.3642 v  8  _079464_/A -> Y (sg13g2_inv_1)
    ...
    0.6971  6.0144 ^  7  _079831_/A -> Y (sg13g2_nor2_1)

The same insert path was the worst in every build of these trials, from -0.11 ns at
LANES = 2 to -2.09 ns at LANES = 3. Registered copies of these selects for each byte
group, as the extract's window already has, would take the chain out.

OpenSTA on the same netlist, with the func SDC and the slow corner's derates but no
wires, finds every path outside the SRAM reads above 0.5 ns of slack once the reset
net is set aside. The reset net is not buffered yet: ``rst_n`` reaches 930 pins through
one ``sg13g2_buf_4`` with 6.1 ns of delay, so every path through it fails there until
layout builds the tree. Shift mode shows no failing path.

The SRAM reads keep 0.11 ns with ideal clocks. They rely on the early SRAM clock of the
plan, and the estimate does not include it.

Constraint check
----------------

The early sign-off run on the LANES = 4 netlist passed ``sdc``, ``constrained``,
``exceptions`` and ``lock`` in both modes and all three corners (SIGNOFF PARTIAL, the
best verdict of an early run). Its only note is that ``core_rst_n`` is timed by its
``set_max_delay`` alone.

A first early run, on a netlist of the top's ports and a few registers written for
that test, had failed twice. ``sdc`` found no port budget for the clock and reset
ports and for any port in shift mode, because the locked limits cover the functional
ports in func mode only, so the configuration now states them with the SDC's values.
``exceptions`` found that the false paths on the scan ports in func mode matched no
path before the chains exist, so func mode now gives the scan ports a quarter-period
budget instead.

What was not checked
--------------------

Hold was not timed, since synthesis has no clock tree. The figures rest on the slow
corner's estimate, with no placement, and are only a guide to the lane paths. The
equivalence of the netlist with the RTL is in synth-02-equivalence.

Commands::

    make synth-trials
    signoff run signoff/baize_sgw.toml --early build/synth-trials/lanes_4/baize_sgw.v \
        --out build/synth-trials/early
    NETLIST=build/synth-trials/lanes_4/baize_sgw.v MODE=func \
        sta -no_init -no_splash -threads 4 -exit build/synth-trials/sta_data.tcl

where ``sta_data.tcl`` reads the slow Liberty of the cells and the SRAM, links the
netlist, sets ``SIGNOFF_ROLE`` to ``slow``, sources the mode's SDC and reports
``report_checks -path_delay max -format end``.
