0,/^\( *\)INVx2_ASAP7_75t_L /s//\1INVx1_ASAP7_75t_L /
0,/^\( *\)BUFx3_ASAP7_75t_L /s//\1HB1xp67_ASAP7_75t_L /
