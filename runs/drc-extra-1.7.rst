drc-extra-1.7: the kit's full rule deck on the release 1.7 GDS
===============================================================

Sign-off's ``--release`` leaves the kit's extra DRC rules out at this size, and
``decks.extra_rules`` is false in the project's configuration. Sign-off's ``drc`` check ran
once with them on the release 1.7 GDS, in the clean clone of the candidate build
(pnr-23-drop-latency), from a copy of the configuration with ``extra_rules = true`` in the
build folder, into its own output folder::

    signoff run build/drc-full/baize_sgw.toml -j 4 --only drc --out build/signoff/drc-full

It read the GDS that release-1.7 judged (sha256 ``20d8d724``, the same bytes in both builds)
and its DEF (``3f857699``)::

The run had not finished when the session's work landed, after 2 h 18 min: the deck
``extra0`` was still running. The decks that had finished (``extra1`` to ``extra5``, the front
end and the wells) wrote no marker. The main rules passed in release-1.7 (590 rules, no
marker). So the extra rules are not yet checked in full on release 1.7, and this is open.
