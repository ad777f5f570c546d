# Outside make signoff: the configuration of a metal-only ECO of the row product, which runs with flow/eco.mk at
# commit 34482b4. Every product is now laid out from its RTL.
include = ["signoff/jinghu_dsp.limits.toml", "signoff/jinghu_dsp.900mhz.toml", "signoff/jinghu_dsp.common.toml", "signoff/jinghu_dsp.row.toml"]
design = "build/eco/clip_flag/designs/jinghu_dsp.json"
patience = 3

# Revision 3: revision 2's top with the metal-only ECO eco/clip_flag (0x270 in the forwarding decode, ID bit 0),
# timed against and merged with the revision 3 cluster, against the patched RTL and its synthesis.
[vars]
cluster_views = "build/dsp_cluster/rev3/views"
cluster_layout = "build/dsp_cluster/rev3"
cluster_report = "build/signoff_dsp_cluster-rev3/report.json"

[files]
synth = "build/eco/clip_flag/synth/jinghu_dsp.v"
def = "build/jinghu_dsp/rev3/6_final.def"
gds = "build/jinghu_dsp/rev3/6_final.gds"

[frozen]
start = "build/jinghu_dsp/backend/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO on the base of release 1.2, after revision 2's: the base's cells, fill and places stay, and so do the tile's pins and outline"
