drc-extra: the kit's full rule deck on the release layout
=========================================================

Sign-off's ``--release`` leaves the kit's extra DRC rules out at this size, and
``decks.extra_rules`` is false in the project's configuration. Sign-off's ``drc`` check
ran once with them, from a copy of the configuration with ``extra_rules = true`` in the
build folder, into its own output folder beside the other runs::

    signoff run build/drc-full/baize_sgw.toml -j 4 --only drc --out build/signoff/drc-full

It read the GDS of the main build at commit ``3e5b019``'s flow (sha256 ``44c5d52d``). The
release GDS (``033cd4b2``) is the same layout streamed again: a record-by-record
comparison of the two files found all 15,397,090 records equal except the dates in 227
library and structure headers.

::

    PASS  drc          3 of 3 items passed, 4094 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers
   * - main rules (release-1.0's drc check)
     - 590
     - 0
   * - main and extra rules (this run)
     - 862
     - 0 in each of the nine rule sets (front, back, wells, extra 0 to 5)

There is no marker to fix or to list. The SRAM is the kit's and is checked at its
boundary only, as in every drc run. Density rules were not checked, as in sign-off's
default, and the block draws no metal fill of its own. The run took 68 minutes. It ran
beside signoff-03, and the two together ran the machine out of memory, which killed
signoff-03; the release runs later went beside it with this run marked to be the first
to go.
