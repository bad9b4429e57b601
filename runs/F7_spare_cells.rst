.. ====================================================================
.. F7_spare_cells.rst    Spare cell islands in both revisions
.. ====================================================================

==============================================
Layouts F7 and RB4: Spare Cells in the Base
==============================================

1 Change
========

Release 1.0 (layouts F6 and RB3) had no spare cells, so any functional
change of the block after tapeout of the base layers would need a new
base. Layouts F7 and RB4 add 96 islands of 13 spare cells to both
revisions (Carbondale-EDEC Specification, section 9.4). The RTL, the
floorplan, the pins and the flow up to global placement are those of
release 1.0. The spare cell stage (``flow/spare_cells.tcl``) runs between
global and detailed placement. In revision A it creates the islands, and
in revision B, which starts from revision A's scan netlist, it places the
same instances on a grid of its own.

Every layout below was built with 8 threads. Layouts SP1 to SP3 and SPB1
to SPB2 were built in folders of their own and are not kept in the
repository.

2 Runs and findings
===================

2.1 SP1: first islands, flip-flops unclocked
--------------------------------------------

The first grid, with the columns at a free offset, left the lane corridors
of the south band without islands, and a column whose island crossed an
interior tap was dropped, because the island's width of 3.5 um was not a
whole number of sites. With the column offset set so that a column runs
down the middle of each corridor, and the width rounded up to 65 sites
(3.51 um), 96 islands were placed and every placed cell of the final
layout was within 21.8 um of one.

The spare check, run on SP1's DEF, found all 96 spare flip-flops with
their CLK pin on no net. The stage skipped every pin that was not of type
SIGNAL before it looked for the clock pin, and the LEF gives CLK the type
CLOCK. The clock pin is now connected first, and the stage stops if a
spare flip-flop is not on ``core_clk``.

SP1's final report gave a hold slack of -2.0 ps at FF on a table bank's
write data, against +6.3 ps for F6:

.. code-block:: text

   Startpoint: distributor.stage_data[8]$_DFFE_PP_
   Endpoint: lane[0].decoder.table_bank.memory
   ...
      278.7   data arrival time
      280.7   data required time
       -2.0   slack (VIOLATED)

The path is one of the SRAM inputs, which hold repair pads to 10 ps at the
clock tree stage and which lose up to 12 ps from the global-route estimate
to the extracted layout. F6's worst hold paths end on the same pins.

2.2 SP2: hold margin of 20 ps
-----------------------------

SP2 is SP1 with HOLD_SLACK_MARGIN at 20 ps. Hold at FF in the final report
rose to +8.1 ps, but the hold buffers went from 3,114 to 12,002 and the
cells from 77,730 to 86,169, so the setting was not kept.

2.3 SP3: clocked spare flip-flops
---------------------------------

SP3 is SP1 with the spare flip-flops clocked. Its final report gave +30.4
ps of setup and +5.2 ps of hold at FF, and sign-off's timing group on
SP3 passed every slack item at every corner and mode. The hold miss of
SP1 did not come back, since the tree and the hold padding changed with
the 96 new sinks. The clock insertion delay at SS rose by about 10 ps and
the skew of the flow's report by 10 ps (section 3).

The same sign-off run failed ``parasitics`` on all 192 tie nets of the
islands, and a run of the logic group stopped in ``equiv``, ``rtl``,
``structure`` and ``crossings``:

