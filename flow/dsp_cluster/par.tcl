# PARITY DERIVATIVE
# The cluster laid out again for the parity derivative (doc/floorplan.rst, "Parity derivative"): both local
# SRAMs become the kit's 256x34 macro, whose two extra bits hold the parity of each 16-bit half, with the
# generate trees in front of the data pins. Everything that this file does not set is the row cluster's: the
# height, the margins, the SRAM column against the west edge (MY, pin edges facing the datapath), the halos and
# hold room, the pin plan, the scan chains and the placement settings.

# MACROS
# 8.93 x 42 um against 8.36 x 42 um: the SRAM column and its hold room end 0.57 um further east, at 16.31 um.
set macro_master fakeram7_256x34

# PINS
# The parity error, which the top's PERR and STATUS read, follows the configuration port at the end of the east edge.
set east_last_pins {perr}

# OUTLINE
# Derived at the floorplan check's 54% from the synthesized netlist, scaled by what the row cluster grew to:
#   routed row cluster, cells, taps, spares and macros inside the core (run base-2)       3,231.0 um2
#     of which the two 256x32 macros (LEF, 8.36 x 42 um each)                             702.2 um2
#     and the rest, 2,528.8 um2, from 2,019.0 um2 of synthesized cells: 1.2525 times
#   the derivative's synthesized cells without macros (12,422 cells with the parity
#     checks, make VARIANT=par synth on commit f70d220)                                   2,070.8 um2
#     routed at 1.2525 times                                                              2,593.7 um2
#   two 256x34 macros (LEF, 8.93 x 42 um each)                                            750.1 um2
#   content                                                                               3,343.8 um2
#   core at 54%, 6,192.2 um2, over the row cluster's core height of 88.56 um              69.92 um wide
#   die with two margins of 1.08 um, rounded up to the 0.432 um track grid (167 steps)    72.144 um
# The die is 72.144 x 90.720 um, 6,544.9 um2, 105.1 um2 under the goal of at most 6,650 um2, and the content
# comes to 53.95% of its core of 6,197.8 um2, inside the floorplan check's window of 53.5% to 54.5%. The routed
# cluster measured 54.15% (3,356 um2, floorplan check of par-cluster-route-1's final layout). Before the checks
# landed, the stub patch's 2,025.9 um2 with an allowance of 250 cells (52.4 um2 routed) gave 3,340.0 um2 and
# the same width. The height stays 90.72 um, as the spine's bank halves ask.
set die_width 72.144
set die_height 90.720

# SPARES
# Fifteen groups of fifteen cells east of the SRAM column and its hold room, three across and five up as in the
# row cluster. The area starts at 16.6 um, past the wider column's hold room (16.31 um).
set spare_areas [list [list 16.6 $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]]
set spare_pitch {17.3 17.7}
