# Outside make signoff: the configuration of a metal-only ECO of the row product, which runs with flow/eco.mk at
# commit 34482b4. Every product is now laid out from its RTL.
include = ["signoff/jinghu_dsp.limits.toml", "signoff/jinghu_dsp.900mhz.toml", "signoff/jinghu_dsp.common.toml", "signoff/jinghu_dsp.row.toml"]
design = "build/eco/layout_revision/designs/jinghu_dsp.json"
patience = 3

# The base layout with the metal-only ECO eco/layout_revision, against the patched RTL and its synthesis.
[vars]
cluster_views = "build/dsp_cluster/views"
cluster_layout = "build/dsp_cluster/eco"
cluster_report = "build/signoff_dsp_cluster-eco/report.json"

[files]
synth = "build/eco/layout_revision/synth/jinghu_dsp.v"
def = "build/jinghu_dsp/eco/6_final.def"
gds = "build/jinghu_dsp/eco/6_final.gds"

[frozen]
start = "build/jinghu_dsp/backend/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO: the base's cells, fill and places stay, and so do the tile's pins and outline"
