Baize-SGW plan
==============

Baize-SGW is the signal gateway engine of the zonal gateway SoC. It takes
frames from the CAN FD, LIN and Ethernet controllers, writes the signals they
carry into a signal image, and builds destination frames from that image. The
block is one flat level, ``baize_sgw``, on IHP SG13G2. It runs at 130 MHz at
the slow corner (1.08 V, 125 C) under the Grade 1 aging derates. Synthesis
gives 86,095 cells (86,082 in sign-off's count). The routed block holds 106,449
cells besides fill, with 13 instances of the kit SRAM
``RM_IHPSG13_1P_512x64_c2_bm_bist``, in 3.96 mm2 of design area.

What is seen at the ports and in the registers and tables is specified in the
Baize-SGW interface. This plan gives the structure behind it, the pipeline and
its budgets, the clocking and resets, and the floorplan, power grid and layout
flow.

Data flow
---------

A frame arrives on the ingress stream as a header beat, marked by
``ing_first``, and up to eight payload beats. The receiver checks the frame
and writes it into a slot of the ingress buffer. Once its last beat is in, the
route unit hashes the key {bus, ide, id} and reads both ways of the routing
table. A hit gives the list base and the receive and transmit counts. The
dispatcher queues the frame for the lane that owns the list's descriptor bank
and broadcasts the payload to that lane from the ingress buffer.

The lane walks the receive list first. Each receive descriptor extracts one
signal from the 64-byte payload, rescales it and merges it into a word of the
signal image. The lane then walks the transmit list. Its header descriptor
opens a destination frame, and each insert descriptor reads an image word and
places a field of it into the 512-bit destination payload. The finished frame
is handed to the egress unit, which writes it into the egress buffer and sends
it on the egress stream with ``egr_first`` on its header.

AHB-Lite runs on a separate clock, hclk. It loads the routing table, the
descriptors and the image, and reads status and counters. Its table accesses
cross to core_clk through a four-phase handshake and reach the memories
through the same ports as the datapath.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``sgw_ingress``
     - core_clk
     - stream receiver, frame boundaries from ``ing_first``, header and beat
       count check, frame slots in the ingress buffer
   * - ``sgw_route``
     - core_clk
     - hash functions h0 and h1, two-way lookup in the routing table
   * - ``sgw_dispatch``
     - core_clk
     - one frame queue per lane, payload broadcast from the ingress buffer
   * - ``sgw_lane`` (x LANES)
     - core_clk
     - descriptor walk, descriptor queue, stall control, source and
       destination payload registers, copy to egress
   * - ``sgw_extract``
     - core_clk
     - byte window, bit align, byte order, length mask, sign, rescale
   * - ``sgw_insert``
     - core_clk
     - field select, bit align, byte order, byte rotate into the destination
       payload
   * - ``sgw_image_xbar``
     - core_clk
     - lane and AHB requests to the image banks, grant rule with round robin
       per bank, read data return
   * - ``sgw_image_bank`` (x 4)
     - core_clk
     - read-modify-write pipeline, start rule, forwarding of the last two
       merges
   * - ``sgw_egress``
     - core_clk
     - egress buffer slots, stream transmitter with ``egr_first``
   * - ``sgw_regs``
     - core_clk
     - CTRL, lane and ingress idle bits, counters, table access for AHB,
       descriptor bank ports
   * - ``sgw_ahb``
     - hclk
     - AHB-Lite slave, staging register and read holder, error responses
   * - ``sgw_cdc``
     - both
     - four-phase request and acknowledge, ``core_in_reset`` synchronizer
   * - ``sgw_sram_512x64``
     - core_clk
     - wrapper of the kit SRAM with its capture flops, BIST inputs tied off,
       ``A_DLY`` tied to 1
   * - ``sgw_clock_gate``
     - any
     - wrapper of ``sg13g2_slgcp_1``, test enable from ``scan_en``
   * - ``sgw_sync``, ``sgw_reset_sync``
     - any
     - two-flop synchronizer, reset synchronizer for assertion and release
       with a ``test_mode`` bypass through a kit mux

LANES is the sizing parameter and may be set from 2 to 4. Trial synthesis at
each value gave the counts below (cell area without the SRAMs). The 105,000
cells of the first estimate were a guess made before any RTL. LANES = 4, the
top of the allowed range, comes nearest it, so it stays at 4, and the planned
size is what synthesis gives at that value, 86,095 cells. Nothing was added to
reach the estimate and nothing was cut to stay under it. The locked limits
hold 210,000 cells, twice the estimate, as a ceiling that catches a runaway
synthesis. Two lanes take 39% of the cells off. The lane timing rework added a few
hundred registers and cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - clock gates
     - cell area (mm2)
   * - 2
     - 52,768
     - 11,467
     - 146
     - 0.944
   * - 3
     - 70,002
     - 14,212
     - 219
     - 1.212
   * - 4
     - 85,832
     - 16,941
     - 292
     - 1.470
   * - 4, after the lane timing rework
     - 86,095
     - 17,479
     - 296
     - 1.497

Each lane has 73 clock gates in the RTL: eight for the beats of the source
payload, 64 for the bytes of the destination payload and one for the egress
beat register. Up to release 1.4 a 74th gate stopped the lane's pipeline
while it stalled; in release 1.5 the stall is part of each stage's load
condition (rtl-20-pipe-fold), so that no gate sits below another.

Memories
--------

All 13 SRAMs are the kit's single-port 512x64 macro, 784.48 by 191.34 um
(0.150 mm2, 1.95 mm2 in all). Each does one read or one write per cycle.

.. list-table::
   :header-rows: 1

   * - Instances
     - Use
     - Addressing
   * - ``u_ingress_buffer_0``, ``u_ingress_buffer_1``
     - ingress ping-pong, 32 frame slots of 16 words in each
     - frame n goes to buffer n mod 2, header in word 0 of its slot
   * - ``u_route_table``
     - routing table, 256 sets of two ways
     - way w of set s at word 256 w + s
   * - ``u_descriptor_bank_0`` to ``_3``
     - 512 descriptors each
     - bank ``index[10:9]``, row ``index[8:0]``, bank b served by lane
       b mod LANES
   * - ``u_image_bank_0`` to ``_3``
     - signal image, 2048 words of 64 bits
     - bank ``word[1:0]``, row ``word[10:2]``
   * - ``u_egress_buffer_0``, ``u_egress_buffer_1``
     - egress ping-pong, 32 frame slots of 16 words in each
     - destination frame n goes to buffer n mod 2

Each SRAM output is captured by a flop with no logic in between, because the
macro's clock-to-output leaves no room for any (see Clocking). The layout
holds these flops at the macro's pins (see Floorplan).

A list walks rows ``(base[8:0] + i) mod 512`` inside bank ``base[10:9]``. It
stays in the bank of its lane, and each lane has its descriptor reads to
itself.

An AHB access to the routing table takes the port ahead of the lookup, which
waits one cycle. A descriptor bank's port belongs to its lane whenever the
lane reads, because a descriptor word is valid at the lane for one cycle
only, and an AHB access to it waits for a cycle in which the lane does not
read that bank. AHB accesses to the image go through the crossbar like a
further lane.

The receiver writes a frame into buffer n mod 2 while the dispatcher reads
older frames for broadcast. Where both want one buffer in the same cycle the
receiver goes first. The lane zeroes payload bytes at and above the frame's
length as it loads them.

Pipeline and rates
------------------

Extract
~~~~~~~

One receive descriptor passes the following stages. Edge n is the core_clk
edge that captures the stage's result, for a descriptor that neither waits in
the lane's queue nor meets a stall.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - descriptor address captured by the descriptor bank
   * - 2
     - descriptor word captured at the macro's pins
   * - 3
     - descriptor fields registered, window selects decoded
   * - 4
     - byte window, 72 bits out of the 512-bit payload in Intel byte order,
       with the range check, the sign select and the rescale amount
       registered beside it
   * - 5
     - bit align, length mask, sign extension and field mask
   * - 6
     - rescale and alignment to the image field in one shift, request
       registered
   * - 7
     - crossbar grant, request registered for its bank
   * - 8
     - image address captured by the image bank
   * - 9
     - image word captured at the macro's pins
   * - 10
     - merge, with either of the two previous merges forwarded when it
       targets the same word
   * - 11
     - merged word written

The descriptor read at edge 1 reaches its image write at edge 11, 10 cycles
later. That is the architecture's limit, and no stage is spare. An assertion
in the lane checks in every simulation that a request moves by edge 7 unless
it waited in the queue or behind a stall. The bank's stages advance on every
edge, so its write always falls on the fourth edge after the grant, and its own
assertions check that no read meets that write.

The window's selects are decoded at edge 3 and registered as a group number
for each of the 16 block bytes and a block byte for each of the nine window
bytes, because a single start-byte flop would drive 2,304 mux selects through
a buffer tree. The other fields are only registered there, because the
descriptor word arrives from the macro at the far side of the lane. For
Intel order the window runs up from the start byte, and for Motorola order it
runs down from it, so the window holds both orders with the least
significant byte first.

The range check compares the frame length with the descriptor while it is in
decode and is registered in the datapath at edge 4. A descriptor that does not
fit is dropped at edge 5, where the lane also raises the ``RX_RANGE`` or
``TX_RANGE`` event, one cycle later than before the lane's timing rework.
The counts are the same.

Insert
~~~~~~

An insert descriptor passes the same edges 1 to 7 and enters the crossbar from
the same stage register as a receive descriptor, so a lane's image accesses
reach the banks in list order. Edges 3 and 4 register the insert's fields and
work out its placement in the destination payload, which travels beside the
request and then beside the read in flight. The image word returns four
cycles after the grant and the insert finishes as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 10
     - image word, with forwarding applied, registered in the crossbar's
       response register for the lane
   * - 11
     - field select, shift right by offset and mask to the signal length,
       end bit registered decoded
   * - 12
     - bit align and Motorola byte order into a 72-bit window
   * - 13
     - byte rotate into the 512-bit destination payload, written through one
       clock gate per byte

The header descriptor opens the frame, and in the cycle after it arrives the
whole destination payload is cleared through the same byte gates.

Rates
~~~~~

An update takes two bank cycles, a read at edge 8 and a write at edge 11. A
bank therefore accepts one update in two cycles on average, and a lane starts
one extract in two cycles. An insert takes one bank read, and a lane starts one
insert per cycle. A header descriptor takes one cycle and no bank access.

Each frame also costs its lane cycles beyond its descriptors. Before the
first descriptor read, the dispatcher reads the frame's header from the
ingress buffer, offers the frame to the lane and loads the source payload one
beat per cycle. This starts once the lane's frame slot is free, that is, once
the previous frame's header descriptor, if any, has been read and its last
receive descriptor has passed edge 4. After the last insert descriptor is
read, the insert runs to edge 13, and only then is the finished destination
frame handed to egress from the destination payload register, one beat per
cycle and up to nine beats. The next transmit list waits for that copy.
Measured at the ports on one lane, a frame of 60 receive descriptors takes
142 cycles and a frame of a header and 62 inserts takes 89, about 22 and 26
cycles beyond the 120 and 63 of their descriptors.

A lane overlaps its frames as follows.

* The load runs while the previous frame's transmit list goes on, and is
  hidden when that list takes longer than the load.
* The next receive list runs during the previous frame's last inserts and its
  copy, and hides them when it takes longer.
* Between frames without a transmit list nothing overlaps, because the slot
  frees only after the last receive descriptor has passed edge 4. Between
  frames without a receive list the load overlaps, but the next header
  descriptor waits for the previous copy.

A stall stops the lane's pipeline clock, which holds edges 3 to 6 and the
request waiting for its grant. Descriptor reads go on while fewer than four
are outstanding, and each word that arrives is written into a four-entry
queue, from which decode takes it once the stall ends. A stall therefore never
loses a descriptor word. Edges 8 to 11 belong to the bank and do not stall,
and the insert's edges 11 to 13 follow them.

Throughput
~~~~~~~~~~

The specification's bar is ``lane_ops_pct`` of at least 90, where

.. math::

   lane\_ops\_pct = 100 \cdot \frac{2 \cdot extracts + inserts}{LANES \cdot cycles}

and cycles are core_clk cycles from the edge where the first ingress beat
moves to the edge where the last egress beat moves. An extract counts twice
because it holds its bank for two cycles.

The testbench's workload run measures it. It streams 40 frames per lane, each
routed to a list of 32 receive descriptors and a transmit list of a header and
32 insert descriptors. The image words of lane l lie in bank l, which leaves
no bank conflicts. All descriptors fit their frames, and every counter must
match the model's at the end of the run, ``RX_RANGE`` and ``TX_RANGE`` at 0.
LANES is read from LANE_STATUS over AHB, and extracts and inserts are counted
from the lists that were loaded. The run prints ``FIGURE lane_ops_pct N``.

A frame takes 97 lane cycles (64 for extracts, one for the header descriptor,
32 for inserts) for 96 counted operations. Filling the lanes and draining the
last frames through egress costs about 90 cycles in all. That estimate puts
the run at about 97. The run reads 94.1 at LANES = 4, and we have not broken
the difference down.

Image bank
----------

Each image bank is one request pipeline, and all accesses to its words, from a
lane or from AHB, pass through it. An AHB write is an update whose mask
covers the whole word, and an AHB read is a read.

Start rule
~~~~~~~~~~

An access reads the macro on the first edge after its grant, and an update
writes its merged word on the fourth. The bank can start an access in the next
cycle unless the update granted three cycles earlier writes on the edge where
this access would read. Otherwise updates and reads start on any cycle.

Forwarding
~~~~~~~~~~

When an access reads the macro, the updates granted one and two cycles before
it have not written yet. The bank therefore keeps the merged words of its last
two accesses with their rows, and an access whose row matches takes the newer
matching word in place of the one read from the macro. One forwarded merge, as
first planned, is not enough once updates may start on any cycle.

Grant rule
~~~~~~~~~~

The bank has no request queue. The crossbar grants a request only when its
bank can start it in the next cycle. Requesters to one bank are served round
robin, the lanes and AHB alike. A lane whose request is not granted stalls and
presents it again.

A lane has one request stage and the bank pipeline has a fixed length. A read
granted at edge 7 returns four cycles later, always. A lane's reads therefore
return in the order it sent them, and never two in one cycle.

Ordering
--------

The outcome wherever requests meet on one word or resource is given in the
Baize-SGW interface, section Ordering. The design meets it with these rules.

* A bank applies its accesses in grant order, and each access sees all
  accesses granted before it through the macro or a forwarded merge.
* A lane's accesses leave it in list order from one stage register, so an
  insert sees the updates of the same frame's receive list.
* Frames of one routing entry use one descriptor bank and therefore one lane.
  A lane takes its frames in dispatch order and hands them to egress in that
  order, and the transmitter sends slots in the order they were filled.
* AHB writes a table word whole, in one macro write, from the staging
  register. A lookup or a lane therefore reads the old word or the new one.
  The high-half write ends with OKAY only after the core side has made the
  write. For an image word that is the bank's write on the fourth edge after
  the grant, so a core reset never drops a write that AHB saw complete.
* A low-half read reads the word once and the high half is returned from the
  holder. An AHB read does not mix two versions of a word.
* The lane idle bit in LANE_STATUS is set only when no frame for that lane is
  in the lookup pipeline, the dispatcher queue or broadcast, the lane, or the
  image banks (an update counts until its write). Software moves an entry to
  another lane only after it has cleared the entry and seen that bit.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Use
   * - core_clk
     - func
     - 7.692 ns (130 MHz)
     - 0.231 ns
     - datapath, registers and all SRAMs
   * - hclk
     - func
     - 10.0 ns (100 MHz)
     - 0.300 ns
     - AHB slave and the hclk side of the crossing, asynchronous to core_clk
   * - core_clk, hclk
     - shift
     - 40.0 ns (25 MHz)
     - 1.2 ns
     - scan shift, both driven by the tester on their usual ports

Setup uncertainty is 3% of the period and hold uncertainty is 50 ps in both
modes.

Grade
~~~~~

The grade adds to the 5% on-chip variation a late derate of 6% on cell delays
at the slow corner and an early derate of 3% at the fast corner. It applies to
the SRAM arcs as well. Data nets are limited to a 0.9 ns transition and clock
nets to 0.45 ns. The project's clock slew check reads the slew at each pin of
the clock tree (buffers, gates, muxes and clock pins) at each corner and mode
against the 0.45 ns limit.

Port budgets
~~~~~~~~~~~~

External delays are taken against the mean clock arrival at the port
registers. The stream and AHB ports are registered at the boundary.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ing_*``
     - core_clk
     - 3.1 ns
     - 3.1 ns
   * - ``egr_*``
     - core_clk
     - 3.5 ns
     - 3.5 ns
   * - ``ahb_*``, ``ahb_hresetn`` included
     - hclk
     - 5.5 ns
     - 5.5 ns

Nothing samples the scan ports in operation. In func mode they keep a quarter
of their clock's period, as in shift mode, so that no port is left untimed.
``core_rst_n`` enters only its synchronizer and the synchronizer's test
bypass. It is bounded to one core_clk period and has no hold check.
``scan_en`` and ``test_mode`` are held constant in each mode.

Clock tree
~~~~~~~~~~

Sign-off allows at most 150 ps of slew at clock pins at the typical corner.
Each clock's register tree is built by the tree builder with leaves of at most
8 sinks, the kit's fanout limit, a skew bound of 0.15 ns and 0.2 ns of slew at
the clock pins at the slow corner, which is about 0.13 ns at the typical one.
No distance between buffers is given. Every bound tried, from 100 to 600 um,
made the tree deeper, up to 32 levels and 4.6 ns, where the builder's own
spacing gives 11 to 14 levels and about 2.1 ns. The register leaves of
core_clk sit about 2.2 ns after the port at the slow corner.

A clock net that drives buffers, inverters or clock gates is a trunk. Trunks
take the grade's non-default rule, twice the minimum width (0.40 um on Metal4
and Metal5), which the grade script writes from the technology LEF. Each
trunk net is held to Metal4 and Metal5 by a layer range of its own in both
routers and in every repair after the tree. The open flow's clock layer range
alone is not enough, because global routing applies it only to nets that
reach no register or macro clock pin, and a clock gate's clock pin counts as
one. The routed design has 903 trunk nets. The grade report lists each trunk
net by layer and width.

