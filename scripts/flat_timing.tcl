source [file join [file dirname [info script]] layout_common.tcl]
# FLAT TIMING ACROSS BOTH LEVELS
# One corner and one mode a session: the top's netlist linked with the cluster's, each level's SPEF, and
# the top's mode SDC. The environment names the files, the corner and the limits, and FLAT_EXTRA_SDC may
# add constraints.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set platform $::env(PLATFORM_DIR)
set top_netlist $::env(FLAT_TOP_NETLIST)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set block_spef $::env(FLAT_BLOCK_SPEF)
# A variant with SRAMs of its own names its constraints (FLAT_SDC) and its SRAMs (FLAT_SRAMS).
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/jinghu_dsp.$mode.sdc"}]
set srams [expr {[info exists ::env(FLAT_SRAMS)] ? $::env(FLAT_SRAMS) : "fakeram7_256x32 fakeram_256x128"}]
set blocks {u_cluster0 u_cluster1 u_cluster2 u_cluster3}

proc verdict {} {
  check_verdict "FLAT TIMING" ": $::corner $::mode"
}

set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO_VT_C_nldm_211120.lib.gz INVBUF_VT_C_nldm_220122.lib.gz OA_VT_C_nldm_211120.lib.gz
                  SIMPLE_VT_C_nldm_211120.lib.gz SEQ_VT_C_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt C $corner] $family]
  }
}
# The SRAMs have a typical view only, which stands in at both corners.
foreach sram $srams {
  lappend libraries $platform/lib/NLDM/$sram.lib
}

foreach file [concat $libraries [list $top_netlist $block_netlist $top_spef $block_spef $sdc]] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {$failures > 0} {
  verdict
}

# INPUT DIGESTS
# The hand-off takes this log only for the netlists and SPEF whose sha256 is printed here.
foreach file [list $top_netlist $block_netlist $top_spef $block_spef] {
  puts "sha256 [lindex [exec sha256sum $file] 0] [exec realpath $file]"
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
read_verilog $block_netlist
read_verilog $top_netlist
link_design jinghu_dsp
foreach block $blocks {
  if {[get_cells -quiet $block] eq ""} {
    fail "the top has no instance $block"
  }
}

# PARASITICS
read_spef $top_spef
foreach block $blocks {
  read_spef -path $block $block_spef
}
# Outputs left open, such as the carry of a half adder, have no net and need no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  # A net with no load, such as the unused carry of an adder kept as a wire, needs no parasitics either.
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {$loads ne "" || $ports ne ""} {
    incr missing
  }
}
puts "drivers without parasitics $missing"
if {$missing > 0} {
  fail "$missing driven nets have no or partial parasitics"
}

# CONSTRAINTS
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# SETUP AND HOLD
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  puts [format "%s worst slack %.1f ps, total negative slack %.1f ps" $check $worst $total]
  if {$worst < 0} {
    fail [format "%s misses by %.1f ps at %s in %s" $check [expr {-$worst}] $corner $mode]
  }
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded
}

# CLOCK INSERTION AND SKEW
# From the clk port to the clock pin of every rising-edge register of both levels. Insertion is the late
# arrival, derate included; skew is the spread of the arrivals midway between early and late. The spread from
# the earliest early to the latest late arrival is printed beside it, which is what a skew report with the
# derates and without common-path credit shows. SRAMs and clock gates are no registers of the tree and are
# left out.
set latency_limit $::env(FLAT_LATENCY_PS)
set skew_limit $::env(FLAT_SKEW_PS)
set rise [lindex [[lindex [get_clocks clk] 0] waveform] 0]
set sinks 0
set late_pin ""
set first_pin ""
set last_pin ""
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
    fail "no rising clock arrival at [get_full_name $pin]: $report"
    continue
  }
  set middle [expr {($early + $late) / 2 - $rise}]
  set early [expr {$early - $rise}]
  set late [expr {$late - $rise}]
  if {$sinks == 0 || $late > $latest} {
    set latest $late
    set late_pin [get_full_name $pin]
  }
  if {$sinks == 0 || $early < $earliest} {
    set earliest $early
    set early_pin [get_full_name $pin]
  }
  if {$sinks == 0 || $middle < $first} {
    set first $middle
    set first_pin [get_full_name $pin]
  }
  if {$sinks == 0 || $middle > $last} {
    set last $middle
    set last_pin [get_full_name $pin]
  }
  incr sinks
}
if {$sinks == 0} {
  fail "no register is clocked by clk"
  verdict
}
set skew [expr {$last - $first}]
puts [format "clock sinks %d" $sinks]
puts [format "insertion %.1f ps at %s" $latest $late_pin]
puts [format "earliest mean arrival %.1f ps at %s" $first $first_pin]
puts [format "latest mean arrival %.1f ps at %s" $last $last_pin]
puts [format "skew %.1f ps" $skew]
puts [format "earliest early arrival %.1f ps at %s" $earliest $early_pin]
puts [format "derated skew %.1f ps, from the earliest early to the latest late arrival" [expr {$latest - $earliest}]]
if {$corner eq $::env(FLAT_LATENCY_CORNER) && $latest > $latency_limit} {
  fail [format "insertion %.1f ps is above %s ps" $latest $latency_limit]
}
if {$skew > $skew_limit} {
  fail [format "skew %.1f ps is above %s ps" $skew $skew_limit]
}
if {$latest - $earliest > $skew_limit} {
  fail [format "derated skew %.1f ps is above %s ps" [expr {$latest - $earliest}] $skew_limit]
}

verdict
