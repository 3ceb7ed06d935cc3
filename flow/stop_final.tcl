source [file dirname [info script]]/setup.tcl

# The ECO's gaps get fill of their own names, so that every filler and
# decap of release 1.1 keeps its name and place.
set fillers {}
foreach flavour $flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ECO_FILLER_ $fillers
check_placement -verbose

# threshold share and utilization, fillers and decaps left out
set cells 0
set slvt 0
set used 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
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
  [format "slvt_cells %d" $slvt] \
  [format "slvt_share %.4f" [expr {double($slvt) / $cells}]] \
  [format "utilization %.4f" [expr {$used / $core_area}]]] {
  puts "final: $line"
  puts $file $line
}
close $file

write_verilog $::env(FLOW_OUT_NETLIST)
write_stage final
