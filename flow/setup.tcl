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
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform/lef/$macro.lef
}
foreach file $lef_files {
  read_lef $file
}

# timing corners, slow for setup and fast for hold; a timing view takes
# one corner a session
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach {corner kit_corner} {slow SS fast FF} {
  if {$corner ni $corners} {
    continue
  }
  foreach flavour $flavours {
    set vt [dict get $flavour_names $flavour]
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
      read_liberty -corner $corner $file
      lappend corner_libraries($corner) $file
    }
  }
  # the fakeram views have one corner only, and the SDC derates them
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    lappend corner_libraries($corner) $platform/lib/NLDM/$macro.lib
  }
}

# design
if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
  read_def $::env(FLOW_IN)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

# spare cells and their ties stay out of every repair and of the tree
if {[llength [get_cells -quiet spare_*]] > 0} {
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*]
}

if {[info exists ::env(FLOW_CLOCK_TREE_BUILT)] && $::env(FLOW_CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
if {[info exists ::env(FLOW_TIMING_VIEW)]} {
  set ::timing_view 1
}
# The layout times modes func and shift together, each with its own
# constraints as sign-off reads them, so that the scan_en and capture paths
# of mode shift get their repair at 5 ns. Reports of one mode read that
# mode alone.
proc read_mode {mode file} {
  with_output_to_variable messages [list read_sdc -mode $mode $file]
  puts -nonewline $messages
  append ::constraint_messages $messages
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc read_constraints {} {
  set ::constraint_messages ""
  set main [file rootname [file tail $::env(FLOW_SDC)]]
  if {[info exists ::env(FLOW_MODE_REPORT)]} {
    read_mode $main $::env(FLOW_SDC)
    return
  }
  read_mode $main $::env(FLOW_SDC)
  read_mode shift [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
  if {[llength [get_scenes -modes shift]] == 0} {
    foreach corner {slow fast} {
      define_scene shift_$corner -mode shift -liberty $::corner_libraries($corner)
    }
  }
  set_mode $main
}

# The port budgets name the register nearest the mean clock arrival, and
# sign-off names it on the extracted wires. With FLOW_SIGNOFF_TIMING a
# routed layout behind a built tree is therefore extracted before its
# constraints are read, at the end of this file. Read on bare wires, the
# north inputs counted from a register 5 ps earlier at the slow corner.
set signoff_timing [expr {[info exists ::env(FLOW_SIGNOFF_TIMING)] && $::env(FLOW_SIGNOFF_TIMING)}]
set extract_first 0
if {$signoff_timing && [info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set extract_first 1
      break
    }
  }
}
if {!$extract_first} {
  read_constraints
}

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

# The router's capacity is a quarter off every layer, the stock figure,
# and more off M2, which the pins crowd. The speed grade's placer judges
# its routes by the same capacity.
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M2 0.4
}

# tiny cells congest the pins, and the flops of the HQx4 kind have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# the cuts take the resistances of the wire estimates above, as they do in
# sign-off's extraction, in place of the technology LEF's
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set extract_script [file join [file dirname [info script]] extract.tcl]

# extracted parasitics reach the timer through a SPEF file, once for each
# scene, so that every corner and mode sees the same wires.
proc load_extraction {name} {
  foreach {cut ohms} $::cut_ohms {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  set spef $::reports/$name.spef
  if {$::signoff_timing} {
    signoff_extraction $name $spef
  } else {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
  }
  set ::spef $spef
  read_extraction
}

proc read_extraction {} {
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $::spef
  }
}

# With FLOW_SIGNOFF_TIMING OpenROAD's own extractor reads a DEF of the
# layout, as sign-off's does. The router's extractor gives 9% more wire
# capacitance from the same rules, and moved the north inputs' slack by
# up to 5 ps either way.
proc signoff_extraction {name spef} {
  set def $::reports/${name}_extract.def
  set log $::reports/${name}_extract.log
  file delete -force $spef
  write_def $def
  set ::env(FLOW_EXTRACT_DEF) $def
  set ::env(FLOW_EXTRACT_SPEF) $spef
  set ::env(FLOW_EXTRACT_LEFS) $::lef_files
  set ::env(FLOW_EXTRACT_RULES) $::platform/rcx_patterns.rules
  set ::env(FLOW_CUT_OHMS) $::cut_ohms
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $::extract_script > $log 2>@1} message]} {
    error "extraction of $name failed, see $log: $message"
  }
  if {![file exists $spef]} {
    error "extraction of $name wrote no $spef, see $log"
  }
  file delete $def
  puts "extraction: $name by OpenROAD, log $log"
}

# supplies of every cell, also of those that later steps add
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

proc write_stage {name} {
  global_connect
  write_def $::env(FLOW_OUT)
  puts "stage $name written to $::env(FLOW_OUT)"
}

if {$extract_first} {
  load_extraction [file rootname [file tail $::env(FLOW_SDC)]]_input
  read_constraints
  read_extraction
}
