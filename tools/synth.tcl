set out $::env(SYNTH_OUT)
file mkdir $out

# libraries and wires
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the layout flow swaps every
# plain flop for SDFH, so flops must map to DFFHQN. Flops and latches stay
# in LVT. Scan flops are left to layout.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
    DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}

# registers
# Without the keep policy synthesis joins or drops registers that are
# constant, equal or complementary from reset on, which the sign-off rtl
# check cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

read_rtl -top halley -parameter SLICES=$::env(SLICES) {*}$argv
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival, so the tree's latency
# cancels at the ports. A latency of 0 keeps synthesis from charging the
# whole estimated tree to the port paths.
set_clock_latency 0 [all_clocks]

# a clock gate whose enable is constant would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 20 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/halley.v

# counts
set total 0
set logic 0
set registers 0
set gates 0
set macros 0
set slvt 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}
foreach cell [get_cells -hierarchical *] {
    incr total
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
    }
    if {[string match ICG* $master]} {
        incr gates
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {![get_property $cell is_buffer] && ![string match TIE* $master]} {
        incr logic
    }
}
set summary [open $out/summary.txt w]
puts $summary "slices $::env(SLICES)"
puts $summary "cells $total"
puts $summary "logic_cells $logic"
puts $summary "registers $registers"
puts $summary "clock_gates $gates"
puts $summary "macros $macros"
puts $summary "slvt_share [format %.3f [expr {double($slvt) / ($total - $macros)}]]"
puts $summary "slack_before_repair_ps [format %.1f [worst_slack -max]]"
close $summary
