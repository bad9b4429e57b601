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
