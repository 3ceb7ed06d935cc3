source [file dirname [info script]]/setup.tcl

# parasitics as far as the stage has wires
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  load_extraction report
} else {
  estimate_parasitics -placement
}

set mode [file rootname [file tail $::env(FLOW_SDC)]]
puts "mode $mode"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only
}
puts "worst setup paths"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3
puts "worst hold paths"
report_checks -path_delay min -group_path_count 10 -format end
report_clock_skew
check_setup -verbose
