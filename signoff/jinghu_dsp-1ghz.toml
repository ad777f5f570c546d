include = ["signoff/jinghu_dsp-1ghz.limits.toml", "signoff/jinghu_dsp.common.toml", "signoff/jinghu_dsp.row.toml"]
# The level's design description with clk at 1.0 ns in its clock and in every bench run, the workload that
# gives power included (make grade-designs).
design = "build/1ghz/designs/jinghu_dsp.json"
patience = 3

# The 1.0 GHz grade: the frozen RTL laid out again with clk at 1000 ps, in the 900 MHz product's outline,
# with the grade's cluster.
[[mode]]
name = "func"
sdc = ["constraints/jinghu_dsp.func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/jinghu_dsp.shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[vars]
cluster_views = "build/1ghz/dsp_cluster/views"
cluster_layout = "build/1ghz/dsp_cluster/backend"
cluster_report = "build/1ghz/signoff_dsp_cluster/report.json"

[files]
synth = "build/1ghz/jinghu_dsp/synth/jinghu_dsp.v"
def = "build/1ghz/jinghu_dsp/backend/6_final.def"
gds = "build/1ghz/jinghu_dsp/backend/6_final.gds"
