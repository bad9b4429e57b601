.. ====================================================================
.. SO6_release.rst    Release run of both levels
.. ====================================================================

==============================================
Run SO6: Release Run from a Clean Checkout
==============================================

1 Run
=====

Run SO6 is ``make signoff SIGNOFF_ARGS="-j 8 --release"`` in a fresh clone
of commit 36412be, with an empty build folder, on 15 cores. It synthesized
the RTL, laid out revision A to GDS, laid out revision B from revision A's
scan netlist, ran the whole sign-off command with the release bars on
levels ``edec`` and ``edec_revb``, and ran every own check of both. It took
162 minutes. The final DEFs are byte for byte those of layouts F6 and RB3
built earlier in the working tree, so the layouts of the release are F6 and
RB3.

A first start of the same run with ``--release --record`` was stopped
after revision A's layout, because the sign-off command refuses to record
figures in a release run ("write it in a run of your own"). The run was
started again from a new clone without ``--record``.

The summary that ``make signoff`` printed is in ``signoff_SO6/summary.txt``
and short excerpts of both reports are in ``signoff_SO6/``.

2 Results
=========

The verdicts are listed below.

==========  ===============================================================
Level       Verdict
==========  ===============================================================
edec        SIGNOFF PASS: 29 checks passed, 5 not applicable (3,630 s)
edec_revb   SIGNOFF PASS: 30 checks passed, 4 not applicable (3,755 s)
==========  ===============================================================

With the release bars, the ``record`` check compares each main figure with
``runs/signoff.csv``, which holds revision A's figures of run SO4 and
revision B's of run SO5. It passed on both levels, and every figure of the
reports equals the recorded one. Both levels passed with nothing in
``signoff/pending`` under a sign-off key.

Every own check of both revisions passed, except the mixed-page throughput
(716.3 symbols per 1,000 cycles and lane, against 800), which stands in
``signoff/pending`` and was reported as OPEN. The block is therefore not
signed off on that item. The own checks gave the figures below.

==========================  ====================  ====================
Own check                   Revision A (F6)       Revision B (RB3)
==========================  ====================  ====================
Clock skew                  24.4 ps at SS         31.4 ps at FF
SLVT share                  2.16%                 4.15%
Idle over full load         12.8%                 12.7%
Four states after reset     0 unknown outputs     0 unknown outputs
Scan shift                  23 chains pass        23 chains pass
Floorplan and scan check    pass                  pass
Pins against revision A     -                     pass
Mixed-page throughput       716.3 (OPEN)          same RTL
==========================  ====================  ====================

3 DRC with Further Seeds
========================

Revision B's draws of seeds 2 and 3 (runs D2 and D3) ran on layout RB2,
before its M8 straps were doubled. The DRC check was run again alone on
RB3 with seeds 2, 3, 4 and 5 (run D4,
``signoff run signoff/edec_revb.toml --only drc --seed N``), and every draw
was clean. ``scripts/drc_windows.py`` counted the windows of SO6's own
draws together with those of the further seeds, as listed below.

.. code-block:: text

   edec, SO6 (seed 1): 135 of 672 windows, 135 not drawn by the runs before it
   edec, D2 (seed 2):  135 of 672 windows, 77 not drawn by the runs before it
   edec, D3 (seed 3):  135 of 672 windows, 49 not drawn by the runs before it
   WINDOWS PASS: 261 of 672 windows drawn over 3 runs
   edec_revb, SO6 (seed 1): 118 of 588 windows, 118 not drawn by the runs before it
   edec_revb, D4 (seed 2):  118 of 588 windows, 68 not drawn by the runs before it
   edec_revb, D4 (seed 3):  118 of 588 windows, 51 not drawn by the runs before it
   edec_revb, D4 (seed 4):  118 of 588 windows, 43 not drawn by the runs before it
   edec_revb, D4 (seed 5):  118 of 588 windows, 28 not drawn by the runs before it
   WINDOWS PASS: 308 of 588 windows drawn over 5 runs

Revision A's windows cover 38.8% of its die and revision B's 52.4%. The
rest of each die was not checked by the deck. Seed 5's count first failed
(118 clips in 117 grid cells), because the script placed a clip over an
SRAM by a stray cell in it. The script was corrected in commit 31af9e3,
and the counts above, revision A's of SO4 with D2 and D3 too (261, not
259), come from the corrected script.

4 Views from the Clean Checkout
===============================

``make views`` was run in the same clone after the release run (run V3).
It wrote both revisions' views from the release layouts and passed the
stand-alone SDC checks in both timers and the LEF pin comparison (259
west, 427 east and 153 north pins). Its LEF, Liberty, SDC, netlist and
SPEF files of both revisions are byte for byte those of run V2, so the
integration notes, which cite V2, describe the released views. The GDS
views were not compared, since the layout tool writes a time stamp into
them.
