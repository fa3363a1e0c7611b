# One entry of the sine table one LSB high.
s/^\(    10'd77: return 17'sd\)14912;$/\114913;/