Every clock pin is on Metal1 inside a cell row 3.78 um high, and reaches the
trunk layers through a stack of Via1, Via2 and Via3 with a Metal2 and a
Metal3 landing of the minimum width (0.20 um) between them. Where the stack
stands on the pin, each landing is under 1 um. Where a track above the pin
is taken, the router moves a landing along the row to the next free via site,
by less than the row's height. The grade report therefore counts a piece off
the trunk layers, or narrower than the rule, as pin access when it is at most
4 um long (the row height rounded up) and lies within 4 um of a pin of its
net, or when the router marked it as a taper of the rule. Every longer piece
is an exception.

The chip balances its own tree against the block's mean clock latency, so
from release 1.3 to release 1.4 each clock kept release 1.2's within 50 ps at
every corner (core_clk 2.072, 1.346 and 0.950 ns, hclk 0.856, 0.557 and 0.394
ns at the slow, typical and fast corners, sign-off's figure with the driven
port). From release 1.5 the chip balances core_clk on 2.260, 1.469 and 1.037
ns (section Release 1.5 change), and hclk stays on release 1.2's figures. The
difference is made up at the root, which the tree builder does not balance
against anything else. After the tree, its trunk rule and the clock rail step,
each clock takes a root delay beside its port (``flow/root_delay.tcl``): an
``sg13g2_buf_8`` last stage whose wire runs out along the north edge and back,
and ``sg13g2_dlygate4sd1_1`` cells in front of it where the last stage alone
leaves the slow corner short. Every setting of up to 600 um of detour in
60 um steps is legalized and measured at the three corners, each corner
aimed at its figure less sign-off's measured offset over the estimate, and
the setting with the least worst miss is kept; the stage fails beyond 40 ps.
hclk, whose registers stand beside the AHB pins, also takes an
``sg13g2_inv_16`` as the tree's first inverter (``CLOCK_ROOT_CELLS``), and
core_clk's chain from the root to the first branch point takes the strongest
cells (``CLOCK_STRONG_CHAIN``). The last stage beside the port drives the
long wire to the tree in place of the chip's driver.

Early SRAM clock
~~~~~~~~~~~~~~~~

The macro's clock to ``A_DOUT`` is 6.48 ns at the slow corner, and 7.19 ns
with the 5% variation and the 6% aging derate, against a period of 7.692 ns.
The read path into the capture flop at the pins then needs the SRAM clock
early by the following amount (an estimate).

.. list-table::
   :header-rows: 1

   * - Term
     - Slow corner
   * - ``A_DOUT`` clock to output, 6.48 ns derated by 11%
     - 7.19 ns
   * - capture flop setup (``sg13g2_sdfrbp_1``)
     - 0.30 ns
   * - setup uncertainty
     - 0.23 ns
   * - wire from the pin to the capture flop
     - 0.05 ns
   * - variation on the two clock branches below their common point
     - 0.13 ns (estimate)
   * - sum, less the period of 7.692 ns
     - 0.21 ns

The SRAM clock pins are taken off the core_clk tree before it is built. Each
is hung afterwards through an ``sg13g2_buf_8`` of its own from a tree net that
makes it arrive 1.0 ns ahead of the mean register leaf at the slow corner. We
set that aim from the placed design with ideal clocks, with room for the
branches, which land up to 0.2 ns either side of it below the gated tree.

.. list-table::
   :header-rows: 1

   * - SRAM path, placed, ideal clocks
     - Worst slack
     - As the clock arrives earlier
   * - ``A_DOUT`` to the capture flop, setup
     - -0.24 ns
     - gains as much
   * - into ``A_WEN``, setup (the tightest input)
     - +1.84 ns
     - loses as much
   * - into ``A_DIN``, hold
     - -0.68 ns
     - gains as much (about half at the fast corner)
   * - into ``A_ADDR``, hold
     - -0.38 ns
     - gains as much

An SRAM clock 1.0 ns early leaves the read paths 0.76 ns (-0.24 + 1.0), or
0.63 ns after the 0.13 ns of branch variation. It keeps 0.84 ns (1.84 - 1.0)
on the SRAM inputs and takes the ``A_DIN`` hold at the slow corner to +0.32 ns
(-0.68 + 1.0). Hold at the SRAM inputs is still repaired to 0.1 ns of
margin against 0.03 ns elsewhere, because the macro's hold times are long and
routing may stretch the short SRAM branches.

Each SRAM's buffer goes on the tree net whose arrival plus the buffer's delay
comes nearest the aim, among the nets within 1 mm of the pin that have the
clock's own polarity, lie outside the clock gates and have a load to spare.
The pick is made on a guessed buffer delay and then again on the measured
one. On the release's tree the SRAMs arrive 0.54 to 1.10 ns ahead by the
placement's estimate, the least at egress buffer 0 and the most at image
bank 3, whose nearest tree nets all arrive early or carry a full load.
An SRAM falls short of the aim where no tree net with a load to spare arrives
early enough within reach. A small tree of the SRAMs' own, hung from the root,
arrived within 30 ps at every SRAM but only 0.47 to 0.58 ns ahead, because the
farthest SRAMs lie 4.5 mm from the clock port.

