# usage: run in a level's layout environment (eco_env of flow/eco.mk) with SRAM_SLACK_DB and SRAM_SLACK_SPEF, a
# routed database and its slow extraction. For every SRAM macro of the level it prints the worst setup slack at
# SS into each group of data-side pins (wd_in, we_in, ce_in, addr_in) and the register that starts that path,
# and the worst setup slack at SS of the paths that start at its rd_out pins, with their end point. These are
# the figures that decide where a parity tree in front of the data pins fits (runs/par-timing-1.rst).
source scripts/routed_timing.tcl

open_routed $::env(SRAM_SLACK_DB) $::env(SRAM_SLACK_SPEF)
proc worst {args} {
  set path [lindex [find_timing_paths -corner SS -path_delay max {*}$args] 0]
  if {$path eq ""} {
    return [list none - -]
  }
  return [list [ps [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend macros [list [$inst getName] [[$inst getMaster] getName]]
  }
}
if {[llength $macros] == 0} {
  error "no SRAM macro in $::env(SRAM_SLACK_DB)"
}
puts "SRAM PIN SLACK $::env(SRAM_SLACK_DB)"
puts [format "%-28s %-16s %-8s %10s  %s" instance macro pins "setup SS" "worst path from (into) / to (out of rd_out)"]
foreach entry [lsort -index 0 $macros] {
  lassign $entry name master
  foreach group {wd_in we_in ce_in addr_in} {
    set pins [get_pins -quiet "$name/${group}*"]
    if {[llength $pins] == 0} {
      error "$name has no pin $group"
    }
    lassign [worst -to $pins] slack start
    puts [format "%-28s %-16s %-8s %10s  %s" $name $master $group $slack $start]
  }
  set pins [get_pins -quiet "$name/rd_out*"]
  lassign [worst -through $pins] slack start end
  puts [format "%-28s %-16s %-8s %10s  %s" $name $master rd_out $slack $end]
}
puts "SRAM PIN SLACK DONE"
