.. ====================================================================
.. SO7_release.rst    Release run of both levels with spare cells
.. ====================================================================

==============================================
Run SO7: Release 1.1 from a Clean Checkout
==============================================

1 Run
=====

Run SO7 is ``make signoff SIGNOFF_ARGS="-j 8 --release"`` in a fresh clone
of commit b119ec5, with an empty build folder, on 15 cores. It synthesized
the RTL, laid out revision A to GDS with its spare cells, laid out revision
B from revision A's scan netlist, ran the whole sign-off command with the
release bars on levels ``edec`` and ``edec_revb``, and ran every own check
of both. It took 172 minutes. The final DEFs are byte for byte those
of layouts F7 and RB4 built earlier in the working tree, so the layouts of
the release are F7 and RB4.

The figures in ``runs/signoff.csv`` that the release bars compare were
written by runs R7 and R7B on F7 and RB4 (``runs/F7_spare_cells.rst``).
The summary that ``make signoff`` printed is in ``signoff_SO7/summary.txt``
and short excerpts of both reports are in ``signoff_SO7/``.

2 Results
=========

The verdicts are listed below.

==========  ===============================================================
Level       Verdict
==========  ===============================================================
edec        SIGNOFF PASS: 29 checks passed, 5 not applicable (3,677 s)
edec_revb   SIGNOFF PASS: 30 checks passed, 4 not applicable (4,022 s)
==========  ===============================================================

The ``record`` check passed on both levels, and every figure of the two
reports equals the one that R7 and R7B recorded. Both levels passed with
nothing in ``signoff/pending`` under a sign-off key. No sign-off check
needed an entry for the spare cells.

Every own check of both revisions passed, except the mixed-page throughput
(716.3 symbols per 1,000 cycles and lane, against 800), which stands in
``signoff/pending`` and was reported as OPEN. The block is therefore not
signed off on that item. The own checks gave the figures below, beside
those of release 1.0 (run SO6).

==========================  ====================  ====================  ====================
Own check                   Revision A (F7)       Revision B (RB4)      Release 1.0 (A / B)
==========================  ====================  ====================  ====================
Clock skew                  34.6 ps at FF         32.3 ps at SS         24.4 / 31.4 ps
SLVT share                  2.88%                 6.28%                 2.16% / 4.15%
Idle over full load         14.8%                 14.4%                 12.8% / 12.7%
Four states after reset     0 unknown outputs     0 unknown outputs     0 / 0 unknown
Scan shift                  23 chains pass        23 chains pass        23 / 23 chains
Floorplan and scan check    pass                  pass                  pass / pass
Spare cells                 pass, 21.8 um         pass, 21.0 um         none
Pins against revision A     -                     pass                  pass
Mixed-page throughput       716.3 (OPEN)          same RTL              716.3
==========================  ====================  ====================  ====================

3 Worst Paths
=============

The three worst setup paths at SS and hold paths at FF of each mode of
revision A are listed below, as ``scripts/worst_paths.py`` read them from
the sign-off reports (slack in ps).

