Baize-SGW interface
===================

Baize-SGW takes frames from the CAN FD, LIN and Ethernet controllers on an
ingress stream, extracts signals from them into a signal image, and builds
destination frames from image words on an egress stream. Software loads the
routing table, the descriptor lists and the image over AHB-Lite and reads
status and counters there. This document gives what is seen at the ports and
in the registers and tables. The internal structure is in the Baize-SGW plan.

Ports
-----

Every stream and AHB input is registered at the boundary, and every output
comes from a flop. The clocks, the static test inputs and the two resets are
the exceptions: ``core_rst_n`` goes to its synchronizer and ``ahb_hresetn``
clears the ``hclk`` flops directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - datapath clock, 130 MHz
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in operation
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in operation
   * - ``scan_in``
     - in
     - 16
     - core_clk, hclk
     - scan chain inputs (chain 15 is on ``hclk``)
   * - ``scan_out``
     - out
     - 16
     - core_clk, hclk
     - scan chain outputs
   * - ``ing_valid``
     - in
     - 1
     - core_clk
     - ingress beat valid
   * - ``ing_ready``
     - out
     - 1
     - core_clk
     - ingress beat accepted when high with ``ing_valid``
   * - ``ing_first``
     - in
     - 1
     - core_clk
     - beat is a header
   * - ``ing_last``
     - in
     - 1
     - core_clk
     - beat is the last of its frame
   * - ``ing_data``
     - in
     - 64
     - core_clk
     - header or payload beat
   * - ``egr_valid``
     - out
     - 1
     - core_clk
     - egress beat valid
   * - ``egr_ready``
     - in
     - 1
     - core_clk
     - egress beat taken when high with ``egr_valid``
   * - ``egr_first``
     - out
     - 1
     - core_clk
     - beat is a header
   * - ``egr_last``
     - out
     - 1
     - core_clk
     - beat is the last of its frame
   * - ``egr_data``
     - out
     - 64
     - core_clk
     - header or payload beat
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - hclk
     - AHB-Lite slave select, direction, bus ready
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - byte address
   * - ``ahb_htrans``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``
     - in
     - 2, 3, 3, 4
     - hclk
     - AHB-Lite transfer type, size, burst, protection
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR

hclk may stop between AHB transfers. The streams go on.

Streams
-------

Both streams use the same valid/ready handshake. A beat moves on a rising
``core_clk`` edge where valid and ready are both high. A sender holds valid,
data, first and last until the beat moves, and ready may change at any time.

A frame is one header beat with ``first`` high, followed by
``ceil(length / 8)`` payload beats. ``last`` is high on the final beat, which
is the header itself for a frame of length 0. Payload byte k travels in beat
``k / 8`` (counted from the first payload beat) on data bits
``8 * (k mod 8) + 7`` down to ``8 * (k mod 8)``. Payload bit b is bit
``b mod 8`` of byte ``b / 8``.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - bus
     - source or destination bus
   * - 59:31
     - id
     - frame identifier, 11 bits right-aligned for a standard frame
   * - 30
     - ide
     - extended identifier
   * - 29
     - fdf
     - CAN FD frame
   * - 28
     - brs
     - bit rate switch
   * - 27:21
     - length
     - payload length in bytes
   * - 20:0
     - timestamp
     - arrival time, set by the controller

Ingress
~~~~~~~

The engine accepts beats only while the core is out of reset and ``CTRL.enable``
is set. A write to CTRL takes effect before its OKAY response. Clearing
``CTRL.enable`` inside a frame holds that frame open with ``ing_ready`` low,
so ingress idle stays 0 until enable is set again, and the frame then
completes whole. A frame is dropped and counted in ``DROP_MALFORMED`` when its
length is over 64 or its beat count differs from ``1 + ceil(length / 8)``. A frame is
also dropped as malformed when a beat with ``ing_first`` arrives before its
``ing_last``, and the new header then starts a new frame. Outside a frame the
receiver accepts and discards beats until one with ``ing_first`` arrives,
without counting them. So after core reset a frame cut at the sender never
enters the engine.

A well-formed frame is counted in ``FRAMES_IN`` and looked up in the routing
table. A frame whose key misses is dropped and counted in ``DROP_MISS``. Bytes
of the payload at and above the length read as zero.

Egress
~~~~~~

Each destination frame leaves as one header beat and ``ceil(length / 8)``
payload beats, with ``egr_first`` on the header and ``egr_last`` on the final
beat. The header carries the bus, id, flags and length of the transmit list's
header descriptor and the timestamp of the frame that built it. Payload bytes
that no insert wrote are zero. Frames are counted in ``FRAMES_OUT`` when their
last beat moves. How many frames the engine takes while ``egr_ready`` is held
low is free.

