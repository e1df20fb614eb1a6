# ------------------------------------------------------------------------------
# fine_saturation_swapped.sed - f's fine word saturations swapped
# ------------------------------------------------------------------------------
/fine_check_open && acc0_above/{n;s/fine <= '1;/fine <= '0;/}
/fine_check_open && acc0_below/{n;s/fine <= '0;/fine <= '1;/}
