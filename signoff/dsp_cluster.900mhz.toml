# The 900 MHz products' modes and partition budget, shared by their configurations. The
# constraints take the clk period from CLK_PERIOD_PS, which is the locked period in ps.
[[mode]]
name = "func"
sdc = ["constraints/dsp_cluster.func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/dsp_cluster.shift.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

# Every other port is registered on both sides of the partition edge; the cluster keeps 300 ps after the
# 33 ps setup uncertainty and the top gets the rest, 1111 - 33 - 300 = 778 ps (doc/constraints.rst).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
