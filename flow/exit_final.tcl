source [file dirname [info script]]/setup.tcl

# The exit change adds no cell, so every filler and decap of release 2.2
# stays as it was and none is placed.
check_placement -verbose

# threshold share and utilization, fillers and decaps left out
set cells 0
set slvt 0
set fill 0
set used 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set file [open $reports/figures.txt w]
foreach line [list \
  [format "cells %d" $cells] \
  [format "fill_cells %d" $fill] \
  [format "slvt_cells %d" $slvt] \
  [format "slvt_share %.4f" [expr {double($slvt) / $cells}]] \
  [format "utilization %.4f" [expr {$used / $core_area}]]] {
  puts "final: $line"
  puts $file $line
}
close $file

write_verilog $::env(FLOW_OUT_NETLIST)
write_stage final
