s/^\( *\)- spare_r4c1_low ( spare_r4c1_inv A )/\1- spare_r4c1_low ( spare_r4c1_nand2 Y ) ( spare_r4c1_inv A )/
