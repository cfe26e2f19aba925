mut-01-reference: the mutant stage's reference run and its survivors
====================================================================

Sign-off's mutant stage reads the RTL with Yosys, flattens it into one module and
simulates that in Verilator. Its reference run without a mutant (random seed 1) failed
with a wrong egress beat, so the stage stopped before it drew a mutant::

    BENCH FAIL egress beat 1 of the frame with header c000023480694cde:
    0000000000d83ac0 first 0 last 1, expected 0000000000d82254 first 0 last 1 (at 95819 ns)

Cause
-----

The stage's Yosys script, run up to ``write_verilog``, wrote the flattened netlist again
with its names kept. Built with the stage's Verilator options and dumped beside the
hierarchical RTL from 88 us on, that netlist fails the same way. The first register that
differs is lane 0's ``queue_entry`` at 94,784 ns. The word that arrives while ``write_pointer``
is 1 is stored as ``2_4e9917d8dc41`` in place of ``0_c164c00fbcea``. The queue is read
only while decode is stalled, so a bad slot shows rarely, and here it became a wrong
insert in a destination frame.

The lane writes ``queue_entry[50*write_pointer[1:0] +: 50] <= arrival``. Yosys maps the
write to a shift and writes it out as::

    assign _00499_ = $signed(_00495_) < 0 ? 50'h3ffffffffffff << - _00495_ : ...;
    assign _00508_ = _26985_[$signed(_00504_) +: 200];   // _26985_ is the 50-bit arrival

with ``_00504_`` equal to ``-50*write_pointer``. For write pointers 1 to 3 this select
lies partly below bit 0. The standard reads the bits that are in range. Verilator 5.046
reads the whole select as unknown, which ``--x-assign unique`` turns into a fixed random
word. A ten-line test with the same select gives ``305ae5329b4cc`` for bits 99:50 at
offset -50 in Verilator, and the written word ``2c164c00fbcea`` in Icarus.

Each lane has one such select, and no other select in the netlist has a negative
offset. With only those four selects rewritten as shifts, the flattened netlist passes
all nine runs in Verilator, gated clocks unchanged, and the netlist as written passes
random seed 1 in our simulator. So the lane's clock gates are not involved. The
old lane has the same queue write and failed the same way.

Fix
---

The RTL is right, and only Verilator's reading of the flattened form breaks. No RTL
was changed, so there was no equivalence or placement run. We kept ``sgw_lane`` out of
the mutant draw with a ``[[mutants.keep]]`` entry that gives this reason (3a1dd03). The
four lanes, with their extract and insert datapaths, are then simulated as written, and
their own mutants are not judged.

Recoding the queue write as four decoded writes would be the same function and would
let the lane be judged again. That is a design change for a simulator's sake, so we did
not make it here.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - all (bar 85%)
     - control (bar 70%)
     - Time
   * - before
     - default
     - not drawn, reference run fails
     - not drawn
     - 75 s
   * - lane kept
     - default
     - 27 of 30, 3 equivalent
     - 19 of 20, 2 equivalent, 1 set aside
     - 175 s
   * - lane kept
     - seed 2
     - 26 of 30, 2 equivalent
     - 19 of 20
     - 159 s
   * - new tests
     - default
     - 27 of 30
     - 19 of 20
     - 188 s
   * - new tests
     - seed 2
     - 27 of 30
     - 19 of 20
     - 151 s
   * - new tests
     - seed 3
     - 29 of 30
     - 19 of 20, 1 set aside
     - 196 s

Survivors and what answers them:

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Change
     - Answer
   * - 2, 9
     - ``u_cdc.core_state[1]`` stuck at 0 in the start decode, so the core side starts
       the access again in every acknowledge cycle
     - caught by the tables run. It now reads a descriptor of a 40-word transmit list
       while lane 0 walks it. The repeated read waits for the walk, and the image read
       that follows took its completion and returned the descriptor.
   * - 2, 90
     - ``u_cdc.held_addr`` loads in every cycle but the start
     - not observable at the specified clock periods. Only an AHB reset can move the
       address under a request. The core takes a request on its third edge after the
       request rises, and only if its first edge came before the reset cleared the
       request, so within 15.4 ns of the reset. A new address reaches ``held_addr`` on
       the second hclk edge after the reset, at least 19.7 ns after it. A sweep run with
       the bus showing the other word during the reset did not catch it either.
   * - 1, 18 and 2, 2
     - the AHB bit of a bank arbiter's round-robin pointer stuck or inverted
     - order only. The interface leaves the grant order between AHB and a lane free.
       Number 2 toggles the bit in every cycle without a grant, so it starves nobody.
       In the new flood phase of the banks run (below) it made AHB reads of bank 1
       take up to 25 hclk cycles against 19 without it.
   * - 1, 102
     - ``u_dispatch.above`` cleared while idle with no candidate
     - order only, the lane choice after an idle cycle. Frames of different entries
       may leave in any order.
   * - 1, 21 and 1, 23
     - ``u_dispatch.queue[2].count`` and ``image_banks[1].capture_valid`` not reset
     - equivalent with a legal core reset. The dispatcher pops the stale count to zero
       within 8 cycles of the 16 that the reset lasts, and ``capture_valid`` takes the
       cleared ``read_valid`` on the first edge in reset. Their proofs stopped at their
       limits undecided, since they do not know the reset's minimum length.
   * - 2, 14 and 3, 22
     - descriptor bank read enable also high on an AHB write
     - equivalent. The write-through word lands in the capture flop in a cycle that no
       lane read and no AHB read uses.
   * - 3, 111
     - ``u_ingress.beat_first`` not reset
     - equivalent. It is read only beside ``beat_valid``, which is reset, and it takes
       ``ing_first`` on every edge.
   * - 2, 10
     - ``scan_en`` stuck at 0 at lane 3's clock gate test pins
     - equivalent in operation, where ``scan_en`` is 0. It is left because the lane is
       kept, so the stage cannot see the clock gates inside it.

We also added a flood phase to the banks run. For each image bank in turn, every lane
runs lists whose 24 updates all go to that bank, while AHB reads a constant word of it.
Each read must be exact and end within the wait limit of 400 hclk cycles. It caught none
of the drawn survivors and costs 0.5 s.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Run
     - lines (bar 90%)
     - branches (bar 90%)
   * - before
     - 99.82%, 1120 of 1122
     - 99.20%, 497 of 501
   * - new tests
     - 99.82%, 1120 of 1122
     - 99.20%, 497 of 501

The points left are the ``default`` arm of the AHB access state machine, a register
read that meets a counter carry, a routing access that waits for its grant and a frame
offer that the lane refuses. We added no exclusion.

Bench
-----

Sign-off's design and bench checks pass, 9 runs, with 6.4 s of simulation in all
(tables 0.6 s, banks 1.2 s). ``lane_ops_pct`` is still 94.1.

Open
----

* The lane, extract and insert datapaths have no judged mutants while the keep entry
  stands.
* The sign-off gate simulation was not run. The changed tables and banks runs pass in
  our simulator on the synthesized and the final netlist from three random starts and
  from all ones.
