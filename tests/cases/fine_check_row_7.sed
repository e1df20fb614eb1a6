# fine_check_row_7.sed - f's fine word is checked in row 7, as fine22 arrives from the memory
s/^\(      7'd7: begin\)$/\1\n        rom_fine_check = FC_ALWAYS;/
