source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] write_views.tcl]

set layout $::env(HANDOFF_DB)
read_db $layout

# The views leave out the driving cell of the inputs, which chip integration's own drivers replace. The
# SDC is the hand-off's own for this corner, whose port delays are resolved against this layout.
set ::sdc_timing_views 1
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Each block with views by corner must be timed by its view of this corner. The SRAMs have one view.
set block_views {}
foreach cell [get_cells -filter "is_macro == 1" *] {
  set library [get_name [get_property [get_lib_cells -of_objects $cell] library]]
  if {[regexp {_(SS|TT|FF)$} $library]} {
    dict set block_views $library 1
  }
}
set block_views [dict keys $block_views]
if {[llength $block_views] == 0 || [llength [lsearch -all -not $block_views *_$corner]] > 0} {
  error "the blocks are timed by {$block_views}, not by their views of corner $corner"
}

# ABSTRACT OF THE TILE
# The writer gives each layer's obstructions from the tile's own shapes, grown by one spacing. The SoC must
# not route between the tile's wires, so M1 to M7 are then closed over the outline but for the corridor on
# the corridor's layers. M8 and M9 keep the straps' own shapes, so the bands between the straps stay open,
# and the M9 straps are supply pins. The corridor's routing obstructions only hold the tile's own router out,
# so they are taken away before the abstract is written.
# The column derivative's tile has no corridor, so it keeps every layer up to M7 closed over its outline.
set has_corridor [info exists corridor_width]
if {$has_corridor} {
  set corridor_west [expr {$die_width - $corridor_width}]
  set corridor_box [lmap value [list $corridor_west 0 $die_width $corridor_height] {expr {round($value * 1000)}}]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $corridor_box} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
write_views $::env(HANDOFF_VIEWS_OUT) {-bloat_factor 1} "$level routed ($layout), with its clock tree and extracted\
  parasitics, and the views [join $block_views {, }] for its blocks, at corner $corner."

# The corridor stands in the south-east corner, so a layer open there is closed west of it and above it.
proc close_layers {lef layers open_layers open_west open_top} {
  set file [open $lef]
  set text [read $file]
  close $file
  set first [string first "\n  OBS\n" $text]
  set last [string first "\n  END\n" $text $first]
  if {$first < 0 || $last < 0} {
    error "$lef has no obstructions to close"
  }
  set first [expr {$first + 7}]
  set kept {}
  set layer ""
  foreach line [split [string range $text $first $last] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      if {$layer ni $layers} {
        lappend kept $line
      }
    } elseif {$layer ni $layers} {
      lappend kept $line
    }
  }
  foreach layer $layers {
    lappend kept "    LAYER $layer ;"
    if {$layer in $open_layers} {
      lappend kept [format "     RECT  %g %g %g %g ;" 0.0 0.0 $open_west $::die_height]
      lappend kept [format "     RECT  %g %g %g %g ;" $open_west $open_top $::die_width $::die_height]
    } else {
      lappend kept [format "     RECT  %g %g %g %g ;" 0.0 0.0 $::die_width $::die_height]
    }
  }
  set file [open $lef w]
  puts -nonewline $file [string replace $text $first [expr {$last - 1}] [join $kept \n]]
  close $file
}
if {$corner eq "SS" && $has_corridor} {
  close_layers $::env(HANDOFF_VIEWS_OUT)/$level.lef {M1 M2 M3 M4 M5 M6 M7} $corridor_layers $corridor_west \
    $corridor_height
} elseif {$corner eq "SS"} {
  close_layers $::env(HANDOFF_VIEWS_OUT)/$level.lef {M1 M2 M3 M4 M5 M6 M7} {} 0.0 0.0
}