.. code-block:: text

   fail SS: 192 of 80385 loaded nets have no or partial parasitics
     (unrouted or open?): spare_00_tielo_0, spare_00_tielo_1, ...
   [WARNING STA-1652] .../SS.spef line 540482, pin spare_00_tielo_0:6 not found.
   ERROR: Cannot add cell `\spare_00_tielo_0' because a signal with the
     same name was already created

Each tie net had the name of its tie cell, so a node of the net read as a
pin of the cell in SPEF, and the netlist reader refused a cell and a wire
of one name. The tie nets are now named ``spare_NN_tie_INDEX``.

2.4 Revision B
--------------

SPB1 (from SP1's netlist) and SPB2 (from SP3's) placed the 96 islands of
revision A's netlist on revision B's grid, with rows 17.28 um apart from an
offset of 15.12 um. These were found by counting the islands that fit on
revision B's floorplan for row pitches of 14.04 to 21.6 um and offsets in
steps of 1.08 um. Rows 17.28 um apart hold exactly 96 islands for offsets
of 14.04 to 16.2 um, and the offset in the middle was taken. The floorplan
marks the netlist's spare cells and tie nets as not to be touched, and
revision B skips tie repair, since revision A's floorplan has already
given each of the logic's tie inputs its own tie cell. SPB2's final report
gave +42.4 ps of setup and +10.2 ps of hold at FF. SPB1's farthest placed
cell was 23.1 um from an island (two cells beyond 22 um), so the bound of
the spare check is 24 um for both revisions. In RB4 it is 21.0 um.

3 Figures against release 1.0
=============================

The flow's final reports of the layouts are listed below. Sign-off's
figures of F7 and RB4 are in the record of the release run.

========================================  ============  ============  ============  ============
Final report                              F6            F7            RB3           RB4
========================================  ============  ============  ============  ============
Setup slack at SS (ps)                    23.3          30.4          45.6          42.4
Hold slack at FF (ps)                     6.3           5.2           9.3           10.2
core_clk arrival at SS (ps)               367 to 392    368 to 402    365 to 395    367 to 400
core_clk skew at SS / FF (ps)             24.4 / 17.6   34.2 / 26.3   29.6 / 25.1   32.3 / 19.8
Cells without taps or fill                76,656        78,206        78,527        80,041
Cell area (um2)                           11,314.2      11,495.4      11,367.2      11,528.0
Utilization                               51.5%         51.8%         58.1%         58.4%
========================================  ============  ============  ============  ============

The own checks of F7 gave a ``core_clk`` skew of 34.6 ps at FF over 13,677
flip-flops, the spare ones included, and an SLVT share of 2.88%.

4 Sign-off runs R7 and R7B
==========================

The figures in ``runs/signoff.csv`` were renewed for the new layouts by
``signoff run signoff/NAME.toml --only logic,layout,timing,decks,project,gatesim
--record`` on F7 (run R7) and RB4 (run R7B). The function group (bench,
coverage, mutants) was left out, since the RTL and bench are release 1.0's
and their recorded figures stand. Every check that ran passed, except
``goals``, whose throughput goal needs the bench figure that the function
group measures. Revision B's frozen check (logic and pin order against
F7's DEF) passed with the spare cells in both revisions, and no sign-off
check needed an entry for the spare cells: the structure check reads an
open output as no net, and the equivalence and RTL checks passed with the
spare flip-flops, which drive nothing.

====================================  ==========  ==========  ==========  ==========
Sign-off figure                       F6 (SO6)    F7 (R7)     RB3 (SO6)   RB4 (R7B)
====================================  ==========  ==========  ==========  ==========
Setup slack (ps)                      +38.4       +42.8       +51.7       +52.2
Hold slack at FF (ps)                 +4.2        +2.1        +9.3        +9.2
Power on the workload (mW)            84.4        85.0        84.0        84.7
Cell area (um2)                       11,314.2    11,495.4    11,367.2    11,528.0
Signal wire (um)                      795,894     797,383     817,765     824,927
====================================  ==========  ==========  ==========  ==========

Hold at FF in revision A is 2.1 ps, against 4.2 ps in release 1.0, on the
SRAM write data paths of section 2.1. It is met, with little to spare.

The own checks of both layouts passed, as listed below.

==========================  ====================  ====================
Own check                   Revision A (F7)       Revision B (RB4)
==========================  ====================  ====================
Clock skew                  34.6 ps at FF         32.3 ps at SS
SLVT share                  2.88%                 6.28%
Idle over full load         14.8%                 14.4%
Four states after reset     0 unknown outputs     0 unknown outputs
Scan shift                  23 chains pass        23 chains pass
Floorplan and scan check    33 items pass         31 items pass
Spare cells                 pass, 21.8 um         pass, 21.0 um
Pins against revision A     -                     pass
==========================  ====================  ====================

The idle ratio rose by 2.0 points in revision A and 1.7 in revision B,
against 12.8% and 12.7% in release 1.0. The spare flip-flops add 96 sinks
to the ungated part of the ``core_clk`` tree, which now reaches every
island: idle clock power went from 0.92 mW in F6 to 1.23 mW in F7, and
idle standard-cell power from 2.81 to 3.34 mW. The SLVT share of revision B rose from
4.15% to 6.28%, all of it repair, and stays far below the limit of 32%.
