include = ["signoff/jinghu_dsp-par.limits.toml", "signoff/jinghu_dsp.par.900mhz.toml", "signoff/jinghu_dsp.par.common.toml",
  "signoff/jinghu_dsp.row.toml"]
design = "build/par/designs/jinghu_dsp.json"
patience = 3

# The parity derivative: the row product's RTL with the derivative's patch (build/par/src, flow/variant.mk), at
# 900 MHz with the row product's modes on the derivative's constraints and SRAMs, laid out again in the row
# tile's outline with the row tile's pins, pin order and supply feed (flow/jinghu_dsp/par.tcl), with the
# derivative's own cluster.
[vars]
cluster_views = "build/par/dsp_cluster/views"
cluster_layout = "build/par/dsp_cluster/backend"
cluster_report = "build/par/signoff_dsp_cluster/report.json"

[files]
synth = "build/par/jinghu_dsp/synth/jinghu_dsp.v"
def = "build/par/jinghu_dsp/backend/6_final.def"
gds = "build/par/jinghu_dsp/backend/6_final.gds"

# PINS AND OUTLINE
# The derivative stands in any slot of a row of the row product's tiles, so its pins, their order along each
# edge and its die and core are held to those of the row product's final tile. The start DEF instantiates the
# row product's SRAM, fakeram7_256x32, which the derivative does not use, so that macro is named here for the
# start to be read; without it the frozen check stops on an unknown library cell before it compares anything.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[frozen]
start = "build/jinghu_dsp/backend/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the parity derivative is laid out again from its own RTL in the row tile's outline, with the row tile's pins and pin order, so that an SoC can put it in any slot of a row of the row product's tiles; only the tile's pins, their order and its die and core are held, since every cell, net and the clusters' outline differ"
