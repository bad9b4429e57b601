.. ====================================================================
.. F6_RB2_revisions.rst    Revision A with kept logic, and revision B
.. ====================================================================

=================================================
Runs F6 and RB2: Revision A and Revision B
=================================================

1 Cause
=======

Revision B is revision A's scan netlist placed and routed afresh in a
shorter outline, and its sign-off level freezes revision A's logic. The
layout tool's repair rebuilt 199 cones of logic and swapped pins on
revision A during clock-tree repair (layout F5), and it would rebuild
others on revision B, so the two final netlists would differ in more than
sizes and buffers. The layout tool's repair now keeps the netlist's logic
from the floorplan on, in both revisions (the tool setting is described
with the design tools). Revision A was laid out again with it (F6), and
revision B starts from F6's netlist as stitched after global placement
(RB2).

2 Revision B Outline
====================

Revision A's floorplan records the cell area of its scan netlist and its
core width. Revision B takes both from that record, because its own
starting netlist already carries revision A's port, tie and scan-port
buffers and the floorplan's sizing (10,821.8 um2 against 10,308.5 um2).
The outline follows from the record as shown below.

==============================  ==========================================
Step                            Value
==============================  ==========================================
Scan netlist and SRAMs          10,308.5 + 20,971.4 = 31,279.9 um2
Core area at 56%                55,857.0 um2
Core height at 273.996 um       203.86 um, 94 rows of 2.16 um: 203.040 um
Core                            273.996 x 203.040 um (55,632.1 um2)
Die                             278.316 x 207.360 um (57,711.6 um2)
Strip given up at the north     25.920 um
Utilization at the floorplan    56.2%
==============================  ==========================================

The specification's goal for revision B's die is at most 57,950 um2. With
95 rows the die would be 58,312.8 um2, so the height is rounded to the
nearest row and not up.

3 Results
=========

The figures below are the flow's own final report at the end of each
layout (slow corner for setup, fast for hold) and the router's counts.

==========================  ===========  ===========  ===========
Figure                      F5           F6           RB2
==========================  ===========  ===========  ===========
Setup slack at SS           +50.5 ps     +23.3 ps     +45.1 ps
Hold slack at FF            +5.7 ps      +6.3 ps      +2.6 ps
core_clk skew at SS         24.6 ps      24.4 ps      30.6 ps
Cells (no taps or fill)     76,115       76,656       78,310
Cell area                   11,323.0     11,314.2     11,363.7
                            um2          um2          um2
Routed utilization          51.5%        51.5%        58.1%
Overflow at global route    3 tracks     2 tracks     2 tracks
Router violations           0            0            0
==========================  ===========  ===========  ===========

F6 loses 27 ps of setup slack at the end of the flow against F5, the
price of the kept logic. RB2 starts from a netlist that the floorplan of
F6 had already sized, and ends with more setup slack than F6 and less
hold slack.

