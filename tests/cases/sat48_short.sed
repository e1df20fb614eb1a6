# ------------------------------------------------------------------------------
# sat48_short.sed - 48-bit range test without bit 56
# ------------------------------------------------------------------------------
# A positive sum within 2^47 of 2^57 then passes as in range.
s/assign in_range48 = total\[47\] ? &ones_step\[56:47\]/assign in_range48 = total[47] ? \&ones_step[55:47]/
