.. ====================================================================
.. integration.rst    Outline, pins, power and views for the chip
.. ====================================================================

=================================
Carbondale-EDEC Integration Notes
=================================

1 Block
=======

Carbondale-EDEC is a flat hard block with top module ``edec``, and the chip
carries 16 instances. The input stream comes from the header parser, which
abuts the west edge, and both output streams go to the sequence executor
at the east edge. The block is delivered in two revisions of one netlist.
Revision A (level ``edec``) fits today's top-level floorplan. Revision B
(level ``edec_revb``) fits the floorplan in which the match-search block to
the north takes a full-width strip from the north edge. The ports and their
behaviour are specified in the Carbondale-EDEC Interface Description, and
the structure, sizes and budgets in the Carbondale-EDEC Specification.

2 Outline and Pins
==================

2.1 Outline
-----------

The sizes of the rectangular outline are derived in the Carbondale-EDEC
Specification, section 9.1. The die is the core with a margin of 2.16 um
on every side. Revision B has the width of revision A and is shorter by the
strip that the neighbour takes. The macro rows are flush with the south and
north core edges. The block routes its signals on M2 to M7. M8 and M9 carry
the chip's power across the block.

2.2 Pin sides
-------------

The pins lie on the sides listed below. Positions are measured from the
south and west edges of the die, and the middle is that of the north edge.

=====  ============================================  ====  =====  =============================
Edge   Ports                                         Pins  Layer  Position
=====  ============================================  ====  =====  =============================
West   s_axis_tdata, s_axis_tvalid, s_axis_tlast,    259   M4     y = 20 to 200 um
       s_axis_tready
East   m_lit_* (292 pins), m_seq_* (135 pins)        427   M4     y = 20 to 200 um
North  core_clk, core_rst_n, ring_clk, ring_rst_n,   6     M5     Within 3 um of the middle
       test_mode, scan_en
North  ring_in_*                                     49    M5     5 to 30 um west of the middle
North  ring_out_*                                    49    M5     5 to 30 um east of the middle
North  lane_done                                     3     M5     Spread over the core width
North  scan_in, scan_out                             2C    M5     In chain order, clear of the
                                                                  middle 70 um
South  none                                          0
=====  ============================================  ====  =====  =============================

The west pins run from ``s_axis_tdata[0]`` at the south end to
``s_axis_tdata[255]`` at the north end, with ``s_axis_tvalid``,
``s_axis_tlast`` and ``s_axis_tready`` between bits 127 and 128. The east
pins run from ``m_lit_tdata[0]`` at the south end, through the other
literal pins and the sequence stream's control pins, to
``m_seq_tdata[127]`` at the north end. Each ``scan_in`` pin lies next to
the ``scan_out`` pin of the same chain. The north edge thus carries
``107 + 2C`` pins, where ``C`` is the scan chain count of section 6, so 151
pins in all.

2.3 Revision B
--------------

The pins of revision B follow the rules below. The project's pin comparison
between the two revisions checks them.

=====  =====================================================================
Edge   Revision B against revision A
=====  =====================================================================
West   Same positions
East   Same positions
North  Same order and x positions, moved down with the edge by the height
       of the strip
South  No pins in either revision
=====  =====================================================================

The west and east pins end at y = 200 um, 3.4 um below the core height of
revision B (Carbondale-EDEC Specification, section 9.1, estimate), so no
west or east pin lies in the strip.

3 Power
=======

The supply pins (``VDD`` and ``VSS``) are the block's straps on M9, which
the chip's grid joins from above. The block's static IR drop is held to its
own share of the chip's budget (Carbondale-EDEC Specification, section 10).
The drop in the chip's grid and bumps above the block is not counted in
that share and adds to it.

Sign-off feeds the block from a model of the chip's bump array, described
in the Carbondale-EDEC Specification, section 10. The block's drop figure
holds for a feed at least as dense as that model.

4 Clocks and Resets
===================