A core reset can cut a frame on the egress stream. The consumer then sees a
header with ``egr_first`` before the cut frame's ``egr_last`` and must discard
the unfinished frame.

Routing
-------

Each frame is looked up by the key {bus, ide, id}. The table has 256 sets of
two ways. Way 0 is read at set ``h0(key)`` and way 1 at set ``h1(key)``, where
way w of set s is routing word ``256 * w + s``. An entry hits when its valid
bit is set and its bus, ide and id equal the frame's. When both ways hit, way
0 is taken. Software places a new entry in whichever way is free, and moves
the other way's entry when both are in use.

The key is the 34-bit value ``k = {bus, ide, id}`` (bus in bits 33:30, ide in
bit 29, id in bits 28:0). The hash functions fold 8-bit groups by XOR:

* ``h0 = k[7:0] ^ k[15:8] ^ k[23:16] ^ k[31:24] ^ {6'b0, k[33:32]}``
* ``h1`` is the same fold of the key with its 34 bits reversed (bit i of the
  reversed key is bit ``33 - i`` of k).

Routing word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - valid
     - entry in use
   * - 62:59
     - bus
     - key
   * - 58
     - ide
     - key
   * - 57:29
     - id
     - key
   * - 28:18
     - base
     - descriptor index of the list's first descriptor
   * - 17:12
     - rx_count
     - number of receive descriptors, 0 to 63
   * - 11:6
     - tx_count
     - number of transmit descriptors (header and inserts), 0 to 63
   * - 5:0
     -
     - reserved, written as zero and ignored

Reserved bits of every table word and descriptor are ignored.

Descriptor lists
----------------

The descriptor store holds 2048 descriptors in four banks of 512. A list of
``rx_count + tx_count`` descriptors starts at index ``base`` and walks rows
``(base[8:0] + i) mod 512`` inside bank ``base[10:9]``, so a list never
leaves its bank. The first ``rx_count`` descriptors are receive descriptors.
If ``tx_count`` is not zero, the next one is the header descriptor of one
destination frame and the remaining ``tx_count - 1`` are insert descriptors.
A frame with ``tx_count = 0`` builds no destination frame.

Each bank belongs to one lane: bank b is served by lane ``b mod LANES``. The
frames of one routing entry are therefore served by one lane. Frames are
looked up in arrival order, and each lane serves its frames in that order.

A lane reads a receive descriptor at most in every second core_clk cycle and
a transmit descriptor in every cycle. An AHB access to a descriptor takes a
cycle in which the bank's lane does not read, so it waits at most one
core_clk cycle while the lane walks a receive list, and it may wait for a
whole transmit list.

Receive descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     -
     - reserved
   * - 61:53
     - start
     - start bit of the signal in the payload
   * - 52:47
     - length_m1
     - signal length minus 1 (1 to 64 bits)
   * - 46
     - motorola
     - 0 Intel (little-endian), 1 Motorola (big-endian)
   * - 45
     - signed
     - sign-extend the signal
   * - 44:39
     - shift
     - right shift applied before the mask
   * - 38:33
     - width_m1
     - image field width minus 1 (1 to 64 bits)
   * - 32:27
     - offset
     - image field's lowest bit in the image word
   * - 26:16
     - word
     - image word index, 0 to 2047
   * - 15:0
     -
     - reserved

Header descriptor
~~~~~~~~~~~~~~~~~

Bits 63:21 have the layout of the header beat (bus, id, ide, fdf, brs,
length). Bits 20:0 are reserved. A header descriptor whose length is over 64
sends no frame, and each of its insert descriptors is counted in
``TX_RANGE``.

Insert descriptor
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 61:53
     - start
     - start bit of the signal in the destination payload
   * - 52:47
     - length_m1
     - signal length minus 1, which is also the image field's width
   * - 46
     - motorola
     - 0 Intel, 1 Motorola
   * - 32:27
     - offset
     - image field's lowest bit in the image word
   * - 26:16
     - word
     - image word index
   * - 63:62, 45:33, 15:0
     -
     - reserved, ignored

Signal placement
----------------

A signal of ``len`` bits has bits 0 (least significant) to ``len - 1``.

* Intel: signal bit i is payload bit ``start + i``.
* Motorola: with ``p = (start mod 8) + i``, signal bit i is bit ``p mod 8`` of
  payload byte ``start / 8 - p / 8``. The least significant bit is at the start
  bit and the more significant bytes lie at lower byte addresses.

A signal fits a payload of ``n`` bytes when, for Intel, ``start + len <= 8 * n``,
and for Motorola, ``start / 8 < n`` and ``ceil(((start mod 8) + len) / 8) <= start / 8 + 1``.

Extract
~~~~~~~

A receive descriptor whose signal does not fit the frame's length updates
nothing and is counted in ``RX_RANGE``. Otherwise:

1. ``raw`` is the signal, zero-extended to 64 bits, or sign-extended from bit
   ``len - 1`` when ``signed`` is set.
2. ``scaled = raw >> shift``, arithmetic when ``signed`` is set, logical
   otherwise.
3. ``field = scaled & mask``, where ``mask`` has the low ``width`` bits set.
4. The image word becomes ``(old & ~(mask << offset)) | (field << offset)``,
   computed in 64 bits, so field bits shifted past bit 63 are dropped.

Insert
~~~~~~

An insert descriptor reads image word ``word`` and takes
``value = (image >> offset) & mask``, where ``mask`` has the low ``len`` bits
set. Bits above bit 63 of the image word read as zero. ``value`` is placed in
the destination payload as a signal of ``len`` bits at ``start`` with the
descriptor's byte order. An insert whose signal does not fit the header
descriptor's length writes nothing and is counted in ``TX_RANGE``. The
destination payload starts at zero for each frame. Where two inserts of one
frame write the same bit, the later one in the list wins.

Signal image
------------

The image holds 2048 words of 64 bits in four banks. Word w lies in bank
``w[1:0]``, row ``w[10:2]``. Every access, from a lane or from AHB, is applied
whole, in one order per word, as below.

Each bank starts at most one access per cycle, and it refuses a start whose
read would meet an earlier update's write. The lanes and AHB are served round
robin on each bank, so a waiting request sees at most one grant to each other
requester. A request from a lane or from AHB therefore waits at
most 10 core_clk cycles for its bank at LANES = 4 (9 at LANES = 3, 5 at
LANES = 2), also when every lane and AHB want the same bank. An AHB access to
the image takes at most that much longer than on an idle bank.

Register map
------------

All registers are 32 bits wide at word-aligned byte addresses. Only 32-bit
transfers (``ahb_hsize = 2``) at aligned addresses are accepted. Any other
transfer, an access to an unmapped address, a write to a read-only register,
and, while AHB_STATUS.core_in_reset reads 1, every access other than to ID and
AHB_STATUS end with an ERROR response. They change nothing, except for a table
write that a core reset cuts (see the ``core_rst_n`` row of Resets). IDLE and
BUSY transfers end with an OKAY response and no wait state. A transfer is taken
only with ``ahb_hsel`` and ``ahb_hready`` high. Every other transfer has at
least one wait state. ``ahb_hburst`` and ``ahb_hprot`` are ignored, and each
beat of a burst is a single transfer. Register bits that the table below does
not name read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - see Identification
     - identification, served without the core
   * - 0x0004
     - AHB_STATUS
     - RO
     - see fields
     - bit 0 core_in_reset, served without the core
   * - 0x0010
     - CTRL
     - RW
     - 0
     - bit 0 enable: accept ingress beats
   * - 0x0014
     - LANE_STATUS
     - RO
     - see fields
     - bits 3:0 lane idle, bits 11:8 LANES, bit 16 ingress idle, bit 17
       egress idle (0 in releases 1.0 and 1.1)
   * - 0x0020
     - FRAMES_IN
     - RO
     - 0
     - well-formed frames accepted
   * - 0x0024
     - FRAMES_OUT
     - RO
     - 0
     - destination frames sent
   * - 0x0028
     - DROP_MISS
     - RO
     - 0
     - frames whose key missed
   * - 0x002C
     - DROP_MALFORMED
     - RO
     - 0
     - frames dropped for length or beat count
   * - 0x0030
     - RX_RANGE
     - RO
     - 0
     - receive descriptors skipped
   * - 0x0034
     - TX_RANGE
     - RO
     - 0
     - insert descriptors skipped
   * - 0x1000 to 0x1FFF
     - ROUTE
     - RW
     - kept
     - routing word w at ``0x1000 + 8 * w``
   * - 0x4000 to 0x7FFF
     - DESC
     - RW
     - kept
     - descriptor d at ``0x4000 + 8 * d``
   * - 0x8000 to 0xBFFF
     - IMAGE
     - RW
     - kept
     - image word w at ``0x8000 + 8 * w``

Counters are 32 bits, wrap, and are cleared by core reset. For a lane l below
LANES, idle bit l is set when no frame for lane l is anywhere between the end
of its lookup and its last image access and egress copy, and no frame is in
the lookup pipeline. Once the idle bit is read as 1, an AHB read of an image
word sees every update of that lane's finished frames. Idle bits of lanes at
and above LANES always read 1. Ingress idle is set when the receiver holds no
partial frame and every frame received so far has been looked up.

Egress idle is set when no destination frame, whole or in part, is anywhere in
the egress unit: being taken from a lane and written into the egress buffer,
held in the buffer, in the buffer's read pipeline or the output queue, or on
the egress stream with ``egr_valid`` high, also while ``egr_ready`` holds it.
A frame whose last word has been read from the buffer but that has not left on
the stream counts as held. A frame leaves at the ``core_clk`` edge at which
``egr_valid`` and ``egr_ready`` are both high on its last beat. Releases 1.0
and 1.1 read bit 17 as 0.

Every LANE_STATUS bit is registered. A read returns the state of the engine
in the ``core_clk`` cycle before the one in which the core takes the register
value for that read. In the first access that the core serves after a core
reset, the lane, ingress and egress idle bits read 1.

Egress idle timing
~~~~~~~~~~~~~~~~~~

A destination frame enters the egress unit at the ``core_clk`` edge at which
the unit takes it on from a lane. That is the first edge at which some lane
offers the frame's header (``lane_valid`` and ``lane_first`` high at the
unit) while the unit is not already taking a frame. Cycle n lies between edge
n and edge n + 1, and bit 17 in cycle n shows the unit in cycle n - 1, so the
bit follows each state one edge late.

