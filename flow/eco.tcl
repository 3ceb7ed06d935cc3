source [file dirname [info script]]/setup.tcl

# an ECO is a Tcl file of edits on the routed design, named by FLOW_ECO.
# Cells that it adds or moves lose their wires and are routed again.
read_guides $::env(FLOW_IN_GUIDES)

proc eco_round {} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  estimate_parasitics -global_routing
  global_route -start_incremental
  source $::env(FLOW_ECO)
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  detailed_route \
    -output_drc $::reports/eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1
  load_extraction eco
  report_worst_slack -max
  report_worst_slack -min
}

# The speed grade runs the ECO a second time on the wires of the first
# (FLOW_ECO_ROUNDS), because the first round times its new nets on
# estimates: in run fast19 a hold buffer that it put behind a BUFx2 read
# -8.42 ps of setup once routed, where the round had seen no violation.
set rounds 1
if {[info exists ::env(FLOW_ECO_ROUNDS)]} {
  set rounds $::env(FLOW_ECO_ROUNDS)
}
for {set round 1} {$round <= $rounds} {incr round} {
  eco_round
}
write_verilog $::env(FLOW_OUT_NETLIST)
write_stage eco
