# Release 2.4's last repair is the speed grade's, with cells downsized on
# the wires of every round but the last. The last round then times and
# repairs the downsized layout on its own routed wires, and nothing
# changes after it, since cells downsized after the last repair would be
# timed on estimates (run fast19 lost 8.42 ps that way on new nets).
load_extraction eco_input
repair_timing -hold -hold_margin 0.5
repair_timing -setup -setup_margin 1 -few_cells -skip_cell_moves

# downsizing
if {$::round < $::rounds} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -recover_power 100 -setup_margin $::env(FLOW_ECO_DOWNSIZE_MARGIN) -skip_cell_moves
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "eco: round $::round downsized $resized cells"
  report_worst_slack -max
  report_worst_slack -min
}
