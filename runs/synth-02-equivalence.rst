synth-02-equivalence: proof of the synthesized netlist against the RTL
======================================================================

The synthesized netlist of RTL commit d5261af (85,771 cells) is proved equal to a
reference written from ``rtl/files.f``, with ``scan_out`` taken off both and
``scan_en`` held at 0. The SRAMs are compared at their pins. Three jobs were needed
before the proof closed.

.. list-table::
   :header-rows: 1

   * - Job
     - Time
     - Verdict
   * - registers free, no reset named
     - 4 min
     - no answer (exit 2): no relation between the registers was found
   * - both resets named, held for 4 ticks
     - 60 min
     - no answer (exit 2): the wall budget ran out, and the clocks did not tick in
       step at first
   * - both resets named, 4 rounds in which each clock ticks
     - 4 min
     - equivalent (exit 0)

The first job left the checker free to start the netlist in a state that the RTL
never reaches, such as a state machine in another code, so it could relate nothing.
Naming ``core_rst_n`` and ``ahb_hresetn`` gave it a common start, but with two clocks
it counted reset ticks on neither. Rounds of both clocks (``settle_on: each_clock``)
fixed that. The pass line states what the proof leaves out::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
    replace, with registers free (not paired one to one), assuming inputs held at
    constants: scan_en=0; ... settle_on: each_clock, N = 4: 3 rounds of core_clk,
    hclk, then a tick of core_clk: core_rst_n=0, ahb_hresetn=0, all at once; ...
    control_rule: off (glitches on clocks and resets are not looked for); boxes,
    compared at their pins alone: 13

A pairing of registers one to one was tried too. It stops at 32 bits of
``lanes[*].u_lane.queue_entry`` and ``u_dispatch.header_q`` that synthesis removes as
unused, and at the five registers that reset to 1, which the library can only store
inverted.

To see the check fail, one ``sg13g2_nand2_1`` in the extract of lane 1 was turned into
an ``sg13g2_nor2_1`` in a copy of the netlist. The same target then ended in 6 min
with ``NOT-EQUIVALENT (exit 1)``, and make failed.

What was not checked: behaviour within the four reset rounds, glitches on clocks and
resets, and the netlist of the layout flow, which will carry the scan chains.

Commands::

    make equivalence
    make equivalence EQUIVALENCE_NETLIST=build/synth-trials/bad/baize_sgw.v
