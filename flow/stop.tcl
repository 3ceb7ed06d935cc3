source [file dirname [info script]]/setup.tcl

# The stop-flag change on release 1.1's final layout. Nets whose pins
# change lose their wires and are routed again, the rest stay as routed.
read_guides $::env(FLOW_IN_GUIDES)
global_route -start_incremental
source [file dirname [info script]]/stop_edit.tcl
check_placement -verbose
write_def $reports/edit.def

set routed_again 0
dict for {name net} $touched_nets {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed_again
}
puts "stop: $routed_again nets routed again"

# The router reports the edges left over their adjusted capacity only
# when there are some, so the count is read from its messages and
# written once, zero included.
with_output_to_variable route_messages {global_route -end_incremental -congestion_report_file $reports/congestion.rpt}
puts -nonewline $route_messages
set overflow 0
if {[regexp {GRT-9010\] ([0-9]+) gcell edges} $route_messages -> edges]} {
  set overflow $edges
}
puts "stop: $overflow gcell edges over the adjusted capacity"

detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
load_extraction eco
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells *eco_stop_keep]] -digits 1
report_checks -path_delay min -to [get_pins -of_objects [get_cells *_stop\$_DFF_P_] -filter "direction == input"] -digits 1
write_verilog $::env(FLOW_OUT_NETLIST)
write_stage stop
