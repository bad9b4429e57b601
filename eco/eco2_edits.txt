# ----------------------------------------------------------------------------
# eco2_edits.txt    Spare cell edits of ECO 2, held reads and short pages
# ----------------------------------------------------------------------------

# A source is the net on an existing pin (instance/pin, as the netlist names
# it, taken before any edit) or the output of a gate above (gate:name).

# Four-stream pages of fewer than 6 literals break a descriptor rule. The
# gates take the literal count from the first write-bus stage (flip-flop
# outputs are inverted) and clear one input of the rule check's AND term.
# edit    name                  kind    pin=source ...
gate      low_bits_6_up         oai21   A1=distributor.stage_data[18]$_DFFE_PP_/QN A2=distributor.stage_data[17]$_DFFE_PP_/QN B=distributor.stage_data[19]$_DFFE_PP_/QN
gate      bits_5_4_set          nand2   A=distributor.stage_data[20]$_DFFE_PP_/QN B=distributor.stage_data[21]$_DFFE_PP_/QN
gate      bits_7_6_set          nand2   A=distributor.stage_data[22]$_DFFE_PP_/QN B=distributor.stage_data[23]$_DFFE_PP_/QN
gate      bits_12_8_set         nand2   A=distributor.stage_data[28]$_DFFE_PP_/QN B=distributor._4574_/Y
gate      not_four_streams      nand2   A=distributor._3474_/Y B=distributor._3475_/Y
gate      bits_5_0_below_6      nor2    A=gate:low_bits_6_up B=gate:bits_5_4_set
gate      bits_12_6_clear       nor2    A=gate:bits_7_6_set B=gate:bits_12_8_set
gate      count_6_up            nand2   A=gate:bits_5_0_below_6 B=gate:bits_12_6_clear
gate      rules_met             ao22    A1=distributor._5641_/A3 A2=gate:count_6_up B1=distributor._5641_/A3 B2=gate:not_four_streams
connect   distributor._5641_/A3                 gate:rules_met

# A held read stays not ready while the request is up: the copy-pending term
# takes the request in place of the synchronised acknowledge.
connect   ring_node._4531_/A3                   ring_node._4531_/A2
