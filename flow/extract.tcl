foreach file $::env(FLOW_EXTRACT_LEFS) {
  read_lef $file
}
read_def $::env(FLOW_EXTRACT_DEF)

foreach {cut ohms} $::env(FLOW_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_EXTRACT_RULES)
write_spef $::env(FLOW_EXTRACT_SPEF)
