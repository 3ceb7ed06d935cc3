source [file dirname [info script]]/setup.tcl

read_guides $::env(FLOW_IN_GUIDES)
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1

check_antennas
load_extraction route
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/route_hold.txt
write_verilog $::env(FLOW_OUT_NETLIST)
write_stage route
