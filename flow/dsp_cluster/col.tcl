# COLUMN DERIVATIVE
# The cluster laid out again for the column tile, where two clusters and the channel stand in the tile's
# height (doc/floorplan.rst, "Column derivative"). Its outline comes from the routed content of the row
# product's cluster at the floorplan check's 54%: 3,231 um2 of cells, taps, spares and macros (run base-2)
# need a core of 5,983 um2. The height is a whole multiple of 2.16 um (row pairs and the M4 pitch), 118.80 um,
# so the core is 116.64 um tall and 51.30 um wide; the width is rounded up on the 0.432 um track grid to
# 53.568 um. The die is 6,363.9 um2, 36.1 um2 under the goal of 6,400 um2, and the content measures 53.9% of
# its core of 5,996.0 um2. Macros, hold room, pin order and scan pins are the row cluster's, read from the
# outline: both SRAMs against the west (far) edge, every signal pin on the east (spine) edge.
set die_width 53.568
set die_height 118.800

# SPARES
# Sixteen groups east of the SRAM column and its hold room, two across and eight up. A group is 6.8 um wide
# and ends at its grid point, so half a step across must hold it: three across (12.2 um) put five groups up
# to 0.72 um west of the area (run col-cluster-route-1, spare check).
set spare_areas [list [list 16.0 $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]]
set spare_pitch {18.2 14.6}
