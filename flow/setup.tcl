set design halley
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# threshold flavours that synthesis may use
set flavours {L SL}
if {[info exists ::env(FLOW_FLAVOURS)]} {
  set flavours $::env(FLOW_FLAVOURS)
}
set flavour_names {L LVT SL SLVT R RVT}
set macro_masters {fakeram_256x64 fakeram7_256x32}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# timing corners, slow for setup and fast for hold
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach flavour $flavours {
    set vt [dict get $flavour_names $flavour]
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  # the fakeram views have one corner only, and the SDC derates them
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# design
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
  read_def $::env(FLOW_IN)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

if {[info exists ::env(FLOW_CLOCK_TREE_BUILT)] && $::env(FLOW_CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
# the layout leaves scan_en free, so that the shift paths behind it are
# repaired too. Reports of a mode keep its constraints as written.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {![info exists ::env(FLOW_MODE_REPORT)]} {
    unset_case_analysis [get_ports scan_en]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints

# wire estimates
source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
# the platform's clock wire value is about three times the resistance of M5,
# on which the tree is routed
set_wire_rc -clock -layer M5

# signals stay on M1 to M7, M8 and M9 carry power only
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
  set_layers
}

# tiny cells congest the pins, and the flops of the HQx4 kind have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# extracted parasitics reach the timer through a SPEF file, once for each
# corner, so that both corners see the same wires.
proc load_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::reports/$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# supplies of every cell, also of those that later steps add
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

proc write_stage {name} {
  global_connect
  write_def $::env(FLOW_OUT)
  puts "stage $name written to $::env(FLOW_OUT)"
}
