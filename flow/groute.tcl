source [file dirname [info script]]/setup.tcl

# the stock quarter off every layer, and more off M2, which the pins crowd
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.4
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
# extracted routes read hold up to 8 ps worse than these estimates at the
# west input registers, so the margin is wider than in the tree stage
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/groute_hold.txt
write_guides $::env(FLOW_OUT_GUIDES)
write_stage groute
