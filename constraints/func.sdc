set clk_period 680
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is low in functional operation, so the clock gates follow their
# enables and the TAP data registers take tck through the clock mux
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation, so no scan path is timed
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
