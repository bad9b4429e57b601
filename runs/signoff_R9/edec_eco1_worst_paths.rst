=====  =====  ======  ==============================================  ==============================================  =======  ====================================================
Mode   Check  Corner  Start                                           End                                             Slack    Largest stage                                       
=====  =====  ======  ==============================================  ==============================================  =======  ====================================================
func   setup  SS      ...eader[2].reader.word_bits_q[0]$_SDFFE_PP0P_  ...al_reader[2].reader.left_q[10]$_SDFFE_PP0P_  42.8     ...ts_q[0]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_L, 89 ps
func   setup  SS      ...eader[3].reader.word_bits_q[0]$_SDFFE_PP0P_  ...al_reader[3].reader.left_q[14]$_SDFFE_PP0P_  44.7     ...ts_q[0]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_L, 87 ps
func   setup  SS      s_axis_tvalid                                   distributor.s_tready$_DFF_P_                    47.2     distributor._4985_/SN FAx1_ASAP7_75t_R, 115 ps      
func   hold   FF      distributor.stage_data[8]$_DFFE_PP_             lane[0].decoder.table_bank.memory               2.1      clkbuf_1_0__f_core_clk/Y BUFx16f_ASAP7_75t_R, 33 ps 
func   hold   FF      ring_node.event_seq_count[7]$_SDFF_PP0_         ...literal_packer.assembly_q[792]$_SDFFE_PP0P_  6.6      ..._count[7]$_SDFF_PP0_/QN SDFHx1_ASAP7_75t_L, 45 ps
func   hold   FF      distributor.stage_data[77]$_DFFE_PP_            lane[1].decoder.table_bank.memory               7.0      ...e_data[77]$_DFFE_PP_/QN SDFHx1_ASAP7_75t_L, 33 ps
shift  setup  SS      core_rst_n                                      ....literal_packer.flush_stream_q[0]$_DFFE_PP_  159.5    rebuffer8277/Y BUFx3_ASAP7_75t_R, 96 ps             
shift  setup  SS      core_rst_n                                      ...l_reader[0].reader.window_q[2]$_SDFFE_PP0P_  161.0    rebuffer9491/Y BUFx4_ASAP7_75t_R, 102 ps            
shift  setup  SS      core_rst_n                                      ...0].decoder.huffman.remaining_q[8]$_DFFE_PP_  161.8    lane[0].decoder._28169_/Y AND2x2_ASAP7_75t_R, 99 ps 
shift  hold   FF      distributor.stage_data[8]$_DFFE_PP_             lane[0].decoder.table_bank.memory               2.1      clkbuf_1_0__f_core_clk/Y BUFx16f_ASAP7_75t_R, 33 ps 
shift  hold   FF      ring_node.event_seq_count[7]$_SDFF_PP0_         ...literal_packer.assembly_q[792]$_SDFFE_PP0P_  6.6      ..._count[7]$_SDFF_PP0_/QN SDFHx1_ASAP7_75t_L, 45 ps
shift  hold   FF      distributor.stage_data[77]$_DFFE_PP_            lane[1].decoder.table_bank.memory               7.0      ...e_data[77]$_DFFE_PP_/QN SDFHx1_ASAP7_75t_L, 33 ps
=====  =====  ======  ==============================================  ==============================================  =======  ====================================================
