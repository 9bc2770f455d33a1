0,/\( TAPCELL_ASAP7_75t_L .* ) \)N ;/s//\1FN ;/
0,/ AO221x1_ASAP7_75t_L /s// AO221x1_ASAP7_75t_SL /
0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /
0,/^\( *- \)\(\S* DECAPx1_ASAP7_75t_L .*\)$/s//&\n\1extra_\2/
