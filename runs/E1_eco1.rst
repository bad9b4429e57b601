.. ====================================================================
.. E1_eco1.rst    ECO 1 layouts of both revisions and their sign-off
.. ====================================================================

=======================================================
Layouts EA1 and EB1: ECO 1, Lane Done Flags That Toggle
=======================================================

1 Runs
======

ECO 1 changes ``lane_done[k]`` from a pulse into a flag that toggles once a
page (Carbondale-EDEC Specification, section 14). The runs of this record
are listed below.

======  ==========================================================================
Run     Content
======  ==========================================================================
EA1     ``make eco-final`` on layout F7: three spare XOR2 cells connected, 12 nets
        rerouted, final report and GDS of the variant ``eco1``
EB1     ``make revb-eco-final`` on layout RB4, the same edits
ET1     First try of both: each spare taken nearest the midpoint of the
        next-state gate and the value inverter
ET2     Try on RB4 with every other routed net held as a special wire
W2      ``signoff run --only frozen,equiv`` on EA1 and EB1
W3      Sign-off groups on EA1 and EB1 without the bench, stopped part way
B8      The patched bench: all runs on the patched RTL and on release 1.1's RTL
R8      Whole sign-off run of ``edec_eco1`` on EA1 with ``--record``
R8B     Whole sign-off run of ``edec_revb_eco1`` on EB1 with ``--record``
R8C     ``--only lock,design,bench,coverage --record`` on both ECO levels, second bench
        patch
R9      Whole sign-off runs of both ECO levels with ``--record`` and the third bench
        patch (R9 and R9B)
C1      ``scripts/signoff_all.sh --only lock``: the chains of ``make signoff``
V5      ``make views`` of the two ECO layouts
======  ==========================================================================

2 Spare choice and held wires
=============================

In ET1 each spare was the unused XOR2 nearest the midpoint of the AND2 that
forms the next state and the inverter that gives the flag's value. Revision
A took ``spare_64_xor2_0``, 27.8 um from lane 1's register, and routed only
the 12 nets of the edits. In revision B the router also moved one jog of
``lane[2].decoder._12491_`` beside lane 2's new wire, from M4 to M2:

.. code-block:: text

   <       NEW M4 ( 196353 154860 ) ( 196533 * )
   ...
   >       NEW M2 ( 196353 154935 ) ( 196533 * )

That is a 13th rerouted net, past the ECO's own bound of 12. ET2 tried to
keep every other wire in place by making each routed net special for the
routing run, with its shapes copied as fixed special wires. The router then
reported 882,683 violations and fixed none, so the approach was dropped.
Taking the spare nearest the register instead changed only the 12 nets of
the edits in both revisions, with shorter new wires, and is the rule of
``flow/eco_spares.tcl`` (EA1, EB1).

3 ECO layouts
=============

The spares in use, the masks and the paths through the changed nets are in
the Carbondale-EDEC Specification, section 14.3. ``scripts/eco_masks.py``
found components, pins and supply nets equal to the base in both
revisions, 9 nets changed and 3 added, and no change outside the edit
record. The ECO stage takes about a minute, and the final report and GDS
merge another.

The flow's timing of the changed nets (``flow/eco_paths.tcl``, both corners
on the flow's own extraction) gave the worst slack through them below.

========  ===================================  ==========  ==========
Revision  Path                                 Setup (ps)  Hold (ps)
========  ===================================  ==========  ==========
A         lane end pulse to its flag register  786         57.8
A         flag register to ``lane_done`` pin   253.9       40.5
B         lane end pulse to its flag register  703.0       62.4
B         flag register to ``lane_done`` pin   241.5       60.5
========  ===================================  ==========  ==========

The XOR adds one gate to a path with over 700 ps to spare, and the flag's
value net gains a short branch beside the inverter that drives the port's
buffer.

4 Bench
=======

The patched bench (B8) passes all twelve runs on the patched RTL in the
simulator and in Verilator, in 12.2 s of Verilator run time. On release
1.1's RTL every run fails, first with messages such as ``lane_done[0]
changed 1 cycles after its last change, 7 is the least`` and ``receiver of
lane_done[0] counts 0 page ends, 2 expected``. The new checks of the
``core_reset``, ``ring_reset`` and ``malformed`` runs were also seen to fail
on release 1.1 with the bench's error limit lifted in a scratch copy. Run
``malformed`` reaches the shortest interval of 7 core cycles on lanes 0 and
1 and 10 on lane 2 (``FIGURE lane_done_min_interval_cycles 7``). Run
``core_reset`` masks one page end that reaches the receiver during the
reset, and run ``ring_reset`` drops three page ends, at most two of one
lane, while the ring reset is held.

5 Sign-off runs
===============

R8 and R8B are whole runs of the sign-off command with ``--record`` on EA1
and EB1, side by side with six cores each, with the first bench patch. Each
passed 28 checks and failed ``coverage`` alone, where run ``malformed`` of
the bench stalls in the coverage build (no output beat leaves the block
after the first pages), while the same run passes in the bench check, in
gate simulation of both netlists and in the simulator:

