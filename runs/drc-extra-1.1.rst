drc-extra-1.1: the kit's full rule deck on the release 1.1 GDS
===============================================================

Sign-off's ``--release`` leaves the kit's extra DRC rules out at this size, and
``decks.extra_rules`` is false in the project's configuration. Sign-off's ``drc`` check ran
once with them on the release GDS, in the clean checkout of ``b578a6e`` after release-1.1,
from a copy of the configuration with ``extra_rules = true`` in the build folder, into its
own output folder::

    signoff run build/drc-full/baize_sgw.toml -j 4 --only drc --out build/signoff/drc-full

It read the GDS that release-1.1 judged (sha256 ``45e3252a``)::

    PASS  drc          3 of 3 items passed, 3741 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

All 862 rules of the main and extra decks ran, with no marker, and the GDS held every shape
and cell of the database. The SRAM is the kit's and is checked at its boundary only, as in
every drc run. Density rules were not checked, as in sign-off's default, and the block draws
no metal fill of its own. The run went beside ``make handoff`` and the CI dry run, after
``--release`` had ended, and marked itself the first process to go if memory ran out.
