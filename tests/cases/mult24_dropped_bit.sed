# mult24_dropped_bit.sed - bit 10 of Booth row 5 never reaches the tree
s/^\(    tree_in\[12\] = SIGN_OFFSET | {24'd0, negate};\)$/\1\n    tree_in[5][20] = 1'b0;/