.. code-block:: text

   ERROR coverage     1 of 2 items passed
           error run: run test=malformed of edec_tb does not pass: BENCH FAIL at 24515.326 ns,
           core cycle 22066, ring cycle 6129: no progress for 20000 cycles: 12 pages in flight, 17 waiting

R8C ran the bench and coverage again with the second bench patch, which
renewed the bench's recorded figures and failed coverage in the same cycle.
The checks that passed and the ECO's own figures are listed below.

==============================  ===========================  ===========================
Item                            ``edec_eco1`` (R8, EA1)      ``edec_revb_eco1`` (R8B, EB1)
==============================  ===========================  ===========================
Verdict                         FAIL, coverage alone         FAIL, coverage alone
frozen                          pass (3 items)               pass (4 items, pin order)
equiv, rtl                      pass                         pass
Cells added, removed, moved,    0, 0, 0, 0                   0, 0, 0, 0
resized
Nets rerouted                   12                           12
Setup at SS                     +42.8 ps                     +52.2 ps
Hold at FF                      +2.1 ps                      +9.2 ps
Clock skew, clock-pin slew      31.7 ps, 27.4 ps             29.8 ps, 30.1 ps
IR drop, power                  1.72%, 85.0 mW               1.67%, 84.7 mW
Gate simulation                 24 of 24                     24 of 24
Mutants (all, control)          93.3%, 80%                   93.3%, 80%
DRC, LVS                        clean on 135 of 672          clean on 118 of 588
                                windows, clean               windows, clean
==============================  ===========================  ===========================

Every figure but the bench's equals release 1.1's (R7, R7B) within the
record's tolerance. The worst paths of each mode are those of release 1.1,
with the same start and end points and slack (``scripts/worst_paths.py`` on
R7, R7B, R8 and R8B); the only change is the third setup path of mode func
in revision A, from ``s_axis_tvalid`` to ``distributor.s_tready``, at
47.2 ps against 46.2 ps. The paths through the changed nets keep at least
240 ps of setup slack and 40 ps of hold slack in the flow's timing
(section 3).

6 DRC windows
=============

``scripts/drc_windows.py --nets`` splits the wire of the 12 rerouted nets
over the DRC grid. On the final DEFs that runs R9 and R9B read, the nets
run through 30 windows of revision A, of which R9's draw (the default
seed) holds 6, and 22 of revision B, of which R9B's holds 2. An earlier
count on R8's draw gave 31 and 7, and 23 and 3; R8's folders were removed
before the recount, so the difference was not traced. The whole nets count
as new, since the router laid each of them again. A try that kept the
wires of the nets that only gain a load touched 23 windows of revision A,
not fewer masks, and was not taken further.

The drc check takes no list of windows: each run draws a fifth of the die,
weighted by signal wire, and ``--seed`` draws another fifth. Runs of
``signoff run ... --only drc --seed N`` for seeds 2 to 9 on both ECO levels
were stopped once they had written their window clips, before the deck
started, so the windows below were drawn but not checked by those runs:

=========  ===================================  ===================================
Seed       ECO windows drawn, EA1 (of 30)       ECO windows drawn, EB1 (of 22)
=========  ===================================  ===================================
1 (R9)     6, checked                           2, checked
2          4                                    3
3          9                                    5
4          9                                    5
5          5                                    8
6          9                                    6
7          4                                    3
8          6                                    3
9          5                                    6
1 to 9     19                                   17
=========  ===================================  ===================================

Eleven windows of revision A (columns 4 and 6 of rows 20 and 21, columns
21 to 24 of rows 19 to 21, column 11 of rows 17 and 18) and five of
revision B (4,20; 10,15; 21 to 23 of row 16) are in no draw of the nine
seeds. The draw favours windows with more signal wire: ten of revision A's
eleven and all five of revision B's hold less than the median window
(746 and 1,066 um), down to 10 um, while window 6,20 of revision A lies
in the upper fifth. Inside a whole sign-off run the drc check took 73 to
109 minutes on 7 cores (SO8).

Tried again with version 1.6d of the sign-off command, on the replaced
machine: the default draw of SO9 holds the same 6 and 2 windows, and
stopped runs of seeds 4, 6 and 8 on EA1 and 2, 3, 6 and 9 on EB1 (run DW2)
drew the counts of the table above, so the draws are those of the earlier
version. There, a run of ``signoff run ... --only drc --seed N`` took 15
to 28 minutes on 5 to 7 cores, with two or three such runs side by side
(runs DS1 and DS2), which made checking by seeds practical. Run DW2 read the draws of
seeds 10 to 35 on both ECO levels from their window clips, as DW1 did.
Seed 1, the seeds already run (3 on EA1, 5 on EB1) and the fewest further
seeds that reach every window that any of seeds 1 to 35 draws were then
run in full:

==============  ===========================  ========================  =========================
Level           Seeds run with --only drc    Runs                      ECO windows checked
==============  ===========================  ========================  =========================
edec_eco1       1, 3, 8, 11, 12, 18, 19      SO9C, DS1, DS2            24 of 30
edec_revb_eco1  1, 2, 5, 9, 13, 15, 26       SO9D, DS1, DS2            19 of 22
==============  ===========================  ========================  =========================

