# PARITY DERIVATIVE
# The row tile laid out again for the parity derivative (doc/floorplan.rst, "Parity derivative"). Its outline,
# pins and pin order, corridor and M9 straps are the row tile's, read from the same settings, so that it abuts as
# the row product's tile does. Inside, the wider clusters (flow/dsp_cluster/par.tcl) and the wider 256x34 banks
# take their room from the spine, and the instruction memory's parity macro (fakeram_512x8) stands in the
# station column's south half (station_macros).

# COLUMNS, WEST TO EAST
# The west column (12.960 um) and the east strip (15.120 um) keep their widths, so the pins, the corridor and
# the clock trunk's way up the west column are as before. Each cluster is 2.592 um wider, six steps of the
# 0.432 um grid, so the spine loses 5.184 um: 115.992 um, from x = 85.104 to 201.096 um. Its centre stays at
# x = 143.100 um, and the mirrored east clusters stand 0.024 um off the 0.048 um grid as before.
set cluster_width 72.144
set spine_west [expr {$west_column + $cluster_width}]
set spine_east 201.096
set east_strip [expr {$spine_east + $cluster_width}]

# MACROS
# The banks are the 256x34 macro, 0.57 um wider, so each station lane loses a further 0.57 um. The instruction
# memory keeps its place in the station column's north half. Its parity macro stands upright in the south half,
# its top level with the south banks' top (y = 89.16 um), mirrored about its horizontal axis (MX), so that its
# pins face west like the instruction memory's and its read data, at the north end of its pin edge, face the
# channel and the instruction memory's read data, where the check of the fetched word stands. Beside the
# instruction memory it would leave a lane of about 14 um for some 450 pins. The kit's pins stand 0.012 um
# above the 0.048 um grid, so mirrored about the horizontal axis they stand on the M4 tracks only with the
# bottom edge 0.024 um off that grid (y = 47.160 um): at 47.136 um the router found no access point for 20
# of its 28 pins.
# Its x puts one VDD and one VSS strap of the M5 grid (0.12 um every 5.4 um, 0.3 um from the core edge)
# across its M4 supply bars, at x = 147.12 to 147.43 um: at 4.18 um wide, a macro placed at random can fall
# between two pairs. Its footprint (4.18 um of macro, 2.0 um of halo on each side, and the 0.3 um gap and
# 4.0 um hold strip in front of its pins) then spans x = 137.34 to 149.82 um, 0.48 um east of the spine centre.
# At the first placement (par-top-route-1) the lanes carried, by the place stage's global route, these shares
# of their tracks (nets whose guides cross each 2.16 um window, mean over the lane, M3 / M4), against the row
# tile's placement in the same places: west of the instruction memory 66% / 45% (row 43% / 34%), east of it
# 39% / 29% (27% / 22%), beside the parity macro west 62% / 39% (48% / 42%) and east 50% / 35% (48% / 44%),
# the passage at the channel 63% / 76% (67% / 77%). The route left 13 tracks over on 13 gcell edges, all but one
# on the instruction memory's pin edge (row tile: 3 on 3).
set macro_master fakeram7_256x34
set station_macros [dict create fakeram_512x8 {143.640 47.160 MX}]

# CLOCK TREE
# The trunk as in the row tile; the buffer in the passage between the west bank stacks keeps its place
# relative to the spine's west edge. The branch buffers stand 0.228 um clear of the banks' hold strips as in
# the row tile, which the banks' move towards the centre (2.592 + 0.570 um) brings to 38.538 um from the hub.
set clock_trunk [list \
  clk_trunk0 2.0 2.0 \
  clk_trunk1 4.0 40.0 \
  clk_trunk2 4.0 $clock_centre_y \
  clk_trunk3 [expr {$spine_west + 8.32}] $clock_centre_y]
set clock_branch_offset 38.538
# The 1.0 GHz grade's west tap (flow/jinghu_dsp/1ghz.tcl) from the first layout: the west column's core
# registers hang on a tap of their own off the trunk, where it turns east in that column, so that they no
# longer wait for the hub and the long way back west, which made them the latest sinks of the 900 MHz tile
# (u_stream_in.entry_q, signoff-4). The tap leads the tree stage's target by the 26 ps that the grade's routed
# tile measured between the estimate and flat timing (1ghz-top-route-1).
set west_tap_x_max $west_column
set west_tap_lead 26

# UNIT REGIONS
# The row tile's regions on the new spine.
set unit_regions [dict create \
  west_units [list [list $core_margin $west_column $core_margin [expr {$die_height - $core_margin}]] \
    {u_reg_port u_stream_in u_rst_sync u_reg_rst_sync}] \
  spine_units [list [list $spine_west $spine_east $core_margin [expr {$die_height - $core_margin}]] \
    {u_decompressor u_shm u_cfg_router u_bank_gate* u_sequencer u_core_regs u_reg_bridge u_imem_gate}] \
  east_units [list [list $east_strip [expr {$die_width - $core_margin}] $core_margin [expr {$die_height - $core_margin}]] \
    {u_stream_out}]]

# SPARES
# The row tile's 30 um grid over the west column, the new spine and the east strip above the corridor.
set spare_areas [list \
  [list $core_margin $core_margin $west_column [expr {$die_height - $core_margin}]] \
  [list $spine_west $core_margin $spine_east [expr {$die_height - $core_margin}]] \
  [list $east_strip $corridor_height [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]]

# ENABLE TREE
# The route stage upsizes the drivers of the scan enable's tree where their loads exceed the slew limit with the
# enable free (flow/route.tcl): in the release run of 1.7 the derivative's top kept 36 pins of that tree at
# 0.340 ns against the 0.32 ns limit (rebuffer54/A, the sign-off's electrical check, signoff-10), and repairing
# the whole top with the enable free, as the cluster does, left it 43 ps short of setup and one edge over the
# reserve at global route. The other tops passed that check as laid out.
set resize_enable_tree 1

# HOLD
# The flat timing of both levels times the stream inputs against the mean clock arrival of the whole tile, which
# lies earlier than the top's own, and read s_in_data[4] into u_stream_in.data_q[4] 3.0 ps short of hold at FF
# with the top's margin of 20 ps (release run signoff-10). The derivative's top keeps 30 ps.
set top_hold_margin 30
