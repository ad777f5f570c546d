source [file join [file dirname [info script]] layout_common.tcl]
read_layout $::env(PLATFORM_DIR) $::env(LAYOUT_MACRO_LEF) $::env(IMAGE_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# GROUP OUTLINES
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set groups $group $outline
}
if {[dict size $groups] == 0} {
  error "no spare groups in $::env(IMAGE_DEF)"
}

# MARKS
# Selection and labels need the layout viewer, so this script runs under openroad -gui, where the
# display controls below also take effect. The viewer must be fitted once, or save_image writes nothing.
gui::fit
dict for {group outline} $groups {
  lassign $outline x0 y0 x1 y1
  add_label -position [list [expr {($x0 + $x1) / 2 / $micron}] [expr {$y1 / $micron + 0.3}]] \
    -anchor "bottom center" -color cyan -size 14 $group
}
select -type Inst -name spare_* -highlight 1

# USED SPARES
# A spare that an ECO has put to use has an input off its group's ties, and is marked in a second colour.
set used 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_tie_* [$net getName]]} {
      select -type Inst -name [$inst getName] -highlight 3
      incr used
      break
    }
  }
}

# Cell outlines stay as a dim background, without names, pins, layers or wires.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

set die [$block getDieArea]
file delete $::env(IMAGE_PNG)
save_image -area [list [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
  [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
  error "no picture written to $::env(IMAGE_PNG)"
}
puts "spare groups marked: [dict size $groups], used spares marked: $used"
exit
