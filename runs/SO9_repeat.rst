.. ====================================================================
.. SO9_repeat.rst    Repeat of make signoff on a replaced machine
.. ====================================================================

===========================================================
Run SO9: make signoff of the Four Levels on a New Machine
===========================================================

1 Run
=====

The machine that ran SO8 was replaced, and its build folders did not
survive. Run SO9 is ``make signoff SIGNOFF_ARGS="-j 7 --release"`` in a
fresh clone of commit 9e44578, with an empty build folder, on the new
machine (15 cores, 47 GiB, with a 16 GiB swap file that the run did not
use). The sign-off command installed there prints version 1.6d; the
version that ran SO8 was not recorded. Commit 9e44578 is release 1.2
(commit 759d540) with the router's rule check over the ECO layouts
(``eco-check-drc``) added to ``make signoff``, and with documents and run
records; so SO9 is the first ``make signoff`` that ran that check.

It took 133 minutes (1,457 CPU minutes, 11.6 GB at most in one process),
against 196 for SO8. CI (``.ci/run`` on another fresh clone of 9e44578)
ran beside it for its first 31 minutes and passed, 17 of 17 steps. The
summary that ``make signoff`` printed is in ``signoff_SO9/summary.txt``
and short excerpts of the four reports are in ``signoff_SO9/``.

2 Verdicts
==========

==================  =============================================================  ========
Level               Verdict                                                        Time
==================  =============================================================  ========
edec                SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,      2,994 s
                    rebuilt, levels, faults
edec_revb           SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,     2,852 s
                    levels, faults
edec_eco1           SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,     4,633 s
                    levels, faults
edec_revb_eco1      SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,     4,513 s
                    levels, faults
==================  =============================================================  ========

The record check passed on all four levels (24, 23, 25 and 24 items), so
every recorded figure equals the one in ``runs/signoff.csv``. Every figure
in the four excerpts equals SO8's: setup +42.8 / +52.2 ps at SS, hold
+2.1 / +9.2 ps at FF, skew 31.7 / 29.8 ps, clock-pin slew 27.4 / 30.1 ps,
IR drop 1.72 / 1.67%, power 85.0 / 84.7 mW, coverage 99.7 and 99.1%,
mutants 93.3 and 80%, DRC and LVS clean. Only the checks' times differ.

The final DEFs that the four levels read have these SHA-256 digests, so
that a later rebuild can be compared byte for byte:

================================================  ================
DEF                                               SHA-256, first 16
================================================  ================
build/layout/results/asap7/edec/base              9517ae8c57903706
build/layout_revb/results/asap7/edec/base         21623e643b8b5d58
build/layout/results/asap7/edec/eco1              d8f25b518c4a1530
build/layout_revb/results/asap7/edec/eco1         7233e73d4b3235e5
================================================  ================

3 Own Checks
============

Every own check of the four layouts gave the figures of SO8: skew 34.6 ps
(FF) and 32.3 ps (SS), SLVT share 2.88 and 6.28%, idle over full load
14.8 and 14.4% on the base and ECO layouts alike, no unknown control output
after reset, 23 chains that shift, the spare cell check (5 of 5 items on
the bases, 6 of 6 on the ECO layouts), and revision B's pins against
revision A's on both pairs. The router's rule check found 0 markers over
the die of EA1 and of EB1. The mixed-page throughput (716.3 symbols per
1,000 cycles and lane) is OPEN, as it stands in ``signoff/pending``.

4 DRC Windows of the ECO
========================

The pending item ``eco_drc_windows`` is a tool item, so it was tried again
with version 1.6d. The drc check ran on 135 of revision A's 672 windows and
118 of revision B's 588, as in R9 and SO8. ``scripts/drc_windows.py
--nets`` on SO9's window clips, with each ECO layout's final DEF and edit
record, finds 6 of the 30 windows that hold the ECO's wire drawn on EA1
and 2 of the 22 on EB1, as before: the command still takes no list of
windows, and its default draw still leaves 24 and 20 of them unchecked.
Runs of the drc check alone with further seeds (DS1 and DS2, after SO9)
then checked 24 of the 30 and 19 of the 22; the other six and three are in
no draw of seeds 1 to 35, and the item stays pending
(``runs/E1_eco1.rst``, section 6).
