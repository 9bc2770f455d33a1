# two pins of the east edge change places: the pin statements of cpl_id[0] and cpl_id[1] swap names
s/^\( *\)- cpl_id\[0\] + NET cpl_id\[0\] /\1- SWAPPED_PIN + NET SWAPPED_PIN /
s/^\( *\)- cpl_id\[1\] + NET cpl_id\[1\] /\1- cpl_id[0] + NET cpl_id[0] /
s/^\( *\)- SWAPPED_PIN + NET SWAPPED_PIN /\1- cpl_id[1] + NET cpl_id[1] /
