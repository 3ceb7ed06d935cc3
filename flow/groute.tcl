source [file dirname [info script]]/setup.tcl

# The router writes a congestion report only when there is congestion, so
# those of an earlier run go first.
file delete -force $reports/congestion.rpt $reports/congestion_final.rpt
set_route_adjustments
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
# Every mode holds test_mode by case analysis, and the timer then sees no
# slew on its nets, which reach the select of every clock gate and of the
# TAP clock mux. The case is lifted while the design is repaired.
set test_mode_values {func 0 shift 1 mbist 0}
foreach mode [get_modes] {
  set_mode [get_name $mode]
  unset_case_analysis [get_ports test_mode]
}
repair_design
foreach mode [get_modes] {
  set_mode [get_name $mode]
  set_case_analysis [dict get $test_mode_values [get_name $mode]] [get_ports test_mode]
}
set_mode func
repair_timing -setup -setup_margin 0
# Extracted routes read hold up to 8 ps worse than these estimates at the
# west input registers, and sign-off read the BIST done synchronizer 10 ps
# worse in mode shift, so the margin is wider than in the tree stage.
# Release 2.4 repairs hold with less in hand here (FLOW_GROUTE_HOLD_MARGIN),
# since its ECO repairs the rest on extracted wires, and the buffers that
# padded paths beyond 5 ps of final slack drew 1.34 mW in release 2.2.
set hold_margin 15
if {[info exists ::env(FLOW_GROUTE_HOLD_MARGIN)]} {
  set hold_margin $::env(FLOW_GROUTE_HOLD_MARGIN)
}
if {$hold_margin ne "off"} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement

# The router reports the edges left over their adjusted capacity only
# when there are some, so the count is read from its messages and
# written once, zero included. Those edges are listed in the second
# congestion report.
with_output_to_variable route_messages {global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt}
puts -nonewline $route_messages
set overflow 0
if {[regexp {GRT-9010\] ([0-9]+) gcell edges} $route_messages -> edges]} {
  set overflow $edges
}
puts "groute: $overflow gcell edges over the adjusted capacity"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/groute_hold.txt
write_guides $::env(FLOW_OUT_GUIDES)
write_stage groute
