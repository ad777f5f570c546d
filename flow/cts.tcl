source [file join [file dirname [info script]] corners.tcl]

read_db $::env(LAYOUT_PLACED)
read_sdc $::env(LAYOUT_SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every switching port meets a buffer before any logic, as the sign-off's electrical check asks. Port
# registers that the placement left straight on their pins get one too.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK GATES
# Every gate is taken to SLVT, which shortens the insertion behind it. A gate in front of an SRAM drives
# a macro clock pin of 25 fF over some microns of wire, which takes a one-drive gate over 400 ps of slew
# at SS and a four-drive gate still over 80 ps at the instruction memory, so it gets eight times the drive.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  set gate [regsub {_[RL]$} $master _SL]
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set gate ICGx8DC_ASAP7_75t_SL
    }
  }
  $inst swapMaster [$db findMaster $gate]
}

# CLOCK TREE
source [level_script cts.tcl]
report_clock_latency -corner SS > $out/4_cts_tree.rpt

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, which the SDC finds only once the
# tree stands, so it is read again and the clocks are propagated again.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP REPAIR
# Routing takes some of the slack, so setup is repaired with a margin in hand.
set setup_margin 20
repair_design
repair_timing -setup -setup_margin $setup_margin

# HOLD REPAIR
# The scan enable is left free while hold is repaired, so that the chains' shift paths, which sign-off
# times in the shift mode at both corners, get their hold buffers too.
# Hold read on the extracted wires came out a few ps worse than on the placement estimate, hence the margin.
set hold_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

save_stage 4_cts

# REPORTS
report_stage 4_cts
