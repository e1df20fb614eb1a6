# ------------------------------------------------------------------------------
# fine_check_row_7.sed - f's fine check moved to row 7
# ------------------------------------------------------------------------------
# Row 7 meets the load of fine22 from the estimator memory.
s/^\(      7'd7: begin\)$/\1\n        rom_fine_check = FC_ALWAYS;/
