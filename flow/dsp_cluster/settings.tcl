# OUTLINE
set die_width 72.576
set die_height 90.720
set core_margin 1.080

# MACROS
set macro_master fakeram7_256x32
set macro_halo 2.0
set hold_room 4.0

# SUPPLY
set supply_feed FULL

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# SCAN
set scan_chains 4
set scan_exclude {}

# PLACEMENT
set place_density 0.62

