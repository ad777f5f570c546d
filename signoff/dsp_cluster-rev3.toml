# Outside make signoff: the configuration of a metal-only ECO of the row product, which runs with flow/eco.mk at
# commit 34482b4. Every product is now laid out from its RTL.
include = ["signoff/dsp_cluster.limits.toml", "signoff/dsp_cluster.900mhz.toml", "signoff/dsp_cluster.common.toml"]
design = "build/eco/clip_flag/designs/dsp_cluster.json"

# Revision 3: revision 2's cluster with the metal-only ECO eco/clip_flag (the clip registers and the flag from
# its spares), against the patched RTL and its synthesis.
[files]
synth = "build/eco/clip_flag/synth/dsp_cluster.v"
def = "build/dsp_cluster/rev3/6_final.def"
gds = "build/dsp_cluster/rev3/6_final.gds"

[frozen]
start = "build/dsp_cluster/backend/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO on the base of release 1.2: the base's cells, fill and places stay, the spares that the change list uses among them, and so do the cluster's pins and outline, which the top's abstract of the cluster holds; the new clip registers and the flag are spare flip-flops, so the netlist, logic and clock tree may change"