Clock crossing
~~~~~~~~~~~~~~

AHB table accesses cross in ``sgw_cdc`` by a four-phase handshake.

* The hclk side holds the address, the write data and the direction in
  registers, then raises its request. The core side sees the request through a
  two-flop synchronizer, makes the access, holds the read data in a register
  and raises its acknowledge. The hclk side sees the acknowledge through a
  two-flop synchronizer, takes the data and lowers the request, and the core
  side then lowers the acknowledge.
* The core side raises the acknowledge only if the request is still high when
  its access completes. If the request fell meanwhile, the result is dropped,
  and a new request is started after the old access is done.
* The synchronized core reset crosses to hclk through a two-flop synchronizer
  as ``core_in_reset``. While it is 1 the hclk side ends a pending access and
  each new one that needs the core with ERROR. All table accesses count as
  needing the core, low-half writes and high-half reads included. The two
  flops take no reset. Both clocks run during either reset, so they follow
  the core reset through an AHB reset too, and the first transfer after an
  AHB reset sees the core as it is.

The data registers hold still for at least two cycles of the receiving clock
before the synchronized request or acknowledge reaches them. Every path
between the two clocks, in either direction, is therefore bounded to the
shorter period, 7.692 ns, in place of a false path, and has no hold check.

Resets
------

Each clock has its own active-low reset, and either may be asserted while the
other side runs. What each reset does at the ports is given in the Baize-SGW
interface, section Resets, together with the minimum lengths. Inside the block
they act as follows.

* ``core_rst_n`` passes ``sgw_reset_sync`` in assertion and in release. A
  core flop that has a reset clears just after a core_clk edge, and the reset
  net is timed with recovery and removal checks. core_clk must run during the
  reset.
* SRAM control registers (``A_MEN``, ``A_WEN``, ``A_REN``) take a synchronous
  reset, and so does every flop whose value reaches an SRAM input, such as
  the valid flags of the image banks' read and capture stages, which the
  forward decision reads. SRAM address and data registers take none. A reset
  then cannot move an SRAM input inside its hold window, and SRAM contents
  survive either reset.
* ``ahb_hresetn`` is released by the fabric on an hclk edge and drives the
  hclk flops directly. A synchronizer would hold the slave in reset during the
  first transfer after release. The signal is timed as an AHB input with
  recovery and removal checks.
* In ``sgw_cdc`` only the handshake flops and state machines are reset, each by
  the reset of its domain, and the ``core_in_reset`` synchronizer is not. The address, data and returned data registers take
  no reset, and a reset on one side does not change a value that the other
  side is sampling.
* The staging register and the read holder are emptied by ``ahb_hresetn``
  at once and by ``core_rst_n`` when ``core_in_reset`` reaches the hclk side.

``core_rst_n`` is synchronized in assertion as well as in release. With an
asynchronous assertion the clear reaches the lane and bank state at any point
in the cycle, and the values that state feeds into the SRAM enable, address
and data registers change inside their setup windows. A write enable or an
address captured from such a value writes a random word into a table, and the
tables outlive the reset.

The synchronizer's ``test_mode`` bypass is an instance of the kit's
``sg13g2_mux2_1``. Written as a ``?:``, it was mapped with a consensus term
that joined the raw reset to the reset net, which case analysis on
``test_mode`` cannot block.

The synchronized core reset reaches its 958 loads through a buffer tree of its
own, built after global placement. The loads are split by place into groups
of 8 with an ``sg13g2_buf_4`` at the centre of each, level by level, and the
28 loads that read the reset inverted hang under one inverter of their own.
Before the tree, placement repair had buffered the net into chains that made
its recovery path 7.5 ns long.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must last until each handshake that it cuts has come back to
rest. The steps below are worst cases, and a two-flop synchronizer counts as
three cycles of its clock because the input can change just after an edge.

A ``core_rst_n`` pulse runs through these steps in sequence.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - the assertion passes ``sgw_reset_sync``
     - 3 core_clk cycles
   * - ``core_in_reset`` passes the hclk synchronizer
     - 3 hclk cycles
   * - the hclk side ends the pending access with ERROR and lowers its request
     - 1 hclk cycle
   * - the low request settles at the core synchronizer before release
     - 1 core_clk cycle

That is 4 core_clk and 4 hclk cycles. The SRAM control registers clear one
cycle after the first step, in parallel with the rest. A pulse of at least 16
core_clk cycles and at least 8 hclk cycles, as the interface asks, spends at
most a quarter of itself on the core_clk steps and half on the hclk steps,
which leaves a quarter to spare at any ratio of the two clocks.

An ``ahb_hresetn`` pulse clears the hclk side at once, including the request.
The core side needs less than 3 core_clk cycles for the low request to pass
its synchronizer and for its acknowledge to fall, and one more for the low
acknowledge to settle at the hclk synchronizer before release. That is 4
core_clk cycles, the interface's figure. The hclk side clears without waiting
for a clock edge, and the interface's 4 hclk cycles are margin.

After ``core_rst_n`` is released, the hclk side serves accesses that need the
core again once ``core_in_reset`` has fallen, which is at most 3 core_clk and
3 hclk cycles after the port rises. Until then they end with ERROR.

Test
----

The design has full scan with ``sg13g2_sdfrbp`` flops and clock gating.

* Chains do not mix clock domains. Chains 0 to 14 carry the 17,212 core_clk
  flops and 199 spare registers, 1,160 or 1,161 each. Chain 15 carries the 267
  hclk flops and 8 spare registers and is short by design.
* The scan ports are declared in the RTL with the outputs tied low. Every
  flop is rebuilt as an ``sg13g2_sdfrbp_1`` after the floorplan, before the
  power grid. The chains are stitched by location after the first global
  placement, in bands 40 um high taken west to east and east to west in turn,
  and take every flop size that timing-driven placement may have chosen.
* No chain ends on the first stage of a synchronizer. Each scan output leaves
  through a buffer at its port, because placement buffered the other ports
  before the chains existed.
* ``scan_en`` reaches the flops through a buffer tree of ``sg13g2_buf_4`` with
  a fanout of 8, built after the chains are stitched. Repair would leave the
  net unbuffered, because the spare registers on it must not be touched.
* The modes are ``func``, with ``scan_en`` and ``test_mode`` at 0, and
  ``shift``, with both at 1.
* In ``test_mode`` the reset synchronizers are bypassed, and the tester
  drives the resets directly. The clock gates' test enable, which is
  ``scan_en``, holds all gates open, and all flops shift.
* The SRAMs are not scanned. Their control registers shift random values, so
  SRAM contents are undefined after a scan test, as at power-up.

Floorplan
---------

.. figure:: layout.png

   The routed layout of release 1.3, SRAMs in green and the spare groups in cyan.

Outline
~~~~~~~

The die's bounding box is W by H with W:H = 3:2. Its northeast quarter, W/2 by
H/2, is notched for the hardware security module and carries no cells, wires,
power or pins. It has a routing obstruction on every layer. The core is the
rest of the box inside a margin m of about 10 um (whole sites and rows), made
of the south strip and the west leg above its west half.

The outline is sized for 62% utilization over the L. Cell area is counted from
the synthesized netlist with every flop at the size of the scan flop that
replaces it and every tie cell as the shared tie cells that placement makes of
it, one for each 8 loads. For the current netlist that is 1.864 mm2 of cells
and 1.951 mm2 of SRAM.

.. math::

   (W - 2m)(H - 2m) - \frac{W H}{4} = \frac{1.864 + 1.951}{0.62} = 6.154\ mm^2,
   \quad W = 1.5 H

For release 1.0 the floorplan stage solved this for W and rounded W and H to
whole pairs of sites and rows. That gave W = 3.544 mm and H = 2.366 mm
(3544.32 by 2366.28 um), a core of 6.163 mm2 at 61.9%. The west leg is about
1.18 mm tall. The chip's floorplan holds that outline, so from release 1.1 the
die is set to exactly those values and is no longer solved from the netlist.
The floorplan check fails on any other die. The netlist of release 1.1 counts
1.866 mm2 of cells, still 61.9%.

Sizing with one tie cell for each tied pin would have put the count by which
the outline is defined at 59.8%, outside 62% +-2, so the shared count is used.

Macros
~~~~~~

The SRAMs block Metal1 to Metal4. They stand against the outline and the
notch with their pins towards the logic. The LEF has its pins on the south
edge at R0. A column turned R90 is 0.19 mm wide and 0.78 mm tall with its pins
east, and one turned R270 has them west. A column can be crossed east to west
on Metal5, and a row cannot be crossed north to south.

No two columns stack in the west leg. Columns stand in pin-to-pin pairs, R90
west of R270, around one common channel that holds both macros' capture
flops. The channel is 88 um wide, and 136 um for the image pair, because both
banks' read data, write data and addresses, about 400 wires, leave that
channel through its south end, where the reserve leaves about 3.2 vertical
tracks a micron on Metal2 and Metal4. The floorplan stage gives the places for a 3.50 by 2.33 mm box and
scales them with the outline. The table gives them as placed.

.. list-table::
   :header-rows: 1

   * - Macros and orientation
     - Place (mm)
     - Pins face
   * - ``u_ingress_buffer_0`` R90, ``u_ingress_buffer_1`` R270
     - west leg, x 0.25 to 0.44 and 0.53 to 0.72, y 1.28 to 2.06
     - the 88 um channel between them
   * - ``u_route_table`` R90
     - west leg, x 0.84 to 1.03, y 1.28 to 2.06
     - east
   * - ``u_image_bank_3`` R90, ``u_image_bank_2`` R270
     - west leg against the notch, x 1.24 to 1.43 and 1.57 to 1.76, y 1.28
       to 2.06
     - the 136 um channel between them
   * - ``u_image_bank_0`` R0, ``u_image_bank_1`` R0
     - under the notch's south edge, x 1.72 to 2.51 and 2.52 to 3.30, y 0.98
       to 1.17
     - south
   * - ``u_descriptor_bank_0`` to ``_3`` MX
     - along the south edge, y 0.01 to 0.20, from x 0.22, 1.07, 1.91 and
       2.75, the last flush with the east edge
     - north
   * - ``u_egress_buffer_0`` R90, ``u_egress_buffer_1`` R270
     - strip's west edge, x 0.01 to 0.20 and 0.29 to 0.48, y 0.29 to 1.08
     - the 88 um channel between them

The egress pair stands a channel's width above the descriptor row. Against
the row, it left the egress logic in the southwest corner only a 28 um gap to
the rest of the block, and global routing overflowed there. The neck of the L,
under the west leg, stays free of macros.

Each SRAM's capture flops, found as the flops whose data input is an SRAM
output, are fenced in a strip 30 um deep along its pin edge, outside its 5 um
halo. The two strips of a column pair share the channel. Without the fences
the placer pulled these flops towards the logic and the read paths failed.

Soft blockages 30 um deep keep placement out of both ends of each column
channel and out of the ends of each gap between the west leg's columns, where
the leg's wires enter the strip. They reach 15 um past the columns' edges on
each side, so no logic crowds the columns' corners. Repair buffers may still
go there.

The gap between ingress buffer 1 and the routing table faces no pins. It
carries most of the wires between the north strip and the rest of the block,
so a partial blockage was meant to fill it with logic to at most 60%, and
the routing table stands 25 um further east than first planned to widen it
to about 110 um. The blockage's figure is a percentage, and the flow has
always given it 0.6, so the gap is kept nearly empty (0.08% filled). At 60
the legalizer moves the cells back out and the global route overflows more
(route-10-notch-gap), so the gap stays empty.

