set mode $::env(MODE)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design halley
read_sdc $::env(SDC)

# ideal clocks and no wires: a first look at each mode before layout
puts "mode $mode"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach clock {clk tck} {
    puts "worst setup to $clock"
    report_checks -path_delay max -to [get_clocks $clock] -format end
    puts "worst hold to $clock"
    report_checks -path_delay min -to [get_clocks $clock] -format end
}
report_checks -path_delay max -fields {slew cap fanout}
check_setup -verbose
