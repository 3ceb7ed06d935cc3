source [file dirname [info script]]/setup.tcl

# One session checks one mode with its own SDC, and the mode func session
# also checks the layout itself. A miss passes only where tb/pending
# lists its key, which starts with the level's name, with the figure.
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set failures 0
set checks 0

set pending {}
set pending_file tb/pending
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict set pending [lindex $line 0] [string trim [string range $line [string length [lindex $line 0]] end]]
  }
  close $file
}

set level halley
if {[info exists ::env(FLOW_LEVEL)]} {
  set level $::env(FLOW_LEVEL)
}
set stage routed
if {[info exists ::env(FLOW_STAGE)]} {
  set stage $::env(FLOW_STAGE)
}

proc check {key ok message} {
  incr ::checks
  set key [expr {$::stage eq "place" ? "$::level.place_$key" : "$::level.$key"}]
  if {[dict exists $::pending $key]} {
    set row [dict get $::pending $key]
    if {$ok} {
      puts "FAIL  $message, but $::pending_file still lists $key: remove the row"
      incr ::failures
    } elseif {![regexp {[0-9]} $row]} {
      puts "FAIL  $message, and the row $key in $::pending_file gives no figure"
      incr ::failures
    } else {
      puts "open  $message (pending $key: $row)"
    }
  } elseif {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc finish {} {
  puts "$::checks checks, $::failures failed"
  exit [expr {$::failures > 0 || $::checks == 0}]
}

# The gate runs on the routed design after its ECO, or on the placed
# design (FLOW_STAGE place) with estimated wires and ideal clocks, where
# hold and the wiring are not judged yet.
set block [ord::get_db_block]
if {$stage eq "place"} {
  estimate_parasitics -placement
  set kinds {setup max}
} else {
  foreach name {FLOW_SPEF FLOW_DRC_REPORT} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      check flow_inputs 0 "$name names a report that exists"
      finish
    }
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
  }
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    check flow_inputs 0 "the clock tree is built (FLOW_CLOCK_TREE_BUILT)"
    finish
  }
  set kinds {setup max hold min}
}
set unmatched [regexp -all -line -inline {^.*(not found|matches nothing|no objects).*$} $::constraint_messages]
foreach line $unmatched {
  puts "      $line"
}
check flow_constraints_$mode [expr {[llength $unmatched] == 0}] \
  "mode $mode: every object that the constraints name exists ([llength $unmatched] messages of a missing one)"

with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set setup_text [string trim $setup_text]
if {$setup_text ne ""} {
  puts [join [lrange [split $setup_text "\n"] 0 20] "\n"]
}
check flow_unconstrained_$mode [expr {$setup_text eq ""}] "mode $mode: check_setup finds no unconstrained endpoint, unclocked register or loop"

# worst slack of each kind at each corner
foreach {kind delay} $kinds {
  set worst ""
  set where ""
  foreach corner {slow fast} {
    with_output_to_variable text [list report_checks -path_delay $delay -corner $corner -format slack_only]
    # group names may hold spaces ("path delay"), and a line that is
    # neither a header nor a group's slack fails the check
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(.+?)\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> group slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set where "$corner, group $group"
        }
      } elseif {[string trim $line] ne "" && ![regexp {^\s*(Group\s+Slack|-+)\s*$} $line]} {
        puts "      unread: $line"
        set worst -1e9
        set where "$corner, a line of the report could not be read"
      }
    }
  }
  if {$worst eq ""} {
    check flow_${kind}_$mode 0 "mode $mode: worst $kind slack could not be read"
    continue
  }
  check flow_${kind}_$mode [expr {$worst >= 0}] [format "mode %s: worst %s slack %.2f ps (%s)" $mode $kind $worst $where]
}

if {$mode ne "func"} {
  finish
}

# macros placed, inside the core and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend bad "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] leaves the core"
  }
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} {
      continue
    }
    set ob [$other getBBox]
    if {[$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax] && [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
foreach line $bad {
  puts "      $line"
}
check flow_macros [expr {[llength $macros] > 0 && [llength $bad] == 0}] "[llength $macros] macros placed inside the core without overlap"

set placement_ok [expr {![catch {check_placement -verbose} message]}]
check flow_placement $placement_ok "check_placement is clean"

# supplies: every supply pin on its net, and each net's grid whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
check flow_supply [expr {$loose == 0}] "every supply pin is connected ($loose loose)"
foreach net {VDD VSS} {
  check flow_supply_$net [expr {![catch {check_power_grid -net $net} message]}] "check_power_grid on $net"
}
if {$stage eq "place"} {
  finish
}

# routing: every signal net with two or more pins has wires, and they close
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "      [$net getName] has no wires"
    }
  }
}
check flow_unrouted [expr {$unrouted == 0}] "every signal net is routed ($unrouted without wires)"
set opens [check_wiring]
check flow_opens [expr {[string is integer -strict $opens] && $opens == 0}] "check_wiring finds no open ($opens faults)"

# the router's own violations, from its report
set file [open $::env(FLOW_DRC_REPORT)]
set text [read $file]
close $file
set markers [regexp -all {violation type} $text]
set parsed [expr {$markers > 0 || [string trim $text] eq ""}]
check flow_router_drc [expr {$parsed && $markers == 0}] \
  [expr {$parsed ? "router DRC violations: $markers" : "the router's report $::env(FLOW_DRC_REPORT) could not be read"}]

finish
