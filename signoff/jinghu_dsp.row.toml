# The row tile's supply feed, shared by the configurations of the row product, the 1.0 GHz grade and the parity
# derivative. The column derivative's tile has another outline and its own feed (signoff/jinghu_dsp-col.toml).
# SUPPLY FEED
# The top is fed from 16 um bumps every 50 um on M9, as in the place stage's drop analysis, on a grid centred
# on the die (x = 19.18 + 50 i, y = 21.12 + 50 j um). Each bump is one point on the nearest M9 strap of its
# net under it. Without sources the drop is read from the straps' ends at the north and south edges only.
[power]
sources.VDD = [
  ["M9", 19.08, 21.12], ["M9", 73.08, 21.12], ["M9", 116.28, 21.12], ["M9", 170.28, 21.12], ["M9", 224.28, 21.12], ["M9", 267.48, 21.12],
  ["M9", 19.08, 71.12], ["M9", 73.08, 71.12], ["M9", 116.28, 71.12], ["M9", 170.28, 71.12], ["M9", 224.28, 71.12], ["M9", 267.48, 71.12],
  ["M9", 19.08, 121.12], ["M9", 73.08, 121.12], ["M9", 116.28, 121.12], ["M9", 170.28, 121.12], ["M9", 224.28, 121.12], ["M9", 267.48, 121.12],
  ["M9", 19.08, 171.12], ["M9", 73.08, 171.12], ["M9", 116.28, 171.12], ["M9", 170.28, 171.12], ["M9", 224.28, 171.12], ["M9", 267.48, 171.12],
]
sources.VSS = [
  ["M9", 15.88, 21.12], ["M9", 69.88, 21.12], ["M9", 123.88, 21.12], ["M9", 167.08, 21.12], ["M9", 221.08, 21.12], ["M9", 264.28, 21.12],
  ["M9", 15.88, 71.12], ["M9", 69.88, 71.12], ["M9", 123.88, 71.12], ["M9", 167.08, 71.12], ["M9", 221.08, 71.12], ["M9", 264.28, 71.12],
  ["M9", 15.88, 121.12], ["M9", 69.88, 121.12], ["M9", 123.88, 121.12], ["M9", 167.08, 121.12], ["M9", 221.08, 121.12], ["M9", 264.28, 121.12],
  ["M9", 15.88, 171.12], ["M9", 69.88, 171.12], ["M9", 123.88, 171.12], ["M9", 167.08, 171.12], ["M9", 221.08, 171.12], ["M9", 264.28, 171.12],
]
