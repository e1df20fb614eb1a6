# sat48_short.sed - the 48-bit range test of a stage leaves out bit 56 of a negative sum
s/assign in_range48 = total\[47\] ? &ones_step\[56:47\]/assign in_range48 = total[47] ? \&ones_step[55:47]/
