include = ["signoff/dsp_cluster-1ghz.limits.toml", "signoff/dsp_cluster.common.toml"]
# The level's design description with clk at 1.0 ns in its clock and in every bench run, the workload that
# gives power included (make grade-designs).
design = "build/1ghz/designs/dsp_cluster.json"

# The 1.0 GHz grade: the frozen RTL laid out again with clk at 1000 ps, in the 900 MHz product's outline.
[[mode]]
name = "func"
sdc = ["constraints/dsp_cluster.func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/dsp_cluster.shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

# Every other port is registered on both sides of the partition edge; the cluster keeps 300 ps after the
# 33 ps setup uncertainty and the top gets the rest, 1000 - 33 - 300 = 667 ps (doc/constraints.rst).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[files]
synth = "build/1ghz/dsp_cluster/synth/dsp_cluster.v"
def = "build/1ghz/dsp_cluster/backend/6_final.def"
gds = "build/1ghz/dsp_cluster/backend/6_final.gds"
