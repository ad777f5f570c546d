# Outside make signoff: the configuration of a metal-only ECO of the row product, which runs with flow/eco.mk at
# commit 34482b4. Every product is now laid out from its RTL.
include = ["signoff/dsp_cluster.limits.toml", "signoff/dsp_cluster.900mhz.toml", "signoff/dsp_cluster.common.toml"]
design = "designs/dsp_cluster.json"

# The cluster after the ECO stage with the ECO's cluster change list, which holds no change.
[files]
synth = "build/dsp_cluster/synth/dsp_cluster.v"
def = "build/dsp_cluster/eco/6_final.def"
gds = "build/dsp_cluster/eco/6_final.gds"

# The ECO'd cluster's final layout is the base's byte for byte, and the check refuses to compare a layout with
# itself, so the start is the routed base that the ECO stage reads, before the finishing stage adds its fill.
[frozen]
start = "build/dsp_cluster/backend/5_route.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["FILLER_*"]
reason = "the ECO eco/layout_revision changes only the top, so the cluster keeps every cell, wire and pin of its routed base; only the fill cells that the finishing stage adds after routing are new"
