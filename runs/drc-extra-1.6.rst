drc-extra-1.6: the kit's full rule deck on the release 1.6 GDS
===============================================================

Sign-off's ``--release`` leaves the kit's extra DRC rules out at this size, and
``decks.extra_rules`` is false in the project's configuration. Sign-off's ``drc`` check ran
once with them on the release 1.6 GDS, in the clean checkout of release-1.6, from a copy of
the configuration with ``extra_rules = true`` in the build folder, into its own output
folder::

    signoff run build/drc-full/baize_sgw.toml -j 4 --only drc --out build/signoff/drc-full

It read the GDS that release-1.6 judged (sha256 ``2440f77d``) and its DEF (``b7356074``)::

    PASS  drc          3 of 3 items passed, 3549 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

All 862 rules of the main and extra decks ran, with no marker, and the GDS held every shape
and cell of the database, the four-cut stacks of the ECO stage among them. As for the
earlier releases, the SRAM is checked at its boundary only and density rules were not
checked. The run went beside the hand-off, a second ``make handoff`` and a CI dry run
(ci-dry-32).