No other logic is fenced. Fences that held each lane above its descriptor
bank put up to 1.5 mm of wire between a lane and the crossbar, and were
dropped, so the placer spreads the lanes along the strip.

Pins
~~~~

No pins are placed on the notch's edges. From release 1.3 every signal pin
keeps the place, layer and size that it has in release 1.2's layout, whose
pins are release 1.1's, so that the block drops into the chip that integrated
release 1.2. The floorplan places each pin from ``flow/pins.csv``, which
``scripts/pin_table.py`` writes from a routed DEF (``make pin-table
RELEASED_DEF=path``), and the floorplan check compares every pin with its
row. The windows below are those in which the pin placer put them in release
1.1.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge and window
     - Layers
   * - ``ahb_*``, ``core_clk``, ``hclk``, ``core_rst_n``, ``ahb_hresetn``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 135
     - north edge of the west leg, x 0.05 to 0.65 mm
     - Metal2, Metal4
   * - ``ing_*``
     - 68
     - west edge of the west leg, y 1.20 to 2.35 mm
     - Metal3, Metal5
   * - ``egr_*``
     - 68
     - south edge, x 0 to 0.2 mm
     - Metal2, Metal4

Layers
~~~~~~

Signals are routed on Metal2 to Metal5, and the clock trunks on Metal4 and
Metal5. The block grid uses Metal1 rails, Metal5 straps over the SRAM rows and
TopMetal1 straps, and the block's supply pins are on TopMetal1. TopMetal2
belongs to the chip and the block draws none. The floorplan check fails on any
TopMetal2 shape, and the TopMetal2 spacing check reads the GDS against the
kit's rule for wide lines.

Power grid
----------

Structure
~~~~~~~~~

The standard cells' Metal1 rails run east to west. TopMetal1 straps run north
to south over the whole L, VDD and VSS in turn, and reach the rails through
via stacks wherever they cross them. These straps are the block's supply
pins. The via stacks keep to two cut columns, which leaves vertical tracks
free under each strap.

The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 bars that
run across the macro's short side, at its east end at R0. ``VDD!`` covers the
39 um nearest the signal pins and ``VDDARRAY!`` the remaining 146 um, and both
go to VDD.

* Over a row (R0 or MX) the bars run north to south. Metal5 straps cross them
  east to west, with vias down to the bars, and meet TopMetal1 straps above.
* Over a column (R90 or R270) the bars run east to west, parallel to Metal5.
  The core grid adds TopMetal1 straps across each column at a third of the
  core pitch, in step with the core straps, with stacked vias through Metal5
  down to Metal4. Like every core strap they run the full height of the core.
  A separate macro grid on TopMetal1 ended a few microns short of the core
  straps and left the columns' supply pins cut off from the block pins.

Over the standard cells the rails need no Metal5 (see below), and Metal5 is
left to signals and the clock trunks. The placement stage checks that every
shape of VDD and VSS is connected, every SRAM supply pin included.

Power estimate
~~~~~~~~~~~~~~

We size the grid from an estimate of the power under the workload at the
typical corner (1.2 V). The SRAM figures are the kit Liberty's energy per
access, 69 pJ for a read and 80 pJ for a write. The cell figures take the
17,479 flops and the other cells of the routed block. The clock tree is
scaled from about 40 pF at the 9,000 flops first planned.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power
   * - image banks (4)
     - 0.98 access per cycle, 75 pJ each
     - 38 mW
   * - descriptor banks (4)
     - 0.67 read per cycle, 69 pJ each
     - 24 mW
   * - ingress and egress buffers, routing table (5)
     - 1.5 accesses per cycle in all, 73 pJ each
     - 14 mW
   * - flops
     - half of 17,479 clocked per cycle, 30 fJ each
     - 34 mW
   * - clock tree
     - about 80 pF switched per cycle
     - 15 mW
   * - other cells
     - 89,000 cells, 0.15 toggle per cycle, 9 fJ per toggle
     - 16 mW
   * - leakage
     - typical corner
     - below 1 mW
   * - total
     -
     - about 140 mW, 120 mA per rail

Budget
~~~~~~

The limit is 2% static drop on VDD and on VSS. We design to 2% of the slow
corner's 1.08 V, which is 21.6 mV per rail and tighter than the 24 mV at the
typical corner, and split it as follows.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget
   * - along a TopMetal1 strap
     - 9 mV
   * - Metal5 straps and vias to the SRAM bars
     - 6 mV
   * - via stacks and Metal1 rails to the cells
     - 3 mV
   * - error of the estimate
     - 3.6 mV

Sign-off feeds each net over its TopMetal1 pins. We size the straps as if each
were fed only at its two ends, which also holds when the chip's TopMetal2
reaches the block at few points.

Strap width and pitch
~~~~~~~~~~~~~~~~~~~~~

A strap of width w, fed at both ends of its length L and loaded evenly by the
area current density J over its pitch P, drops at most

.. math::

   \Delta V = J \cdot P \cdot \frac{\rho}{w} \cdot \frac{L^2}{8}

with ρ = 0.021 Ω per square for TopMetal1. The average density is 120 mA over
6.16 mm2, or 19.5 mA/mm2, and we take 1.5 times that (29 mA/mm2) for the
bunching of the SRAM current. The longest straps cross the west leg and the
strip below it, L = 2.34 mm. The 9 mV budget then asks for P/w of at most 21.

* TopMetal1 straps are 4 um wide at a pitch of 75.6 um per net, VDD and VSS
  37.8 um apart. That is P/w = 19 and a drop of 7.9 mV on the longest straps,
  and 1.9 mV on the 1.16 mm straps east of the leg.
* The column straps are 4 um wide at 25.2 um, which gives each net at least
  24 um of strap width across a column's 191 um, with a VDD strap over the
  ``VDD!`` part of the bars. An image bank draws about 8 mA, which costs about
  4 mV along full-length straps fed at their ends and 1 mV in the via stacks.
* Metal5 straps over each row are 5 um wide, VDD and VSS in turn 15 um apart.
  At least one VDD strap crosses the ``VDD!`` part and four cross the
  ``VDDARRAY!`` part. The bars are at most 38 um from a TopMetal1 strap of
  their net. Even with half of the macro's 8 mA through the single strap over
  ``VDD!``, that is 3.1 mV. The 6 mV budget asks for at least 2.6 um.
* A Metal1 rail (0.44 um, 0.307 Ω/um) between two TopMetal1 crossings 75.6 um
  apart drops far below 0.1 mV, and its via stack carries about 7 µA.

The worst path adds up to about 9 mV in the west leg and about 5 mV at the
rows, against 21.6 mV.

The flow's static analysis of the placed design, at the slow corner with every
net toggling 0.15 per cycle (156 mW) and the block fed over its TopMetal1 pins,
read a worst drop of 12.6 mV on VDD and 13.9 mV on VSS (1.17% and 1.28%). That
is an estimate too, made before the clock tree on an activity that no workload
gave. Sign-off's IR check on the routed database, with the power of the
workload run, read 2.96 mV (0.25%) on VDD and 2.51 mV (0.21%) on VSS in
release-1.0 (105.9 mW at the typical corner), and 1.79 mV (0.15%) and 1.58 mV
(0.13%) in release-1.1 (103.7 mW), fed at the block's TopMetal1 pins.

Spare cells
-----------

A fix found after tape-out should cost metal masks only. The base layers
therefore carry groups of spare cells and a metal revision field in the ID
register (see the interface specification, section Identification).

Group contents
~~~~~~~~~~~~~~

A group serves one small fix: a gate or two of logic, a 2-input mux,
inverters, a register with its reset, or a buffer to drive a longer net.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_sdfrbp_1``
     - 1
     - register with reset, already in a scan chain
   * - ``sg13g2_nand2_1``
     - 1
     - logic gate, any 2-input function with the inverters
   * - ``sg13g2_nor2_1``
     - 1
     - logic gate
   * - ``sg13g2_mux2_1``
     - 1
     - select or hold
   * - ``sg13g2_inv_2``
     - 2
     - polarity, or a small delay
   * - ``sg13g2_buf_4``
     - 1
     - drive for a longer net
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - the group's ties

Every gate input is tied, never left floating. The tie-low takes the
register's D and the inputs of the NOR2 and the MUX2 (6 loads), and the
tie-high those of the NAND2, the inverters and the buffer (5 loads), so both
keep fanout for the fix within the kit's limit of 8. Gate outputs are left
open. The cells are packed into two rows, 20.16 by 7.56 um, 145 um2 a group.

The spare register is a scan flop with a reset. It is a sink of its domain's
clock tree and on its domain's reset net from the start, and is stitched by
location into its domain's chain. D is tied and Q feeds only the chain. A fix
then changes only D and Q's functional loads, the register stays scanned, and
no clock or reset wire has to be added in metal. Groups by the hclk registers
take hclk and ``ahb_hresetn``, all others core_clk and the synchronized core
reset (see Placement of the groups).

Every spare and revision cell's name starts with ``eco_``: group n is
``eco_spare_NNN_ROLE_K`` with ties ``eco_spare_NNN_tie_high`` and
``eco_spare_NNN_tie_low``, and the revision field is ``eco_revision``.
``make spares-near`` lists the groups nearest to a point or an instance with
their free cells.

Reach
~~~~~

A fix puts a spare gate into a path, so the path gains the gate and a detour
of about twice the distance d from the register to the group. We allow that
detour 10% of the core_clk period, 0.77 ns, at the slow corner with the
grade's late derate of 1.05 x 1.06 = 1.113.

* The weakest gate is ``sg13g2_nand2_1``. At the slow corner with an input
  slew of 0.17 ns its falling delay is about 0.11 ns unloaded and rises by
  6.8 ns/pF.
* A signal wire has 0.173 fF/um, and the register's pin about 3 fF.
* The spare drives d of wire and the pin, and the old driver gets d more.

.. math::

   1.113 \times (0.11 + 6.8 \times 0.003 + 2 \times 6.8 \times 0.173 \times 10^{-3} d)
   \le 0.77\ ns \quad \Rightarrow \quad d \le 240\ um

At 240 um the NAND2's output transition is about 0.3 ns, well inside the
0.9 ns limit, so the delay binds. Every register must lie within 240 um of a
group, counted as the Manhattan distance between centres.

The flow holds 220 um (``SPARE_REACH``), which leaves 20 um for the moves of
detailed placement and repair. A spare gate right after global placement,
before the chains, the reset trees and the clock tree are built, stops the
flow where a register lies farther than that from a group of its own clock or
an hclk register lies outside the hclk region, and the flow gate holds the
routed layout to the same figure.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

The groups go in after the rows are cut and before any placement, so that the
scan chains, the reset tree and the clock tree take in their registers. A grid
of 160 um covers the core, and a grid of 115 um covers the zones where a late
fix is most likely: the AHB slave, crossing and registers north of the west
leg's columns, the ingress receiver west of the ingress pair, and the egress
transmitter in the corner below the egress pair. Lane control is spread over
the lanes' datapath in the south strip, which has the 160 um grid. Each grid
point is moved to the nearest free place within half its pitch, out of the
column mouths. The pinless gap before the routing table takes groups too,
because placement puts registers there that no group outside the gap reaches
(316 um in the first placement of release 1.3). No fixed cell may stand under
a blockage, even a partial one, so the gap's blockage is cut into pieces
around its groups.

