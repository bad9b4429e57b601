.. ====================================================================
.. SO10_release.rst    Release run of 1.3
.. ====================================================================

===============================================================
Run SO10: make signoff of Release 1.3, the ECO 2 Levels
===============================================================

1 Run
=====

Run SO10 is ``make signoff SIGNOFF_ARGS="-j 7 --release"`` in a fresh
clone of commit 0020acd, with an empty build folder, on a machine whose
build folders of earlier runs had not survived (15 cores, 47 GiB, with a
16 GiB swap file). The sign-off command printed version 1.6d. ``make
signoff`` built synthesis, revision A's placement and scan netlist and the
patched sources of both ECOs, then ran the two revisions' chains side by
side: base layout, ECO 1 layout and ECO 2 layout, then the sign-off run of
the chain's ECO 2 level beside the own checks of that level. The base and
ECO 1 levels were built but not signed off, as ``SIGNOFF_STAGES`` defaults
to the current release's levels.

The whole run took 84 minutes (706 CPU minutes) and left 18 GiB in the
build folder. The summary that ``make signoff`` printed is in
``signoff_SO10/summary.txt`` and short excerpts of the two reports, written
by ``scripts/signoff_excerpt.py``, are in ``signoff_SO10/``.

2 Verdicts
==========

==================  =============================================================  ========
Level               Verdict                                                        Time
==================  =============================================================  ========
edec_eco2           SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,     4,745 s
                    levels, faults
edec_revb_eco2      SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,     4,554 s
                    levels, faults
==================  =============================================================  ========

The record check passed on both levels (25 and 24 items), so every
recorded figure equals the one that runs R10 and R10B wrote to
``runs/signoff.csv``. The figures, revision A then B: setup +42.8 / +52.2
ps at SS, hold +2.0 / +9.2 ps at FF (2.032 and 9.226 ps), skew 31.7 / 29.8
ps, insertion delay 395 / 387 ps, clock-pin slew 27.4 / 30.1 ps, IR drop
1.72 / 1.67%, power 85.0 / 84.7 mW (62.5 mW in the SRAMs), 78,206 and
80,041 cells, router and DRC markers 0, LVS clean. The bench check passed
16 of 16 items on the patched sources (ECO 1 and ECO 2 applied), among
them runs ``ring``, ``malformed`` and ``overlap`` with ECO 2's tests, and
gate simulation passed 24 of 24 on each revision (the twelve runs on the
synthesized netlist and on the final ECO 2 netlist). Coverage was 99.7% of
lines and 99.1% of branches, and 93.3% of all mutants and 80% of control
mutants were caught; the six survivors are those of release 1.2, now in
the patched copy. The goals passed: no cell added, removed, moved or
resized, and 27 and 28 nets rerouted. The frozen check passed against
ECO 1's final DEFs (3 and 4 items).

The final DEFs of the six layouts have these SHA-256 digests. Those of the
base and ECO 1 layouts equal SO9's, so release 1.2's layouts rebuilt byte
for byte from commit 0020acd:

================================================  ================
DEF                                               SHA-256, first 16
================================================  ================
build/layout/results/asap7/edec/base              9517ae8c57903706
build/layout_revb/results/asap7/edec/base         21623e643b8b5d58
build/layout/results/asap7/edec/eco1              d8f25b518c4a1530
build/layout_revb/results/asap7/edec/eco1         7233e73d4b3235e5
build/layout/results/asap7/edec/eco2              342e3f4ddf257ca9
build/layout_revb/results/asap7/edec/eco2         3ee7c454a5899358
================================================  ================

3 Own Checks
============

Every own check of both ECO 2 layouts passed: floorplan, skew 34.6 ps (A,
FF) and 32.3 ps (B, SS), SLVT share 2.88 and 6.28%, idle over full load
14.8 and 14.4%, no unknown control output after reset, 23 chains that
shift, the spare cell check (6 of 6 items: 12 spares in use, exactly those
of both edit records), the router's rule check over the die (0 markers on
EA2 with its 27 rerouted nets, and on EB2 with its 28), and revision B's
pins against revision A's. The mixed-page throughput (716.3 symbols per
1,000 cycles and lane, on the release RTL) is OPEN, as it stands in
``signoff/pending``.

4 DRC Windows of ECO 2
======================

The pending item ``eco_drc_windows`` is a tool item. With version 1.6d
the drc check still takes no list of windows (its help and options were
read again). Its draw in SO10 is that of runs DR2 and DR2B:
``scripts/drc_windows.py --nets`` on SO10's window clips, with each ECO 2
layout's final DEF and edit record, finds 8 of the 21 windows that hold
ECO 2's rerouted wire drawn on EA2 and 11 of the 27 on EB2.

After SO10, the drc check alone ran with one further seed on each ECO 2
layout, on SO10's build (runs DE1 and DE1B)::

    signoff run signoff/edec_eco2.toml --only drc --seed 3 -j 4 --out build/signoff/DE_A_s3
    signoff run signoff/edec_revb_eco2.toml --only drc --seed 2 -j 4 --out build/signoff/DE_B_s2

Both passed. With SO10's draw they hold 16 of the 21 windows of EA2 and 17
of the 27 of EB2; the other 5 and 10 have not been checked by the deck.
No further seed was run. The router's rule check over the whole die
(own check ``eco-check-drc``) found no marker on either layout, and the
item stays in ``signoff/pending``.

