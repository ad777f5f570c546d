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

# Abstract options of the tile
set abstract_options {-bloat_occupied_layers}
write_views $::env(HANDOFF_VIEWS_OUT) $abstract_options "$level routed ($layout), with its clock tree and extracted\
  parasitics, and the views [join $block_views {, }] for its blocks, at corner $corner."
