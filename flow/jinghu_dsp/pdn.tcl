# CELL RAILS AND STRAPS
# The top's own cells get the cluster's rails and M5/M6 straps, joined to M7 straps. M8 and M9 carry the
# supply across the die. Via cut pitches on V6 and V8 keep the arrays at the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# CLUSTERS
# The M7 straps drop onto the clusters' M6 supply pins.
define_pdn_grid -name cluster -macro -cells dsp_cluster -voltage_domains CORE
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078

# SRAMS
define_pdn_grid -name sram -macro -cells [list $macro_master $imem_master {*}[dict keys $station_macros]] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# UNIT REGIONS
# The regions are set with the grid, in the first stage after the scan swap, since the swap remakes every flop.
source [level_script regions.tcl]
