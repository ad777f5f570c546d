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
