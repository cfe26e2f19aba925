Baize-SGW design review
=======================

Baize-SGW moves signals between frames through a lane pipeline, a banked
signal image and two clock domains, so most of its faults show up as a wrong
value, a lost frame or a missed budget in one concrete case. The plan was
worked through case by case before design work began. Rows R1 to R13 come from
that first review, and rows S1 to S5 from the second, which took the plan as
changed. Rows E1 to E5 come from the review of the change for release 1.1,
which put spare cells and a metal revision field into the base layers, and
rows F1 to F4 from the review of release 1.2, which adds the egress idle bit
as a change of the metal layers alone, rows G1 to G5 from the review of
release 1.3, a full-layer respin that takes the bit into the RTL and must drop
into the chip that integrated release 1.2, and rows H1 to H5 from the review of
release 1.4, a respin for power that must drop into the chip of release 1.3,
rows I1 to I7 from the review of release 1.5, which redesigns the
microarchitecture and core_clk's distribution for the goals that release 1.4
missed, and rows J1 to J6 from the review of release 1.6, which puts clock
gates at the leaves of the tree for the same goals.
Each row gives the case that failed,
what the design now does, and the testbench run, flow run or check that
covers it.

Testbench runs are named by their ``+test`` value (random seeds 1 to 3,
workload, ahb, tables, resets, sweep, banks, idle with parts tail, enable and
drain, and core_status), and all eleven pass on the RTL. Release 1.2 added the
idle run in a patched testbench, and release 1.3 takes it into ``tb/``. The
egress unit's own testbench checks egress idle in every cycle.
Flow runs are named by their run record. The project's own checks (floorplan
check, flow gate, scan shift, reset X, clock slew, grade report, derates and
TopMetal2 spacing) are listed in the Baize-SGW plan, section Sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A frame's last extract updates word X. Its header and first insert
       descriptors follow one and two cycles later and, on an insert path
       shorter than the extract path, read X before the update lands. The
       destination frame carries the old value of a signal that the same
       frame delivered.
     - serious
     - Inserts pass the same stages as extracts and enter the crossbar from
       the same stage register, so a lane's accesses reach its bank in list
       order. A read of a word with an update in flight takes the forwarded
       merge.
     - random, whose transmit lists insert the words that their own receive
       lists update
   * - R2
     - The fabric releases ``ahb_hresetn`` and starts a NONSEQ in the next
       hclk cycle. A reset synchronizer keeps the slave in reset for that
       cycle with ``ahb_hreadyout`` high, so the write is lost or the read
       returns a reset value.
     - serious
     - ``ahb_hresetn`` drives the hclk flops directly and is timed as an AHB
       input with recovery and removal checks. ``core_rst_n`` keeps its
       synchronizer.
     - resets, with an access in the first hclk cycle after each of two AHB
       resets during traffic, and both resets together, and core_status,
       with AHB_STATUS and a low-half write in the first hclk cycle after an
       AHB reset inside a core reset and after both resets
   * - R3
     - A list with base 496 and 20 descriptors runs into rows 0 to 3 of bank
       1, which belongs to another lane.
     - serious
     - A list walks rows ``(base[8:0] + i) mod 512`` inside bank
       ``base[10:9]``.
     - random, with a list that wraps at the end of its bank
   * - R4
     - Five R90 columns in the west leg overlap between y 1.546 and 1.949 mm
       and leave 13 um channels at their pins, where no 18.24 um capture flop
       fits. R90 also turns the pins east, not west.
     - serious
     - Columns stand in pin-to-pin pairs, R90 west of R270, around one channel
       of 88 um (136 um for the image pair), with no stacking in the leg. The
       macro table was redone.
     - floorplan check on the placement of the release, and sign-off's macros
       and placement checks on its routed layout (release-1.0)
   * - R5
     - Over an R90 or R270 column the SRAM's Metal4 supply bars run east to
       west, parallel to the Metal5 straps, and seven SRAMs get no supply
       connection.
     - serious
     - The core grid adds TopMetal1 straps across each column at a third of
       the core pitch, with stacked vias to the bars. Rows keep their Metal5
       straps.
     - the placement stage's grid check, which finds every shape of VDD and
       VSS connected (pnr-01-grid, pnr-06-placed), and sign-off's grid, macros
       and ir checks on the routed layout of the release (release-1.0).
   * - R6
     - The byte window takes its selects straight from the descriptor flop.
       One start bit drives 2,304 mux selects through a buffer tree.
     - moderate
     - A decode stage at edge 3 registers the window's selects for each block
       byte and window byte. The descriptor read then reaches its image write
       in 10 cycles, the limit.
     - the lane's request timing assertion in every testbench run, and
       sign-off's slack group on the routed layout (route-05-signoff)
   * - R7
     - A transmit list with two destination frames and one destination
       payload per lane stalls about 8 cycles per frame, which puts the
       workload at 89.7 against a bar of 90.
     - moderate
     - One destination frame per transmit list.
     - workload, ``FIGURE lane_ops_pct 94.1``
   * - R8
     - The header cannot tell standard ID 0x123 from extended ID 0x00000123,
       nor a classic frame from an FD one, so two frames share one routing
       entry.
     - moderate
     - The timestamp is cut to 21 bits for the flags IDE, FDF and BRS. IDE is
       part of the routing key, and header descriptors carry the flags.
     - random, with standard and extended frames of one identifier on one bus
   * - R9
     - A table word written as two AHB halves is seen half old and half new
       by a lookup, and AHB reads of image words tear while lanes update
       them. An entry moved to another lane lets a newer frame overtake older
       ones.
     - moderate
     - The staging register commits a word in one SRAM write, and a low-half
       read reads the word once. An entry moves only after it is cleared and
       its old lane reads idle.
     - tables, for torn lookups and image reads, and banks, for the move
   * - R10
     - A reset on one side clears the crossing's data, or an SRAM address
       register, while the other side or the SRAM still samples it. A read
       returns zero with OKAY, or an SRAM write lands at a random address.
     - moderate
     - Only the crossing's handshake flops and state machines are reset. SRAM
       control registers take a synchronous reset, as does every flop whose
       value reaches an SRAM input, and SRAM address and data registers none.
     - sweep, with each reset started in every cycle of a half access, the
       tables checked afterwards, the proof bank_edges (image bank SRAM
       inputs still between clock edges under a reset at any time) and the
       SRAM input check of every macro
   * - R11
     - A zero-length frame reuses the slot of an 8-byte frame, and its entry
       extracts bytes 0 and 1 of the earlier frame.
     - moderate
     - Payload bytes at and above the length are zeroed on load. A field that
       reaches past the length updates nothing and is counted in RX_RANGE.
     - random seed 1, with short and zero-length frames after the long ones
   * - R12
     - Chains 0 to 14 hold at least 410 core flops each and the hclk chain
       150 to 210, so all 16 chains cannot be balanced within 5% without
       mixing domains.
     - moderate
     - Chains 0 to 14 are balanced within 5%, and chain 15 is short by
       design.
     - floorplan check on the placement of the release (1,147 or 1,148
       core_clk flops a chain, 267 on hclk), and the scan shift simulation
       through all 16 chains of its routed layout (release-1.0).
   * - R13
     - The tree was to be built to 0.45 ns, but sign-off allows 150 ps at
       clock pins at the typical corner, about 0.23 ns at the slow corner.
     - moderate
     - The tree is built to 0.2 ns at the slow corner, about 0.13 ns at the
       typical one. The 0.45 ns grade limit is still checked on every clock
       net.
     - sign-off's clocks group on the routed layout of the release, and the
       clock slew check at every tree pin, 0.329 ns worst at the slow corner
       (release-1.0).
   * - S1
     - ``core_rst_n`` falls in mid-cycle during a table write. The
       asynchronous clear changes the inputs of the SRAM enable and address
       registers inside their setup window, and a random word is written
       into a table that the reset does not restore.
     - serious
     - ``core_rst_n`` is synchronized in assertion and in release, so every
       core flop clears on a clock edge. SRAM control registers take a
       synchronous reset, and the minimum reset length covers both.
     - sweep, with the core reset in every cycle of writes to the routing
       table, a descriptor bank and an image bank, and the reset X
       simulation of the RTL (rtl-12-merged); both again in sign-off's bench
       check and the own checks of the release (release-1.0)
   * - S2
     - A core reset cuts a frame on both streams. The sender goes on with the
       rest of the ingress frame and the receiver takes a payload beat for a
       header. The egress consumer gets a partial frame followed by a whole
       one with nothing to tell them apart.
     - serious
     - Architecture change: ports ``ing_first`` and ``egr_first`` are added,
       high on header beats. After reset the receiver discards beats until
       ``ing_first``, and the egress consumer discards an unfinished frame
       when ``egr_first`` arrives.
     - resets, with the sender holding a payload beat and egress in
       mid-frame, and random, with cut frames and beats outside a frame, in
       sign-off's bench check of the release (release-1.0)
   * - S3
     - Half accesses to two words interleave: the low half of word A, the low
       half of word B, then the high half of A. The staging register commits
       B's low half with A's high half, and the read holder returns halves of
       two words in the same way.
     - moderate
     - The staging register and the read holder keep the word address and a
       valid bit. A high half that does not match ends with ERROR and commits
       nothing. Either reset empties both.
     - ahb, the staging register and holder rules, in sign-off's bench check
       of the release (release-1.0)
   * - S4
     - A lane's read waits in bank 0's request queue while its next read, to
       an idle bank 1, goes straight through. The two words return in one
       cycle or in the wrong order, and an insert takes the wrong field.
     - serious
     - The banks have no request queues. A request is granted only when its
       bank can start it in the next cycle, and otherwise the lane stalls.
       Reads return in order at a fixed latency of four cycles.
     - banks, with two lanes in the same two image banks, and the insert's
       response timing assertion in every testbench run, in sign-off's bench
       check of the release (release-1.0)
   * - S5
     - Software clears an entry and sees the old lane idle while a frame of
       that entry still waits in the dispatcher queue. After the move, a newer
       frame on the new lane leaves first.
     - moderate
     - The idle bit covers the lookup pipeline, the dispatcher queue and
       broadcast, the lane and its outstanding image accesses.
     - banks, with frames queued for lane 0 while their entry is invalidated,
       in sign-off's bench check of the release (release-1.0)
   * - E1
     - A spare register with its clock pin tied is an unclocked register and
       its D an unconstrained end point, so sign-off's ``constrained`` check
       fails. A fix that later needs it must also bring a clock and a reset,
       but the leaf and reset nets are at the fanout limit of 8, and a branch
       off a trunk must run on Metal4 and Metal5 at double width.
     - serious
     - Every spare register is a sink of its domain's clock tree and on its
       domain's reset net before the trees are built (hclk and
       ``ahb_hresetn`` for the groups nearest to the hclk registers), D tied
       and Q open to function.
     - the screening run's ``constrained`` and ``electrical`` checks
       (eco-01-spares) and the whole sign-off of release 1.1 (release-1.1)
   * - E2
     - A spare register that is not a scan flop breaks full scan once a fix
       uses it, and one inserted after stitching fails the chain rules.
     - serious
     - Spare registers are scan flops, inserted before placement and stitched
       by location into their domain's chains (199 into chains 0 to 14 and 8
       into chain 15).
     - floorplan check (17,686 flops in 16 chains) and the scan shift
       simulation of release 1.1 (release-1.1)
   * - E3
     - Synthesis drops the unloaded tie of each revision bit, dead-logic
       removal deletes it in the layout flow, and the tie stage merges ties
       into shared nets, so a revision bit can no longer be changed in metal.
     - serious
     - Revision ties and their nets are kept by query in synthesis and in the
       database before dead-logic removal, and skipped by the tie stage and the
       floorplan check's tie rule. Each group has one tie of each value with
       fanout to spare.
     - flow gate (8 bits with both ties, 207 groups tied and open, and a copy
       with a tie moved away from its pair fails), and the testbench's ID
       reads in sign-off's gatesim check on the routed netlist (release-1.1)
   * - E4
     - ``dont_touch`` binds only the repairs. Detailed placement and
       mirroring, run again after the clock tree and repair, move or flip
       spares, and a gate that compares names and masters passes a flipped
       cell.
     - serious
     - Spares are FIRM from their insertion, before global placement, and
       ``dont_touch`` through every repair. The flow gate compares master,
       place and orientation from placement to the final layout.
     - flow gate of release 1.1, which fails on a moved and on a flipped
       spare (eco-01-spares, release-1.1)
   * - E5
     - The floorplan sizes the die from the synthesized area, so the new
       netlist could move it by a pair of sites, and with it the pin windows
       and SRAM places that the chip holds.
     - serious
     - The die and core are fixed at release 1.0's values, 3544.32 by
       2366.28 um.
     - floorplan check and utilization check, which fail on a die one pair of
       sites wider (eco-01-spares, release-1.1)
   * - F1
     - The last frame before a drain is a classic CAN frame, a header and one
       payload beat. Its buffer slot is released when its last word's read
       fires, and the words then spend two cycles in the read pipeline and one
       in the output queue before ``egr_valid`` rises. A bit defined as
       "buffer empty and ``egr_valid`` low" reads 1 for two to three cycles of
       every short frame, so a drain poll can end early and the core reset
       loses or cuts the frame.
     - serious
     - Egress idle covers the whole egress unit: a frame being taken from a
       lane and written, held in the buffer, in the read pipeline or the
       output queue, or on the stream.
     - idle, part tail: LANE_STATUS read at every cycle offset around 1-, 2-
       and 3-beat frames, with and without backpressure, in sign-off's bench
       and gatesim checks of release 1.2 (release-1.2)
   * - F2
     - Software clears ``CTRL.enable`` after beat 4 of a 9-beat frame.
       ``ing_ready`` falls with the frame open, ingress idle stays 0 and the
       drain never ends, and a core reset then cuts the frame on the ingress
       stream.
     - serious
     - The drain sequence stops the senders at a frame boundary first. The
       specification states that clearing enable inside a frame holds it
       open and keeps ingress idle at 0.
     - idle, parts enable (ingress idle read 0 six times, the frame completes
       whole once enable is set) and drain (drain sequence, then a core reset,
       with no frame lost or cut on either stream) (release-1.2)
   * - F3
     - Incremental routing moves neighbouring nets and clock trunk segments.
       A trunk segment that leaves Metal4 and Metal5 or its double width is a
       grade report exception, a moved trunk can take 45 ps from the hold
       slack, and a rerouted neighbour can break its antenna ratio. None of
       these can be mended without new cells, and the frozen check's
       clock_tree item compares cells and sinks, not wires.
     - serious
     - Only the changed nets are routed, in a scratch copy of the layout in
       which every other net is fixed special wiring, and their wiring is
       spliced back. The ECO sign-off's goal on rerouted nets equals the
       changed nets, and the grade report, clock slew and antenna checks run
       on the ECO layout.
     - the ECO sign-off's frozen figures (119 nets rerouted, the 119 changed
       nets) and the grade report and clock slew checks on the ECO layout in
       make signoff (eco-02-egress-idle, release-1.2)
   * - F4
     - A landing that breaks the patched RTL or its testbench passes CI,
       since CI proves the ECO netlist equal to the patched RTL, which
       carries the same error.
     - moderate
     - CI runs lock, design, bench, coverage and mutants of the patched design
       as well as those of the base.
     - CI's function step, make eco-function, at release 1.2's commit. From
       release 1.3 the RTL holds the bit, and CI's function step runs on it.

   * - G1
     - The chip balances its own tree against release 1.2's mean latency
       (core_clk 2.072, 1.346 and 0.950 ns at the slow, typical and fast
       corners). The respin builds the tree again on a new placement, and a
       block 0.1 ns later costs the chip 0.1 ns of egress setup at the slow
       corner and of ingress hold at the fast corner, which the port budgets,
       counted from the block's own mean arrival, never show.
     - serious
     - Each clock's mean latency at each corner stays within 50 ps of release
       1.2's, met by the root: hclk, whose registers now stand by its port,
       gets a buffer beside the port. Latency leaves the list of what the
       chip takes anew.
     - the drop-in comparison of the hand-off sets, which measures each
       clock at each corner and fails on a copy with one extra root buffer
       (handoff-06-release)
   * - G2
     - The standalone SDC's port delays name a ``-reference_pin`` register
       chosen on the layout. The respin's registers differ, so the SDC
       differs as text, and a chip that kept release 1.2's SDC would point at
       registers that no longer exist.
     - serious
     - The standalone SDC is compared with release 1.2's by content (clocks,
       uncertainties, budgets, exceptions, case analysis, derates) with the
       reference registers left out, and is among the views the chip takes
       anew.
     - the drop-in comparison, which fails on a copy with one budget moved,
       and the hand-off's own check that each standalone SDC times the layout
       as the repository's does (handoff-06-release)
   * - G3
     - Pins keep their rectangles, but a longer wire from an input pin to its
       port buffer raises the pin's partial metal area, and the chip's wire
       to it, clean against release 1.2's LEF, then breaks the cumulative
       antenna ratio. A block drop of 0.16% on VDD likewise overruns the
       1.85% that the integration notes leave to the chip's grid.
     - serious
     - The comparison holds each pin's gate and diffusion area (not smaller)
       and partial metal area (not larger), and each rail's static drop at or
       below release 1.2's, unless the integration notes name the pin or the
       rail with both figures.
     - the drop-in comparison, which fails on a LEF with one pin's gate area
       halved (handoff-06-release)
   * - G4
     - The farthest hclk register was 238 um from an hclk spare group against
       the reach of 240 um. A new placement can put an AHB register a few um
       farther, and the flow gate then fails late, with no lever but another
       placement.
     - serious
     - Both clocks are held to 220 um by a spare gate right after global
       placement, before the chains and the tree are built, and the hclk
       registers are held in the north strip, a zone of the 115 um spare
       grid.
     - the spare gate in make place, which fails on a layout with one hclk
       register moved 1 mm, and the flow gate on the routed layout
       (pnr-07-respin)
   * - G5
     - With release 1.2's ECO files gone from main, CI's bad-input checks of
       that ECO have no edit, no list of changed nets and none of the spare
       nets they refer to, so CI fails on every landing, and a made-up edit
       to feed them would be a demonstration.
     - serious
     - The metal-only ECO's scripts and their checks leave main with the
       ECO, kept at release 1.2's commit, and come back parameterized with
       the next real metal fix.
     - CI dry run of the release 1.3 landing (release-1.3)
   * - H1
     - The chip's tree is balanced on release 1.2's latency, and release 1.3's
       hclk is already +43 ps at the slow corner. An hclk of 0.945 ns would
       pass a window around 1.3's 0.899 ns while the chip sees +89 ps. A kit
       clock gate adds 0.29 to 0.47 ns from its clock to its output at the
       slow corner, and a root buffer can only add.
     - serious
     - The drop-in comparison takes its latency base from release 1.2's set
       and the rest from release 1.3's. Gates were to take the place of leaf
       drivers; no layout of them held the latency with the routing, and a
       clock that comes out early takes trim buffers beside its port. Without
       gates the builder sized core_clk's root chain from the placement, 174
       ps late on release 1.4's; the chain now takes the strongest cells, and
       release 1.4 reads +30, +26 and +19 ps on core_clk and +16, -16 and -33
       ps on hclk (pnr-09-root-chain, release-1.4). The levels below the
       chain still follow the placement (route-09-overflow-1.4).
     - the drop-in comparison's latency item against 1.2's figures, which
       fails on a copy of 1.3's set with its hclk tree's first buffer one size
       smaller (make handoff-dropin-bad), and passes on release 1.4's set
       (handoff-07-release)
   * - H2
     - ``power_mw`` averaged the whole workload run, which loads 844 table
       words over AHB before about 4,100 cycles of streaming. Gates that close
       during the loading could bring the average to 82 mW while streaming
       stays near 100 mW, and the IR drop computed at that power is diluted
       alike.
     - serious
     - Power is taken from the first ingress beat to the last egress beat,
       at times from 1.3's run; a check runs the workload and fails when
       either beat falls outside the window. Release 1.3 reads 184.98 mW
       there, and the goal is 147.98 mW. The whole run's figure comes from
       the same run without the window (make power-whole).
     - sign-off's power goal in the window, make power-window and its two
       bad windows, and release 1.3 measured again (pnr-08-clock-gating)
   * - H3
     - The mutant bar passes at exactly 26 of 30. A new gate enable in the
       RTL stuck at 1 changes no output, so the held testbench cannot catch
       it.
     - serious
     - Gates came from synthesis on the RTL's own load conditions, so the RTL
       text and the draw stayed 1.3's. New hold conditions in the RTL passed
       the bar (26 of 30) and were taken out again with the gates; the RTL is
       1.3's with the new ID.
     - mutants on each RTL before layout (rtl-13-hold-conditions, and 26 of
       30 on release 1.3's RTL with the new ID)
   * - H4
     - A clock pin at 0.45 ns at the slow corner is about 0.29 ns at the
       typical one, past sign-off's 150 ps, and a slower SRAM clock edge adds
       about 0.09 ns to the read path against 0.053 ns of slack at descriptor
       bank 2.
     - serious
     - The tree keeps 1.3's targets (0.2 ns in the builder, 150 ps at the
       typical corner, ``sg13g2_buf_8`` SRAM branches), and the own slew check
       reads every tree pin, each gate's clock and output included.
     - sign-off's clocks group, the clock slew check with its gate-pin case,
       and setup at the descriptor banks (pnr-08-clock-gating)
   * - H5
     - The core grid is Metal1 rails and TopMetal1 straps, each strap a
       supply pin. Strengthening the grid at the hotspot adds a supply pin or
       takes tracks from a gcell already full.
     - serious
     - The hotspot's cause goes: every buffer, inverter, delay cell and gate
       that serves the hclk registers alone joins their region at the
       floorplan, after each repair, after the tree and in the ECO stage, so
       the placer no longer pushes them to the region's edge. The region's
       box holds them at a density far under the placement's. A drop that
       still misses stays pending with its figure.
     - the floorplan check's hclk region item, which fails on a copy with one
       scan_en buffer out of the region (and on release 1.3's layout, 271
       cells astray); sign-off's IR drop on release 1.4 in the window, 0.239%
       on VDD against release 1.3's 0.513%, which still misses the 0.132%
       goal and stays pending (release-1.4)
   * - I1
     - The root trim only adds delay. Release 1.4's gated trees read 2.237 to
       2.448 ns at the slow corner by the estimate, sign-off reads up to 65
       ps later, and release 1.5 gates more. A first layout at 2.51 ns plus a
       later placement change of 57 ps ends at 2.567 ns, past the chip's
       figure and its 50 ps, with nothing to take it back.
     - serious
     - core_clk runs on a trunk of our own from the port to fixed taps, and
       below each tap every register group passes one cell, its gate or a
       buffer in its place. No gate sits below a gate. The untrimmed tree
       aims 0.10 to 0.15 ns under the target at every corner.
     - ``make tree-latency`` after the tree stage at three corners, in CI,
       which fails on a copy with a delay cell in front of the first tree
       cell (tree-latency-bad); the designed trunk read 2.184 ns untrimmed
       (pnr-10-trunk) and no gated layout on it held the latency
       (pnr-15-lane-taps), so release 1.5 keeps the builder's tree under a
       rebalanced figure, 0.151, 0.096 and 0.075 ns under it untrimmed
       (pnr-16-root-delay); the trunk and the stage gates are not in the
       release
   * - I2
     - The interface's added on-chip variation was put under 50 ps at
       2.5 ns. Under the grade (1.11 late, 0.95 early at the slow corner) the
       chip's added delay D = 0.428 ns on uncommon paths on both sides costs
       0.16 x 0.428 = 68.5 ps.
     - serious
     - The target is release 1.2's latency, which leaves the chip as it is.
       If the structure cannot reach it, the chip rebalances once to at most
       2.38 ns at the slow corner (D of 0.31 ns, 50 ps), and the integration
       notes state the figures.
     - core_clk rebalanced once to 2.26 ns at the slow corner (D of 0.188
       ns, 30 ps), stated in the integration notes; the drop-in
       comparison's latency item holds core_clk to those figures and hclk to
       release 1.2's, and fails on the set held to release 1.2's core_clk
       (release-1.5, handoff-08-release)
   * - I3
     - One add-only trim sets one corner. Measured fast to slow ratios run
       from 0.453 to 0.502, so a weak-gate tree trimmed to 2.5 ns at the slow
       corner reads about 1.254 ns at the fast one against the chip's 1.146
       ns (+107 ps).
     - serious
     - Every trial measures all three corners. The structure holds the ratio
       by a fixed depth of strong cells, and a rebalanced target follows
       release 1.2's ratios (0.650 and 0.459 of the slow figure).
     - the root delay, set at the slow, typical and fast corners in one loop,
       and the tree-latency check (pnr-16-root-delay); the rebalanced
       figures at release 1.2's ratios; the drop-in comparison's latency
       item at every corner (handoff-08-release)
   * - I4
     - A gate that drives a buffer makes its output a trunk on Metal4 and
       Metal5 at double width. Release 1.4's gates with trees of their own
       (2,315) add at least 2,315 trunk nets to today's 903, about 350 mm;
       4,348 such nets ended 54 tracks over. No gated layout was routed.
     - serious
     - A routing budget comes before the RTL changes, from a global route of
       the first release 1.5 placement. A gate drives at most 8 registers
       within 60 um itself, so its output is a leaf net; registers of one
       enable are placed as a cluster; group size is chosen by power and
       tracks together.
     - global route of the first release 1.5 placement with the designed
       trunk: 4 tracks on 4 edges and 6 on 6, 1,063 trunk nets and 466.4 mm
       (pnr-10-trunk); the routing budget in the plan holds leaf cells to
       2,400; the best gated layout routed globally with 4 on 4 and 6 on 6,
       1,180 trunk nets and 563.2 mm (pnr-15-lane-taps); release 1.5, without
       gates, 1 on 1 and 2 on 2 with 962 trunk nets (release-1.5)
   * - I5
     - The drop follows local current (0.225% over the whole run at 56% of
       the window's power). The VSS peak lies under the hclk region, which no
       power means touches, and the VDD peak under image pipelines 2 and 3,
       busy in 3,840 of 4,079 cycles. Straps below TopMetal1 block Metal2 to
       Metal4 at the known overflow spots.
     - serious
     - A drop budget per peak from sign-off's maps (plan, section Release
       1.5 change). The trace shows the 42 Ω via stacks carry 89 to 99% of
       each peak, that no remedy without tracks closes 0.132%, and that four
       cut columns close the three peaks but not the block.
     - the trace of each peak, ``make ir-trace`` with its bad rail
       (ir-02-trace-1.4); sign-off's IR in the window on release 1.5, 0.225%
       on VDD and 0.160% on VSS against the goal of 0.132%, which stays open
       (release-1.5)
   * - I6
     - The root trim adds ``sg13g2_buf_1`` cells of 0.09 to 0.105 ns at the
       slow corner and reads only the slow estimate, while routing adds 15 to
       65 ps, so sign-off reads from F-0.09 to F+0.065 ns. A ``buf_1`` into
       the chain's ``inv_16`` (41 fF) gives 0.27 ns of slew. hclk has 16 ps
       of room at the fast corner.
     - serious
     - The root delay can be removed and set finely: about ±0.15 ns in steps
       of 20 ps or less, delay cells for coarse steps and a wire detour for
       fine ones (their corner ratios differ, so they act as two knobs), with
       a last stage strong enough for the chain. All three corners are
       trimmed in one loop and the flow fails when one is over 40 ps out.
       Nothing new may lengthen hclk at the fast corner.
     - the root delay of the main flow (``flow/root_delay.tcl``): a
       ``buf_8`` last stage beside each port with a wire detour in 60 um
       steps and ``dlygate4sd1_1`` cells of 0.23 ns, every setting legalized
       and measured at the three corners, the stage failing beyond 40 ps;
       hclk's single ``buf_1`` steps are gone. Sign-off reads release 1.5
       within 19, 29 and 38 ps of the rebalanced core_clk figures and 7, 17
       and 29 ps of hclk's (pnr-16-root-delay, release-1.5)
   * - I7
     - A Metal5 strap runs along one Metal1 rail and feeds only it, and a
       Metal4 strap never meets TopMetal1. A useful strap is Metal4 with a
       Via1 to Via3 stack on every rail, which takes about 5 tracks at a foot
       already one over. Even 37% less current at the VDD peak gives 0.151%.
     - serious
     - Each peak is traced by segment and by cell first. Remedies without
       tracks come first (the trunk's and hclk's strong buffers on rails
       with a stack at each side), then wider stacks where the routing budget
       has their tracks. The supply pins stay.
     - ir-02-trace-1.4 (a 2 um Metal4 strap reads 0.139 to 0.156% by the
       model, four cut columns 0.111 to 0.128% in sign-off); the clock rail
       step, VDD 0.246% to 0.206% and VSS 0.254% to 0.160% in the window by
       sign-off (ir-03-clock-rails); the wider stacks were not built, and
       the drop goal stays open (release-1.5)
   * - J1
     - Sign-off holds every net, clock nets included, to a fanout of 8. One
       driver of about ``sg13g2_buf_4`` for 24 registers below each gate
       fails it, and one gate per load condition with one driver would give a
       lane's window stage 174 loads.
     - serious
     - No driver level below a gate. The gate is the leaf and drives at most
       8 registers within 40 um or 7 within 60 um. Gates are filled instead:
       synthesis gates a load condition whole with no cut at 8 bits, and the
       layout splits it by place into the fewest even groups that keep the
       rule. Byte-split conditions with no reason in the function would be
       widened with a proof; the only byte split is the lanes' destination
       bytes, each on its own write enable, so none is.
     - sign-off's electrical (fanout) and clocks groups; the tree stage's leaf
       rule and the gate count and group sizes at each placement
       (pnr-17-gate-trial, pnr-18-gated; release-1.6: 2,455 groups at
       placement, 3,186 gates after the tree stage's split, most of 4 or 6
       registers, against the budget's 1,700)
   * - J2
     - The two-tap trunk read 2.241, 1.495 and 1.075 ns untrimmed, over the
       chip's 1.469 and 1.037 ns. Release 1.5's builder tree has 0.096 and
       0.075 ns of room at the typical and fast corners, and gated layouts
       read fast/slow 0.480 to 0.486 against 0.459.
     - serious
     - The trunk option is dropped. A tree-stage trial with gates at the
       leaves, read by sign-off at three corners with the ratio, comes first;
       short of 0.10 to 0.15 ns of room the chip rebalances a last time, to at
       most 2.38 ns at the slow corner with release 1.2's ratios.
     - pnr-17-gate-trial (0.061, 0.026 and 0.020 ns of room, ratio 0.462), the
       rebalance to 2.380, 1.547 and 1.092 ns in the plan and the integration
       notes; ``make tree-latency`` and its late-root copy (in CI); sign-off's
       latency on release-1.6 (+10, +12 and +1 ps) with the offsets of
       pnr-20-latency; the drop-in's latency item, not yet run for 1.6
   * - J3
     - The plan guarded hclk only against lengthening at the fast corner.
       Release 1.5 leaves hclk 43 ps late at the slow corner and 21 ps early
       at the fast one, the trials broke both sides, and the clock rail step
       moves and splits hclk cells after a tree is fixed.
     - serious
     - hclk is held in a window at every corner (0.806 to 0.906, 0.507 to
       0.607 and 0.344 to 0.444 ns) with an inner margin, checked after its
       tree, the rail step and the root delay. Its tree is built in a run of
       its own, taken through the rail step and fixed before core_clk's, and
       its root delay is trimmed last.
     - ``flow/hclk_tree.tcl`` and the window checks of the tree stage
       (``FLW 842``); ``make tree-latency`` and its copy without hclk's root
       delay (in CI); sign-off latency in pnr-18-gated (+22, -18 and -40 ps)
       and release-1.6 (+29, -10 and -28 ps, hclk's root delay a wire alone);
       the drop-in's latency item, not yet run for 1.6
   * - J4
     - Gate enables were the first setup paths to fail (-0.181 ns at a lane 3
       gate with three taps). A gate's clock arrives a gate delay before its
       registers', and a driver below it would add its own.
     - serious
     - No driver level (J1). Every gate enable keeps 0.30 ns of setup slack
       at the first placement at the slow corner with the derates; one that
       falls short is registered a stage earlier with a proof.
     - the placement report's enable slack (0.748 ns worst on pnr-18-gated and
       1.426 ns on release-1.6, none under 0.30 ns); sign-off's slack group,
       setup +0.353 ns and +0.114 ns
   * - J5
     - Every VDD rail between image banks 3 and 2 has one stack, and with no
       clock cell on the peak's rail the model still reads 0.174%. Gating
       takes about a sixth off the image pipelines' current there.
     - serious
     - Four-cut stacks on that column in the first gated layout, with their
       tracks in the routing budget; every other stack over 37.7 uA traced.
     - ir-04-stacks; sign-off IR in the window and the drop trace on
       pnr-18-gated (image channel stacks at 0.88 to 1.16 mV; peaks at the
       hclk leaf row, fixed by the hclk rail pass); global route with the
       stacks and the density cap at the foot of image bank 2; the stacks of
       pnr-19-drop and the ECO stage's of pnr-21-stacks, with the drop at
       0.126% and 0.123% on release-1.6
   * - J6
     - With drivers only below large groups, small groups sit one level
       shallower, 0.06 to 0.13 ns early at the fast corner, against +0.059 ns
       of hold on a scan path.
     - lesser
     - Taken by J1: every gated group has its gate as the leaf, and a
       free-running group takes an ``sg13g2_buf_1`` in the gate's place.
     - hold at the fast corner in sign-off (+0.013 ns on pnr-18-gated,
       +0.029 ns on release-1.6)

The reviews also recomputed these and found them sound: the routing entry and
address widths, the SRAM loads under the workload (image banks about 98%, the
others below 70%), the read path with the early SRAM clock, the port budgets,
the mux levels per stage, the outline at 62%, the pin windows, the estimated
IR drop and the size for sign-off in one level. They also passed the bank
slot pattern with one forwarded merge, which the RTL replaced (see below).

Changes since the reviews
-------------------------

Building, placing and routing the design changed these decisions of the
reviewed plan. The plan describes each as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Change
     - Reason
     - Covered by
   * - An image bank starts updates on any cycle and forwards the merges of
       its last two accesses, in place of odd-cycle updates and one forwarded
       merge.
     - An access can read the macro before an update granted two cycles
       earlier has written.
     - banks, random and workload, and the bank's slot assertions in every
       testbench run
   * - A lane keeps up to four descriptor reads outstanding, and their words
       wait in a queue.
     - Reads already on their way arrive while a stall holds decode, and a
       descriptor word is valid for one cycle only.
     - the lane's queue assertion in every testbench run, and banks
   * - An AHB image write is acknowledged after the bank has written the
       word.
     - A core reset must never drop a write that AHB saw complete.
     - sweep, with image writes at three phases of the clocks
   * - The reset synchronizer's bypass is a kit mux.
     - Written as a ``?:``, it was mapped with a consensus term that joined
       the raw reset to the reset net.
     - sign-off's crossing check, 10 of 10 on a copy of the RTL with the mux
       (synth-03-reset-bypass), and on the routed layout (signoff-01,
       signoff-02).
   * - The insert writes the destination payload at edge 13, not 14.
     - The crossbar's response register holds the returned image word, so
       the lane's first stage is the field select.
     - all nine testbench runs, and the insert's response timing assertion
   * - Range events come one cycle later.
     - The lane timing rework registers the range check in the datapaths,
       away from the lane's control flops.
     - all nine testbench runs, which check ``RX_RANGE`` and ``TX_RANGE``
       against the model (rtl-02-range-egress, rtl-12-merged)
   * - The egress pair stands a channel above the descriptor row, the image
       pair's channel is 136 um, the channel ends carry 30 um mouths that
       reach 15 um past the columns, the gap before the routing table is
       kept nearly empty (its blockage reads 0.6%, route-10-notch-gap), and
       the capture flops are fenced at the SRAM pins.
     - Global routing overflowed at the southwest corner, the image channel
       and the pinless gap, and the SRAM read paths failed with free capture
       flops.
     - floorplan check, and global routing of the release, 1 track over the
       reserve on one edge with free tracks (route-07-overflow, release-1.0)
   * - Clock trunks keep to Metal4 and Metal5 by a layer range of their own.
     - The clock layer range of global routing leaves out nets into clock
       gates, and the detailed router took Metal2 and Metal3 for short trunks.
     - grade report of the release, no exception (route-06-trunk-layers,
       release-1.0)
   * - The SRAM clock arrives 0.54 to 1.10 ns ahead of the register leaves
       (aim 0.8 ns), hung per SRAM from an earlier tree net.
     - The read paths missed by 0.24 ns with ideal clocks, and ``A_DIN``
       missed hold by 0.68 ns.
     - sign-off's slack group on the release, setup +0.265 ns and hold
       +0.020 ns (release-1.0)

Sign-off's DRC, LVS, antenna, power and IR checks and the project's own checks
passed on the routed layout of the release (release-1.0).
