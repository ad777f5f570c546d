# TRUNK AND H-TREE
# The core clock is carried by hand-placed SLVT buffers, about 40 to 65 um apart, from the clock pin at the
# south-west corner north up the west column, east along the channel to the spine centre, then west and east to
# a branch buffer beside each bank column, and north and south from each to the cluster clock pins. Every
# cluster pin sees the same buffers and the same wire lengths. The channel has no rows, so the wire along it
# runs from the west column to a buffer in the passage between the west bank stacks. The instruction memory
# stands on the spine's centre line north of the hub, so the tree turns there. The trunk's buffers, the hub's
# height and the branches' offset are the tile's settings (clock_trunk, clock_centre_y, clock_branch_offset).
set block [ord::get_db_block]
set clock_buffer BUFx16f_ASAP7_75t_SL
set centre_x [expr {($spine_west + $spine_east) / 2}]
set centre_y $clock_centre_y
set trunk $clock_trunk

proc add_clock_buffer {name x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_buffer] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

set source [$block findNet clk]
set loads {}
foreach iterm [$source getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
    $iterm disconnect
  }
}
set net $source
foreach {name x y} $trunk {
  set net [add_clock_buffer $name $x $y $net]
}
set hub [add_clock_buffer clk_centre $centre_x $centre_y $net]

# Each branch buffer stands on its side of the station column, just clear of the bank halo and hold strip,
# and its leaf buffers above and below it drive the cluster pins over the banks on M5 and above.
set branch_offset $clock_branch_offset
set branches {}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "dsp_cluster"} {
    continue
  }
  set pin_y [expr {[[$iterm getBBox] yCenter] / 1000.0}]
  set west [expr {[[$inst getBBox] xMin] / 1000.0 < $centre_x}]
  set side [expr {$west ? "west" : "east"}]
  set branch_x [expr {$west ? $centre_x - $branch_offset : $centre_x + $branch_offset}]
  if {![dict exists $branches $side]} {
    dict set branches $side [add_clock_buffer clk_$side $branch_x $centre_y $hub]
  }
  set leaf [add_clock_buffer clk_leaf_[$inst getName] $branch_x $pin_y [dict get $branches $side]]
  $iterm connect $leaf
}

# TOP REGISTERS
# The top's own registers, clock gates and latches hang on a tap at the centre, from which the builder
# grows their tree. The register port clock gets a tree of its own in the west column.
set tap [add_clock_buffer clk_top $centre_x $centre_y $hub]
# A grade may hang the registers of the west column on a tap of their own, off the trunk where it turns east
# (west_tap_x_max, the column's east edge), so that they no longer wait for the hub and the long way back
# west from it; the tap is then delayed to the clusters' registers like the centre tap.
set tap_nets [list [$tap getName] reg_clk]
if {[info exists west_tap_x_max]} {
  if {![info exists west_tap_lead]} {
    set west_tap_lead 0
  }
  set west_tap [add_clock_buffer clk_west_tap [lindex $trunk 7] [expr {[lindex $trunk 8] + 2.0}] \
    [[[$block findInst clk_trunk2] findITerm Y] getNet]]
  lappend tap_nets [$west_tap getName]
}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "dsp_cluster"} {
    continue
  }
  if {[info exists west_tap_x_max] && [[$inst getBBox] xMax] / 1000.0 <= $west_tap_x_max} {
    $iterm connect $west_tap
  } else {
    $iterm connect $tap
  }
}
if {[info exists west_tap_x_max]} {
  set west_sinks [lmap pin [get_pins -of_objects [get_nets [$west_tap getName]] -filter "direction == input"] {
    get_full_name $pin
  }]
  puts "west tap: [llength $west_sinks] sinks west of $west_tap_x_max um"
}
# STATION MACROS' CLOCK
# A further macro of the station column shares the instruction memory's clock gate, whose single pin the row
# tile leaves as one wire. With the parity derivative's macro about 140 um south of the data macro, that wire
# gave 287 ps of slew at SS against the limit of 60 ps and 457 ps of latency (par-top-route-1), so the gate's
# net gets a tree of its own (par-top-route-2).
dict for {station_master station_place} $station_macros {
  set station_instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $station_master} {
      lappend station_instances $inst
    }
  }
  if {[llength $station_instances] != 1} {
    error "expected one $station_master macro, found [llength $station_instances]"
  }
  set station_clock [[[lindex $station_instances 0] findITerm clk] getNet]
  puts "station macro clock: [$station_clock getName], [llength [$station_clock getITerms]] pins"
  lappend tap_nets [$station_clock getName]
}
set_max_transition 60 -clock_path [all_clocks]
clock_tree_synthesis -clk_nets $tap_nets -root_buf $clock_buffer \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -sink_clustering_size 64 -sink_clustering_max_diameter 60

# BALANCE
# The top's registers are delayed to the clusters' registers, whose clock arrives at the cluster pin and
# then takes the cluster's own insertion. That is read from the cluster's slow model, as the middle of its
# early and late clock tree paths at the sharpest input edge. A buffer at the tap adds about 20 ps.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc first_table_value {text timing_type} {
  set pattern [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $timing_type]
  regexp $pattern $text -> value
  return $value
}
set model_file [lsearch -inline $::env(LAYOUT_MACRO_LIB) *dsp_cluster_SS.lib]
set file [open $model_file]
set model [read $file]
close $file
set cluster_insertion [expr {([first_table_value $model min_clock_tree_path] + [first_table_value $model max_clock_tree_path]) / 2}]

proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 [get_pins $pin]]
  regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}
set pin_arrivals [lmap pin [get_pins u_cluster*/clk] {pin_arrival [get_full_name $pin]}]
set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $cluster_insertion}]
# The west tap comes first, since the top registers' mean counts its sinks too. It may be set to lead the
# target by west_tap_lead ps, where the estimate here has been seen to read its tree and the centre tap's
# differently from the routed tile.
if {[info exists west_tap_x_max]} {
  for {set step 0} {$step < 12} {incr step} {
    set arrivals [lmap pin $west_sinks {pin_arrival $pin}]
    set west_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts "balance: west column registers [format %.1f $west_mean] ps, cluster registers [format %.1f $target] ps,\
      lead $west_tap_lead ps"
    if {$west_mean > $target - 10 - $west_tap_lead} {
      break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$west_tap getName] \
      -location [list [lindex $trunk 7] [expr {[lindex $trunk 8] + 2.0}]] -buffer_name clk_west_delay
    estimate_parasitics -placement
  }
}
for {set step 0} {$step < 12} {incr step} {
  set top_mean [mean_clock_arrival clk SS]
  puts "balance: top registers [format %.1f $top_mean] ps, cluster registers [format %.1f $target] ps"
  if {$top_mean > $target - 10} {
    break
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$tap getName] -location [list $centre_x $centre_y] -buffer_name clk_delay
  estimate_parasitics -placement
}
# The hand-placed buffers and the nets between them are kept as they are. Repair on the global routes once
# put a slew buffer into one branch of the H-tree, 33 ps late at its cluster pin, and no other branch.
set_dont_touch [get_cells clk_*]
set_dont_touch [get_nets {clk_trunk*_out clk_centre_out clk_west_out clk_east_out clk_leaf_*_out}]