The drc check passed in every one of these runs. Runs DC1 and DC1B
(``runs/DC1_drc_seeds.rst``) ran the same seeds again, since the folders
of DS1 and DS2 had been removed, and seeds 36 to 44 on both levels; every
run passed. ``drc_eco_windows/`` lists each window that holds the ECO's
wire, its length of that wire and the runs that drew it, as
``scripts/drc_windows.py --nets`` wrote it from the folders of SO9C, SO9D,
DC1 and DC1B (generated; the command is at the head of each file). With
all 16 draws of each level the deck has checked 425 of the 672 windows of
EA1 (93.73% of its signal wire) and 402 of the 588 of EB1 (94.63%).

Six windows of revision A (columns 21 to 24 of row 19, column 24 of rows
20 and 21) and three of revision B (columns 21 to 23 of row 16) are in no
draw of seeds 1 to 44, and stay unchecked by the deck. All lie at the
north-east of the die, where each holds 10 to 108 um of signal wire
against a median window of 746 um (A) and 1,066 um (B), so the draw,
weighted by signal wire, seldom reaches them; in window 23,19 of revision
A the ECO's wire is the only signal wire. They hold 49.3 um of the ECO's
wire in revision A and 29.7 um in revision B. The command takes no list of
windows, so the item stands in ``signoff/pending`` as
``eco_drc_windows``, with the reason starting 'tool:'.

Standing in for it, own check ``eco-check-drc`` (``scripts/eco_drc.tcl``)
runs the detailed router's rule check over the whole die of each ECO
layout's final database, which holds every rerouted net and spare in use,
and fails on any marker. Its rules are the router's reading of the
technology LEF, not the KLayout deck's. Run ED1 (commit 9144ff5): 0 markers
on EA1 and on EB1; its self-test, which moves the first spare in use four
sites east, gives 7 markers on EA1 and 5 on EB1, all on rerouted nets
(``runs/checks.rst``). ``make signoff`` runs it since commit 9144ff5, and
in run SO9 it found 0 markers on both ECO layouts again.

7 The chains of make signoff
============================

Run C1 is ``scripts/signoff_all.sh --only lock`` in the working tree with
the built layouts, which runs the whole driver of ``make signoff`` with
every sign-off run cut to its lock check. It ran the shared part, then the
chains of revision A and revision B side by side: each layout step found
its layout up to date, each sign-off run gave SIGNOFF PARTIAL, and every
own check ran on all four layouts. It took 59 minutes, most of it in the
four idle power checks (26 to 28 minutes each, two at a time beside the
other chain and beside CI). Its summary is in ``signoff_C1/summary.txt``.
The commits moved from 9efd63e to 70da483 while it ran. The bench patch
of 70da483 took effect under the ECO levels' power checks, and it differs
from the earlier one only in three declarations that keep the bench's
random states as members in Verilator's coverage build.

The own checks gave the figures below on the ECO layouts, equal to those
of their bases but the spare cell check, which now requires the three
spares of the edit record in use.

====================  ==============================  ==============================
Own check             EA1                             EB1
====================  ==============================  ==============================
Floorplan and scan    33 of 33 items                  31 of 31 items
Skew                  34.6 ps at FF                   32.3 ps at SS
SLVT share            2.88%                           6.28%
Idle over full load   14.8% (3.336 of 22.525 mW)      14.4% (3.201 of 22.243 mW)
Four states           0 unknown control outputs       0 unknown control outputs
Scan shift            23 chains, 13,643 flip-flops    23 chains, 13,643 flip-flops
Spare cells           6 of 6 items, 3 in use          6 of 6 items, 3 in use
Pins against EA1      -                               pass
====================  ==============================  ==============================

A whole ``make signoff`` of the four levels from a clean checkout has not
been run, so its duration with two chains side by side is not measured.

8 Views
=======

Run V5 (``make views VIEWS_LEVELS="edec_eco1 edec_revb_eco1"``, 11
minutes) wrote the hand-off views of EA1 and EB1. Every view check passed,
the SDC of both modes was read alone again with the same slack, and the
pins of EB1's LEF passed against EA1's. Both LEF files are byte for byte
those of release 1.1 (run V4), as a change in metal that moves no pin
should leave them.

9 Sign-off with the third bench patch
=====================================

R9 and R9B are whole runs of the sign-off command with ``--record`` on EA1
and EB1, side by side with seven cores each, at commit 70da483, whose bench
keeps its random states as members in the coverage build. Both levels
passed, without the release bars:

.. code-block:: text

   SIGNOFF PASS edec_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS edec_revb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage reached 99.7% of lines and 99.1% of branches, and the mutants
93.3% and 80% with the same six survivors as release 1.1 (28, 30, 90, 92,
107, 109), none in the changed logic. Every other figure equals R8's and
R8B's, and the worst paths of each mode are in
``signoff_R9/edec_eco1_worst_paths.rst`` and
``signoff_R9/edec_revb_eco1_worst_paths.rst``, excerpts of the reports in
``signoff_R9/``. The runs took 114 and 108 minutes beside each other and,
for part of the time, beside CI and the views run.
