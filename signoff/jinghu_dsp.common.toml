[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "dsp_cluster"
lef = "$cluster_views/dsp_cluster.lef"
gds = "$cluster_layout/6_final.gds"
report = "$cluster_report"
lib = { slow = "$cluster_views/dsp_cluster_SS.lib", typical = "$cluster_views/dsp_cluster_TT.lib", fast = "$cluster_views/dsp_cluster_FF.lib" }

# The clusters' scan inputs are tied low in the RTL and take the top's chains in layout; held low, the
# netlist compares with the RTL in functional mode.
[[inserted]]
hold = { scan_en = 0, "u_cluster*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout, through the clusters' scan inputs"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each change of clock, open while the launching clock is low"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously at the pin and released through the two-stage synchronizer u_rst_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "asserted asynchronously at the pin and released through the two-stage synchronizer u_reg_rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xfer_req_q", "u_reg_bridge.ack_q", "core_ready_q", "u_core_regs.status_q"]
reason = "the four-phase request and acknowledge, the core's ready level and the four status bits, each one register into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_we_q", "u_reg_port.xfer_addr_q", "u_reg_port.xfer_wdata_q"]
reason = "transfer fields held stable while the request is up, taken into the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rdata_q"]
reason = "read data held until the request falls, taken into the port after the synchronized acknowledge"
