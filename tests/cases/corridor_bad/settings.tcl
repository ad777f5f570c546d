# CORRIDOR TOO WIDE, OPEN ON M5, BELOW THE REGISTER PINS
set corridor_width 16.200
set corridor_height 12.960
set corridor_layers {M3 M4 M6}
