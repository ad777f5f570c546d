include = ["signoff/dsp_cluster.limits.toml", "signoff/dsp_cluster.common.toml"]
design = "designs/dsp_cluster.json"

# The cluster after the ECO stage with the ECO's cluster change list, which holds no change.
[files]
synth = "build/dsp_cluster/synth/dsp_cluster.v"
def = "build/dsp_cluster/eco/6_final.def"
gds = "build/dsp_cluster/eco/6_final.gds"

[frozen]
start = "build/dsp_cluster/backend/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the ECO eco/layout_revision changes only the top, so the cluster keeps every cell, wire and pin"