The hclk registers are held by a region in the north strip over the west
leg's columns, beside the AHB pins and inside the zone of the 115 um grid. In
releases 1.0 to 1.2 placement put most of them east of the routing table and
some as far as the lanes, and the farthest was 238 um from an hclk group.
Every spare register starts on core_clk. After global placement the group
nearest to each hclk register moves to hclk and ``ahb_hresetn``, those nearest
to the most hclk registers first, as long as every core_clk register keeps a
core_clk group within 200 um (the flow's 220 um less 20 um). The spare gate
then runs, and the chains, the reset trees and the clock tree are built after
it.

The cells are FIRM from their insertion and ``dont_touch`` through every
repair, resizing, detailed placement, mirroring, fill and ECO step. The
spare registers are opened only to the chain stitching, the reset trees and
the tree builder, which must connect them. The revision ties are kept before
dead-logic removal, which would otherwise delete the eight unloaded ones. The
two ties of each bit stand side by side in the north strip over the AHB pins,
fixed before placement, so that the read logic of ID is placed beside them and a
change of a bit is a wire of a few microns. The tie stage and the floorplan check's tie rule
leave both kinds of ties alone. The flow gate compares every ``eco_`` cell's
master, place and orientation from placement to the final layout.

On the routed layouts this gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - groups
     - 207 (199 core_clk, 8 hclk)
     - 215 (197 core_clk, 18 hclk), 9 of them in the gap
   * - spare cells
     - 1,863, of 0.030 mm2
     - 1,935, of 0.031 mm2
   * - share of the standard-cell area
     - 1.5% (0.49% of the L)
     - 1.5% (0.51% of the L)
   * - farthest register from a group of its clock, after global placement
     - not measured
     - 197.4 um on core_clk, 150.7 um on hclk
   * - the same on the routed layout
     - 219 um on core_clk, 238 um on hclk
     - 186.8 um on core_clk, 157.2 um on hclk

Layout flow
-----------

The layout runs from the synthesized netlist as it is, in the stages below.
Timing-driven placement is on, because the chains are stitched by the
project's own step after global placement and not by the flow's scan
insertion.

.. list-table::
   :header-rows: 1

   * - Stage
     - What the project adds to the open flow
   * - floorplan
     - revision ties kept, L outline at the fixed die, SRAM places, capture
       fences, the hclk region, channel mouths, pins from the pin table, scan
       flop swap, power grid, spare groups
   * - placement
     - timing- and routability-driven global placement at a density of 0.68,
       then the spare registers' clocks, the spare gate, chain stitching,
       shared tie cells,
       the reset tree, the port
       buffers and the trees of ``ahb_hresetn`` and ``scan_en``, then repair
       and detailed placement
   * - clock tree
     - register trees, the hclk root inverter and core_clk's root chain, SRAM
       branches, trunk rule and trunk layers, strong clock cells onto rails
       with a stack at each side, the root delay of each clock at three
       corners, then setup repair and hold repair to 0.03 ns (0.1 ns at the
       SRAM inputs)
   * - routing
     - a reserve of 0.3 of the tracks on Metal2 and Metal3 and 0.15 above,
       repair, a full global route of the repaired netlist, antenna repair
       with a 10% margin, fill cells placed before the wires, detailed
       routing, and antenna repair with the same margin on the wires
   * - ECO
     - repair of slew, capacitance and fanout, then of timing, on sign-off's
       extraction of the same routed layout, one scene for each mode and
       corner, changed nets routed again
   * - final
     - reports and the GDS merge with the SRAM's layout

Synthesis leaves one tie cell of each value. After global placement the tied
pins are split by place into groups of at most 8 and each group gets a tie
cell at its centre, 2,406 cells for 19,240 pins. These cells and their nets
are kept from later repairs, which would otherwise give each flop its own tie
cell again.

Timing-driven placement and setup repair take out port buffers that buy no
slack, and sign-off's electrical check fails a port that meets logic with no
buffer. After global placement each such port gets its buffer back, and every
port buffer is kept out of the repairs' reach.

The ECO reads sign-off's extraction because the flow's own extraction read
0.35 ns of hold misses where sign-off found 0.03 ns. It refuses an extraction
of any other layout. It times the layout as sign-off does, in one scene for
each mode at the slow and the fast corner, each with its mode's constraints
and that corner's own derates, and repairs only what misses there. Design
rules are repaired first, because sign-off's extraction read a slew of
0.925 ns on a scan path into a capture flop that the flow's estimate had
passed. On the layout of release 1.1 it added two buffers and resized one
cell, and timing needed nothing. On release 1.3's it found one hold miss of
1 ps at the fast corner and added 311 hold buffers, after which hold read
+0.060 ns.

The repairs after global routing are routed incrementally, which left a few
gcell edges over the reserve, so the repaired netlist is routed globally once
more before detailed routing. That route still ends over the reserve on a
few gcell edges with free tracks left: one track on one edge at the west
corner of image bank 0 in release 1.0, and three tracks on three edges in
release 1.1 (that corner, the inside corner under the image pair and the south
end of the image pair's channel), and three on three edges in release 1.3, at
the top of the channel between the routing table and image bank 3. Another
placement seed of release 1.0 ended
15 tracks over on as many edges at the inside corner under image bank 0. The west leg's traffic fills its
gaps close to the reserve. Detailed routing closes without violations.

Release 1.2 change
------------------

Release 1.2 adds LANE_STATUS bit 17, egress idle (Baize-SGW interface,
section Register map), as a change of the metal layers alone on the base
layers of release 1.1. This section describes release 1.2 as its commit
(``4a01562``) holds it. Release 1.3 takes the bit into the RTL, and the ECO's
files left the main line with it. At release 1.2 the RTL, constraints,
synthesis and layout scripts of 1.1 stay as they are, so make still builds
1.1's layout from them. The change stands in ``eco/egress_idle/``: the RTL and testbench changes as patches that
make applies to a copy in ``build/egress_idle/src/``, and the scripts that
rewire the layout. The patched copy is synthesized again by the same script,
and that netlist is the reference for sign-off's ``equiv`` check.

Function
~~~~~~~~

The egress unit is busy when a frame is being taken from a lane (``locked``),
when the buffer holds a frame (``reading`` differs from ``written`` while no
read waits in ``read_valid``), when words are in the read pipeline
(``read_valid``, ``fetch_1``, ``fetch_2``) or the output queue
(``fifo_count``), or when a beat is on the stream (``out_valid``). The RTL
registers ``busy`` and reads ``~busy`` as the bit. The register is named for
what it holds, because the spare register that carries it resets to 0 and the
unit is empty after a core reset. ``rdata_q[17]`` takes the bit when the core
loads a register value from address 0x14, that is in state ``REGISTER`` with
no counter carry and ``request_addr[5:2]`` equal to 5, and keeps its old input
otherwise. ID's metal revision becomes 0x01.

Spare cells used
~~~~~~~~~~~~~~~~

The function is built from register outputs alone, so every spare gate's
function follows from RTL names. Each tapped register drives the change from
its ``Q_N`` pin, which was open, so none of the existing loads of a register
moves. Groups were picked with ``make spares-near`` around the egress
registers, the register read logic in ``sgw_regs`` and the core's copy of the
AHB address.

.. list-table::
   :header-rows: 1

   * - Group
     - Centre (um)
     - Cells used
     - Function
   * - 029
     - 570.7, 412.0
     - register, NAND2, NOR2, MUX2, two INV2, BUF4
     - busy register and its input, bit 0 of the count compare, idle driver
   * - 049, 030, 050, 009, 010
     - 570.7, 570.8 to 731.0, 249.5
     - MUX2 and INV2 each, NAND2 and NOR2 in most
     - bits 1 to 5 of the count compare, its OR tree, the control terms
   * - 008
     - 410.9, 249.5
     - NAND2, NOR2, MUX2, INV2, BUF4
     - bit 6 of the count compare, the fetch terms
   * - 069, 055
     - 570.7, 729.5 and 1530.7, 570.8
     - NAND2 and BUF4, BUF4
     - ``locked`` and ``read_valid``, with ``locked`` brought from 1 mm east
   * - 160
     - 1211.0, 1689.7
     - NAND2, NOR2, MUX2, INV2, BUF4
     - ``request_addr[5:2] == 5`` beside the address register
   * - 053, 054, 073, 074, 034
     - 1211.0, 570.8 to 1370.9, 729.5
     - NAND2 in each, NOR2 and MUX2 in some, one BUF4
     - state ``REGISTER``, no carry, the select and the mux into
       ``rdata_q[17]``

That is 53 cells of 15 groups: 14 NAND2, 11 MUX2, 10 NOR2, 9 INV2, 8 BUF4 and
one register. Revision bit 0 moves its one load from its tie-low to its
tie-high. The other 192 groups are untouched, and 1,396 of the 1,449 spare
logic cells stay free.

Nets and wire
~~~~~~~~~~~~~

The change touches 119 nets: 89 new nets, 27 tie nets of the used groups that
lose loads, the old input of ``rdata_q[17]`` and the two nets of revision bit
0. Only these are routed, 17.9 mm of wire in all. A NAND2 or NOR2 spare of
strength 1 gave 0.92 ns of slew on 315 um and 1.43 ns on 658 um at the slow
corner in the first ECO layout, so such a gate whose output runs more than
about 250 um drives it through its group's BUF4.

.. list-table::
   :header-rows: 1

   * - Net driven by a BUF4
     - Wire (um)
     - Worst slew, slow corner (ns)
   * - ``locked`` to group 069
     - 1,108
     - 0.44
   * - ``request_addr[5:2] == 5`` to group 073
     - 1,123
     - 0.60
   * - idle to group 053
     - 803
     - 0.22
   * - four OR terms between groups of the egress zone
     - 315 to 658
     - 0.10 to 0.18
   * - carry term, group 054 to 073
     - 321
     - 0.14

Every slew is within the grade's 0.9 ns and every fanout within 8. The
compare's MUX2 outputs run up to 493 um and read at most 0.52 ns, and the
registers' ``Q_N`` taps run up to 472 um and read at most 0.46 ns.

Routing only the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router, left to itself, moves neighbouring nets and clock trunk segments
to make way, and a moved trunk or neighbour cannot be mended without new
cells. The ECO therefore routes in a scratch copy of the edited layout, read
from its DEF, in which every other net (107,998 of them) is a special net
whose wires are fixed special shapes (1.9 million). The changed nets are
routed there, with antenna violations cured by changing layers, never by
diodes. Their wiring is then spliced into the edited layout, which keeps every
other wire as it was. The router's rule check then reads the merged layout, and
the flow's final report and GDS merge run on it. ``make eco`` takes under a
minute.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, slow corner
     - +0.277 ns
     - +0.277 ns
   * - hold slack, fast corner
     - +0.044 ns
     - +0.044 ns
   * - cells added, removed, moved or resized
     -
     - 0
   * - nets routed again
     -
     - 119

Release 1.3 change
------------------

Release 1.3 is the next set of base layers. It takes the egress idle bit of
release 1.2 into the RTL, gives the base layers the whole spare provision
again, and drops into the chip that integrated release 1.2 with no change at
the chip's level. The function is release 1.2's, and so are the die, the
macro places, the power grid and the TopMetal1 supply pins, which come from
unchanged scripts.

* ``rtl/`` is release 1.2's patched RTL with ID 0x5347_0300 (base revision
  0x03, metal revision 0x00). Its synthesized netlist is proved equal to
  release 1.2's patched RTL with those two constants set
  (synth-04-release-1.2-proof). The idle run joins ``tb/``, and the egress
  unit gets a testbench of its own that checks the bit in every cycle.
* Every signal pin is placed from the pin table of release 1.2's layout
  (section Pins), no longer by the pin placer.
* The hclk registers are held in the north strip, the gap before the routing
  table takes spare groups, and a spare gate holds every register to 220 um
  from global placement on (section Spare cells).
* hclk gets a root buffer beside its port and a stronger first inverter, so
  that both clocks keep release 1.2's mean latency within 50 ps (section
  Clock tree).