=====  =====  ======  ==============================================  ==============================================  =======  ====================================================
Mode   Check  Corner  Start                                           End                                             Slack    Largest stage                                       
=====  =====  ======  ==============================================  ==============================================  =======  ====================================================
func   setup  SS      ...eader[2].reader.word_bits_q[0]$_SDFFE_PP0P_  ...al_reader[2].reader.left_q[10]$_SDFFE_PP0P_  42.8     ...ts_q[0]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_L, 89 ps
func   setup  SS      ...eader[3].reader.word_bits_q[0]$_SDFFE_PP0P_  ...al_reader[3].reader.left_q[14]$_SDFFE_PP0P_  44.7     ...ts_q[0]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_L, 87 ps
func   setup  SS      s_axis_tvalid                                   distributor.s_tready$_DFF_P_                    46.2     distributor._4985_/SN FAx1_ASAP7_75t_R, 115 ps      
func   hold   FF      distributor.stage_data[8]$_DFFE_PP_             lane[0].decoder.table_bank.memory               2.1      clkbuf_1_0__f_core_clk/Y BUFx16f_ASAP7_75t_R, 33 ps 
func   hold   FF      ring_node.event_seq_count[7]$_SDFF_PP0_         ...literal_packer.assembly_q[792]$_SDFFE_PP0P_  6.6      ..._count[7]$_SDFF_PP0_/QN SDFHx1_ASAP7_75t_L, 45 ps
func   hold   FF      distributor.stage_data[77]$_DFFE_PP_            lane[1].decoder.table_bank.memory               7.0      ...e_data[77]$_DFFE_PP_/QN SDFHx1_ASAP7_75t_L, 33 ps
shift  setup  SS      core_rst_n                                      ....literal_packer.flush_stream_q[0]$_DFFE_PP_  159.5    rebuffer8277/Y BUFx3_ASAP7_75t_R, 96 ps             
shift  setup  SS      core_rst_n                                      ...l_reader[0].reader.window_q[2]$_SDFFE_PP0P_  160.9    rebuffer9491/Y BUFx4_ASAP7_75t_R, 102 ps            
shift  setup  SS      core_rst_n                                      ...0].decoder.huffman.remaining_q[8]$_DFFE_PP_  161.8    lane[0].decoder._28169_/Y AND2x2_ASAP7_75t_R, 99 ps 
shift  hold   FF      distributor.stage_data[8]$_DFFE_PP_             lane[0].decoder.table_bank.memory               2.1      clkbuf_1_0__f_core_clk/Y BUFx16f_ASAP7_75t_R, 33 ps 
shift  hold   FF      ring_node.event_seq_count[7]$_SDFF_PP0_         ...literal_packer.assembly_q[792]$_SDFFE_PP0P_  6.6      ..._count[7]$_SDFF_PP0_/QN SDFHx1_ASAP7_75t_L, 45 ps
shift  hold   FF      distributor.stage_data[77]$_DFFE_PP_            lane[1].decoder.table_bank.memory               7.0      ...e_data[77]$_DFFE_PP_/QN SDFHx1_ASAP7_75t_L, 33 ps
=====  =====  ======  ==============================================  ==============================================  =======  ====================================================

The same for revision B:

=====  =====  ======  ==============================================  ==============================================  =======  ====================================================
Mode   Check  Corner  Start                                           End                                             Slack    Largest stage                                       
=====  =====  ======  ==============================================  ==============================================  =======  ====================================================
func   setup  SS      lane[0].decoder.drain_lit_final_q[0]$_DFFE_PP_  lane[0].decoder.control.fits_q$_DFF_P_          52.2     ...inal_q[0]$_DFFE_PP_/QN SDFHx1_ASAP7_75t_R, 115 ps
func   setup  SS      ...eader[2].reader.word_bits_q[2]$_SDFFE_PP0P_  ...al_reader[2].reader.left_q[14]$_SDFFE_PP0P_  60.2     ...ts_q[2]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_L, 98 ps
func   setup  SS      ...der.sequence_reader.valid_q[4]$_SDFFE_PP0P_  ...der.sequence_reader.left_q[10]$_SDFFE_PP0P_  62.3     ...id_q[4]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_L, 81 ps
func   hold   FF      ...1].decoder.fse.ml_extra_mask_q[1]$_DFFE_PP_  ...coder.fse.update_length_base_q[8]$_DFFE_PP_  9.2      ..._mask_q[1]$_DFFE_PP_/QN SDFHx1_ASAP7_75t_R, 36 ps
func   hold   FF      ...literal_packer.assembly_q[600]$_SDFFE_PP0P_  ...er.sequence_packer.records_q[108]$_DFFE_PP_  10.0     ..._q[600]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_R, 36 ps
func   hold   FF      ring_node.counter[97]$_SDFF_PP0_                ring_node.counter[51]$_SDFF_PP0_                10.1     clkbuf_1_0_0_core_clk/Y BUFx4_ASAP7_75t_R, 35 ps    
shift  setup  SS      core_rst_n                                      ...eader[1].reader.word_bits_q[2]$_SDFFE_PP0P_  123.3    lane[0].decoder._22600_/Y AND3x1_ASAP7_75t_R, 110 ps
shift  setup  SS      core_rst_n                                      ...l_reader[0].reader.window_q[3]$_SDFFE_PP0P_  157.8    rebuffer8148/Y BUFx5_ASAP7_75t_R, 98 ps             
shift  setup  SS      core_rst_n                                      ...ral_reader[1].reader.word_q[0]$_SDFFE_PP0P_  158.7    lane[0].decoder._22600_/Y AND3x1_ASAP7_75t_R, 110 ps
shift  hold   FF      ...1].decoder.fse.ml_extra_mask_q[1]$_DFFE_PP_  ...coder.fse.update_length_base_q[8]$_DFFE_PP_  9.2      ..._mask_q[1]$_DFFE_PP_/QN SDFHx1_ASAP7_75t_R, 36 ps
shift  hold   FF      ...literal_packer.assembly_q[600]$_SDFFE_PP0P_  ...er.sequence_packer.records_q[108]$_DFFE_PP_  10.0     ..._q[600]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_R, 36 ps
shift  hold   FF      ring_node.counter[97]$_SDFF_PP0_                ring_node.counter[51]$_SDFF_PP0_                10.1     clkbuf_1_0_0_core_clk/Y BUFx4_ASAP7_75t_R, 35 ps    
=====  =====  ======  ==============================================  ==============================================  =======  ====================================================

