include = ["signoff/jinghu_dsp-col.limits.toml", "signoff/jinghu_dsp.900mhz.toml", "signoff/jinghu_dsp.common.toml"]
design = "designs/jinghu_dsp.json"
patience = 3

# The column derivative: the frozen RTL at 900 MHz, with the row product's modes, laid out again in the
# portrait tile of 190.08 x 285.12 um for tiles stacked north to south (flow/jinghu_dsp/col.tcl), with the
# derivative's cluster.
[vars]
cluster_views = "build/col/dsp_cluster/views"
cluster_layout = "build/col/dsp_cluster/backend"
cluster_report = "build/col/signoff_dsp_cluster/report.json"

[files]
synth = "build/col/jinghu_dsp/synth/jinghu_dsp.v"
def = "build/col/jinghu_dsp/backend/6_final.def"
gds = "build/col/jinghu_dsp/backend/6_final.gds"

# SUPPLY FEED
# The tile is fed from 16 um bumps every 50 um on M9, on a grid of 4 x 6 sites centred on the die
# (x = 20.04 + 50 i, y = 17.56 + 50 j um), as the row tile's grid is centred on its die. Each bump is one point on
# the nearest M9 strap of its net under it (VDD straps at x = 8.28 + 10.8 k, VSS at 5.08 + 10.8 k). The tile's
# height is not a multiple of 50 um, so each tile of a column sees its own bump offset (doc/integration.rst).
[power]
sources.VDD = [
  ["M9", 19.08, 17.56], ["M9", 73.08, 17.56], ["M9", 116.28, 17.56], ["M9", 170.28, 17.56],
  ["M9", 19.08, 67.56], ["M9", 73.08, 67.56], ["M9", 116.28, 67.56], ["M9", 170.28, 67.56],
  ["M9", 19.08, 117.56], ["M9", 73.08, 117.56], ["M9", 116.28, 117.56], ["M9", 170.28, 117.56],
  ["M9", 19.08, 167.56], ["M9", 73.08, 167.56], ["M9", 116.28, 167.56], ["M9", 170.28, 167.56],
  ["M9", 19.08, 217.56], ["M9", 73.08, 217.56], ["M9", 116.28, 217.56], ["M9", 170.28, 217.56],
  ["M9", 19.08, 267.56], ["M9", 73.08, 267.56], ["M9", 116.28, 267.56], ["M9", 170.28, 267.56],
]
sources.VSS = [
  ["M9", 15.88, 17.56], ["M9", 69.88, 17.56], ["M9", 123.88, 17.56], ["M9", 167.08, 17.56],
  ["M9", 15.88, 67.56], ["M9", 69.88, 67.56], ["M9", 123.88, 67.56], ["M9", 167.08, 67.56],
  ["M9", 15.88, 117.56], ["M9", 69.88, 117.56], ["M9", 123.88, 117.56], ["M9", 167.08, 117.56],
  ["M9", 15.88, 167.56], ["M9", 69.88, 167.56], ["M9", 123.88, 167.56], ["M9", 167.08, 167.56],
  ["M9", 15.88, 217.56], ["M9", 69.88, 217.56], ["M9", 123.88, 217.56], ["M9", 167.08, 217.56],
  ["M9", 15.88, 267.56], ["M9", 69.88, 267.56], ["M9", 123.88, 267.56], ["M9", 167.08, 267.56],
]
