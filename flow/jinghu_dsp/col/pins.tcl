# PINS OF THE COLUMN TILE
# WEST EDGE, SOUTH TO NORTH
# The SoC's clock spine runs down the west side of the column and delivers the core clock and reset at the
# south-west corner. Every west pin is on M4, whose 0.048 um pitch divides the tile's height, so that the
# pins stay on the SoC's tracks in every tile of the column.
place_pins_along west M4 2.0 0.3 {clk rst_n}
set scan_inputs [bits scan_in*]
place_pins_along west M4 $scan_south_start $scan_pin_pitch [lrange $scan_inputs 0 1]
place_pins_along west M4 $scan_channel_start $scan_pin_pitch [concat scan_en [lrange $scan_inputs 2 5] [bits scan_out*]]
place_pins_along west M4 $register_pins_start $pin_pitch [concat reg_clk reg_rst_n reg_req reg_we [bits reg_addr*] \
  [bits reg_wdata*] reg_ack [bits reg_rdata*]]
place_pins_along west M4 $scan_north_start $scan_pin_pitch [lrange $scan_inputs 6 7]

# NORTH AND SOUTH EDGES
# The sample input enters on the north edge beside the input FIFO, and the sample output leaves on the south
# edge at the same x and on the same layer, so that a tile's output meets its south neighbour's input pin for
# pin.
place_pins_along north $stream_layer $stream_pins_start $pin_pitch [concat s_in_valid s_in_ready [bits s_in_data*]]
place_pins_along south $stream_layer $stream_pins_start $pin_pitch [concat s_out_valid s_out_ready [bits s_out_data*]]
