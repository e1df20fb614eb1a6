# ------------------------------------------------------------------------------
# fine_check_row_14.sed - f's fine check moved to row 14
# ------------------------------------------------------------------------------
# Row 14 meets the write of row 13's sum to f's fine word.
s/^\(      7'd14: begin\)$/\1\n        rom_fine_check = FC_ALWAYS;/