Revision A's hold at FF is set in both modes by the write data of lane
0's table bank, whose path was also revision A's worst in release 1.0, at
+4.2 ps. Revision B's worst hold paths are between flip-flops.

4 DRC Windows and Wire
======================

The DRC check drew 135 of revision A's 672 windows and 118 of revision
B's 588, and found nothing. It was run again alone on F7 and RB4 with seeds
2 and 3 (run D5, ``signoff run signoff/NAME.toml --only drc --seed N``),
and every draw was clean. ``scripts/drc_windows.py --def`` counted the
windows of all three draws of each revision and the share of the routed
signal wire (the DEF's NETS, clock nets included, vias counted as zero
length) that lies in them.

.. code-block:: text

   edec, SO7 (seed 1):  135 of 672 windows; signal wire 331082.1 of 797383.1 um in them (41.52 %)
   edec, D5 (seed 2):   135 of 672 windows, 79 not drawn before; 318762.9 um (39.98 %)
   edec, D5 (seed 3):   135 of 672 windows, 48 not drawn before; 307651.4 um (38.58 %)
   WINDOWS PASS: 262 of 672 windows drawn over 3 runs; signal wire 579968.3 of 797383.1 um in them (72.73 %)
   edec_revb, SO7 (seed 1):  118 of 588 windows; signal wire 308317.3 of 824927.5 um in them (37.38 %)
   edec_revb, D5 (seed 2):   118 of 588 windows, 69 not drawn before; 303072.0 um (36.74 %)
   edec_revb, D5 (seed 3):   118 of 588 windows, 53 not drawn before; 288256.8 um (34.94 %)
   WINDOWS PASS: 240 of 588 windows drawn over 3 runs; signal wire 560706.8 of 824927.5 um in them (67.97 %)

The windows drawn hold 72.7% of revision A's signal wire in 39.0% of its
windows, and 68.0% of revision B's in 40.8%. The rest of each die was not
checked by the deck on these layouts. Release 1.0's further seeds (D2 to
D4) ran on F6 and RB3, whose layouts differ from F7 and RB4 wherever the
spare cells moved a cell, so they are not counted here.

5 Views
=======

``make views`` of layouts F7 and RB4 (run V4, in the working tree) wrote
both revisions' views and passed their checks, once the check of the
written SDC in OpenSTA held mode shift to a lower bound (commit a206cac,
``runs/checks.rst``). The DEF, netlist, SPEF and GDS that the views copy
are those of this run's layouts, byte for byte for the DEF and netlist of
revision A, so V4 describes the released views.
