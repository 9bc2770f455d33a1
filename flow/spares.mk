# About 1% of the placed cells in 33 islands of eleven gates and a tie cell, inserted after the first global
# placement. The grid has ten columns at 23.7 um, half the pitch of the macro pairs, on the channels' centres, so
# that every other column runs down a channel, and five rows over the core. Points under a macro or its 1 um halo
# get no island. The masters are the drive strengths that the don't-use list leaves, in the north strip's LVT
# flavour, with the hold round's buffer and an inverter of its size.
export SPARE_MIX = inv INVx3_ASAP7_75t_L buf BUFx3_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
  and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L \
  aoi22 AOI22x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_PITCH_X = 23.7
export SPARE_X0 = 25.772
export SPARE_ROWS = 5
export SPARE_HALO = 1
