source [file dirname [info script]]/setup.tcl

# The exit change on release 2.2's final layout, on spare cells only. The
# nets whose pins change lose their wires and are routed again, and every
# other wire stays as routed.
read_guides $::env(FLOW_IN_GUIDES)
global_route -start_incremental
source [file dirname [info script]]/exit_edit.tcl
check_placement -verbose

set routed_again {}
dict for {name net} $touched_nets {
  if {[$net isSpecial]} {
    error "exit: the edit touched the special net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend routed_again [plain $name]
}
set file [open $reports/nets_routed.txt w]
puts $file [join [lsort $routed_again] "\n"]
close $file
puts "exit: [llength $routed_again] nets routed again"

# The router reports the edges left over their adjusted capacity only
# when there are some, so the count is read from its messages.
with_output_to_variable route_messages {global_route -end_incremental -congestion_report_file $reports/congestion.rpt}
puts -nonewline $route_messages
set overflow 0
if {[regexp {GRT-9010\] ([0-9]+) gcell edges} $route_messages -> edges]} {
  set overflow $edges
}
puts "exit: $overflow gcell edges over the adjusted capacity"

detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1

# timing through the new logic, on the extracted wires
load_extraction eco
report_worst_slack -max
report_worst_slack -min
set file [open $reports/timing_exit.tsv w]
puts $file "spare\trole\tsetup_ps\tsetup_endpoint\thold_ps\thold_endpoint"
set outputs {}
foreach item $used {
  lassign $item inst role
  set pin [get_pins "[plain [$inst getName]]/Y"]
  lappend outputs $pin
  set line [list [plain [$inst getName]] $role]
  foreach delay {max min} {
    set path ""
    foreach candidate [find_timing_paths -through $pin -path_delay $delay] {
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    if {$path eq ""} {
      error "exit: no $delay path through [get_full_name $pin]"
    }
    lappend line [format %.2f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
  }
  puts $file [join $line "\t"]
  puts "exit: timing [join $line { }]"
}
close $file
report_checks -path_delay max -through $outputs -group_path_count 4 -digits 1 > $reports/timing_exit_setup.rpt
report_checks -path_delay min -through $outputs -group_path_count 4 -digits 1 > $reports/timing_exit_hold.rpt

write_verilog $::env(FLOW_OUT_NETLIST)
write_stage exit
