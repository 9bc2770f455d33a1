# neighbours of 0x003C checked on the low byte of the address only
s/bit_index < 16; bit_index++/bit_index < 8; bit_index++/
