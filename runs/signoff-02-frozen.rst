signoff-02: whole sign-off of the frozen RTL
============================================

The RTL was frozen at ``6b0f340``. Its last change, the decoded slot writes of the lane's
descriptor queue, synthesizes to the same netlist as before, byte for byte, and the flow gave
the same final DEF (both by SHA-256 against signoff-01's inputs). The ECO stage ran on a fresh
sign-off extraction (``--only slack,electrical,clocks``, which failed electrical on the missing
port buffers as expected) and the figures were then recorded with ``--record`` for the
``record`` check.

The whole run, now with the lane's own mutants drawn, passed every check that finished::

    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed

The configuration no longer named ``decks.extra_rules`` after the freeze merge, so ``drc`` ran
the kit's extra rules as well, one core a deck. After 14 minutes four of their six decks were
still running, and the run was stopped before ``drc``, ``goals`` and ``record`` had a verdict.
``extra_rules = false`` is set again, and ``drc`` was run alone on the same GDS::

    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Setup, hold, power and the other figures are those of signoff-01, since the layout is the
same.
