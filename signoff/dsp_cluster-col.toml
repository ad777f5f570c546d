include = ["signoff/dsp_cluster-col.limits.toml", "signoff/dsp_cluster.900mhz.toml", "signoff/dsp_cluster.common.toml"]
design = "designs/dsp_cluster.json"

# The column derivative: the frozen RTL at 900 MHz, with the row product's modes and partition budget, laid
# out again in the column cluster's outline, 53.568 x 118.800 um (flow/dsp_cluster/col.tcl).
[files]
synth = "build/col/dsp_cluster/synth/dsp_cluster.v"
def = "build/col/dsp_cluster/backend/6_final.def"
gds = "build/col/dsp_cluster/backend/6_final.gds"
