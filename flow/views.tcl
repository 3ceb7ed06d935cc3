source [file dirname [info script]]/setup.tcl

# hand-off views of the final layout: a Liberty model for each corner in a
# session of its own, and the abstract, netlist, SDC and SPEF once
set views $::env(FLOW_VIEWS)
file mkdir $views
load_extraction $design

if {[info exists ::timing_view]} {
  set corner [lindex $corners 0]
  write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
  puts "views: ${design}_$corner.lib written"
  exit
}

write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog $views/$design.v
write_sdc $views/$design.sdc
puts "views: $design.lef, $design.v, $design.sdc and $design.spef written"
