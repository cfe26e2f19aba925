synth-04-release-1.2-proof: release 1.3's RTL against release 1.2's patched RTL
=================================================================================

Release 1.3 takes the egress idle bit, which release 1.2 built from spare
cells, into ``rtl/``. The RTL must be release 1.2's patched RTL with the two
revision constants of release 1.3 (base revision 0x03, metal revision 0x00)
and nothing else. We proved that once with the equivalence checker, on commit
``f457821`` of the RTL.

``make equivalence-1.2`` takes ``rtl/`` and ``eco/egress_idle/rtl.patch``
from release 1.2's commit ``4a01562``, applies the patch, sets the two
constants in ``baize_sgw.v`` and ``sgw_ahb.v``, writes the reference from that
copy and proves the synthesized netlist of ``rtl/`` against it, with the same
job as ``make equivalence``. The synthesized netlist is in turn proved equal
to ``rtl/`` by ``make equivalence``, so the two proofs tie ``rtl/`` to release
1.2's patched RTL. The checker takes a gate netlist as the design under test
and refused a second reference in its place (parameters on an instance).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Time
     - Verdict
   * - ``make equivalence-1.2``
     - synthesized netlist of ``rtl/``, 86,015 cells
     - 10 s
     - equivalent (exit 0)
   * - ``make equivalence-1.2-bad``
     - the same with ``_134069_``, the ``sg13g2_o21ai_1`` in front of
       ``u_ahb.rdata_q[9]`` (ID bit 9 on a read), swapped for an
       ``sg13g2_a21oi_1``
     - 4 min 18 s
     - not equivalent (exit 1)

The pass line::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
    replace, with registers free (not paired one to one), assuming inputs held at
    constants: scan_en=0; ... settle_on: each_clock, N = 4: 3 rounds of core_clk,
    hclk, then a tick of core_clk: core_rst_n=0, ahb_hresetn=0, all at once; ...
    control_rule: off (glitches on clocks and resets are not looked for); boxes,
    compared at their pins alone: 13

The first bad copy swapped the ``sg13g2_nand4_1`` in front of ``u_egress.busy``
for a NOR4. Its difference reaches a port only through an AHB read of
LANE_STATUS across the clock crossing, and the search had found no answer
after 10 minutes, when we stopped it. No answer is never taken as a pass, so
the bad case moved to the ID read, which the AHB slave answers without the
core.

As a side check, the two references that the synthesis tool writes from
``rtl/`` and from the patched and edited copy of release 1.2 were equal byte
for byte (2,950,971 bytes each). That comparison is textual and is not the
proof.
