set clk_period 680
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is low during memory BIST, so the clock gates follow their
# enables and the TAP data registers take tck through the clock mux
set_case_analysis 0 [get_ports test_mode]
# scan_en is low during memory BIST
set_case_analysis 0 [get_ports scan_en]
# the BIST select register holds 1 for a whole run, so the SRAM inputs are
# timed from the BIST collars only. The flop has only an inverted output,
# which is therefore held at 0.
set_case_analysis 0 [get_pins u_mbist_ctrl.select_out*/QN]

source [file join [file dirname [info script]] interface.sdc]
