# PINS OF THE ROW TILE
# SOUTH-WEST CORNER
# The SoC's clock spine delivers the core clock at the corner, from the south, since the west neighbour
# abuts the west edge. Pins on the south edge are on M3, whose 0.036 um pitch divides the tile's width, so
# that they stay on the row's tracks in every tile of an abutted row. M5's pitch does not.
place_pins_along south M3 2.0 0.3 {clk rst_n}

# WEST EDGE, SOUTH TO NORTH
# The register port stands low on the edge, where the west neighbour's corridor reaches it, and the
# sample input at the channel, beside the input FIFO.
place_pins_along west M4 $register_pins_start $pin_pitch [concat reg_clk reg_rst_n reg_req reg_we [bits reg_addr*] \
  [bits reg_wdata*] reg_ack [bits reg_rdata*]]
place_pins_along west M4 $stream_pins_start $pin_pitch [concat s_in_valid s_in_ready [bits s_in_data*]]

# EAST EDGE
place_pins_along east M4 $stream_pins_start $pin_pitch [concat s_out_valid s_out_ready [bits s_out_data*]]

# SOUTH EDGE
# The chains take the flops in bands from the west, so the first two start in the west column, and their
# scan inputs stand at its south edge. From the middle of the die they would have to go round the
# south-west cluster through the channel.
set scan_inputs [bits scan_in*]
place_pins_along south M3 [expr {$west_column / 2}] 0.240 [lrange $scan_inputs 0 1]
place_pins_along south M3 [expr {$centre_x - 2.0}] 0.240 [concat scan_en [lrange $scan_inputs 2 end] [bits scan_out*]]