The 53 spare cells that release 1.2 used are free again, and the metal
revision ties read 0x00. The ECO files of release 1.2 left the main line,
because they act only on its edit and its nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, slow corner
     - +0.277 ns
     - +0.053 ns, at descriptor bank 2's read path
   * - hold slack, fast corner
     - +0.044 ns
     - +0.060 ns
   * - core_clk mean latency, slow, typical and fast
     - 2.072, 1.346, 0.950 ns
     - 2.062, 1.337, 0.935 ns
   * - hclk mean latency, slow, typical and fast
     - 0.856, 0.557, 0.394 ns
     - 0.899, 0.566, 0.381 ns
   * - farthest register from a spare group, core_clk and hclk
     - 219 um, 238 um
     - 187 um, 157 um
   * - static IR drop, VDD and VSS
     - 0.149%, 0.132%
     - 0.519%, 0.471%
   * - global routing over the reserve
     - 3 tracks on 3 edges
     - 3 tracks on 3 edges
   * - synthesized cells, sign-off's count
     - 86,109 (base layers)
     - 86,002
   * - power on the workload, typical corner
     - 103.7 mW
     - 103.4 mW

Setup slack fell because descriptor bank 2's SRAM clock arrives only 0.37 ns
ahead of the register leaves by the placement's estimate, against the aim of
0.8 ns, and the read path into its capture flops has the least slack. The
static drop and the routing overflow both sit in the top rows of the channel
between the routing table and image bank 3, just under the hclk region, where
the hclk tree's leaf buffers, the ``scan_en`` tree and the AHB and crossing
wires now crowd. Both stay within the specification's limits, and the drop is
a change that the chip must check (Baize-SGW integration notes).

Release 1.4 change
------------------

Release 1.4 is a full-layer respin for power that drops into the chip of
release 1.3: 80% of release 1.3's power in the window of sustained traffic
and release 1.2's static drop were its goals, with the function, every timing
target, the pins, the SDC and each clock's mean latency within 50 ps of release
1.2's held. The ID reads 0x5347_0400.

* Power is measured from the first ingress beat to the last egress beat of
  the workload run, 107768.766 to 139144.434 ns, the 4,079 cycles that
  ``lane_ops_pct`` counts. Release 1.3 reads 184.98 mW there against 103.44 mW
  over the whole run, which first loads 844 table words.
* The cells that serve the hclk registers alone join the hclk region at every
  step, and the floorplan check holds every such cell inside it. The static
  drop in the window fell from 0.513% to 0.239% on VDD.
* The builder's root chain of core_clk, the cells with one load each from the
  port to the first branch point, takes the strongest cell of each cell's
  family after the tree is built (``CLOCK_STRONG_CHAIN``), since the builder
  sized it from the placement and release 1.4's came out 174 ps late
  (pnr-09-root-chain).
* The ECO stage repairs only the endpoints that miss.
* Clock gating beyond the lanes was built three ways and measured; none held
  the latency and the routing while meeting the power goal
  (pnr-08-clock-gating). Release 1.4 keeps release 1.3's gating, reads
  187.12 mW in the window, and its power and drop goals stay open
  (release-1.4).

Release 1.5 change
------------------

Release 1.5 is a full-layer respin for the two goals that release 1.4 missed:
147.98 mW in the window of sustained traffic (80% of release 1.3's 184.98 mW
there) and a static drop of 0.132%. Release 1.4 reads 187.12 mW and 0.239% on
VDD. The function is release 1.4's with ID 0x5347_0500, every ingress and
egress beat of the workload run stays on release 1.3's cycle (``make beats``),
and the pins, the SDC and both clocks' mean latency stay as the chip has them.
Before any RTL change we set three budgets from measured figures. Each means
is judged against its line on the placed design and at global route.

Power budget
~~~~~~~~~~~~

