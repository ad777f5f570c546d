source [file join [file dirname [info script]] layout_common.tcl]
set corner $::env(ABUTMENT_CORNER)
set check $::env(ABUTMENT_CHECK)
set out $::env(ABUTMENT_OUT)
set_thread_count $::env(ABUTMENT_THREADS)

proc verdict {} {
  check_verdict "ABUTMENT TIMING" ": $::check at $::corner"
}

# The clk period is the speed grade's, which make takes from the grade's locked limits (CLK_PERIOD_PS);
# without it the hop has no bound to be timed against.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]
    || $::env(CLK_PERIOD_PS) <= 0} {
  fail "CLK_PERIOD_PS, the clk period of the speed grade in ps, is not set to a period"
  verdict
}
set clk_period $::env(CLK_PERIOD_PS)
puts "clk period $clk_period ps"

# ROUTED ROW
# The row (or the column, tile_stacking in scripts/layout_common.tcl) and its wires come from the route
# session, the tile's model of this corner only. Where the route placed two different tiles
# (ABUTMENT_SECOND_LEF), ABUTMENT_LIB is the first tile's model and ABUTMENT_SECOND_LIB the second's, read from a
# copy whose cell and library are named as the route named the second block (jinghu_dsp_east) where the two
# models name their cell alike.
set tiles [dict get {row {west east} column {north south}} $tile_stacking]
lassign $tiles first second
set two_tiles [expr {[info exists ::env(ABUTMENT_SECOND_LIB)] && $::env(ABUTMENT_SECOND_LIB) ne ""}]
set libs [list $::env(ABUTMENT_LIB)]
if {$two_tiles} {
  lappend libs $::env(ABUTMENT_SECOND_LIB)
}
foreach file [concat $libs [list $out/$tile_stacking.odb $out/$tile_stacking.spef]] {
  if {![file exists $file]} {
    fail "$file is missing"
    verdict
  }
}

# The first cell of a Liberty text, and its library.
set liberty_name {(?:^|\n)\s*%s\s*\(\s*"?([^")\s]+)"?\s*\)}
proc liberty_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
if {$two_tiles} {
  set cells {}
  foreach file $libs {
    set text [liberty_text $file]
    if {![regexp [format $liberty_name cell] $text -> cell]} {
      fail "$file models no cell"
      verdict
    }
    lappend cells $cell
  }
  set second_lib $::env(ABUTMENT_SECOND_LIB)
  if {[lindex $cells 0] eq [lindex $cells 1]} {
    set renamed [lindex $cells 0]_$second
    set second_lib $out/${second}_tile_$corner.lib
    set text [liberty_text $::env(ABUTMENT_SECOND_LIB)]
    regexp [format $liberty_name library] $text -> library
    set text [regsub [format $liberty_name library] $text "\nlibrary (${library}_$second)"]
    set text [regsub [format $liberty_name cell] $text "\n  cell (\"$renamed\")"]
    set channel [open $second_lib w]
    puts -nonewline $channel $text
    close $channel
    lset cells 1 $renamed
  }
  set libs [list $::env(ABUTMENT_LIB) $second_lib]
}
if {[catch {
  foreach file $libs {
    read_liberty $file
  }
  read_db $out/$tile_stacking.odb
  read_spef $out/$tile_stacking.spef
} message]} {
  fail "the routed $tile_stacking cannot be read: $message"
  verdict
}

# Each tile is its own model's cell.
if {$two_tiles} {
  set words {}
  foreach tile_side $tiles cell $cells file [list $::env(ABUTMENT_LIB) $::env(ABUTMENT_SECOND_LIB)] {
    set instance [get_cells -quiet u_$tile_side]
    set reference [expr {[llength $instance] == 1 ? [get_property $instance ref_name] : ""}]
    if {$reference ne $cell} {
      fail "u_$tile_side is [expr {$reference eq "" ? "missing" : "a $reference"}], not the $cell of $file"
    } elseif {[llength [get_lib_cells -quiet */$cell]] != 1} {
      fail "no one model of $cell: [llength [get_lib_cells -quiet */$cell]] cells of that name"
    }
    lappend words "u_$tile_side $cell from $file"
  }
  puts "tile models at $corner: [join $words {, }]"
  if {$failures > 0} {
    verdict
  }
}

# CLOCK
# The SoC's clock spine delivers the core clock at each tile's corner with the same ideal arrival. Times
# are in ps, the unit of the tile's models, and the period is the speed grade's.
create_clock -name clk -period $clk_period [get_ports [lmap tile $tiles {format %s_clk $tile}]]
# The clock is propagated from the row's ports, so that each tile's model adds its own tree behind its pin.
# As an ideal clock the timer takes the tree off the pin, the late tree at launch and the early one at
# capture, which read 46 ps more setup slack on the hop.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# STREAM HOP
# Every net of the hop runs from an output pin of one tile into an input of the other, and must carry a
# timed path of this corner's check.
set delay [dict get {setup max hold min} $check]
set hops {}
foreach net [get_nets -quiet hop_*] {
  dict set hops [get_full_name $net] $net
}
if {[llength $hops] == 0} {
  fail "the $tile_stacking has no stream hop"
  verdict
}
set worst ""
foreach hop [lsort -dictionary [dict keys $hops]] {
  set driver [get_pins -quiet -of_objects [dict get $hops $hop] -filter "direction == output"]
  set load [get_pins -quiet -of_objects [dict get $hops $hop] -filter "direction == input"]
  if {[llength $driver] != 1 || [llength $load] != 1} {
    fail "$hop joins [llength $driver] outputs and [llength $load] inputs, not one of each"
    continue
  }
  set from [get_full_name $driver]
  set to [get_full_name $load]
  set path [find_timing_paths -through $driver -to $load -path_delay $delay]
  if {$path eq ""} {
    fail "no timed $check path from $from to $to"
    continue
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "the $check path from $from to $to is unconstrained"
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  puts [format "%s %s: %s -> %s, from %s, arrival %.1f ps, required %.1f ps, slack %.1f ps" $check $corner $from $to \
    $start [get_property $path arrival] [get_property $path required] $slack]
  if {$slack < 0} {
    fail "$check slack $from -> $to is [format %.1f $slack] ps"
  }
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $driver $load]
  }
}

# WORST PATH
if {$worst ne ""} {
  lassign $worst slack driver load
  puts [format "worst %s slack at %s: %.1f ps, %s -> %s, over %d hop nets" $check $corner $slack \
    [get_full_name $driver] [get_full_name $load] [dict size $hops]]
  report_checks -through $driver -to $load -path_delay $delay -fields {capacitance slew input_pins nets} \
    -digits 1
}
verdict
