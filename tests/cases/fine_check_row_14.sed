# fine_check_row_14.sed - f's fine word is checked in row 14, as row 13's sum is written to it
s/^\(      7'd14: begin\)$/\1\n        rom_fine_check = FC_ALWAYS;/
