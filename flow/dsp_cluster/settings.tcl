# OUTLINE
set die_width 69.120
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
# The operand muxes of the ALU loops pack tightly under timing-driven placement, and at 54% their gcells
# overflowed the router at densities of 0.62 and 0.58.
set place_routability_driven 1
set place_density 0.52

