0,/\( FILLER_ASAP7_75t_L .* PLACED ( \)[0-9]* /s//\1999 /