The budget starts from release 1.4's sign-off power in the window, split by
instance, with the duty of every load condition counted in the workload run on
release 1.4's RTL (4,079 core_clk edges, the method of rtl-13-hold-conditions)
and the clock tree split by level from the routed netlist
(budget-01-power-1.5).

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.4 (mW)
     - What acts on it
   * - registers, of which clock pins 57.37
     - 90.21
     - stage hold conditions and leaf gates
   * - clock tree: core_clk leaves 15.26, its root chain and trunks 8.85,
       hclk 0.56
     - 24.67
     - gates in place of leaf buffers; the trunk and taps
   * - clock gates (the lanes' 296)
     - 0.66
     - one gate for at most 8 registers
   * - logic
     - 21.16
     - held shifter inputs (not counted)
   * - SRAMs
     - 49.21
     - image bank reads not issued
   * - spare cells, ties, diodes, fill
     - 1.20
     -
   * - all
     - 187.12
     -

The registers' clock pins weigh more in sign-off's figure than the kit's
tables for a clock edge with D equal to Q would give (57.37 against 36.27 mW):
the register cells' CLK pin has a table without a condition beside the
conditional ones, and sign-off's power adds both. A clock edge removed
therefore lowers sign-off's figure by up to twice the table's energy. The goal
is measured by sign-off, so the budget counts savings as sign-off does, and
the reading by the tables alone is given beside it as the risk.

A register loses its clock-pin power and its share of the leaf buffer for
every edge it no longer sees. A gate for 8 registers costs 2.1 µW plus 1.85 µW
times its duty (a fit to release 1.4's 296 gates). The leaf share is 1.22 µW
a register on core_clk's ungated leaves.

.. list-table::
   :header-rows: 1

   * - Means
     - Registers or accesses
     - Saving, sign-off (mW)
     - Saving, tables (mW)
   * - lanes' pipeline stages held by the stage before (decode, window,
       scaled, request; duty 62.8%)
     - 2,800
     - 3.86
     - 2.41
   * - lanes' insert stages held (flight, field, place; duty 31.4%)
     - 1,184
     - 4.40
     - 2.78
   * - image pipeline stages held (read, capture, prior; 62.8%)
     - 1,280
     - 1.96
     - 1.33
   * - ingress, route and egress stage registers held
     - 294
     - 0.95
     - 0.76
   * - leaf gates on the RTL's existing conditions: dispatch queue, route
       queue and results, egress queue, crossbar responses, lanes' header and
       queue, image pipeline requests, the register file's counters and read
       data
     - 4,541
     - 20.38
     - 13.42
   * - image bank reads not issued where the merge replaces the word
     - 7,680 reads
     - 14.27
     - 14.27
   * - hold buffers, an allowance of as many again as release 1.4's 988
     -
     - -0.14
     - -0.14
   * - release 1.5
     -
     - 141.42
     - 152.29

The crossing's registers, the synchronizers, the SRAM capture registers and
the AHB slave keep free-running clocks and are not in the budget (they would
add 3.77 mW by sign-off's count). The budget closes at 141.42 mW, 2.56 mW
under the goal less 4 mW for layout spread (143.98 mW). It rests on two
layout assumptions, and each is a line that the layouts are judged against:

* Gates drive 8 registers each. At release 1.4's 3 a gate (pnr-08-clock-gating)
  the figure is about 148.1 mW, 0.1 mW over the goal itself.
* Each gate takes the place of a leaf buffer, and the tree above is unchanged.
  Without the leaf share the figure is about 149.5 mW. Release 1.4's leaf
  gates with copies of their drivers cost 15 to 18 mW in gates and 30 to 40
  mW in the tree, so a layout that adds tree cells loses the budget.

By the tables alone the same means end at 152.29 mW, 8.31 mW over. Holding the
lanes' stages by descriptor kind (31.4% in place of 62.8%) would take about
3.3 mW more. Registers of fewer than 16 bits (3,865) and the held
shifters' logic are not counted. The duties are those of the workload run;
the AHB side is idle in the window, and 1,920 of each image bank's 2,560
reads are replaced by a forwarded merge because the workload updates each
word several times in a row.

Routing budget
~~~~~~~~~~~~~~

No layout with gates beyond the lanes was ever routed in release 1.4, so the
budget starts from a global route of the first release 1.5 placement:
release 1.4's RTL and placement with core_clk on the designed trunk, trimmed
to the fallback latency (pnr-10-trunk). Every gcell edge over its reserve is
one track over, and each has free tracks on other layers.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Release 1.4
     - First 1.5 placement
     - Budget
   * - overflow, first route after the tree
     - 4 tracks on 4 edges
     - 4 on 4
     - no more than release 1.4
   * - overflow, full route
     - 7 on 7
     - 6 on 6
     - 7 on 7 at most
   * - core_clk trunk nets
     - 880
     - 1,063
     - 1,100
   * - core_clk trunk wire (Metal4, Metal5, all layers)
     - 145.1, 153.2, 383.4 mm
     - 175.9, 194.3, 466.4 mm
     - 480 mm
   * - of it the designed trunk and tap nets
     -
     - 30.5 mm (56 nets)
     -
   * - hclk trunk wire
     - 6.28 mm
     - 6.89 mm
     - 7 mm

The over edges lie at the TopMetal1 strap column at x 1.591 to 1.598 mm in the
lanes' extract logic (two), at the foot of image banks 2 and 3 (three), and
one new among the crossbar and lane logic below image bank 0 (2.13, 0.84 mm).
Each means then takes from this budget:

* Gates. A gate that drives its registers directly takes the place of a leaf
  buffer, so its output is a leaf net and adds no trunk. The builder's nets
  above the leaves become trunks in any case. The trunk count grows only
  with the number of leaf cells: 2,264 in release 1.4 (1,301 leaf buffers
  and 963 below the lanes' gates), about 2,200 at 8 registers a gate, and
  about 5,800 at release 1.4's 3 registers a gate, which would overflow as
  attempt 3 of pnr-08-clock-gating did (4,348 gates below leaf drivers, 54
  tracks over). The budget therefore holds the leaf cells, gates and
  buffers together, to 2,400, and the registers per gate to 6 on average.
* The designed trunk. Its own 56 nets and 30.5 mm ran without a new over
  edge; the builder below the taps built 436 mm, 53 mm more than release
  1.4's whole tree, because each tap's subtree is balanced on its own.
* Wider via stacks for the static drop. Four cut columns take 2 more tracks
  on Metal2 and 2 on Metal4 at each stack, three columns 1 and 1. The image
  channel's column at x 1.498 mm holds 18 of the stacks that carry too much
  current and crosses the foot of image bank 2, one track over already, so
  its stacks widen only where the global route shows room, and every stack
  widened is checked at global route.
* The notch. Release 1.4's router put 26 signal nets into the strip between
  image bank 2's east edge and the notch (20 Metal4 tracks, 0.375 um from the
  notch edge), because image bank 2's pipeline sat 255 um further south than
  in release 1.3 and its capture nets came down to the bank's foot. A routing
  blockage band along the notch edges gives a stated clearance back: 7.3 um
  gives release 1.3's 7.5 um and takes 15 of those tracks, which must then
  fit at the bank's foot; 0.39 um gives 0.6 um and takes one.
* The gap before the routing table. ``GAP_DENSITY`` is a percentage of the
  area that placement may fill, so 0.6 blocked the gap (0.06% filled in
  release 1.4, 0.08% in release 1.3). At 60 global placement filled it to
  28%, detailed placement moved the cells back out, and with the notch band
  the global route ended 31 and 25 tracks over against 10 and 13, so the
  setting stays at 0.6 (route-10-notch-gap).
* The notch band of 7.3 um is in the main flow: signal wires stand 7.51 um
  or more from the notch edges, and on the main line's netlist the global
  route ended 10 and 13 tracks over against 14 and 13 without it.

Static drop budget
~~~~~~~~~~~~~~~~~~

The goal of 0.132% is 1.584 mV at 1.2 V. We traced release 1.4's three peaks
from sign-off's current and voltage maps, segment by segment
(ir-02-trace-1.4). A cell's current runs along its Metal1 rail to the nearest
via stack and up the stack to the TopMetal1 strap, which is the supply pin. A
stack of two cut columns is 42 Ω (Via1 to Via4 10 Ω each, TopVia1 2 Ω), and it
takes 89 to 99% of each peak. The rail adds under 0.31 mV and TopMetal1 nothing.
A stack keeps within the goal up to 37.7 µA.

.. list-table::
   :header-rows: 1

   * - Peak
     - Stack current
     - Drop
     - What draws it
   * - VDD between image banks 3 and 2 (1.472, 1.708 mm)
     - 67.7 µA, the channel's only VDD stack on that rail
     - 0.239%
     - a core_clk tree buffer (``sg13g2_buf_16``), 66%
   * - VSS at the top of the channel between the routing table and image
       bank 3 (1.058, 2.060 mm)
     - 60.2 µA
     - 0.212%
     - four hclk tree buffers (``sg13g2_buf_16``) and hclk leaves
   * - VDD at the same channel's top (1.235, 2.057 mm)
     - 55.9 µA
     - 0.221%
     - the same hclk buffers, on a 40 um stub of rail

``scan_en``'s buffers draw only leakage in the window, so moving them gains
nothing. Each remedy's figure comes from a local model of the peak's rails,
scaled to sign-off's figure there:

.. list-table::
   :header-rows: 1

   * - Remedy
     - Tracks
     - VDD, image channel
     - VSS, channel top
     - VDD, channel top
   * - none (release 1.4)
     -
     - 0.239%
     - 0.212%
     - 0.221%
   * - tree buffers on a rail with a stack at each side, within 38 um north
       or south
     - none
     - no such rail within 45 um
     - 0.097%
     - 0.109%
   * - the buffer split in three
     - none
     - 0.138%
     - 0.140%
     - 0.135%
   * - 5.9% less current from the image pipelines' hold conditions
     - none
     - 0.237%
     - 0.200%
     - 0.208%
   * - four cut columns in the stack (21 Ω)
     - 2 on Metal2 and 2 on Metal4 a stack
     - 0.120%
     - 0.111%
     - 0.128%
   * - a 2 um Metal4 strap with a stack on every rail
     - 6 on Metal4 and 3 on Metal2 a stack
     - 0.139%
     - 0.152%
     - 0.156%

The four-column figures are sign-off's, on a copy of release 1.4's layout with
those three stacks widened. The others come from the model. The image
pipelines are busy in 3,840 of the window's 4,079 cycles, so their hold
conditions lower the current by about 6%, where a cut of 38 to 45% would be
needed at a peak.

The budget does not close without tracks. With the three peaks widened the
block still reads 0.213% on VDD and 0.202% on VSS, because 37 VDD and 38 VSS
stacks carry more than 37.7 µA: 18 VDD stacks in the image channel's column
at x 1.498 mm, and most of the rest in the dense logic of the south strip at
up to 44 µA. Release 1.5 therefore:

* places the core_clk trunk's cells and the hclk tree's strong buffers on
  rails with a stack at each side, and splits a strong buffer where no such
  rail lies near (no track);
* widens the stacks to four cut columns in the image channel's column and to
  three in the south strip, where the routing budget leaves room. That column
  crosses the foot of image bank 2, where release 1.4's global route already
  overflows, so the routing budget carries its tracks;
* keeps the supply pins and the TopMetal1 straps as release 1.4 has them.

The first of these is in the main flow (``flow/clock_rails.tcl``, after the
tree): a strong clock cell on a rail span whose stacks the tree already loads
moves within 38 um to a span with a stack on each side, or is split in up to
three where none lies within reach, and an hclk cell stays in its region and
may not make hclk later at the fast corner. On the main line's netlist it
took VDD from 0.246% to 0.206% and VSS from 0.254% to 0.160% in the window
(ir-03-clock-rails). The image channel's VDD peak stays, since every VDD rail
there has a single stack at x 1.498 mm and its registers and logic alone put
28.5 µA through it; four cut columns there give 0.110% by the trace's model.

One spot does not trace: at the top of the channel between the ingress
buffers, sign-off's VSS rail drop is 0.947 mV where the cells' current gives
0.213 mV, so the rail may be cut near x 478 to 480 um. It is open until the
grid there is checked.

Where the means stand
~~~~~~~~~~~~~~~~~~~~~

The first gated layouts on the trunk, each taken through the final stage in
a trial folder and signed off for power, clocks and slack, against the
budgets' lines:

.. list-table::
   :header-rows: 1

   * - Line
     - Budget
     - Best layout (pnr-15-lane-taps)
   * - power in the window
     - 141.42 mW
     - 164.66 mW
   * - leaf cells (gates and buffers in their place)
     - 2,400
     - 4,142 (3,545 gates at 4.35 registers, 597 buffers)
   * - core_clk trunk wire at global route
     - 480 mm
     - 563.2 mm
   * - overflow, first and full route
     - 7 on 7 at most
     - 4 on 4 and 6 on 6
   * - core_clk latency by sign-off, slow, typical, fast
     - 2.072, 1.346, 0.950 ns
     - 2.241, 1.495, 1.075 ns
   * - hclk latency by sign-off, slow
     - 0.856 ns, within 50 ps
     - 0.926 ns

The gate cell keeps its clock pins within 150 ps at the typical corner for
7 registers within 60 um at most, and most enables are 8 bits wide, so they
split 4 and 4; the gates then take 15.5 mW. Sign-off reads the trunk 0.23 to
0.40 ns later than the tree stage's estimate at the slow corner, mostly from
the via resistance, which the estimate takes at a tenth of sign-off's
(pnr-11-estimate). The main flow therefore keeps release 1.4's tree and no
synthesis gates until a layout meets both lines. Release 1.5 is that flow: it
reads 168.75 mW in the window, overflow 1 on 1 and 2 on 2, core_clk trunk wire
379.8 mm, and its latency against the rebalanced figures of the next section
(release-1.5).

Clock latency of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither core_clk structure reaches release 1.2's figures. The builder's tree
of the main flow reads 2.163 ns at the slow corner by sign-off on release
1.5's placement, and the designed trunk read 2.241 ns at best
(pnr-15-lane-taps). A root delay can only add, so the chip rebalances
core_clk once, as the fallback allows:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Source
   * - core_clk
     - 2.260 ns
     - 1.469 ns
     - 1.037 ns
     - the untrimmed tree's 2.16 ns plus 0.10 ns, rounded up to 10 ps; typical
       and fast at release 1.2's ratios of 0.650 and 0.459
   * - hclk
     - 0.856 ns
     - 0.557 ns
     - 0.394 ns
     - release 1.2's, unchanged

The chip's added delay D of 0.188 ns lies on uncommon paths on both sides, and
under the grade's derates it costs the interface 0.16 x D, 30 ps. Both
figures are in ``CLOCK_LATENCY`` of the flow's configuration, which the root
delay, the tree stage's check and the drop-in comparison all read.

The root delay (``flow/root_delay.tcl``) runs at the end of the tree stage,
after the trunk rule and the clock rail step. Each clock takes an
``sg13g2_buf_8`` last stage beside its port and, where needed,
``sg13g2_dlygate4sd1_1`` cells in front of it (0.23 ns each at the slow
corner). The last stage's wire runs out along the north edge and back in 60 um
steps of up to 600 um, 0.2 to 0.3 ps an um by the estimate. Every setting is
legalized and measured at the three corners, and the one with the least worst
miss is kept. The aims are the figures less sign-off's offset over the
estimate, and the delay is scaled by sign-off's reading of it, both measured
on the release's candidates (pnr-16-root-delay). The stage fails when a corner
ends more than 40 ps from its aim, and ``make tree-latency``, in CI, fails
when the untrimmed core_clk is over the figures at any corner. The untrimmed
tree reads 0.151, 0.096 and 0.075 ns under the figures there, so only the slow
corner has the 0.10 ns that the plan aimed at. The tree's own ratios (0.653 and
0.461 on the first candidate) are release 1.2's, so 0.10 ns at every corner
would take a figure of 2.32 ns, which costs the interface 40 ps. We kept
2.26 ns and the smaller margin at the faster corners.

Order of work
~~~~~~~~~~~~~

* Hold conditions go in one unit at a time, each with a proof that no logic
  reads a held value and its broken copy, and the mutant draw after each
  unit. Both bars pass after each of the six units (rtl-14-bank-insert-hold
  to rtl-19-ingress-hold).
* The lanes' pipeline gate folds into the stage conditions, so that no gate
  sits below another, and the image banks stop reading words that the
  forwarded merge replaces.
* Synthesis then infers the leaf gates on the load conditions, and the
  layout hangs them, or a buffer in their place, at one depth below the
  core_clk taps.
* Each means is judged on the placed design and at global route against its
  line above, power by sign-off's figure in the window.

Release 1.6 change
------------------

Release 1.6 is a full-layer respin of release 1.5's RTL for the same two
goals: 147.98 mW in the window of sustained traffic and a static drop of
0.132%. Release 1.5 reads 168.75 mW and 0.225% on VDD (0.160% on VSS). Its
held stage registers are multiplexers that still take every clock edge, so
release 1.6 turns every load condition into clock gates that sit at the
leaves of the tree. The function is release 1.5's with ID 0x5347_0600, and
every ingress and egress beat of the workload run stays on release 1.3's
cycle.

Gates
~~~~~

Synthesis gates each load condition as one group with no cut at a number of
bits. On release 1.5's RTL that gives 1,919 gates for 10,991 bits beside the
292 gates of the RTL, 570 enables over 15,343 registers in all. The crossing,
the reset synchronizers, the SRAM capture registers, the AHB slave and the
spare registers keep a free-running clock.

* A gate is the leaf of the tree. It drives at most 8 registers within 40 µm
  or 7 within 60 µm (half perimeter), which holds the gate's own slew under
  sign-off's 150 ps at the typical corner (pnr-13-gate-groups). No driver
  stands below a gate.
* A free-running group takes an ``sg13g2_buf_1`` in the gate's place, so every
  core_clk register sits one leaf cell below the builder's tree.
* Placement draws the registers of one enable into the fewest even groups of 8
  within 30 µm after global placement. A group with registers on both sides
  of an SRAM, whose centre lies on the macro, keeps its places. The tree stage splits an enable again,
  into the fewest even groups that keep the leaf rule, only where legalization
  has spread a group past it.
* The only load conditions split by byte are the lanes' 64 destination bytes,
  each behind its own RTL gate. Each byte loads on its own write enable, which
  is a reason in the function, so no condition is widened.
* A gate's clock arrives a gate delay (about 0.30 ns at the slow corner with
  the derate) before its registers'. Every gate enable must keep 0.30 ns of
  setup slack at placement with ideal clocks, and the placement report lists
  any that does not.

Power budget
~~~~~~~~~~~~

