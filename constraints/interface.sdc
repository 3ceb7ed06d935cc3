set west_in [get_ports -filter "direction == input" in_*]
set west_out [get_ports -filter "direction == output" in_*]
set north_in [get_ports slice_res_*]
set north_out [get_ports slice_req_*]
set south_in [get_ports {out_ing_credit out_egr_credit}]
set south_out [get_ports -filter "direction == output" out_*]
set tap_in [get_ports {tms tdi}]
set tap_out [get_ports {tdo tdo_en}]
set scan_in [get_ports {scan_in* scan_en test_mode}]
set scan_out [get_ports scan_out*]

# outside loads and drivers
set_load 5 [all_outputs]
# The block's timing views leave the drivers out, because the chip's own
# driver would otherwise be counted a second time in every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk tck}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM Liberty views are typical only, so their own arcs take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set test [at_mean_arrival tck]

# west edge, context links
set_input_delay {*}$core -max 270 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 270 $west_out
set_output_delay {*}$core -min 0 $west_out

# north edge, match slices
set_input_delay {*}$core -max 340 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 340 $north_out
set_output_delay {*}$core -min 0 $north_out

# south edge, resolved contexts, pointer lanes and credits
set_input_delay {*}$core -max 300 $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max 300 $south_out
set_output_delay {*}$core -min 0 $south_out

# east edge, scan and test control on clk
set scan_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$core -max $scan_budget $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$core -min 0 $scan_out

# east edge, TAP on tck
set tap_budget [expr {0.2 * $tck_period}]
set_input_delay {*}$test -max $tap_budget $tap_in
set_input_delay {*}$test -min 0 $tap_in
set_output_delay {*}$test -max $tap_budget $tap_out
set_output_delay {*}$test -min 0 $tap_out

# tck is asynchronous to clk. Each crossing passes a two-flop synchronizer
# or is qualified by a synchronized done, so its paths are bounded to one
# clk period and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# no hold check on the bounded crossings above
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# rst_n and trst_n are asynchronous and reach only asynchronous clears and
# the ready gating, so they are bounded to one clk period and have no
# removal or hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# no removal or hold check on the bounded resets above
set_false_path -hold -from [get_ports {rst_n trst_n}]
