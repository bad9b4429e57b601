.. ====================================================================
.. SO4_clean_signoff.rst    make signoff from a clean checkout
.. ====================================================================

===============================================
Run SO4: make signoff from a Clean Checkout
===============================================

1 Run
=====

Run SO4 is ``make signoff SIGNOFF_ARGS="-j 8 --record"`` in a fresh clone
of commit fcf596e, with an empty build folder, on 15 cores. It synthesized
the RTL, laid out revision A to GDS (layout F6), laid out revision B from
F6's scan netlist (layout RB2), ran the whole sign-off command on levels
``edec`` and ``edec_revb`` one after the other, and ran every own check of
both. It took 185.5 minutes. The final DEFs of F6 and RB2 are byte for byte
those of the same layouts built earlier in the working tree; the GDS files
differ only in their time stamps.

The summary that ``make signoff`` printed is in ``signoff_SO4/summary.txt``,
and short excerpts of both reports in ``signoff_SO4/``. The figures of both
levels were written to ``runs/signoff.csv``.

2 Results
=========

The verdicts are listed below.

==========  ===============================================================
Level       Verdict
==========  ===============================================================
edec        SIGNOFF PASS: 28 checks passed, 6 not applicable (4,309 s)
edec_revb   SIGNOFF FAIL: 28 checks passed, ``ir`` failed (3,714 s)
==========  ===============================================================

Every own check of both revisions passed, except the mixed-page throughput
(716.3 against 800), which stands in ``signoff/pending`` and was reported
as OPEN. The pin comparison of RB2 against F6 passed.

Revision B's ``ir`` check found a static drop of 2.09% (14.7 mV) on VDD,
against a limit of 2%, at a clock leaf buffer of the distributor at
(136.2, 69.9) um, in lane 1's corridor between its input buffer and its
table bank. The south corridors read 12 to 14.7 mV in RB2, where revision
A reads 10 to 12 mV. Revision B draws the same power from 11% less area, and
its bump model, centred on the 207.36 um die, holds three rows of VDD
bumps (18 bumps) against revision A's five (30). VSS, with four rows, met
the limit. Commit a797ee5 doubles revision B's M8 straps (section 10 of
the specification), and run SO5 judges the layout that it gives (RB3).

3 Against the Earlier Record
============================

Revision A's figures in SO4 are compared below with those of run SO3 on
layout F5, which ``runs/signoff.csv`` and the README held before.

==========================  ==========  ==========
Figure                      SO3 (F5)    SO4 (F6)
==========================  ==========  ==========
Setup slack                 +68.3 ps    +38.4 ps
Hold slack                  +3.8 ps     +4.2 ps
Clock skew                  25.8 ps     22.9 ps
Clock latency               394 ps      384 ps
Clock-pin slew              35.4 ps     27.2 ps
IR drop                     1.72%       1.72%
Power                       84.3 mW     84.4 mW
Routed utilization          51.9%       51.9%
Placed cells                76,115      76,656
DRC windows drawn           135 of 672  135 of 672
==========================  ==========  ==========

The 30 ps of setup slack that F6 gives up is the price of keeping the
netlist's logic through repair, which revision B's frozen logic needs
(``runs/F6_RB2_revisions.rst``). Every other figure lies within a few
percent of SO3's.

4 DRC with Further Seeds
========================

The DRC check draws a sample of the die's windows, and ``--seed`` draws
others. It was run again alone on each level with seeds 2 and 3
(``signoff run ... --only drc --seed N``, runs D2 and D3), on the same
layouts F6 and RB2, and ``scripts/drc_windows.py`` counted the windows
that the three draws cover together. Its output is listed below.

.. code-block:: text

   edec, seed 1 (SO4): 135 of 672 windows, 135 not drawn by the runs before it
   edec, seed 2 (D2):  135 of 672 windows, 76 not drawn by the runs before it
   edec, seed 3 (D3):  135 of 672 windows, 48 not drawn by the runs before it
   WINDOWS PASS: 259 of 672 windows drawn over 3 runs
   edec_revb, seed 1 (SO4): 118 of 588 windows, 118 not drawn by the runs before it
   edec_revb, seed 2 (D2):  118 of 588 windows, 66 not drawn by the runs before it
   edec_revb, seed 3 (D3):  118 of 588 windows, 49 not drawn by the runs before it
   WINDOWS PASS: 233 of 588 windows drawn over 3 runs

Every draw was clean. Revision A's windows cover 38.5% of its die and
revision B's 39.6% of RB2's. Revision B's seeds 2 and 3 ran on RB2, before
its M8 straps were doubled, so on RB3 only the first draw of run SO5 has
been judged.
