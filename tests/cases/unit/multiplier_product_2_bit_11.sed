# Bit 11 of the third slice product stuck at 1, the survivor of the 3.0
# mutant draw (number 15): the unit test must fail on it.
s/product_2 <= multiplicand_held \* slice_2;/product_2 <= (multiplicand_held * slice_2) | 63'sh800;/
