include = ["signoff/jinghu_dsp.limits.toml", "signoff/jinghu_dsp.900mhz.toml", "signoff/jinghu_dsp.common.toml", "signoff/jinghu_dsp.row.toml"]
design = "build/designs/jinghu_dsp.json"
patience = 3

# The row product: the frozen RTL with the clip flag's patch (build/src, flow/variant.mk), laid out from its
# synthesis.
[vars]
cluster_views = "build/dsp_cluster/views"
cluster_layout = "build/dsp_cluster/backend"
cluster_report = "build/signoff_dsp_cluster/report.json"

[files]
synth = "build/jinghu_dsp/synth/jinghu_dsp.v"
def = "build/jinghu_dsp/backend/6_final.def"
gds = "build/jinghu_dsp/backend/6_final.gds"
