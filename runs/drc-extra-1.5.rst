drc-extra-1.5: the kit's full rule deck on the release 1.5 GDS
===============================================================

Sign-off's ``--release`` leaves the kit's extra DRC rules out at this size, and
``decks.extra_rules`` is false in the project's configuration. Sign-off's ``drc`` check ran
once with them on the release 1.5 GDS, in the clean checkout of release-1.5, from a copy of
the configuration with ``extra_rules = true`` in the build folder, into its own output
folder::

    signoff run build/drc-full/baize_sgw.toml -j 4 --only drc --out build/signoff/drc-full

It read the GDS that release-1.5 judged (sha256 ``fc69c86a``) and its DEF (``441a8779``)::

    PASS  drc          3 of 3 items passed, 3780 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

All 862 rules of the main and extra decks ran, with no marker, and the GDS held every shape
and cell of the database. As for the earlier releases, the SRAM is checked at its boundary
only and density rules were not checked.

The first attempt ran beside ``--release`` and the hand-off and was stopped by the
machine's memory after 939 s (the run had marked itself the first process to go); two of its
rule-deck processes outlived it and were ended before the second attempt, which ran beside
two CI dry runs (ci-dry-24, ci-dry-25). While it ran, the clean checkout was moved to
``01aaa7e`` for the hand-off's documents; the run read only the GDS, the layout database and
the configuration copy, none of which that move changed.
