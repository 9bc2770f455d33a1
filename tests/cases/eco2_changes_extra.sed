$a\
_99999_,removed,INVx2_ASAP7_75t_L,
