# SRAMS
# Both macros stand upright against the west edge, mirrored so that their pin edge faces the datapath.
# The sample history is on top and the coefficients below; their pins sit on M4 tracks.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 2} {
  error "expected two $macro_master macros, found [llength $macros]: $macros"
}
foreach name $macros {
  set height [expr {[[[$block findInst $name] getMaster] getHeight] / 1000.0}]
  if {[string match *u_hist* $name]} {
    set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
  } else {
    set y [expr {ceil($core_bottom / 0.048) * 0.048}]
  }
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
}

# ROOM FOR HOLD BUFFERS
# Every SRAM input needs about five hold buffers next to its pin, so a strip in front of the pin edge
# is held at a low density. It starts behind the row's end cap, which the placement check would
# otherwise count as a cell under a blockage.
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMax] / 1000.0 + $macro_halo + 0.3}]
  set blockage [odb::dbBlockage_create $block \
    [expr {int($x0 * 1000)}] [$box yMin] [expr {int(($x0 + $hold_room) * 1000)}] [$box yMax]]
  $blockage setMaxDensity 40
}

# EAST EDGE, SOUTH TO NORTH
# The link sits at the south-east corner, which is the corner at the die centre in every orientation.
# Shared-memory traffic follows, nearest the central station, then the broadcast operation and
# configuration.
set y [place_pins_along east M4 1.2 0.144 [concat [bits link_out*] [bits link_in*]]]
set y [place_pins_along east M4 [expr {$y + 1.0}] 0.144 [concat \
  [bits shm_rd_data*] [bits shm_rd_valid] [bits shm_rd_req] [bits shm_rd_addr*] \
  [bits shm_wr_req] [bits shm_wr_addr*] [bits shm_wr_data*]]]
place_pins_along east M4 [expr {$die_height / 2 - 0.3}] 0.3 {stall clk rst_n}
set y [place_pins_along east M4 [expr {$die_height / 2 + 1.0}] 0.144 [bits op_in*]]
place_pins_along east M4 [expr {$y + 1.0}] 0.144 [concat \
  [bits cfg_req] [bits cfg_we] [bits cfg_addr*] [bits cfg_wdata*] [bits cfg_ack] [bits cfg_rdata*] {*}$east_last_pins]

# SOUTH EDGE
# Scan faces the channel in every orientation.
place_pins_along south M5 [expr {$die_width / 2 - 1.0}] 0.240 \
  [concat scan_en [bits scan_in*] [bits scan_out*]]