The clock and reset ports are listed below. Their periods and the port
budgets are given in the Carbondale-EDEC Specification, sections 2 and 7.1.

==========  ==========================================================
Port        Use
==========  ==========================================================
core_clk    Decoding, both streams and ``lane_done``
ring_clk    Ring ports, asynchronous to ``core_clk``
core_rst_n  Core reset, also the reset of the parser's and executor's
            stream interfaces
ring_rst_n  Ring reset
==========  ==========================================================

The chip must drive the stream interfaces of the parser and the executor
from the same ``core_rst_n`` as the block, as in AXI4-Stream. A packet cut
by a core reset is then discarded at both ends of each stream. While the
core reset is asserted, ``s_axis_tready``, ``m_lit_tvalid`` and
``m_seq_tvalid`` are low, and the first transfer after release is taken as
the Carbondale-EDEC Interface Description, section 10, states.

A core reset alone leaves the ring node's registers as they are. A ring
reset alone lets decoding go on, but the node ignores ``ring_in_*`` and
holds ``ring_out_valid`` low, so no word passes that node while it is in
reset. With ``test_mode`` high, the reset pins drive the block's resets
directly.

5 Ring
======

The ring node forwards each word from ``ring_in_*`` to ``ring_out_*`` in one
``ring_clk`` cycle, with no back-pressure. A word with a command is
executed by the node that receives it with a hop count of zero. Each other
node passes it with the hop count reduced by one, and a reply passes every
node unchanged.

A word for the ``k``-th node after the sender (``k`` = 1 for the next node)
is therefore sent with hop count ``k - 1``. The 5-bit hop count reaches up
to 32 nodes from one sender. Every node adds one ring cycle, so on a ring of
``n`` nodes a reply returns to the sender ``n`` ring cycles after the
request left it, plus the ring's own wiring stages. For example, on a ring
of 16 nodes a word for the fifth node carries hop count 4, and its reply
is back after 16 ring cycles. The ring's order on the chip is set by the
chip's floorplan.

6 Test
======

The block has ``C`` = 23 scan chains, each with its own ``scan_in`` and
``scan_out`` port, and each holds flip-flops of one clock only
(Carbondale-EDEC Specification, section 12). Mode ``shift``, with
``scan_en`` and ``test_mode`` high, is defined in the Carbondale-EDEC
Specification, section 7.1. The scan flip-flops have only an inverted
output, so each flip-flop inverts the shifted data, and the chip's test
patterns must take this into account. The chains are stitched by location,
and their order is given in the scan-inserted netlist.

7 Hand-off Views
================

Each revision is to be handed over with the views below, and a revision's
views are used for integration once it is signed off (Carbondale-EDEC
Specification, section 13.1). ``make views`` writes those of revision A
into ``build/views`` from the routed database. Revision B has no views yet.

====================  =======  =================================================
View                  Format   File in build/views
====================  =======  =================================================
Layout                GDS      edec.gds
Abstract              LEF      edec.lef, signal pins on M4 and M5, supply pins
                               on M9, obstructions on the layers in use
Timing model, SS      Liberty  edec_slow.lib
Timing model, FF      Liberty  edec_fast.lib
Timing model, TT      Liberty  edec_typical.lib
Netlist               Verilog  edec.v, routed, with scan chains and tree
Parasitics            SPEF     edec.spef, extracted by the flow
Constraints           SDC      edec_func.sdc (mode func), edec_shift.sdc
                               (mode shift), edec_flow.sdc (sourced by both)
====================  =======  =================================================

Each timing model is written in a session that loads only its own corner,
because a session with several corners loaded can give the fast model the
slow corner's clock-to-output delays and so hide hold misses at the top. The models count no driving cell at the input
ports, since the top drives them with its own cells. Path exceptions with
``-through`` or ``-to`` are left out of the models, so a model can be
tighter than the block. The SRAM views are typical only, so the models'
paths through an SRAM are estimates.
