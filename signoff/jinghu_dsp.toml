include = "signoff/jinghu_dsp.limits.toml"
design = "designs/jinghu_dsp.json"
patience = 3

[vars]
cluster_views = "build/dsp_cluster/views"

[files]
synth = "build/jinghu_dsp/synth/jinghu_dsp.v"
def = "build/jinghu_dsp/backend/6_final.def"
gds = "build/jinghu_dsp/backend/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jinghu_dsp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jinghu_dsp.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "dsp_cluster"
lef = "$cluster_views/dsp_cluster.lef"
gds = "build/dsp_cluster/backend/6_final.gds"
report = "build/signoff_dsp_cluster/report.json"
lib = { slow = "$cluster_views/dsp_cluster_SS.lib", typical = "$cluster_views/dsp_cluster_TT.lib", fast = "$cluster_views/dsp_cluster_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name = ["s_in_valid", "s_in_data*", "s_in_ready"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_out_valid", "s_out_data*", "s_out_ready"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
