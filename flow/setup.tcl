set platform $::env(PLATFORM_DIR)
set level $::env(LAYOUT_LEVEL)
set out $::env(LAYOUT_OUT)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(LAYOUT_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tag [string map {SLVT SL LVT L RVT R} [lindex $::env(LAYOUT_VT) 0]]
foreach vt $::env(LAYOUT_VT) {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(LAYOUT_MACRO_LEF) {
  read_lef $lef
}

# TIMING VIEWS
set corner $::env(LAYOUT_CORNER)
foreach vt $::env(LAYOUT_VT) {
  foreach family {AO_VT_C_nldm_211120.lib.gz INVBUF_VT_C_nldm_220122.lib.gz OA_VT_C_nldm_211120.lib.gz
                  SIMPLE_VT_C_nldm_211120.lib.gz SEQ_VT_C_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt C $corner] $family]
  }
}
foreach lib $::env(LAYOUT_MACRO_LIB) {
  read_liberty $lib
}

# Scan flops and clock gates come from the netlist and the scan swap only, and the four-drive flop
# has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

source $flow_dir/$level/settings.tcl

# PRODUCT VARIANT
# A variant's own settings add to the level's (flow/<level>/<variant>.tcl, where the variant has any); the row
# product at 900 MHz has none. A variant may also replace one of the level's scripts with its own
# (flow/<level>/<variant>/NAME), which the stages find through level_script.
set variant [expr {[info exists ::env(LAYOUT_VARIANT)] ? $::env(LAYOUT_VARIANT) : ""}]
if {$variant ne "" && [file exists $flow_dir/$level/$variant.tcl]} {
  source $flow_dir/$level/$variant.tcl
}
proc level_script {name} {
  set own [file join $::flow_dir $::level $::variant $name]
  if {$::variant ne "" && [file exists $own]} {
    return $own
  }
  return [file join $::flow_dir $::level $name]
}

# WIRE VALUES
# The platform gives M8 and M9 no resistance, which the grid analysis needs, and prices clock wires at
# an average layer; the tree will run on M5 and above.
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  set_wire_rc -clock -layer M5
}

proc load_stage {name} {
  read_db $::out/$name.odb
  read_sdc $::env(LAYOUT_SDC)
  set_wire_values
}

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}