.. list-table::
   :header-rows: 1

   * - State of the frame
     - From edge
     - To edge
     - Egress idle
   * - offered by a lane, not yet taken on
     -
     - A, at which the unit takes it on
     - not held at 0 by this frame
   * - being taken from its lane and written into the buffer, pauses of the
       lane included
     - A
     - W, at which its last beat moves from the lane
     - 0 from edge A + 1 to edge W + 1
   * - held in the buffer, in the read pipeline or in the output queue
     - W
     - V, from which its header is on the stream
     - 0 from edge W + 1 to edge V + 1
   * - on the stream with ``egr_valid`` high, ``egr_ready`` high or low
     - V
     - B, at which its last beat moves
     - 0 from edge V + 1 to edge B + 1
   * - left
     - B
     -
     - 1 from edge B + 1, unless another frame was in the unit in cycle B
   * - lost to a core reset
     - R, at which the core enters reset
     -
     - 1 from edge R + 1 at the latest, through the reset and in the first
       cycle after it

A frame that enters at edge A and leaves at edge B therefore holds the bit at
0 from edge A + 1 to edge B + 1, in cycles A + 1 to B. Out of reset the bit
reads 1 in a cycle exactly when no frame was in the unit in the cycle before.

Identification
~~~~~~~~~~~~~~

