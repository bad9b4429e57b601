# ----------------------------------------------------------------------------
# eco1_edits.txt    Spare cell edits of ECO 1, lane done flags that toggle
# ----------------------------------------------------------------------------

# change  register                   next-state input from   spare kind
#                                    (instance name prefix)
toggle    lane_done[0]$_SDFF_PP0_    lane[0].                xor2
toggle    lane_done[1]$_SDFF_PP0_    lane[1].                xor2
toggle    lane_done[2]$_SDFF_PP0_    lane[2].                xor2
