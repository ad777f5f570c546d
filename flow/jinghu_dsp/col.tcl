# COLUMN DERIVATIVE
# The tile laid out again for tiles stacked north to south (doc/floorplan.rst, "Column derivative"): the sample
# input on the north edge, the sample output on the south edge, the register port, clock, reset and scan on
# the west edge, which faces the SoC. The row tile's floorplan, unit regions and clock tree scripts lay it out
# from the settings below; its pin plan and extra taps are scripts of its own in flow/jinghu_dsp/col/.

# OUTLINE
# 190.08 x 285.12 um, exactly 1:1.5, 3,520 sites by 1,056 rows. The height is 132 x 2.16 um, a whole number of
# row pairs and of M4 (0.048 um) and M6 (0.064 um) pitches, so that the west pins stand on the SoC's tracks in
# every tile of a column. Read from the south up: the south strip (output FIFO), the south clusters, the
# channel, the north clusters and the north strip (input FIFO).
set die_width 190.080
set die_height 285.120
set core_margin 1.080

# COLUMNS, WEST TO EAST
# The west column holds only the register port, the reset synchronizers and the trunk. Clusters stand
# unmirrored on the 0.048 um grid and mirrored 0.024 um off it, so that their pins land on the tracks; the
# east clusters' x is also a whole number of sites.
set west_column 6.480
set cluster_width 53.568
set cluster_height 118.800
set spine_west [expr {$west_column + $cluster_width}]
set spine_east 136.296
set east_strip [expr {$spine_east + $cluster_width}]
set cluster_gap 4.0

# ROWS, SOUTH TO NORTH
# The channel between the cluster rows is 10.824 um.
set south_row 18.360
set north_row 147.984
set south_strip $south_row
set north_strip [expr {$north_row + $cluster_height}]

# MACROS
# Each bank column stacks four upright banks with a passage at the channel's height, between its second and
# third bank, as tall as the channel.
set bank_rows {194.016 147.984 95.136 49.104}

# PINS
# The register port stands at the channel's west mouth, through which it reaches the spine, and the sample
# streams over the spine centre, the output on the south edge at the same x and on the same layer as the
# input on the north edge. Scan pins stand where the chains begin and end: scan_in[1:0] at the south strip's
# west end, scan_in[7:6] at the north strip's, and scan_in[5:2], scan_en and scan_out at the channel's west
# mouth, below the register port.
set register_pins_start 136.032
set stream_pins_start 95.712
set stream_layer M5
set pin_pitch 0.144
set scan_pin_pitch 0.240
set scan_south_start 8.016
set scan_north_start 276.000
set scan_channel_start 132.000

# NO CORRIDOR
# The SoC reaches every tile's register port directly from beside the column.
unset corridor_width corridor_height corridor_layers

# SCAN
# The chains are cut into bands from south to north, each starting and ending at the west (scan_band_axis y,
# flow/scan_stitch.tcl). The south bands run through the south clusters' chains and the north bands through the
# north clusters', whose scan pins face the channel.
set scan_band_axis y
set scan_block_segments {
  0 {u_cluster0 0 u_cluster0 1} 1 {u_cluster0 2 u_cluster0 3}
  2 {u_cluster3 0 u_cluster3 1} 3 {u_cluster3 2 u_cluster3 3}
  4 {u_cluster2 0 u_cluster2 1} 5 {u_cluster2 2 u_cluster2 3}
  6 {u_cluster1 0 u_cluster1 1} 7 {u_cluster1 2 u_cluster1 3}
}

# UNIT REGIONS
# The register port and the reset synchronizers in the west column, the input FIFO in the north strip at the
# sample input, the output FIFO in the south strip at the sample output (flow/jinghu_dsp/regions.tcl).
set unit_regions [dict create \
  west_units [list [list $core_margin $west_column $core_margin [expr {$die_height - $core_margin}]] \
    {u_reg_port u_rst_sync u_reg_rst_sync}] \
  spine_units [list [list $spine_west $spine_east $south_strip $north_strip] \
    {u_decompressor u_shm u_cfg_router u_bank_gate* u_sequencer u_core_regs u_reg_bridge u_imem_gate}] \
  south_units [list [list $west_column [expr {$die_width - $core_margin}] $core_margin $south_strip] \
    {u_stream_out}] \
  north_units [list [list $west_column [expr {$die_width - $core_margin}] $north_strip [expr {$die_height - $core_margin}]] \
    {u_stream_in}]]
set region_edges {west west_units south south_units north north_units}

# SPARES
# Groups on a 30 um grid over the west column, the spine and both strips. The channels are left to their
# wires.
set spare_areas [list \
  [list $core_margin $core_margin $die_width $south_strip] \
  [list $core_margin $south_strip $west_column $north_strip] \
  [list $spine_west $south_strip $spine_east $north_strip] \
  [list $core_margin $north_strip [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]]
set spare_pitch {30.0 30.0}

# CLOCK TREE
# From the pin on the west edge at the south-west corner north up the west column to the channel, east along
# it to a buffer in the passage between the west bank stacks (65 um without rows), then to the hub at the spine
# centre (flow/jinghu_dsp/cts.tcl). The branch buffers stand just clear of the banks' halos and hold strips.
# The row tile's grade hung the west column's registers on a tap of their own; here the column holds no core
# register but the reset synchronizers, so the column has no tap.
set clock_centre_y [expr {($south_row + $cluster_height + $north_row) / 2}]
set clock_trunk [list \
  clk_trunk0 2.0 2.0 \
  clk_trunk1 3.0 50.0 \
  clk_trunk2 3.0 100.0 \
  clk_trunk3 3.0 $clock_centre_y \
  clk_trunk4 [expr {$spine_west + 8.32}] $clock_centre_y]
set clock_branch_offset 18.4