ID is a constant of each release and is read without the core, so it also
answers while core_clk is stopped or in reset. While core_clk is stopped,
software accesses only ID and AHB_STATUS. Any other access waits until
core_clk runs again.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:16
     - design_code
     - 0x5347 in every release
   * - 15:8
     - base_revision
     - set by the base layers, so it changes only with a new mask set
   * - 7:0
     - metal_revision
     - set by tie cells in the base layers and the metal above them

.. list-table::
   :header-rows: 1

   * - Release
     - base_revision
     - metal_revision
     - ID reads
   * - 1.0
     - 0x01
     - 0x00
     - 0x5347_0100
   * - 1.1
     - 0x02
     - 0x00
     - 0x5347_0200
   * - 1.2
     - 0x02
     - 0x01
     - 0x5347_0201
   * - 1.3
     - 0x03
     - 0x00
     - 0x5347_0300
   * - 1.4
     - 0x04
     - 0x00
     - 0x5347_0400
   * - 1.5
     - 0x05
     - 0x00
     - 0x5347_0500
   * - 1.6
     - 0x06
     - 0x00
     - 0x5347_0600
   * - 1.7
     - 0x07
     - 0x00
     - 0x5347_0700

Each metal_revision bit has one tie-high and one tie-low cell in the base
layers. The bit's loads connect to one of them and the other's output is
left open, so a change of the metal layers alone can set any value of the
field. In release 1.0 the whole ID was a constant of the read logic.

Table words
~~~~~~~~~~~

