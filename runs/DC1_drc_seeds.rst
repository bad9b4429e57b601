.. ====================================================================
.. DC1_drc_seeds.rst    DRC of the ECO layouts by further seeds
.. ====================================================================

==========================================================
Runs DC1 and DC1B: the Deck over Most of the ECO Layouts
==========================================================

1 Run
=====

The sign-off command's drc check runs the kit's deck on a draw of a fifth
of the die's windows, weighted by signal wire, and ``--seed`` draws
another fifth. In a sign-off run it therefore checks 135 of the 672
windows of layout EA1 (41.5% of its signal wire) and 118 of the 588 of
EB1 (37.4%), the layouts of release 1.2.

Runs DC1 (level ``edec_eco1``, layout EA1) and DC1B (``edec_revb_eco1``,
layout EB1) are runs of the drc check alone::

    signoff run signoff/edec_eco1.toml --only drc --seed N -j 5 --out build/signoff/DC_A_sN
    signoff run signoff/edec_revb_eco1.toml --only drc --seed N -j 5 --out build/signoff/DC_B_sN

with these seeds:

==============  ==========================================================
Level           Seeds
==============  ==========================================================
edec_eco1       3, 8, 11, 12, 18, 19, and 36 to 44
edec_revb_eco1  2, 5, 9, 13, 15, 26, and 36 to 44
==============  ==========================================================

The first six seeds of each level are those of runs DS1 and DS2, whose
folders had been removed; they were run again so that the windows they
check could be read from their clips. Seeds 36 to 44 are new. The runs
read the layouts that run SO9 built from a clean checkout of commit
9e44578 (final DEFs with the SHA-256 digests given in the record of SO9),
from a checkout of commit 4ed07fb, whose sign-off configurations equal
9e44578's. The sign-off command printed version 1.6d. Three runs ran side
by side on 5 cores each, and the last eight four side by side on 4 cores
(seed 36 of ``edec_eco1`` on 4 cores beside CI); each took 13 to 27
minutes.

2 Results
=========

Every one of the 30 runs passed the drc check, 3 of 3 items, with the
note that the deck ran on 135 of 672 (A) or 118 of 588 (B) windows.

``scripts/drc_windows.py`` read the window clips of these runs and of the
default draw of the sign-off run SO9 (SO9C and SO9D), and split the
signal wire of each final DEF over the same grid. Its output is in
``drc_eco_windows/edec_eco1_die.txt`` and
``drc_eco_windows/edec_revb_eco1_die.txt`` (generated; the command is at
the head of each file):

==============  ========  ================  ==============================
Level           Draws     Windows checked   Signal wire in them
==============  ========  ================  ==============================
edec_eco1       16        425 of 672        747,535 of 797,575 um (93.73%)
edec_revb_eco1  16        402 of 588        780,796 of 825,061 um (94.63%)
==============  ========  ================  ==============================

Before these runs the deck had checked, on release 1.1's layouts, 262
windows of revision A with 72.7% of its signal wire and 240 of revision B
with 68.0% (run D5). The last four seeds of each level added 3 to 8
windows each, against 69 to 77 for the first seed after the default, so
further seeds reach little more.

3 What stays unchecked by the deck
==================================

247 windows of EA1 with 6.27% of its signal wire, and 186 of EB1 with
5.37%, are in none of the 16 draws of their level. The draw favours
windows with more signal wire, so these are the windows that hold the
least. The deck has not checked them; the router's rule check over the
whole die of both ECO layouts (own check ``eco-check-drc``, runs ED1 and
SO9) found no marker there or elsewhere, but that check uses the router's
rules, not the deck's.

Of the windows that hold the ECO's rerouted wire, seeds 36 to 44 drew
none beyond those that seeds 1 to 35 draw: 24 of the 30 windows of EA1
and 19 of the 22 of EB1 are checked, and the same six and three windows
at the north-east of the die stay unchecked by the deck
(``drc_eco_windows/edec_eco1.txt`` and ``drc_eco_windows/edec_revb_eco1.txt``,
regenerated from these runs). The pending item ``eco_drc_windows`` stays
as it was.

The base levels' layouts F7 and RB4 were not run with these seeds.
