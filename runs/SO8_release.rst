.. ====================================================================
.. SO8_release.rst    Release run of the four levels with ECO 1
.. ====================================================================

====================================================
Run SO8: Release 1.2 from a Clean Checkout
====================================================

1 Run
=====

Run SO8 is ``make signoff SIGNOFF_ARGS="-j 7 --release"`` in a fresh clone
of commit 759d540, with an empty build folder, on 15 cores and 47 GiB. It
synthesized the RTL and the patched RTL of ECO 1, placed revision A, then
ran the two revisions' chains side by side: each laid out its base to GDS,
ran the ECO stage on the base's final database, ran the whole sign-off
command with the release bars on the base level beside the base's own
checks, then on the ECO level beside the ECO's own checks. Revision B's
pins were compared with revision A's at the end. It took 196 minutes
(2,216 CPU minutes), most of it in the four sign-off runs, in which the drc
check took longest (73 to 109 minutes, as the reports give it). The summary that ``make signoff``
printed is in ``signoff_SO8/summary.txt`` and short excerpts of the four
reports are in ``signoff_SO8/``.

The final DEFs of all four layouts are byte for byte those built earlier
in the working tree, so the layouts of the release are F7 and RB4, and the
ECO layouts EA1 and EB1. The GDS files differ only as the merge writes its
time stamp.

Two earlier starts did not count. The first, from commit 8f93bcd, stopped
at once on revision B, because the shared part of the driver did not build
revision A's scan netlist, which revision B's chain is kept from making;
commit 759d540 builds it there. The second was stopped after the kernel
ended revision A's sign-off run for want of memory, 13 minutes in, while
other jobs ran beside it (DRC draws of run DW1). SO8 ran with nothing else
beside it, and a 16 GiB swap file was added to the machine for it, which
the run did not use.

2 Verdicts
==========

==================  =============================================================  ========
Level               Verdict                                                        Time
==================  =============================================================  ========
edec                SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,      4,657 s
                    rebuilt, levels, faults
edec_revb           SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,     4,476 s
                    levels, faults
edec_eco1           SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,     6,643 s
                    levels, faults
edec_revb_eco1      SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,     6,371 s
                    levels, faults
==================  =============================================================  ========

The ``record`` check passed on all four levels: every figure equals the one
in ``runs/signoff.csv``, written by R7 and R7B for the base levels and by
R9 and R9B for the ECO levels. On both ECO levels the frozen check (base
layers, pins, outline, and pin order on revision B) and the goals (no cell
added, removed, moved or resized; nets rerouted within the edit list)
passed, and so did the equivalence of each ECO netlist with the patched
RTL.

Figures of the ECO levels (those of the base levels equal release 1.1's,
run SO7):

==============================  ==================  ==================
Figure                          edec_eco1           edec_revb_eco1
==============================  ==================  ==================
Setup slack at SS               +42.8 ps            +52.2 ps
Hold slack at FF                +2.1 ps             +9.2 ps
Skew of core_clk registers      31.7 ps             29.8 ps
Clock-pin slew at TT            27.4 ps             30.1 ps
Static IR drop                  1.72%               1.67%
Power, sustained workload       85.0 mW             84.7 mW
Lines and branches covered      99.7% and 99.1%     99.7% and 99.1%
Mutants caught (all, control)   93.3%, 80%          93.3%, 80%
DRC, LVS                        clean, clean        clean, clean
==============================  ==================  ==================

The three worst setup and hold paths of each mode of both ECO levels are
the same as in runs R9 and R9B (``scripts/worst_paths.py`` gives the same
tables as ``signoff_R9/edec_eco1_worst_paths.rst`` and
``signoff_R9/edec_revb_eco1_worst_paths.rst``): revision A's hold at FF is
still set by the write data of lane 0's table bank, at +2.1 ps.

3 Own Checks
============

Every own check of the four layouts passed, except the mixed-page
throughput (716.3 symbols per 1,000 cycles and lane, against 800), which
stands in ``signoff/pending`` and was reported as OPEN. The block is
therefore not signed off on that item.

==========================  =============  =============  =============  =============
Own check                   F7             RB4            EA1            EB1
==========================  =============  =============  =============  =============
Floorplan and scan check    pass           pass           pass           pass
Skew                        34.6 ps FF     32.3 ps SS     34.6 ps FF     32.3 ps SS
SLVT share                  2.88%          6.28%          2.88%          6.28%
Idle over full load         14.8%          14.4%          14.8%          14.4%
Four states after reset     0 unknown      0 unknown      0 unknown      0 unknown
Scan shift                  23 chains      23 chains      23 chains      23 chains
Spare cells                 5 of 5 items   5 of 5 items   6 of 6 items   6 of 6 items
Pins against revision A     -              pass           -              pass (EA1)
==========================  =============  =============  =============  =============

The router's rule check over the ECO layouts (``eco-check-drc``) was added
after commit 759d540 and is not part of SO8; run ED1 ran it on the same
layouts (0 markers on each).

4 DRC Windows
=============

The drc check drew the same windows as R9 and R9B: 135 of revision A's
672 and 118 of revision B's 588. Of the windows that hold the wire of the
ECO's 12 rerouted nets, that draw holds 6 of 30 on EA1 and 2 of 22 on EB1
(``scripts/drc_windows.py --nets``), so the deck did not check the rest of
the ECO's wiring. This stands in ``signoff/pending`` as
``eco_drc_windows`` (``runs/E1_eco1.rst``, section 6).
