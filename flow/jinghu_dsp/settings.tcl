# OUTLINE
# 1.5 x 192.24 um: two cluster rows of 90.72 um and the channel, read from the bottom up.
set die_width 288.360
set die_height 192.240
set core_margin 1.080

# COLUMNS, WEST TO EAST
# Mirrored clusters stand 0.024 um off the 0.048 um grid, so that their pins land on the tracks.
set west_column 12.960
set cluster_width 69.552
set cluster_height 90.720
set spine_west [expr {$west_column + $cluster_width}]
set spine_east 203.688
set east_strip [expr {$spine_east + $cluster_width}]
set cluster_gap 4.0

# ROWS, SOUTH TO NORTH
set south_row 0.024
set north_row 101.040

# MACROS
# Each bank column stacks four upright banks, two in each half of the spine, bottom edges from the north.
set bank_rows {149.136 103.104 47.136 1.104}
set macro_master fakeram7_256x32
set imem_master fakeram_256x128
# Further macros of the station column, each master with its place (x y orientation); the row tile has none.
set station_macros {}
set macro_halo 2.0
set hold_room 4.0

# PINS
set register_pins_start 3.000
set stream_pins_start 93.600
set pin_pitch 0.144

# CORRIDOR
# The SoC's route to the east neighbour's register port, kept free of the tile's rows, straps and wires.
set corridor_width 10.800
set corridor_height 17.280
set corridor_layers {M3 M4 M5 M6}

# SUPPLY
set supply_feed BUMPS

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# CLOCK TREE
# The hand-placed trunk from the clock pin to the hub at the spine centre, each buffer by name and place, the
# hub's height, and how far the branch buffers stand west and east of the hub (flow/jinghu_dsp/cts.tcl): north
# up the west column, then east along the channel to a buffer in the passage between the west bank stacks.
set clock_centre_y 95.89
set clock_trunk [list \
  clk_trunk0 2.0 2.0 \
  clk_trunk1 4.0 40.0 \
  clk_trunk2 4.0 $clock_centre_y \
  clk_trunk3 [expr {$spine_west + 8.32}] $clock_centre_y]
set clock_branch_offset 41.7

# SCAN
# Each top chain runs through two chains of one cluster after its own flops. The reset synchronizers and the
# flops that hold each synchronized reset for one more edge stay out of the chains.
set scan_chains 8
set scan_exclude {*_sync.* *rst_hold_q*}
set scan_block_segments {
  0 {u_cluster0 0 u_cluster0 1} 1 {u_cluster0 2 u_cluster0 3}
  2 {u_cluster1 0 u_cluster1 1} 3 {u_cluster1 2 u_cluster1 3}
  4 {u_cluster2 0 u_cluster2 1} 5 {u_cluster2 2 u_cluster2 3}
  6 {u_cluster3 0 u_cluster3 1} 7 {u_cluster3 2 u_cluster3 3}
}

# UNIT REGIONS
# Each region's box (x0 x1 y0 y1) and units, and the edge whose ports count for each (flow/jinghu_dsp/regions.tcl):
# the register port and the input FIFO in the west column, the output FIFO in the east strip.
set unit_regions [dict create \
  west_units [list [list $core_margin $west_column $core_margin [expr {$die_height - $core_margin}]] \
    {u_reg_port u_stream_in u_rst_sync u_reg_rst_sync}] \
  spine_units [list [list $spine_west $spine_east $core_margin [expr {$die_height - $core_margin}]] \
    {u_decompressor u_shm u_cfg_router u_bank_gate* u_sequencer u_core_regs u_reg_bridge u_imem_gate}] \
  east_units [list [list $east_strip [expr {$die_width - $core_margin}] $core_margin [expr {$die_height - $core_margin}]] \
    {u_stream_out}]]
set region_edges {west west_units east east_units}

# PLACEMENT
# Routability-driven placement spreads the repair buffers that crowd the instruction memory's west pin edge.
# Without it the row product's top, built from its RTL with the clip flag, left one horizontal edge there at
# 9 tracks of 8 beyond the reserve after global route, and the route stage stopped.
set place_routability_driven 1
set place_density 0.5

# SPARES
# Groups on a 30 um grid over the spine, the west column and the east strip above the corridor, about
# 1.5% of the top's cells. The channels between the cluster rows are left to their wires.
set spare_mix {INVx1 INVx1 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 DFFASRHQNx1 DFFASRHQNx1}
set spare_areas [list \
  [list $core_margin $core_margin $west_column [expr {$die_height - $core_margin}]] \
  [list $spine_west $core_margin $spine_east [expr {$die_height - $core_margin}]] \
  [list $east_strip $corridor_height [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]]
set spare_pitch {30.0 30.0}