Each table and image word is 64 bits at two AHB addresses: the low half (bits
31:0) at offset 0 and the high half (bits 63:32) at offset 4.

* A write of a low half is held with its word address in a staging register.
  A write of the high half of the same word commits the whole word in one
  memory write and empties the staging register. A write of a high half whose
  word does not match the staging register, or with the staging register
  empty, ends with ERROR and commits nothing. A refused high half leaves the
  staging register and the holder as they were.
* A read of a low half reads the whole word once, returns the low half and
  holds the high half with its word address. A read of the high half of that
  word returns the held half and empties the holder. A read of a high half
  whose word does not match the holder, or with the holder empty, ends with
  ERROR.
* A new low-half write replaces the staging register, and a new low-half read
  replaces the holder. The staging register and the holder are emptied by
  either reset.

No lookup, lane or AHB read ever sees half of a write. A table word reads back
as it was written, reserved bits included.

Ordering
--------

Where requests meet on one word or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB and lanes on one image word
     - Both pass the image bank's single pipeline in grant order. Each access
       sees every access granted before it and none after it. Which is granted
       first is free.
   * - Two lanes on one image word
     - Updates are applied in grant order. Where their fields overlap, the
       later one wins. The order of the two lanes is free.
   * - Updates and inserts of one word within a frame
     - In list order. An insert sees every update of its own frame's receive
       list.
   * - AHB and lookups on one routing word
     - A lookup sees the whole old word or the whole new word. Which one is
       free for a lookup that meets the write.
   * - AHB and a lane on one descriptor
     - A lane reads the whole old descriptor or the whole new one. Software
       changes the lists of an entry only while the entry is invalid and its
       lane idle bit is set.
   * - Frames of one routing entry at egress
     - In arrival order.
   * - Frames of different routing entries at egress
     - Free.
   * - Table writes during traffic
     - Allowed. A frame looked up after the write's OKAY response uses the new
       word. A frame looked up earlier uses the old one.
   * - Moving an entry to another lane
     - Software clears the entry's valid bit, waits for the old lane's idle
       bit, and then writes the new entry. Frames of the entry that arrive in
       between miss.

Resets
------

``core_rst_n`` is asserted and released synchronously to ``core_clk`` inside
the engine, on the second rising edge after the port changes. It must be held low for at least 16
``core_clk`` cycles and at least 8 ``hclk`` cycles. ``ahb_hresetn`` acts on
the ``hclk`` side at once and must be held low for at least 4 ``hclk`` cycles
and at least 4 ``core_clk`` cycles. Either reset may be applied alone, while
the other side runs. With ``test_mode`` at 1 the synchronizer is bypassed, and
``core_rst_n`` acts on the core at once, in assertion and in release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_rst_n``
     - ``ing_ready`` and ``egr_valid`` are low from the third rising
       ``core_clk`` edge after the port falls at the latest.
       Frames in the engine are lost. Counters and ``CTRL`` are cleared, so
       ingress stays stopped until software sets ``CTRL.enable``. The routing
       table, descriptors and image keep their contents. An AHB access that
       needs the core ends with ERROR while AHB_STATUS.core_in_reset reads 1.
       That bit follows the port through the core's synchronizer and a
       two-flop synchronizer on ``hclk`` that no reset clears, so it rises at
       most 3 ``core_clk`` and 3 ``hclk`` cycles after the port falls, falls
       at most 3 ``core_clk`` and 3 ``hclk`` cycles after the port is
       released, and holds its value through an AHB reset. A change of the
       port while ``hclk`` is stopped shows from the second ``hclk`` edge
       after ``hclk`` starts again. A table write in
       flight when the core reset begins ends with ERROR and may have been
       made.
   * - ``ahb_hresetn``
     - The AHB slave returns to idle with ``ahb_hreadyout`` high. The core
       finishes any table access in flight and drops its result. A high-half
       write that was in flight is either committed whole or not at all. The
       staging register and the holder are emptied. Traffic on the streams
       goes on.
   * - first access after ``core_rst_n``
     - Ingress beats wait, with ``ing_ready`` low, until ``CTRL.enable`` is
       set. After that the receiver discards beats until a header.
       LANE_STATUS reads every idle bit as 1.
   * - first access after ``ahb_hresetn``
     - An AHB transfer in the first ``hclk`` cycle after release is served as
       usual.

Software start-up
-----------------

SRAM contents are undefined at power-up. Software writes every routing word
(at least its valid bit as 0), the descriptors that its entries use and the
image words that its lists read, then sets ``CTRL.enable``.
