# Overflow counts where the demand of an edge exceeds its tracks. The report measures every edge against
# its capacity less the layer adjustment, which is a reserve that detailed routing uses for pin access, so an
# edge that stays within the smallest reserve is listed and counted but does not stop the stage.
# Returns the edges within the reserve and those beyond it, and stops on any entry that cannot be read.
proc congestion_edges {report_file reserve} {
  if {![file exists $report_file]} {
    return {0 0}
  }
  set file [open $report_file]
  set report [read $file]
  close $file

  # Each entry starts at its violation type and must hold exactly one comment line with its capacity and usage.
  set entries 0
  set readings {}
  set counts {}
  foreach line [split $report "\n"] {
    if {[regexp {^violation type:} $line]} {
      incr entries
    } elseif {[regexp {^\s*comment: capacity:(\d+) usage:(\d+) congestion:\d+\s*$} $line -> capacity usage]} {
      lappend readings $capacity $usage
      dict incr counts $entries
    }
  }
  set read_entries 0
  dict for {entry count} $counts {
    if {$entry > 0 && $count == 1} {
      incr read_entries
    }
  }
  if {$entries == 0 && [string trim $report] ne ""} {
    error "the congestion report $report_file holds no entry that can be read"
  }
  if {$read_entries != $entries || [llength $readings] != 2 * $entries} {
    error "the congestion report $report_file holds $entries entries, of which $read_entries could be read"
  }

  set over_reserve 0
  set within_reserve 0
  foreach {capacity usage} $readings {
    if {$usage > $capacity / (1.0 - $reserve)} {
      incr over_reserve
    } else {
      incr within_reserve
    }
  }
  return [list $within_reserve $over_reserve]
}

# STAND-ALONE
# tclsh flow/congestion.tcl REPORT RESERVE reads one report outside a session. A missing report fails here,
# since only the route stage knows that the router leaves none without overflow.
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  lassign $argv report_file reserve
  if {[llength $argv] != 2 || ![file exists $report_file] || ![string is double -strict $reserve]} {
    puts "FAIL no congestion report and reserve given, or no report $report_file"
    exit 1
  }
  if {[catch {congestion_edges $report_file $reserve} edges]} {
    puts "FAIL $edges"
    exit 1
  }
  lassign $edges within_reserve over_reserve
  puts "congestion report $report_file: $within_reserve edges within the reserve, $over_reserve beyond it"
}
