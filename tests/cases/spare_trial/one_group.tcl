# One spare group added to the routed cluster at the core's centre, written as a DEF for the sign-off's
# logic checks. The group's tie nets stay unrouted.
source flow/setup.tcl
read_db $::env(LAYOUT_OUT)/5_route.odb
set spare_areas {{33.0 40.0 51.0 58.0}}
set spare_pitch {18.0 18.0}
source $flow_dir/spares.tcl
write_def $::env(TRIAL_DEF)