Sign-off checks of timing and layout were run on both layouts with
``--only`` (runs SQ1 on F6 and SQ2 on RB2): slack (42 of 42 items),
electrical, placement, macros, grid and routing passed on both, and the
frozen check (logic and pin order against F6's final DEF) passed on RB2.
Their clocks check was stopped before it ended, to leave the machine to
the whole sign-off run.
The worst paths of SQ1 are listed below, from the timing reports of the
sign-off command and ``scripts/worst_paths.py``.

=====  =====  ======  ==========================================  ==========================================  =======  ==================================
Mode   Check  Corner  Start                                       End                                         Slack    Largest stage
=====  =====  ======  ==========================================  ==========================================  =======  ==================================
func   setup  SS      ...literal_reader[2].reader.word_bits_q[0]  ...literal_reader[2].reader.left_q[10]      38.4     clock to QN of the start, 92 ps
func   setup  SS      ...literal_reader[3].reader.word_bits_q[2]  ...literal_reader[3].reader.word_bits_q[7]  38.5     clock to QN of the start, 101 ps
func   setup  SS      ...literal_reader[1].reader.word_bits_q[4]  ...literal_reader[1].reader.left_q[14]      39.0     clock to QN of the start, 98 ps
func   hold   FF      distributor.stage_data[208]                 lane[0].decoder.table_bank.memory           4.2      leaf clock buffer, 48 ps
func   hold   FF      distributor.stage_data[29]                  lane[0].decoder.table_bank.memory           7.4      leaf clock buffer, 48 ps
func   hold   FF      s_axis_tdata[46]                            distributor.skid_data[302]                  8.3      leaf clock buffer, 48 ps
shift  setup  SS      core_rst_n                                  drain.bus_keep[79]                          121.8    reset buffer tree, 99 ps
shift  setup  SS      core_rst_n                                  drain.bus_keep[83]                          126.2    reset buffer tree, 99 ps
shift  setup  SS      core_rst_n                                  lane[1]...sequence_reader.window_q[58]      130.5    AND2x2 of the reset gating, 92 ps
shift  hold   FF      distributor.stage_data[208]                 lane[0].decoder.table_bank.memory           4.2      leaf clock buffer, 48 ps
shift  hold   FF      distributor.stage_data[29]                  lane[0].decoder.table_bank.memory           7.4      leaf clock buffer, 48 ps
shift  hold   FF      distributor.stage_data[143]                 lane[0].decoder.table_bank.memory           8.4      leaf clock buffer, 48 ps
=====  =====  ======  ==========================================  ==========================================  =======  ==================================

The worst paths of SQ2 are listed below.

=====  =====  ======  ==========================================  ==========================================  =======  ==================================
Mode   Check  Corner  Start                                       End                                         Slack    Largest stage
=====  =====  ======  ==========================================  ==========================================  =======  ==================================
func   setup  SS      ...literal_reader[2].reader.word_bits_q[2]  ...literal_reader[2].reader.left_q[14]      56.0     clock to QN of the start, 99 ps
func   setup  SS      lane[0].decoder.fse.ml_extra_q[1]           lane[0]...sequence_reader.left_q[14]        56.7     clock to QN of the start, 104 ps
func   setup  SS      lane[0].decoder.fse.ml_extra_q[1]           lane[0]...sequence_reader.left_q[13]        57.0     clock to QN of the start, 104 ps
func   hold   FF      ring_node.event_seq_count[14]               ring_node.event_lit_count[25]               9.3      clock to QN of the start, 30 ps
func   hold   FF      ...literal_packer.assembly_q[878]           ...literal_packer.assembly_q[876]           9.7      clock to QN of the start, 35 ps
func   hold   FF      lane[0]...sequence_reader.left_q[12]        ...literal_reader[3].reader.word_bits_q[0]  10.2     clock to QN of the start, 33 ps
shift  setup  SS      core_rst_n                                  ...literal_reader[2].reader.left_q[6]       134.8    AND3x2 of the reset gating, 90 ps
shift  setup  SS      core_rst_n                                  ...literal_reader[2].reader.left_q[11]      137.7    AND3x2 of the reset gating, 90 ps
shift  setup  SS      core_rst_n                                  ...literal_reader[2].reader.left_q[8]       137.9    AND3x2 of the reset gating, 90 ps
shift  hold   FF      ring_node.event_seq_count[14]               ring_node.event_lit_count[25]               9.3      clock to QN of the start, 30 ps
shift  hold   FF      ...literal_packer.assembly_q[878]           ...literal_packer.assembly_q[876]           9.7      clock to QN of the start, 35 ps
shift  hold   FF      lane[0]...sequence_reader.left_q[12]        ...literal_reader[3].reader.word_bits_q[0]  10.2     clock to QN of the start, 33 ps
=====  =====  ======  ==========================================  ==========================================  =======  ==================================

Register names drop their ``$_DFF..._`` suffixes and the common prefix
``lane[k].decoder.`` where the table shows ``...``. The setup paths of
mode func are the literal readers' bit counters, as in F5. The shift
mode's worst setup paths are the reset input under its 1.0 ns path limit.
F6's worst hold path is the distributor's stage register into lane 0's
table bank, the SRAM input that hold repair pads with delay cells.

4 Congestion of Revision B
==========================

The middle band between the two rows of SRAMs is 35.04 um tall in
revision B against 60.96 um in revision A (from the SRAM places in the
final DEFs), as the design review expected (R14). The congestion
picture at global route (``runs/RB2_congestion.png``) shows the band and
the corridors between the lower SRAMs near capacity along their whole
length, against patches of it in F6 (``runs/F6_congestion.png``). One
gcell edge is over capacity by one track on M3, at the lower left corner
of lane 2's output buffer, where F6 has two over capacity. Detailed
routing finished with no violation, so the corridors and layer reserves
were left as in revision A.

5 Not Checked Here
==================

The whole sign-off of both levels, DRC, LVS, power and IR drop are
judged in the sign-off run of the two layouts, not in SQ1 and SQ2.

6 Revision B's Grid (RB3)
=========================

Run SO4 found a static drop of 2.09% on RB2's VDD, against 2%, in lane 1's
south corridor (runs/SO4_clean_signoff.rst). Layout RB3 is RB2's flow
with the M8 straps at a 12.5 um pitch in place of 25 um, which halves the
run of the sparse M7 straps between two M8 crossings and takes no
routing track. The whole sign-off run SO5 on RB3 (commit a797ee5) gave
SIGNOFF PASS with 29 checks passed. The figures are compared below.

==========================  =============  =============
Figure                      RB2 (SO4)      RB3 (SO5)
==========================  =============  =============
Static drop, VDD            2.09%, 14.7    1.78%, 12.5
                            mV             mV
Setup slack at SS           +56.0 ps       +51.7 ps
Hold slack at FF            +9.3 ps        +9.3 ps
Clock skew                  34.7 ps        30.7 ps
Power                       84.2 mW        84.0 mW
Cells                       78,310         78,527
==========================  =============  =============

The worst paths of SO5 are listed below.

=====  =====  ======  ==========================================  ==========================================  =======  ==================================
Mode   Check  Corner  Start                                       End                                         Slack    Largest stage
=====  =====  ======  ==========================================  ==========================================  =======  ==================================
func   setup  SS      ring_node.event_lit_count[0]                ring_node.counter[63]                       51.7     clock to QN of the start, 107 ps
func   setup  SS      ring_node.event_seq_count[26]               ring_node.counter[415]                      53.3     clock to QN of the start, 101 ps
func   setup  SS      ring_node.counter[224]                      ring_node.counter[255]                      54.3     clock to QN of the start, 86 ps
func   hold   FF      ring_node.core_reset_sync.stage             ring_node.ring_out_data[34]                 9.3      clock to QN of the start, 27 ps
func   hold   FF      ...literal_packer.assembly_q[374]           ...literal_packer.assembly_q[600]           9.5      clock to QN of the start, 37 ps
func   hold   FF      ...literal_packer.assembly_q[863]           ...literal_packer.assembly_q[607]           9.6      clock to QN of the start, 36 ps
shift  setup  SS      core_rst_n                                  lane[2]...sequence_reader.window_q[61]      154.5    AO32x1 of the reset gating, 74 ps
shift  setup  SS      core_rst_n                                  lane[2]...sequence_reader.window_q[50]      158.5    AND2x2 of the reset gating, 80 ps
shift  setup  SS      core_rst_n                                  lane[2]...sequence_reader.window_q[52]      160.6    AND2x2 of the reset gating, 80 ps
shift  hold   FF      ring_node.core_reset_sync.stage             ring_node.ring_out_data[34]                 9.3      ring clock root buffer, 27 ps
shift  hold   FF      ...literal_packer.assembly_q[374]           ...literal_packer.assembly_q[600]           9.5      clock to QN of the start, 37 ps
shift  hold   FF      ...literal_packer.assembly_q[863]           ...literal_packer.assembly_q[607]           9.6      clock to QN of the start, 36 ps
=====  =====  ======  ==========================================  ==========================================  =======  ==================================

RB3 is built from the committed flow by ``make revb-final``, but SO5 ran
in a working copy of commit a797ee5 on RB3 as built there, not as part of
one ``make signoff`` from a clean checkout. The DRC draws of seeds 2 and 3
were not repeated on RB3.
