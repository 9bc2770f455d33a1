0,/ DECAPx4_ASAP7_75t_L /{// d}
