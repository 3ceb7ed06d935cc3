source [file dirname [info script]]/setup.tcl

# each threshold flavour needs fillers of its own implant
set fillers {}
foreach flavour $flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose

write_verilog $::env(FLOW_OUT_NETLIST)
write_stage final
