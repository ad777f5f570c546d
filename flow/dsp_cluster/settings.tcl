# OUTLINE
# The spare groups took the routed cluster from 54.32% to 54.56% of its core at 69.120 um, past the floorplan
# check's window, so the width grew by one 0.432 um step of the track grid.
set die_width 69.552
set die_height 90.720
set core_margin 1.080

# MACROS
set macro_master fakeram7_256x32

# PINS
# Pins after the configuration port at the north end of the east edge; the row cluster has none.
set east_last_pins {}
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

# ENABLE TREE
# The route stage repairs the scan enable's tree with the enable free (flow/route.tcl). Without it the cluster
# built from the row product's RTL with the clip flag kept 75 register-file scan enables at 0.338 ns against the
# 0.32 ns limit, and the sign-off's electrical check failed; the column cluster had failed alike (run
# col-signoff-2).
set repair_enable_tree 1

# PLACEMENT
# The operand muxes of the ALU loops pack tightly under timing-driven placement, and at 54% their gcells
# overflowed the router at densities of 0.62 and 0.58.
set place_routability_driven 1
set place_density 0.52


# SPARES
# Fifteen groups of fifteen cells east of the SRAM column and its hold room, 1.5% of the cluster's cells.
set spare_mix {INVx1 INVx1 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 DFFASRHQNx1 DFFASRHQNx1}
set spare_areas [list [list 16.0 $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]]
set spare_pitch {17.3 17.7}
