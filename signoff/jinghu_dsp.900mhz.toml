# The 900 MHz products' modes, shared by their configurations. The constraints take the clk
# period from CLK_PERIOD_PS, which is the locked period in ps.
[[mode]]
name = "func"
sdc = ["constraints/jinghu_dsp.func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/jinghu_dsp.shift.sdc"]
vars = { CLK_PERIOD_PS = "1111" }
