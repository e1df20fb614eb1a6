# third_value_wrong.sed - MA_THIRD selects 5592404 for floor(2^24 / 3)
s/THIRD_VALUE = 24'd5592405;/THIRD_VALUE = 24'd5592404;/
