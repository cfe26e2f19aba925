# DESIGN
export DESIGN_NAME = baize_sgw
export PLATFORM = ihp-sg13g2
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

export FLOW_SDC = $(PROJECT_DIR)/flow/flow.sdc
export SDC_FILE = $(FLOW_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FLOORPLAN
# The outline is the L of flow/floorplan.tcl, held at the die of release 1.0, which was sized to
# CORE_UTILIZATION with the flops counted as scan flops. The flow's own first outline, a box of
# the same utilization, is replaced there.
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 10
export OUTLINE_WIDTH = 3544.32
export OUTLINE_HEIGHT = 2366.28
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export PIN_TABLE = $(PROJECT_DIR)/flow/pins.csv
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACE_HALO = 5 5
export COLUMN_CHANNEL = 88
export IMAGE_CHANNEL = 136
export MOUTH_DEPTH = 30
export MOUTH_SPAN = 15
# GAP_DENSITY is the percentage of the gap before the routing table that placement may fill, so
# 0.6 keeps the gap nearly empty (0.08% filled). At 60 global placement filled it to 28%, detailed
# placement moved the cells back out, and with the notch band the global route ended 31 and 25
# tracks over against 10 and 13 (runs/route-10-notch-gap.rst).
export GAP_DENSITY = 0.6
export ROW_MIN_WIDTH = 20
# Signal wires stand NOTCH_BAND + 0.21 um from the notch, the band plus the Metal2 to Metal5
# spacing. 7.3 um gives release 1.3's 7.5 um and takes 15 of the 20 Metal4 tracks between image
# bank 2 and the notch.
export NOTCH_BAND = 7.3

# Every VDD rail between image banks 3 and 2 has its one via stack in the strap column at
# IMAGE_STACK_X (um), and a stack of two cut columns (42 ohm) keeps within the drop goal up to
# 37.7 uA only. With four columns (21 ohm) sign-off read the channel's worst pin at 1.606 mV
# against 2.705 mV, and each stack closes two more Metal2 and two more Metal4 tracks
# (runs/ir-04-stacks.rst).
export IMAGE_STACK_X = 1497.88
export IMAGE_STACK_COLUMNS = 4
# Spans where the drop trace of the gated layout found the peaks, each as net:x,...:y low:y high:cut
# columns in um: the VSS stacks over the descriptor banks' capture registers at the south edge
# (38.5 uA, 0.136%) and the VDD stacks beside a strong core_clk buffer (33 uA, 0.134%).
export WIDE_STACKS = VSS:2669.68,2745.28,2820.88,2896.48,2972.08,3047.68:190:275:4 \
	VDD:2102.68,2178.28:560:640:4
# The foot of image bank 2, where the channel's stacks and the gated image pipelines meet, ended
# the gated layout's routes 9 and 12 tracks over; release 1.4's trial of the same box at 15% took
# its full route from 7 to 2 tracks over (runs/route-09-overflow-1.4.rst). Density in percent, as
# GAP_DENSITY.
export CONGESTION_SPOTS = 1430 1240 1570 1320 15

export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/revision_cells.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Spare groups go in once the rows are final, before any placement. The mix, the pitches and the
# reach that they give are derived in the plan.
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/spares.tcl
export SPARE_CELLS = flop:sg13g2_sdfrbp_1:1 nand2:sg13g2_nand2_1:1 nor2:sg13g2_nor2_1:1 \
	mux2:sg13g2_mux2_1:1 inv:sg13g2_inv_2:2 buf:sg13g2_buf_4:1
export SPARE_HIGH_INPUTS = sg13g2_nand2_1/A sg13g2_nand2_1/B sg13g2_inv_2/A sg13g2_buf_4/A
export SPARE_ROWS = 2
export SPARE_PITCH = 160
export SPARE_ZONE_PITCH = 115

# Every register must lie within SPARE_REACH of a spare group of its own clock, from global
# placement on: the plan's reach of 240 um less 20 um for the moves that detailed placement and
# repair make after the gate.
export SPARE_REACH = 220

# Tie cells are shared out by place once the cells have places, a group of loads to each.
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_FANOUT = 8

# PLACE
# The chains are stitched by our own script after global placement, so timing-driven placement
# is free to run.
export PLACE_DENSITY = 0.68
# Registers behind one enable are drawn into the fewest even groups of at most GATE_GROUP_SIZE
# within GATE_GROUP_SPAN um (half perimeter) after global placement, each behind one gate, so that
# most keep the tree stage's leaf rule (CLOCK_LEAF_RULE) after legalization.
export GATE_GROUP_SIZE = 8
export GATE_GROUP_SPAN = 30
# Setup slack that every gate enable keeps at placement with ideal clocks, for the gate's own delay
# (about 0.30 ns at the slow corner with the derate).
export GATE_ENABLE_SLACK = 0.30
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_placed.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/pre_detail_place.tcl
export SCAN_CHAINS = 16
export PORT_BUFFER = sg13g2_buf_2
export SCAN_OUT_BUFFER = sg13g2_buf_2
export ASYNC_INPUTS = core_rst_n
export RESET_TREE_FANOUT = 8
export RESET_TREE_BUFFER = sg13g2_buf_4
export RESET_TREE_INVERTER = sg13g2_inv_4

# CTS
# The kit's fanout limit of 8 binds the leaves of the tree too. The tree is built for 150 ps of
# slew at the clock pins at the typical corner, which is about 0.23 ns at the slow one.
# No distance between buffers is given: any bound from 100 to 600 um made the tree deeper, up to
# 32 levels and 4.6 ns, where the builder's own spacing gives 14 levels and 2.1 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
export CTS_MAX_SLEW = 0.2
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none $(CTS_LIMIT_ARGS) \
	-clk_nets $(CLOCK_LEAF_CLOCK)
# Every core_clk register passes one leaf cell, its clock gate or, for a free-running group, a
# buffer in the gate's place, and the builder builds from the port to the leaf cells alone. A leaf
# drives at most 8 registers within 40 um or 7 within 60 um (half perimeter), which keeps the
# gate's slew under 150 ps at the typical corner (runs/pnr-13-gate-groups.rst).
export CLOCK_LEAF_CLOCK = core_clk
export CLOCK_LEAF_RULE = 8:40 7:60
export CLOCK_LEAF_BUFFER = sg13g2_buf_1
# After the tree stage's repair, a weak leaf whose registers span more than CLOCK_LEAF_SPAN um has
# its farthest register moved back beside the others. Release 1.6's routed layout met 150 ps at
# the typical corner with weak leaves up to 88.7 um (7 registers), and a leaf of 6 registers over
# 151.3 um read 173.9 ps on release 1.7's first route (runs/pnr-22-leaf.rst).
export CLOCK_LEAF_SPAN = 100
# Mean latency at the slow, typical and fast corners on which the chip balances its tree (sign-off's
# figure). hclk keeps release 1.2's. The builder's core_clk tree came out 2.163 ns at the slow
# corner on release 1.5's placement, past release 1.2's 2.072 ns, and no root delay can take time
# out, so the chip rebalances core_clk once to 2.26 ns, with the typical and fast figures at
# release 1.2's ratios of 0.650 and 0.459 (Baize-SGW plan, section Release 1.5 change). With its
# registers beside the AHB pins, hclk comes out early, so its tree takes a stronger first inverter,
# and its root delay's last stage beside the port stands where release 1.4's root buffer stood.
export CLOCK_LATENCY = core_clk:2.380:1.547:1.092 hclk:0.856:0.557:0.394
export CLOCK_ROOT_BUFFERS =
export CLOCK_ROOT_CELLS =
# hclk is held within 50 ps of its figures at every corner, and within 10 ps inside that by the
# estimate, which read hclk within 13 ps of sign-off on the gated layouts once the offsets were
# their own. Its tree is built in a run of its own and fixed before core_clk's
# (flow/hclk_tree.tcl). Its tree reads fast/slow at 0.44 against the figures' 0.46, so the root
# delay leaves it about 35 ps late at the slow corner and early at the fast one.
export CLOCK_WINDOW = hclk:0.050:0.010

# Sign-off's figure over the tree stage's estimate at the slow, typical and fast corners, with the
# root delay counted at CLOCK_ROOT_SIGNOFF_SCALE. core_clk's are from the layout whose tree this
# one repeats, read at the root delay that it chose (attempt 3 of runs/pnr-19-drop.rst). hclk's are
# read on release 1.7's first candidate, whose hclk tree this run builds again, at its 240 um
# detour: sign-off read 0.918, 0.572 and 0.387 ns against 0.846, 0.540 and 0.369 ns by the scaled
# estimate (runs/signoff-05-candidate-1.7.rst). Nearly all
# of the offset builds up on the trunk levels, and it moves with the tree: the first gated layout had
# 0.36 ns at the slow corner, and the layout with the added stacks 0.24 ns. The estimate prices the
# trunks on Metal4 and Metal5 at the rule's width and without their vias.
# Delay cells set the root delay's coarse steps, and the last stage's wire, out to
# CLOCK_ROOT_DETOUR_MOST um and back in steps of CLOCK_ROOT_DETOUR_STEP, the fine ones.
export CLOCK_ROOT_SIGNOFF_OFFSET = core_clk:0.239:0.145:0.114 hclk:0.072:0.032:0.018
# On the second candidate sign-off read the root delay itself 1.26, 1.12 and 1.05 times the
# estimate on core_clk and 1.23, 1.21 and 1.17 times on hclk (a 300 um and a 490 um detour). The
# estimate takes a via at a tenth of sign-off's resistance (runs/pnr-11-estimate.rst).
export CLOCK_ROOT_SIGNOFF_SCALE = 1.25:1.16:1.11
export CLOCK_ROOT_DELAY_CELL = core_clk:sg13g2_buf_1 hclk:sg13g2_buf_1
export CLOCK_ROOT_DELAY_LAST = sg13g2_buf_8
# hclk's root delay is a wire alone. Sign-off read its setting of one delay cell and a 60 um
# detour 11 ps earlier at the slow corner than the 900 um detour of the layout that its offsets
# come from, where the estimate put it 29 ps later (runs/pnr-20-latency.rst), so those offsets hold
# for a wire only. A detour of 1200 um keeps the last stage in the west leg, east of either port.
export CLOCK_ROOT_DELAY_MOST = core_clk:3 hclk:0
export CLOCK_ROOT_DETOUR_STEP = 60
export CLOCK_ROOT_DETOUR_MOST = 1200
export CLOCK_ROOT_TOLERANCE = 0.04
# The builder's root chain of core_clk took inv_8 and inv_4 on this placement, and the clock came
# out 174 ps late by the placement's estimate; with the chain at the strongest sizes it reads
# 2.114 ns there and 2.102, 1.372 and 0.969 ns at sign-off (runs/pnr-09-root-chain.rst).
export CLOCK_STRONG_CHAIN = core_clk
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_RULE = $(PROJECT_DIR)/build/grade/clock_trunk_ndr.tcl

# The SRAM clock pins are aimed 1.0 ns ahead of the mean register leaf at the slow corner. On the
# placement the read paths into the capture flops missed by 0.24 ns with ideal clocks, the
# tightest path into an SRAM input had 1.84 ns to spare, and A_DIN missed hold by 0.68 ns. Below
# the gated tree the branches land 0.2 ns either side of the aim, and at 0.8 ns descriptor bank 3's
# capture missed by 0.04 ns in the flow gate (runs/pnr-19-drop.rst).
export SRAM_CLOCK = core_clk
export SRAM_CLOCK_LEAD = 1.0
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_INVERTER = sg13g2_inv_2
export SRAM_CLOCK_REACH = 1000
export SRAM_CLOCK_ROUNDS = 3
export SRAM_CLOCK_GUESS = 0.2

# Strong clock cells keep off the Metal1 rails and via stacks that the clock tree already loads
# (runs/ir-03-clock-rails.rst). One stack of two cut columns keeps within the static drop goal up
# to 37.7 uA, of which the clock tree may take CLOCK_RAIL_STACK_LOAD and the registers and logic
# the rest. Loads are read as each clock cell's power at the slow corner, in uW, which came within
# 4% of its current in sign-off's window in uA. A cell is strong by its size or by that power.
# The reach is the distance within which release 1.4's trace found rails with a stack on each side
# at the channel tops. A cell with no such rail within reach is split in CLOCK_RAIL_SPLIT, and the
# splits may make its clock's mean latency later by CLOCK_RAIL_SPLIT_LATENCY (ns) at most. The
# parts hang on the cell's driver, whose fanout stays within the kit's limit of CLOCK_RAIL_MAX_FANOUT.
export CLOCK_RAIL_MASTERS = sg13g2_buf_16 sg13g2_inv_16 sg13g2_buf_8 sg13g2_inv_8
export CLOCK_RAIL_POWER = 20
export CLOCK_RAIL_STACK_LOAD = 20
export CLOCK_RAIL_REACH = 38
export CLOCK_RAIL_SPLIT = 3
export CLOCK_RAIL_SPLIT_LATENCY = 0.01
export CLOCK_RAIL_MAX_FANOUT = 8
export HCLK_RAIL_POWER = 4

# HOLD_UNCERTAINTY repeats the constraints' hold uncertainty, because the wider margin at the SRAM
# inputs is set as a clock uncertainty on their clock pins, which replaces the clock's own.
export HOLD_UNCERTAINTY = 0.05
export HOLD_SLACK_MARGIN = 0.03
export SRAM_HOLD_MARGIN = 0.1

# ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_detail_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO
export ECO_SETUP_MARGIN = 0.0
export ECO_HOLD_MARGIN = 0.0
# Rail stacks of two cut columns that carried over 37.7 uA in the drop trace of the routed layout
# take four, as net:x,x,...:y:cut columns in um: the VDD rail piece under the builder's
# clkbuf_5_0_0_core_clk (47.0 uA on its one stack, 0.198%) and the VSS rail under ingress buffer
# 1's capture registers (40.7 and 38.0 uA, 0.160%). Each needs two more Metal2 and Metal4 tracks,
# so the wires that come within ECO_STACK_CLEARANCE um of the wider vias are routed again
# (runs/pnr-21-stacks.rst). The rest are the rails that release 1.7's first candidate read over
# 1.5 mV (0.125%): the channel's VDD rail between image banks 3 and 2 at y 1330.56 um, whose one
# four-cut stack carried 92.35 uA (1.973 mV) and takes six cut columns below TopVia1 (14.3 ohm),
# the channel's VSS rails at y 1326.78 and 1477.98 um (1.912 and 1.564 mV), the VDD and VSS rails
# of the hclk region's south rows at y 2063.88 and 2060.10 um (1.753 and 1.878 mV), the VSS rail
# under image banks 0 and 1 at y 941.22 um (1.773 mV) and a lane's VSS rail at y 623.70 um
# (1.519 mV) (runs/pnr-23-drop-latency.rst).
export ECO_STACKS = VDD:212.68:914.76:4 VSS:452.08,477.28:2044.98:4 \
	VDD:1497.88:1330.56:6 VDD:1044.28,1119.88,1195.48:2063.88:4 \
	VSS:1460.08,1535.68:1326.78:4 VSS:1460.08,1535.68:1477.98:4 \
	VSS:1082.08,1157.68,1233.28:2060.10:4 VSS:1989.28,2064.88,2140.48,2216.08,2291.68:941.22:4 \
	VSS:2518.48,2594.08:623.70:4
export ECO_STACK_CLEARANCE = 0.4

# FINAL
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
