set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
set checks 0

proc check {ok message} {
  incr ::checks
  if {$ok} {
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

foreach name {POWER_DEF POWER_ACTIVITY POWER_MACRO_LIBS POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check 0 "$name is given"
    finish
  }
}
set inputs [list $::env(POWER_DEF) $::env(POWER_ACTIVITY) {*}$::env(POWER_MACRO_LIBS)]
foreach name {POWER_GUIDES POWER_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file exists $file]} {
    check 0 "$file exists"
    finish
  }
}

# typical corner, every flavour, and the SRAM views without their own power
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
}
foreach lib $::env(POWER_MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]

# wires: the global routes of the stage, or a SPEF, else the placement
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set_wire_rc -clock -layer M5
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set parasitics "spef"
  read_spef $::env(POWER_SPEF)
} elseif {[info exists ::env(POWER_GUIDES)] && $::env(POWER_GUIDES) ne ""} {
  set parasitics "global routes"
  read_guides $::env(POWER_GUIDES)
  estimate_parasitics -global_routing
} else {
  set parasitics "placement"
  estimate_parasitics -placement
}

# Every pin takes its activity from the workload's file by name. The
# builder names the tree's cells anew in every trial, so the tree's pins
# take that of the clock, the gate or the TAP clock mux above them, and a
# gate copy that of the RTL gate it copies.

# the file counts transitions per second, the commands per ns
set_cmd_units -time ns
set file [open $::env(POWER_ACTIVITY)]
set entries 0
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
    set activity([subst -nocommands -novariables $key]) [list [expr {$density * 1e-9}] $duty]
    incr entries
  }
}
close $file
check [expr {$entries > 0}] "$entries activities read from $::env(POWER_ACTIVITY)"

proc activity_of {key} {
  if {![info exists ::activity($key)]} {
    return {}
  }
  return $::activity($key)
}

proc set_activity {pin values} {
  lassign $values density duty
  set_power_activity -pins $pin -density $density -duty $duty
}

set annotated 0
foreach pin [get_pins -hierarchical *] {
  set values [activity_of [string map {\\ {} / .} [get_full_name $pin]]]
  if {$values ne ""} {
    set_activity $pin $values
    incr annotated
  }
}
foreach port [all_inputs] {
  set values [activity_of [get_full_name $port]]
  if {$values ne ""} {
    lassign $values density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated
  }
}
puts "power: $annotated pins and ports take their activity from the file"

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc annotate {iterm values} {
  set_activity [sta_pin $iterm] $values
}

# the gate in the workload's file that a copy stands for
proc gate_key {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[activity_of $name.GCLK] ne ""} {
    return $name
  }
  regsub {_clock_tap_[0-9]+(_[0-9]+)?$} $name {} original
  if {[activity_of $original.GCLK] ne ""} {
    return $original
  }
  return ""
}

set mux_pattern {*u_dr_clock_mux.u_mux}
set buffers {}
set gates {}
set others {}
set sinks 0
set missing {}
set nets {}
foreach port {clk tck} {
  set values [activity_of $port]
  if {$values eq ""} {
    lappend missing $port
    continue
  }
  lappend nets [list [[$block findBTerm $port] getNet] $values]
}
set seen {}
while {[llength $nets] > 0} {
  set nets [lassign $nets item]
  lassign $item net values
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    annotate $iterm $values
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          break
        }
      }
      annotate $output $values
      lappend buffers $inst
      lappend nets [list [$output getNet] $values]
    } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set key [gate_key $inst]
      if {$key eq ""} {
        lappend missing [$inst getName]
        continue
      }
      foreach pin {ENA SE GCLK} {
        annotate [$inst findITerm $pin] [activity_of $key.$pin]
      }
      lappend gates $inst
      lappend nets [list [[$inst findITerm GCLK] getNet] [activity_of $key.GCLK]]
    } elseif {[string match $mux_pattern [$inst getName]]} {
      set key "[string map {\\ {}} [$inst getName]].Y"
      if {[activity_of $key] eq ""} {
        lappend missing $key
        continue
      }
      if {[lsearch -exact $others $inst] < 0} {
        lappend others $inst
        annotate [$inst findITerm Y] [activity_of $key]
        lappend nets [list [[$inst findITerm Y] getNet] [activity_of $key]]
      }
    } else {
      incr sinks
    }
  }
}
check [expr {[llength $missing] == 0}] "every root, gate and mux of the tree has an activity in the workload's file[expr {[llength $missing] ? ", not [lrange $missing 0 4]" : ""}]"
check [expr {[llength $buffers] > 0 && [llength $gates] > 0 && $sinks > 0}] \
  "the tree has [llength $buffers] buffers, [llength $gates] gates and $sinks sinks"

# power of each tree cell, its output net's switching included
set report [open $::env(POWER_REPORT) w]
puts $report "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set total {}
set by_cell {}
foreach {kind cells} [list buffer $buffers gate $gates other $others] {
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set power [sta::instance_power [get_cells [$inst getName]] $scene]
    puts $report [join [list [$inst getName] $master $kind {*}$power] \t]
    dict incr count $kind
    dict set total $kind [expr {[dict exists $total $kind] ? [dict get $total $kind] + [lindex $power 3] : [lindex $power 3]}]
    set cell_key [list $kind $master]
    if {[dict exists $by_cell $cell_key]} {
      lassign [dict get $by_cell $cell_key] cell_count cell_power
      dict set by_cell $cell_key [list [incr cell_count] [expr {$cell_power + [lindex $power 3]}]]
    } else {
      dict set by_cell $cell_key [list 1 [lindex $power 3]]
    }
  }
}
close $report

puts "power: $::env(POWER_DEF), wires from the $parasitics, activity $::env(POWER_ACTIVITY)"
foreach cell_key [lsort -index 1 [dict keys $by_cell]] {
  lassign [dict get $by_cell $cell_key] cell_count cell_power
  puts [format "power: %-6s %-24s %5d cells %7.3f mW" {*}$cell_key $cell_count [expr {$cell_power * 1e3}]]
}
foreach kind {buffer gate other} {
  if {[dict exists $total $kind]} {
    puts [format "power: %ss %d cells %.3f mW" $kind [dict get $count $kind] [expr {[dict get $total $kind] * 1e3}]]
  }
}
set tree [expr {([dict get $total buffer] + [dict get $total gate]) * 1e3}]
puts [format "power: tree %.3f mW, buffers and gates" $tree]

# The whole block beside it, since the tree moves the repairs that follow
# it. Cells that the repairs named anew take activities that the timer
# carries through the logic from the pins that have them.
set block_total 0.0
foreach cell [get_cells *] {
  set block_total [expr {$block_total + [lindex [sta::instance_power $cell $scene] 3]}]
}
puts [format "power: block %.3f mW, SRAMs' own figures aside" [expr {$block_total * 1e3}]]
finish