The budget is taken from sign-off's power in the window. The gated trial
(pnr-17-gate-trial) is release 1.5's RTL with these gates on release 1.5's
floorplan and flow, and it is the layout nearest to the release. The budget
closes at 135.3 mW, 8.7 mW under the goal less 4 mW for layout spread.

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Line
     - Budget
     - pnr-15-lane-taps
     - Release 1.5
     - pnr-17-gate-trial
   * - registers
     - 58.4
     - 58.39
     - 87.94
     - 57.64
   * - logic, ties and spare logic
     - 18.2
     - 18.22
     - 24.17
     - 17.39
   * - SRAMs
     - 29.1
     - 48.83 (bank reads not yet left out)
     - 29.09
     - 29.09
   * - builder's tree and leaf buffers
     - 18.0
     - 21.15 (18.74 and 2.41)
     - 25.68, with the next line
     - 15.92 (13.31 and 2.61)
   * - SRAM branches, root delay (trunk and taps in pnr-15)
     - 2.5
     - 2.62
     - in the line above
     - 0.39
   * - gates
     - 7.5 (about 1,700)
     - 15.46
     - 0.66 (292)
     - 13.82 (3,229)
   * - hold buffers
     - 0.4
     -
     -
     - 0.38 (1,565 delay cells)
   * - spare cells and fill
     - 1.2
     - in the logic line
     - 1.21
     - 1.20
   * - all
     - 135.3
     - 164.66
     - 168.75
     - 135.83

The gates are the line furthest from its budget: most enables are 8 bits or
64 bits wide, and 8 registers rarely legalize within 40 µm, so an 8-bit
enable takes two gates of 4. The trial's gates cost 4.28 µW each. Every other
line is at or under its budget, and the whole is 12.15 mW under the goal.

.. list-table:: Power by unit, registers and logic (mW)
   :header-rows: 1

   * - Unit
     - Release 1.5
     - pnr-17-gate-trial
   * - lanes 0 to 3
     - 59.15
     - 41.25
   * - image bank pipelines 0 to 3
     - 21.27
     - 15.61
   * - the 13 SRAM units (macro and capture registers; release 1.5 with
       the branch)
     - 35.66
     - 35.73
   * - ``u_image_xbar``
     - 4.41
     - 3.23
   * - ``u_dispatch``, ``u_egress``, ``u_route``, ``u_ingress``
     - 16.87
     - 5.27
   * - ``u_regs``, ``u_cdc``, ``u_ahb``, reset synchronizer
     - 3.84
     - 3.42
   * - clock network
     - 26.34
     - 30.12

Routing budget
~~~~~~~~~~~~~~

The leaf gates take the place of the builder's leaf buffers, so the tree
above them has about as many trunk nets as release 1.5's. The four-cut stacks
of the image channel take 2 more Metal2 and 2 more Metal4 tracks at each of
their 104 places (220 of each in the router's count, ir-04-stacks).

.. list-table::
   :header-rows: 1

   * - Line
     - Budget
     - Release 1.5
   * - overflow, first route after the tree
     - 4 on 4 at most (release 1.4)
     - 1 on 1
   * - overflow, full route
     - 7 on 7 at most (release 1.4)
     - 2 on 2
   * - core_clk trunk nets
     - 1,100
     - 962
   * - core_clk trunk wire, all layers
     - 480 mm
     - 379.8 mm
   * - hclk trunk wire
     - 9 mm
     - 7.29 mm
   * - four-cut stacks, Metal2 and Metal4 router tracks
     - 220 each
     - none

hclk's budget grows by its root delay's detour, which may now reach 900 µm
out and back.

Clock latency
~~~~~~~~~~~~~

The gated trial read core_clk at 2.385, 1.553 and 1.088 ns by sign-off with a
root delay of a 300 µm detour. Taking the root delay out by its own reading
leaves about 2.199, 1.443 and 1.017 ns untrimmed, 0.061, 0.026 and 0.020 ns
under release 1.5's figures (2.260, 1.469 and 1.037 ns), where the plan asks
for 0.10 to 0.15 ns. The chip therefore rebalances core_clk a last time, to
2.380 ns at the slow corner with 1.547 and 1.092 ns at the typical and fast
ones (0.650 and 0.459 of it). Against release 1.2's 2.072 ns the chip's added
delay is D = 0.308 ns, and with the grade's 0.16 spread between late and
early derates on the uncommon paths the interface pays 0.16 x 0.308 ns,
49 ps. The untrimmed tree then lies 0.181, 0.104 and 0.075 ns under the
figures. Its fast/slow ratio is 0.462 against the figures' 0.459.

Sign-off read the trial 0.368, 0.226 and 0.164 ns over the tree stage's
estimate at the slow, typical and fast corners, with the root delay counted
at release 1.5's scale (1.25, 1.16 and 1.11 times the estimate). The offset
grows almost all on the trunk levels and moves with the tree: the layout with
the added stacks read 0.239, 0.145 and 0.114 ns, and core_clk came out 145 ps
early there (pnr-19-drop). The tree stage now aims with the offsets of the
layout whose tree it repeats up to the root delay, and a change to the
netlist, the floorplan or the tree stage before the root delay needs them
measured again (pnr-20-latency).

hclk keeps release 1.2's 0.856, 0.557 and 0.394 ns and is held within 50 ps
of them in both directions at every corner, with 15 ps inside that for the
estimate (0.821 to 0.891, 0.522 to 0.592 and 0.359 to 0.429 ns by the tree
stage's reading). Its tree is built in a run of its own, taken through the
clock rail step and fixed in place before core_clk's tree is built, and its
root delay is trimmed last. The window is checked after the tree and after
the rail step (upper bound) and after the root delay (both bounds). hclk's
root delay is a wire alone, since its offsets, taken with a wire, misjudged a
delay cell by 40 ps at the slow corner.

Static drop
~~~~~~~~~~~

The image channel's 104 VDD stacks at x 1497.88 µm have four cut columns
(ir-04-stacks). On release 1.5's RTL without gates they take the VDD drop
from 0.225% to 0.171%, with the worst pin of the channel at 1.606 mV against
the goal's 1.584 mV. Gating the image pipelines takes about a sixth off the
current there. The drop trace now reads the rails from the layout, and no
rail piece is without a stack.

On the gated layouts a strong cell of the tree set the peak each time, on a
rail piece with one stack of two cut columns. The clock rail step moves or
splits such a cell only where a site with a stack at each side lies within
38 µm and its driver has loads to spare. The stacks of two cut columns that the
trace of the routed layout still finds over 37.7 µA take four in the ECO
stage, where the wires that cross them are known and can be routed again
(pnr-21-stacks). On the candidate layout these were three stacks, and the drop
fell from 0.198% to 0.126% on VDD and from 0.160% to 0.123% on VSS.

Release 1.7 change
------------------

Release 1.7 is a full-layer respin of release 1.6 with two reset mends in the
RTL and ID 0x5347_0700. The rest of the function is release 1.6's, and so are
the flow and its settings but for the layout rules below.

* The two flops that carry the core reset to the hclk side as
  ``core_in_reset`` take no reset (section Clock crossing). From the first
  hclk cycle after an AHB reset, AHB_STATUS shows the core's state, and an
  access that needs a core in reset ends with ERROR.
* The image banks' read and capture stages take the synchronous reset of the
  stage before them, because their valid flags reach the SRAM enable and read
  through the forward decision (section Resets), and so do the forward flags
  that travel with them, so that in the cycle in which a reset falls the
  capture stage still uses the decision that left its read out. No SRAM input
  of the 13 macros then depends on a flop with an asynchronous clear.

Three checks cover the mends, and each fails on release 1.6's RTL. The
testbench run core_status makes AHB_STATUS reads and low-half writes in the
first hclk cycle after an AHB reset inside a core reset and after both resets
with ``ahb_hresetn`` released first. The proof ``bank_edges`` steps the
solver faster than core_clk, lets the reset fall at any step and holds every
SRAM input of an image bank still between clock edges. The SRAM input check
traces every data and control input of each macro to the flops behind it in
the elaborated RTL. Static timing does not see the second fault, because the
timer leaves clear and preset arcs out and only checks recovery at the flops.

On the mended RTL, global placement left one group of image bank 3's merge
register on both sides of the macro, and drawing it towards its centre put a
register on the macro, 236.5 µm from a spare group at the spare gate. A group
whose centre lies on a macro now keeps its places (Release 1.6 change,
Gates), and the tree stage splits it by place as it does any group that
legalization spreads. After the tree stage's hold repair, a weak clock leaf
(a gate or an ``sg13g2_buf_1``) whose registers span more than 100 µm has its
farthest register moved back beside the others before routing, because one
such leaf of 151 µm read 173.9 ps at its clock pins at the typical corner.

The first layout of the mended RTL read a static drop of 0.164% on VDD and
0.159% on VSS, on six rail spans over the goal, and hclk 62 ps later than its
figure at the slow corner. The ECO stage widens the stacks that feed those
spans on the routed layout: six cut columns of Via1 to Via4 on the channel's
VDD rail at y 1330.56 µm, whose four-cut stack carried 92.35 µA (a 4 µm
TopMetal1 strap holds no more than four TopVia1 columns), and four on the
others. hclk's root delay aims with sign-off's offsets over the estimate read
on that layout. The ECO stage repairs design rules with the case analysis of
``scan_en`` and ``test_mode`` lifted, because sign-off's electrical check reads
the slew of their nets although both modes hold them constant.

The layout is a new run of release 1.6's flow on the same die, macros, pins,
grid and supply pins, and must drop into the chip of release 1.6: outline,
pins and supply pins identical to release 1.6's set, the standalone SDC equal
in content, each pin's antenna figures not worse or stated, the Liberty port
timing within the budgets, and each clock's mean latency within 50 ps of the
chip's figures (core_clk as rebalanced for release 1.6, hclk release 1.2's).
Sign-off and release are as for release 1.6.

Sign-off
--------

The level ``baize_sgw`` is signed off with the modes ``func`` and ``shift`` at
the kit's slow, typical and fast corners, against the locked limits. There is
one level, so sign-off times the whole block flat on the routed database and no
flat-timing script is needed.

Release 1.3's layout passed the whole sign-off, built from a clean checkout
(release-1.3), as releases 1.1 and 1.2 did at their own commits (release-1.1,
release-1.2). Release 1.4's layout, built from a clean checkout of its commit,
passes every check but the goals, whose power and static drop items are open
in signoff/pending, so its verdict is SIGNOFF OPEN (release-1.4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup slack, slow corner
     - +0.053 ns
     - +0.125 ns
   * - hold slack, fast and slow corners
     - +0.060 ns, +0.210 ns
     - +0.0007 ns, +0.214 ns
   * - clock latency of core_clk, slow corner
     - 2.062 ns
     - 2.102 ns
   * - clock pin slew, typical corner
     - 123 ps
     - 116 ps
   * - static IR drop
     - 0.52% on VDD, 0.47% on VSS (whole run)
     - 0.239% on VDD, 0.212% on VSS (window of sustained traffic)

The project's own checks cover what the sign-off command
does not measure.

* floorplan check on the placed layout: the L and its 3:2 box, the die at
  the outline of release 1.0, the notch, utilization over the L with the
  spare cells apart, shared tie cells, SRAM orientation, halos and channels,
  pins and every pin against the pin table, the chains and their balance,
  the ``scan_en`` tree, routing layers and no TopMetal2
* spare gate after global placement: every register within 220 um of a
  spare group of its clock and every hclk register in the hclk region
* flow gate on the routed layout: macros, legal placement, supply connection,
  routed nets, router violations and slack by the flow's extraction, and the
  spare and revision cells (master, place and orientation unchanged since
  placement, ties, open outputs, scan-only register outputs, each revision
  bit's ties side by side, every register within 220 um of a group of its
  clock)
* scan shift simulation through each chain of the layout's netlist
* a four-state reset simulation of the RTL and the synthesized netlist, in
  which no control output is unknown after reset
* clock-tree slew against 0.45 ns at each corner and mode
* utilization over the L, the outline and the empty notch on the routed
  layout
* the trunk grade report and the derates that the grade adds
* TopMetal2 spacing
