set clk_period 5000
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan test holds test_mode high: the clock gates are open, the TAP data
# registers take clk through the clock mux and scan controls the core reset.
# scan_en stays free, so shift and capture paths are both timed, also
# between the core tree and the TAP data-register branch.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interface.sdc]
